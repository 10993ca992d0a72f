{
  "top": "nsb_top",
  "files": [
    "rtl/nsb_sram_256x32.sv",
    "rtl/nsb_sram_256x64.sv",
    "rtl/nsb_clock_gate.sv",
    "rtl/nsb_sync.sv",
    "rtl/nsb_reset_sync.sv",
    "rtl/nsb_pilot_store.sv",
    "rtl/nsb_fit.sv",
    "rtl/nsb_coef_bank.sv",
    "rtl/nsb_interp.sv",
    "rtl/nsb_phase.sv",
    "rtl/nsb_lane.sv",
    "rtl/nsb_combine.sv",
    "rtl/nsb_beam.sv",
    "rtl/nsb_cordic.sv",
    "rtl/nsb_divider.sv",
    "rtl/nsb_solver.sv",
    "rtl/nsb_ingress.sv",
    "rtl/nsb_config.sv",
    "rtl/nsb_capture.sv",
    "rtl/nsb_egress.sv",
    "rtl/nsb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "clk_link",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nsb_tb",
    "files": [
      "tb/nsb_tb_monitor.sv",
      "tb/nsb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=null",
      "+test=solver",
      "+test=core_reset",
      "+test=link_reset",
      "+test=init_random +verilator+rand+reset+2",
      "+test=config",
      "+test=reads",
      "+test=errors",
      "+test=overflow",
      "+test=stall_limit",
      "+test=carrier_fault"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/run.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "nsb_beam"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/nsb_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_clocks_per_bin",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Proposta de implementa\u00e7\u00e3o em FPGA de m\u00e1quina de vetores de suporte (SVM) utilizando otimiza\u00e7\u00e3o sequencial m\u00ednima (SMO)"
    ]
  }
}
