# PLATFORM
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lef_dir [file join $platform_dir lef]
set lib_dir [file join $platform_dir lib NLDM]
set flow_dir [file normalize [file dirname [info script]]]

# Synthesis reads a copy of the sources in its build folder, so that the
# equivalence check proves the netlist against the very text it came from.
set rtl_dir rtl

set tech_lef [file join $lef_dir asap7_tech_1x_201209.lef]
set site asap7sc7p5t
set thread_count 6

# LIBRARIES
set flavours {RVT LVT SLVT}
set flavour_tag {RVT R LVT L SLVT SL}
set corner_code {ss SS tt TT ff FF}

proc cell_lefs {} {
  global lef_dir flavours flavour_tag
  lmap flavour $flavours { file join $lef_dir asap7sc7p5t_28_[dict get $flavour_tag $flavour]_1x_220121a.lef }
}

proc cell_libs {corner} {
  global lib_dir flavours corner_code
  set code [dict get $corner_code $corner]
  set files {}
  foreach flavour $flavours {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend files [file join $lib_dir asap7sc7p5t_[format $group $flavour $code]]
    }
  }
  return $files
}

# The fakeram views are typical only and serve every corner.
proc macro_lefs {masters} {
  global lef_dir
  lmap master $masters { file join $lef_dir $master.lef }
}

proc macro_libs {masters} {
  global lib_dir
  lmap master $masters { file join $lib_dir $master.lib }
}

# CELL CHOICE
# DFFHQx4 has no scan twin. The x1p and xp cells crowd pin access, and scan
# flops and clock gates come in only by the scan and clock steps.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Hold repair alone may use the delay cells, one of which stands for three or
# four buffers on the SRAM inputs, whose hold is 50 ps at every corner.
set hold_delay_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

proc repair_hold {margin} {
  global hold_delay_cells dont_use_cells
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $dont_use_cells
}

set tie_cells {TIEHIx1_ASAP7_75t_R H TIELOx1_ASAP7_75t_R L}
set port_buffer BUFx4_ASAP7_75t_R

# Fillers match the implant of their neighbours, so each flavour needs its own.
set fill_cells [concat {*}[lmap flavour $flavours {
  list FILLER_ASAP7_75t_[dict get $flavour_tag $flavour] FILLERxp5_ASAP7_75t_[dict get $flavour_tag $flavour]
}]]

# SPARE CELLS
# A group holds what a late fix most often needs: inverters, two-input NAND
# and NOR, four-input NAND and NOR (all-ones and all-zeros tests on the scan
# flops, which have only QN), an AOI and an OAI, an AO22 in place of the 2:1
# mux that the library lacks, and a flop. NOR4 comes twice, because a 16-bit
# compare takes four. Groups are seeded 20 um around the flops, which leaves
# 5 um of the 25 um allowed for legalization.
set spare_prefix spare_
set spare_mix {
  inv INVx1_ASAP7_75t_R inv INVx1_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R
  nand4 NAND4xp75_ASAP7_75t_R
  nor4 NOR4xp75_ASAP7_75t_R nor4 NOR4xp75_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
  flop DFFHQNx1_ASAP7_75t_R
}
set spare_high_kinds {nand2 nand4 aoi22 ao22}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_radius 20
set spare_share 0.011

# TAPS
# Taps every 25 um keep each cell well inside the kit's 30 um rule.
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_row_halo 1.08

# GRID
set strap_pitch 5.4
set sram_strap_pitch 2.7

# Each functional flop has a scan twin of the same strength and flavour.
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# PROCEDURES
proc stage_banner {text} {
  puts "\n=== $text ===\n"
}

proc read_design_libraries {corner masters} {
  foreach file [concat [cell_libs $corner] [macro_libs $masters]] {
    read_liberty $file
  }
}

# Setup is repaired and judged at the slow corner and hold at the fast one,
# so both stand in one session from the clock tree on.
set timing_corners {ss ff}

