if {$constraint_mode eq "shift"} {
    set shift_inputs [get_ports {scan_in[*] hit0_* hit1_* hit2_* hit3_* trk_valid trk_data[*]}]
    set shift_outputs [get_ports {scan_out[*] trg_valid trg_data[*]}]
    set outside [at_mean_arrival scan_clk]

    set_input_delay {*}$outside -max 16.0 $shift_inputs
    set_input_delay {*}$outside -min 0.0 $shift_inputs
    set_output_delay {*}$outside -max 16.0 $shift_outputs
    set_output_delay {*}$outside -min 0.0 $shift_outputs
} else {
    # With scan_en low the scan ports carry nothing that a flop captures, so they have no
    # budget here. They keep the shift budget as a bound without clocks, because a chain may
    # start or end in either fast domain, and a false path there would cut a crossing.
    set_max_delay 16.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
    set_false_path -hold -from [get_ports {scan_in[*]}]
    set_max_delay 16.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
    set_false_path -hold -to [get_ports {scan_out[*]}]
}
