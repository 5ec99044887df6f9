{
  "top": "rast_top",
  "files": [
    "build/eco/src/rtl/macros/fakeregfile_128x64.v",
    "build/eco/src/rtl/part/rast_bbox.v",
    "build/eco/src/rtl/part/rast_bbox_axis.v",
    "build/eco/src/rtl/part/rast_blend.v",
    "build/eco/src/rtl/part/rast_blend_lane.v",
    "build/eco/src/rtl/part/rast_falloff.v",
    "build/eco/src/rtl/part/rast_part.v",
    "build/eco/src/rtl/part/rast_quad_fifo.v",
    "build/eco/src/rtl/part/rast_queue.v",
    "build/eco/src/rtl/part/rast_slot_ctrl.v",
    "build/eco/src/rtl/part/rast_stepper.v",
    "build/eco/src/rtl/part/rast_tile_buffer.v",
    "build/eco/src/rtl/part/rast_transfer.v",
    "build/eco/src/rtl/top/rast_axi_master.v",
    "build/eco/src/rtl/top/rast_bcast_slice.v",
    "build/eco/src/rtl/top/rast_binner.v",
    "build/eco/src/rtl/top/rast_credit_slice.v",
    "build/eco/src/rtl/top/rast_csa_multiply.v",
    "build/eco/src/rtl/top/rast_gather_column.v",
    "build/eco/src/rtl/top/rast_gather_join.v",
    "build/eco/src/rtl/top/rast_link.v",
    "build/eco/src/rtl/top/rast_load_slice.v",
    "build/eco/src/rtl/top/rast_perf.v",
    "build/eco/src/rtl/top/rast_reciprocal.v",
    "build/eco/src/rtl/top/rast_regfile.v",
    "build/eco/src/rtl/top/rast_reset_stage.v",
    "build/eco/src/rtl/top/rast_setup.v",
    "build/eco/src/rtl/top/rast_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rast_tb",
    "files": [
      "build/eco/src/tb/rast_tb_l2.sv",
      "build/eco/src/tb/rast_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=commands",
      "+test=core_reset,drop_core_reset",
      "+test=demand",
      "+test=edges",
      "+test=latency",
      "+test=phases,drop_enable,drop_clear",
      "+test=reg_reset,drop_reg_reset",
      "+test=review",
      "+test=setup,drop_events",
      "+test=straddle",
      "+test=uncovered",
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/rast_model.py",
  "macros": [
    "fakeregfile_128x64",
    "rast_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rast_top/config.mk",
    "sdc": [
      "constraints/rast_top.sdc",
      "constraints/rast_top_scan.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
