source [file join [file dirname [file normalize [info script]]] .. setup.tcl]
source $flow_dir/lib/common.tcl
source $flow_dir/lib/spares.tcl
load_settings
set_threads

open_stage scan
read_constraints $main_mode

source $flow_dir/clock.tcl
place_clock_controllers

# The controllers' cells on the PLL clock's path keep the sizes that the RTL gives
# them. Sized to their load by the tree builder (nand2_8 to nand2_2, nand3_4 to
# nand3_2), the hit controller and the wire into it took 0.28 ns more, which every
# sink's insertion and every hit input's hold need carried (runs/grade-2.rst). The
# scan clock's nand stays free for the delay cells that balance scan_clk.
set_dont_touch [get_cells $controller_clock_cells]

set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding
estimate_parasitics -placement
repair_design
detailed_placement

# Setup only, since hold waits for the clock tree. Logic cones are sized and
# buffered but not rebuilt, which keeps the equivalence proof short.
estimate_parasitics -placement
repair_timing -setup -skip_remap

# Spares go in once the chains are stitched and the repair buffers placed, so that
# none joins a chain and the clusters cover the repair too. The tree then leaves
# their registers unclocked.
insert_spare_cells
global_connect
detailed_placement
check_placement
global_connect
check_supplies
report_spare_reach

# congestion estimate
global_route -allow_congestion -verbose

save_stage place
