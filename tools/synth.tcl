set settings [dict create engines 2 threads 4 netlist build/synth/dedx_trigger.v stages build/synth/stages \
    reports build/synth sdc constraints/func.sdc]
set rtl_files {}
foreach word $argv {
    if {[regexp {^(\w+)=(.*)$} $word -> name value]} {
        dict set settings $name $value
    } else {
        lappend rtl_files $word
    }
}
set reports [dict get $settings reports]
file mkdir $reports

set_thread_count [dict get $settings threads]

# kit views, slow corner
set kit $env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__macro_sparecell*}

# registers keep their names and polarity for the equivalence and sign-off checks
read_rtl -top dedx_trigger -parameter ENGINES=[dict get $settings engines] $rtl_files
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
link_design

# Clock gates and clock muxes stay as instantiated, so that each keeps its cell, name and
# size for the clock tree and the clock controller simulation.
set_dont_touch [get_cells -hierarchical *.u_cell]

read_sdc -read_dir /opt/signoff [dict get $settings sdc]

synthesize -stages [dict get $settings stages]

report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -group_path_count 5000 -slack_max 0 -format end > $reports/failing_endpoints.txt
report_checks -to [get_clocks clk_hit] -group_path_count 5 > $reports/paths_clk_hit.txt
report_checks -to [get_clocks clk_lnk] -group_path_count 5 > $reports/paths_clk_lnk.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
write_netlist [dict get $settings netlist]
