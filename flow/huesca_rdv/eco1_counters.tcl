source [file join [file dirname [info script]] .. common.tcl]
source [file join $flow_dir huesca_rdv setup.tcl]
source [file join $flow_dir huesca_rdv checks.tcl]
set start_dir [file join build huesca_rdv]
set build_dir [file join build huesca_rdv_eco1]
set report_dir [file join $build_dir reports]
file mkdir $report_dir

set_thread_count $thread_count
read_db [file join $start_dir 6_final.odb]
read_corner_libraries $macro_masters
set ::clock_tree_built 1
read_constraints [file join constraints huesca_rdv.func.sdc]
set_parasitic_estimates
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

proc extract_for_corners {spef_file} {
  global platform_dir timing_corners
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_spef $spef_file
  foreach corner $timing_corners {
    read_spef -corner $corner $spef_file
  }
}

extract_for_corners [file join $build_dir eco1_before.spef]
stage_banner "timing of the start database"
report_corner_slacks

# PATCH
# The saturating event counters, gate by gate, as count = min(count +
# events, 0xFFFF). Each gate names its function and its inputs, and drives a
# net of its own name. An input is a net of the patch, or a pin of the frozen
# design written as REGISTER/PIN, whose net is taken before any edit. Inputs
# left out stay on the spare's tie cell: high for NAND, AO22 and AOI22, low
# for the rest.
#
# The events and the counts leave their registers together and pass ripple
# adders that keep about 250 ps at the top bits of GRANT_DROPPED, too little
# for gates in front of its adder. So GRANT_DROPPED is mended behind its
# adder: while the count is 0xFFFC or more and the core is out of reset, bits
# 15 to 2 are forced to 1 and bits 1 and 0 take min(count + events, 3). The
# core's reset level is the D input of the live register of the
# configuration crossing. The two other counters keep 370 ps and hold back
# their event at 0xFFFF, in front of their adders. The gates on the tightest
# paths come first in the list, and so take the nearest spares. Three
# inverters share the 16 loads of the hold signal, which one alone drove at
# 414 ps of slew against the limit of 320.
set critical_gates {
  dropped_high_a       nor4   {A u_ingress.dropped_q[15]/QN B u_ingress.dropped_q[14]/QN C u_ingress.dropped_q[13]/QN D u_ingress.dropped_q[12]/QN}
  dropped_high_b       nor4   {A u_ingress.dropped_q[11]/QN B u_ingress.dropped_q[10]/QN C u_ingress.dropped_q[9]/QN D u_ingress.dropped_q[8]/QN}
  dropped_high_c       nor4   {A u_ingress.dropped_q[7]/QN B u_ingress.dropped_q[6]/QN C u_ingress.dropped_q[5]/QN D u_ingress.dropped_q[4]/QN}
  dropped_high_d       nor2   {A u_ingress.dropped_q[3]/QN B u_ingress.dropped_q[2]/QN}
  dropped_high_n       nand4  {A dropped_high_a B dropped_high_b C dropped_high_c D dropped_high_d}
  dropped_high         inv    {A dropped_high_n}
  dropped_hold_n       nand2  {A dropped_high B u_cfg_cdc.core_live_q/D}
  dropped_hold_a       inv    {A dropped_hold_n}
  dropped_hold_b       inv    {A dropped_hold_n}
  dropped_hold_c       inv    {A dropped_hold_n}
  dropped_next15       or2    {A1 u_ingress.dropped_q[15]/D B1 dropped_hold_a}
  dropped_next14       or2    {A1 u_ingress.dropped_q[14]/D B1 dropped_hold_a}
  dropped_next13       or2    {A1 u_ingress.dropped_q[13]/D B1 dropped_hold_a}
  dropped_next12       or2    {A1 u_ingress.dropped_q[12]/D B1 dropped_hold_a}
  dropped_next11       or2    {A1 u_ingress.dropped_q[11]/D B1 dropped_hold_a}
  dropped_next10       or2    {A1 u_ingress.dropped_q[10]/D B1 dropped_hold_a}
  dropped_keep9_n      nor2   {A u_ingress.dropped_q[9]/D B dropped_hold_b}
  dropped_next9        inv    {A dropped_keep9_n}
  dropped_keep8_n      nor2   {A u_ingress.dropped_q[8]/D B dropped_hold_b}
  dropped_next8        inv    {A dropped_keep8_n}
  dropped_keep7_n      nor2   {A u_ingress.dropped_q[7]/D B dropped_hold_b}
  dropped_next7        inv    {A dropped_keep7_n}
  dropped_keep6_n      nor2   {A u_ingress.dropped_q[6]/D B dropped_hold_b}
  dropped_next6        inv    {A dropped_keep6_n}
  dropped_keep5_n      nor2   {A u_ingress.dropped_q[5]/D B dropped_hold_c}
  dropped_next5        inv    {A dropped_keep5_n}
  dropped_keep4_n      nor2   {A u_ingress.dropped_q[4]/D B dropped_hold_c}
  dropped_next4        inv    {A dropped_keep4_n}
  dropped_keep3_n      nor2   {A u_ingress.dropped_q[3]/D B dropped_hold_c}
  dropped_next3        inv    {A dropped_keep3_n}
  dropped_keep2_n      nor2   {A u_ingress.dropped_q[2]/D B dropped_hold_c}
  dropped_next2        inv    {A dropped_keep2_n}
}
set late_gates {
  dropped_first_any    nand2  {A u_ingress.dropped_event_q[0]/QN B u_ingress.dropped_event_q[1]/QN}
  dropped_last_any     nand2  {A u_ingress.dropped_event_q[2]/QN B u_ingress.dropped_event_q[3]/QN}
  dropped_first_all    nor2   {A u_ingress.dropped_event_q[0]/QN B u_ingress.dropped_event_q[1]/QN}
  dropped_last_all     nor2   {A u_ingress.dropped_event_q[2]/QN B u_ingress.dropped_event_q[3]/QN}
  dropped_any          nand4  {A u_ingress.dropped_event_q[0]/QN B u_ingress.dropped_event_q[1]/QN C u_ingress.dropped_event_q[2]/QN D u_ingress.dropped_event_q[3]/QN}
  dropped_none         inv    {A dropped_any}
  dropped_two_part     aoi22  {A1 dropped_first_any A2 dropped_last_any B1 dropped_first_all}
  dropped_last_none    inv    {A dropped_last_all}
  dropped_two          nand2  {A dropped_two_part B dropped_last_none}
  dropped_three        ao22   {A1 dropped_first_all A2 dropped_last_any B1 dropped_first_any B2 dropped_last_all}
  dropped_one          nor2   {A dropped_none B dropped_two}
  dropped_one_n        inv    {A dropped_one}
  dropped_one_three_n  nor2   {A dropped_one B dropped_three}
  dropped_one_three    inv    {A dropped_one_three_n}
  dropped_bit0         inv    {A u_ingress.dropped_q[0]/QN}
  dropped_bit1         inv    {A u_ingress.dropped_q[1]/QN}
  dropped_low_even     ao22   {A1 dropped_bit0 A2 dropped_one_n B1 u_ingress.dropped_q[0]/QN B2 dropped_one_three}
  dropped_bit0_any     nand2  {A u_ingress.dropped_q[0]/QN B dropped_none}
  dropped_sum0         ao22   {A1 dropped_bit1 A2 dropped_bit0_any B1 u_ingress.dropped_q[1]/QN B2 dropped_low_even}
  dropped_sum1_n       aoi22  {A1 dropped_bit0 A2 dropped_any B1 dropped_two}
  dropped_sum1         nand2  {A dropped_sum1_n B u_ingress.dropped_q[1]/QN}
  dropped_next0        ao22   {A1 dropped_hold_b A2 dropped_sum0 B1 dropped_hold_n B2 u_ingress.dropped_q[0]/D}
  dropped_next1        ao22   {A1 dropped_hold_b A2 dropped_sum1 B1 dropped_hold_n B2 u_ingress.dropped_q[1]/D}
}
set counter_gates {}
foreach counter {discarded eager_over} event {discard_event_q eager_over_event_q} {
  foreach part {a b c d} first {15 11 7 3} {
    set pins {}
    foreach pin {A B C D} bit [list $first [expr {$first - 1}] [expr {$first - 2}] [expr {$first - 3}]] {
      lappend pins $pin u_ingress.${counter}_q\[$bit\]/QN
    }
    lappend counter_gates ${counter}_full_$part nor4 $pins
  }
  lappend counter_gates ${counter}_full_n nand4 [list A ${counter}_full_a B ${counter}_full_b C ${counter}_full_c D ${counter}_full_d]
  lappend counter_gates ${counter}_event inv [list A u_ingress.$event/QN]
  lappend counter_gates ${counter}_gated nand2 [list A ${counter}_event B ${counter}_full_n]
}
set patch_gates [concat $critical_gates $counter_gates $late_gates]

