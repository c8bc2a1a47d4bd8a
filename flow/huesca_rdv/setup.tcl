set design huesca_rdv
set thread_count 4
set rtl_files [lmap name {
  rdv_pkg rdv_sync rdv_reset_sync rdv_reset_delay rdv_band_stage rdv_band_pulse
  rdv_regfile_128x64 rdv_cfg_cdc rdv_ring_node rdv_sensor_if
  rdv_peer_pick rdv_credit rdv_ingress rdv_note_merge huesca_rdv
} { file join $rtl_dir $name.sv }]

# SYNTHESIS
# The reset synchronizers keep their borders, so that the test-mode bypass in
# each stays a multiplexer of its own. Folded into the flops' reset logic, it
# let the reset pin reach core flops around the synchronizer in the netlist,
# although scan_mode is 0 in mode func.
set kept_modules {rdv_reset_sync rdv_reset_delay}

# MACROS
# The partitions and the sensor are placed and timed by their own views.
set sram_masters {fakeregfile_128x64}
set sensor_master thermal_sensor
set partition_masters {rdv_match rdv_release}

# With PARTITION_BOXES set, as in CI before the partitions have views, each
# partition is a black box made from its RTL header and has no timing view.
if {[info exists ::env(PARTITION_BOXES)] && $::env(PARTITION_BOXES)} {
  lappend rtl_files build/huesca_rdv/boxes/partition_boxes.sv
  set macro_masters [concat $sram_masters $sensor_master]
} else {
  set macro_masters [concat $sram_masters $sensor_master $partition_masters]
}

# Macros that have no layout, in the partitions' GDS too
set layoutless_cells {fakeram.*|fakeregfile.*|thermal_sensor}

set block_views {}
dict set block_views thermal_sensor views/thermal_sensor/thermal_sensor
foreach partition $partition_masters {
  dict set block_views $partition build/$partition/views/$partition
}

# The partitions' and the sensor's views come before the platform's, and
# their Liberty files carry the corner in their names. The platform's
# register file has one typical view for every corner. The library readers
# are taken over here, so that each corner gets the views of that corner.
if {[info commands platform_macro_lefs] eq ""} {
  rename macro_lefs platform_macro_lefs
  rename macro_libs platform_macro_libs
}

proc macro_lefs {masters} {
  global block_views
  lmap master $masters {
    expr {[dict exists $block_views $master] ? "[dict get $block_views $master].lef" : [platform_macro_lefs $master]}
  }
}

proc macro_libs {masters {corner ss}} {
  global block_views
  set files {}
  foreach master $masters {
    if {![dict exists $block_views $master]} {
      lappend files {*}[platform_macro_libs $master]
      continue
    }
    set file "[dict get $block_views $master]_$corner.lib"
    if {![file exists $file]} {
      error "no $corner timing view of $master ($file)"
    }
    lappend files $file
  }
  return $files
}

proc read_design_libraries {corner masters} {
  foreach file [concat [cell_libs $corner] [macro_libs $masters $corner]] {
    read_liberty $file
  }
}

proc read_corner_libraries {masters {corners ""}} {
  global timing_corners
  if {$corners eq ""} {
    set corners $timing_corners
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [concat [cell_libs $corner] [macro_libs $masters $corner]] {
      read_liberty -corner $corner $file
    }
  }
}

# OUTLINE
# The die is a 5:1 strip whose core holds its content at 54%. The content
# after routing is 52,960 um2 (routed layouts of the RTL at its freeze of
# release 2.5, in which the credit unit keeps park state for every peer), so
# the core needs about 98,000 um2. A die of 706.05 x 141.21 um gives a core of
# 703.89 x 139.05 um (97,876 um2), 515 rows. The release is 25 rows shorter at each end,
# which leaves rows for the buffers of the descriptor ports above and below
# it.
set core_rows 515
set core_sites 13035
set core_margin_rows 4
set core_margin_sites 20

# FLOORPLAN
# West to east: ring node column, M0, M1, central column, M2, M3, release.
set ring_column_width 8.0
set channel_width 2.16

# Sensor centre as a share of the die's width and height
set sensor_centre {0.4 0.5}
set sensor_halo 5.0
set sensor_blocked_layers {M1 M2 M3 M4 M5 M6}

# M4 and M5 stay open this far beyond the sensor's pins, for the router's
# access from the north.
set sensor_pin_access 0.3

# The credit register files stand against M1, one above the other, with their
# pins facing east to the credit logic and a strip at the pins for hold
# buffers.
set sram_gap 2.16
set sram_pin_strip 2.0

# LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_vertical M5
set pin_layer_horizontal M4

# POWER GRID
set power_nets {VDD VSS}
set sensor_supply VDDS
set rail_width 0.018

# Straps in the top's own areas
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# Straps over the whole die; M7 reaches the partitions' M6 pins. The M9 pairs
# are placed around the sensor by the grid script.
set m7_strap {width 0.544 spacing 0.48 pitch 10.8 offset 2.0}
set m8_strap {width 1.6 spacing 1.6 pitch 16.2 offset 4.0}
set m9_strap {width 1.6 spacing 1.6 pitch 27.0}

# M5 straps over the register files
set sram_strap {width 0.216 spacing 0.2 pitch 1.6 offset 0.4}

# VDDS straps over the sensor
set sensor_strap {width 1.6 spacing 4.8 pitch 6.4 offset 1.6}

# Columns of cuts in a stack from the sensor's pins to M9
set sensor_stack_columns 3

# Cut pitches that keep the stacked vias within the rules above M6
set cut_pitch {M6 0.078 M7 0.078 M8 0.114}

# PLACEMENT
set place_density 0.60

# The top's registers hold the event counters, the credit unit, the band
# stages and the ring node, where late functional fixes land. Their paths
# into ripple adders keep about 200 ps, so a fix needs its gates within about
# 10 um of the registers that it joins, and the top seeds its spare groups at
# 10 um rather than 20.
set spare_radius 10

# Top chains by clock: chain 6 on clk, chain 7 on ring_clk
set scan_domains {6 clk 7 ring_clk}

# CLOCK TREES
# The partitions' clock cell, on M5 wires, so that a micron of tree costs the
# same at both levels.
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 55
set clock_cluster_size 24

# A partition's registers, on their mean, may be this far off the top
# registers' mean arrival at the slow corner before its leaf buffer is moved
# up the tree or resized. The sign-off command's top run counts the port
# budgets from the top's registers alone, flat timing from every register, so
# the two agree only where the partitions sit on the top's mean.
set partition_clock_tolerance 4
set clock_leaf_sizes {
  BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}
set clock_leaf_range 20 ;# ps that the sizes can add to a BUFx12f leaf

# MARGINS
# Setup slack above the margin is given back for area, so the margins shrink
# stage by stage as the wires become known.
set cts_setup_margin 40
set cts_hold_margin 15
set grt_setup_margin 25
set grt_hold_margin 12
set eco_setup_margin 5
set eco_hold_margin 8
# Slew is repaired 10% inside the limit, since hold buffers on long band
# wires came out just over it at SS.
set eco_slew_margin 10

# ROUTING
set routing_adjustment 0.25

# CHECKS
# Reset inputs that only set_max_delay bounds
set reset_ports {rst_n ring_rst_n}

# REPORTS
# The credit decision: register file read data to the eager decision.
set path_reports {
  {-through [get_pins u_credit.u_limit.u_macro/rdata_out*]}
}
