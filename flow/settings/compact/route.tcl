# hit input windows
# At the main grade the compact layout's hit windows are 1.30 ns wide or more, and
# sign-off read the setup side up to 0.046 ns worse than the flow (runs/compact-2.rst),
# so the inputs are moved well clear of the setup limit.
set input_setup_target 0.30
set input_hold_target 0.15
