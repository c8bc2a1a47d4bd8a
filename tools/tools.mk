BUILD ?= build

# COMMANDS
SYNTH := gatesyn
PNR := PNR_HOOKS=tools/hooks laypnr -exit
EQUIV := eqcheck
EQUIV_THREADS := 6
EQUIV_WALL_S := 3600

# The command lines, with the versions of the tools, join the content sum of
# every stage, so a new tool or option redoes the stage.
SYNTH_COMMAND := $(SYNTH) $(shell $(SYNTH) --version 2>/dev/null | head -1)
PNR_COMMAND := $(PNR) $(shell laypnr -version 2>/dev/null | head -1)

SYNTH_FILES := tools/synth.tcl tools/tools.mk
PNR_FILES := $(wildcard tools/hooks/*.tcl)

# SYNTHESIS
# $(1) is the block. The copy of the sources, the netlist, the inner stages
# for the equivalence check and the log go to its build folder.
define synth_recipe
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "synthesis of $(1)"
	@rm -rf $(BUILD)/$(1)/rtl
	@mkdir -p $(BUILD)/$(1)/rtl
	@cp $(call block_rtl,$(1)) $(BUILD)/$(1)/rtl/
	@$(SYNTH) tools/synth.tcl $(1) $(BUILD)/$(1) > $(BUILD)/$(1)/logs/1_synth.log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/logs/1_synth.log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(BUILD)/$(1)/logs/1_synth.log
endef

# $(1) is the block, $(2) a build folder of its own and $(3) the folder of
# its sources, for a patched copy of the RTL.
define synth_copy_recipe
	@mkdir -p $(2)/logs
	@echo "synthesis of $(1) in $(2)"
	@rm -rf $(2)/rtl
	@mkdir -p $(2)/rtl
	@cp $(call block_rtl,$(1),$(3)) $(2)/rtl/
	@$(SYNTH) tools/synth.tcl $(1) $(2) > $(2)/logs/1_synth.log 2>&1 \
	  || { tail -40 $(2)/logs/1_synth.log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(2)/logs/1_synth.log
endef

# EQUIVALENCE
# The placed netlist, scan stitched, is proved against the RTL with scan_en
# held at 0 and the scan outputs taken off both sides. The checker refuses
# links in its paths and inputs in its working folder, so it runs in the real
# build folder with the inputs one folder below.
EQUIV_BLOCKS := rdv_match rdv_release

define equiv_rules
$(BUILD)/$(1)/eqcheck/pass: $(BUILD)/$(1)/3_place.odb tools/equiv_netlist.tcl tools/equiv_job.tcl
	@echo "equivalence of $(1)"
	@rm -rf $(BUILD)/$(1)/eqcheck
	@mkdir -p $(BUILD)/$(1)/eqcheck/in
	@BLOCK=$(1) $(PNR) tools/equiv_netlist.tcl > $(BUILD)/$(1)/eqcheck/netlist.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/eqcheck/netlist.log; exit 1; }
	@$(SYNTH) ref --top $(1) $$(foreach lib,$$(call block_macro_libs,$(1)),--lib $$(lib)) --remove-port scan_out \
	  --findings $(BUILD)/$(1)/eqcheck/in/ref.findings -o $(BUILD)/$(1)/eqcheck/in/ref.v $$(call block_rtl,$(1),$(BUILD)/$(1)/rtl) \
	  > $(BUILD)/$(1)/eqcheck/ref.log 2>&1 || { tail -20 $(BUILD)/$(1)/eqcheck/ref.log; exit 1; }
	@cp -r $(BUILD)/$(1)/stages $(BUILD)/$(1)/eqcheck/in/stages
	@BLOCK=$(1) THREADS=$(EQUIV_THREADS) WALL=$(EQUIV_WALL_S) tclsh tools/equiv_job.tcl > $(BUILD)/$(1)/eqcheck/job.yaml
	@cd "$$$$(realpath $(BUILD)/$(1)/eqcheck)" && $(EQUIV) --config job.yaml > run.log 2>&1; \
	  status=$$$$?; grep -E 'Verdict' run.log; test $$$$status -eq 0
	@touch $$@

equiv-$(1): $(BUILD)/$(1)/eqcheck/pass
.PHONY: equiv-$(1)
endef

$(foreach block,$(EQUIV_BLOCKS),$(eval $(call equiv_rules,$(block))))

# The routed top is proved against its RTL, with the hints of its synthesis.
# Both clocks are listed, so the checker's rule on mixed clocks is off, and
# the crossings are left to the sign-off command.
TOP_EQUIV := $(BUILD)/huesca_rdv/eqcheck

$(TOP_EQUIV)/pass: $(BUILD)/huesca_rdv/6_final.odb $(BUILD)/huesca_rdv/1_synth.v tools/equiv_netlist.tcl tools/equiv_job.tcl
	@echo "equivalence of huesca_rdv"
	@rm -rf $(TOP_EQUIV)
	@mkdir -p $(TOP_EQUIV)/in
	@BLOCK=huesca_rdv NETLIST_STAGE=6_final EQUIV_DIR=$(TOP_EQUIV) \
	  $(PNR) tools/equiv_netlist.tcl > $(TOP_EQUIV)/netlist.log 2>&1 \
	  || { tail -20 $(TOP_EQUIV)/netlist.log; exit 1; }
	@$(SYNTH) ref --top huesca_rdv $(foreach lib,$(call block_macro_libs,huesca_rdv),--lib $(lib)) --remove-port scan_out \
	  --findings $(TOP_EQUIV)/in/ref.findings -o $(TOP_EQUIV)/in/ref.v $(call block_rtl,huesca_rdv,$(BUILD)/huesca_rdv/rtl) \
	  > $(TOP_EQUIV)/ref.log 2>&1 || { tail -20 $(TOP_EQUIV)/ref.log; exit 1; }
	@cp -r $(BUILD)/huesca_rdv/stages $(TOP_EQUIV)/in/stages
	@mkdir -p $(TOP_EQUIV)/in/libs
	@cp $(call block_macro_libs,huesca_rdv) $(TOP_EQUIV)/in/libs/
	@BLOCK=huesca_rdv THREADS=$(EQUIV_THREADS) WALL=$(EQUIV_WALL_S) CLOCKS="clk ring_clk" MACRO_LIB_DIR=in/libs \
	  tclsh tools/equiv_job.tcl > $(TOP_EQUIV)/job.yaml
	@cd "$$(realpath $(TOP_EQUIV))" && $(EQUIV) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -E 'Verdict' run.log; test $$status -eq 0
	@touch $@

equiv-huesca_rdv: $(TOP_EQUIV)/pass
.PHONY: equiv-huesca_rdv
