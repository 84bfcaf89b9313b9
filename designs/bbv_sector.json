{
  "top": "bbv_sector",
  "files": [
    "rtl/bbv_pkg.sv",
    "rtl/bbv_sector.sv",
    "rtl/mbist_march.sv",
    "rtl/sector_boost.sv",
    "rtl/sector_cfg.sv",
    "rtl/sector_edge_xchg.sv",
    "rtl/sector_link_rx.sv",
    "rtl/sector_mbist.sv",
    "rtl/sector_seed_finder.sv",
    "rtl/sector_sorter.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_2p_256x32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bbv_tb",
    "files": [
      "rtl/clock_mux.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_1p_256x64.sv",
      "rtl/sync_2ff.sv",
      "rtl/bbv_top.sv",
      "rtl/top_class_veto.sv",
      "rtl/top_mbist.sv",
      "rtl/top_pair_matcher.sv",
      "rtl/top_reg_port.sv",
      "rtl/top_regs.sv",
      "rtl/top_snapshot.sv",
      "tb/bbv_tb_faults.sv",
      "tb/bbv_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=edges",
      "+test=mbist",
      "+test=mbist_faults",
      "+test=bist_traffic",
      "+test=core_reset",
      "+test=port_reset",
      "+test=ordering",
      "+test=link_errors",
      "+test=open_windows"
    ],
    "instance": "dut.u_sector0"
  },
  "spec": "doc/spec.rst",
  "model": "model/bbv_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bbv_sector/config.mk",
    "sdc": [
      "flow/constraints/bbv_sector.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_map",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
