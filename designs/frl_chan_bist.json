{
  "top": "frl_chan",
  "files": [
    "build/eco/src/rtl/common/frl_pkg.sv",
    "build/eco/src/rtl/common/cfg_core.sv",
    "build/eco/src/rtl/common/cfg_node.sv",
    "build/eco/src/rtl/common/clk_gate.sv",
    "build/eco/src/rtl/common/mbist.sv",
    "build/eco/src/rtl/common/reset_sync.sv",
    "build/eco/src/rtl/common/sram_256x128.sv",
    "build/eco/src/rtl/common/sram_256x64.sv",
    "build/eco/src/rtl/common/sync_2ff.sv",
    "build/eco/src/rtl/chan/blank.sv",
    "build/eco/src/rtl/chan/frl_chan.sv",
    "build/eco/src/rtl/chan/line_buf.sv",
    "build/eco/src/rtl/chan/pace.sv",
    "build/eco/src/rtl/chan/pkt_store.sv",
    "build/eco/src/rtl/chan/sb_build.sv",
    "build/eco/src/rtl/chan/sched.sv",
    "build/eco/src/rtl/chan/sep.sv",
    "build/eco/src/rtl/chan/stage_q.sv"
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
      "build/eco/src/rtl/top/fe.sv",
      "build/eco/src/rtl/top/fe_pack.sv",
      "build/eco/src/rtl/top/fe_release.sv",
      "build/eco/src/rtl/top/fe_rx.sv",
      "build/eco/src/rtl/top/fe_slots.sv",
      "build/eco/src/rtl/top/fe_syndrome.sv",
      "build/eco/src/rtl/top/fec_corr.sv",
      "build/eco/src/rtl/top/fec_corr_inv.sv",
      "build/eco/src/rtl/top/fec_corr_search.sv",
      "build/eco/src/rtl/top/fec_corr_solve.sv",
      "build/eco/src/rtl/top/fec_corr_square.sv",
      "build/eco/src/rtl/top/fec_corr_value.sv",
      "build/eco/src/rtl/top/frl_cluster.sv",
      "build/eco/src/rtl/top/lane_out.sv",
      "build/eco/src/rtl/top/nbr_pass.sv",
      "build/eco/src/rtl/top/xbar.sv",
      "build/eco/src/tb/frl_tb_pkg.sv",
      "build/eco/src/tb/march_timer.sv",
      "build/eco/src/tb/frl_cluster_tb.sv",
      "build/eco/src/tb/lane_monitor.sv",
      "build/eco/src/tb/link_source.sv",
      "build/eco/src/tb/ring_ctrl.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_chan0",
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=fec",
      "+test=route",
      "+test=core_reset",
      "+test=ring_reset",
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
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/frl_chan.sdc"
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
