/^      discarded_q <= 16'd0;$/d
