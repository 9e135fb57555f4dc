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
read_spef -corner $corner $spef_dir/final_$corner.spef

write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design \
  $views/${design}_$corner.lib
