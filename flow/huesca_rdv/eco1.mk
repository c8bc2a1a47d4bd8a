# ECO 1: SATURATING EVENT COUNTERS
# The top of release 2.1 is built as before, from the frozen RTL and scripts.
# The ECO rewires spare cells of its routed database into a build folder of
# its own. The patched RTL is synthesized apart, as the reference of the
# equivalence checks, and never placed.
ECO1_BUILD := $(BUILD)/huesca_rdv_eco1
ECO1_SCRIPT := $(TOP_FLOW)/eco1_counters.tcl

# SYNTHESIS OF THE PATCHED RTL
$(ECO1_BUILD)/1_synth.sum: FORCE | eco-source
	$(need_views)
	$(call write_sum,$(call block_rtl,huesca_rdv,$(ECO_OUT)/src/rtl) $(TOP_SDC) $(TOP_SETUP) $(SYNTH_FILES) $(TOP_VIEWS),$(SYNTH_COMMAND) views)

$(ECO1_BUILD)/1_synth.v: $(ECO1_BUILD)/1_synth.sum
	$(call synth_copy_recipe,huesca_rdv,$(ECO1_BUILD),$(ECO_OUT)/src/rtl)

# ECO ON THE ROUTED TOP
$(ECO1_BUILD)/6_final.sum: FORCE | $(TOP_BUILD)/6_final.odb
	$(call write_sum,$(TOP_BUILD)/6_final.odb $(TOP_SDC) $(TOP_SETUP) $(ECO1_SCRIPT) $(TOP_FLOW)/checks.tcl $(PNR_FILES) $(TOP_VIEWS),$(PNR_COMMAND))

$(ECO1_BUILD)/6_final.odb $(ECO1_BUILD)/6_final.def $(ECO1_BUILD)/6_final.v $(ECO1_BUILD)/6_final.spef &: $(ECO1_BUILD)/6_final.sum
	$(call run_stage,huesca_rdv_eco1,eco 1,$(ECO1_SCRIPT),6_final)

# GDS
$(ECO1_BUILD)/6_final_gds.sum: FORCE | $(ECO1_BUILD)/6_final.def
	$(call write_sum,$(ECO1_BUILD)/6_final.def $(TOP_SETUP) flow/stages/gds.tcl flow/stages/gds.py $(PARTITION_GDS) $(TOP_VIEWS),$(GDS_COMMAND))

$(ECO1_BUILD)/6_final.gds: $(ECO1_BUILD)/6_final_gds.sum
	@echo "gds of huesca_rdv_eco1"
	@LEVEL_BUILD=$(ECO1_BUILD) tclsh flow/stages/gds.tcl huesca_rdv > $(ECO1_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(ECO1_BUILD)/logs/6_gds.log; exit 1; }

# VIEWS FOR CHIP INTEGRATION
$(ECO1_BUILD)/views.sum: FORCE | $(ECO1_BUILD)/6_final.odb
	$(call write_sum,$(ECO1_BUILD)/6_final.odb constraints/huesca_rdv.func.sdc $(TOP_SETUP) flow/stages/views.tcl $(TOP_VIEWS),$(PNR_COMMAND) 6_final)

$(ECO1_BUILD)/views/huesca_rdv.lef: $(ECO1_BUILD)/views.sum
	@echo "view lef of huesca_rdv_eco1"
	@LEVEL_BUILD=$(ECO1_BUILD) BLOCK=huesca_rdv VIEW=lef VIEW_STAGE=6_final $(PNR) flow/stages/views.tcl > $(ECO1_BUILD)/logs/views_lef.log 2>&1 \
	  || { tail -40 $(ECO1_BUILD)/logs/views_lef.log; exit 1; }

$(ECO1_BUILD)/views/huesca_rdv_%.lib: $(ECO1_BUILD)/views.sum
	@echo "view $* of huesca_rdv_eco1"
	@LEVEL_BUILD=$(ECO1_BUILD) BLOCK=huesca_rdv VIEW=$* VIEW_STAGE=6_final $(PNR) flow/stages/views.tcl > $(ECO1_BUILD)/logs/views_$*.log 2>&1 \
	  || { tail -40 $(ECO1_BUILD)/logs/views_$*.log; exit 1; }

# PICTURE
$(ECO1_BUILD)/6_final.png: $(ECO1_BUILD)/6_final.def flow/stages/image.tcl
	@echo "picture of huesca_rdv_eco1"
	@LEVEL_BUILD=$(ECO1_BUILD) BLOCK=huesca_rdv STAGE=6_final $(VIEWER) flow/stages/image.tcl > $(ECO1_BUILD)/logs/6_final_image.log 2>&1

synth-huesca_rdv_eco1: $(ECO1_BUILD)/1_synth.v
eco-huesca_rdv_eco1: $(ECO1_BUILD)/6_final.odb
views-huesca_rdv_eco1: $(ECO1_BUILD)/views/huesca_rdv.lef $(foreach corner,$(VIEW_CORNERS),$(ECO1_BUILD)/views/huesca_rdv_$(corner).lib)
layout-huesca_rdv_eco1: synth-huesca_rdv_eco1 eco-huesca_rdv_eco1 $(ECO1_BUILD)/6_final.gds $(ECO1_BUILD)/6_final.png views-huesca_rdv_eco1
.PHONY: synth-huesca_rdv_eco1 eco-huesca_rdv_eco1 views-huesca_rdv_eco1 layout-huesca_rdv_eco1
