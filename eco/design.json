{
  "top": "nsb_top",
  "files": [
    "build/eco/src/rtl/nsb_sram_256x32.sv",
    "build/eco/src/rtl/nsb_sram_256x64.sv",
    "build/eco/src/rtl/nsb_clock_gate.sv",
    "build/eco/src/rtl/nsb_sync.sv",
    "build/eco/src/rtl/nsb_reset_sync.sv",
    "build/eco/src/rtl/nsb_pilot_store.sv",
    "build/eco/src/rtl/nsb_fit.sv",
    "build/eco/src/rtl/nsb_coef_bank.sv",
    "build/eco/src/rtl/nsb_interp.sv",
    "build/eco/src/rtl/nsb_phase.sv",
    "build/eco/src/rtl/nsb_lane.sv",
    "build/eco/src/rtl/nsb_combine.sv",
    "build/eco/src/rtl/nsb_beam.sv",
    "build/eco/src/rtl/nsb_cordic.sv",
    "build/eco/src/rtl/nsb_divider.sv",
    "build/eco/src/rtl/nsb_solver.sv",
    "build/eco/src/rtl/nsb_ingress.sv",
    "build/eco/src/rtl/nsb_config.sv",
    "build/eco/src/rtl/nsb_capture.sv",
    "build/eco/src/rtl/nsb_egress.sv",
    "build/eco/src/rtl/nsb_top.sv"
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
      "build/eco/src/tb/nsb_tb_monitor.sv",
      "build/eco/src/tb/nsb_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+cases=build/eco/src/tests/cases +test=workload",
      "+cases=build/eco/src/tests/cases +test=null",
      "+cases=build/eco/src/tests/cases +test=solver",
      "+cases=build/eco/src/tests/cases +test=core_reset",
      "+cases=build/eco/src/tests/cases +test=link_reset",
      "+cases=build/eco/src/tests/cases +test=init_random +verilator+rand+reset+2",
      "+cases=build/eco/src/tests/cases +test=config",
      "+cases=build/eco/src/tests/cases +test=reads",
      "+cases=build/eco/src/tests/cases +test=errors",
      "+cases=build/eco/src/tests/cases +test=overflow",
      "+cases=build/eco/src/tests/cases +test=stall_limit",
      "+cases=build/eco/src/tests/cases +test=carrier_fault"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/run.py",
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
