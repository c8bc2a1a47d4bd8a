source [file join [file dirname [info script]] .. common.tcl]
set block_name [lindex $argv 0]
source [file join $flow_dir $block_name setup.tcl]
# LEVEL_BUILD names another build folder of the level, such as an ECO's.
set build_dir [file join build $block_name]
if {[info exists ::env(LEVEL_BUILD)]} {
  set build_dir $::env(LEVEL_BUILD)
}

# The SRAMs are abstracts with no layout of their own, and so is the sensor
# where a block holds one.
if {![info exists layoutless_cells]} {
  set layoutless_cells {fakeram.*}
}
set command [list $::env(PYTHON_EXE) [file join $flow_dir stages gds.py] \
  --def [file join $build_dir 6_final.def] \
  --tech [file join $platform_dir KLayout asap7.lyt] \
  --allow-empty $layoutless_cells \
  --out [file join $build_dir 6_final.gds]]
foreach file [concat [list $tech_lef] [cell_lefs] [macro_lefs $macro_masters]] {
  lappend command --lef $file
}
foreach flavour $flavours {
  lappend command --gds [file join $platform_dir gds asap7sc7p5t_28_[dict get $flavour_tag $flavour]_220121a.gds]
}
# Hardened partitions bring their own GDS.
if {[info exists partition_masters]} {
  foreach partition $partition_masters {
    lappend command --block [file join build $partition 6_final.gds]
  }
}
puts [exec {*}$command 2>@1]
