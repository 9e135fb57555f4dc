/ \\u_edge_pairing_0\.ready\$_DFF/,/;/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
