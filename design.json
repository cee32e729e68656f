{
  "top": "limpet_wdm",
  "files": [
    "rtl/lw_pkg.sv",
    "rtl/lw_clock_gate.sv",
    "rtl/lw_sync.sv",
    "rtl/lw_reset_sync.sv",
    "rtl/lw_sram_bank.sv",
    "rtl/lw_ingress.sv",
    "rtl/lw_user_table.sv",
    "rtl/lw_fht.sv",
    "rtl/lw_energy.sv",
    "rtl/lw_distrib.sv",
    "rtl/lw_bank.sv",
    "rtl/lw_search.sv",
    "rtl/lw_regs.sv",
    "rtl/lw_axi_slave.sv",
    "rtl/limpet_wdm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.477,
      "target_ns": 8.477
    },
    {
      "port": "ctrl_clk",
      "period_ns": 16.954,
      "target_ns": 16.954
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "limpet_wdm_tb",
    "files": [
      "tb/lw_tb_model.sv",
      "tb/limpet_wdm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=latency",
      "+test=finals",
      "+test=backpressure",
      "+test=resets",
      "+test=table",
      "+test=axi",
      "+test=framing",
      "+test=cases",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lw_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/limpet_wdm.func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/plan.rst",
      "doc/interface.rst"
    ]
  }
}
