set settings [dict create netlist build/synth/dedx_trigger.v sdc constraints/func.sdc reports build/checks/area/synth]
foreach word $argv {
    if {[regexp {^(\w+)=(.*)$} $word -> name value]} {
        dict set settings $name $value
    }
}
set reports [dict get $settings reports]
file mkdir $reports

# kit views as synthesis reads them
set kit $env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# The netlist is timed as written: nets that synthesis left to layout (FLOW-045) and the
# reset trees keep their full load here, where synthesis counted them as buffered.
read_verilog [dict get $settings netlist]
link_design -as_written dedx_trigger
read_sdc -read_dir /opt/signoff [dict get $settings sdc]

report_worst_slack -max
report_tns -max
foreach clock {clk_hit clk_lnk} {
    report_checks -to [get_clocks $clock] -group_path_count 1000000 -as_given > $reports/paths_$clock.txt
}
