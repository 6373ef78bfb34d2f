{
  "top": "pvf_top",
  "files": [
    "rtl/common/pvf_sync.v",
    "rtl/common/pvf_reset_sync.v",
    "rtl/common/pvf_clock_gate.v",
    "rtl/common/pvf_clock_mux.v",
    "rtl/common/pvf_ram_64x64.v",
    "rtl/common/pvf_ram_128x64.v",
    "rtl/sector/pvf_sector.v",
    "rtl/sector/sector_ingress.v",
    "rtl/sector/sector_read_arbiter.v",
    "rtl/sector/sector_weight_engine.v",
    "rtl/sector/sector_hist_update.v",
    "rtl/sector/sector_hist_readout.v",
    "rtl/sector/sector_assoc_engine.v",
    "rtl/sector/sector_score_out.v",
    "rtl/sector/sector_ring.v",
    "rtl/top/pvf_top.v",
    "rtl/top/pvf_clocking.v",
    "rtl/top/pvf_track_router.v",
    "rtl/top/pvf_event_queue.v",
    "rtl/top/pvf_hist_sum.v",
    "rtl/top/pvf_vertex_find.v",
    "rtl/top/pvf_score_half.v",
    "rtl/top/pvf_score_merge.v",
    "rtl/top/pvf_top_ring.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ref",
      "period_ns": 24.951,
      "target_ns": 24.951
    },
    {
      "port": "clk_ring",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_scan",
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
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pvf_tb",
    "files": [
      "tb/pvf_pll_tb_pkg.sv",
      "tb/pvf_tb_pkg.sv",
      "tb/pvf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=cases",
      "+test=directed",
      "+test=burst",
      "+test=epoch",
      "+test=bringup",
      "+test=core_reset",
      "+test=both_resets",
      "+test=ring_reset",
      "+test=update_reset",
      "+test=ring_reset_held"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pvf_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "pvf_pll",
    "pvf_sector"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pvf_top/config.mk",
    "sdc": [
      "constraints/pvf_top_func.sdc",
      "constraints/pvf_top_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
