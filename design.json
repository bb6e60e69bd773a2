{
  "top": "timd",
  "files": [
    "rtl/timd_pkg.sv",
    "rtl/timd_fetch_pkg.sv",
    "rtl/timd.sv",
    "rtl/timd_bank.sv",
    "rtl/timd_best_two.sv",
    "rtl/timd_blend.sv",
    "rtl/timd_clock_gate.sv",
    "rtl/timd_desc_in.sv",
    "rtl/timd_fetch.sv",
    "rtl/timd_fetch_lines.sv",
    "rtl/timd_filter_table.sv",
    "rtl/timd_lane.sv",
    "rtl/timd_lb_in.sv",
    "rtl/timd_line_select.sv",
    "rtl/timd_mode_decode.sv",
    "rtl/timd_out_fifo.sv",
    "rtl/timd_pred_bank.sv",
    "rtl/timd_recon_in.sv",
    "rtl/timd_ref_shift.sv",
    "rtl/timd_reset_sync.sv",
    "rtl/timd_satd.sv",
    "rtl/timd_seq.sv",
    "rtl/timd_sram_256x128.sv",
    "rtl/timd_sram_256x32.sv",
    "rtl/timd_sram_256x64.sv",
    "rtl/timd_template_store.sv",
    "rtl/timd_weight.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "timd_tb",
    "files": [
      "tb/timd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=shapes",
      "+test=cands",
      "+test=ctu +recon_delay=600",
      "+test=filter",
      "+test=stall",
      "+test=collide",
      "+test=reset_mid",
      "+test=reset_table",
      "+test=reset_min",
      "+test=latency",
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/timd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/timd_func.sdc"
    ]
  },
  "goal": {
    "figure": "latency4_cycles_over",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}