set design rdv_release
set rtl_files [concat $rtl_dir/rdv_pkg.sv [lsort [glob $rtl_dir/rdv_release*.sv]] $rtl_dir/rdv_peer_pick.sv $rtl_dir/rdv_sram_256x34.sv $rtl_dir/rdv_sram_256x128.sv]
set macro_masters {fakeram7_256x34 fakeram_256x128}

# OUTLINE
# The release spans the top's core (515 rows, 139.05 um) but for 11 rows at
# each end, where the top's port buffers of the host and wire descriptor
# ports stand. Its die is 133.11 um tall, 485 rows inside its own margins,
# and 143.2 um wide, the width that kept the placed share of release 1.4.
# Release 2.4 routed at 92% of a core of 465 rows, and the RTL of release
# 2.5 overflowed global routing there (2,755 tracks), so the release takes
# the height of the top's larger core.
set core_rows 485
set core_sites 2612
set core_margin_rows 4
set core_margin_sites 20
set planned_utilization 0.70

# The top's bands run above and below the match partitions, about 18 um
# each. The band ports keep to this height at the north and south ends of the
# west face, so that the top's band logic meets them on a straight line.
set band_height 14.0

# LAYERS
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_vertical M5
# The south band brings about 200 ports into 14 um of the west face, more
# than M4 alone holds at two tracks apart, so M6 takes a share.
set pin_layer_horizontal {M4 M6}

# PLACEMENT
# The list multiplexers, mostly OA332 cells, crowd into hot spots that
# overflow global routing. The placer swells cells there until routes stand at
# 85% of capacity.
set place_density 0.74
set place_routing_target 0.85
set scan_chains 2

# MARGINS
# Setup slack above the margin is given back for area and leakage, so the
# margins shrink stage by stage as the wires become known. Hold keeps 12 ps,
# because the sign-off timing read the inputs into the descriptor write
# queues, 32 flops a bit, about 6 ps below the flow's final timing.
set cts_setup_margin 50
set cts_hold_margin 12
set grt_setup_margin 30
set grt_hold_margin 12
set eco_setup_margin 5
set eco_hold_margin 12

# ROUTING
# Share of each layer's tracks that global routing leaves to the detailed
# router. The lower layers, where pins are entered, keep the most. M6 carries
# the wires that cross over the SRAMs, where no pin is entered, and keeps the
# least.
set routing_adjustment {M2 0.25 M3 0.25 M4 0.25 M5 0.15 M6 0.10}

# REPORTS
set path_reports {}
