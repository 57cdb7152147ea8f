{
  "top": "hawfinch_lane",
  "files": [
    "rtl/common/hawfinch_pkg.sv",
    "rtl/lane/hawfinch_round_saturate.sv",
    "rtl/lane/hawfinch_complex_multiply.sv",
    "rtl/lane/hawfinch_lane_index.sv",
    "rtl/lane/hawfinch_lane_tables.sv",
    "rtl/lane/hawfinch_lane_tap_sum.sv",
    "rtl/lane/hawfinch_lane_coupling.sv",
    "rtl/lane/hawfinch_lane_sum.sv",
    "rtl/lane/hawfinch_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hawfinch_tb",
    "files": [
      "rtl/common/hawfinch_sync.sv",
      "rtl/common/hawfinch_clock_gate.sv",
      "rtl/common/hawfinch_clock_or.sv",
      "rtl/common/hawfinch_clock_select.sv",
      "rtl/common/hawfinch_async_fifo.sv",
      "rtl/memory/hawfinch_coupling_memory.sv",
      "rtl/memory/hawfinch_covariance_memory.sv",
      "rtl/memory/hawfinch_table_memory.sv",
      "rtl/memory/hawfinch_capture_memory.sv",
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
      "rtl/top/hawfinch.sv",
      "tb/hawfinch_tb_pkg.sv",
      "tb/hawfinch_tb_clocks.sv",
      "tb/hawfinch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=packets",
      "+test=coupling",
      "+test=adapt",
      "+test=rate",
      "+test=reset_sample",
      "+test=reset_adapt"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/hawfinch_lane/func_a.sdc",
      "constraints/hawfinch_lane/environment.sdc",
      "constraints/hawfinch_lane/ports.sdc"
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
