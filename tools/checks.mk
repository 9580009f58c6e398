# the project's own checks that need the simulator or the layout tool

CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 2
# final or 2_place
CHECK_STAGE ?= final
CHECK_MODELS = $(CHECKS_DIR)/models/cells.v
MACRO_MODELS = rtl/models/fakeregfile_128x64.v rtl/models/fakeregfile_32x46.v
GATE_SIM = $(POPPY) sim -nospecify --threads $(CHECK_THREADS)
check_netlist = $(PNR_DIR)/$(1)/$(CHECK_STAGE).v

$(CHECK_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py --kit $(ASAP7_DIR)/verilog/stdcell --out $@

# scan shift through every chain; the top runs with its partitions' netlists and chains
scan_top_slice = gsoa_slice
scan_top_merge = gsoa_merge
scan_top_top = gsoa
scan_netlists_slice = $(call check_netlist,gsoa_slice)
scan_netlists_merge = $(call check_netlist,gsoa_merge)
scan_netlists_top = $(call check_netlist,gsoa) $(call check_netlist,gsoa_slice) $(call check_netlist,gsoa_merge)
scan_chains_slice = --chains $(PNR_DIR)/gsoa_slice/scan_chains.txt
scan_chains_merge = --chains $(PNR_DIR)/gsoa_merge/scan_chains.txt
scan_chains_top = --chains $(PNR_DIR)/gsoa/scan_chains.txt \
	$(foreach part,u_slice0:0 u_slice1:6 u_slice2:12 u_slice3:18,--part $(part):$(PNR_DIR)/gsoa_slice/scan_chains.txt) \
	--part u_merge:24:$(PNR_DIR)/gsoa_merge/scan_chains.txt
scan_chains_bad = --chains tests/cases/checks_bad/scan_bad_chains.txt
scan_top_bad = scan_bad
scan_netlists_bad = tests/cases/checks_bad/scan_bad.v

# runs the scan check of one level into a folder: level, folder
define scan_check
	@mkdir -p $(2)
	python3 scripts/scan_shift.py bench --top $(scan_top_$(1)) $(addprefix --netlist ,$(scan_netlists_$(1))) $(scan_chains_$(1)) \
		--bench $(2)/scan_tb.sv --expect $(2)/expect.json > $(2)/check.log 2>&1 || { cat $(2)/check.log; exit 1; }
	$(GATE_SIM) --top scan_tb $(CHECK_MODELS) $(MACRO_MODELS) $(scan_netlists_$(1)) $(2)/scan_tb.sv > $(2)/sim.log 2>&1 \
		|| { status=$$?; tail -n 20 $(2)/sim.log; echo "FAIL simulation: exit $$status"; exit 1; }
	python3 scripts/scan_shift.py judge --expect $(2)/expect.json --log $(2)/sim.log > $(2)/judge.log 2>&1; \
		status=$$?; grep -v '^PASS chain' $(2)/judge.log; exit $$status
endef

check-scan-slice check-scan-merge check-scan-top: check-scan-%: $(CHECK_MODELS)
	$(call scan_check,$*,$(CHECKS_DIR)/scan/$*)

check-scan: check-scan-slice check-scan-merge check-scan-top

# the check must refuse a broken, a mis-ordered and a mixed chain, a flop left off and a synchronizer on a chain
check-bad-scan: $(CHECK_MODELS)
	@mkdir -p $(CHECKS_DIR)/bad
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan-bad-run > $(CHECKS_DIR)/bad/scan.log 2>&1; then \
		cat $(CHECKS_DIR)/bad/scan.log; echo "scan_shift passed bad chains"; exit 1; fi
	@for expected in $$(cat tests/cases/checks_bad/scan_expected.txt); do \
		grep -q "^FAIL $$expected:" $(CHECKS_DIR)/bad/scan.log \
		|| { cat $(CHECKS_DIR)/bad/scan.log; echo "scan_shift missed $$expected"; exit 1; }; done
	@grep '^FAIL' $(CHECKS_DIR)/bad/scan.log

check-scan-bad-run:
	$(call scan_check,bad,$(CHECKS_DIR)/scan/bad)

# no control output unknown after reset, from unknown registers
reset_x_files_rtl = $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(MACRO_MODELS) $(call design_files,gsoa)
reset_x_files_netlist = -nospecify -D NETLIST $(CHECK_MODELS) $(MACRO_MODELS) \
	$(call check_netlist,gsoa) $(call check_netlist,gsoa_slice) $(call check_netlist,gsoa_merge)
reset_x_files_bad = $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(MACRO_MODELS) \
	$(filter-out rtl/gsoa_merge%,$(call design_files,gsoa)) tests/cases/checks_bad/merge_unreset.sv
reset_x_files_torn = $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(MACRO_MODELS) \
	$(filter-out rtl/gsoa_ahb_slave.sv,$(call design_files,gsoa)) tests/cases/checks_bad/ahb_slave_torn.sv

check-reset-x-rtl check-reset-x-netlist check-reset-x-bad-run check-reset-x-torn-run: check-reset-x-%: $(CHECK_MODELS)
	@mkdir -p $(CHECKS_DIR)/reset_x
	$(POPPY) sim --threads $(CHECK_THREADS) --top reset_x_tb $(reset_x_files_$(patsubst %-run,%,$*)) tests/reset_x_tb.sv tests/reset_x_edge.c \
		> $(CHECKS_DIR)/reset_x/$*.log 2>&1; status=$$?; \
		grep -m 20 '^ERROR\|^RESET X' $(CHECKS_DIR)/reset_x/$*.log; \
		grep -q '^RESET X PASS' $(CHECKS_DIR)/reset_x/$*.log && [ $$status -eq 0 ] \
		|| { tail -n 5 $(CHECKS_DIR)/reset_x/$*.log; echo "FAIL reset_x: exit $$status"; exit 1; }

check-reset-x: check-reset-x-rtl check-reset-x-netlist

# the check must refuse a merge whose setup valid has no reset
check-bad-reset-x:
	@mkdir -p $(CHECKS_DIR)/bad
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-reset-x-bad-run > $(CHECKS_DIR)/bad/reset_x.log 2>&1; then \
		cat $(CHECKS_DIR)/bad/reset_x.log; echo "the reset bench passed an unreset valid"; exit 1; fi
	@grep -m 3 '^ERROR\|^RESET X FAIL' $(CHECKS_DIR)/bad/reset_x.log
	@grep -q 'u_merge.setup_valid is x' $(CHECKS_DIR)/bad/reset_x.log || { echo "the reset bench failed for another reason"; exit 1; }

# the check must refuse a slave whose bridge request and held bus are loaded from a register that hresetn clears
check-bad-reset-x-torn:
	@mkdir -p $(CHECKS_DIR)/bad
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-reset-x-torn-run > $(CHECKS_DIR)/bad/reset_x_torn.log 2>&1; then \
		cat $(CHECKS_DIR)/bad/reset_x_torn.log; echo "the reset bench passed a torn access"; exit 1; fi
	@grep -m 3 '^ERROR\|^RESET X FAIL' $(CHECKS_DIR)/bad/reset_x_torn.log
	@grep -q 'the request to the core is x' $(CHECKS_DIR)/bad/reset_x_torn.log || { echo "the reset bench failed for another reason"; exit 1; }

# the fabric reset at the AHB-Lite port, on the RTL and on a core half that ignores hresetn
ahb_reset_files = $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(MACRO_MODELS) $(call design_files,gsoa)
ahb_reset_files_no_veto = $(filter-out rtl/gsoa_bridge_core.sv,$(ahb_reset_files)) tests/cases/checks_bad/bridge_core_no_veto.sv

# files, log name
define ahb_reset_check
	@mkdir -p $(CHECKS_DIR)/ahb_reset
	$(POPPY) sim --threads $(CHECK_THREADS) --top ahb_reset_tb $(1) tests/ahb_reset_tb.sv \
		> $(CHECKS_DIR)/ahb_reset/$(2).log 2>&1; status=$$?; \
		grep '^CASE\|^AHB RESET' $(CHECKS_DIR)/ahb_reset/$(2).log; grep -m 20 '^ERROR' $(CHECKS_DIR)/ahb_reset/$(2).log; \
		[ "$$(tail -n 1 $(CHECKS_DIR)/ahb_reset/$(2).log)" = "AHB RESET PASS" ] && [ $$status -eq 0 ] \
		|| { tail -n 3 $(CHECKS_DIR)/ahb_reset/$(2).log; echo "FAIL ahb_reset: exit $$status"; exit 1; }
endef

check-ahb-reset:
	$(call ahb_reset_check,$(ahb_reset_files),rtl)

check-ahb-reset-no-veto-run:
	$(call ahb_reset_check,$(ahb_reset_files_no_veto),no_veto)

# the check must refuse a core half that executes a request whose hresetn fell before its first clk edge
check-bad-ahb-reset:
	@mkdir -p $(CHECKS_DIR)/bad
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-ahb-reset-no-veto-run > $(CHECKS_DIR)/bad/ahb_reset.log 2>&1; then \
		cat $(CHECKS_DIR)/bad/ahb_reset.log; echo "the AHB reset bench passed a core half that ignores hresetn"; exit 1; fi
	@grep -m 3 '^ERROR\|^AHB RESET FAIL' $(CHECKS_DIR)/bad/ahb_reset.log
	@grep -q '^ERROR \(back_to_back\|single_write\)[a-z_]* point [0-9]* .*: the write was executed although hresetn fell' \
		$(CHECKS_DIR)/ahb_reset/no_veto.log || { echo "the AHB reset bench failed for another reason"; exit 1; }

.PHONY: check-ahb-reset check-ahb-reset-no-veto-run check-bad-ahb-reset

# the merge's input buffers and tag check, driven at the merge's own ports
merge_input_files = $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v rtl/models/fakeregfile_128x64.v \
	$(call design_files,gsoa_merge)
merge_input_files_rtl = $(merge_input_files)
merge_input_files_hold-none = $(filter-out rtl/gsoa_merge_input.sv,$(merge_input_files)) tests/cases/checks_bad/merge_input_hold_none.sv
merge_input_files_hold-joined = $(filter-out rtl/gsoa_merge_input.sv,$(merge_input_files)) tests/cases/checks_bad/merge_input_hold_joined.sv
merge_input_files_no-pop = $(filter-out rtl/gsoa_merge_input.sv,$(merge_input_files)) tests/cases/checks_bad/merge_input_no_pop.sv
merge_input_files_no-pop-joined = $(filter-out rtl/gsoa_merge_input.sv,$(merge_input_files)) \
	tests/cases/checks_bad/merge_input_no_pop_joined.sv
merge_input_files_behind-wrong = $(filter-out rtl/gsoa_merge_selector.sv,$(merge_input_files)) \
	tests/cases/checks_bad/merge_selector_behind_wrong.sv

# files, log name
define merge_input_check
	@mkdir -p $(CHECKS_DIR)/merge_input
	$(POPPY) sim --threads $(CHECK_THREADS) --top merge_input_tb $(1) tests/merge_input_tb.sv \
		> $(CHECKS_DIR)/merge_input/$(2).log 2>&1; status=$$?; \
		grep '^CASE\|^ERROR\|^MERGE INPUT' $(CHECKS_DIR)/merge_input/$(2).log; \
		grep -q '^MERGE INPUT PASS' $(CHECKS_DIR)/merge_input/$(2).log && [ $$status -eq 0 ] \
		|| { tail -n 5 $(CHECKS_DIR)/merge_input/$(2).log; echo "FAIL merge_input: exit $$status"; exit 1; }
endef

check-merge-input:
	$(call merge_input_check,$(merge_input_files_rtl),rtl)

check-merge-input-hold-none-run check-merge-input-hold-joined-run check-merge-input-no-pop-run \
check-merge-input-no-pop-joined-run check-merge-input-behind-wrong-run: check-merge-input-%-run:
	$(call merge_input_check,$(merge_input_files_$*),$*)

# the failure that each mutant must give
merge_input_reason_hold-none = ^ERROR idle_full slice 3 head [01]: slice 3 took a triangle into a full buffer
merge_input_reason_hold-joined = ^ERROR join_full slice 1 head [01]: slice 1 took a triangle into a full buffer
merge_input_reason_no-pop = ^ERROR marker_switch [a-z ]* slice [0-3] head [01] same slice: triangle [0-9]* reached setup after [0-9]* idle cycles
merge_input_reason_no-pop-joined = ^ERROR join_at_switch slice [0-3] head [01]: triangle [0-9]* reached setup after 1 idle cycles with the ports ready, 0 allowed
merge_input_reason_behind-wrong = ^ERROR behind_wrong slice 3 slot 0 [a-z ]*: not stopped at the retire of the invocation ahead

define merge_input_bad
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-merge-input-$(1)-run > $(CHECKS_DIR)/bad/merge_input_$(1).log 2>&1; then \
		cat $(CHECKS_DIR)/bad/merge_input_$(1).log; echo "the merge input bench passed the mutant $(1)"; exit 1; fi
	@grep -m 3 '^ERROR\|^MERGE INPUT FAIL' $(CHECKS_DIR)/bad/merge_input_$(1).log
	@grep -q '$(merge_input_reason_$(1))' $(CHECKS_DIR)/bad/merge_input_$(1).log \
		|| { echo "the merge input bench failed the mutant $(1) for another reason"; exit 1; }
endef

# the check must refuse a full buffer that raises its ready on an idle bus (slice 3) or after a join (slice 1),
# a buffer that leaves a gap after the next invocation's first triangle because it never counts on its head
# marker's pop, one that forgets that pop only when a marker joins its tail, and a tag check behind a marker
# that misses slice 3's slot 0
check-bad-merge-input:
	@mkdir -p $(CHECKS_DIR)/bad
	$(call merge_input_bad,hold-none)
	$(call merge_input_bad,hold-joined)
	$(call merge_input_bad,no-pop)
	$(call merge_input_bad,no-pop-joined)
	$(call merge_input_bad,behind-wrong)

.PHONY: check-merge-input check-merge-input-hold-none-run check-merge-input-hold-joined-run \
	check-merge-input-no-pop-run check-merge-input-no-pop-joined-run check-merge-input-behind-wrong-run \
	check-bad-merge-input

# the slice's triangle queue alone, at depths 4 and 2
slice_queue_files = $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v rtl/gsoa_clock_gate.sv
slice_queue_files_rtl = $(slice_queue_files) rtl/gsoa_slice_queue.sv
slice_queue_files_no-fold = $(slice_queue_files) tests/cases/checks_bad/slice_queue_no_fold.sv
slice_queue_files_no-trailing = $(slice_queue_files) tests/cases/checks_bad/slice_queue_no_trailing.sv

# files, log name
define slice_queue_check
	@mkdir -p $(CHECKS_DIR)/slice_queue
	$(POPPY) sim --threads $(CHECK_THREADS) --top slice_queue_tb $(1) tests/slice_queue_tb.sv \
		> $(CHECKS_DIR)/slice_queue/$(2).log 2>&1; status=$$?; \
		grep '^CASE\|^ERROR\|^NOTE\|^SLICE QUEUE' $(CHECKS_DIR)/slice_queue/$(2).log; \
		grep -q '^SLICE QUEUE PASS' $(CHECKS_DIR)/slice_queue/$(2).log && [ $$status -eq 0 ] \
		|| { tail -n 5 $(CHECKS_DIR)/slice_queue/$(2).log; echo "FAIL slice_queue: exit $$status"; exit 1; }
endef

check-slice-queue:
	$(call slice_queue_check,$(slice_queue_files_rtl),rtl)

check-slice-queue-no-fold-run check-slice-queue-no-trailing-run: check-slice-queue-%-run:
	$(call slice_queue_check,$(slice_queue_files_$*),$*)

# the failure that each faulty copy must give, and a case that it must still pass
slice_queue_reason_no-fold = ^ERROR close_three depth 4: entries left as 'T1 T2 T3 M1', expected 'T1 T2 T3L'
slice_queue_passes_no-fold = ^CASE close_leaving depth 4: pass
slice_queue_reason_no-trailing = ^ERROR trailing_empty depth 4: entries left as 'T1L M2 T2 T3L M4', expected 'T1L+2 T2 T3L+4'
slice_queue_passes_no-trailing = ^CASE close_three depth 4: pass

define slice_queue_bad
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-slice-queue-$(1)-run > $(CHECKS_DIR)/bad/slice_queue_$(1).log 2>&1; then \
		cat $(CHECKS_DIR)/bad/slice_queue_$(1).log; echo "the slice queue bench passed the faulty copy $(1)"; exit 1; fi
	@grep -m 3 '^ERROR\|^SLICE QUEUE FAIL' $(CHECKS_DIR)/bad/slice_queue_$(1).log
	@grep -q "$(slice_queue_reason_$(1))" $(CHECKS_DIR)/bad/slice_queue_$(1).log \
		|| { echo "the slice queue bench failed the faulty copy $(1) for another reason"; exit 1; }
	@grep -q "$(slice_queue_passes_$(1))" $(CHECKS_DIR)/bad/slice_queue_$(1).log \
		|| { echo "the slice queue bench failed the faulty copy $(1) in a case that its fault does not touch"; exit 1; }
endef

# the check must refuse a queue that queues every marker, and one that folds a close marker but never takes a
# trailing marker
check-bad-slice-queue:
	@mkdir -p $(CHECKS_DIR)/bad
	$(call slice_queue_bad,no-fold)
	$(call slice_queue_bad,no-trailing)

.PHONY: check-slice-queue check-slice-queue-no-fold-run check-slice-queue-no-trailing-run check-bad-slice-queue

# flat timing across the hierarchy, on the netlists and parasitics that sign-off wrote for each level
# (an ECO revision names its own sign-off runs of the levels that it changes)
FLAT_SIGNOFF_DIR ?= build/signoff
FLAT_RUN_gsoa ?= gsoa
FLAT_RUN_gsoa_slice ?= gsoa_slice
FLAT_RUN_gsoa_merge ?= gsoa_merge
FLAT_TIMER = $(LAYPNR) -exit -no_init -no_splash -threads $(CHECK_THREADS)
flat_netlist = $(FLAT_SIGNOFF_DIR)/$(FLAT_RUN_$(1))/layout/final.v
flat_spef = $(FLAT_SIGNOFF_DIR)/$(FLAT_RUN_$(1))/parasitics/$(2).spef
flat_inputs_top = FLAT_TOP=gsoa FLAT_SDC=constraints/gsoa.sdc \
	FLAT_NETLISTS="$(call flat_netlist,gsoa) $(call flat_netlist,gsoa_slice) $(call flat_netlist,gsoa_merge)" \
	FLAT_SPEFS="$(foreach index,0 1 2 3,u_slice$(index) $(call flat_spef,gsoa_slice,$(1))) u_merge $(call flat_spef,gsoa_merge,$(1)) - $(call flat_spef,gsoa,$(1))"
flat_inputs_bad = FLAT_TOP=flat_bad FLAT_SDC=tests/cases/checks_bad/flat_bad.sdc FLAT_NETLISTS=tests/cases/checks_bad/flat_bad.v \
	FLAT_SPEFS="- tests/cases/checks_bad/flat_bad.spef"
flat_inputs_missing = FLAT_TOP=flat_bad FLAT_SDC=tests/cases/checks_bad/flat_bad.sdc FLAT_NETLISTS=tests/cases/checks_bad/flat_bad.v \
	FLAT_SPEFS="- tests/cases/checks_bad/flat_missing.spef"

# design, mode, corner: the mode's SDC at the slow or fast corner
define flat_check
	@mkdir -p $(CHECKS_DIR)/flat
	FLOW_HOME=$(FLOW_HOME) FLAT_MODE=$(2) FLAT_CORNER=$(3) $(call flat_inputs_$(1),$(3)) $(FLAT_TIMER) scripts/flat_timing.tcl \
		> $(CHECKS_DIR)/flat/$(1)_$(2)_$(3).log 2>&1; status=$$?; \
		grep '^PASS\|^FAIL\|^INFO\|^NOTE\|^FIGURE\|^FAILED\|^PASSED' $(CHECKS_DIR)/flat/$(1)_$(2)_$(3).log; \
		grep -q '^PASSED' $(CHECKS_DIR)/flat/$(1)_$(2)_$(3).log && [ $$status -eq 0 ]
endef

define flat_target
check-flat-timing-$(1)-$(2):
	$$(call flat_check,top,$(1),$(shell echo $(2) | tr a-z A-Z))
.PHONY: check-flat-timing-$(1)-$(2)
endef
$(foreach mode,func shift,$(foreach corner,ss ff,$(eval $(call flat_target,$(mode),$(corner)))))

check-flat-timing: check-flat-timing-func-ss check-flat-timing-func-ff check-flat-timing-shift-ss check-flat-timing-shift-ff

check-flat-bad-run:
	$(call flat_check,bad,func,SS)

check-flat-missing-run:
	$(call flat_check,missing,func,SS)

# the check must refuse negative slack, a net without parasitics and a missing parasitics file
check-bad-flat-timing:
	@mkdir -p $(CHECKS_DIR)/bad
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-flat-bad-run > $(CHECKS_DIR)/bad/flat_timing.log 2>&1; then \
		cat $(CHECKS_DIR)/bad/flat_timing.log; echo "flat_timing passed negative slack"; exit 1; fi
	@for expected in parasitics setup hold; do grep -q "^FAIL $$expected:" $(CHECKS_DIR)/bad/flat_timing.log \
		|| { cat $(CHECKS_DIR)/bad/flat_timing.log; echo "flat_timing missed $$expected"; exit 1; }; done
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-flat-missing-run > $(CHECKS_DIR)/bad/flat_timing_missing.log 2>&1; then \
		cat $(CHECKS_DIR)/bad/flat_timing_missing.log; echo "flat_timing passed without parasitics"; exit 1; fi
	@grep -q '^FAIL run' $(CHECKS_DIR)/bad/flat_timing_missing.log || { cat $(CHECKS_DIR)/bad/flat_timing_missing.log; echo "flat_timing failed for another reason"; exit 1; }
	@grep -h '^FAIL' $(CHECKS_DIR)/bad/flat_timing.log $(CHECKS_DIR)/bad/flat_timing_missing.log

.PHONY: check-flat-timing check-flat-bad-run check-flat-missing-run check-bad-flat-timing

.PHONY: check-scan check-scan-slice check-scan-merge check-scan-top check-bad-scan check-scan-bad-run \
	check-reset-x check-reset-x-rtl check-reset-x-netlist check-bad-reset-x check-reset-x-bad-run \
	check-bad-reset-x-torn check-reset-x-torn-run

# flat timing of an ECO revision, on its own sign-off runs of the changed partition and the top
eco-flat-timing-%:
	$(MAKE) -k -f $(firstword $(MAKEFILE_LIST)) check-flat-timing CHECKS_DIR=$(CHECKS_DIR)/$* FLAT_RUN_gsoa=gsoa_$* \
		FLAT_RUN_gsoa_$(eco_level_$*)=gsoa_$(eco_level_$*)_$*
