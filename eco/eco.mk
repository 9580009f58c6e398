# ECO revisions: the frozen base's RTL and testbench copied with the revision's patches applied,
# and the change made by a script on the base's routed database
ECO_REVISIONS = eco_a eco_b
ECO_DIR ?= build/eco
eco_level_eco_a = merge
eco_level_eco_b = slice
eco_other_eco_a = gsoa_slice
eco_other_eco_b = gsoa_merge
# eco_a adds and resizes cells; eco_b is made in wires and vias alone, from the spare cells of the base
eco_layout_eco_a = functional_eco
eco_layout_eco_b = metal_eco

# the spare cells that a routed netlist carries, but its ties and flops, onto which a metal-only patch is mapped
spare_cells = $(sort $(filter-out TIE% SDF%,$(shell sed -n 's/^ *\([A-Za-z0-9]*_ASAP7_75t_[A-Z]*\) spare_.*/\1/p' $(1))))

$(ECO_DIR)/%/sources.sha256: eco_always
	$(call content_stamp,$(wildcard eco/$*/*.patch eco/$*/bench.txt) $(wildcard rtl/*.sv rtl/models/*.v tb/*.sv) scripts/eco_design.py $(foreach level,gsoa gsoa_slice gsoa_merge,designs/$(level).json),$*)

$(ECO_DIR)/%/applied: $(ECO_DIR)/%/sources.sha256
	rm -rf $(@D)/rtl $(@D)/tb $(@D)/designs
	cp -r rtl tb $(@D)/
	for patch in $(sort $(wildcard eco/$*/*.patch)); do patch -s -p1 -d $(@D) < $$patch || exit 1; done
	python3 scripts/eco_design.py --folder $(@D) --out $(@D)/designs $(if $(wildcard eco/$*/bench.txt),--runs eco/$*/bench.txt) \
	  designs/gsoa.json designs/gsoa_slice.json designs/gsoa_merge.json
	touch $@

eco-sources-%: $(ECO_DIR)/%/applied
	@true