# Functional loads that go over to a net of the patch. The scan input that
# shares the event register's output stays, so the chains are unchanged.
set patch_load_moves {
  u_ingress.discard_event_q/QN discarded_gated
  u_ingress.eager_over_event_q/QN eager_over_gated
}
set patch_pin_moves {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend patch_pin_moves u_ingress.dropped_q\[$bit\]/D dropped_next$bit
}

# Where each counter's gates are wanted
set patch_anchors {
  dropped u_ingress.dropped_q
  discarded u_ingress.discarded_q
  eager_over u_ingress.eager_over_q
}

# SPARE CHOICE
# A function can take the pins of several spare kinds. The pins of a kind
# that a function leaves out are tied to the value that makes it that
# function.
set spare_uses {
  or2   {ao22 {A1 B1}}
  nor4  {nor4 {A B C D}}
  nand4 {nand4 {A B C D}}
  ao22  {ao22 {A1 A2 B1 B2}}
  aoi22 {aoi22 {A1 A2 B1 B2}}
  nand2 {nand2 {A B} oai22 {A1 B1} nand4 {A B}}
  nor2  {nor2 {A B} aoi22 {A1 B1} nor4 {A B}}
  inv   {inv {A} nand2 {A} nor2 {A}}
}

# A register pin of the frozen design
proc register_pin {reference} {
  set block [ord::get_db_block]
  regexp {^(.*)/([A-Z]+)$} $reference -> register pin_name
  set found {}
  foreach inst [$block getInsts] {
    # Bus bits are escaped in the database's names.
    set name [string map {\\ ""} [$inst getName]]
    if {$name eq $register || [string first "${register}\$" $name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $register: [llength $found] instances"
  }
  set iterm [[lindex $found 0] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "register $register has no pin $pin_name"
  }
  return $iterm
}

# Nets of the frozen design, all taken before the first edit
set frozen_nets {}
set frozen_insts {}
foreach {name function pins} $patch_gates {
  foreach {pin source} $pins {
    if {[string match */* $source] && ![dict exists $frozen_nets $source]} {
      set iterm [register_pin $source]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "$source has no net"
      }
      dict set frozen_nets $source $net
      dict set frozen_insts $source [$iterm getInst]
    }
  }
}

# Anchors at the centre of each counter's registers
set anchors {}
foreach {counter register} $patch_anchors {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string first "${register}\[" [string map {\\ ""} [$inst getName]]] == 0} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  dict set anchors $counter [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Free spares by kind: a spare is free while its output drives nothing
set free_spares {}
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}g\\d+_(\\w+)_\\d+\$" [$inst getName] -> kind] || $kind eq "flop"} continue
  if {[[$inst findITerm Y] getNet] ne "NULL"} continue
  dict lappend free_spares $kind $inst
}

# Gates are placed in the order of the list, each on the free spare nearest
# to the centre of what it joins: the frozen registers that it reads, the
# frozen loads that move to it, and the spares already chosen for the patch
# nets that it reads or that read it. A spare of a kind further down a
# function's list must be 20 um nearer to be taken.
set readers {}
foreach {name function pins} $patch_gates {
  foreach {pin source} $pins {
    dict lappend readers $source $name
  }
}
set load_sites {}
foreach {source target} $patch_load_moves {
  foreach iterm [[dict get $frozen_nets $source] getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      dict lappend load_sites $target [$iterm getInst]
    }
  }
}
foreach {reference target} $patch_pin_moves {
  dict lappend load_sites $target [[register_pin $reference] getInst]
}
proc spare_anchor {name pins} {
  global frozen_insts chosen readers load_sites
  set points {}
  foreach {pin source} $pins {
    if {[dict exists $frozen_insts $source]} {
      lappend points [[dict get $frozen_insts $source] getLocation]
    } elseif {[dict exists $chosen $source]} {
      lappend points [[lindex [dict get $chosen $source] 0] getLocation]
    }
  }
  if {[dict exists $readers $name]} {
    foreach reader [dict get $readers $name] {
      if {[dict exists $chosen $reader]} {
        lappend points [[lindex [dict get $chosen $reader] 0] getLocation]
      }
    }
  }
  if {[dict exists $load_sites $name]} {
    foreach inst [dict get $load_sites $name] {
      lappend points [$inst getLocation]
    }
  }
  if {![llength $points]} {
    return ""
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

set chosen {}
foreach {name function pins} $patch_gates {
  set anchor [spare_anchor $name $pins]
  if {$anchor eq ""} {
    set counter [expr {[string match eager_over* $name] ? "eager_over" : [lindex [split $name _] 0]}]
    set anchor [dict get $anchors $counter]
  }
  lassign $anchor anchor_x anchor_y
  set best ""
  set best_cost 0
  set rank 0
  foreach {kind kind_pins} [dict get $spare_uses $function] {
    if {[dict exists $free_spares $kind]} {
      foreach inst [dict get $free_spares $kind] {
        lassign [$inst getLocation] x y
        set cost [expr {hypot($x - $anchor_x, $y - $anchor_y) / $dbu + 20.0 * $rank}]
        if {$best eq "" || $cost < $best_cost} {
          set best $inst
          set best_cost $cost
          set best_kind $kind
          set best_pins $kind_pins
        }
      }
    }
    incr rank
  }
  if {$best eq ""} {
    error "no spare left for $name ($function)"
  }
  dict set free_spares $best_kind [lsearch -all -inline -not -exact [dict get $free_spares $best_kind] $best]
  dict set chosen $name [list $best $best_pins]
  lassign [$best getLocation] x y
  puts [format "patch %-20s %-6s on %-24s at (%.1f, %.1f), %.1f um from its inputs" $name $function [$best getName] \
    [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {hypot($x - $anchor_x, $y - $anchor_y) / $dbu}]]
}

# EDITS
# Every net that gains or loses a pin is routed again: the nets of the
# patch, the frozen nets that it reads or whose loads it takes, and the tie
# nets that give up the spares' pins.
set touched {}
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

proc patch_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet eco1_$name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco1_$name]
  }
  return $net
}

# The chosen spares leave the untouchable set, since they are now logic.
foreach {name info} $chosen {
  [lindex $info 0] setDoNotTouch 0
}

global_route -start_incremental

foreach {name function pins} $patch_gates {
  lassign [dict get $chosen $name] inst kind_pins
  set output [$inst findITerm Y]
  $output connect [patch_net $name]
  touch [$output getNet]
  foreach {pin source} $pins {
    # The function's pin names map in order onto the spare's pins.
    set index [lsearch -exact [lindex [dict get $spare_uses $function] 1] $pin]
    set spare_pin [lindex $kind_pins $index]
    set iterm [$inst findITerm $spare_pin]
    touch [$iterm getNet]
    $iterm disconnect
    if {[dict exists $frozen_nets $source]} {
      set net [dict get $frozen_nets $source]
    } else {
      set net [patch_net $source]
    }
    $iterm connect $net
    touch $net
  }
}

# A load behind a buffer moves with the buffer, which must then feed no scan
# input.
proc feeds_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      return 1
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      if {[feeds_scan_input [[$inst findITerm Y] getNet]]} {
        return 1
      }
    }
  }
  return 0
}

# A buffer that feeds only functional loads moves whole. One that also
# feeds a scan input stays, and its functional loads move instead.
proc move_loads {net target_net} {
  global patch_insts
  set moved 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[lsearch -exact $patch_insts $inst] >= 0} continue
    if {[[$iterm getMTerm] getName] eq "SI"} continue
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [feeds_scan_input [[$inst findITerm Y] getNet]]} {
      incr moved [move_loads [[$inst findITerm Y] getNet] $target_net]
      touch [[$inst findITerm Y] getNet]
      continue
    }
    $iterm disconnect
    $iterm connect $target_net
    incr moved
  }
  return $moved
}

set patch_insts [lmap {name info} $chosen { lindex $info 0 }]
foreach {source target} $patch_load_moves {
  set net [dict get $frozen_nets $source]
  set target_net [patch_net $target]
  set moved [move_loads $net $target_net]
  if {$moved == 0} {
    error "$source: no functional load to move"
  }
  puts "patch: $moved loads of [$net getName] move to [$target_net getName]"
  touch $net
  touch $target_net
}

foreach {reference target} $patch_pin_moves {
  set iterm [register_pin $reference]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $target]
  touch [patch_net $target]
}

# Old wires of every touched net go, and the router lays new ones.
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "patch: [dict size $chosen] spare gates used, $rerouted nets to route"

# ROUTING
# The patch nets take every signal layer. Held to M2 to M4, the router
# flagged the frozen wiring above M4 and left 14,601 markers.
lassign [split $signal_layers -] bottom_layer top_layer
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc [file join $report_dir eco1_route_drc.rpt] -verbose 1

# CHECKS
stage_banner "checks"
check_placement -verbose
check_supply_grid
set antenna_count [check_antennas -report_file [file join $report_dir eco1_antenna.rpt]]
puts "antenna violations: $antenna_count"
set drc_report [file join $report_dir eco1_route_check.rpt]
if {[info exists ::env(PNR_HOOKS)]} {
  source [file join $::env(PNR_HOOKS) route_check.tcl]
  set marker_count [count_route_markers $drc_report]
  puts "router markers: $marker_count"
  if {$marker_count > 0} {
    error "the ECO left $marker_count router markers"
  }
}
if {$antenna_count > 0} {
  error "the ECO left $antenna_count antenna violations"
}

write_db [file join $build_dir 6_final.odb]
write_def [file join $build_dir 6_final.def]
write_verilog [file join $build_dir 6_final.v]

# TIMING ON EXTRACTED WIRES
extract_for_corners [file join $build_dir 6_final.spef]
check_constrained
stage_banner "timing after the ECO"
report_corner_slacks
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes ss -through [get_pins -of_objects [get_nets eco1_*]] -digits 1 -fields {slew capacitance fanout}
report_checks -path_delay min -scenes ff -through [get_pins -of_objects [get_nets eco1_*]] -digits 1
