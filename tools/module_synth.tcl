set settings [dict create threads 4 reset rst_n]
set rtl_files {}
foreach word $argv {
    if {[regexp {^(\w+)=(.*)$} $word -> name value]} {
        dict set settings $name $value
    } else {
        lappend rtl_files $word
    }
}
foreach name {top netlist stages} {
    if {![dict exists $settings $name]} {
        puts stderr "module_synth: $name= is missing"
        exit 1
    }
}

set_thread_count [dict get $settings threads]

# kit views, slow corner
set kit $env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__macro_sparecell*}

# same register rules as the block
read_rtl -top [dict get $settings top] $rtl_files
set_reset_inputs [dict get $settings reset]
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
link_design

synthesize -stages [dict get $settings stages]

report_results
write_netlist [dict get $settings netlist]
