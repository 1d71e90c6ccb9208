{
  "top": "dawn_grf",
  "files": [
    "rtl/grf_clock_gate.sv",
    "rtl/grf_sync.sv",
    "rtl/grf_reset_sync.sv",
    "rtl/grf_sram_256x64.sv",
    "rtl/grf_sram_64x28.sv",
    "rtl/grf_thread_table.sv",
    "rtl/grf_alloc.sv",
    "rtl/grf_owner_map.sv",
    "rtl/grf_regs.sv",
    "rtl/grf_regport.sv",
    "rtl/grf_reloc.sv",
    "rtl/grf_op_front.sv",
    "rtl/grf_bank_arb.sv",
    "rtl/grf_collector.sv",
    "rtl/grf_bank.sv",
    "rtl/grf_slice.sv",
    "rtl/grf_wb.sv",
    "rtl/grf_out.sv",
    "rtl/dawn_grf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "rp_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dawn_grf_tb",
    "files": [
      "tb/grf_ref_model.sv",
      "tb/dawn_grf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=latency",
      "+test=workload +seed=1",
      "+test=hazards +seed=2",
      "+test=alloc +seed=3",
      "+test=regport",
      "+test=reset_core +seed=4",
      "+test=reset_rp +seed=5",
      "+test=errors",
      "+test=backpressure +seed=6",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/grf_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dawn_grf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Pangaea: A Tightly-Coupled IA32 Heterogeneous Chip Multiprocessor (PACT 2008)"
    ]
  }
}
