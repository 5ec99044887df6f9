{
  "top": "rast_part",
  "files": [
    "rtl/part/rast_bbox.v",
    "rtl/part/rast_bbox_axis.v",
    "rtl/part/rast_blend.v",
    "rtl/part/rast_blend_lane.v",
    "rtl/part/rast_falloff.v",
    "rtl/part/rast_part.v",
    "rtl/part/rast_quad_fifo.v",
    "rtl/part/rast_queue.v",
    "rtl/part/rast_slot_ctrl.v",
    "rtl/part/rast_stepper.v",
    "rtl/part/rast_tile_buffer.v",
    "rtl/part/rast_transfer.v"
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
    "sync": true
  },
  "bench": {
    "top": "rast_tb",
    "files": [
      "rtl/top/rast_axi_master.v",
      "rtl/top/rast_bcast_slice.v",
      "rtl/top/rast_cfg_barrier.v",
      "rtl/top/rast_binner.v",
      "rtl/top/rast_csa_multiply.v",
      "rtl/top/rast_link.v",
      "rtl/top/rast_perf.v",
      "rtl/top/rast_reciprocal.v",
      "rtl/top/rast_regfile.v",
      "rtl/top/rast_reset_stage.v",
      "rtl/top/rast_setup.v",
      "rtl/top/rast_top.v",
      "tb/rast_tb_l2.sv",
      "tb/rast_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=commands,config_alias",
      "+test=core_reset,drop_core_reset",
      "+test=demand",
      "+test=edges",
      "+test=latency",
      "+test=phases,drop_enable,drop_clear",
      "+test=reg_reset,drop_reg_reset",
      "+test=review,config_overlap",
      "+test=setup,drop_events",
      "+test=straddle",
      "+test=uncovered",
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rast_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rast_part/config.mk",
    "sdc": [
      "constraints/rast_part.sdc",
      "constraints/rast_part_scan.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
