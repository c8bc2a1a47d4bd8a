# DIRECTED BENCHES
# Benches of units and of the top for cases that the locked top testbench
# does not reach. The sign-off command runs them only for coverage and
# mutants, so each run is also made here, in two states, and must print
# BENCH PASS and exit 0.
BENCHES_OUT ?= $(BUILD)/benches
BENCH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4

BENCH_TOP_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

BENCH_COUNTERS_FILES := rtl/rdv_pkg.sv rtl/rdv_ingress.sv tests/bench/rdv_ingress_counters_tb.sv
BENCH_COUNTERS_RUNS := dropped discarded eager_over drop_steps reset

# $(1) bench top, $(2) files, $(3) runs
define bench_runs
	@rm -rf $(BENCHES_OUT)/$(1)
	@mkdir -p $(BENCHES_OUT)/$(1)
	@$(BENCH_VERILATOR) --Mdir $(BENCHES_OUT)/$(1)/obj --top-module $(1) -o bench $(2) \
	  > $(BENCHES_OUT)/$(1)/build.log 2>&1 || { tail -20 $(BENCHES_OUT)/$(1)/build.log; exit 1; }
	@status=0; \
	for run in $(3); do \
	  $(BENCHES_OUT)/$(1)/obj/bench +verilator+seed+1 +verilator+rand+reset+2 +test=$$run > $(BENCHES_OUT)/$(1)/$$run.log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && tail -5 $(BENCHES_OUT)/$(1)/$$run.log | grep -q '^BENCH PASS$$'; then \
	    echo "$(1) $$run: PASS"; \
	  else \
	    echo "$(1) $$run: FAIL (exit $$code), see $(BENCHES_OUT)/$(1)/$$run.log"; \
	    grep -m 3 -E 'ERROR|Assertion|%Error' $(BENCHES_OUT)/$(1)/$$run.log; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
endef

BENCH_FAULTS_FILES := $(BENCH_TOP_FILES) $(sort $(wildcard views/models/*.sv)) tb/thermal_sensor_env.sv \
  views/thermal_sensor/thermal_sensor.sv tests/bench/huesca_rdv_faults_tb.sv
BENCH_FAULTS_RUNS := base_queue credit_chain status_reset

bench-counters:
	$(call bench_runs,rdv_ingress_counters_tb,$(BENCH_COUNTERS_FILES),$(BENCH_COUNTERS_RUNS))

bench-faults:
	$(call bench_runs,huesca_rdv_faults_tb,$(BENCH_FAULTS_FILES),$(BENCH_FAULTS_RUNS))

directed-benches: bench-counters bench-faults

.PHONY: bench-counters bench-faults directed-benches
