source [file join [file dirname [info script]] .. common.tcl]
source [file join $flow_dir huesca_rdv setup.tcl]
source [file join $flow_dir huesca_rdv checks.tcl]
set build_dir [file join build huesca_rdv]
set report_dir [file join $build_dir reports]
file mkdir $report_dir

set_thread_count $thread_count
read_db [file join $build_dir 5_2_route.odb]
read_corner_libraries $macro_masters
set ::clock_tree_built 1
read_constraints [file join constraints huesca_rdv.func.sdc]
set_parasitic_estimates
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# EXTRACTION
# The kit has one set of rules, read once for each corner.
proc extract_for_corners {spef_file} {
  global platform_dir timing_corners
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_spef $spef_file
  foreach corner $timing_corners {
    read_spef -corner $corner $spef_file
  }
}

extract_for_corners [file join $build_dir 5_3_eco_before.spef]
stage_banner "timing on extracted wires before the ECO"
report_corner_slacks
report_check_types -max_slew -max_capacitance -max_fanout -violators

# REPAIR ON EXTRACTED WIRES
# The partitions' leaf buffers are sized first, on extracted wires. Each repair
# runs only where its check fails, so that a clean route is left as it is,
# and only the nets that it touches are routed again.
# The scan enable is held at 0 in func, and the timer checks no slew on a
# constant net, so its tree is repaired with that hold lifted. Sign-off checks
# slew on every net.
proc repair_all_nets {} {
  global eco_slew_margin
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin $eco_slew_margin
  report_check_types -max_slew -max_capacitance -violators
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

lassign [split $signal_layers -] bottom_layer top_layer
proc route_changed_nets {drc_report} {
  global bottom_layer top_layer
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $drc_report -verbose 1
}

global_route -start_incremental
size_partition_clocks ss $partition_clock_tolerance
repair_all_nets
if {[worst_slack_ps ss max] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
if {[worst_slack_ps ff min] < $eco_hold_margin} {
  repair_hold $eco_hold_margin
  repair_all_nets
}
route_changed_nets [file join $report_dir 5_3_eco_drc.rpt]

# SECOND HOLD ROUND
# The hold buffers of the first round are sized on estimated wires, and the
# wires routed for them took back up to 10 ps on paths into the credit
# regfiles. Hold is read again on extracted wires and repaired once more
# where it fell under the margin.
extract_for_corners [file join $build_dir 5_3_eco_round1.spef]
stage_banner "timing on extracted wires after the first round"
report_corner_slacks
if {[worst_slack_ps ff min] < $eco_hold_margin} {
  global_route -start_incremental
  repair_hold $eco_hold_margin
  repair_all_nets
  route_changed_nets [file join $report_dir 5_3_eco_drc_round2.rpt]
}

# SCAN INPUTS IN MODE SHIFT
# Mode func holds scan_en at 0 and makes the scan inputs false paths, so the
# repairs above never see them. In mode shift the first flop of a top chain
# can be clocked later than the registers' mean, on which the input budget
# counts, and then misses hold on its scan input (by 5.9 ps on scan_in[6] at
# FF in the first layout with spare cells). The scan inputs are timed here as
# mode shift has them, with scan_en and scan_mode at 1, and repaired for hold;
# the func constraints then stand again.
set_case_analysis 1 [get_ports {scan_en scan_mode}]
unset_path_exceptions -from [get_ports {scan_in[*]}]
stage_banner "hold of the scan inputs, as in mode shift"
report_checks -path_delay min -scenes ff -from [get_ports {scan_in[*]}] -group_path_count 2 -digits 1
if {[worst_slack_ps ff min] < $eco_hold_margin} {
  global_route -start_incremental
  repair_hold $eco_hold_margin
  route_changed_nets [file join $report_dir 5_3_eco_drc_scan.rpt]
  extract_for_corners [file join $build_dir 5_3_eco_scan.spef]
  report_checks -path_delay min -scenes ff -from [get_ports {scan_in[*]}] -group_path_count 2 -digits 1
}
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_false_path -from [get_ports {scan_in[*]}]

# CHECKS
stage_banner "checks"
check_placement -verbose
check_supply_grid
check_free_macro_clocks

# The router checks its work once more. Only an option of its own does that
# without routing, so the check stands in a hook.
set drc_report [file join $report_dir 5_3_eco_check.rpt]
if {[info exists ::env(PNR_HOOKS)]} {
  source [file join $::env(PNR_HOOKS) route_check.tcl]
  puts "router markers: [count_route_markers $drc_report]"
}

write_db [file join $build_dir 5_3_eco.odb]
write_def [file join $build_dir 5_3_eco.def]

# TIMING ON EXTRACTED WIRES
extract_for_corners [file join $build_dir 5_3_eco.spef]
check_constrained

stage_banner "clock trees"
foreach corner $timing_corners {
  report_clock_latency -scenes $corner -digits 1
}
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_partition_clocks $timing_corners

stage_banner "timing on extracted wires after the ECO"
report_corner_slacks
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1

stage_banner "area"
report_design_area
report_flavour_share
