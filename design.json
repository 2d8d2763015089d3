{
  "top": "hopeite_acq",
  "files": [
    "rtl/acq_sync2.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_quarter_turn.sv",
    "rtl/acq_phasor_rom.sv",
    "rtl/acq_correlator.sv",
    "rtl/acq_rotator.sv",
    "rtl/acq_prefix_adder.sv",
    "rtl/acq_lane.sv",
    "rtl/acq_hyp.sv",
    "rtl/acq_seq.sv",
    "rtl/acq_win.sv",
    "rtl/acq_peak.sv",
    "rtl/acq_sin_stream.sv",
    "rtl/acq_sin.sv",
    "rtl/acq_sram_bank.sv",
    "rtl/acq_ring.sv",
    "rtl/acq_cordic.sv",
    "rtl/acq_gcor.sv",
    "rtl/acq_trk.sv",
    "rtl/acq_apb_regs.sv",
    "rtl/acq_apb_engine.sv",
    "rtl/acq_clk.sv",
    "rtl/hopeite_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "acq_clk",
      "period_ns": 7.2917,
      "target_ns": 7.2917
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "acq_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hopeite_acq_tb",
    "files": [
      "tb/acq_tb_pkg.sv",
      "tb/hopeite_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=live_search",
      "+test=gcor",
      "+test=handover",
      "+test=bist",
      "+test=reset_acq",
      "+test=reset_apb",
      "+test=clip",
      "+test=park",
      "+test=regs",
      "+test=latency",
      "+test=early_late"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hopeite_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/hopeite_acq/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}