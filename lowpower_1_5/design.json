{
  "top": "liskeard_vd",
  "files": [
    "build/lowpower_1_5/rtl/vd_pkg.sv",
    "build/lowpower_1_5/rtl/vd_sync.sv",
    "build/lowpower_1_5/rtl/vd_clock_gate.sv",
    "build/lowpower_1_5/rtl/vd_ring_ram.sv",
    "build/lowpower_1_5/rtl/vd_survivor_ram.sv",
    "build/lowpower_1_5/rtl/vd_reverse_ram.sv",
    "build/lowpower_1_5/rtl/vd_branch_metric.sv",
    "build/lowpower_1_5/rtl/vd_acs.sv",
    "build/lowpower_1_5/rtl/vd_margin_monitor.sv",
    "build/lowpower_1_5/rtl/vd_traceback.sv",
    "build/lowpower_1_5/rtl/vd_reslice.sv",
    "build/lowpower_1_5/rtl/vd_decoder.sv",
    "build/lowpower_1_5/rtl/vd_distributor.sv",
    "build/lowpower_1_5/rtl/vd_merge.sv",
    "build/lowpower_1_5/rtl/vd_axi_regs.sv",
    "build/lowpower_1_5/rtl/liskeard_vd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    },
    {
      "port": "axi_clk",
      "period_ns": 1.702,
      "target_ns": 1.702
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "liskeard_vd_tb",
    "files": [
      "model/vd_model_pkg.sv",
      "tb/vd_bench_if.sv",
      "tb/vd_bench_pkg.sv",
      "tb/vd_bench.sv",
      "tb/liskeard_vd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=2",
      "+test=margin",
      "+test=core_reset +seed=4",
      "+test=axi_reset +seed=5",
      "+test=enable +seed=6",
      "+test=clock_gate +seed=7",
      "+test=registers",
      "+test=parity +seed=9",
      "+test=long +seed=10",
      "+test=restart +seed=11",
      "+test=idle_reset +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vd_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "lowpower_1_5/lowpower.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "High rate soft output Viterbi decoder",
      "List decoding for short tail-biting convolutional codes with CRC"
    ]
  }
}
