# signals let onto the power layer
set signal_layers {met1 met5}

# outline no longer frozen
set core_size {}
