{
  "top": "cre_antenna",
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
    "rtl/cre_antenna.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.138,
      "target_ns": 8.138
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cre_tb",
    "files": [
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
      "rtl/cre_top.sv",
      "tb/cre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=bist_midpass",
      "+test=resets",
      "+test=stall_early",
      "+test=fractional",
      "+test=slots",
      "+test=tap_stall",
      "+test=host_writes",
      "+test=edges"
    ],
    "instance": "dut.u_ant0"
  },
  "spec": "doc/plan.rst",
  "model": "model/cre_model.py",
  "platform": "ihp-sg13g2",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "flow": {
    "config": "tools/synth.mk",
    "sdc": [
      "constraints/cre_antenna.sdc"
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
