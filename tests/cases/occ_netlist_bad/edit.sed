/ \\u_occ_lnk\.u_mux\.u_clk0_nand /,/;/s/\.B([^)]*)/.B(1'b1)/
