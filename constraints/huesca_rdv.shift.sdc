# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM views are typical only, and the sensor's three views carry one set of
# figures, so both take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */thermal_sensor}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */thermal_sensor}]

# TEST CONTROLS
# Shifting: every scan flop takes its scan input, and each synchronized reset
# follows its pin.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# SCAN CHAINS
# Chains 0 to 6 shift on clk, chain 7 on ring_clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 4000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 4000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]

# FUNCTIONAL PORTS
set core_inputs [get_ports {hq_hdr_valid hq_hdr_data[*] hq_desc_valid hq_desc_data[*] wr_grant_valid wr_grant_data[*] wr_desc_ready cr_valid cr_peer[*] cr_limit[*]}]
set core_outputs [get_ports {hq_hdr_ready hq_desc_ready wr_grant_ready wr_desc_valid wr_desc_data[*]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] ts_alarm}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# RESETS
# In this mode each reset bypasses its synchronizer and reaches the flops
# straight from its pin. It is bounded to the rest of the shift period after
# a test input's 4.0 ns, counted from the clock edge at the clock pin. The
# clock latency stays in the bound, because the partitions' timing views have
# already taken off their own insertion delay and would read kinder without
# it. Hold is left out because both resets are held high while the chains
# shift.
set_max_delay 6000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 6000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK DOMAIN CROSSINGS
# The functional crossings keep their timing arcs at the flops' data pins,
# although each flop takes its scan input here. They are bounded to one shift
# period, and hold is left out because the two clocks are unrelated.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
