# CONSTRAINED LOGIC
# check_setup lists the two reset ports as inputs without a delay and the
# endpoints behind them and behind the scan inputs as unconstrained. Each
# reset is bounded by set_max_delay alone, which the check does not count,
# and the scan inputs are false paths in func. These, and reserved inputs
# that drive nothing, are accepted, and anything else fails the stage.
proc ports_behind {pin} {
  set ports {}
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    set name [get_full_name $start]
    if {![llength [get_ports -quiet $name]]} {
      return {}
    }
    lappend ports $name
  }
  return $ports
}

# Reserved input bits (hq_hdr_data[127:65], wr_grant_data[63:32]) drive
# nothing once their port buffers are gone.
proc unread_input {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL" || [$port getIoType] ne "INPUT"} {
    return 0
  }
  set net [$port getNet]
  expr {$net eq "NULL" || [llength [$net getITerms]] == 0}
}

proc accepted_start {port} {
  global reset_ports
  expr {$port in $reset_ports || [string match {scan_in\[*\]} $port]}
}

proc check_constrained {} {
  global reset_ports
  with_output_to_variable text { check_setup -verbose }
  set findings {}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
      continue
    }
    set item [string trim $line]
    if {$item eq ""} continue
    # Spare flops have their clock pins tied by design.
    if {[string match "${::spare_prefix}*" $item]} continue
    if {![string match "  *" $line]} {
      lappend findings $line
      continue
    }
    switch -glob -- $section {
      "input port* missing set_input_delay" {
        if {$item ni $reset_ports} {
          lappend findings "input without a delay: $item"
        }
      }
      "unconstrained endpoint*" {
        if {[unread_input $item]} continue
        set ports [ports_behind [get_pins -quiet $item]]
        set others [lmap port $ports { expr {[accepted_start $port] ? [continue] : $port} }]
        if {![llength $ports] || [llength $others]} {
          lappend findings "unconstrained endpoint: $item (from [join $ports])"
        }
      }
      default {
        lappend findings "$section: $item"
      }
    }
  }

  # Each reset must still be bounded
  foreach port $reset_ports {
    with_output_to_variable path { report_checks -from [get_ports $port] -path_delay max -format end }
    if {![regexp {\S} $path] || [regexp {No paths found} $path]} {
      lappend findings "reset $port: no bounded path"
    }
  }

  if {[llength $findings]} {
    puts [join $findings \n]
    error "constrained logic: [llength $findings] findings beyond the resets and the scan inputs"
  }
  puts "constrained logic: only the resets, the scan inputs and unread inputs are open"
}

# SUPPLY GRID
proc check_supply_grid {} {
  global power_nets sensor_supply
  foreach net [concat $power_nets $sensor_supply] {
    check_power_grid -net $net
  }
}

# MACRO CLOCKS
# Every clock pin of a macro or partition must be reached through buffers
# and inverters alone, never through a clock gate.
proc check_free_macro_clocks {} {
  set gated {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK" || [$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set cell [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
          lappend gated "[$inst getName]/[[$iterm getMTerm] getName] behind [$cell getName]"
          break
        }
        set net [[$cell findITerm A] getNet]
      }
    }
  }
  if {[llength $gated]} {
    puts [join $gated \n]
    error "[llength $gated] macro clock pins behind a clock gate or other logic"
  }
  puts "macro clocks: every clock pin ahead of the clock gates"
}

# PARTITION CLOCK ARRIVALS
# A partition's registers are clocked, on the mean, at its pin's arrival plus
# their mean insertion delay, which should meet the mean arrival at the top's
# own registers. The mean insertion is written beside the timing view at the
# port's ideal slew; the view's latest register path gives its growth with
# the pin's slew. The latest path alone stood 20 to 30 ps over the mean in
# the release.
proc mean_insertion {master corner} {
  global block_views
  set file "[dict get $block_views $master]_$corner.clock"
  set in [open $file]
  set text [read $in]
  close $in
  if {![regexp {^mean_register_clock ([0-9.]+)\s*$} $text -> mean]} {
    error "unparsed mean register clock in $file"
  }
  return $mean
}

proc clock_tree_table {master corner} {
  set in [open [lindex [macro_libs $master $corner] 0]]
  set text [read $in]
  close $in
  if {![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
    return {}
  }
  set index {}
  regexp "lu_table_template\\($template\\)[string map {@ \\} {@s*@{[^@}]*index_1@("([^"]+)"@)}]" $text -> index
  list [split $index ,] [split $values ,]
}

proc interpolate {table x} {
  lassign $table index values
  if {[llength $index] < 2} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index] - 1 && $x > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# The rising arrival midway between early and late, as the mean of the
