# the project's own checks outside the tool layer, and the comparison of the partitions' views with flat timing

CHECKS_DIR ?= build/checks
LEVELS_DEF_STAGE ?= final

# cells, threshold flavours and utilization of every routed level, and of the whole assembler
check-levels:
	@mkdir -p $(CHECKS_DIR)/levels
	python3 scripts/check_levels.py $(foreach level,gsoa_slice gsoa_merge gsoa,--level $(level)=$(PNR_DIR)/$(level)/$(LEVELS_DEF_STAGE).def) \
		--lef $(PNR_DIR)/abstracts/gsoa_slice.lef --lef $(PNR_DIR)/abstracts/gsoa_merge.lef | tee $(CHECKS_DIR)/levels/levels.log; \
		exit $${PIPESTATUS[0]}

# the check must refuse a partition and an assembler with too many SLVT cells
check-bad-levels:
	@mkdir -p $(CHECKS_DIR)/bad
	@if python3 scripts/check_levels.py --level levels_part=tests/cases/checks_bad/levels_part.def \
		--level levels_top=tests/cases/checks_bad/levels_top.def --lef tests/cases/checks_bad/levels_part.lef \
		> $(CHECKS_DIR)/bad/levels.log 2>&1; then cat $(CHECKS_DIR)/bad/levels.log; echo "check_levels passed too many SLVT cells"; exit 1; fi
	@for expected in slvt/levels_part slvt/total; do grep -q "^FAIL $$expected:" $(CHECKS_DIR)/bad/levels.log \
		|| { cat $(CHECKS_DIR)/bad/levels.log; echo "check_levels missed $$expected"; exit 1; }; done
	@grep '^FAIL' $(CHECKS_DIR)/bad/levels.log

.PHONY: check-levels check-bad-levels

# Spare cells of every level: inputs on spare ties, outputs free, and near each late change of release 1.0 twice
# the cells that it would take from the spares, as the specification derives them
SPARE_RADIUS = 30
spares_near_slice = --near eco_b:u_intake.ring_room,u_intake.ring_free,$(subst $() ,$(comma),$(foreach bit,163 165 166 167 168 169 170 171 172 173 174 175,u_intake.buffer_head[$(bit)]))
spares_need_slice = --need eco_b:INVx1=18,AOI21x1=6,AOI22x1=4,NAND2x1=2,NAND3x1=4,NOR2x1=2,OAI21x1=6,OAI22x1=6
spares_near_merge = --near eco_a:u_output.setup_valid,u_output.so_valid,setup_ready,so_ready
spares_need_merge = --need eco_a:INVx1=16,NAND2x1=4,NOR2x1=10,OAI21x1=10,BUFx2=18,HB2xp67=4
check-spares:
	@mkdir -p $(CHECKS_DIR)/spares
	@status=0; for level in slice:gsoa_slice merge:gsoa_merge top:gsoa; do \
	  IFS=: read name design <<< "$$level"; \
	  case $$name in \
	    slice) options='$(spares_near_slice) $(spares_need_slice)';; \
	    merge) options='$(spares_near_merge) $(spares_need_merge)';; \
	    *) options=;; \
	  esac; \
	  python3 scripts/check_spares.py --def $(PNR_DIR)/$$design/$(LEVELS_DEF_STAGE).def --level $$name --radius $(SPARE_RADIUS) $$options \
	    > $(CHECKS_DIR)/spares/$$name.log 2>&1 || status=1; \
	  grep -v '^PASS pool' $(CHECKS_DIR)/spares/$$name.log; \
	done; exit $$status

# the check must refuse spares wired into the logic, loaded spare outputs and a pool too small
check-bad-spares:
	@mkdir -p $(CHECKS_DIR)/bad
	@if python3 scripts/check_spares.py --def tests/cases/checks_bad/spares_bad.def --level spares_bad \
		--lef tests/cases/checks_bad/spares_bad.lef --near eco:u_logic.state --need eco:INVx1=2,NAND2x1=1 \
		> $(CHECKS_DIR)/bad/spares.log 2>&1; then cat $(CHECKS_DIR)/bad/spares.log; echo "check_spares passed bad spares"; exit 1; fi
	@for expected in inputs outputs ties pool; do grep -q "^FAIL $$expected/spares_bad:" $(CHECKS_DIR)/bad/spares.log \
		|| { cat $(CHECKS_DIR)/bad/spares.log; echo "check_spares missed $$expected"; exit 1; }; done
	@grep '^FAIL' $(CHECKS_DIR)/bad/spares.log

