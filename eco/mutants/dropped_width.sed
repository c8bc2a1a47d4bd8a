s/^  logic \[16:0\] dropped_total;/  logic [15:0] dropped_total;/
