s/dropped_total = {1'b0, dropped_q} + {14'd0, dropped_sum};/dropped_total = {1'b0, dropped_q} + {15'd0, dropped_sum[1:0]};/
