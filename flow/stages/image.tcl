source [file join [file dirname [info script]] .. common.tcl]
set block_name $::env(BLOCK)
source [file join $flow_dir $block_name setup.tcl]
# LEVEL_BUILD names another build folder of the level, such as an ECO's.
set build_dir [file join build $block_name]
if {[info exists ::env(LEVEL_BUILD)]} {
  set build_dir $::env(LEVEL_BUILD)
}

read_design_lefs $macro_masters
read_def [file join $build_dir $::env(STAGE).def]

# Cells and macros only: the supply grid and the signal pins hide them.
set resolution 0.1
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}
set picture [file join $build_dir $::env(STAGE).png]
if {[info exists ::env(PICTURE)]} {
  set picture $::env(PICTURE)
}
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  $picture
