SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include formal/model.mk
include tools/checks.mk
include scripts/checks.mk
include eco/eco.mk
include scripts/handoff.mk


LEVELS = gsoa_slice gsoa_merge gsoa
CI_DIR = build/ci
SIGNOFF_JOBS ?= 8

# function checks of every level: locked limits, design description, testbench
ci-function:
	@mkdir -p $(CI_DIR)
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI_DIR)/$$level-function \
	    > $(CI_DIR)/$$level-function.log 2>&1 || { tail -n 40 $(CI_DIR)/$$level-function.log; exit 1; }; \
	  tail -n 1 $(CI_DIR)/$$level-function.log; \
	done

# mutants and coverage are judged over the whole RTL, which the top's description holds
ci-mutants:
	@mkdir -p $(CI_DIR)
	signoff run signoff/gsoa.toml --only mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI_DIR)/gsoa-mutants \
	  > $(CI_DIR)/gsoa-mutants.log 2>&1 || { tail -n 60 $(CI_DIR)/gsoa-mutants.log; exit 1; }
	tail -n 1 $(CI_DIR)/gsoa-mutants.log

# the main partition through global placement, its floorplan targets and its netlist against the RTL
ci-slice: place-slice check-floorplan-slice check-floorplan-bad
	$(MAKE) equivalence-slice-placed

