set trigger_ports [get_ports {trg_valid trg_data[*]}]
set outside [at_mean_arrival clk_lnk]

set_output_delay {*}$outside -max 6.9 $trigger_ports
set_output_delay {*}$outside -min 0.0 $trigger_ports
