s/dropped_q <= dropped_total\[16\] ? 16'hFFFF :/dropped_q <= dropped_total[16] ? 16'hFFFE :/
