# speed grades
# The main grade runs at the specification's clocks, the 88 MHz grade at both PLL clocks 10%
# faster. At that grade each port maximum keeps the chip's share of the cycle, the stricter of
# the share and the main grade's delay scaled with the period. Minimum delays and clock
# uncertainties do not change with the period.
if {[info exists ::SPEED_GRADE]} {
    set speed_grade $::SPEED_GRADE
} elseif {[info exists ::env(SPEED_GRADE)]} {
    set speed_grade $::env(SPEED_GRADE)
} else {
    set speed_grade main
}

switch -- $speed_grade {
    main {
        set clk_hit_period 12.475
        set clk_lnk_period 15.593
        set hit_input_max 8.1
        set track_input_max 5.0
        set trigger_output_max 6.9
    }
    88mhz {
        set clk_hit_period 11.341
        set clk_lnk_period 14.175
        set hit_input_max 7.372
        set track_input_max 4.546
        set trigger_output_max 6.273
    }
    default {
        error "unknown speed grade $speed_grade"
    }
}
