{
  "top": "hawfinch",
  "files": [
    "rtl/common/hawfinch_pkg.sv",
    "rtl/common/hawfinch_sync.sv",
    "rtl/common/hawfinch_clock_gate.sv",
    "rtl/common/hawfinch_clock_or.sv",
    "rtl/common/hawfinch_clock_select.sv",
    "rtl/common/hawfinch_async_fifo.sv",
    "rtl/memory/hawfinch_coupling_memory.sv",
    "rtl/memory/hawfinch_covariance_memory.sv",
    "rtl/memory/hawfinch_table_memory.sv",
    "rtl/memory/hawfinch_capture_memory.sv",
    "rtl/lane/hawfinch_round_saturate.sv",
    "rtl/lane/hawfinch_complex_multiply.sv",
    "rtl/lane/hawfinch_lane_index.sv",
    "rtl/lane/hawfinch_lane_tables.sv",
    "rtl/lane/hawfinch_lane_tap_sum.sv",
    "rtl/lane/hawfinch_lane_coupling.sv",
    "rtl/lane/hawfinch_lane_sum.sv",
    "rtl/lane/hawfinch_lane.sv",
    "rtl/top/hawfinch_reset_control.sv",
    "rtl/top/hawfinch_clock_mux.sv",
    "rtl/top/hawfinch_packet_decoder.sv",
    "rtl/top/hawfinch_table_buffer.sv",
    "rtl/top/hawfinch_config_bus.sv",
    "rtl/top/hawfinch_coupling_control.sv",
    "rtl/top/hawfinch_exchange.sv",
    "rtl/top/hawfinch_update_receiver.sv",
    "rtl/top/hawfinch_report_mux.sv",
    "rtl/top/hawfinch_capture.sv",
    "rtl/top/hawfinch_engine_mac.sv",
    "rtl/top/hawfinch_engine_reciprocal.sv",
    "rtl/top/hawfinch_engine.sv",
    "rtl/top/hawfinch_loader.sv",
    "rtl/top/hawfinch_status.sv",
    "rtl/top/hawfinch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "clk_b",
      "period_ns": 1.3563,
      "target_ns": 1.3563
    },
    {
      "port": "clk_adp",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "scan_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hawfinch_tb",
    "files": [
      "tb/hawfinch_tb_pkg.sv",
      "tb/hawfinch_tb_clocks.sv",
      "tb/hawfinch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=packets",
      "+test=coupling",
      "+test=adapt",
      "+test=rate",
      "+test=reset_sample",
      "+test=reset_adapt",
      "+test=sweep_capture",
      "+test=sweep_switch",
      "+test=first_access",
      "+test=status_order",
      "+test=frame_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/",
  "macros": [
    "hawfinch_lane",
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/hawfinch/clocks.sdc",
      "constraints/hawfinch/environment.sdc",
      "constraints/hawfinch/crossings.sdc",
      "constraints/hawfinch/func_a.sdc"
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