# the testbench on a revision's RTL, with the runs that the revision's description at its level lists
eco-bench-%: $(ECO_DIR)/%/applied
	runs=$$(python3 -c 'import json, sys; print(" ".join(run[1:].replace(" +", ",") for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(ECO_DIR)/$*/designs/gsoa_$(eco_level_$*).json) && [ -n "$$runs" ] || { echo "no testbench runs for $*"; exit 1; }; \
	$(MAKE) bench BENCH_DIR=$(ECO_DIR)/$*/bench \
	  RTL_FILES="$(addprefix $(ECO_DIR)/$*/,$(RTL_FILES))" \
	  BENCH_FILES="$(addprefix $(ECO_DIR)/$*/,$(BENCH_FILES))" \
	  BENCH_RUNS="$$runs"

define eco_revision
eco_$(1)_dir = $(ECO_DIR)/$(1)
eco_$(1)_design = gsoa_$(eco_level_$(1))
eco_$(1)_build = $(ECO_DIR)/$(1)/pnr/gsoa_$(eco_level_$(1))
eco_$(1)_views = $(ECO_DIR)/$(1)/abstracts
eco_$(1)_top = $(ECO_DIR)/$(1)/pnr/gsoa

# the revision's RTL at its level, synthesized again, against which its final netlist is proved
eco-synth-$(1): $(ECO_DIR)/$(1)/applied
	$$(MAKE) synth-$(eco_level_$(1)) SYNTH_DIR=$(ECO_DIR)/$(1)/synth DESIGN_DIR=$(ECO_DIR)/$(1)/designs

# the logic of the change alone, where the revision gives it as RTL; a revision may list its cells instead
eco_$(1)_patch = $(if $(wildcard eco/$(1)/patch.sv),$(ECO_DIR)/$(1)/patch/patch.v)
eco_$(1)_spares = $(if $(filter metal_eco,$(eco_layout_$(1))),$(PNR_DIR)/gsoa_$(eco_level_$(1))/final.v)
$(ECO_DIR)/$(1)/patch/patch.v: eco/$(1)/patch.sv eco/$(1)/patch.sdc eco/$(1)/connect.tcl tools/patch_synth.tcl $$(eco_$(1)_spares)
	@mkdir -p $$(@D)
	$$(call patch_command,$$(shell sed -n 's/^set patch_module //p' eco/$(1)/connect.tcl),eco/$(1)/patch.sv,eco/$(1)/patch.sdc,$$@,$$(if $$(eco_$(1)_spares),$$(call spare_cells,$$(eco_$(1)_spares)))) \
	  > $$(@D)/synth.log 2>&1 || { tail -n 20 $$(@D)/synth.log; exit 1; }

# the change on the base's routed database
$$(eco_$(1)_build)/final.stamp: $(PNR_DIR)/$$(eco_$(1)_design)/final.odb $$(eco_$(1)_patch) pnr_always
	$$(call stage_stamp,$(PNR_DIR)/$$(eco_$(1)_design)/final.odb $(PNR_DIR)/$$(eco_$(1)_design)/final.spef \
	  $$(if $$(eco_$(1)_spares),$(PNR_DIR)/$$(eco_$(1)_design)/final.def) $$(eco_$(1)_patch) eco/$(1)/connect.tcl \
	  constraints/$$(eco_$(1)_design).sdc flow/common/$(eco_layout_$(1)).tcl flow/common/eco_procs.tcl $$(call stage_scripts,$(eco_level_$(1))),$$(PNR))

$$(eco_$(1)_build)/final.odb $$(eco_$(1)_build)/final.def $$(eco_$(1)_build)/final.v &: $$(eco_$(1)_build)/final.stamp
	FLOW_HOME=$$(FLOW_HOME) FLOW_LEVEL=$(eco_level_$(1)) FLOW_BUILD=$$(eco_$(1)_build) FLOW_SDC=constraints/$$(eco_$(1)_design).sdc \
	  FLOW_CORNERS="ss ff" FLOW_ABSTRACTS=$$(ABSTRACT_DIR) ECO_BASE=$(PNR_DIR)/$$(eco_$(1)_design)/final.odb ECO_BASE_SPEF=$(PNR_DIR)/$$(eco_$(1)_design)/final.spef \
	  ECO_BASE_DEF=$(PNR_DIR)/$$(eco_$(1)_design)/final.def ECO_PATCH_NETLIST=$$(eco_$(1)_patch) ECO_CONNECT=eco/$(1)/connect.tcl ECO_NAME=$(1) \
	  $$(PNR) flow/common/$(eco_layout_$(1)).tcl > $$(eco_$(1)_build)/$(eco_layout_$(1)).log 2>&1 \
	  || { tail -n 30 $$(eco_$(1)_build)/$(eco_layout_$(1)).log; exit 1; }

$$(eco_$(1)_build)/final.gds: $$(eco_$(1)_build)/final.def flow/common/stream.py
	$$(STREAM) -rd tech=$$(ASAP7_PLATFORM)/KLayout/asap7.lyt -rd def_file=$$< -rd top=$$(eco_$(1)_design) -rd out=$$@ \
	  -rd lefs="$$(CELL_LEFS)" -rd gds_files="$$(CELL_GDS)" -rd allow_empty='fakeregfile_.*' \
	  > $$(eco_$(1)_build)/stream.log 2>&1 || { tail -n 20 $$(eco_$(1)_build)/stream.log; exit 1; }

# views of the changed level, one corner a session; the other partition's stay the base's
$$(eco_$(1)_views)/$$(eco_$(1)_design).lef $$(eco_$(1)_views)/$$(eco_$(1)_design)_ss.lib &: $$(eco_$(1)_build)/final.odb flow/common/abstract.tcl
	@mkdir -p $$(eco_$(1)_views)
	FLOW_HOME=$$(FLOW_HOME) FLOW_LEVEL=$(eco_level_$(1)) FLOW_BUILD=$$(eco_$(1)_build) FLOW_SDC=constraints/$$(eco_$(1)_design).sdc \
	  FLOW_CORNER=ss FLOW_VIEW_STAGE=final FLOW_ABSTRACTS=$$(eco_$(1)_views) $$(PNR) flow/common/abstract.tcl \
	  > $$(eco_$(1)_build)/abstract_final_ss.log 2>&1 || { tail -n 30 $$(eco_$(1)_build)/abstract_final_ss.log; exit 1; }

$$(eco_$(1)_views)/$$(eco_$(1)_design)_%.lib: $$(eco_$(1)_build)/final.odb flow/common/abstract.tcl
	@mkdir -p $$(eco_$(1)_views)
	FLOW_HOME=$$(FLOW_HOME) FLOW_LEVEL=$(eco_level_$(1)) FLOW_BUILD=$$(eco_$(1)_build) FLOW_SDC=constraints/$$(eco_$(1)_design).sdc \
	  FLOW_CORNER=$$* FLOW_VIEW_STAGE=final FLOW_ABSTRACTS=$$(eco_$(1)_views) $$(PNR) flow/common/abstract.tcl \
	  > $$(eco_$(1)_build)/abstract_final_$$*.log 2>&1 || { tail -n 30 $$(eco_$(1)_build)/abstract_final_$$*.log; exit 1; }

$$(eco_$(1)_views)/$(eco_other_$(1)).lef $$(foreach corner,ss tt ff,$$(eco_$(1)_views)/$(eco_other_$(1))_$$(corner).lib) &: \
	  $$(ABSTRACT_DIR)/$(eco_other_$(1)).lef $$(foreach corner,ss tt ff,$$(ABSTRACT_DIR)/$(eco_other_$(1))_$$(corner).lib)
	@mkdir -p $$(eco_$(1)_views)
	cp $$^ $$(eco_$(1)_views)/

eco_$(1)_partition_views = $$(foreach design,gsoa_slice gsoa_merge,$$(eco_$(1)_views)/$$(design).lef \
	  $$(foreach corner,ss tt ff,$$(eco_$(1)_views)/$$(design)_$$(corner).lib))

# The top is the base's, unchanged; only its partition's GDS and views are the revision's.
$$(eco_$(1)_top)/final.odb $$(eco_$(1)_top)/final.def $$(eco_$(1)_top)/final.v &: $(PNR_DIR)/gsoa/final.odb $(PNR_DIR)/gsoa/final.def $(PNR_DIR)/gsoa/final.v
	@mkdir -p $$(eco_$(1)_top)
	cp $$^ $$(eco_$(1)_top)/

$$(eco_$(1)_top)/final.gds: $$(eco_$(1)_top)/final.def $$(eco_$(1)_build)/final.gds $(PNR_DIR)/$(eco_other_$(1))/final.gds $$(eco_$(1)_partition_views)
	$$(STREAM) -rd tech=$$(ASAP7_PLATFORM)/KLayout/asap7.lyt -rd def_file=$$< -rd top=gsoa -rd out=$$@ \
	  -rd lefs="$$(CELL_LEFS) $$(filter %.lef,$$(eco_$(1)_partition_views))" \
	  -rd gds_files="$$(CELL_GDS) $$(eco_$(1)_build)/final.gds $(PNR_DIR)/$(eco_other_$(1))/final.gds" \
	  -rd allow_empty='fakeregfile_.*' > $$(eco_$(1)_top)/stream.log 2>&1 || { tail -n 20 $$(eco_$(1)_top)/stream.log; exit 1; }

$$(eco_$(1)_views)/gsoa.lef $$(eco_$(1)_views)/gsoa_ss.lib &: $$(eco_$(1)_top)/final.odb $$(eco_$(1)_partition_views) flow/common/abstract.tcl
	FLOW_HOME=$$(FLOW_HOME) FLOW_LEVEL=top FLOW_BUILD=$$(eco_$(1)_top) FLOW_SDC=constraints/gsoa.sdc \
	  FLOW_CORNER=ss FLOW_VIEW_STAGE=final FLOW_ABSTRACTS=$$(eco_$(1)_views) $$(PNR) flow/common/abstract.tcl \
	  > $$(eco_$(1)_top)/abstract_final_ss.log 2>&1 || { tail -n 30 $$(eco_$(1)_top)/abstract_final_ss.log; exit 1; }

$$(eco_$(1)_views)/gsoa_%.lib: $$(eco_$(1)_top)/final.odb $$(eco_$(1)_partition_views) flow/common/abstract.tcl
	FLOW_HOME=$$(FLOW_HOME) FLOW_LEVEL=top FLOW_BUILD=$$(eco_$(1)_top) FLOW_SDC=constraints/gsoa.sdc \
	  FLOW_CORNER=$$* FLOW_VIEW_STAGE=final FLOW_ABSTRACTS=$$(eco_$(1)_views) $$(PNR) flow/common/abstract.tcl \
	  > $$(eco_$(1)_top)/abstract_final_$$*.log 2>&1 || { tail -n 30 $$(eco_$(1)_top)/abstract_final_$$*.log; exit 1; }

# every layout result of the revision
eco-layout-$(1): $$(eco_$(1)_build)/final.gds $$(eco_$(1)_partition_views) $$(eco_$(1)_top)/final.gds eco-synth-$(1)

eco-views-$(1): eco-layout-$(1) $$(eco_$(1)_views)/gsoa.lef $$(foreach corner,ss tt ff,$$(eco_$(1)_views)/gsoa_$$(corner).lib)

.PHONY: eco-synth-$(1) eco-layout-$(1) eco-views-$(1)
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_revision,$(revision))))

