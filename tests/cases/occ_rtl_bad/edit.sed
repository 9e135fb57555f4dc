/clock_enable <= /s/ || (next_state == PULSE2)//
