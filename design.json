{
  "top": "mdet",
  "files": [
    "rtl/mdet_pkg.sv",
    "rtl/mdet_chest.sv",
    "rtl/mdet_clock_gate.sv",
    "rtl/mdet_filter.sv",
    "rtl/mdet_filter_exchange.sv",
    "rtl/mdet_filter_factor.sv",
    "rtl/mdet_filter_gram.sv",
    "rtl/mdet_filter_hold.sv",
    "rtl/mdet_filter_mac.sv",
    "rtl/mdet_lane.sv",
    "rtl/mdet_normalize.sv",
    "rtl/mdet_output.sv",
    "rtl/mdet_recip.sv",
    "rtl/mdet_reset_sync.sv",
    "rtl/mdet_ring.sv",
    "rtl/mdet_sequencer.sv",
    "rtl/mdet_sram_512x32.sv",
    "rtl/mdet_sram_512x64.sv",
    "rtl/mdet_sync.sv",
    "rtl/mdet_tone_buffer.sv",
    "rtl/mdet_tone_in.sv",
    "rtl/mdet.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mdet_tb",
    "files": [
      "tb/mdet_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=streams",
      "+test=short",
      "+test=backpressure +seed=1",
      "+test=core_reset +seed=2",
      "+test=ring_reset +seed=3",
      "+test=both_resets +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=ring +seed=5",
      "+test=corner +seed=6",
      "+test=refresh +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mdet_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mdet_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_tone",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}