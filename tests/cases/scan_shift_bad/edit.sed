0,/^ wire /s/^ wire / wire scan_shift_fault;\n wire /
s/(scan_out\[3\])/(scan_shift_fault)/
/^endmodule/i\ sky130_fd_sc_hd__inv_2 scan_shift_fault_inverter (.A(scan_shift_fault), .Y(scan_out[3]));
