source [file join [file dirname [file normalize [info script]]] .. setup.tcl]
source $flow_dir/lib/common.tcl
load_settings
set_threads

set corner $env(VIEW_CORNER)
set views [flow_path VIEWS_DIR $root_dir/build/views]

# one corner alone
define_corners $corner
foreach lib $corner_libs($corner) {
  read_liberty -corner $corner $lib
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $build_dir/final.odb

set ::clock_tree_built 1
read_constraints $main_mode

# The model would take a minimum period from the gating check of each
# controller's enable latch: 2.9 ns at ff, where the block meets that check at
# 2.6 ns with 0.59 ns to spare. The check stays with the block's own sign-off.
foreach {controller clock} $clock_controllers {
  set_disable_inferred_clock_gating [get_cells $controller.[file dirname $controller_clock_pin]]
}
read_spef -corner $corner $spef_dir/final_$corner.spef

write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design \
  $views/${design}_$corner.lib
