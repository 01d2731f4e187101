{
  "top": "rbc",
  "files": [
    "build/eco/src/rtl/rbc_sync.sv",
    "build/eco/src/rtl/rbc_reset_sync.sv",
    "build/eco/src/rtl/rbc_clock_gate.sv",
    "build/eco/src/rtl/rbc_clock_mux.sv",
    "build/eco/src/rtl/rbc_occ.sv",
    "build/eco/src/rtl/rbc_sram_128x64.sv",
    "build/eco/src/rtl/rbc_sram_64x64.sv",
    "build/eco/src/rtl/rbc_async_fifo.sv",
    "build/eco/src/rtl/rbc_cpl_in.sv",
    "build/eco/src/rtl/rbc_aligner.sv",
    "build/eco/src/rtl/rbc_merge.sv",
    "build/eco/src/rtl/rbc_credit.sv",
    "build/eco/src/rtl/rbc_req_in.sv",
    "build/eco/src/rtl/rbc_pattern.sv",
    "build/eco/src/rtl/rbc_checker.sv",
    "build/eco/src/rtl/rbc_lane_count.sv",
    "build/eco/src/rtl/rbc_fail_log.sv",
    "build/eco/src/rtl/rbc_stats.sv",
    "build/eco/src/rtl/rbc_ring.sv",
    "build/eco/src/rtl/rbc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_link",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_ring",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_link_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_core_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rbc_tb",
    "files": [
      "build/eco/src/tb/rbc_ref.sv",
      "build/eco/src/tb/rbc_scoreboard.sv",
      "build/eco/src/tb/rbc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors",
      "+test=timeout",
      "+test=log",
      "+test=long_tags",
      "+test=reset_link",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_all +seed=3"
    ]
  },
  "spec": "build/eco/src/doc/specification.rst",
  "model": "build/eco/src/tb/rbc_ref.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rbc_func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
