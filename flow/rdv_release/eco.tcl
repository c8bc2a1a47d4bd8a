# CLOCK GATES ON LONG WIRES
# Legalization can leave a clock gate several um from the buffer that it
# feeds, and an ICGx1 then drives that wire with a slow edge: one such gate
# put nine write queue registers 66 ps after the registers' mean at SS,
# over the port skew bound. A gate whose loads lie more than 8 um from its
# output takes the next size.
set block [ord::get_db_block]
set strong_gate [[ord::get_db] findMaster ICGx2_ASAP7_75t_R]
set resized_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} continue
  set gated [$inst findITerm GCLK]
  lassign [$gated getAvgXY] found gate_x gate_y
  set farthest 0
  foreach load [[$gated getNet] getITerms] {
    if {$load eq $gated} continue
    lassign [$load getAvgXY] found load_x load_y
    set farthest [expr {max($farthest, abs($load_x - $gate_x) + abs($load_y - $gate_y))}]
  }
  if {$farthest > 8000} {
    $inst swapMaster $strong_gate
    incr resized_gates
  }
}
puts "clock gates resized for long wires: $resized_gates"

# TIMING REPAIR ON EXTRACTED WIRES
# Each repair runs only where its check fails, so that a clean route is left
# as it is.
repair_design
if {[worst_slack_ps ss max] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
if {[worst_slack_ps ff min] < $eco_hold_margin} {
  repair_hold $eco_hold_margin
}
