{
  "top": "iso_tile",
  "files": [
    "rtl/iso_pkg.sv",
    "rtl/iso_capture.sv",
    "rtl/iso_clock_gate.sv",
    "rtl/iso_config.sv",
    "rtl/iso_decide.sv",
    "rtl/iso_exchange.sv",
    "rtl/iso_lane.sv",
    "rtl/iso_merge.sv",
    "rtl/iso_result_chain.sv",
    "rtl/iso_sort16.sv",
    "rtl/iso_sort4.sv",
    "rtl/iso_tile.sv",
    "rtl/iso_window_chain.sv",
    "rtl/iso_window_stage.sv"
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
    "port": "up_in_rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "iso_tb",
    "files": [
      "rtl/iso_event_ctrl.sv",
      "rtl/iso_link_rx.sv",
      "rtl/iso_out_fmt.sv",
      "rtl/iso_packet_decoder.sv",
      "rtl/iso_reset_hold.sv",
      "rtl/iso_status.sv",
      "rtl/iso_top.sv",
      "tb/iso_tb.sv"
    ],
    "inc": [],
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=r1_frame_mix",
      "+test=r1_bad_frames",
      "+test=r2_replay",
      "+test=r3_collisions",
      "+test=r4_readback",
      "+test=r5_reset_short",
      "+test=r5_reset_long",
      "+test=strips,drops,drop_saturation",
      "+test=config",
      "+test=link_sync,cancel_packet",
      "+test=ties,wrap_tail"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40
  },
  "spec": "doc/specification.rst",
  "model": "model/iso_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/iso_tile/config.mk",
    "sdc": [
      "constraints/iso_tile.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
