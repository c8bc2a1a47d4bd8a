TOP_BUILD := $(BUILD)/huesca_rdv
TOP_FLOW := flow/huesca_rdv
TOP_SETUP := $(FLOW_COMMON) $(TOP_FLOW)/setup.tcl
TOP_SDC := constraints/huesca_rdv.func.sdc constraints/huesca_rdv.shift.sdc

# PARTITION VIEWS
# The top reads the partitions' abstracts and timing views as they stand and
# never builds them: 'make views-rdv_match views-rdv_release' does. Their
# content joins every sum, so new views redo the top.
PARTITION_BOXES ?= 0
export PARTITION_BOXES
PARTITION_VIEWS := $(foreach block,rdv_match rdv_release,$(BUILD)/$(block)/views/$(block).lef \
  $(foreach corner,ss tt ff,$(BUILD)/$(block)/views/$(block)_$(corner).lib $(BUILD)/$(block)/views/$(block)_$(corner).clock))
SENSOR_VIEWS := $(wildcard views/thermal_sensor/*.lef views/thermal_sensor/*.lib)
TOP_VIEWS := $(PARTITION_VIEWS) $(SENSOR_VIEWS)
TOP_BOXES := $(TOP_BUILD)/boxes/partition_boxes.sv

define need_views
	@missing="$(filter-out $(wildcard $(PARTITION_VIEWS)),$(PARTITION_VIEWS))"; \
	  if [ -n "$$missing" ]; then echo "missing partition views: $$missing (make views-rdv_match views-rdv_release)"; exit 1; fi
endef

# SYNTHESIS
# With PARTITION_BOXES=1 the partitions are black boxes cut from their RTL
# headers, for CI's early check before any partition has views.
ifeq ($(PARTITION_BOXES),1)
$(TOP_BUILD)/1_synth.sum: FORCE
	@tclsh $(TOP_FLOW)/partition_boxes.tcl $(TOP_BOXES)
	$(call write_sum,$(call block_rtl,huesca_rdv) rtl/rdv_match.sv rtl/rdv_release.sv $(TOP_SDC) $(TOP_SETUP) $(TOP_FLOW)/partition_boxes.tcl $(SYNTH_FILES) $(SENSOR_VIEWS),$(SYNTH_COMMAND) boxes)
else
$(TOP_BUILD)/1_synth.sum: FORCE
	$(need_views)
	$(call write_sum,$(call block_rtl,huesca_rdv) $(TOP_SDC) $(TOP_SETUP) $(SYNTH_FILES) $(TOP_VIEWS),$(SYNTH_COMMAND) views)
endif

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.sum
	$(call synth_recipe,huesca_rdv)

# FLOORPLAN, TAPS AND SCAN FLOPS
$(TOP_BUILD)/2_1_floorplan.sum: FORCE | $(TOP_BUILD)/1_synth.v
	$(need_views)
	$(call write_sum,$(TOP_BUILD)/1_synth.v $(TOP_SDC) $(TOP_SETUP) $(TOP_FLOW)/floorplan.tcl flow/stages/scan_swap.tcl $(TOP_VIEWS),$(PNR_COMMAND))

$(TOP_BUILD)/2_1_floorplan.odb $(TOP_BUILD)/2_1_floorplan.def &: $(TOP_BUILD)/2_1_floorplan.sum
	$(call run_stage,huesca_rdv,floorplan,$(TOP_FLOW)/floorplan.tcl,2_1_floorplan)

# POWER GRID
$(TOP_BUILD)/2_2_pdn.sum: FORCE | $(TOP_BUILD)/2_1_floorplan.odb
	$(call write_sum,$(TOP_BUILD)/2_1_floorplan.odb $(TOP_SETUP) $(TOP_FLOW)/pdn.tcl $(TOP_VIEWS),$(PNR_COMMAND))

$(TOP_BUILD)/2_2_pdn.odb $(TOP_BUILD)/2_2_pdn.def &: $(TOP_BUILD)/2_2_pdn.sum
	$(call run_stage,huesca_rdv,power grid,$(TOP_FLOW)/pdn.tcl,2_2_pdn)

# PLACEMENT AND SCAN CHAINS
$(TOP_BUILD)/3_place.sum: FORCE | $(TOP_BUILD)/2_2_pdn.odb
	$(call write_sum,$(TOP_BUILD)/2_2_pdn.odb $(TOP_SDC) $(TOP_SETUP) $(TOP_FLOW)/place.tcl $(TOP_FLOW)/checks.tcl $(TOP_FLOW)/scan_stitch.tcl flow/stages/spares.tcl $(PNR_FILES) $(TOP_VIEWS),$(PNR_COMMAND))

$(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_place.def $(TOP_BUILD)/3_place.v &: $(TOP_BUILD)/3_place.sum
	$(call run_stage,huesca_rdv,placement,$(TOP_FLOW)/place.tcl,3_place)

# CLOCK TREES
$(TOP_BUILD)/4_cts.sum: FORCE | $(TOP_BUILD)/3_place.odb
	$(call write_sum,$(TOP_BUILD)/3_place.odb $(TOP_SDC) $(TOP_SETUP) $(TOP_FLOW)/clock.tcl $(TOP_FLOW)/checks.tcl $(PNR_FILES) $(TOP_VIEWS),$(PNR_COMMAND))

$(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/4_cts.def &: $(TOP_BUILD)/4_cts.sum
	$(call run_stage,huesca_rdv,clock tree,$(TOP_FLOW)/clock.tcl,4_cts)

# GLOBAL ROUTE AND REPAIR
$(TOP_BUILD)/5_1_grt.sum: FORCE | $(TOP_BUILD)/4_cts.odb
	$(call write_sum,$(TOP_BUILD)/4_cts.odb $(TOP_SDC) $(TOP_SETUP) $(TOP_FLOW)/grt.tcl $(TOP_FLOW)/checks.tcl $(PNR_FILES) $(TOP_VIEWS),$(PNR_COMMAND))

$(TOP_BUILD)/5_1_grt.odb $(TOP_BUILD)/5_1_grt.def &: $(TOP_BUILD)/5_1_grt.sum
	$(call run_stage,huesca_rdv,global route,$(TOP_FLOW)/grt.tcl,5_1_grt)

# DETAILED ROUTE
$(TOP_BUILD)/5_2_route.sum: FORCE | $(TOP_BUILD)/5_1_grt.odb
	$(call write_sum,$(TOP_BUILD)/5_1_grt.odb $(TOP_SETUP) $(TOP_FLOW)/route.tcl $(PNR_FILES) $(TOP_VIEWS),$(PNR_COMMAND))

$(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/5_2_route.def &: $(TOP_BUILD)/5_2_route.sum
	$(call run_stage,huesca_rdv,detailed route,$(TOP_FLOW)/route.tcl,5_2_route)

# ECO ON THE ROUTED DESIGN
$(TOP_BUILD)/5_3_eco.sum: FORCE | $(TOP_BUILD)/5_2_route.odb
	$(call write_sum,$(TOP_BUILD)/5_2_route.odb $(TOP_SDC) $(TOP_SETUP) $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/checks.tcl $(PNR_FILES) $(TOP_VIEWS),$(PNR_COMMAND))

$(TOP_BUILD)/5_3_eco.odb $(TOP_BUILD)/5_3_eco.def &: $(TOP_BUILD)/5_3_eco.sum
	$(call run_stage,huesca_rdv,eco,$(TOP_FLOW)/eco.tcl,5_3_eco)

# FILL, FINAL CHECKS AND TIMING
$(TOP_BUILD)/6_final.sum: FORCE | $(TOP_BUILD)/5_3_eco.odb
	$(call write_sum,$(TOP_BUILD)/5_3_eco.odb $(TOP_SDC) $(TOP_SETUP) $(TOP_FLOW)/final.tcl $(TOP_FLOW)/checks.tcl $(PNR_FILES) $(TOP_VIEWS),$(PNR_COMMAND))

$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef &: $(TOP_BUILD)/6_final.sum
	$(call run_stage,huesca_rdv,final,$(TOP_FLOW)/final.tcl,6_final)

# GDS
# The partitions' own GDS files are merged in, so the top's GDS follows them.
PARTITION_GDS := $(foreach block,rdv_match rdv_release,$(BUILD)/$(block)/6_final.gds)

$(TOP_BUILD)/6_final_gds.sum: FORCE | $(TOP_BUILD)/6_final.def
	$(call write_sum,$(TOP_BUILD)/6_final.def $(TOP_SETUP) flow/stages/gds.tcl flow/stages/gds.py $(PARTITION_GDS) $(TOP_VIEWS),$(GDS_COMMAND))

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final_gds.sum
	@echo "gds of huesca_rdv"
	@tclsh flow/stages/gds.tcl huesca_rdv > $(TOP_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/6_gds.log; exit 1; }

# VIEWS FOR CHIP INTEGRATION
# The top's own abstract and a timing view for each corner, each in a session
# of its own, like the partitions' views.
$(TOP_BUILD)/views.sum: FORCE | $(TOP_BUILD)/6_final.odb
	$(call write_sum,$(TOP_BUILD)/6_final.odb constraints/huesca_rdv.func.sdc $(TOP_SETUP) flow/stages/views.tcl $(TOP_VIEWS),$(PNR_COMMAND) 6_final)

$(TOP_BUILD)/views/huesca_rdv.lef: $(TOP_BUILD)/views.sum
	$(call run_view,huesca_rdv,lef)

$(TOP_BUILD)/views/huesca_rdv_%.lib: $(TOP_BUILD)/views.sum
	$(call run_view,huesca_rdv,$*)

# PICTURES
$(TOP_BUILD)/%.png: $(TOP_BUILD)/%.def flow/stages/image.tcl
	@echo "picture of huesca_rdv after $*"
	@BLOCK=huesca_rdv STAGE=$* $(VIEWER) flow/stages/image.tcl > $(TOP_BUILD)/logs/$*_image.log 2>&1

# FLOORPLAN AND SCAN TARGETS
# Each level's placed design against its targets; the top counts the
# partitions' content from their own placed designs.
check-floorplan-huesca_rdv: $(TOP_BUILD)/3_place.def
	python3 scripts/floorplan_check.py huesca_rdv $(TOP_BUILD)/3_place.def \
	  --part rdv_match=$(BUILD)/rdv_match/3_place.def --part rdv_release=$(BUILD)/rdv_release/3_place.def

check-routing-huesca_rdv: $(TOP_BUILD)/5_3_eco.def
	python3 scripts/floorplan_check.py huesca_rdv $(TOP_BUILD)/5_3_eco.def \
	  --part rdv_match=$(BUILD)/rdv_match/3_place.def --part rdv_release=$(BUILD)/rdv_release/3_place.def

check-floorplan-%: $(BUILD)/%/3_place.def
	python3 scripts/floorplan_check.py $* $(BUILD)/$*/3_place.def

check-floorplan: check-floorplan-rdv_match check-floorplan-rdv_release check-floorplan-huesca_rdv

synth-huesca_rdv: $(TOP_BUILD)/1_synth.v
synth-huesca_rdv-early: FORCE
	@$(MAKE) --no-print-directory synth-huesca_rdv PARTITION_BOXES=1
floorplan-huesca_rdv: $(TOP_BUILD)/2_2_pdn.odb
place-huesca_rdv: $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_place.png
cts-huesca_rdv: $(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/4_cts.png
grt-huesca_rdv: $(TOP_BUILD)/5_1_grt.odb
route-huesca_rdv: $(TOP_BUILD)/5_2_route.odb
eco-huesca_rdv: $(TOP_BUILD)/5_3_eco.odb $(TOP_BUILD)/5_3_eco.png
final-huesca_rdv: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.png
gds-huesca_rdv: $(TOP_BUILD)/6_final.gds
views-huesca_rdv: $(TOP_BUILD)/views/huesca_rdv.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_BUILD)/views/huesca_rdv_$(corner).lib)
layout-huesca_rdv: final-huesca_rdv gds-huesca_rdv views-huesca_rdv
.PHONY: synth-huesca_rdv synth-huesca_rdv-early floorplan-huesca_rdv place-huesca_rdv cts-huesca_rdv grt-huesca_rdv \
  route-huesca_rdv eco-huesca_rdv final-huesca_rdv gds-huesca_rdv views-huesca_rdv layout-huesca_rdv \
  check-floorplan check-floorplan-huesca_rdv check-routing-huesca_rdv
