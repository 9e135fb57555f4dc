source [file join [file dirname [file normalize [info script]]] .. setup.tcl]
source $flow_dir/lib/common.tcl
source $flow_dir/clock.tcl
load_settings
load_stage_settings cts
set_threads

open_stage place
read_constraints $main_mode
set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding

split_clock_gates
detailed_placement
estimate_parasitics -placement

build_clock_trees
move_lockup_latches
detailed_placement
estimate_parasitics -placement
balance_macro_clocks clk_hit
detailed_placement
# Repairs leave nets under case analysis alone, and the tree builder adds
# clock gates on scan_en, so the test pins' trees are repaired with the pins
# left free.
unset_case_analysis [get_ports $test_ports]
estimate_parasitics -placement
repair_design
detailed_placement

# a buffer at every data input port
set buffered 0
foreach port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  set net [[ord::get_db_block] findNet [get_full_name $port]]
  if {$net eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $loads] == 1 && [regexp $port_buffer_pattern [lindex $loads 0]]} {
    continue
  }
  insert_buffer -buffer_cell $port_buffer_cell -net [get_full_name $port] \
    -buffer_name port_buffer -net_name port_buffer
  incr buffered
}
puts "ports: $buffered input buffers added"
detailed_placement

# The scan clock is balanced once the repairs above have buffered its wires
# to the two controllers, which moved the link registers 0.2 ns earlier.
estimate_parasitics -placement
balance_scan_clock
detailed_placement

# The port budgets count from the mean arrival of the built tree, so the
# constraints are read again before any repair.
set ::clock_tree_built 1
read_constraints $main_mode
estimate_parasitics -placement

set out [open [report_file cts_tree.rpt] w]
puts $out "# after the tree, before repair; latency in ns, midway between early and late"
report_clock_trees $out {clk_hit clk_lnk}
close $out

# setup at ss, then hold at both hold corners
repair_timing -setup -setup_margin $setup_margin -skip_remap
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
check_supplies

set out [open [report_file cts_tree.rpt] a]
puts $out "\n# after repair"
report_clock_trees $out {clk_hit clk_lnk}
close $out
report_clock_skew -corner $setup_corner
report_clock_skew -corner [lindex $hold_corners end]
report_worst_slack -max
report_worst_slack -min

save_stage cts_tree
