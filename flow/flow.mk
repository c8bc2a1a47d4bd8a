BUILD ?= build
export FLOW_HOME ?= /opt/orfs/flow
FLOW_BLOCKS := rdv_match rdv_release
VIEWER := QT_QPA_PLATFORM=offscreen openroad -no_init -exit
GDS_COMMAND := klayout $(shell $(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)' 2>/dev/null)
SIGNOFF_CORES ?= 8

FLOW_COMMON := flow/common.tcl flow/query.tcl

# Settings that setup.tcl holds, read by Tcl so that make and the scripts
# share one list.
block_rtl = $(shell tclsh flow/query.tcl $(1) rtl $(2))
block_macro_libs = $(shell tclsh flow/query.tcl $(1) macro_libs)

.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:

# CONTENT SUMS
# A stage's sum file is rewritten only when the content of its inputs or its
# command changes. Stages depend on sums, so make redoes a stage when content
# changes, never for a date alone. Upstream results are order-only
# prerequisites of a sum, so they are brought up to date before it is taken.
define write_sum
	@mkdir -p $(@D)/logs
	@{ echo '$(2)'; sha256sum $(1); } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# $(1) block, $(2) stage, $(3) stage script, $(4) log
define run_stage
	@echo "$(2) of $(1)"
	@BLOCK=$(1) $(PNR) $(3) > $(BUILD)/$(1)/logs/$(4).log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/logs/$(4).log; echo "$(2) of $(1) failed, see $(BUILD)/$(1)/logs/$(4).log"; exit 1; }
endef

# $(1) block, $(2) view: lef or a corner
define run_view
	@echo "view $(2) of $(1) from $(VIEW_STAGE)"
	@BLOCK=$(1) VIEW=$(2) VIEW_STAGE=$(VIEW_STAGE) $(PNR) flow/stages/views.tcl > $(BUILD)/$(1)/logs/views_$(2).log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/logs/views_$(2).log; echo "view $(2) of $(1) failed, see $(BUILD)/$(1)/logs/views_$(2).log"; exit 1; }
endef

VIEW_STAGE ?= 6_final
VIEW_CORNERS := ss tt ff

define block_rules
# SYNTHESIS
$(BUILD)/$(1)/1_synth.sum: FORCE
	$$(call write_sum,$$(call block_rtl,$(1)) constraints/$(1).func.sdc $(FLOW_COMMON) flow/$(1)/setup.tcl $(SYNTH_FILES),$(SYNTH_COMMAND))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.sum
	$$(call synth_recipe,$(1))

# FLOORPLAN, TAPS AND SCAN FLOPS
$(BUILD)/$(1)/2_1_floorplan.sum: FORCE | $(BUILD)/$(1)/1_synth.v
	$$(call write_sum,$(BUILD)/$(1)/1_synth.v constraints/$(1).func.sdc $(FLOW_COMMON) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/stages/floorplan.tcl flow/stages/scan_swap.tcl,$(PNR_COMMAND))

$(BUILD)/$(1)/2_1_floorplan.odb $(BUILD)/$(1)/2_1_floorplan.def &: $(BUILD)/$(1)/2_1_floorplan.sum
	$$(call run_stage,$(1),floorplan,flow/stages/floorplan.tcl,2_1_floorplan)

# POWER GRID
$(BUILD)/$(1)/2_2_pdn.sum: FORCE | $(BUILD)/$(1)/2_1_floorplan.odb
	$$(call write_sum,$(BUILD)/$(1)/2_1_floorplan.odb $(FLOW_COMMON) flow/$(1)/setup.tcl flow/stages/pdn.tcl,$(PNR_COMMAND))

$(BUILD)/$(1)/2_2_pdn.odb $(BUILD)/$(1)/2_2_pdn.def &: $(BUILD)/$(1)/2_2_pdn.sum
	$$(call run_stage,$(1),power grid,flow/stages/pdn.tcl,2_2_pdn)

