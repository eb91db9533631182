{
  "top": "ssa_lane",
  "files": [
    "rtl/common/ssa_pkg.sv",
    "rtl/common/ssa_reset_sync.sv",
    "rtl/common/ssa_sync.sv",
    "rtl/common/ssa_clock_gate.sv",
    "rtl/common/ssa_clock_mux.sv",
    "rtl/common/ssa_reset_handshake.sv",
    "rtl/common/ssa_async_fifo.sv",
    "rtl/lane/ssa_phy_rx.sv",
    "rtl/lane/ssa_elastic_buffer.sv",
    "rtl/lane/ssa_rx_decode.sv",
    "rtl/lane/ssa_crc_check.sv",
    "rtl/lane/ssa_crc_gen.sv",
    "rtl/lane/ssa_link_layer.sv",
    "rtl/lane/ssa_framer.sv",
    "rtl/lane/ssa_phy_tx.sv",
    "rtl/lane/ssa_count_sync.sv",
    "rtl/lane/ssa_output_buffer.sv",
    "rtl/lane/ssa_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "tx_clk",
      "period_ns": 3.333,
      "target_ns": 3.333
    },
    {
      "port": "rx_clk",
      "period_ns": 3.333,
      "target_ns": 3.333
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ssa_lane_tb",
    "files": [
      "tb/ssa_tb_crc_pkg.sv",
      "tb/ssa_tb_pkg.sv",
      "tb/ssa_tb_host_link.sv",
      "tb/ssa_tb_lane_agent.sv",
      "tb/ssa_tb_credit_monitor.sv",
      "tb/ssa_lane_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=frames",
      "+test=elastic_slow",
      "+test=elastic_fast",
      "+test=connection",
      "+test=credit_timeout",
      "+test=reset_core",
      "+test=reset_tx",
      "+test=reset_rx",
      "+test=scan_clock",
      "+test=credit_overrun",
      "+test=answer_before_done,open_after_close,open_at_align",
      "+test=frame_after_core_reset,core_reset_opening,rrdy_at_frame_start"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ssa_reference.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ssa_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}