{
  "top": "ssa_top",
  "files": [
    "rtl/common/ssa_pkg.sv",
    "rtl/common/ssa_reset_sync.sv",
    "rtl/common/ssa_sync.sv",
    "rtl/common/ssa_clock_gate.sv",
    "rtl/common/ssa_clock_mux.sv",
    "rtl/common/ssa_reset_handshake.sv",
    "rtl/common/ssa_async_fifo.sv",
    "rtl/common/ssa_sram_256x64.sv",
    "rtl/common/ssa_sram_128x64.sv",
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
    "rtl/lane/ssa_lane.sv",
    "rtl/top/ssa_xbar_port.sv",
    "rtl/top/ssa_bank.sv",
    "rtl/top/ssa_xbar.sv",
    "rtl/top/ssa_block_pool.sv",
    "rtl/top/ssa_desc_queue.sv",
    "rtl/top/ssa_agent_read_ahead.sv",
    "rtl/top/ssa_agent_rx.sv",
    "rtl/top/ssa_agent_tx.sv",
    "rtl/top/ssa_lane_agent.sv",
    "rtl/top/ssa_lane_picker.sv",
    "rtl/top/ssa_tag_table.sv",
    "rtl/top/ssa_registers.sv",
    "rtl/top/ssa_ingress.sv",
    "rtl/top/ssa_egress.sv",
    "rtl/top/ssa_dut_port.sv",
    "rtl/top/ssa_top.sv"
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
      "port": "rx_clk_0",
      "period_ns": 3.333,
      "target_ns": 3.333
    },
    {
      "port": "rx_clk_1",
      "period_ns": 3.333,
      "target_ns": 3.333
    },
    {
      "port": "rx_clk_2",
      "period_ns": 3.333,
      "target_ns": 3.333
    },
    {
      "port": "rx_clk_3",
      "period_ns": 3.333,
      "target_ns": 3.333
    },
    {
      "port": "rx_clk_4",
      "period_ns": 3.333,
      "target_ns": 3.333
    },
    {
      "port": "rx_clk_5",
      "period_ns": 3.333,
      "target_ns": 3.333
    },
    {
      "port": "rx_clk_6",
      "period_ns": 3.333,
      "target_ns": 3.333
    },
    {
      "port": "rx_clk_7",
      "period_ns": 3.333,
      "target_ns": 3.333
    },
    {
      "port": "dut_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "dut_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ssa_top_tb",
    "files": [
      "tb/ssa_tb_crc_pkg.sv",
      "tb/ssa_tb_pkg.sv",
      "tb/ssa_tb_host_link.sv",
      "tb/ssa_tb_dut_stream.sv",
      "tb/ssa_tb_credit_monitor.sv",
      "tb/ssa_top_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=dut_gaps",
      "+test=one_lane",
      "+test=two_lanes",
      "+test=credit_withheld",
      "+test=close_collision",
      "+test=nak_replay",
      "+test=credit",
      "+test=reset_core,bad_frame_credit",
      "+test=reset_tx,lane_open_done",
      "+test=reset_rx,short_frame_runs,disabled_lane_queue",
      "+test=reset_dut,legal_assertions,core_reset_port"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ssa_reference.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "ssa_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ssa_top_func.sdc"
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