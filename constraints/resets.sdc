set reset_ports [get_ports {rst_hit_n rst_lnk_n}]

# The reset pins are asynchronous to every clock. They reach the synchronizers, the clock
# controllers and, through the test bypass, every flop of their domain, so each path is
# bounded below the clk_hit period instead of timed against a port budget.
set_max_delay 10.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