.PHONY: check-spares check-bad-spares

# the partitions' views against flat timing at the top, path by path through each group of partition pins,
# on the sign-off runs' netlists and parasitics (as the flat timing check) and the views in VIEWS_DIR
VIEWS_DIR ?= $(PNR_DIR)/abstracts
COMPARE_DIR ?= $(CHECKS_DIR)/views
COMPARE_CORNERS = SS FF
compare_inputs = FLOW_HOME=$(FLOW_HOME) COMPARE_CORNER=$(1) COMPARE_TOP=gsoa COMPARE_SDC=constraints/gsoa.sdc COMPARE_RESULTS=$(COMPARE_DIR)
compare_view_inputs = COMPARE_NETLISTS="$(call flat_netlist,gsoa)" COMPARE_SPEFS="- $(call flat_spef,gsoa,$(1))" \
	COMPARE_VIEWS="$(foreach design,gsoa_slice gsoa_merge,$(VIEWS_DIR)/$(design)_$(shell echo $(1) | tr A-Z a-z).lib)"
compare_flat_inputs = COMPARE_NETLISTS="$(call flat_netlist,gsoa) $(call flat_netlist,gsoa_slice) $(call flat_netlist,gsoa_merge)" \
	COMPARE_SPEFS="$(foreach index,0 1 2 3,u_slice$(index) $(call flat_spef,gsoa_slice,$(1))) u_merge $(call flat_spef,gsoa_merge,$(1)) - $(call flat_spef,gsoa,$(1))"

# side, corner
define compare_side
	$(call compare_inputs,$(2)) $(call compare_$(1)_inputs,$(2)) COMPARE_SIDE=$(1) \
		$(FLAT_TIMER) scripts/compare_views.tcl > $(COMPARE_DIR)/$(1)_$(2).log 2>&1 \
		|| { tail -n 20 $(COMPARE_DIR)/$(1)_$(2).log; exit 1; }
	@grep -q '^wrote' $(COMPARE_DIR)/$(1)_$(2).log || { tail -n 20 $(COMPARE_DIR)/$(1)_$(2).log; exit 1; }

endef

compare-views:
	@mkdir -p $(COMPARE_DIR)
	rm -f $(COMPARE_DIR)/*.txt
	$(foreach corner,$(COMPARE_CORNERS),$(call compare_side,view,$(corner))$(call compare_side,flat,$(corner)))
	COMPARE_SIDE=table COMPARE_CORNERS="$(COMPARE_CORNERS)" COMPARE_RESULTS=$(COMPARE_DIR) COMPARE_OUTPUT=$(COMPARE_DIR)/compare_views.txt \
		$(FLAT_TIMER) scripts/compare_views.tcl > $(COMPARE_DIR)/table.log 2>&1 || { cat $(COMPARE_DIR)/table.log; exit 1; }
	cat $(COMPARE_DIR)/compare_views.txt

.PHONY: compare-views

# the merge's first global route, as the flow's global route stage starts it, and maps of its congestion
CONGESTION_DIR ?= $(CHECKS_DIR)/congestion
congestion-map-merge:
	@test -f $(PNR_DIR)/gsoa_merge/3_cts.odb || { echo "no $(PNR_DIR)/gsoa_merge/3_cts.odb, run cts-merge first"; exit 1; }
	@mkdir -p $(CONGESTION_DIR)
	$(call pnr_env,merge) FLOW_CORNERS="ss ff" FLOW_ABSTRACTS=$(ABSTRACT_DIR) PROBE_DIR=$(CONGESTION_DIR)/merge \
		$(PNR) scripts/global_route_probe.tcl > $(CONGESTION_DIR)/merge_probe.log 2>&1; routed=$$?; \
	python3 scripts/congestion_map.py --guide $(CONGESTION_DIR)/merge/route.guide --def $(CONGESTION_DIR)/merge/route.def \
		--lef $(ASAP7_PLATFORM)/lef/fakeregfile_128x64.lef --title gsoa_merge --png $(CONGESTION_DIR)/merge_congestion.png \
		> $(CONGESTION_DIR)/merge_summary.txt || { tail -n 20 $(CONGESTION_DIR)/merge_probe.log; exit 1; }; \
	cat $(CONGESTION_DIR)/merge_summary.txt; \
	if [ $$routed -ne 0 ]; then tail -n 20 $(CONGESTION_DIR)/merge_probe.log; echo "the global route failed, the map shows its guides"; exit 1; fi

.PHONY: congestion-map-merge
