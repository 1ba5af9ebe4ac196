{
  "top": "dsb_top",
  "files": [
    "rtl/common/dsb_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/ls_ram.sv",
    "rtl/common/rst_sync.sv",
    "rtl/common/snap_ram.sv",
    "rtl/common/trig_rom.sv",
    "rtl/part/corr_bank.sv",
    "rtl/part/dsb_part.sv",
    "rtl/part/fe_lane.sv",
    "rtl/part/fe_window.sv",
    "rtl/part/slot_ctx.sv",
    "rtl/part/snap_ctrl.sv",
    "rtl/part/sym_queue.sv",
    "rtl/top/desc_load.sv",
    "rtl/top/dsb_top.sv",
    "rtl/top/in_parse.sv",
    "rtl/top/ls_update.sv",
    "rtl/top/out_merge.sv",
    "rtl/top/phase_meas.sv",
    "rtl/top/pilot_select.sv",
    "rtl/top/small_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dsb_tb",
    "files": [
      "tb/dsb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+case=full_load",
      "+case=single_slot",
      "+case=staggered",
      "+case=one_partition",
      "+case=idle",
      "+case=limits",
      "+case=descriptors",
      "+case=drain_reload",
      "+case=reset_func",
      "+case=reset_test_mode",
      "+case=gain_table",
      "+case=long_packet"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dsb_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "dsb_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/dsb_top.func.sdc"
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