proc read_corner_libraries {masters {corners ""}} {
  global timing_corners
  if {$corners eq ""} {
    set corners $timing_corners
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [concat [cell_libs $corner] [macro_libs $masters]] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_design_lefs {masters} {
  global tech_lef
  read_lef $tech_lef
  foreach file [concat [cell_lefs] [macro_lefs $masters]] {
    read_lef $file
  }
}

proc set_parasitic_estimates {} {
  global platform_dir
  source [file join $platform_dir setRC.tcl]
}

# A query in the constraints that finds nothing is an error here, pattern by
# pattern, so that a renamed port can never drop its budget without a trace.
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc strict_query {command args} {
  set options {}
  set patterns {}
  set quiet 0
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -quiet { set quiet 1 }
      -regexp - -nocase - -hierarchical - -hier { lappend options $word }
      -filter - -of_objects - -hsc {
        lappend options $word [lindex $args [incr index]]
      }
      default { lappend patterns {*}$word }
    }
  }
  set found [::flow_query::$command {*}$args]
  if {$quiet} {
    return $found
  }
  if {![llength $patterns]} {
    if {![llength $found]} {
      error "$command $args matches nothing"
    }
    return $found
  }
  foreach pattern $patterns {
    if {![llength [::flow_query::$command {*}$options -quiet $pattern]]} {
      error "$command: '$pattern' matches nothing"
    }
  }
  return $found
}

proc read_constraints {sdc} {
  global query_commands
  namespace eval ::flow_query {}
  foreach command $query_commands {
    rename ::$command ::flow_query::$command
    proc ::$command {args} "strict_query $command {*}\$args"
  }
  set failed [catch {read_sdc $sdc} message options]
  foreach command $query_commands {
    rename ::$command {}
    rename ::flow_query::$command ::$command
  }
  if {$failed} {
    return -options $options "constraints $sdc: $message"
  }
}

proc report_flavour_share {} {
  set counts {R 0 L 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> tag]} {
      dict incr counts $tag
      incr total
    }
  }
  puts [format "placed cells %d: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $total \
    [expr {100.0 * [dict get $counts R] / $total}] \
    [expr {100.0 * [dict get $counts L] / $total}] \
    [expr {100.0 * [dict get $counts SL] / $total}]]
}

proc scene_named {name} {
  foreach scene [sta::scenes] {
    if {[$scene name] eq $name} {
      return $scene
    }
  }
  error "no timing corner $name"
}

# Worst setup (max) or hold (min) slack of a corner, in ps.
proc worst_slack_ps {corner side} {
  expr {[sta::worst_slack_scene [scene_named $corner] $side] * 1e12}
}

# Setup at the slow corner and hold at the fast one, in ps.
proc report_corner_slacks {} {
  set slow [scene_named ss]
  set fast [scene_named ff]
  puts [format "setup ss: wns %.1f tns %.1f ps" \
    [expr {min(0, [sta::worst_slack_scene $slow max]) * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}]]
  puts [format "setup ss: worst slack %.1f ps" [expr {[sta::worst_slack_scene $slow max] * 1e12}]]
  puts [format "hold ff: wns %.1f tns %.1f ps" \
    [expr {min(0, [sta::worst_slack_scene $fast min]) * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $fast min] * 1e12}]]
  puts [format "hold ff: worst slack %.1f ps" [expr {[sta::worst_slack_scene $fast min] * 1e12}]]
}

# Clock arrival at each SRAM against the registers' mean, early and late.
proc report_sram_clocks {corners} {
  foreach corner $corners {
    set mean [mean_clock_arrival clk $corner]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set pin [get_pins [$inst getName]/clk]
      with_output_to_variable text { report_arrival -scene $corner -digits 1 $pin }
      if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        puts [format "%s %s: clock at %.1f to %.1f ps, registers' mean %.1f ps" $corner [get_full_name $pin] $early $late $mean]
      } else {
        puts "$corner [get_full_name $pin]: no clock arrival"
      }
    }
  }
}

