{
  "top": "lyrebird",
  "files": [
    "rtl/cell_clock_gate.sv",
    "rtl/cell_reset_sync.sv",
    "rtl/cell_sync2.sv",
    "rtl/async_fifo.sv",
    "rtl/evt_ingress.sv",
    "rtl/sram_bank.sv",
    "rtl/ts_recent.sv",
    "rtl/ts_port.sv",
    "rtl/ts_scrub.sv",
    "rtl/ts_slice.sv",
    "rtl/time_surface.sv",
    "rtl/candidate_queue.sv",
    "rtl/contour_gate.sv",
    "rtl/rls_frame_table.sv",
    "rtl/rls_seed_table.sv",
    "rtl/rls_compress.sv",
    "rtl/rls_reciprocal.sv",
    "rtl/rls_lane.sv",
    "rtl/rls_engine.sv",
    "rtl/result_packetizer.sv",
    "rtl/core_regs.sv",
    "rtl/ring_core_port.sv",
    "rtl/ring_node.sv",
    "rtl/lyrebird.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_evt",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_ring",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_evt_n",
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
    "top": "lyrebird_tb",
    "files": [
      "tb/lyrebird_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=quiet",
      "+test=wrap",
      "+test=epoch",
      "+test=ceiling",
      "+test=ring +seed=1",
      "+test=queue +seed=2",
      "+test=backpressure +seed=3",
      "+test=reset_core +seed=4",
      "+test=reset_evt +seed=5",
      "+test=reset_ring +seed=6",
      "+test=reset_all +seed=7 +then=first_pass,behind,drift"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lyrebird_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lyrebird_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
