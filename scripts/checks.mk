include tools/reset_sim.mk

PYTHON ?= python3
CHECKS_OUT ?= $(BUILD)/checks
CHECK_THREADS ?= 4
MACRO_MODELS := tb/thermal_sensor_env.sv $(sort $(wildcard views/models/*.sv)) views/thermal_sensor/thermal_sensor.sv

# These targets read the finished layouts and reports and never start a flow
# stage, so a missing file fails the check instead of rebuilding it.

# SCAN SHIFT
check-scan-rdv_match:
	$(PYTHON) scripts/scan_shift.py rdv_match $(BUILD)/rdv_match/6_final.v \
	  --out $(CHECKS_OUT)/scan/rdv_match --jobs $(CHECK_THREADS) --models $(MACRO_MODELS)

check-scan-rdv_release:
	$(PYTHON) scripts/scan_shift.py rdv_release $(BUILD)/rdv_release/6_final.v \
	  --out $(CHECKS_OUT)/scan/rdv_release --jobs $(CHECK_THREADS) --models $(MACRO_MODELS)

check-scan-huesca_rdv:
	$(PYTHON) scripts/scan_shift.py huesca_rdv $(BUILD)/huesca_rdv/6_final.v \
	  $(BUILD)/rdv_match/6_final.v $(BUILD)/rdv_release/6_final.v \
	  --out $(CHECKS_OUT)/scan/huesca_rdv --jobs $(CHECK_THREADS) --models $(MACRO_MODELS)

check-scan: check-scan-rdv_match check-scan-rdv_release check-scan-huesca_rdv

# FOUR-STATE RESET
check-reset:
	$(PYTHON) scripts/reset_x.py --simulator "$(RESET_SIM)" --out $(CHECKS_OUT)/reset --models $(MACRO_MODELS)

# SLVT SHARE
check-slvt:
	$(PYTHON) scripts/slvt_share.py $(BUILD)/huesca_rdv/6_final.def \
	  --part rdv_match=$(BUILD)/rdv_match/6_final.def --part rdv_release=$(BUILD)/rdv_release/6_final.def

# IR SHARES
check-ir:
	$(PYTHON) scripts/ir_shares.py --reports $(BUILD)/signoff

own-checks: check-scan check-reset check-slvt check-ir

# BAD INPUTS
# $(1) names the case, $(2) is a line that the failing check must print and
# $(3) is the check. A check that passes, or fails for another reason, fails
# the target.
define seen_to_fail
	@echo "bad input for $(1)"
	@if $(3) > $(CHECKS_OUT)/cases/$(1).log 2>&1; then \
	  echo "$(1) passed on its bad input, see $(CHECKS_OUT)/cases/$(1).log"; exit 1; fi
	@grep -q -E '$(2)' $(CHECKS_OUT)/cases/$(1).log \
	  || { echo "$(1) failed without '$(2)', see $(CHECKS_OUT)/cases/$(1).log"; exit 1; }
	@grep -E '^FAIL' $(CHECKS_OUT)/cases/$(1).log | head -3
endef

checks-seen-to-fail:
	@rm -rf $(CHECKS_OUT)/cases
	@mkdir -p $(CHECKS_OUT)/cases/reset
	$(call seen_to_fail,scan,^FAIL: chain 0: [0-9]+ bits did not come out,\
	  $(PYTHON) scripts/scan_shift.py rdv_match tests/cases/scan/rdv_match_scan_en_tied.v \
	  --out $(CHECKS_OUT)/cases/scan --jobs $(CHECK_THREADS) --models $(MACRO_MODELS))
	@cp -r rtl $(CHECKS_OUT)/cases/reset/rtl
	@patch -s -p1 -d $(CHECKS_OUT)/cases/reset < tests/cases/reset/run_without_reset.patch
	$(call seen_to_fail,reset,^FAIL: run 0 .*RESET FAIL: [1-9][0-9]* unknowns,\
	  $(PYTHON) scripts/reset_x.py --simulator "$(RESET_SIM)" --out $(CHECKS_OUT)/cases/reset/run \
	  --rtl $(CHECKS_OUT)/cases/reset/rtl --runs "+ring_phase=1.7 +idle_x=0" --models $(MACRO_MODELS))
	$(call seen_to_fail,slvt,^FAIL: SLVT share [0-9.]+% is over,\
	  $(PYTHON) scripts/slvt_share.py tests/cases/slvt/huesca_rdv.def \
	  --part rdv_match=tests/cases/slvt/rdv_match.def --part rdv_release=tests/cases/slvt/rdv_release.def)
	$(call seen_to_fail,ir,^FAIL: rdv_match VDD [0-9.]+% is over 1.0%,\
	  $(PYTHON) scripts/ir_shares.py --reports tests/cases/ir)
	$(call seen_to_fail,floorplan,^MISS pin sides: 1 ports off their planned edge,\
	  $(PYTHON) scripts/floorplan_check.py rdv_match tests/cases/floorplan/rdv_match_bad.def)
	$(call seen_to_fail,spares,^MISS spare reach: 1 of 2 flops farther than 25 um,\
	  $(PYTHON) scripts/floorplan_check.py rdv_match tests/cases/floorplan/rdv_match_spares_far.def)
	@echo "every own check failed on its bad input"

.PHONY: check-scan check-scan-rdv_match check-scan-rdv_release check-scan-huesca_rdv
.PHONY: check-reset check-slvt check-ir own-checks checks-seen-to-fail
