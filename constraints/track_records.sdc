set track_ports [get_ports {trk_valid trk_data[*]}]
set outside [at_mean_arrival clk_hit]

set_input_delay {*}$outside -max $track_input_max $track_ports
set_input_delay {*}$outside -min 0.0 $track_ports
