/ \\u_trigger_fifo\.trg_valid\$_DFF/,/;/s/\.CLK([^)]*)/.CLK(scan_clk)/
