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
set inputs [get_ports {rst_n scan_in[*] desc_in_valid desc_in_data[*] desc_in_enable desc_out_ready slot_credit post_valid post_peer[*] post_kind[*] cover_valid cover_refused cover_slot[*] cover_peer[*] retry_valid retry_peer[*] n0_* n1_* op*_credit}]
set outputs [get_ports {scan_out[*] desc_in_ready desc_out_valid desc_out_data[*] slot_valid slot_id[*] check_valid check_slot[*] check_peer[*] check_length[*] eager_done_valid eager_done_part[*] op*_valid op*_retire op*_fetch op*_peer[*]}]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4000 $outputs
set_output_delay {*}$core -min 0 $outputs
