GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYPNR ?= laypnr
POPPY ?= poppy
# layouts repeat exactly only at one thread count, and the recorded runs used this one
TOOL_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
SYNTH_DIR ?= build/synth
EQCHECK_DIR ?= build/eqcheck
EQCHECK_SYNTH_DIR ?= $(SYNTH_DIR)

# slow corner of the kit; SLVT is priced at its full leakage, so it goes only where a path needs it
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
ASAP7_NLDM = $(ASAP7_DIR)/lib/NLDM
SYNTH_VTS ?= RVT LVT SLVT
SYNTH_LEAK_PRICE ?= 1
vt_liberty = $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_NLDM)/asap7sc7p5t_$(group)_$(1)_SS_nldm_*.lib.gz)) $(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
SYNTH_LIBERTY = $(foreach vt,$(SYNTH_VTS),$(call vt_liberty,$(vt))) $(ASAP7_NLDM)/fakeregfile_128x64.lib $(ASAP7_NLDM)/fakeregfile_32x46.lib
SYNTH_LEF = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(SYNTH_VTS),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef) $(ASAP7_DIR)/lef/fakeregfile_128x64.lef $(ASAP7_DIR)/lef/fakeregfile_32x46.lef

# per level
SYNTH_BLACKBOXES_gsoa = gsoa_slice gsoa_merge
EQCHECK_CLOCKS_gsoa = clk hclk
# a partition is compared from its reset, held for two clock ticks
EQCHECK_RESET_gsoa_slice = rst: 1
EQCHECK_RESET_gsoa_merge = rst: 1
EQCHECK_BUDGET_S ?= 3600
DESIGN_DIR ?= designs
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_DIR)/$(1).json)
comma = ,

# a stamp is rewritten only when the hash of its inputs and command changes, so that dates alone redo nothing
define content_stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(subst ','\'',$(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# synthesis
synth_command = SIGNOFF_MODE=func SYNTH_THREADS=$(TOOL_THREADS) SYNTH_LIBERTY='$(SYNTH_LIBERTY)' SYNTH_LEF='$(SYNTH_LEF)' \
	SYNTH_PARAMETERS='$(SYNTH_PARAMETERS_$(1))' SYNTH_BLACKBOXES='$(SYNTH_BLACKBOXES_$(1))' \
	$(if $(SYNTH_LEAK_PRICE),SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE)) \
	$(GATESYN) tools/synth.tcl $(1) $(SYNTH_DIR)/$(1) $(call design_files,$(1))

$(SYNTH_DIR)/%/inputs.sha256: tools_always
	$(call content_stamp,tools/synth.tcl constraints/ports.tcl constraints/$*.sdc $(DESIGN_DIR)/$*.json $(call design_files,$*),$(shell $(GATESYN) --version) $(call synth_command,$*))

$(SYNTH_DIR)/%/synth.v: $(SYNTH_DIR)/%/inputs.sha256
	rm -rf $(@D)/stages
	$(call synth_command,$*) > $(@D)/synth.log 2>&1 || { tail -n 40 $(@D)/synth.log; exit 1; }

synth-slice: $(SYNTH_DIR)/gsoa_slice/synth.v
synth-merge: $(SYNTH_DIR)/gsoa_merge/synth.v
synth-top: $(SYNTH_DIR)/gsoa/synth.v

# equivalence of a netlist with its RTL; EQCHECK_SCAN=1 for a netlist with stitched chains
EQCHECK_NETLIST_gsoa_slice ?= $(SYNTH_DIR)/gsoa_slice/synth.v
EQCHECK_NETLIST_gsoa_merge ?= $(SYNTH_DIR)/gsoa_merge/synth.v
EQCHECK_NETLIST_gsoa ?= $(SYNTH_DIR)/gsoa/synth.v
reference_command = $(GATESYN) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBERTY)) $(addprefix --blackbox ,$(SYNTH_BLACKBOXES_$(1))) \
	$(addprefix -G ,$(SYNTH_PARAMETERS_$(1))) $(if $(EQCHECK_SCAN),--remove-port scan_out) \
	--findings $(EQCHECK_DIR)/$(1)/in/ref.findings -o $(EQCHECK_DIR)/$(1)/in/ref.v $(call design_files,$(1))

