{
  "top": "ofdmrx",
  "files": [
    "rtl/ofdmrx_pkg.sv",
    "rtl/ihp/ofdmrx_clock_gate.sv",
    "rtl/ihp/ofdmrx_est_ram.sv",
    "rtl/ihp/ofdmrx_buf_ram.sv",
    "rtl/ofdmrx_sync.sv",
    "rtl/ofdmrx_reset_sync.sv",
    "rtl/ofdmrx_input.sv",
    "rtl/ofdmrx_delay.sv",
    "rtl/ofdmrx_chest.sv",
    "rtl/ofdmrx_mrc.sv",
    "rtl/ofdmrx_symbuf.sv",
    "rtl/ofdmrx_cpe.sv",
    "rtl/ofdmrx_derot.sv",
    "rtl/ofdmrx_maptab.sv",
    "rtl/ofdmrx_demap.sv",
    "rtl/ofdmrx_ahb.sv",
    "rtl/ofdmrx_cdc.sv",
    "rtl/ofdmrx_regs.sv",
    "rtl/ofdmrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "fab_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ofdmrx_tb",
    "files": [
      "tb/ofdmrx_ahb_master.sv",
      "tb/ofdmrx_llr_checker.sv",
      "tb/ofdmrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=carrier",
      "+test=gaps",
      "+test=maps",
      "+test=framing",
      "+test=phase",
      "+test=saturation",
      "+test=edges",
      "+test=reset",
      "+test=registers",
      "+test=resets",
      "+test=overrun"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/ofdmrx_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_subcarriers_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}