{
  "top": "gsoa_merge",
  "files": [
    "rtl/gsoa_clock_gate.sv",
    "rtl/gsoa_ram_128x64.sv",
    "rtl/gsoa_merge_input.sv",
    "rtl/gsoa_merge_tokens.sv",
    "rtl/gsoa_merge_selector.sv",
    "rtl/gsoa_merge_output.sv",
    "rtl/gsoa_merge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "gsoa_tb",
    "files": [
      "rtl/gsoa_ram_32x46.sv",
      "rtl/gsoa_slice_intake.sv",
      "rtl/gsoa_slice_ring.sv",
      "rtl/gsoa_slice_table.sv",
      "rtl/gsoa_slice_converter.sv",
      "rtl/gsoa_slice_queue.sv",
      "rtl/gsoa_slice.sv",
      "rtl/gsoa_sync.sv",
      "rtl/gsoa_reset_sync.sv",
      "rtl/gsoa_core_reset.sv",
      "rtl/gsoa_token_intake.sv",
      "rtl/gsoa_ahb_slave.sv",
      "rtl/gsoa_bridge_core.sv",
      "rtl/gsoa_counter.sv",
      "rtl/gsoa_registers.sv",
      "rtl/gsoa.sv",
      "tb/gsoa_tb_pkg.sv",
      "tb/gsoa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_merge",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=strips",
      "+test=empty_drops",
      "+test=errors",
      "+test=stalls +seed=1",
      "+test=binding",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=registers",
      "+test=cases",
      "+test=stalls +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gsoa_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/merge/setup.tcl",
    "sdc": [
      "constraints/gsoa_merge.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
