# top-level testbench in Verilator, and the reference model's own tests

RTL_FILES ?= $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard rtl/models/*.v)
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_FILES ?= tb/gsoa_tb_pkg.sv tb/gsoa_tb.sv
BENCH_DATA = tests/cases/model_counts.hex tests/cases/model_emit.hex tests/cases/model_tokens.hex \
             tests/cases/model_setup.hex tests/cases/model_so.hex
BENCH_RUNS ?= test=workload test=latency test=strips test=empty_drops test=errors test=stalls,seed=1 \
              test=binding test=core_reset test=fabric_reset test=registers test=cases test=stalls,seed=2
BENCH_PERIOD ?= 0.889
BENCH_DIR ?= build/bench
VERILATOR ?= verilator
PYTHON ?= python3

BENCH_BINARY = $(BENCH_DIR)/obj/Vgsoa_tb

.PHONY: bench model-test

$(BENCH_BINARY): $(RTL_FILES) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module gsoa_tb --Mdir $(BENCH_DIR)/obj -o Vgsoa_tb \
	  $(CELL_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || \
	  { grep -A4 '%Error' $(BENCH_DIR)/build.log | head -40; exit 1; }

# A run passes when its last line before the simulator's own closing lines is BENCH PASS. Every run is tried.
bench: $(BENCH_BINARY) $(BENCH_DATA)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  start=$$(date +%s%N); \
	  $(BENCH_BINARY) $$(echo +$$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD) +verilator+quiet > $$log 2>&1; \
	  code=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ $$code -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "$$run pass $$milliseconds ms"; \
	  else \
	    echo "$$run FAIL $$milliseconds ms: $$(grep -m 1 '%Error' $$log)"; \
	    failed=1; \
	  fi; \
	  grep '^FIGURE' $$log || true; \
	done; \
	exit $$failed

model-test:
	cd model && $(PYTHON) -m pytest -q test_gsoa_model.py
