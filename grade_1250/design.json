{
  "top": "liskeard_vd",
  "files": [
    "rtl/vd_pkg.sv",
    "rtl/vd_sync.sv",
    "rtl/vd_clock_gate.sv",
    "rtl/vd_ring_ram.sv",
    "rtl/vd_survivor_ram.sv",
    "rtl/vd_reverse_ram.sv",
    "rtl/vd_branch_metric.sv",
    "rtl/vd_acs.sv",
    "rtl/vd_margin_monitor.sv",
    "rtl/vd_traceback.sv",
    "rtl/vd_reslice.sv",
    "rtl/vd_decoder.sv",
    "rtl/vd_distributor.sv",
    "rtl/vd_merge.sv",
    "rtl/vd_axi_regs.sv",
    "rtl/liskeard_vd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "axi_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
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
    "config": "grade_1250/grade.mk",
    "sdc": [
      "constraints/grade_1250/func.sdc"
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