.PRECIOUS: $(ECO_DIR)/%/sources.sha256 $(ECO_DIR)/%/applied
.PHONY: eco_always

# The project's own checks on a revision: a folder holds the revision's changed partition and top and the base's
# other partition in the places where the base's checks look for them, and the checks run on it. A revision adds
# no flop, so the base's scan chains stand; its floorplan is the base's, held against its final placement.
eco_folder = $(ECO_DIR)/$(1)/levels
eco-checks-%: eco-views-%
	rm -rf $(call eco_folder,$*)
	mkdir -p $(call eco_folder,$*)/abstracts
	for level in gsoa_slice gsoa_merge gsoa; do \
	  source=$(PNR_DIR)/$$level; views=$(ABSTRACT_DIR); \
	  if [ -d $(ECO_DIR)/$*/pnr/$$level ]; then source=$(ECO_DIR)/$*/pnr/$$level; views=$(ECO_DIR)/$*/abstracts; fi; \
	  mkdir -p $(call eco_folder,$*)/$$level; \
	  ln -s $$(realpath $$source/final.v) $$(realpath $$source/final.def) $(call eco_folder,$*)/$$level/ || exit 1; \
	  ln -s $$(realpath $(PNR_DIR)/$$level/scan_chains.txt) $(call eco_folder,$*)/$$level/ || exit 1; \
	  if [ $$level != gsoa ]; then ln -s $$(realpath $$views/$$level.lef) $(call eco_folder,$*)/abstracts/ || exit 1; fi; \
	done
	@status=0; \
	mkdir -p $(CHECKS_DIR)/$*; \
	python3 scripts/check_floorplan.py --level $(eco_level_$*) --floorplan $(PNR_DIR)/gsoa_$(eco_level_$*)/1_floorplan.def \
	  --placed $(ECO_DIR)/$*/pnr/gsoa_$(eco_level_$*)/final.def --settings flow/$(eco_level_$*)/setup.tcl \
	  > $(CHECKS_DIR)/$*/floorplan.log 2>&1 || status=1; \
	grep -v '^PASS scan/chain\|^PASS pin_density' $(CHECKS_DIR)/$*/floorplan.log; \
	if grep -q '^# except list: written' $(call eco_config,$*); then \
	  python3 scripts/frozen_except.py --check --log $(call eco_log,$*) --config $(call eco_config,$*) || status=1; fi; \
	$(call eco_size,$*) || status=1; \
	$(MAKE) -k -f $(firstword $(MAKEFILE_LIST)) check-scan check-reset-x-netlist check-levels \
	  PNR_DIR=$(call eco_folder,$*) CHECKS_DIR=$(CHECKS_DIR)/$* || status=1; \
	exit $$status


