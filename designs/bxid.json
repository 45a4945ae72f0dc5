{
  "top": "bxid",
  "files": [
    "rtl/common/clock_buffer.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_select.sv",
    "rtl/common/reset_select.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/secded_decode.sv",
    "rtl/common/secded_encode.sv",
    "rtl/common/sram_2p_256x16.sv",
    "rtl/common/sram_2p_256x32.sv",
    "rtl/common/sync_cell.sv",
    "rtl/slice/bxid_slice.sv",
    "rtl/slice/fit_fields.sv",
    "rtl/slice/fit_lane.sv",
    "rtl/slice/fit_moments.sv",
    "rtl/slice/fit_reciprocal.sv",
    "rtl/slice/fit_residual.sv",
    "rtl/slice/fit_scale.sv",
    "rtl/slice/hit_buffer.sv",
    "rtl/slice/hit_ingest.sv",
    "rtl/slice/offset_table.sv",
    "rtl/slice/overlap_link.sv",
    "rtl/slice/reselect.sv",
    "rtl/slice/seeder.sv",
    "rtl/slice/segment_queue.sv",
    "rtl/slice/slice_front.sv",
    "rtl/slice/slice_regs.sv",
    "rtl/slice/window_control.sv",
    "rtl/top/axi_regs.sv",
    "rtl/top/bxid.sv",
    "rtl/top/clock_root.sv",
    "rtl/top/config_bridge.sv",
    "rtl/top/crossing_input.sv",
    "rtl/top/crossing_pins.sv",
    "rtl/top/event_counter.sv",
    "rtl/top/hit_gate.sv",
    "rtl/top/hit_input.sv",
    "rtl/top/hit_router.sv",
    "rtl/top/segment_merge.sv",
    "rtl/top/segment_output.sv",
    "rtl/top/segment_pair_link.sv",
    "rtl/top/stream_skid.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bxid_tb",
    "files": [
      "tb/bxid_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=latency",
      "+test=backpressure",
      "+test=overlap",
      "+test=wrap",
      "+test=drops",
      "+test=registers",
      "+test=ecc",
      "+test=table_access",
      "+test=resets",
      "+test=fitstress"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bxid_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "bxid_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bxid/setup.tcl",
    "sdc": [
      "constraints/bxid_func.sdc"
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
