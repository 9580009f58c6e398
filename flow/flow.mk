PNR ?= $(error PNR not set)
FLOW_HOME ?= /opt/orfs/flow
SYNTH_DIR ?= build/synth
PNR_DIR ?= build/pnr
ABSTRACT_DIR = $(PNR_DIR)/abstracts
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

pnr_design_slice = gsoa_slice
pnr_design_merge = gsoa_merge
pnr_design_top = gsoa

# the merge reads the slice's pins, and the top both partitions' views
pnr_inputs_merge = $(ABSTRACT_DIR)/gsoa_slice.lef
pnr_inputs_top = $(foreach design,gsoa_slice gsoa_merge,$(ABSTRACT_DIR)/$(design).lef $(ABSTRACT_DIR)/$(design)_ss.lib)

floorplan_scripts = flow/common/init.tcl flow/common/procs.tcl flow/common/floorplan.tcl flow/common/scan_swap.tcl flow/common/pdn.tcl
place_scripts = flow/common/init.tcl flow/common/procs.tcl flow/common/place.tcl flow/common/scan_stitch.tcl

pnr_env = FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=$(1) FLOW_BUILD=$(PNR_DIR)/$(pnr_design_$(1)) \
	FLOW_NETLIST=$(SYNTH_DIR)/$(pnr_design_$(1))/synth.v FLOW_SDC=constraints/$(pnr_design_$(1)).sdc \
	FLOW_ABSTRACTS=$(ABSTRACT_DIR)

# runs one stage, keeping its log beside the database
pnr_stage = $(call pnr_env,$(1)) $(3) $(PNR) flow/common/$(2).tcl > $(PNR_DIR)/$(pnr_design_$(1))/$(2)$(4).log 2>&1 \
	|| { tail -n 30 $(PNR_DIR)/$(pnr_design_$(1))/$(2)$(4).log; exit 1; }

define pnr_level
$(PNR_DIR)/$(2)/1_floorplan.odb $(PNR_DIR)/$(2)/1_floorplan.def &: $(SYNTH_DIR)/$(2)/synth.v $(floorplan_scripts) $(wildcard flow/$(1)/*.tcl) $(pnr_inputs_$(1))
	@mkdir -p $$(@D)
	$$(call pnr_stage,$(1),floorplan)

$(PNR_DIR)/$(2)/2_place.odb $(PNR_DIR)/$(2)/2_place.def &: $(PNR_DIR)/$(2)/1_floorplan.odb constraints/$(2).sdc $(place_scripts)
	$$(call pnr_stage,$(1),place)

$(PNR_DIR)/$(2)/2_place.rpt: $(PNR_DIR)/$(2)/2_place.odb flow/common/report.tcl
	$$(call pnr_stage,$(1),report)

$(ABSTRACT_DIR)/$(2).lef $(ABSTRACT_DIR)/$(2)_ss.lib &: $(PNR_DIR)/$(2)/2_place.odb flow/common/abstract.tcl
	@mkdir -p $$(@D)
	$$(call pnr_stage,$(1),abstract,FLOW_CORNER=ss,_ss)

$(ABSTRACT_DIR)/$(2)_tt.lib: $(PNR_DIR)/$(2)/2_place.odb flow/common/abstract.tcl
	$$(call pnr_stage,$(1),abstract,FLOW_CORNER=tt,_tt)

$(ABSTRACT_DIR)/$(2)_ff.lib: $(PNR_DIR)/$(2)/2_place.odb flow/common/abstract.tcl
	$$(call pnr_stage,$(1),abstract,FLOW_CORNER=ff,_ff)

$(PNR_DIR)/$(2)/%.png: $(PNR_DIR)/$(2)/%.def flow/common/picture.tcl
	PICTURE_LEFS="$(filter %.lef,$(pnr_inputs_$(1)))" PICTURE_DEF=$$< PICTURE_PNG=$$@ FLOW_HOME=$(FLOW_HOME) \
		$(PICTURE) flow/common/picture.tcl > $$@.log 2>&1 || { tail -n 20 $$@.log; exit 1; }

floorplan-$(1): $(PNR_DIR)/$(2)/1_floorplan.odb
place-$(1): $(PNR_DIR)/$(2)/2_place.rpt
abstract-$(1): $(ABSTRACT_DIR)/$(2).lef $(foreach corner,ss tt ff,$(ABSTRACT_DIR)/$(2)_$(corner).lib)
pictures-$(1): $(PNR_DIR)/$(2)/1_floorplan.png $(PNR_DIR)/$(2)/2_place.png

check-floorplan-$(1): $(PNR_DIR)/$(2)/2_place.rpt
	python3 scripts/check_floorplan.py --level $(1) --floorplan $(PNR_DIR)/$(2)/1_floorplan.def \
		--placed $(PNR_DIR)/$(2)/2_place.def --settings flow/$(1)/setup.tcl $(if $(filter top,$(1)),--lef-dir $(ABSTRACT_DIR))

.PHONY: floorplan-$(1) place-$(1) abstract-$(1) pictures-$(1) check-floorplan-$(1)
endef

$(eval $(call pnr_level,slice,gsoa_slice))
$(eval $(call pnr_level,merge,gsoa_merge))
$(eval $(call pnr_level,top,gsoa))

pictures: pictures-slice pictures-merge pictures-top

# the check must refuse a layout that breaks the floorplan targets
check-floorplan-bad:
	@mkdir -p $(PNR_DIR)
	@if python3 scripts/check_floorplan.py --level slice --floorplan tests/cases/floorplan_bad/slice.def \
		--placed tests/cases/floorplan_bad/slice.def --settings tests/cases/floorplan_bad/setup.tcl \
		> $(PNR_DIR)/check_floorplan_bad.log 2>&1; then \
		echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@for expected in $$(cat tests/cases/floorplan_bad/expected.txt); do \
		grep -q "FAIL $$expected" $(PNR_DIR)/check_floorplan_bad.log \
		|| { echo "check_floorplan missed $$expected"; cat $(PNR_DIR)/check_floorplan_bad.log; exit 1; }; done
	@echo "check_floorplan refused the bad floorplan: $$(grep -c '^FAIL ' $(PNR_DIR)/check_floorplan_bad.log) failures"

.PRECIOUS: $(PNR_DIR)/%.odb $(PNR_DIR)/%.def $(PNR_DIR)/%.rpt
.PHONY: pictures check-floorplan-bad
