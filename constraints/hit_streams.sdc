set hit_ports [get_ports {hit0_* hit1_* hit2_* hit3_*}]

set_input_delay {*}[at_mean_arrival clk_hit] -max $hit_input_max $hit_ports

# The minimum counts from the clk_hit pin edge. OpenSTA keeps one reference pin per port and
# clock, so it goes on clk_hit_source and leaves the mean arrival to the maximum.
set_input_delay -clock clk_hit_source -min 1.0 -add_delay $hit_ports
