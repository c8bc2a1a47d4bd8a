# Spare groups are seeded where the flops of this level's own logic stand,
# so that a metal-only fix finds gates near any register. Each group stands
# where the flops within the seeding radius of a first uncovered flop have
# their centre, and covers every flop within that radius of it. The radius
# shrinks by a micron at a time until the groups also hold the planned share
# of the placed cells.
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]

# FLOPS OF THE OWN LOGIC
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[string match "${spare_prefix}*" [$inst getName]]} continue
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set flops [lsort -real -index 0 [lsort -real -index 1 $flops]]
if {![llength $flops]} {
  error "no flops to cover with spare groups"
}

set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  incr placed_cells
}
set group_cells [expr {[llength $spare_mix] / 2}]
set wanted_groups [expr {int(ceil($spare_share * $placed_cells / $group_cells))}]

proc seed_spare_groups {flops radius} {
  set limit [expr {$radius * $radius}]
  set open $flops
  set centres {}
  while {[llength $open]} {
    lassign [lindex $open 0] first_x first_y
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach flop $open {
      lassign $flop x y
      if {($x - $first_x) ** 2 + ($y - $first_y) ** 2 <= $limit} {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    lappend centres [list $centre_x $centre_y]
    set still_open {}
    foreach flop $open {
      lassign $flop x y
      if {($x - $centre_x) ** 2 + ($y - $centre_y) ** 2 > $limit} {
        lappend still_open $flop
      }
    }
    set open $still_open
  }
  return $centres
}

set radius $spare_radius
set centres [seed_spare_groups $flops $radius]
puts [format "spare groups: %d cover %d flops at %.0f um, and %d hold %.1f%% of %d placed cells" \
  [llength $centres] [llength $flops] $radius $wanted_groups [expr {100 * $spare_share}] $placed_cells]
while {[llength $centres] < $wanted_groups && $radius > 5} {
  set radius [expr {$radius - 1}]
  set centres [seed_spare_groups $flops $radius]
}
puts [format "spare groups: %d at a seeding radius of %.0f um" [llength $centres] $radius]

# GROUPS
# Inputs of gates that are AND-like in their first stage are tied high and the
# rest low, so that both tie cells have loads and every input is defined.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]
set group_index 0
set spare_gates {}
foreach centre $centres {
  lassign $centre centre_x centre_y
  set centre_x [expr {min(max($centre_x, [$core xMin] / $dbu + 2), [$core xMax] / $dbu - 4)}]
  set centre_y [expr {min(max($centre_y, [$core yMin] / $dbu + 2), [$core yMax] / $dbu - 4)}]
  set group [format "%sg%03d" $spare_prefix $group_index]
  incr group_index

  set low_net [odb::dbNet_create $block ${group}_low]
  set high_net [odb::dbNet_create $block ${group}_high]
  set tie_low [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie_low] ${group}_tielo]
  set tie_high [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie_high] ${group}_tiehi]
  [$tie_low findITerm L] connect $low_net
  [$tie_high findITerm H] connect $high_net
  set members [list $tie_low $tie_high]

  set counts {}
  foreach {kind master_name} $spare_mix {
    dict incr counts $kind
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${group}_${kind}_[dict get $counts $kind]]
    set tie_net [expr {$kind in $spare_high_kinds ? $high_net : $low_net}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    if {![[$inst getMaster] isSequential]} {
      lappend spare_gates [$inst getName]
    }
    lappend members $inst
  }

  # A stack of rows around the centre, which the legalizer spreads a little.
  set slot 0
  foreach inst $members {
    set x [expr {$centre_x + ($slot / 5) * 1.2}]
    set y [expr {$centre_y + ($slot % 5 - 2) * $row_height}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    incr slot
  }
  lappend spare_gates ${group}_tielo ${group}_tiehi
}
global_connect

# Gates and tie cells must survive repair untouched. The flops stay free,
# since the clock tree builder stops at a flop that cannot be touched.
set_dont_touch [get_cells $spare_gates]
puts "spare groups: $group_index placed, [expr {$group_index * $group_cells}] spare cells"
