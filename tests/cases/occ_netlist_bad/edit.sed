/ \\u_occ_lnk\.u_gate\.u_cell /,/;/s/\.SCE([^)]*)/.SCE(1'b1)/
