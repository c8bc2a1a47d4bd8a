# CLOCK GATES IN SHIFT
# The kit's clock gates have a single rising CLK to GCLK arc, without a
# condition, beside falling arcs conditioned on ENA or SE. The timer drops the
# unconditioned arc wherever the condition holds, so with SE held at 1 by the
# scan enable no rising edge passes a gate. The gates' SE pins are left free
# (don't care) in shift instead, so that each gate is timed by all its arcs as
# in func. Its enable checks then stay in although SE makes them moot, and the
# timing is no kinder than the circuit's. This must precede the constraints,
# whose port budgets count from the mean clock arrival at the registers.
proc free_clock_gate_test_pins {} {
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
  set pins [get_pins -quiet -of_objects $gates -filter "lib_pin_name == SE"]
  if {[llength $pins] != [llength $gates]} {
    error "clock gates: [llength $gates] gates but [llength $pins] SE pins"
  }
  if {[llength $pins]} {
    set_logic_dc $pins
  }
  lmap pin $pins { get_full_name $pin }
}

# The timer warns once for each free pin that the constraints would hold.
# Those warnings are counted, and every other message is passed on.
proc read_mode_constraints {sdc free_pins} {
  set free {}
  foreach name $free_pins {
    dict set free $name 0
  }
  sta::redirect_string_begin
  set failed [catch {
    read_constraints $sdc
    foreach name $free_pins {
      set value [sta::pin_sim_logic_value [get_pins $name]]
      if {$value ne "X"} {
        error "clock gate pin $name is at $value, not free"
      }
    }
  } message options]
  set text [sta::redirect_string_end]
  set held 0
  foreach line [split $text \n] {
    if {[regexp {^Warning 1521: propagated logic value 1 differs from constraint value of X on pin (\S+)\.$} $line -> name]
        && [dict exists $free $name]} {
      incr held
      continue
    }
    if {$line ne ""} {
      puts $line
    }
  }
  if {$failed} {
    return -options $options $message
  }
  if {[llength $free_pins]} {
    puts "clock gates: [llength $free_pins] SE pins left free, $held of them held at 1 by the constraints"
  }
}

# REGISTER CLOCKS
# Every register, SRAM and partition view must see a rising clock edge at its
# clock pin, or its paths drop out of the timing without a message.
proc check_register_clocks {label top partitions} {
  set counts {}
  set faults {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]

    # Spare flops have their clock pins tied low by design.
    if {[regexp {(^|/)spare_g[0-9]+_flop_[0-9]+/CLK$} $name]} {
      dict incr counts spares
      continue
    }
    set owner top
    foreach {instance level} $partitions {
      if {[string match $instance/* $name]} {
        set owner $instance
        break
      }
    }
    dict incr counts "$owner pins"
    set timed 1
    foreach side {min max} {
      set arrival [get_property $pin arrival_${side}_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        set timed 0
      }
    }
    if {!$timed} {
      dict incr counts "$owner untimed"
      lappend faults $name
    }
  }

  stage_banner "register clock pins without a rising clock edge, $label"
  puts [format "%-12s %-10s %10s %10s" level instance pins untimed]
  set total 0
  foreach {instance level} [concat [list top $top] $partitions] {
    if {![dict exists $counts "$instance pins"]} continue
    set pins [dict get $counts "$instance pins"]
    set untimed [expr {[dict exists $counts "$instance untimed"] ? [dict get $counts "$instance untimed"] : 0}]
    incr total $pins
    puts [format "%-12s %-10s %10d %10d" $level $instance $pins $untimed]
  }
  if {!$total} {
    puts "register clocks $label: FAIL, no register clock pins found"
    exit 1
  }
  if {[llength $faults]} {
    foreach name [lrange $faults 0 9] {
      puts "  no rising clock edge: $name"
    }
    puts "register clocks $label: FAIL, [llength $faults] of $total clock pins without a rising clock edge"
    exit 1
  }
  if {[dict exists $counts spares]} {
    puts "spare flops left out, their clock pins tied: [dict get $counts spares]"
  }
  puts "register clocks $label: PASS, all $total clock pins see a rising clock edge"
}
