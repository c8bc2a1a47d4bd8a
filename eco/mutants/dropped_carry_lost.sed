s/dropped_total = {1'b0, dropped_q} + {14'd0, dropped_sum};/dropped_total = {1'b0, dropped_q + {13'd0, dropped_sum}};/
