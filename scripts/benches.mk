# DIRECTED BENCHES
# Benches of units and of the top for cases that the locked top testbench
# does not reach. The sign-off command runs them only for coverage and
# mutants, which stop while a run of the locked testbench fails, so each run
# is also made here, in two states, and must print BENCH PASS and exit 0. A
# run is written as its plusargs without the plus signs, joined by commas.
BENCHES_OUT ?= $(BUILD)/benches
BENCH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4

BENCH_TOP_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# EVENT COUNTERS
BENCH_COUNTERS_FILES := rtl/rdv_pkg.sv rtl/rdv_ingress.sv tests/bench/rdv_ingress_counters_tb.sv
BENCH_COUNTERS_RUNS := test=dropped test=discarded test=eager_over test=drop_steps test=reset

# TOP FAULTS
BENCH_FAULTS_FILES := $(BENCH_TOP_FILES) $(sort $(wildcard views/models/*.sv)) tb/thermal_sensor_env.sv \
  views/thermal_sensor/thermal_sensor.sv tests/bench/huesca_rdv_faults_tb.sv
BENCH_FAULTS_RUNS := test=base_queue test=credit_chain test=park_full test=credit_starve test=park_order \
  test=park_same_cycle test=rebase_decision test=rebase_cap test=rebase_run_off test=rebase_queued test=held_request \
  test=status_reset

# MATCH PARTITION
BENCH_MATCH_FILES := $(wildcard rtl/rdv_match*.sv) rtl/rdv_sram_256x34.sv rtl/rdv_sram_256x64.sv \
  views/models/fakeram7_256x34.sv views/models/fakeram_256x64.sv tests/bench/rdv_match_tb.sv
BENCH_MATCH_RUNS := test=directed test=mixed,seed=1 test=contention,seed=2 test=full,seed=3 test=resets,seed=4 \
  test=yield_order,seed=5 test=full_drain,seed=6 test=cross_peer,seed=7 test=eager_park,seed=8 \
  test=tag_order,seed=9 test=bank_lists,seed=10 test=bank_steal,seed=11 test=next_cache_stale,seed=12

# RELEASE PARTITION
BENCH_RELEASE_FILES := $(wildcard rtl/rdv_release*.sv) rtl/rdv_peer_pick.sv rtl/rdv_sram_256x34.sv rtl/rdv_sram_256x128.sv \
  views/models/fakeram7_256x34.sv views/models/fakeram_256x128.sv tests/bench/rdv_release_tb.sv
BENCH_RELEASE_RUNS := test=directed test=random,seed=1 test=random,seed=2 test=random,seed=3 test=one_bank \
  test=parked,seed=9 test=kept test=refused,seed=13 test=buffers

# $(1) bench top, $(2) files, $(3) runs
define bench_runs
	@rm -rf $(BENCHES_OUT)/$(1)
	@mkdir -p $(BENCHES_OUT)/$(1)
	@$(BENCH_VERILATOR) --Mdir $(BENCHES_OUT)/$(1)/obj --top-module $(1) -o bench $(2) \
	  > $(BENCHES_OUT)/$(1)/build.log 2>&1 || { tail -20 $(BENCHES_OUT)/$(1)/build.log; exit 1; }
	@status=0; \
	for run in $(3); do \
	  log=$(BENCHES_OUT)/$(1)/$$(echo $$run | tr ',=' '__').log; \
	  $(BENCHES_OUT)/$(1)/obj/bench +verilator+seed+1 +verilator+rand+reset+2 +$$(echo $$run | sed 's/,/ +/g') > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && tail -5 $$log | grep -q '^BENCH PASS$$'; then \
	    echo "$(1) $$run: PASS"; \
	  else \
	    echo "$(1) $$run: FAIL (exit $$code), see $$log"; \
	    grep -m 3 -E 'ERROR|Assertion|%Error' $$log; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
endef

bench-counters:
	$(call bench_runs,rdv_ingress_counters_tb,$(BENCH_COUNTERS_FILES),$(BENCH_COUNTERS_RUNS))

bench-faults:
	$(call bench_runs,huesca_rdv_faults_tb,$(BENCH_FAULTS_FILES),$(BENCH_FAULTS_RUNS))

bench-match:
	$(call bench_runs,rdv_match_tb,$(BENCH_MATCH_FILES),$(BENCH_MATCH_RUNS))

bench-release:
	$(call bench_runs,rdv_release_tb,$(BENCH_RELEASE_FILES),$(BENCH_RELEASE_RUNS))

directed-benches: bench-counters bench-faults bench-match bench-release

.PHONY: bench-counters bench-faults bench-match bench-release directed-benches
