source [file join [file dirname [info script]] grade.sdc]

create_clock -name clk_hit -period $clk_hit_period [get_ports clk_hit]
create_clock -name clk_lnk -period $clk_lnk_period [get_ports clk_lnk]

# The edge at the clk_hit pin itself, without latency. Only the hit streams' minimum input
# delay refers to it, so that hold on those ports sees the whole insertion delay.
create_clock -name clk_hit_source -period $clk_hit_period

set_clock_uncertainty -setup 0.375 [get_clocks {clk_hit clk_hit_source}]
set_clock_uncertainty -setup 0.47 [get_clocks clk_lnk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_hit clk_hit_source clk_lnk}]

# scan clock
if {$constraint_mode eq "shift"} {
    create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
    set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
}
