{
  "top": "cre_top",
  "files": [
    "rtl/cre_accumulate.sv",
    "rtl/cre_align.sv",
    "rtl/cre_clock_gate.sv",
    "rtl/cre_despread.sv",
    "rtl/cre_march.sv",
    "rtl/cre_mbist.sv",
    "rtl/cre_read.sv",
    "rtl/cre_reset_sync.sv",
    "rtl/cre_sram.sv",
    "rtl/cre_write.sv",
    "rtl/cre_antenna.sv",
    "rtl/cre_finger_table.sv",
    "rtl/cre_sync.sv",
    "rtl/cre_jtag.sv",
    "rtl/cre_long_code.sv",
    "rtl/cre_mbist_top.sv",
    "rtl/cre_registers.sv",
    "rtl/cre_sched_engine.sv",
    "rtl/cre_table_access.sv",
    "rtl/cre_scheduler.sv",
    "rtl/cre_tap_error.sv",
    "rtl/cre_tap_power.sv",
    "rtl/cre_tap_update.sv",
    "rtl/cre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_reg",
      "period_ns": 32.552,
      "target_ns": 32.552
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cre_tb",
    "files": [
      "tb/cre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 32,
    "plusargs": [
      "+test=workload",
      "+test=bist +eco1=bist",
      "+test=bist_midpass",
      "+test=resets +then=reset_cut +eco1=resets",
      "+test=stall_early",
      "+test=fractional +then=tap_gain",
      "+test=slots",
      "+test=tap_stall",
      "+test=host_writes +eco1=all_out",
      "+test=edges +eco1=tag_wrap",
      "+test=tap_reset +eco1=sweep",
      "+test=advance_race +eco1=in_step"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cre_model.py",
  "platform": "ihp-sg13g2",
  "macros": [
    "cre_antenna",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "flow": {
    "config": "tools/synth.mk",
    "sdc": [
      "constraints/cre_top.sdc"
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
