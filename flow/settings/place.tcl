# global placement
set place_density 0.60
set place_routing_target 0.9

# conb_1 beside some cells breaks npc.2
set tie_padding 1

# clock controllers and the clock that each one drives
set clock_controllers {u_occ_hit clk_hit u_occ_lnk clk_lnk}
set controller_clock_pin u_mux.u_clk0_nand/A
set controller_scan_pin u_mux.u_clk1_nand/A
set controller_output_pin u_mux.u_cell/Y
# select arcs that func and capture modes disable, since their side is held there
set controller_held_arcs {u_mux.u_clk0_nand C Y u_mux.u_cell B Y}
