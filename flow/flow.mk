PNR ?= $(error PNR not set)
FLOW_HOME ?= /opt/orfs/flow
SYNTH_DIR ?= build/synth
PNR_DIR ?= build/pnr
ABSTRACT_DIR = $(PNR_DIR)/abstracts
PLACED_ABSTRACT_DIR = $(ABSTRACT_DIR)/placed
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
STREAM = klayout -zz -r flow/common/stream.py
ASAP7_PLATFORM = $(FLOW_HOME)/platforms/asap7
CELL_LEFS = $(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(foreach macro,fakeregfile_128x64 fakeregfile_32x46,$(ASAP7_PLATFORM)/lef/$(macro).lef)
CELL_GDS = $(foreach flavor,R L SL,$(ASAP7_PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

pnr_design_slice = gsoa_slice
pnr_design_merge = gsoa_merge
pnr_design_top = gsoa

# The merge's outline and pins follow the slice's pins, and the top's floorplan
# and placement the partitions' placed views, whose outline and pins are final.
# The top's clock tree and later stages take the routed partitions' views.
partition_views = $(foreach design,$(2),$(1)/$(design).lef $(foreach corner,ss ff,$(1)/$(design)_$(corner).lib))
pnr_pins_merge = $(PNR_DIR)/gsoa_slice/2_place.lef
pnr_placed_views_top = $(call partition_views,$(PLACED_ABSTRACT_DIR),gsoa_slice gsoa_merge)
pnr_final_views_top = $(call partition_views,$(ABSTRACT_DIR),gsoa_slice gsoa_merge)
pnr_gds_top = $(foreach design,gsoa_slice gsoa_merge,$(PNR_DIR)/$(design)/final.gds)

floorplan_scripts = flow/common/init.tcl flow/common/procs.tcl flow/common/floorplan.tcl flow/common/scan_swap.tcl flow/common/pdn.tcl
place_scripts = flow/common/init.tcl flow/common/procs.tcl flow/common/place.tcl flow/common/spares.tcl flow/common/scan_stitch.tcl
stage_scripts = flow/common/init.tcl flow/common/procs.tcl flow/$(1)/setup.tcl $(PNR_HOOKS)

pnr_env = FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=$(1) FLOW_BUILD=$(PNR_DIR)/$(pnr_design_$(1)) \
	FLOW_NETLIST=$(SYNTH_DIR)/$(pnr_design_$(1))/synth.v FLOW_SDC=constraints/$(pnr_design_$(1)).sdc \
	FLOW_PINS="$(pnr_pins_$(1))"

# runs one stage, keeping its log beside the database
pnr_stage = $(call pnr_env,$(1)) $(3) $(PNR) flow/common/$(2).tcl > $(PNR_DIR)/$(pnr_design_$(1))/$(2)$(4).log 2>&1 \
	|| { tail -n 30 $(PNR_DIR)/$(pnr_design_$(1))/$(2)$(4).log; exit 1; }

# A stage is redone when the content of its inputs or its command changes: its
# stamp holds their hash and is rewritten only when that hash differs.
define stage_stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

define pnr_level
$(PNR_DIR)/$(2)/1_floorplan.stamp: $(SYNTH_DIR)/$(2)/synth.v $(pnr_pins_$(1)) $(pnr_placed_views_$(1)) pnr_always
	$$(call stage_stamp,$(SYNTH_DIR)/$(2)/synth.v $(floorplan_scripts) $(filter-out flow/$(1)/clock.tcl flow/$(1)/eco.tcl,$(wildcard flow/$(1)/*.tcl)) $(if $(filter slice,$(1)),flow/merge/setup.tcl) $(pnr_pins_$(1)) $(pnr_placed_views_$(1)),$(PNR))

$(PNR_DIR)/$(2)/1_floorplan.odb $(PNR_DIR)/$(2)/1_floorplan.def &: $(PNR_DIR)/$(2)/1_floorplan.stamp
	@mkdir -p $$(@D)
	$$(call pnr_stage,$(1),floorplan,FLOW_ABSTRACTS=$(PLACED_ABSTRACT_DIR))

$(PNR_DIR)/$(2)/2_place.stamp: $(PNR_DIR)/$(2)/1_floorplan.odb pnr_always
	$$(call stage_stamp,$(PNR_DIR)/$(2)/1_floorplan.odb constraints/$(2).sdc constraints/ports.tcl $(place_scripts) flow/$(1)/setup.tcl,$(PNR))

$(PNR_DIR)/$(2)/2_place.odb $(PNR_DIR)/$(2)/2_place.def $(PNR_DIR)/$(2)/2_place.v $(PNR_DIR)/$(2)/2_place.lef &: $(PNR_DIR)/$(2)/2_place.stamp
	$$(call pnr_stage,$(1),place,FLOW_ABSTRACTS=$(PLACED_ABSTRACT_DIR))

$(PNR_DIR)/$(2)/2_place.rpt: $(PNR_DIR)/$(2)/2_place.odb flow/common/report.tcl
	$$(call pnr_stage,$(1),report,FLOW_ABSTRACTS=$(PLACED_ABSTRACT_DIR))

# clock tree and timing repair at the slow and fast corners
$(PNR_DIR)/$(2)/3_cts.stamp: $(PNR_DIR)/$(2)/2_place.odb $(pnr_final_views_$(1)) pnr_always
	$$(call stage_stamp,$(PNR_DIR)/$(2)/2_place.odb constraints/$(2).sdc constraints/ports.tcl flow/common/cts.tcl flow/$(1)/clock.tcl $(call stage_scripts,$(1)) $(pnr_final_views_$(1)),$(PNR))

$(PNR_DIR)/$(2)/3_cts.odb: $(PNR_DIR)/$(2)/3_cts.stamp
	$$(call pnr_stage,$(1),cts,FLOW_CORNERS="ss ff" FLOW_ABSTRACTS=$(ABSTRACT_DIR))

$(PNR_DIR)/$(2)/4_groute.stamp: $(PNR_DIR)/$(2)/3_cts.odb pnr_always
	$$(call stage_stamp,$(PNR_DIR)/$(2)/3_cts.odb flow/common/global_route.tcl $(call stage_scripts,$(1)),$(PNR))

$(PNR_DIR)/$(2)/4_groute.odb: $(PNR_DIR)/$(2)/4_groute.stamp
	$$(call pnr_stage,$(1),global_route,FLOW_CORNERS="ss ff" FLOW_ABSTRACTS=$(ABSTRACT_DIR))

$(PNR_DIR)/$(2)/5_route.stamp: $(PNR_DIR)/$(2)/4_groute.odb pnr_always
	$$(call stage_stamp,$(PNR_DIR)/$(2)/4_groute.odb flow/common/route.tcl $(call stage_scripts,$(1)),$(PNR))

$(PNR_DIR)/$(2)/5_route.odb: $(PNR_DIR)/$(2)/5_route.stamp
	$$(call pnr_stage,$(1),route,FLOW_CORNERS="ss ff" FLOW_ABSTRACTS=$(ABSTRACT_DIR))

# last violations mended on the routed database
$(PNR_DIR)/$(2)/final.stamp: $(PNR_DIR)/$(2)/5_route.odb pnr_always
	$$(call stage_stamp,$(PNR_DIR)/$(2)/5_route.odb constraints/$(2).sdc flow/common/eco.tcl $(wildcard flow/$(1)/eco.tcl) $(call stage_scripts,$(1)),$(PNR))

$(PNR_DIR)/$(2)/final.odb $(PNR_DIR)/$(2)/final.def $(PNR_DIR)/$(2)/final.v &: $(PNR_DIR)/$(2)/final.stamp
	$$(call pnr_stage,$(1),eco,FLOW_CORNERS="ss ff" FLOW_ABSTRACTS=$(ABSTRACT_DIR))

# the register files have no layout in the kit
$(PNR_DIR)/$(2)/final.gds: $(PNR_DIR)/$(2)/final.def flow/common/stream.py $(pnr_gds_$(1)) $(filter %.lef,$(pnr_final_views_$(1)))
	$(STREAM) -rd tech=$(ASAP7_PLATFORM)/KLayout/asap7.lyt -rd def_file=$$< -rd top=$(2) -rd out=$$@ \
		-rd lefs="$(CELL_LEFS) $(filter %.lef,$(pnr_final_views_$(1)))" -rd gds_files="$(CELL_GDS) $(pnr_gds_$(1))" \
		-rd allow_empty='fakeregfile_.*' > $(PNR_DIR)/$(2)/stream.log 2>&1 || { tail -n 20 $(PNR_DIR)/$(2)/stream.log; exit 1; }

# each corner's view in a session of its own, from the routed database or from placement
$(ABSTRACT_DIR)/$(2).lef $(ABSTRACT_DIR)/$(2)_ss.lib &: $(PNR_DIR)/$(2)/final.odb flow/common/abstract.tcl
	@mkdir -p $$(@D)
	$$(call pnr_stage,$(1),abstract,FLOW_CORNER=ss FLOW_VIEW_STAGE=final FLOW_ABSTRACTS=$(ABSTRACT_DIR),_final_ss)

$(ABSTRACT_DIR)/$(2)_%.lib: $(PNR_DIR)/$(2)/final.odb flow/common/abstract.tcl
	@mkdir -p $$(@D)
	$$(call pnr_stage,$(1),abstract,FLOW_CORNER=$$* FLOW_VIEW_STAGE=final FLOW_ABSTRACTS=$(ABSTRACT_DIR),_final_$$*)

$(PLACED_ABSTRACT_DIR)/$(2).lef: $(PNR_DIR)/$(2)/2_place.lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(PLACED_ABSTRACT_DIR)/$(2)_%.lib: $(PNR_DIR)/$(2)/2_place.odb flow/common/abstract.tcl
	@mkdir -p $$(@D)
	$$(call pnr_stage,$(1),abstract,FLOW_CORNER=$$* FLOW_VIEW_STAGE=2_place FLOW_ABSTRACTS=$(PLACED_ABSTRACT_DIR),_placed_$$*)

$(PNR_DIR)/$(2)/%.png: $(PNR_DIR)/$(2)/%.def flow/common/picture.tcl
	PICTURE_LEFS="$(filter %.lef,$(pnr_final_views_$(1)) $(pnr_pins_$(1)))" PICTURE_DEF=$$< PICTURE_PNG=$$@ FLOW_HOME=$(FLOW_HOME) \
		$(PICTURE) flow/common/picture.tcl > $$@.log 2>&1 || { tail -n 20 $$@.log; exit 1; }

# placement with the spare groups marked
$(PNR_DIR)/$(2)/spares.png: $(PNR_DIR)/$(2)/final.def flow/common/spare_picture.py
	klayout -zz -r flow/common/spare_picture.py -rd def_file=$$< -rd lefs="$(CELL_LEFS) $(filter %.lef,$(pnr_final_views_$(1)))" \
		-rd png=$$@ -rd width=1600 > $$@.log 2>&1 || { tail -n 20 $$@.log; exit 1; }

floorplan-$(1): $(PNR_DIR)/$(2)/1_floorplan.odb
place-$(1): $(PNR_DIR)/$(2)/2_place.rpt
cts-$(1): $(PNR_DIR)/$(2)/3_cts.odb
groute-$(1): $(PNR_DIR)/$(2)/4_groute.odb
route-$(1): $(PNR_DIR)/$(2)/final.odb
gds-$(1): $(PNR_DIR)/$(2)/final.gds
views-$(1): $(ABSTRACT_DIR)/$(2).lef $(foreach corner,ss tt ff,$(ABSTRACT_DIR)/$(2)_$(corner).lib)
final-$(1): gds-$(1) $(PNR_DIR)/$(2)/final.png $(if $(filter top,$(1)),,views-$(1))
pictures-$(1): $(PNR_DIR)/$(2)/1_floorplan.png $(PNR_DIR)/$(2)/2_place.png $(PNR_DIR)/$(2)/final.png $(PNR_DIR)/$(2)/spares.png

# views from placement, for the top's placement and the early checks
abstract-$(1): $(PLACED_ABSTRACT_DIR)/$(2).lef $(foreach corner,ss tt ff,$(PLACED_ABSTRACT_DIR)/$(2)_$(corner).lib)

check-floorplan-$(1): $(PNR_DIR)/$(2)/2_place.rpt
	python3 scripts/check_floorplan.py --level $(1) --floorplan $(PNR_DIR)/$(2)/1_floorplan.def \
		--placed $(PNR_DIR)/$(2)/2_place.def --settings flow/$(1)/setup.tcl $(if $(filter top,$(1)),--lef-dir $(PLACED_ABSTRACT_DIR))

.PHONY: floorplan-$(1) place-$(1) cts-$(1) groute-$(1) route-$(1) gds-$(1) views-$(1) final-$(1) abstract-$(1) pictures-$(1) check-floorplan-$(1)
endef

$(eval $(call pnr_level,slice,gsoa_slice))
$(eval $(call pnr_level,merge,gsoa_merge))
$(eval $(call pnr_level,top,gsoa))

pictures: pictures-slice pictures-merge pictures-top

# the check must refuse a partition and a top that break the floorplan targets
check-floorplan-bad:
	@mkdir -p $(PNR_DIR)
	@if python3 scripts/check_floorplan.py --level slice --floorplan tests/cases/floorplan_bad/slice.def \
		--placed tests/cases/floorplan_bad/slice.def --settings tests/cases/floorplan_bad/setup.tcl \
		> $(PNR_DIR)/check_floorplan_bad.log 2>&1; then \
		echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@for expected in $$(cat tests/cases/floorplan_bad/expected.txt); do \
		grep -q "FAIL $$expected" $(PNR_DIR)/check_floorplan_bad.log \
		|| { echo "check_floorplan missed $$expected"; cat $(PNR_DIR)/check_floorplan_bad.log; exit 1; }; done
	@if python3 scripts/check_floorplan.py --level top --floorplan tests/cases/floorplan_bad/top.def \
		--placed tests/cases/floorplan_bad/top.def --settings flow/top/setup.tcl --lef-dir tests/cases/floorplan_bad/lef \
		> $(PNR_DIR)/check_floorplan_bad_top.log 2>&1; then \
		echo "check_floorplan passed a bad top"; exit 1; fi
	@for expected in $$(cat tests/cases/floorplan_bad/top_expected.txt); do \
		grep -q "FAIL $$expected:" $(PNR_DIR)/check_floorplan_bad_top.log \
		|| { echo "check_floorplan missed $$expected at the top"; cat $(PNR_DIR)/check_floorplan_bad_top.log; exit 1; }; done
	@echo "check_floorplan refused the bad floorplans: $$(grep -c '^FAIL ' $(PNR_DIR)/check_floorplan_bad.log) and $$(grep -c '^FAIL ' $(PNR_DIR)/check_floorplan_bad_top.log) failures"

.PRECIOUS: $(PNR_DIR)/%.odb $(PNR_DIR)/%.def $(PNR_DIR)/%.rpt $(PNR_DIR)/%.stamp
.PHONY: pictures check-floorplan-bad pnr_always

# The top's feed points in its sign-off configurations follow the M9 straps of its floorplan.
TOP_CONFIGS = signoff/gsoa.toml signoff/gsoa_eco_a.toml signoff/gsoa_eco_b.toml
feed-points: $(PNR_DIR)/gsoa/1_floorplan.def
	python3 scripts/feed_points.py --def $< $(TOP_CONFIGS)

check-feed-points: $(PNR_DIR)/gsoa/1_floorplan.def
	python3 scripts/feed_points.py --check --def $< $(TOP_CONFIGS)

# the check must refuse feed points of another grid, and a layout without straps
check-bad-feed-points:
	@mkdir -p $(PNR_DIR)
	@if python3 scripts/feed_points.py --check --def tests/cases/feed_points_bad/grid.def tests/cases/feed_points_bad/stale.toml \
		> $(PNR_DIR)/feed_points_bad.log 2>&1; then cat $(PNR_DIR)/feed_points_bad.log; echo "feed_points passed stale feed points"; exit 1; fi
	@grep -q '^FAIL feed_points: other feed points' $(PNR_DIR)/feed_points_bad.log || { cat $(PNR_DIR)/feed_points_bad.log; exit 1; }
	@if python3 scripts/feed_points.py --check --def tests/cases/floorplan_bad/slice.def tests/cases/feed_points_bad/stale.toml \
		>> $(PNR_DIR)/feed_points_bad.log 2>&1; then cat $(PNR_DIR)/feed_points_bad.log; echo "feed_points passed a layout without straps"; exit 1; fi
	@grep '^FAIL' $(PNR_DIR)/feed_points_bad.log

.PHONY: feed-points check-feed-points check-bad-feed-points
