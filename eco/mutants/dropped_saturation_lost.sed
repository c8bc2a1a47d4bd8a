s/dropped_q <= dropped_total\[16\] ? 16'hFFFF : dropped_total\[15:0\];/dropped_q <= dropped_total[15:0];/