# The largest slew at a register or SRAM clock pin at one corner.
proc report_clock_pin_slew {corner} {
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text { report_slews -corner $corner -digits 2 $pin }
    foreach {-> slew} [regexp -all -inline {:([0-9.]+)} $text] {
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  puts [format "clock pin slew at %s: at most %.1f ps (%s)" $corner $worst $worst_pin]
}

# Markers in a violation report of the detailed router.
proc count_route_markers {report} {
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# FLOORPLAN QUERIES
proc core_box_um {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [expr {double([$block getDefUnits])}]
  list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]
}

proc macro_instances {master} {
  lsort -dictionary [lmap cell [get_cells -filter "ref_name == $master"] { get_full_name $cell }]
}

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}

# Every fakeram has its pins on one side edge, the west one unless mirrored.
# Global placement keeps a strip in front of that edge empty, and the
# legalizer may still fill it with the hold buffers that repair adds.
proc keep_pin_strips {names width} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  foreach name $names {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set bottom [expr {[$box yMin] / $dbu}]
    set top [expr {[$box yMax] / $dbu}]
    if {[$inst getOrient] eq "MY"} {
      set edge [expr {[$box xMax] / $dbu}]
      create_blockage -region [list $edge $bottom [expr {$edge + $width}] $top] -soft
    } else {
      set edge [expr {[$box xMin] / $dbu}]
      create_blockage -region [list [expr {$edge - $width}] $bottom $edge $top] -soft
    }
  }
}

# Buffers, depth and largest fan-out of the tree behind an input port.
proc report_port_tree {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set buffers 0
  set sinks 0
  set depth 0
  set fanout 0
  set level 0
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
          incr buffers
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal]} { lappend next [$out getNet] }
          }
        } else {
          incr sinks
          set depth $level
        }
      }
      set fanout [expr {max($fanout, $loads)}]
    }
    set nets $next
    incr level
  }
  puts "$port_name: $sinks loads behind $buffers buffers, $depth levels, fan-out at most $fanout"
}

# The synthesized cells, scan flops included, and the SRAMs against the die,
# with the width that would put them at the planned share.
proc report_outline {planned} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  set content 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set content [expr {$content + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
  set die [$block getDieArea]
  set width [expr {[$die dx] / $dbu}]
  set height [expr {[$die dy] / $dbu}]
  puts [format "outline %.2f x %.2f um: content %.0f um2, %.1f%% of the outline; %.0f%% needs a width of %.1f um" \
    $width $height $content [expr {100 * $content / $width / $height}] [expr {100 * $planned}] [expr {$content / $planned / $height}]]
}

# Spare cells on a line of their own, and the placed cells without them that
# compare with the planned sizes.
proc report_spare_cells {} {
  global spare_prefix
  set spares 0
  set groups {}
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set name [$inst getName]
    if {[regexp "^${spare_prefix}(g\\d+)_" $name -> group]} {
      if {![string match *_tie* $name]} {
        incr spares
      }
      dict set groups $group 1
    } else {
      incr cells
    }
  }
  puts "placed cells without spares and taps: $cells"
  puts "spare cells: $spares in [dict size $groups] groups, [format %.2f [expr {100.0 * $spares / max(1, $cells)}]]% of the placed cells"
}

# The findings of check_setup, less the spare flops, whose clock pins are tied
# by design. A section whose every item is a spare drops out; one with no
# items at all stays.
proc setup_findings {text} {
  global spare_prefix
  set findings {}
  set header ""
  set items 0
  foreach line [concat [split $text \n] [list "end"]] {
    set item [string trim $line]
    if {$item eq ""} continue
    if {[string match "  *" $line]} {
      incr items
      if {![string match "${spare_prefix}*" $item]} {
        lappend findings "$header $item"
      }
      continue
    }
    if {$header ne "" && $items == 0} {
      lappend findings $header
    }
    set header $item
    set items 0
  }
  return $findings
}
