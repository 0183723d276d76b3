{
  "top": "frl_cluster",
  "files": [
    "rtl/common/frl_pkg.sv",
    "rtl/common/cfg_core.sv",
    "rtl/common/cfg_node.sv",
    "rtl/common/clk_gate.sv",
    "rtl/common/mbist.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/chan/blank.sv",
    "rtl/chan/frl_chan.sv",
    "rtl/chan/line_buf.sv",
    "rtl/chan/pace.sv",
    "rtl/chan/pkt_store.sv",
    "rtl/chan/sb_build.sv",
    "rtl/chan/sched.sv",
    "rtl/chan/sep.sv",
    "rtl/chan/stage_q.sv",
    "rtl/top/fe.sv",
    "rtl/top/fe_pack.sv",
    "rtl/top/fe_release.sv",
    "rtl/top/fe_rx.sv",
    "rtl/top/fe_slots.sv",
    "rtl/top/fe_syndrome.sv",
    "rtl/top/fec_corr.sv",
    "rtl/top/fec_corr_inv.sv",
    "rtl/top/fec_corr_search.sv",
    "rtl/top/fec_corr_solve.sv",
    "rtl/top/fec_corr_square.sv",
    "rtl/top/fec_corr_value.sv",
    "rtl/top/frl_cluster.sv",
    "rtl/top/lane_out.sv",
    "rtl/top/nbr_pass.sv",
    "rtl/top/xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frl_cluster_tb",
    "files": [
      "tb/frl_tb_pkg.sv",
      "tb/march_timer.sv",
      "tb/activity_pkg.sv",
      "tb/frl_cluster_tb.sv",
      "tb/lane_monitor.sv",
      "tb/link_source.sv",
      "tb/macro_probe.sv",
      "tb/ring_ctrl.sv",
      "tb/virus_monitor.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=fec",
      "+test=route",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_events",
      "+test=slow",
      "+test=lock",
      "+test=bist",
      "+test=overflow",
      "+test=flood"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/frl_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "frl_chan"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/frl_cluster.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_groups_per_kcycle",
    "claimed": 666
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
