# hand-off constraints that stand alone, for every row of handoff_rows (revision:level:layout:run:views) and mode

# the folder is set here, because the rules below name it when make reads them
HANDOFF_DIR ?= build/handoff

HANDOFF_MODES = func shift
HANDOFF_CORNERS = SS TT FF
HANDOFF_JOBS ?= 4
HANDOFF_THREADS ?= 1
READBACK_DIR ?= $(CHECKS_DIR)/handoff_sdc
READBACK_TIMER = sta -no_init -no_splash -exit -threads $(HANDOFF_THREADS)

flow_level_gsoa_slice = slice
flow_level_gsoa_merge = merge
flow_level_gsoa = top
lower_SS = ss
lower_TT = tt
lower_FF = ff
upper_ss = SS
upper_tt = TT
upper_ff = FF

# fields of a row, by revision and level or by a path REVISION/LEVEL/...
handoff_row = $(subst :, ,$(filter $(1):$(2):%,$(handoff_rows)))
handoff_revision = $(word 1,$(subst /, ,$(1)))
handoff_level = $(word 2,$(subst /, ,$(1)))
handoff_field = $(word $(2),$(call handoff_row,$(call handoff_revision,$(1)),$(call handoff_level,$(1))))
# LEVEL_MODE_CORNER of a file name
handoff_words = $(subst _, ,$(notdir $(1)))
handoff_mode = $(word $(words $(wordlist 2,99,$(call handoff_words,$(1)))),$(call handoff_words,$(1)))
handoff_corner = $(lastword $(call handoff_words,$(1)))
readback_mode = $(word 1,$(subst _, ,$(notdir $(1))))
readback_corner = $(lastword $(subst _, ,$(notdir $(1))))
readback_folder = $(HANDOFF_DIR)/$(call handoff_revision,$(1))/$(call handoff_level,$(1))

handoff_sdc_files = $(foreach row,$(handoff_rows),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_DIR)/$(word 1,$(subst :, ,$(row)))/$(word 2,$(subst :, ,$(row)))/$(word 2,$(subst :, ,$(row)))_$(mode)_$(lower_$(corner)).sdc)))
handoff_readback_results = $(foreach row,$(handoff_rows),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(READBACK_DIR)/$(word 1,$(subst :, ,$(row)))/$(word 2,$(subst :, ,$(row)))/$(mode)_$(corner).txt)))

# a revision's partition views are its own where it changes the partition, and the base's elsewhere
handoff_partition_views = $(foreach partition,gsoa_slice gsoa_merge,\
	$(HANDOFF_DIR)/$(if $(call handoff_row,$(1),$(partition)),$(1),base)/$(partition)/$(partition)_$(2).lib)

# REVISION/LEVEL/LEVEL_MODE_CORNER.sdc, written from the final database as a layout step with that corner alone;
# the hand-off target has built that database, and writes the file anew each time
$(HANDOFF_DIR)/%.sdc: constraints/$$(call handoff_level,$$*).sdc constraints/ports.tcl flow/common/standalone_sdc.tcl
	@mkdir -p $(@D) $(READBACK_DIR)/$(dir $*)
	FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=$(flow_level_$(call handoff_level,$*)) FLOW_BUILD=$(call handoff_field,$*,3) \
	  FLOW_SDC=constraints/$(call handoff_level,$*).sdc FLOW_CORNER=$(call handoff_corner,$*) FLOW_ABSTRACTS=$(call handoff_field,$*,5) \
	  FLOW_PARASITICS=$(SIGNOFF_DIR)/$(call handoff_field,$*,4)/parasitics FLOW_MODE=$(call handoff_mode,$*) \
	  FLOW_SIGNOFF_SDC=$(SIGNOFF_DIR)/$(call handoff_field,$*,4)/timing/$(call handoff_mode,$*)/$(upper_$(call handoff_corner,$*))/effective.sdc \
	  FLOW_REVISION=$(call handoff_revision,$*) FLOW_THREADS=$(HANDOFF_THREADS) FLOW_STANDALONE_SDC=$@ \
	  $(PNR) flow/common/standalone_sdc.tcl > $(READBACK_DIR)/$*.log 2>&1 \
	  || { tail -n 20 $(READBACK_DIR)/$*.log; rm -f $@; exit 1; }
	@tail -n 1 $(READBACK_DIR)/$*.log

# REVISION/LEVEL/MODE_CORNER.txt: one line of figures from a fresh session with the hand-off views alone
define readback_command
	FLOW_HOME=$(FLOW_HOME) READBACK_TOP=$(2) READBACK_CORNER=$(3) READBACK_NETLIST=$(1)/final.v \
	  READBACK_SPEF=$(1)/$(3).spef READBACK_SDC=$(4) READBACK_VIEWS="$(5)" \
	  $(READBACK_TIMER) scripts/readback_sdc.tcl > $(6) 2>&1; status=$$?; \
	grep '^PASS\|^FAIL\|^NOTE\|^  ' $(6); \
	figures=""; for key in setup_wns_ps hold_wns_ps unconstrained_endpoints sdc_warnings; do \
	  value=$$(sed -n "s/^FIGURE $$key //p" $(6)); figures="$$figures $${value:--}"; done; \
	verdict=FAIL; grep -q '^PASSED' $(6) && [ $$status -eq 0 ] && verdict=pass
endef

