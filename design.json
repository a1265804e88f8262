{
  "top": "bte_top",
  "files": [
    "rtl/bte_sync.sv",
    "rtl/bte_reset_sync.sv",
    "rtl/bte_clock_gate.sv",
    "rtl/bte_clock_mux.sv",
    "rtl/bte_sram_2p_64x64.sv",
    "rtl/bte_sram_1p_128x64.sv",
    "rtl/bte_sram_1p_256x32.sv",
    "rtl/bte_beam_in.sv",
    "rtl/bte_pilot.sv",
    "rtl/bte_nco.sv",
    "rtl/bte_correlator.sv",
    "rtl/bte_segment_store.sv",
    "rtl/bte_derotator.sv",
    "rtl/bte_combine.sv",
    "rtl/bte_monopulse.sv",
    "rtl/bte_loop_filter.sv",
    "rtl/bte_steer_port.sv",
    "rtl/bte_ephemeris.sv",
    "rtl/bte_ranker.sv",
    "rtl/bte_ahb.sv",
    "rtl/bte_regs.sv",
    "rtl/bte_top.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "steer_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "steer_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bte_tb",
    "files": [
      "tb/bte_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+case=workload",
      "+case=ahb",
      "+case=bursts",
      "+case=loop",
      "+case=ranker",
      "+case=reset_core",
      "+case=reset_steer",
      "+case=reset_ahb",
      "+case=reset_minimum +verilator+rand+reset+2 +verilator+seed+7",
      "+case=phases_a",
      "+case=phases_b",
      "+case=reset_steer +steer_phase_ps=300"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bte_func.sdc",
      "constraints/bte_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pointing_latency_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
