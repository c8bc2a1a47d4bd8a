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

# The release sits at the east end, up to 300 um of band from the ingress and
# the merge in the central column. Every minimum is 0.

# HOST DESCRIPTORS (north)
set host_inputs [get_ports {desc_in_valid desc_in_data[*]}]
set_input_delay {*}$core -max 550 $host_inputs ;# top port budget of 500 ps, port buffer and north band
set_input_delay {*}$core -min 0 $host_inputs
set_output_delay {*}$core -max 600 [get_ports desc_in_ready] ;# top port budget of 550 ps, port buffer and north band
set_output_delay {*}$core -min 0 [get_ports desc_in_ready]
set_input_delay {*}$core -max 300 [get_ports desc_in_enable] ;# run register in the central column, 300 um
set_input_delay {*}$core -min 0 [get_ports desc_in_enable]

# WIRE DESCRIPTORS (south)
set wire_outputs [get_ports {desc_out_valid desc_out_data[*]}]
set_output_delay {*}$core -max 675 $wire_outputs ;# top port budget of 625 ps, port buffer and south band
set_output_delay {*}$core -min 0 $wire_outputs
set_input_delay {*}$core -max 650 [get_ports desc_out_ready] ;# top port budget of 600 ps, port buffer and south band
set_input_delay {*}$core -min 0 [get_ports desc_out_ready]

# INGRESS (north)
set slots [get_ports {slot_valid slot_id[*]}]
set_output_delay {*}$core -max 300 $slots ;# 300 um of band to the ingress slot queue
set_output_delay {*}$core -min 0 $slots
set checks [get_ports {check_valid check_slot[*] check_peer[*] check_length[*]}]
set_output_delay {*}$core -max 300 $checks ;# 300 um of band to the credit unit's input register
set_output_delay {*}$core -min 0 $checks
set ingress_inputs [get_ports {slot_credit post_valid post_peer[*] post_kind[*] cover_valid cover_refused cover_slot[*] cover_peer[*] retry_valid retry_peer[*]}]
set_input_delay {*}$core -max 300 $ingress_inputs ;# ingress and credit registers, 300 um of band
set_input_delay {*}$core -min 0 $ingress_inputs
set eager_done [get_ports {eager_done_valid eager_done_part[*]}]
set_output_delay {*}$core -max 350 $eager_done ;# 300 um of band, then the ingress post counters
set_output_delay {*}$core -min 0 $eager_done

# NOTIFICATIONS (south)
set notes [get_ports {n0_valid n0_fetch n0_peer[*] n0_slot[*] n0_record[*] n1_valid n1_fetch n1_peer[*] n1_slot[*] n1_record[*]}]
set_input_delay {*}$core -max 300 $notes ;# merge registers, 300 um of band
set_input_delay {*}$core -min 0 $notes

# OPERATIONS TO THE MATCH PARTITIONS (south)
set operations [get_ports {op*_valid op*_retire op*_fetch op*_peer[*]}]
set_output_delay {*}$core -max 250 $operations ;# first band stage within 300 um
set_output_delay {*}$core -min 0 $operations
set_input_delay {*}$core -max 300 [get_ports {op*_credit}] ;# last band stage within 300 um
set_input_delay {*}$core -min 0 [get_ports {op*_credit}]

# RESET
set_input_delay {*}$core -max 350 [get_ports rst_n] ;# core reset synchronizer, 300 um, fan-out to five partitions
set_input_delay {*}$core -min 0 [get_ports rst_n]

# SCAN
# The top holds scan_en at 0 in this mode. The scan ports stay timed, with the
# budgets of the reset, so that the flow keeps the shift paths in its hold
# repair. The shift mode times them for the tester.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 350 $scan_inputs ;# static here, budget of the reset
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 350 [get_ports {scan_out[*]}] ;# static here, budget of the reset
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
