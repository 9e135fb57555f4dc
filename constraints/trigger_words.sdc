set trigger_ports [get_ports {trg_valid trg_data[*]}]
set outside [at_mean_arrival clk_lnk]

set_output_delay {*}$outside -max $trigger_output_max $trigger_ports
set_output_delay {*}$outside -min 0.0 $trigger_ports
