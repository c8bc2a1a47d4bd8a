source [file join [file dirname [info script]] .. common.tcl]
set block_name $::env(BLOCK)
source [file join $flow_dir $block_name setup.tcl]
set build_dir [file join build $block_name]

set_thread_count $thread_count
read_db [file join $build_dir 2_2_pdn.odb]
read_design_libraries ss $macro_masters
read_constraints [file join constraints $block_name.func.sdc]
set_parasitic_estimates
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# SCAN CHAINS
global_placement -density $place_density
source [file join $flow_dir stages scan_stitch.tcl]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density \
  -routability_target_rc_metric $place_routing_target
estimate_parasitics -placement

# SPARE CELLS
source [file join $flow_dir stages spares.tcl]

# REPAIR
# The scan enable and the synchronous reset reach every flop and get their
# buffer trees here.
buffer_ports -buffer_cell $port_buffer
repair_design
estimate_parasitics -placement

# DETAILED PLACEMENT
detailed_placement
improve_placement
estimate_parasitics -placement

# CHECKS
stage_banner "checks"
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
with_output_to_variable setup_gaps { check_setup -verbose }
puts $setup_gaps
if {[llength [setup_findings $setup_gaps]]} {
  error "check_setup found unconstrained or unclocked logic"
}

# REPORTS
stage_banner "timing at the slow corner, placement parasitics"
report_wns -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -digits 1
if {[info exists ::env(PNR_HOOKS)]} {
  source [file join $::env(PNR_HOOKS) after_place.tcl]
}
foreach path $path_reports {
  eval report_checks $path [list -digits 1 -fields {fanout capacitance slew}]
}

stage_banner "trees of the scan enable and the reset"
report_port_tree scan_en
report_port_tree rst_n

stage_banner "area"
report_design_area
report_flavour_share
report_spare_cells

write_db [file join $build_dir 3_place.odb]
write_def [file join $build_dir 3_place.def]
write_verilog [file join $build_dir 3_place.v]
