source [file join [file dirname [info script]] .. common.tcl]
set block_name $::env(BLOCK)
source [file join $flow_dir $block_name setup.tcl]
# LEVEL_BUILD names another build folder of the level, such as an ECO's.
set build_dir [file join build $block_name]
if {[info exists ::env(LEVEL_BUILD)]} {
  set build_dir $::env(LEVEL_BUILD)
}
set view_dir [file join $build_dir views]
set source_stage $::env(VIEW_STAGE)
set view $::env(VIEW)
file mkdir $view_dir

set_thread_count $thread_count
read_db [file join $build_dir $source_stage.odb]

# ABSTRACT
# Every layer that the partition uses is blocked over the die, so the top
# routes over it only on M7 and above. The M6 straps stay pins.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir $block_name.lef]
  exit
}

# TIMING VIEW
# One corner per session: with several loaded, every view would get the slow
# clock-to-output. The port drivers come off the constraints, because the
# model would count the driver of the clock port into every arc.
set corner $view
read_design_libraries $corner $macro_masters

set sdc_in [open [file join constraints $block_name.func.sdc]]
set sdc_lines [lsearch -all -inline -not -regexp [split [read $sdc_in] \n] {^\s*set_driving_cell\M}]
close $sdc_in
set view_sdc [file join $build_dir views_$corner.sdc]
set sdc_out [open $view_sdc w]
puts $sdc_out [join $sdc_lines \n]
close $sdc_out

set ::clock_tree_built [expr {$source_stage ne "3_place"}]
read_constraints $view_sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_parasitic_estimates
if {$source_stage eq "6_final"} {
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  set spef_file [file join $build_dir views_$corner.spef]
  write_spef $spef_file
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}

report_checks -path_delay min_max -digits 1

# MEAN REGISTER CLOCK
# The timing view gives only the earliest and latest register clock behind
# the clock port. The top balances a partition's registers against its own by
# their mean, which is written beside the view, in ps from the port at the
# port's ideal slew. A level that holds partitions sees only its own
# registers, so it writes none.
if {![info exists partition_masters]} {
  set mean_clock [mean_clock_arrival clk]
  if {$mean_clock <= 0} {
    error "no mean register clock arrival of $block_name at $corner"
  }
  set clock_out [open [file join $view_dir ${block_name}_$corner.clock] w]
  puts $clock_out [format "mean_register_clock %.2f" $mean_clock]
  close $clock_out
  puts [format "mean register clock arrival at %s: %.1f ps" $corner $mean_clock]
}

write_timing_model -library_name ${block_name}_$corner -cell_name $block_name \
  [file join $view_dir ${block_name}_$corner.lib]