$(READBACK_DIR)/%.txt: $$(call readback_folder,$$*)/$$(call handoff_level,$$*)_$$(call readback_mode,$$*)_$$(lower_$$(call readback_corner,$$*)).sdc \
		scripts/readback_sdc.tcl
	@mkdir -p $(@D)
	@$(call readback_command,$(call readback_folder,$*),$(call handoff_level,$*),$(call readback_corner,$*),$<,\
	  $(if $(filter gsoa,$(call handoff_level,$*)),$(call handoff_partition_views,$(call handoff_revision,$*),$(lower_$(call readback_corner,$*)))),\
	  $(@:.txt=.log)); \
	echo "$(call handoff_revision,$*) $(call handoff_level,$*) $(call readback_mode,$*) $(call readback_corner,$*)$$figures $$verdict" > $@; \
	[ $$verdict = pass ]

# every file written and read back, with a table of the figures; the target fails if any readback failed
handoff-sdc:
	rm -f $(handoff_sdc_files) $(handoff_readback_results)
	@mkdir -p $(READBACK_DIR)
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) $(handoff_readback_results) || status=1; \
	{ echo "revision level mode corner setup_ps hold_ps unconstrained sdc_warnings readback"; \
	  for result in $(handoff_readback_results); do cat $$result 2> /dev/null || echo "$$result - - - - missing"; done; \
	} > $(READBACK_DIR)/figures.raw; \
	column -t $(READBACK_DIR)/figures.raw | tee $(READBACK_DIR)/figures.txt; \
	if grep -q 'FAIL$$\|missing$$' $(READBACK_DIR)/figures.raw; then status=1; fi; \
	python3 scripts/handoff_against_signoff.py $(READBACK_DIR)/figures.raw $(SIGNOFF_DIR) $(handoff_rows) \
	  | tee $(READBACK_DIR)/against_signoff.txt; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	exit $$status

# the readback must refuse a file with a foreign command, a missing object and an unconstrained endpoint,
# and a hand-off folder without its parasitics
BAD_READBACK = tests/cases/handoff_sdc_bad
check-handoff-sdc-bad-run:
	@mkdir -p $(CHECKS_DIR)/bad
	@$(call readback_command,$(BAD_READBACK),handoff_bad,$(BAD_READBACK_CORNER),$(BAD_READBACK)/handoff_bad.sdc,,$(CHECKS_DIR)/bad/$(BAD_READBACK_LOG)); \
	[ $$verdict = pass ]

check-bad-handoff-sdc:
	@mkdir -p $(CHECKS_DIR)/bad
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-handoff-sdc-bad-run BAD_READBACK_CORNER=SS \
		BAD_READBACK_LOG=handoff_sdc.log > $(CHECKS_DIR)/bad/handoff_sdc_run.log 2>&1; then \
		cat $(CHECKS_DIR)/bad/handoff_sdc.log; echo "readback_sdc passed a bad file"; exit 1; fi
	@for expected in '^FAIL plain:' '^FAIL sdc:' '^FAIL constrained:' "pin 'third/CLK' not found" "'BUFx4_ASAP7_75t_Q' not found"; do \
		grep -q "$$expected" $(CHECKS_DIR)/bad/handoff_sdc.log \
		|| { cat $(CHECKS_DIR)/bad/handoff_sdc.log; echo "readback_sdc missed $$expected"; exit 1; }; done
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-handoff-sdc-bad-run BAD_READBACK_CORNER=FF \
		BAD_READBACK_LOG=handoff_sdc_missing.log > $(CHECKS_DIR)/bad/handoff_sdc_run.log 2>&1; then \
		cat $(CHECKS_DIR)/bad/handoff_sdc_missing.log; echo "readback_sdc passed without parasitics"; exit 1; fi
	@grep -q '^FAIL run' $(CHECKS_DIR)/bad/handoff_sdc_missing.log \
		|| { cat $(CHECKS_DIR)/bad/handoff_sdc_missing.log; echo "readback_sdc failed for another reason"; exit 1; }
	@grep -h '^FAIL' $(CHECKS_DIR)/bad/handoff_sdc.log $(CHECKS_DIR)/bad/handoff_sdc_missing.log

# the comparison must refuse a readback that is easier than sign-off and one without a sign-off figure
BAD_AGAINST_SIGNOFF = tests/cases/handoff_against_signoff_bad
check-bad-handoff-against-signoff:
	@mkdir -p $(CHECKS_DIR)/bad
	@if python3 scripts/handoff_against_signoff.py $(BAD_AGAINST_SIGNOFF)/figures.raw $(BAD_AGAINST_SIGNOFF) \
		base:gsoa_slice:-:bad_run:- eco_b:gsoa_slice:-:missing_run:- > $(CHECKS_DIR)/bad/against_signoff.log 2>&1; then \
		cat $(CHECKS_DIR)/bad/against_signoff.log; echo "handoff_against_signoff passed a bad readback"; exit 1; fi
	@for expected in '^FAIL base gsoa_slice func SS: setup reads' '^FAIL base gsoa_slice func FF: hold reads' \
		'^FAIL eco_b gsoa_slice func SS: .*No such file'; do \
		grep -q "$$expected" $(CHECKS_DIR)/bad/against_signoff.log \
		|| { cat $(CHECKS_DIR)/bad/against_signoff.log; echo "handoff_against_signoff missed $$expected"; exit 1; }; done
	@if grep -q '^FAIL base gsoa_slice shift' $(CHECKS_DIR)/bad/against_signoff.log; then \
		cat $(CHECKS_DIR)/bad/against_signoff.log; echo "handoff_against_signoff failed a readback equal to sign-off"; exit 1; fi
	@grep '^FAIL' $(CHECKS_DIR)/bad/against_signoff.log

.PHONY: handoff-sdc check-handoff-sdc-bad-run check-bad-handoff-sdc check-bad-handoff-against-signoff