# registers counts it.
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc partition_offset {name corner mean} {
  set pin [get_pins $name/clk]
  with_output_to_variable text { report_slews -scenes $corner -digits 3 $pin }
  regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew
  set master [get_property [get_cells $name] ref_name]
  set table [clock_tree_table $master $corner]
  if {![llength $table]} {
    error "no clock tree path in the $corner timing view of $master"
  }
  set inside [expr {[mean_insertion $master $corner] + [interpolate $table $slew] - [interpolate $table 0.0]}]
  set arrival [clock_arrival $pin $corner]
  list $arrival $slew $inside [expr {$arrival + $inside - $mean}]
}

proc report_partition_clocks {corners} {
  global partition_masters
  foreach corner $corners {
    set mean [mean_clock_arrival clk $corner]
    puts [format "%s: top registers' mean clock arrival %.1f ps" $corner $mean]
    foreach master $partition_masters {
      foreach name [macro_instances $master] {
        lassign [partition_offset $name $corner $mean] arrival slew inside offset
        puts [format "  %s: pin %.1f ps, slew %.1f ps, mean inside %.1f ps, registers' mean at %.1f ps (%+.1f)" \
          $name $arrival $slew $inside [expr {$arrival + $inside}] $offset]
      }
    }
  }
}

# PARTITION CLOCK BALANCE
# Each partition has a leaf buffer of its own. Where its registers are off
# the top's mean by more than the tolerance, the leaf is first fed from a net
# up the tree, or behind one more buffer, and then given the size that comes
# nearest the mean. The leaf is the fastest size already, so sizing can only
# delay it, and a tap that comes early by up to the sizes' range counts as
# well placed. Taps need new wire estimates, so the routed design only takes
# sizes, which keep the extracted wires valid.
proc partition_leaf {name} {
  set net [[[[ord::get_db_block] findInst $name] findITerm clk] getNet]
  set leaf [[$net getFirstOutput] getInst]
  if {[llength [$net getITerms]] != 2 || ![string match BUF* [[$leaf getMaster] getName]]} {
    return ""
  }
  return $leaf
}

proc tap_cost {offset} {
  global clock_leaf_range
  expr {$offset >= -$clock_leaf_range ? max(0.0, $offset) : -$offset}
}

proc retap_partition_clocks {corner tolerance} {
  global partition_masters
  set mean [mean_clock_arrival clk $corner]
  set moves {}
  foreach master $partition_masters {
    foreach name [macro_instances $master] {
      set offset [lindex [partition_offset $name $corner $mean] 3]
      set leaf [partition_leaf $name]
      if {abs($offset) <= $tolerance || $leaf eq ""} continue
      set input_arrival [clock_arrival [get_pins [$leaf getName]/A] $corner]
      set leaf_delay [expr {[clock_arrival [get_pins $name/clk] $corner] - $input_arrival}]

      # Nets up the tree, then one buffer more
      set choice {}
      set best $offset
      set net [[$leaf findITerm A] getNet]
      while {[set driver [$net getFirstOutput]] ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set predicted [expr {$offset - ($input_arrival - [clock_arrival [get_pins [[$driver getInst] getName]/A] $corner])}]
        if {[tap_cost $predicted] < [tap_cost $best]} {
          set best $predicted
          set choice [list tap $net]
        }
      }
      if {[tap_cost [expr {$offset + $leaf_delay}]] < [tap_cost $best]} {
        set best [expr {$offset + $leaf_delay}]
        set choice [list delay {}]
      }
      if {[llength $choice]} {
        lappend moves [list $name $leaf $offset $best {*}$choice]
      }
    }
  }

  foreach move $moves {
    lassign $move name leaf offset best kind net
    if {$kind eq "delay"} {
      insert_buffer -buffer_cell [[$leaf getMaster] getName] -load_pins [get_pins [$leaf getName]/A] \
        -buffer_name ${name}_clkdelay -net_name ${name}_clkdelay
      puts [format "%s: %+.1f ps, one more buffer ahead of %s for about %+.1f ps" $name $offset [$leaf getName] $best]
    } else {
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect $net
      puts [format "%s: %+.1f ps, %s fed from %s for about %+.1f ps" $name $offset [$leaf getName] [$net getName] $best]
    }
  }
}

proc size_partition_clocks {corner tolerance} {
  global partition_masters clock_leaf_sizes clock_max_slew
  set mean [mean_clock_arrival clk $corner]
  foreach master $partition_masters {
    foreach name [macro_instances $master] {
      set offset [lindex [partition_offset $name $corner $mean] 3]
      set leaf [partition_leaf $name]
      if {abs($offset) <= $tolerance || $leaf eq ""} continue
      set original [[$leaf getMaster] getName]
      set best_size $original
      set best $offset
      foreach size $clock_leaf_sizes {
        replace_cell [$leaf getName] $size
        lassign [partition_offset $name $corner $mean] arrival slew inside trial
        if {$slew <= $clock_max_slew && abs($trial) < abs($best)} {
          set best $trial
          set best_size $size
        }
      }
      replace_cell [$leaf getName] $best_size
      puts [format "%s: %+.1f ps, leaf %s from %s to %s for %+.1f ps" $name $offset [$leaf getName] $original $best_size $best]
    }
  }
}
