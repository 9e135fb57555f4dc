# scan flops
set scan_chains 8
set scan_skip_patterns {u_occ_hit.* u_occ_lnk.*}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# clock trees of the chains
set scan_clock_roots {
  clk_hit *u_occ_hit*u_mux*
  clk_lnk *u_occ_lnk*u_mux*
}
set scan_tail_clock clk_lnk
set lockup_cell sky130_fd_sc_hd__dlxtn_1

# A chain must not end on a synchronizer's first stage, whose output
# would then reach a port and the crossing check would fail.
set sync_first_stage_pattern {*stage_1*}

# stitching order
set scan_band_height 16.32
set scan_output_buffer sky130_fd_sc_hd__buf_2

# scan enable tree
set scan_enable_buffer sky130_fd_sc_hd__buf_8
set scan_enable_fanout 24
