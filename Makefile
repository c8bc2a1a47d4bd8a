BUILD := build
LEVELS := rdv_match rdv_release huesca_rdv
SIGNOFF_CORES := 8

include tools/tools.mk
include flow/flow.mk
include flow/huesca_rdv/top.mk
include flow/handoff.mk
include flow/records.mk
include scripts/checks.mk
include scripts/benches.mk
include scripts/flat.mk
include scripts/abstract.mk
include model/model.mk

.DEFAULT_GOAL := ci

# FUNCTION AT EVERY LEVEL
# Lock, design description, testbench, coverage, mutants and the planted
# faults, each level in a folder of its own, since a run empties its folder.
function-%: FORCE
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants,faults -j $(SIGNOFF_CORES) --out $(BUILD)/ci/$*-function

function: $(addprefix function-,$(LEVELS))

# CONSTRAINTS BEFORE ROUTING
# The match partition is judged on its placed design, the others on their
# synthesized netlists.
early-rdv_match: $(BUILD)/rdv_match/3_place.def
	signoff run signoff/rdv_match.toml --early $< -j $(SIGNOFF_CORES) --out $(BUILD)/ci/rdv_match-early

early-rdv_release: $(BUILD)/rdv_release/1_synth.v
	signoff run signoff/rdv_release.toml --early $< -j $(SIGNOFF_CORES) --out $(BUILD)/ci/rdv_release-early

# The top is judged with its partitions as black boxes, so that CI needs
# none of their views.
early-huesca_rdv: synth-huesca_rdv-early
	signoff run signoff/huesca_rdv.toml --early $(BUILD)/huesca_rdv/1_synth.v -j $(SIGNOFF_CORES) --out $(BUILD)/ci/huesca_rdv-early

early: $(addprefix early-,$(LEVELS))

# CONTINUOUS INTEGRATION
# The match partition through placement, its placed netlist proved equal to
# the RTL, the floorplan targets, the own checks on their bad inputs, the
# directed benches, then
# every level's function and constraints.
ci: place-rdv_match equiv-rdv_match check-floorplan-rdv_match checks-seen-to-fail directed-benches function early

.PHONY: function early ci

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command at each level one
# after the other (the top's run reads the partitions'), then the project's
# own checks. Every step runs, and the target fails at the end if any failed.
SIGNOFF_RECORD ?= --record

signoff: FORCE
	$(MAKE) layout-rdv_match layout-rdv_release
	$(MAKE) layout-huesca_rdv record-pictures
	@status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) || status=1; \
	done; \
	$(MAKE) -k check-floorplan check-routing-huesca_rdv own-checks flat-timing check-port-skew equiv-huesca_rdv || status=1; \
	exit $$status

.PHONY: signoff

# PROTOCOL MODELS
# Run outside CI; the model checker comes from the distribution.
model-tools:
	@command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

$(foreach name,$(MODEL_PASS) $(MODEL_CEX),$(MODEL_BUILD)/$(name).c): | model-tools

.PHONY: model-tools