# PLACEMENT AND SCAN CHAINS
$(BUILD)/$(1)/3_place.sum: FORCE | $(BUILD)/$(1)/2_2_pdn.odb
	$$(call write_sum,$(BUILD)/$(1)/2_2_pdn.odb constraints/$(1).func.sdc $(FLOW_COMMON) flow/$(1)/setup.tcl flow/stages/place.tcl flow/stages/scan_stitch.tcl flow/stages/spares.tcl $(PNR_FILES),$(PNR_COMMAND))

$(BUILD)/$(1)/3_place.odb $(BUILD)/$(1)/3_place.def $(BUILD)/$(1)/3_place.v &: $(BUILD)/$(1)/3_place.sum
	$$(call run_stage,$(1),placement,flow/stages/place.tcl,3_place)

# CLOCK TREE
$(BUILD)/$(1)/4_cts.sum: FORCE | $(BUILD)/$(1)/3_place.odb
	$$(call write_sum,$(BUILD)/$(1)/3_place.odb constraints/$(1).func.sdc $(FLOW_COMMON) flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/stages/cts.tcl $(PNR_FILES),$(PNR_COMMAND))

$(BUILD)/$(1)/4_cts.odb $(BUILD)/$(1)/4_cts.def &: $(BUILD)/$(1)/4_cts.sum
	$$(call run_stage,$(1),clock tree,flow/stages/cts.tcl,4_cts)

# GLOBAL ROUTE AND REPAIR
$(BUILD)/$(1)/5_1_grt.sum: FORCE | $(BUILD)/$(1)/4_cts.odb
	$$(call write_sum,$(BUILD)/$(1)/4_cts.odb constraints/$(1).func.sdc $(FLOW_COMMON) flow/$(1)/setup.tcl flow/stages/grt.tcl $(PNR_FILES),$(PNR_COMMAND))

$(BUILD)/$(1)/5_1_grt.odb $(BUILD)/$(1)/5_1_grt.def &: $(BUILD)/$(1)/5_1_grt.sum
	$$(call run_stage,$(1),global route,flow/stages/grt.tcl,5_1_grt)

# DETAILED ROUTE
$(BUILD)/$(1)/5_2_route.sum: FORCE | $(BUILD)/$(1)/5_1_grt.odb
	$$(call write_sum,$(BUILD)/$(1)/5_1_grt.odb constraints/$(1).func.sdc $(FLOW_COMMON) flow/$(1)/setup.tcl flow/stages/route.tcl $(PNR_FILES),$(PNR_COMMAND))

$(BUILD)/$(1)/5_2_route.odb $(BUILD)/$(1)/5_2_route.def &: $(BUILD)/$(1)/5_2_route.sum
	$$(call run_stage,$(1),detailed route,flow/stages/route.tcl,5_2_route)

# ECO ON THE ROUTED DESIGN
$(BUILD)/$(1)/5_3_eco.sum: FORCE | $(BUILD)/$(1)/5_2_route.odb
	$$(call write_sum,$(BUILD)/$(1)/5_2_route.odb constraints/$(1).func.sdc $(FLOW_COMMON) flow/$(1)/setup.tcl flow/$(1)/eco.tcl flow/stages/eco.tcl $(PNR_FILES),$(PNR_COMMAND))

$(BUILD)/$(1)/5_3_eco.odb $(BUILD)/$(1)/5_3_eco.def &: $(BUILD)/$(1)/5_3_eco.sum
	$$(call run_stage,$(1),eco,flow/stages/eco.tcl,5_3_eco)

# FILL, FINAL CHECKS AND TIMING
$(BUILD)/$(1)/6_final.sum: FORCE | $(BUILD)/$(1)/5_3_eco.odb
	$$(call write_sum,$(BUILD)/$(1)/5_3_eco.odb constraints/$(1).func.sdc $(FLOW_COMMON) flow/$(1)/setup.tcl flow/stages/final.tcl $(PNR_FILES),$(PNR_COMMAND))

$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v &: $(BUILD)/$(1)/6_final.sum
	$$(call run_stage,$(1),final,flow/stages/final.tcl,6_final)

