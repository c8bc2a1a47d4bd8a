/^      eager_over_q <= 16'd0;$/d
