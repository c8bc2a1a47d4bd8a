# HAND-OFF VIEWS
# Everything chip integration takes, copied from the levels' final builds
# into one folder: the merged GDS, abstracts, timing views by corner,
# netlists, parasitics, the constraints of both modes with the partitions'
# budgets, the same constraints resolved, and the sensor's views.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_LEVELS := rdv_match rdv_release huesca_rdv
HANDOFF_MODES := func shift

# The layouts are brought up to date first. With HANDOFF_LAYOUTS empty the
# views are copied as they stand, and nothing is rebuilt.
HANDOFF_LAYOUTS ?= layout-rdv_match layout-rdv_release layout-huesca_rdv

# Constraints of the top with every query resolved, written by the timer
SDC_RESOLVED ?= $(BUILD)/sdc_resolved
SDC_RESOLVED_CORNER := ss

# Each view as its source and its place in the folder
HANDOFF_BUILD_rdv_match := $(BUILD)/rdv_match
HANDOFF_BUILD_rdv_release := $(BUILD)/rdv_release
HANDOFF_BUILD_huesca_rdv := $(BUILD)/huesca_rdv
HANDOFF_VIEWS := $(HANDOFF_BUILD_huesca_rdv)/6_final.gds:gds/huesca_rdv.gds \
  $(foreach level,$(HANDOFF_LEVELS), \
    $(HANDOFF_BUILD_$(level))/views/$(level).lef:lef/$(level).lef \
    $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_BUILD_$(level))/views/$(level)_$(corner).lib:lib/$(level)_$(corner).lib) \
    $(HANDOFF_BUILD_$(level))/6_final.v:netlist/$(level).v \
    $(HANDOFF_BUILD_$(level))/6_final.spef:spef/$(level).spef) \
  $(foreach mode,$(HANDOFF_MODES),constraints/huesca_rdv.$(mode).sdc:sdc/huesca_rdv.$(mode).sdc) \
  $(foreach level,rdv_match rdv_release,$(foreach mode,$(HANDOFF_MODES),constraints/$(level).$(mode).sdc:budgets/$(level).$(mode).sdc)) \
  views/thermal_sensor/thermal_sensor.lef:lef/thermal_sensor.lef \
  $(foreach corner,$(VIEW_CORNERS),views/thermal_sensor/thermal_sensor_$(corner).lib:lib/thermal_sensor_$(corner).lib) \
  views/thermal_sensor/thermal_sensor.sv:model/thermal_sensor.sv \
  $(foreach mode,$(HANDOFF_MODES),$(SDC_RESOLVED)/huesca_rdv.$(mode).sdc:sdc_resolved/huesca_rdv.$(mode).sdc)

# RESOLVED CONSTRAINTS
# The constraints source a Tcl file of the sign-off command, which chip
# integration does not have, so each mode is also written out as the timer
# reads it, from the top's final netlist and parasitics with the partitions'
# views. The reference pins of the port budgets are picked at SS.
$(SDC_RESOLVED)/huesca_rdv.%.sdc: FORCE | $(HANDOFF_LAYOUTS)
	@mkdir -p $(SDC_RESOLVED)
	@rm -f $@
	@echo "resolved constraints of $*"
	@RESOLVED_MODE=$* RESOLVED_CORNER=$(SDC_RESOLVED_CORNER) RESOLVED_OUT=$@ \
	  FLAT_NETLIST_huesca_rdv=$(HANDOFF_BUILD_huesca_rdv)/6_final.v FLAT_SPEF_huesca_rdv=$(HANDOFF_BUILD_huesca_rdv)/6_final.spef \
	  sta -no_splash -exit scripts/resolved_sdc.tcl > $(SDC_RESOLVED)/huesca_rdv.$*.log 2>&1 \
	  || { tail -20 $(SDC_RESOLVED)/huesca_rdv.$*.log; echo "resolved constraints of $* failed, see $(SDC_RESOLVED)/huesca_rdv.$*.log"; exit 1; }

# The folder is emptied, so it may never be a level's build folder.
HANDOFF_GUARDED := $(abspath $(BUILD) $(addprefix $(BUILD)/,$(HANDOFF_LEVELS) flat signoff) $(SDC_RESOLVED) .)

# A view that is missing or empty fails the hand-off before anything is
# copied.
handoff: $(HANDOFF_LAYOUTS) $(foreach mode,$(HANDOFF_MODES),$(SDC_RESOLVED)/huesca_rdv.$(mode).sdc)
	@if [ -n "$(filter $(abspath $(HANDOFF)),$(HANDOFF_GUARDED))" ]; then echo "HANDOFF=$(HANDOFF) would empty a build folder"; exit 1; fi
	@missing=""; \
	  for view in $(HANDOFF_VIEWS); do test -s "$${view%%:*}" || missing="$$missing $${view%%:*}"; done; \
	  if [ -n "$$missing" ]; then echo "hand-off views missing:$$missing"; exit 1; fi
	@rm -rf $(HANDOFF)
	@for view in $(HANDOFF_VIEWS); do \
	  mkdir -p "$(HANDOFF)/$$(dirname $${view#*:})" && cp "$${view%%:*}" "$(HANDOFF)/$${view#*:}" || exit 1; \
	done
	@echo "$(words $(HANDOFF_VIEWS)) views in $(HANDOFF)"
	@cd $(HANDOFF) && find . -type f | sort

.PHONY: handoff
