# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM views are typical only, so they take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# TEST CONTROLS
# Shifting: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# PORTS
# The tester drives and samples every port at 4.0 ns of the 10 ns shift clock.
set inputs [get_ports {rst_n scan_in hdr_valid hdr_peer[*] hdr_tag[*] hdr_slot[*] hdr_eager hdr_length_high[*] grant_valid grant_peer[*] grant_tag[*] grant_record[*] note_credit op_valid op_retire op_fetch op_peer[*]}]
set outputs [get_ports {scan_out hdr_credit grant_credit post_done grant_dropped note_valid note_fetch note_peer[*] note_slot[*] note_record[*] op_credit}]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4000 $outputs
set_output_delay {*}$core -min 0 $outputs
