SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include formal/model.mk
include tools/checks.mk
include scripts/checks.mk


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

# the project's own checks, each also seen to refuse a bad input
check-bad: check-floorplan-bad check-bad-scan check-bad-reset-x check-bad-flat-timing check-bad-levels

checks: check-floorplan-slice check-floorplan-merge check-floorplan-top check-scan check-reset-x check-flat-timing check-levels

ci-checks: check-bad check-reset-x-rtl

ci: model-test ci-function ci-mutants ci-slice ci-early ci-checks

# every level from a clean checkout to GDS, the sign-off command on each, then the project's own checks;
# every step runs, and the target fails if any of them failed; the partitions are judged side by side
SIGNOFF_DIR = build/signoff
SIGNOFF_FLAGS ?=
signoff:
	@status=0; \
	$(MAKE) final-slice final-merge || status=1; \
	$(MAKE) final-top || status=1; \
	$(MAKE) -j 2 signoff-gsoa_slice signoff-gsoa_merge || status=1; \
	$(MAKE) signoff-gsoa || status=1; \
	$(MAKE) -k checks FLAT_SIGNOFF_DIR=$(SIGNOFF_DIR) || status=1; \
	exit $$status

signoff-%:
	@mkdir -p build
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff-$*.log 2>&1; \
	status=$$?; tail -n 1 build/signoff-$*.log; exit $$status

# hand-off views of every level: GDS, LEF, Liberty, netlist, SPEF and SDC
HANDOFF_DIR = build/handoff
handoff: final-slice final-merge final-top
	@for level in gsoa_slice gsoa_merge gsoa; do \
	  test -f $(SIGNOFF_DIR)/$$level/parasitics/SS.spef || { echo "no sign-off parasitics for $$level: run make signoff first"; exit 1; }; \
	  mkdir -p $(HANDOFF_DIR)/$$level; \
	  cp $(PNR_DIR)/$$level/final.gds $(PNR_DIR)/$$level/final.v $(HANDOFF_DIR)/$$level/; \
	  cp $(SIGNOFF_DIR)/$$level/parasitics/*.spef $(HANDOFF_DIR)/$$level/; \
	  cp constraints/$$level.sdc constraints/ports.tcl $(HANDOFF_DIR)/$$level/; \
	done
	cp $(ABSTRACT_DIR)/gsoa_slice.lef $(ABSTRACT_DIR)/gsoa_slice_*.lib $(HANDOFF_DIR)/gsoa_slice/
	cp $(ABSTRACT_DIR)/gsoa_merge.lef $(ABSTRACT_DIR)/gsoa_merge_*.lib $(HANDOFF_DIR)/gsoa_merge/
	$(MAKE) views-top
	cp $(ABSTRACT_DIR)/gsoa.lef $(foreach corner,ss tt ff,$(ABSTRACT_DIR)/gsoa_$(corner).lib) $(HANDOFF_DIR)/gsoa/

.PHONY: runs-pictures ci ci-function ci-mutants ci-slice ci-early ci-checks check-bad checks signoff handoff