# GDS
$(BUILD)/$(1)/6_final_gds.sum: FORCE | $(BUILD)/$(1)/6_final.def
	$$(call write_sum,$(BUILD)/$(1)/6_final.def $(FLOW_COMMON) flow/$(1)/setup.tcl flow/stages/gds.tcl flow/stages/gds.py,$(GDS_COMMAND))

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final_gds.sum
	@echo "gds of $(1)"
	@tclsh flow/stages/gds.tcl $(1) > $(BUILD)/$(1)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/6_gds.log; exit 1; }

# CONGESTION
$(BUILD)/$(1)/5_1_grt_congestion.png: $(BUILD)/$(1)/5_1_grt.def flow/stages/congestion.tcl
	@echo "congestion map of $(1)"
	@BLOCK=$(1) $(VIEWER) flow/stages/congestion.tcl > $(BUILD)/$(1)/logs/5_1_congestion.log 2>&1

# TIMING SIGN-OFF OF THE ROUTED BLOCK
# Slack, limits, clocks and constraints only; the whole sign-off run is
# separate.
timing-$(1): $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/1_synth.v
	signoff run signoff/$(1).toml --only slack,electrical,clocks,sdc,constrained,exceptions -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(1)-timing

# VIEWS FOR THE TOP
# An abstract and a timing view for each corner, each in a session of its
# own. VIEW_STAGE names the database they come from, so the top can start
# from the placed design before the routed one exists.
$(BUILD)/$(1)/views.sum: FORCE | $(BUILD)/$(1)/$(VIEW_STAGE).odb
	$$(call write_sum,$(BUILD)/$(1)/$(VIEW_STAGE).odb constraints/$(1).func.sdc $(FLOW_COMMON) flow/$(1)/setup.tcl flow/stages/views.tcl,$(PNR_COMMAND) $(VIEW_STAGE))

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views.sum
	$$(call run_view,$(1),lef)

$(BUILD)/$(1)/views/$(1)_%.lib $(BUILD)/$(1)/views/$(1)_%.clock &: $(BUILD)/$(1)/views.sum
	$$(call run_view,$(1),$$*)

views-$(1): $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib $(BUILD)/$(1)/views/$(1)_$(corner).clock)
.PHONY: views-$(1)

# PICTURES
$(BUILD)/$(1)/%.png: $(BUILD)/$(1)/%.def flow/stages/image.tcl
	@echo "picture of $(1) after $$*"
	@BLOCK=$(1) STAGE=$$* $(VIEWER) flow/stages/image.tcl > $(BUILD)/$(1)/logs/$$*_image.log 2>&1

synth-$(1): $(BUILD)/$(1)/1_synth.v
floorplan-$(1): $(BUILD)/$(1)/2_2_pdn.odb
place-$(1): $(BUILD)/$(1)/3_place.odb $(BUILD)/$(1)/3_place.png
cts-$(1): $(BUILD)/$(1)/4_cts.odb
grt-$(1): $(BUILD)/$(1)/5_1_grt.odb $(BUILD)/$(1)/5_1_grt_congestion.png
route-$(1): $(BUILD)/$(1)/5_2_route.odb
eco-$(1): $(BUILD)/$(1)/5_3_eco.odb
final-$(1): $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.png
gds-$(1): $(BUILD)/$(1)/6_final.gds
layout-$(1): final-$(1) gds-$(1) views-$(1)
.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1) layout-$(1) timing-$(1)
endef

$(foreach block,$(FLOW_BLOCKS),$(eval $(call block_rules,$(block))))

synth: $(addprefix synth-,$(FLOW_BLOCKS))
floorplan: $(addprefix floorplan-,$(FLOW_BLOCKS))
views: $(addprefix views-,$(FLOW_BLOCKS))
layout: $(addprefix layout-,$(FLOW_BLOCKS))
place: $(addprefix place-,$(FLOW_BLOCKS))
.PHONY: synth floorplan place views layout