# constraints and taps of every level before routing
ci-early: place-slice synth-merge synth-top abstract-slice abstract-merge
	@mkdir -p $(CI_DIR)
	for run in gsoa_slice:$(PNR_DIR)/gsoa_slice/2_place.def gsoa_merge:$(SYNTH_DIR)/gsoa_merge/synth.v gsoa:$(SYNTH_DIR)/gsoa/synth.v; do \
	  level=$${run%%:*}; \
	  signoff run signoff/$$level.toml --early $${run#*:} --out $(CI_DIR)/$$level-early \
	    > $(CI_DIR)/$$level-early.log 2>&1 || { tail -n 40 $(CI_DIR)/$$level-early.log; exit 1; }; \
	  tail -n 1 $(CI_DIR)/$$level-early.log; \
	done


# the slice at another triangle queue depth: cell count and the bench's figures
DEPTH_DIR = build/depth
queue-depth-%:
	@mkdir -p $(DEPTH_DIR)/$*
	sed 's/parameter int TRI_QUEUE_DEPTH = [0-9]*/parameter int TRI_QUEUE_DEPTH = $*/' rtl/gsoa_slice.sv > $(DEPTH_DIR)/$*/gsoa_slice.sv
	$(MAKE) synth-slice SYNTH_DIR=$(DEPTH_DIR)/$*/synth SYNTH_PARAMETERS_gsoa_slice=TRI_QUEUE_DEPTH=$*
	$(MAKE) bench BENCH_DIR=$(DEPTH_DIR)/$*/bench BENCH_RUNS="test=workload test=latency" \
	  RTL_FILES="$(filter-out rtl/gsoa_slice.sv,$(RTL_FILES)) $(DEPTH_DIR)/$*/gsoa_slice.sv" | tee $(DEPTH_DIR)/$*/figures.txt
	grep -h 'FLOW-040' $(DEPTH_DIR)/$*/synth/gsoa_slice/synth.log | tee -a $(DEPTH_DIR)/$*/figures.txt

# the small layout pictures under runs/, from the final layouts
runs-pictures: pictures-slice pictures-merge pictures-top
	convert $(PNR_DIR)/gsoa/final.png -resize 800x -colors 64 runs/gsoa_final.png
	convert $(PNR_DIR)/gsoa_merge/final.png -resize 480x -colors 64 runs/gsoa_merge_final.png
	convert $(PNR_DIR)/gsoa_slice/final.png -resize 240x -colors 64 runs/gsoa_slice_final.png
	convert $(PNR_DIR)/gsoa/spares.png -resize 800x -colors 16 runs/gsoa_spares.png
	convert $(PNR_DIR)/gsoa_merge/spares.png -resize 640x -colors 16 runs/gsoa_merge_spares.png
	convert $(PNR_DIR)/gsoa_slice/spares.png -resize 320x -colors 16 runs/gsoa_slice_spares.png

# the project's own checks, each also seen to refuse a bad input
check-bad: check-floorplan-bad check-bad-scan check-bad-reset-x check-bad-flat-timing check-bad-levels check-bad-feed-points check-bad-spares check-bad-frozen-except check-bad-handoff-sdc check-bad-handoff-against-signoff check-bad-eco-size check-bad-reset-x-torn check-bad-merge-input check-bad-slice-queue check-bad-ahb-reset

checks: check-floorplan-slice check-floorplan-merge check-floorplan-top check-feed-points check-scan check-reset-x check-flat-timing check-levels check-spares check-merge-input check-slice-queue check-ahb-reset

ci-checks: check-bad check-reset-x-rtl check-merge-input check-slice-queue check-ahb-reset

ci: model-test ci-function ci-mutants ci-slice ci-early ci-checks

# every level of the base from a clean checkout to GDS, the sign-off command on each, then the project's own
# checks (make signoff adds both revisions, their own checks and the hand-off views of every revision); every step runs, and the target fails if any of them failed; levels that do not depend on each other
# are judged side by side
SIGNOFF_DIR = build/signoff
SIGNOFF_FLAGS ?=
signoff-base:
	@status=0; \
	$(MAKE) final-slice final-merge || status=1; \
	$(MAKE) final-top || status=1; \
	$(MAKE) check-feed-points || status=1; \
	$(MAKE) -j 2 signoff-gsoa_slice signoff-gsoa_merge || status=1; \
	$(MAKE) signoff-gsoa || status=1; \
	$(MAKE) -k checks FLAT_SIGNOFF_DIR=$(SIGNOFF_DIR) || status=1; \
	exit $$status

# the base, then both revisions on its routed databases with their own sign-off runs and checks
signoff:
	@status=0; \
	$(MAKE) signoff-base || status=1; \
	$(MAKE) -k eco || status=1; \
	$(MAKE) -j 2 signoff-gsoa_merge_eco_a signoff-gsoa_slice_eco_b || status=1; \
	$(MAKE) signoff-gsoa_eco_a || status=1; \
	$(MAKE) signoff-gsoa_eco_b || status=1; \
	$(MAKE) -k eco-checks-eco_a eco-checks-eco_b eco-flat-timing-eco_a eco-flat-timing-eco_b FLAT_SIGNOFF_DIR=$(SIGNOFF_DIR) || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# the release bars on every configuration, after make signoff on the same checkout; each run has a folder of its
# own, so that the sign-off runs' parasitics, which the hand-off and the flat timing check read, stay
RELEASE_DIR = build/release
CONFIGURATIONS = gsoa_slice gsoa_merge gsoa gsoa_merge_eco_a gsoa_slice_eco_b gsoa_eco_a gsoa_eco_b
release: $(addprefix release-,$(CONFIGURATIONS))
release-%:
	@mkdir -p $(RELEASE_DIR)
	signoff run signoff/$*.toml --release -j $(SIGNOFF_JOBS) --out $(RELEASE_DIR)/$* > $(RELEASE_DIR)/$*.log 2>&1; \
	status=$$?; tail -n 1 $(RELEASE_DIR)/$*.log; exit $$status

signoff-%:
	@mkdir -p build
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff-$*.log 2>&1; \
	status=$$?; tail -n 1 build/signoff-$*.log; exit $$status

# both ECO revisions on the base's routed databases: the testbench on their RTL, their layouts and views, and
# the equivalence of each changed partition's final netlist with its revision's RTL
eco: eco-bench-eco_a eco-bench-eco_b eco-views-eco_a eco-views-eco_b equivalence-eco-eco_a equivalence-eco-eco_b check-eco-size-eco_a check-eco-size-eco_b

# Hand-off views of each revision and level: GDS, LEF, Liberty, netlist, SPEF and SDC, under
# build/handoff/REVISION/LEVEL. The SPEF is the sign-off run's, so make signoff comes first. The SDC of each mode
# is written from the final database so that it stands alone, and is read back with these views.
HANDOFF_DIR ?= build/handoff
handoff_rows = base:gsoa_slice:$(PNR_DIR)/gsoa_slice:gsoa_slice:$(ABSTRACT_DIR) \
	base:gsoa_merge:$(PNR_DIR)/gsoa_merge:gsoa_merge:$(ABSTRACT_DIR) \
	base:gsoa:$(PNR_DIR)/gsoa:gsoa:$(ABSTRACT_DIR) \
	eco_a:gsoa_merge:$(ECO_DIR)/eco_a/pnr/gsoa_merge:gsoa_merge_eco_a:$(ECO_DIR)/eco_a/abstracts \
	eco_a:gsoa:$(ECO_DIR)/eco_a/pnr/gsoa:gsoa_eco_a:$(ECO_DIR)/eco_a/abstracts \
	eco_b:gsoa_slice:$(ECO_DIR)/eco_b/pnr/gsoa_slice:gsoa_slice_eco_b:$(ECO_DIR)/eco_b/abstracts \
	eco_b:gsoa:$(ECO_DIR)/eco_b/pnr/gsoa:gsoa_eco_b:$(ECO_DIR)/eco_b/abstracts
handoff: final-slice final-merge views-top eco-views-eco_a eco-views-eco_b
	@for row in $(handoff_rows); do \
	  IFS=: read revision level layout run views <<< "$$row"; \
	  test -f $(SIGNOFF_DIR)/$$run/parasitics/SS.spef || { echo "no sign-off parasitics for $$run: run make signoff first"; exit 1; }; \
	  out=$(HANDOFF_DIR)/$$revision/$$level; \
	  rm -rf $$out; mkdir -p $$out; \
	  cp $$layout/final.gds $$layout/final.v $(SIGNOFF_DIR)/$$run/parasitics/*.spef $$out/ || exit 1; \
	  cp $$views/$$level.lef $$views/$${level}_ss.lib $$views/$${level}_tt.lib $$views/$${level}_ff.lib $$out/ || exit 1; \
	done
	$(MAKE) --no-print-directory handoff-sdc
	@for row in $(handoff_rows); do \
	  IFS=: read revision level rest <<< "$$row"; echo "$(HANDOFF_DIR)/$$revision/$$level: $$(ls $(HANDOFF_DIR)/$$revision/$$level | tr '\n' ' ')"; \
	done

.PHONY: runs-pictures ci ci-function ci-mutants ci-slice ci-early ci-checks check-bad checks signoff signoff-base eco handoff release