# The [frozen] except list of a revision names the cells that its layout change replaced and moved, which follow the
# base's layout, so it is written from the change's log and checked against it with the revision's own checks.
eco_log = $(ECO_DIR)/$(1)/pnr/gsoa_$(eco_level_$(1))/$(eco_layout_$(1)).log
eco_config = signoff/gsoa_$(eco_level_$(1))_$(1).toml
frozen-except-%: eco-layout-%
	python3 scripts/frozen_except.py --log $(call eco_log,$*) --config $(call eco_config,$*)

check-frozen-except-%: eco-layout-%
	python3 scripts/frozen_except.py --check --log $(call eco_log,$*) --config $(call eco_config,$*)

# the check must refuse a list that its log no longer gives
check-bad-frozen-except:
	@mkdir -p $(CHECKS_DIR)/bad
	@if python3 scripts/frozen_except.py --check --log tests/cases/checks_bad/frozen_except.log \
		--config tests/cases/checks_bad/frozen_stale.toml > $(CHECKS_DIR)/bad/frozen_except.log 2>&1; then \
		cat $(CHECKS_DIR)/bad/frozen_except.log; echo "frozen_except passed a stale list"; exit 1; fi
	@grep '^FAIL' $(CHECKS_DIR)/bad/frozen_except.log

