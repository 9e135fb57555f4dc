puts "eco: wiring faults (opens, dead ends, rings) [check_wiring]"
