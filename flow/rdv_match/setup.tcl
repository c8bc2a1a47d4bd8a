set design rdv_match
set rtl_files [concat $rtl_dir/rdv_pkg.sv [lsort [glob $rtl_dir/rdv_match*.sv]] $rtl_dir/rdv_sram_256x34.sv $rtl_dir/rdv_sram_256x64.sv]
set macro_masters {fakeram7_256x34 fakeram_256x64}

# OUTLINE
# The partition stands between the top's north and south bands, about 18 um
# each, which sets its height at 356 rows. The SRAM columns stack a 42 um tag
# SRAM above a 42 um data SRAM with 12 um between them. The width puts the
# synthesized cells, their scan flops and the SRAMs (about 6,950 um2) at 68%
# of the core: 6,950 / 0.68 / 96.12 um = 106 um.
set core_rows 356
set core_sites 1960
set core_margin_rows 4
set core_margin_sites 20
set planned_utilization 0.70

# LAYERS
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_vertical M5
set pin_layer_horizontal M4

# PLACEMENT
set place_density 0.74
set place_routing_target 1.0
set scan_chains 1

# MARGINS
# Setup slack above the margin is given back for area and leakage, so the
# margins shrink stage by stage as the wires become known. Hold keeps a few ps
# for the flat timing of the top.
set cts_setup_margin 50
set cts_hold_margin 5
set grt_setup_margin 30
set grt_hold_margin 5
set eco_setup_margin 5
set eco_hold_margin 5

# ROUTING
# Share of each layer's tracks that global routing leaves to the detailed
# router. The lower layers, where pins are entered, keep the most. M6 carries
# the wires that cross over the SRAMs, where no pin is entered, and keeps the
# least.
set routing_adjustment {M2 0.25 M3 0.25 M4 0.25 M5 0.15 M6 0.10}

# REPORTS
# The list walk: the next pointer out of a tag SRAM goes through the tag
# compare and pointer select to the address of the next read, in one cycle.
set path_reports {
  {-through [get_pins u_bank*.u_tag.u_macro/rd_out*] -to [get_pins u_bank*.u_tag.u_macro/addr_in*]}
}
