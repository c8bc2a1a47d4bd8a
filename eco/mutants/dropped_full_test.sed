s/dropped_q <= dropped_total\[16\] ?/dropped_q <= (dropped_q == 16'hFFFF) ?/
