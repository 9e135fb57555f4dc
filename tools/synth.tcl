set settings [dict create engines 2 threads 4 netlist build/synth/dedx_trigger.v stages build/synth/stages \
    reports build/synth sdc constraints/func.sdc aim 1]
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
# Bits of unpacked arrays are named as the sign-off's slang reader names them (credit[15] for
# bit 1 of element 7), or their registers find no partner in its RTL check.
read_rtl -top dedx_trigger -parameter ENGINES=[dict get $settings engines] -arrays bits $rtl_files
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
link_design

# Clock gates and the controllers' clock select cells stay as instantiated, so that each
# keeps its cell, name and size for the clock tree and the clock controller simulation.
set_dont_touch [get_cells -hierarchical *.u_cell]
set_dont_touch [get_cells -hierarchical *.u_mux.*]

read_sdc -read_dir /opt/signoff [dict get $settings sdc]

# The aim leaves the part of the period that placement takes from paths without heavy
# nets, so that the layout does not have to size and buffer for it.
set_layout_estimate -figures [list aim [dict get $settings aim]]
synthesize -stages [dict get $settings stages]

report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -group_path_count 5000 -slack_max 0 -format end > $reports/failing_endpoints.txt
report_checks -to [get_clocks clk_hit] -group_path_count 5 > $reports/paths_clk_hit.txt
report_checks -to [get_clocks clk_lnk] -group_path_count 5 > $reports/paths_clk_lnk.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
set netlist [dict get $settings netlist]
write_netlist $netlist
write_register_record -flat $reports/registers.txt

# source names for joined rows and port-named registers
# Under -arrays bits rows that only constant indexes reach are joined (line_tag[5][10] for
# line_tag[11][3]) and a register that drives a module output takes its name, which the
# sign-off's reader does not do. Such cells and their output nets are renamed from the record.
set channel [open $netlist]
set text [read $channel]
close $channel
set spans [regexp -all -indices -inline {\\\S+ } $text]
set names [dict create]
foreach span $spans { dict set names [string range $text {*}$span] 1 }

set renames [dict create]
set channel [open $reports/registers.txt]
foreach line [split [read $channel] \n] {
    lassign [split $line \t] source fate instance
    set base [lindex [split $instance \$] 0]
    if {$fate ne "kept" || $base eq $source} continue
    if {![dict exists $names "\\$instance "]} { error "renaming registers: no cell $instance in the netlist" }
    set tag [string range $instance [string length $base] end]
    dict set renames "\\$instance " "\\$source$tag "
    if {[dict exists $names "\\$base "]} { dict set renames "\\$base " "\\$source " }
}
close $channel

foreach target [dict values $renames] {
    if {[dict exists $names $target] && ![dict exists $renames $target]} {
        error "renaming registers: [string trim $target] is already a name in the netlist"
    }
}
set renamed ""
set done 0
foreach span $spans {
    lassign $span first last
    set name [string range $text $first $last]
    if {[dict exists $renames $name]} {
        append renamed [string range $text $done [expr {$first - 1}]] [dict get $renames $name]
        set done [expr {$last + 1}]
    }
}
append renamed [string range $text $done end]
set channel [open $netlist w]
puts -nonewline $channel $renamed
close $channel
puts "renamed [dict size $renames] instances and nets after their source bits"
