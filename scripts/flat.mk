# FLAT TIMING
# Both levels are read flat from their final netlists and parasitics, one mode
# and corner a session, and the sessions run one after another. A session
# fails where a register's clock pin sees no rising clock edge. Each target
# runs all its sessions and then fails if any one failed.
FLAT_DIR := $(BUILD)/flat
FLAT_MODES := func shift
FLAT_CORNERS := ss ff
FLAT_SKEW_CORNERS := ss tt ff
FLAT_THREADS := 4
FLAT_STA := sta -no_splash -threads $(FLAT_THREADS) -exit
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(addprefix $(mode)_,$(FLAT_CORNERS)))

$(FLAT_DIR)/timing_%.status: FORCE
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/$*.result
	@echo "flat timing, $(subst _, at ,$*)"
	@FLAT_MODE=$(firstword $(subst _, ,$*)) FLAT_CORNER=$(lastword $(subst _, ,$*)) FLAT_OUT=$(FLAT_DIR) \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1; echo $$? > $@

$(FLAT_DIR)/skew_%.status: FORCE
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/port_skew_$*.txt
	@echo "port register skew at $*"
	@FLAT_MODE=func FLAT_CORNER=$* FLAT_OUT=$(FLAT_DIR) \
	  $(FLAT_STA) scripts/flat_port_skew.tcl > $(FLAT_DIR)/port_skew_$*.log 2>&1; echo $$? > $@

flat-timing: $(addprefix $(FLAT_DIR)/timing_,$(addsuffix .status,$(FLAT_RUNS)))
	@python3 scripts/flat_summary.py timing $(FLAT_DIR) $(FLAT_RUNS)

check-port-skew: $(addprefix $(FLAT_DIR)/skew_,$(addsuffix .status,$(FLAT_SKEW_CORNERS)))
	@python3 scripts/flat_summary.py skew $(FLAT_DIR) $(FLAT_SKEW_CORNERS)

# Each session takes about 14 GB and FLAT_THREADS threads. Three at once ran
# a 48 GB machine out of memory, so they run one after another.
.NOTPARALLEL: flat-timing check-port-skew
.PHONY: flat-timing check-port-skew

# BAD INPUT
# Flat timing must fail with 400 ps of setup and 100 ps of hold uncertainty.
# One session of five minutes, so it stays out of CI.
flat-seen-to-fail: FORCE
	@mkdir -p $(FLAT_DIR)/cases
	@if FLAT_MODE=func FLAT_CORNER=ss FLAT_OUT=$(FLAT_DIR)/cases FLAT_SDC=tests/cases/flat/func_uncertainty.sdc \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_DIR)/cases/uncertainty.log 2>&1; then \
	  echo "flat timing passed on its bad input, see $(FLAT_DIR)/cases/uncertainty.log"; exit 1; fi
	@grep -E '^flat timing func ss: FAIL' $(FLAT_DIR)/cases/uncertainty.log \
	  || { echo "flat timing failed on its bad input for another reason, see $(FLAT_DIR)/cases/uncertainty.log"; exit 1; }
	@grep -E '^func +ss +(setup|hold)' $(FLAT_DIR)/cases/uncertainty.log

# The register clock check must fail in shift with the clock gates' SE pins
# held at 1, as the constraints alone leave them.
flat-clock-seen-to-fail: FORCE
	@mkdir -p $(FLAT_DIR)/cases
	@if FLAT_MODE=shift FLAT_CORNER=ss FLAT_OUT=$(FLAT_DIR)/cases FLAT_HOLD_GATES=1 \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_DIR)/cases/held_gates.log 2>&1; then \
	  echo "flat timing passed with the clock gates held, see $(FLAT_DIR)/cases/held_gates.log"; exit 1; fi
	@grep -E '^register clocks shift ss: FAIL, [1-9][0-9]* of [0-9]+ clock pins' $(FLAT_DIR)/cases/held_gates.log \
	  || { echo "flat timing failed with the clock gates held for another reason, see $(FLAT_DIR)/cases/held_gates.log"; exit 1; }

.PHONY: flat-seen-to-fail flat-clock-seen-to-fail
