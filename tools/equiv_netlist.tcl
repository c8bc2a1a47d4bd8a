source flow/common.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set build_dir [file join build $block_name]
if {[info exists ::env(LEVEL_BUILD)]} {
  set build_dir $::env(LEVEL_BUILD)
}
set stage 3_place
if {[info exists ::env(NETLIST_STAGE)]} {
  set stage $::env(NETLIST_STAGE)
}
set equiv_dir [file join $build_dir eqcheck]
if {[info exists ::env(EQUIV_DIR)]} {
  set equiv_dir $::env(EQUIV_DIR)
}

read_db [file join $build_dir $stage.odb]

# The scan outputs come off the netlist, as they come off the reference. Their
# drivers stay and read nothing.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {[string match scan_out* [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}
write_verilog [file join $equiv_dir in net.v]
