include tools/eco_sim.mk

ECO_OUT := $(BUILD)/eco
ECO_PATCH := eco/saturating_counters.patch
ECO_FILES := rtl/rdv_pkg.sv rtl/rdv_ingress.sv tests/bench/rdv_ingress_counters_tb.sv
ECO_RUNS := dropped discarded eager_over drop_steps reset
ECO_MUTANTS := $(sort $(wildcard eco/mutants/*.sed))

# BENCH RUNS
# $(1) is the source folder and $(2) the log folder. Each run writes one line
# to $(2)/verdicts: PASS, FAIL, or NONE when the run printed no verdict.
eco_runs = rm -rf $(2); mkdir -p $(2); \
  for run in $(ECO_RUNS); do \
    $(ECO_SIM) $(addprefix $(1)/,$(ECO_FILES)) +test=$$run > $(2)/$$run.log 2>&1; \
    code=$$?; \
    verdict=$$(sed -n 's/^BENCH \(PASS\|FAIL\)$$/\1/p' $(2)/$$run.log | tail -1); \
    if [ "$$verdict" = PASS ] && [ $$code -ne 0 ]; then verdict=FAIL; fi; \
    echo "$$run $${verdict:-NONE}" >> $(2)/verdicts; \
  done

# SOURCES
# A fresh copy of rtl/ and tests/ with the patch applied. A hunk that needs
# an offset or fuzz fails as well, since it would not apply to the frozen
# RTL as written.
eco-source:
	@rm -rf $(ECO_OUT)/src
	@mkdir -p $(ECO_OUT)/src
	@cp -r rtl tests $(ECO_OUT)/src/
	@patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -d $(ECO_OUT)/src \
	  < $(ECO_PATCH) > $(ECO_OUT)/patch.log 2>&1 \
	  || { cat $(ECO_OUT)/patch.log; echo "FAIL: $(ECO_PATCH) does not apply"; exit 1; }
	@if grep -q -E 'offset|fuzz|\.rej' $(ECO_OUT)/patch.log; then \
	  cat $(ECO_OUT)/patch.log; echo "FAIL: $(ECO_PATCH) does not apply cleanly"; exit 1; fi
	@echo "patched sources in $(ECO_OUT)/src"

# DIRECTED BENCH
eco-bench: eco-source
	@$(call eco_runs,$(ECO_OUT)/src,$(ECO_OUT)/bench)
	@while read run verdict; do \
	  echo "$$run: $$verdict"; \
	  grep -m 3 -E '^ERROR' $(ECO_OUT)/bench/$$run.log || true; \
	done < $(ECO_OUT)/bench/verdicts
	@if grep -q -v ' PASS$$' $(ECO_OUT)/bench/verdicts; then \
	  echo "FAIL: directed bench, see $(ECO_OUT)/bench"; exit 1; fi
	@echo "directed bench: every run passes"

# BENCH ON THE FROZEN RTL
# The frozen counters wrap, so every run must fail there on a count.
eco-bench-seen-to-fail: eco-source
	@rm -rf $(ECO_OUT)/frozen
	@mkdir -p $(ECO_OUT)/frozen/tests/bench
	@cp -r rtl $(ECO_OUT)/frozen/
	@cp $(ECO_OUT)/src/tests/bench/rdv_ingress_counters_tb.sv $(ECO_OUT)/frozen/tests/bench/
	@$(call eco_runs,$(ECO_OUT)/frozen,$(ECO_OUT)/frozen/runs)
	@status=0; \
	while read run verdict; do \
	  first=$$(grep -m 1 -o -E 'cycle [0-9]+: (GRANT_DROPPED|GRANT_DISCARDED|EAGER_OVER_THRESHOLD) reads 0x.*' \
	    $(ECO_OUT)/frozen/runs/$$run.log); \
	  if [ "$$verdict" = FAIL ] && [ -n "$$first" ]; then \
	    echo "$$run failed on the frozen RTL, first at $$first"; \
	  else \
	    echo "$$run did not fail on a count ($$verdict), see $(ECO_OUT)/frozen/runs/$$run.log"; status=1; \
	  fi; \
	done < $(ECO_OUT)/frozen/runs/verdicts; \
	exit $$status
	@echo "directed bench: every run fails on the frozen RTL"

# MUTANTS
# Each sed script changes one statement of the patched counters. A mutant
# that leaves the file as it was, or that gives no verdict, fails the
# target like one that survives.
eco-mutants: eco-source
	@rm -rf $(ECO_OUT)/mutants
	@status=0; \
	for script in $(ECO_MUTANTS); do \
	  name=$$(basename $$script .sed); \
	  folder=$(ECO_OUT)/mutants/$$name; \
	  mkdir -p $$folder/tests/bench; \
	  cp -r $(ECO_OUT)/src/rtl $$folder/; \
	  cp $(ECO_OUT)/src/tests/bench/rdv_ingress_counters_tb.sv $$folder/tests/bench/; \
	  sed -i -f $$script $$folder/rtl/rdv_ingress.sv; \
	  if cmp -s $$folder/rtl/rdv_ingress.sv $(ECO_OUT)/src/rtl/rdv_ingress.sv; then \
	    printf '%-28s %s\n' $$name "not applied"; status=1; continue; fi; \
	  $(call eco_runs,$$folder,$$folder/runs); \
	  killers=$$(awk '$$2 == "FAIL" { print $$1 }' $$folder/runs/verdicts | paste -s -d ' '); \
	  if grep -q ' NONE$$' $$folder/runs/verdicts; then \
	    printf '%-28s %s\n' $$name "no verdict, see $$folder/runs"; status=1; \
	  elif [ -n "$$killers" ]; then \
	    printf '%-28s %s\n' $$name "killed by $$killers"; \
	  else \
	    printf '%-28s %s\n' $$name "SURVIVED"; status=1; \
	  fi; \
	done; \
	exit $$status
	@echo "every mutant is killed"

# PATCH
# The patch is written by diff from an edited copy. make eco-edit makes the
# copy with the present patch applied, and make eco-patch writes the patch
# from it against the frozen rtl/ and tests/.
eco-edit:
	@test ! -e $(ECO_OUT)/edit || { echo "$(ECO_OUT)/edit exists, remove it first"; exit 1; }
	@mkdir -p $(ECO_OUT)/edit
	@cp -r rtl tests $(ECO_OUT)/edit/
	@patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_OUT)/edit < $(ECO_PATCH)
	@echo "edit the sources in $(ECO_OUT)/edit, then make eco-patch"

eco-patch:
	@test -d $(ECO_OUT)/edit || { echo "no edited copy, run make eco-edit first"; exit 1; }
	@for file in $$(cd $(ECO_OUT)/edit && find rtl tests -type f | sort); do \
	  if [ -f $$file ]; then old=$$file; label=a/$$file; else old=/dev/null; label=/dev/null; fi; \
	  diff -u --label $$label --label b/$$file $$old $(ECO_OUT)/edit/$$file; \
	  test $$? -le 1 || exit 1; \
	done > $(ECO_PATCH).new
	@mv $(ECO_PATCH).new $(ECO_PATCH)
	@git diff --stat -- $(ECO_PATCH)

.PHONY: eco-source eco-bench eco-bench-seen-to-fail eco-mutants eco-edit eco-patch