.PHONY: check-bad-frozen-except

# A revision stays under 150 gates, counted as the cells that it adds and replaces or, made in metal alone, as
# the spares that it wires in, and moves at most 1% of the placed cells of its partition's base. The sign-off
# command sets no limit on either, so they are read from the layout step's log.
eco_size = python3 scripts/eco_size.py --layout $(eco_layout_$(1)) --log $(call eco_log,$(1)) \
	--def $(PNR_DIR)/gsoa_$(eco_level_$(1))/final.def
check-eco-size-%: eco-layout-%
	$(call eco_size,$*)

# the check must refuse a change over either limit, and a log without its figures
eco_size_case = python3 scripts/eco_size.py --def tests/cases/checks_bad/eco_size_base.def
check-bad-eco-size:
	@mkdir -p $(CHECKS_DIR)/bad
	@for run in functional_eco:functional metal_eco:metal metal_eco:functional; do \
	  layout=$${run%%:*}; excerpt=$${run#*:}; result=$(CHECKS_DIR)/bad/eco_size_$${layout}_$$excerpt.log; \
	  if $(eco_size_case) --layout $$layout --log tests/cases/checks_bad/eco_size_$$excerpt.log > $$result 2>&1; then \
	    cat $$result; echo "eco_size passed $$excerpt as $$layout"; exit 1; fi; \
	done
	@for expected in functional_eco_functional:'FAIL eco_size/gates: 150 gates' \
	    functional_eco_functional:'FAIL eco_size/moved: 1 of 8 placed cells' \
	    metal_eco_metal:'FAIL eco_size/gates: 150 gates' \
	    metal_eco_functional:'FAIL eco_size: the check could not run'; do \
	  result=$(CHECKS_DIR)/bad/eco_size_$${expected%%:*}.log; \
	  grep -q "^$${expected#*:}" $$result || { cat $$result; echo "eco_size missed $${expected#*:}"; exit 1; }; \
	done
	@grep -h '^FAIL' $(CHECKS_DIR)/bad/eco_size_*.log

.PHONY: check-bad-eco-size
