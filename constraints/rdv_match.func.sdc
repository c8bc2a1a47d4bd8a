# CLOCKS
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM views are typical only, so they take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Maximum delays hold for M0, the farthest placement, whose band wires to the
# central column are up to 250 um long. Minimum delays hold for M1 and M2, which
# sit beside the column. Every minimum is 0.

# HEADER AND GRANT REQUESTS (north)
set requests [get_ports {hdr_valid hdr_peer[*] hdr_tag[*] hdr_slot[*] hdr_eager hdr_length_high[*] grant_valid grant_peer[*] grant_tag[*] grant_record[*]}]
set_input_delay {*}$core -max 250 $requests ;# ingress register, 250 um of band, skew
set_input_delay {*}$core -min 0 $requests

set request_returns [get_ports {hdr_credit grant_credit post_done grant_dropped}]
set_output_delay {*}$core -max 350 $request_returns ;# 250 um of band, then the ingress counters
set_output_delay {*}$core -min 0 $request_returns

# NOTIFICATIONS (south)
set notes [get_ports {note_valid note_fetch note_peer[*] note_slot[*] note_record[*]}]
set_output_delay {*}$core -max 250 $notes ;# 250 um of band to the merge buffer in the column
set_output_delay {*}$core -min 0 $notes

set_input_delay {*}$core -max 250 [get_ports note_credit] ;# merge register, 250 um of band
set_input_delay {*}$core -min 0 [get_ports note_credit]

# OPERATIONS FROM THE RELEASE (south)
set operations [get_ports {op_valid op_retire op_fetch op_peer[*]}]
set_input_delay {*}$core -max 250 $operations ;# last band stage within 250 um
set_input_delay {*}$core -min 0 $operations

set_output_delay {*}$core -max 250 [get_ports op_credit] ;# first band stage within 250 um
set_output_delay {*}$core -min 0 [get_ports op_credit]

# RESET
set_input_delay {*}$core -max 300 [get_ports rst_n] ;# core reset synchronizer, 250 um, fan-out to five partitions
set_input_delay {*}$core -min 0 [get_ports rst_n]

# SCAN
# The top holds scan_en at 0 in this mode. The scan ports stay timed, with the
# budgets of the reset, so that the flow keeps the shift paths in its hold
# repair. The shift mode times them for the tester.
set scan_inputs [get_ports {scan_en scan_in}]
set_input_delay {*}$core -max 300 $scan_inputs ;# static here, budget of the reset
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 300 [get_ports scan_out] ;# static here, budget of the reset
set_output_delay {*}$core -min 0 [get_ports scan_out]