.SECONDEXPANSION:
$(EQCHECK_DIR)/%/inputs.sha256: $$(EQCHECK_NETLIST_$$*) tools_always
	$(call content_stamp,$(EQCHECK_NETLIST_$*) tools/eqcheck_job.yaml tools/drop_output.py $(DESIGN_DIR)/$*.json $(call design_files,$*),$(shell $(EQCHECK) --version) $(EQCHECK_SCAN) $(EQCHECK_RESET_$*) $(call reference_command,$*))

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with its inputs in in/
$(EQCHECK_DIR)/%/report.json: $(EQCHECK_DIR)/%/inputs.sha256
	rm -rf $(@D)/in $(@D)/report.json
	mkdir -p $(@D)/in
	cp -r $(EQCHECK_SYNTH_DIR)/$*/stages $(@D)/in/stages
	$(if $(EQCHECK_SCAN),python3 tools/drop_output.py scan_out,cp) $(EQCHECK_NETLIST_$*) $(@D)/in/synth.v
	$(call reference_command,$*) > $(@D)/reference.log 2>&1 || { tail -n 20 $(@D)/reference.log; exit 1; }
	sed -e 's/@TOP@/$*/g' -e "s|@LIBERTY@|$(subst $() ,$(comma) ,$(foreach lib,$(SYNTH_LIBERTY),'$(lib)'))|" \
		-e "s/@CLOCKS@/$(subst $() ,$(comma) ,$(foreach clock,$(or $(EQCHECK_CLOCKS_$*),clk),'$(clock)'))/" \
		-e 's/@CONTROL_RULE@/$(if $(EQCHECK_CLOCKS_$*),off,on)/' -e 's/@THREADS@/$(TOOL_THREADS)/' \
		-e 's/@BUDGET@/$(EQCHECK_BUDGET_S)/' tools/eqcheck_job.yaml > $(@D)/job.yaml
	$(if $(EQCHECK_SCAN),echo 'constants: {scan_en: 0}' >> $(@D)/job.yaml)
	$(if $(EQCHECK_RESET_$*),printf 'reset: {%s}\nreset_cycles: 2\n' '$(EQCHECK_RESET_$*)' >> $(@D)/job.yaml)
	cd $$(realpath $(@D)) && $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -n 40 run.log; exit 1; }

eqcheck-slice: $(EQCHECK_DIR)/gsoa_slice/report.json
eqcheck-merge: $(EQCHECK_DIR)/gsoa_merge/report.json
eqcheck-top: $(EQCHECK_DIR)/gsoa/report.json

# layout scripts and the testbench
PNR_HOOKS = tools/repair_effort.tcl
LAYPNR_RUN = FLOW_REPAIR_HOOK=tools/repair_effort.tcl $(LAYPNR) -exit -no_init -no_splash -threads $(TOOL_THREADS)
PNR = $(LAYPNR_RUN)
POPPY_SIM = $(POPPY) sim
bench_files = $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(wildcard rtl/models/*.v) \
	$(shell python3 -c 'import json; d = json.load(open("designs/gsoa.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

bench-%:
	$(POPPY_SIM) $(bench_files) --top gsoa_tb +test=$(subst $(comma), +,$*) +period_ns=0.889

.PRECIOUS: $(SYNTH_DIR)/%/inputs.sha256 $(EQCHECK_DIR)/%/inputs.sha256
.PHONY: tools_always synth-slice synth-merge synth-top eqcheck-slice eqcheck-merge eqcheck-top

# the slice's placed netlist, with its chains stitched, against the RTL
PLACED_EQUIVALENCE_DIR ?= build/ci/equivalence
equivalence-slice-placed:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eqcheck-slice EQCHECK_NETLIST_gsoa_slice=$(PNR_DIR)/gsoa_slice/2_place.v \
		EQCHECK_SCAN=1 EQCHECK_DIR=$(PLACED_EQUIVALENCE_DIR)

.PHONY: equivalence-slice-placed

# the logic of a functional change, alone, for the layout script that adds it to the routed database;
# a fifth argument lists the only cells that it may take, the spare cells of a metal-only change
patch_liberty = $(filter-out %fakeregfile_128x64.lib %fakeregfile_32x46.lib,$(SYNTH_LIBERTY))
patch_command = SYNTH_THREADS=$(TOOL_THREADS) SYNTH_LIBERTY='$(patch_liberty)' $(if $(5),SYNTH_CELLS='$(5)') \
	$(GATESYN) tools/patch_synth.tcl $(1) $(2) $(3) $(4)

# a revision's final netlist, with its chains stitched, against the revision's RTL; the netlist is
# copied so that the inner make call, which sees the revision's design files, has no rule back into the layout
eco_equivalence_design = gsoa_$(eco_level_$(1))
equivalence-eco-%: eco-layout-%
	@mkdir -p $(ECO_DIR)/$*/eqcheck-input
	cmp -s $(ECO_DIR)/$*/pnr/$(call eco_equivalence_design,$*)/final.v $(ECO_DIR)/$*/eqcheck-input/final.v \
		|| cp $(ECO_DIR)/$*/pnr/$(call eco_equivalence_design,$*)/final.v $(ECO_DIR)/$*/eqcheck-input/final.v
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eqcheck-$(eco_level_$*) \
		EQCHECK_NETLIST_$(call eco_equivalence_design,$*)=$(ECO_DIR)/$*/eqcheck-input/final.v \
		EQCHECK_SCAN=1 EQCHECK_DIR=$(ECO_DIR)/$*/eqcheck EQCHECK_SYNTH_DIR=$(ECO_DIR)/$*/synth DESIGN_DIR=$(ECO_DIR)/$*/designs
