// Sukkur-SSA top

module ssa_top
  import ssa_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic        dut_clk,
  input  logic        dut_rst_n,
  input  logic        rx_clk_0,
  input  logic        rx_rst_n_0,
  input  logic        rx_clk_1,
  input  logic        rx_rst_n_1,
  input  logic        rx_clk_2,
  input  logic        rx_rst_n_2,
  input  logic        rx_clk_3,
  input  logic        rx_rst_n_3,
  input  logic        rx_clk_4,
  input  logic        rx_rst_n_4,
  input  logic        rx_clk_5,
  input  logic        rx_rst_n_5,
  input  logic        rx_clk_6,
  input  logic        rx_rst_n_6,
  input  logic        rx_clk_7,
  input  logic        rx_rst_n_7,
  input  logic [63:0] phy0_rx_data,
  input  logic [7:0]  phy0_rx_ctrl,
  output logic [63:0] phy0_tx_data,
  output logic [7:0]  phy0_tx_ctrl,
  input  logic [63:0] phy1_rx_data,
  input  logic [7:0]  phy1_rx_ctrl,
  output logic [63:0] phy1_tx_data,
  output logic [7:0]  phy1_tx_ctrl,
  input  logic [63:0] phy2_rx_data,
  input  logic [7:0]  phy2_rx_ctrl,
  output logic [63:0] phy2_tx_data,
  output logic [7:0]  phy2_tx_ctrl,
  input  logic [63:0] phy3_rx_data,
  input  logic [7:0]  phy3_rx_ctrl,
  output logic [63:0] phy3_tx_data,
  output logic [7:0]  phy3_tx_ctrl,
  input  logic [63:0] phy4_rx_data,
  input  logic [7:0]  phy4_rx_ctrl,
  output logic [63:0] phy4_tx_data,
  output logic [7:0]  phy4_tx_ctrl,
  input  logic [63:0] phy5_rx_data,
  input  logic [7:0]  phy5_rx_ctrl,
  output logic [63:0] phy5_tx_data,
  output logic [7:0]  phy5_tx_ctrl,
  input  logic [63:0] phy6_rx_data,
  input  logic [7:0]  phy6_rx_ctrl,
  output logic [63:0] phy6_tx_data,
  output logic [7:0]  phy6_tx_ctrl,
  input  logic [63:0] phy7_rx_data,
  input  logic [7:0]  phy7_rx_ctrl,
  output logic [63:0] phy7_tx_data,
  output logic [7:0]  phy7_tx_ctrl,
  input  logic [127:0] dut_in_data,
  input  logic        dut_in_valid,
  output logic        dut_in_ready,
  output logic [127:0] dut_out_data,
  output logic        dut_out_valid,
  input  logic        dut_out_ready,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out
);

  localparam int CLIENTS = NUM_LANES + 1;

  // clocks and resets
  logic                            core_clock;
  logic                            dut_clock;
  logic                            core_reset;
  logic                            dut_reset;

  // lane pins gathered into arrays
  logic [NUM_LANES-1:0]            rx_clock;
  logic [NUM_LANES-1:0]            rx_reset_n;
  logic [NUM_LANES-1:0][63:0]      phy_rx_data;
  logic [NUM_LANES-1:0][7:0]       phy_rx_ctrl;
  logic [NUM_LANES-1:0][63:0]      phy_tx_data;
  logic [NUM_LANES-1:0][7:0]       phy_tx_ctrl;

  // lane to agent
  logic [NUM_LANES-1:0][71:0]      rxq_data;
  logic [NUM_LANES-1:0]            rxq_valid;
  logic [NUM_LANES-1:0]            rxq_ready;
  logic [NUM_LANES-1:0][71:0]      txq_data;
  logic [NUM_LANES-1:0]            txq_valid;
  logic [NUM_LANES-1:0]            txq_ready;
  logic [NUM_LANES-1:0][5:0]       rx_credit_count;
  logic [NUM_LANES-1:0][5:0]       tx_complete_count;
  logic [NUM_LANES-1:0][4:0]       tx_pending_count;
  logic [NUM_LANES-1:0]            close_ack;
  logic [NUM_LANES-1:0][7:0]       crc_errors;

  // crossbar clients
  logic [CLIENTS-1:0]              xbar_wr_valid;
  logic [CLIENTS-1:0][11:0]        xbar_wr_addr;
  logic [CLIENTS-1:0][63:0]        xbar_wr_data;
  logic [CLIENTS-1:0]              xbar_wr_ready;
  logic [CLIENTS-1:0]              xbar_rd_valid;
  logic [CLIENTS-1:0][11:0]        xbar_rd_addr;
  logic [CLIENTS-1:0]              xbar_rd_ready;
  logic [CLIENTS-1:0]              xbar_rsp_valid;
  logic [CLIENTS-1:0][63:0]        xbar_rsp_data;

  // receive pool
  logic [NUM_LANES-1:0]            rx_reserve_valid;
  logic [NUM_LANES-1:0][2:0]       rx_reserve_count;
  logic [NUM_LANES-1:0]            rx_reserve_ready;
  logic [NUM_LANES-1:0]            rx_take_valid;
  logic [NUM_LANES-1:0][6:0]       rx_take_block;
  logic [NUM_LANES-1:0]            rx_release_valid;
  logic [NUM_LANES-1:0][2:0]       rx_release_count;
  logic [NUM_LANES-1:0]            rx_lane_free_valid;
  logic [NUM_LANES-1:0][6:0]       rx_lane_free_block;
  logic [NUM_LANES-1:0]            rx_lane_free_ready;
  logic                            rx_free_valid;
  logic [6:0]                      rx_free_block;
  logic [2:0]                      rx_free_lane;

  // transmit pool
  logic [NUM_LANES-1:0]            tx_reserve_valid;
  logic [NUM_LANES-1:0][2:0]       tx_reserve_count;
  logic [NUM_LANES-1:0]            tx_reserve_ready;
  logic [NUM_LANES-1:0]            tx_take_valid;
  logic [NUM_LANES-1:0][6:0]       tx_take_block;
  logic [NUM_LANES-1:0]            tx_lane_free_valid;
  logic [NUM_LANES-1:0][6:0]       tx_lane_free_block;
  logic [NUM_LANES-1:0]            tx_lane_free_ready;
  logic [NUM_LANES-1:0][6:0]       tx_held;
  logic                            tx_free_valid;
  logic [6:0]                      tx_free_block;
  logic [2:0]                      tx_free_lane;

  // receive descriptor queue
  logic [NUM_LANES-1:0]            rxd_write_valid;
  logic [NUM_LANES-1:0][3:0]       rxd_write_slot;
  logic [NUM_LANES-1:0][63:0]      rxd_write_data;
  logic [NUM_LANES-1:0]            rxd_write_ready;
  logic [NUM_LANES-1:0]            rxd_read_valid;
  logic [3:0]                      rxd_read_slot;
  logic [NUM_LANES-1:0]            rxd_read_ready;
  logic [63:0]                     rxd_read_data;
  logic [NUM_LANES-1:0]            rxd_advance;
  logic [NUM_LANES-1:0][4:0]       rxd_count;

  // transmit descriptor queue
  logic [NUM_LANES-1:0]            txd_write_valid;
  logic [3:0]                      txd_write_slot;
  logic [63:0]                     txd_write_data;
  logic [NUM_LANES-1:0]            txd_write_ready;
  logic [NUM_LANES-1:0]            txd_read_valid;
  logic [NUM_LANES-1:0][3:0]       txd_read_slot;
  logic [NUM_LANES-1:0]            txd_read_ready;
  logic [63:0]                     txd_read_data;
  logic [NUM_LANES-1:0]            txd_advance;
  logic [NUM_LANES-1:0][4:0]       txd_write_pointer;
  logic [NUM_LANES-1:0][3:0]       txd_write_slot_next;
  logic [NUM_LANES-1:0][4:0]       txd_queue_pointer;
  logic [NUM_LANES-1:0][4:0]       txd_agent_pointer;
  logic [NUM_LANES-1:0][4:0]       txd_count;

  // tag table
  logic                            lookup_valid;
  logic [7:0]                      lookup_tag;
  logic                            decision_valid;
  logic                            decision_drop;
  logic [2:0]                      decision_lane;
  logic [7:0]                      decision_initiator;
  logic                            cancel_valid;
  logic [7:0]                      cancel_tag;
  logic [NUM_LANES-1:0]            lane_connected;
  logic [NUM_LANES-1:0][7:0]       lane_initiator;
  logic [NUM_LANES-1:0][7:0]       lane_connection;
  logic [NUM_LANES-1:0][4:0]       lane_queued;
  logic [NUM_LANES-1:0]            update_valid;
  logic [NUM_LANES-1:0][7:0]       update_tag;
  logic [NUM_LANES-1:0]            done_valid;
  logic [NUM_LANES-1:0][7:0]       done_tag;

  // header bus and committed words
  logic [NUM_LANES-1:0]            hdr_valid;
  logic [63:0]                     hdr_word;
  logic [1:0]                      hdr_index;
  logic [3:0]                      hdr_slot;
  logic [7:0]                      hdr_initiator;
  logic [NUM_LANES-1:0][7:0]       tx_commit_words;

  // configuration
  logic [NUM_LANES-1:0]            cfg_lane_enable;
  logic [15:0]                     cfg_credit_timeout;
  logic [6:0]                      cfg_rx_cap;
  logic [6:0]                      cfg_tx_cap;
  logic [7:0]                      cfg_retry_delay;

  // select scan_clk at the roots in test mode
  ssa_clock_mux u_core_clock_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  ssa_clock_mux u_dut_clock_mux (
    .clk       (dut_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (dut_clock)
  );

  ssa_reset_sync u_core_reset_sync (
    .clk     (core_clock),
    .reset_n (core_rst_n),
    .reset   (core_reset)
  );

  ssa_reset_sync u_dut_reset_sync (
    .clk     (dut_clock),
    .reset_n (dut_rst_n),
    .reset   (dut_reset)
  );

  // gather the lane pins
  assign rx_clock[0] = rx_clk_0;
  assign rx_clock[1] = rx_clk_1;
  assign rx_clock[2] = rx_clk_2;
  assign rx_clock[3] = rx_clk_3;
  assign rx_clock[4] = rx_clk_4;
  assign rx_clock[5] = rx_clk_5;
  assign rx_clock[6] = rx_clk_6;
  assign rx_clock[7] = rx_clk_7;

  assign rx_reset_n[0] = rx_rst_n_0;
  assign rx_reset_n[1] = rx_rst_n_1;
  assign rx_reset_n[2] = rx_rst_n_2;
  assign rx_reset_n[3] = rx_rst_n_3;
  assign rx_reset_n[4] = rx_rst_n_4;
  assign rx_reset_n[5] = rx_rst_n_5;
  assign rx_reset_n[6] = rx_rst_n_6;
  assign rx_reset_n[7] = rx_rst_n_7;

  assign phy_rx_data[0] = phy0_rx_data;
  assign phy_rx_data[1] = phy1_rx_data;
  assign phy_rx_data[2] = phy2_rx_data;
  assign phy_rx_data[3] = phy3_rx_data;
  assign phy_rx_data[4] = phy4_rx_data;
  assign phy_rx_data[5] = phy5_rx_data;
  assign phy_rx_data[6] = phy6_rx_data;
  assign phy_rx_data[7] = phy7_rx_data;

  assign phy_rx_ctrl[0] = phy0_rx_ctrl;
  assign phy_rx_ctrl[1] = phy1_rx_ctrl;
  assign phy_rx_ctrl[2] = phy2_rx_ctrl;
  assign phy_rx_ctrl[3] = phy3_rx_ctrl;
  assign phy_rx_ctrl[4] = phy4_rx_ctrl;
  assign phy_rx_ctrl[5] = phy5_rx_ctrl;
  assign phy_rx_ctrl[6] = phy6_rx_ctrl;
  assign phy_rx_ctrl[7] = phy7_rx_ctrl;

  assign phy0_tx_data = phy_tx_data[0];
  assign phy1_tx_data = phy_tx_data[1];
  assign phy2_tx_data = phy_tx_data[2];
  assign phy3_tx_data = phy_tx_data[3];
  assign phy4_tx_data = phy_tx_data[4];
  assign phy5_tx_data = phy_tx_data[5];
  assign phy6_tx_data = phy_tx_data[6];
  assign phy7_tx_data = phy_tx_data[7];

  assign phy0_tx_ctrl = phy_tx_ctrl[0];
  assign phy1_tx_ctrl = phy_tx_ctrl[1];
  assign phy2_tx_ctrl = phy_tx_ctrl[2];
  assign phy3_tx_ctrl = phy_tx_ctrl[3];
  assign phy4_tx_ctrl = phy_tx_ctrl[4];
  assign phy5_tx_ctrl = phy_tx_ctrl[5];
  assign phy6_tx_ctrl = phy_tx_ctrl[6];
  assign phy7_tx_ctrl = phy_tx_ctrl[7];

  // the top's own chains are stitched in the layout
  assign scan_out[39:32] = '0;

  // lane 0
  ssa_lane u_lane0 (
    .rx_clk             (rx_clock[0]),
    .rx_rst_n           (rx_reset_n[0]),
    .tx_clk             (tx_clk),
    .tx_rst_n           (tx_rst_n),
    .phy_rx_data        (phy_rx_data[0]),
    .phy_rx_ctrl        (phy_rx_ctrl[0]),
    .phy_tx_data        (phy_tx_data[0]),
    .phy_tx_ctrl        (phy_tx_ctrl[0]),
    .core_clk           (core_clock),
    .core_rst_n         (core_rst_n),
    .rxq_data           (rxq_data[0]),
    .rxq_valid          (rxq_valid[0]),
    .rxq_ready          (rxq_ready[0]),
    .txq_data           (txq_data[0]),
    .txq_valid          (txq_valid[0]),
    .txq_ready          (txq_ready[0]),
    .rx_credit_count    (rx_credit_count[0]),
    .tx_complete_count  (tx_complete_count[0]),
    .tx_pending_count   (tx_pending_count[0]),
    .close_ack          (close_ack[0]),
    .cfg_enable         (cfg_lane_enable[0]),
    .cfg_credit_timeout (cfg_credit_timeout),
    .sts_crc_errors     (crc_errors[0]),
    .scan_clk           (scan_clk),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0])
  );

  ssa_lane_agent u_agent0 (
    .clk               (core_clock),
    .reset             (core_reset),
    .lane_number       (3'd0),
    .cfg_retry_delay   (cfg_retry_delay),
    .rxq_data          (rxq_data[0]),
    .rxq_valid         (rxq_valid[0]),
    .rxq_ready         (rxq_ready[0]),
    .txq_data          (txq_data[0]),
    .txq_valid         (txq_valid[0]),
    .txq_ready         (txq_ready[0]),
    .rx_credit_count   (rx_credit_count[0]),
    .tx_complete_count (tx_complete_count[0]),
    .tx_pending_count  (tx_pending_count[0]),
    .close_ack         (close_ack[0]),
    .xbar_wr_valid     (xbar_wr_valid[0]),
    .xbar_wr_addr      (xbar_wr_addr[0]),
    .xbar_wr_data      (xbar_wr_data[0]),
    .xbar_wr_ready     (xbar_wr_ready[0]),
    .xbar_rd_valid     (xbar_rd_valid[0]),
    .xbar_rd_addr      (xbar_rd_addr[0]),
    .xbar_rd_ready     (xbar_rd_ready[0]),
    .xbar_rsp_valid    (xbar_rsp_valid[0]),
    .xbar_rsp_data     (xbar_rsp_data[0]),
    .rx_reserve_valid  (rx_reserve_valid[0]),
    .rx_reserve_count  (rx_reserve_count[0]),
    .rx_reserve_ready  (rx_reserve_ready[0]),
    .rx_take_valid     (rx_take_valid[0]),
    .rx_take_block     (rx_take_block[0]),
    .rx_release_valid  (rx_release_valid[0]),
    .rx_release_count  (rx_release_count[0]),
    .rx_free_valid     (rx_lane_free_valid[0]),
    .rx_free_block     (rx_lane_free_block[0]),
    .rx_free_ready     (rx_lane_free_ready[0]),
    .tx_free_valid     (tx_lane_free_valid[0]),
    .tx_free_block     (tx_lane_free_block[0]),
    .tx_free_ready     (tx_lane_free_ready[0]),
    .rxd_write_valid   (rxd_write_valid[0]),
    .rxd_write_slot    (rxd_write_slot[0]),
    .rxd_write_data    (rxd_write_data[0]),
    .rxd_write_ready   (rxd_write_ready[0]),
    .rxd_count         (rxd_count[0]),
    .txd_read_valid    (txd_read_valid[0]),
    .txd_read_slot     (txd_read_slot[0]),
    .txd_read_ready    (txd_read_ready[0]),
    .txd_read_data     (txd_read_data),
    .txd_write_pointer (txd_write_pointer[0]),
    .txd_read_pointer  (txd_agent_pointer[0]),
    .tx_commit_words   (tx_commit_words[0]),
    .lane_connected    (lane_connected[0]),
    .lane_initiator    (lane_initiator[0]),
    .lane_connection   (lane_connection[0]),
    .lane_queued       (lane_queued[0]),
    .update_valid      (update_valid[0]),
    .update_tag        (update_tag[0]),
    .done_valid        (done_valid[0]),
    .done_tag          (done_tag[0]),
    .hdr_valid         (hdr_valid[0]),
    .hdr_index         (hdr_index),
    .hdr_word          (hdr_word),
    .hdr_slot          (hdr_slot),
    .hdr_initiator     (hdr_initiator)
  );

  // lane 1
  ssa_lane u_lane1 (
    .rx_clk             (rx_clock[1]),
    .rx_rst_n           (rx_reset_n[1]),
    .tx_clk             (tx_clk),
    .tx_rst_n           (tx_rst_n),
    .phy_rx_data        (phy_rx_data[1]),
    .phy_rx_ctrl        (phy_rx_ctrl[1]),
    .phy_tx_data        (phy_tx_data[1]),
    .phy_tx_ctrl        (phy_tx_ctrl[1]),
    .core_clk           (core_clock),
    .core_rst_n         (core_rst_n),
    .rxq_data           (rxq_data[1]),
    .rxq_valid          (rxq_valid[1]),
    .rxq_ready          (rxq_ready[1]),
    .txq_data           (txq_data[1]),
    .txq_valid          (txq_valid[1]),
    .txq_ready          (txq_ready[1]),
    .rx_credit_count    (rx_credit_count[1]),
    .tx_complete_count  (tx_complete_count[1]),
    .tx_pending_count   (tx_pending_count[1]),
    .close_ack          (close_ack[1]),
    .cfg_enable         (cfg_lane_enable[1]),
    .cfg_credit_timeout (cfg_credit_timeout),
    .sts_crc_errors     (crc_errors[1]),
    .scan_clk           (scan_clk),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4])
  );

  ssa_lane_agent u_agent1 (
    .clk               (core_clock),
    .reset             (core_reset),
    .lane_number       (3'd1),
    .cfg_retry_delay   (cfg_retry_delay),
    .rxq_data          (rxq_data[1]),
    .rxq_valid         (rxq_valid[1]),
    .rxq_ready         (rxq_ready[1]),
    .txq_data          (txq_data[1]),
    .txq_valid         (txq_valid[1]),
    .txq_ready         (txq_ready[1]),
    .rx_credit_count   (rx_credit_count[1]),
    .tx_complete_count (tx_complete_count[1]),
    .tx_pending_count  (tx_pending_count[1]),
    .close_ack         (close_ack[1]),
    .xbar_wr_valid     (xbar_wr_valid[1]),
    .xbar_wr_addr      (xbar_wr_addr[1]),
    .xbar_wr_data      (xbar_wr_data[1]),
    .xbar_wr_ready     (xbar_wr_ready[1]),
    .xbar_rd_valid     (xbar_rd_valid[1]),
    .xbar_rd_addr      (xbar_rd_addr[1]),
    .xbar_rd_ready     (xbar_rd_ready[1]),
    .xbar_rsp_valid    (xbar_rsp_valid[1]),
    .xbar_rsp_data     (xbar_rsp_data[1]),
    .rx_reserve_valid  (rx_reserve_valid[1]),
    .rx_reserve_count  (rx_reserve_count[1]),
    .rx_reserve_ready  (rx_reserve_ready[1]),
    .rx_take_valid     (rx_take_valid[1]),
    .rx_take_block     (rx_take_block[1]),
    .rx_release_valid  (rx_release_valid[1]),
    .rx_release_count  (rx_release_count[1]),
    .rx_free_valid     (rx_lane_free_valid[1]),
    .rx_free_block     (rx_lane_free_block[1]),
    .rx_free_ready     (rx_lane_free_ready[1]),
    .tx_free_valid     (tx_lane_free_valid[1]),
    .tx_free_block     (tx_lane_free_block[1]),
    .tx_free_ready     (tx_lane_free_ready[1]),
    .rxd_write_valid   (rxd_write_valid[1]),
    .rxd_write_slot    (rxd_write_slot[1]),
    .rxd_write_data    (rxd_write_data[1]),
    .rxd_write_ready   (rxd_write_ready[1]),
    .rxd_count         (rxd_count[1]),
    .txd_read_valid    (txd_read_valid[1]),
    .txd_read_slot     (txd_read_slot[1]),
    .txd_read_ready    (txd_read_ready[1]),
    .txd_read_data     (txd_read_data),
    .txd_write_pointer (txd_write_pointer[1]),
    .txd_read_pointer  (txd_agent_pointer[1]),
    .tx_commit_words   (tx_commit_words[1]),
    .lane_connected    (lane_connected[1]),
    .lane_initiator    (lane_initiator[1]),
    .lane_connection   (lane_connection[1]),
    .lane_queued       (lane_queued[1]),
    .update_valid      (update_valid[1]),
    .update_tag        (update_tag[1]),
    .done_valid        (done_valid[1]),
    .done_tag          (done_tag[1]),
    .hdr_valid         (hdr_valid[1]),
    .hdr_index         (hdr_index),
    .hdr_word          (hdr_word),
    .hdr_slot          (hdr_slot),
    .hdr_initiator     (hdr_initiator)
  );

  // lane 2
  ssa_lane u_lane2 (
    .rx_clk             (rx_clock[2]),
    .rx_rst_n           (rx_reset_n[2]),
    .tx_clk             (tx_clk),
    .tx_rst_n           (tx_rst_n),
    .phy_rx_data        (phy_rx_data[2]),
    .phy_rx_ctrl        (phy_rx_ctrl[2]),
    .phy_tx_data        (phy_tx_data[2]),
    .phy_tx_ctrl        (phy_tx_ctrl[2]),
    .core_clk           (core_clock),
    .core_rst_n         (core_rst_n),
    .rxq_data           (rxq_data[2]),
    .rxq_valid          (rxq_valid[2]),
    .rxq_ready          (rxq_ready[2]),
    .txq_data           (txq_data[2]),
    .txq_valid          (txq_valid[2]),
    .txq_ready          (txq_ready[2]),
    .rx_credit_count    (rx_credit_count[2]),
    .tx_complete_count  (tx_complete_count[2]),
    .tx_pending_count   (tx_pending_count[2]),
    .close_ack          (close_ack[2]),
    .cfg_enable         (cfg_lane_enable[2]),
    .cfg_credit_timeout (cfg_credit_timeout),
    .sts_crc_errors     (crc_errors[2]),
    .scan_clk           (scan_clk),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8])
  );

  ssa_lane_agent u_agent2 (
    .clk               (core_clock),
    .reset             (core_reset),
    .lane_number       (3'd2),
    .cfg_retry_delay   (cfg_retry_delay),
    .rxq_data          (rxq_data[2]),
    .rxq_valid         (rxq_valid[2]),
    .rxq_ready         (rxq_ready[2]),
    .txq_data          (txq_data[2]),
    .txq_valid         (txq_valid[2]),
    .txq_ready         (txq_ready[2]),
    .rx_credit_count   (rx_credit_count[2]),
    .tx_complete_count (tx_complete_count[2]),
    .tx_pending_count  (tx_pending_count[2]),
    .close_ack         (close_ack[2]),
    .xbar_wr_valid     (xbar_wr_valid[2]),
    .xbar_wr_addr      (xbar_wr_addr[2]),
    .xbar_wr_data      (xbar_wr_data[2]),
    .xbar_wr_ready     (xbar_wr_ready[2]),
    .xbar_rd_valid     (xbar_rd_valid[2]),
    .xbar_rd_addr      (xbar_rd_addr[2]),
    .xbar_rd_ready     (xbar_rd_ready[2]),
    .xbar_rsp_valid    (xbar_rsp_valid[2]),
    .xbar_rsp_data     (xbar_rsp_data[2]),
    .rx_reserve_valid  (rx_reserve_valid[2]),
    .rx_reserve_count  (rx_reserve_count[2]),
    .rx_reserve_ready  (rx_reserve_ready[2]),
    .rx_take_valid     (rx_take_valid[2]),
    .rx_take_block     (rx_take_block[2]),
    .rx_release_valid  (rx_release_valid[2]),
    .rx_release_count  (rx_release_count[2]),
    .rx_free_valid     (rx_lane_free_valid[2]),
    .rx_free_block     (rx_lane_free_block[2]),
    .rx_free_ready     (rx_lane_free_ready[2]),
    .tx_free_valid     (tx_lane_free_valid[2]),
    .tx_free_block     (tx_lane_free_block[2]),
    .tx_free_ready     (tx_lane_free_ready[2]),
    .rxd_write_valid   (rxd_write_valid[2]),
    .rxd_write_slot    (rxd_write_slot[2]),
    .rxd_write_data    (rxd_write_data[2]),
    .rxd_write_ready   (rxd_write_ready[2]),
    .rxd_count         (rxd_count[2]),
    .txd_read_valid    (txd_read_valid[2]),
    .txd_read_slot     (txd_read_slot[2]),
    .txd_read_ready    (txd_read_ready[2]),
    .txd_read_data     (txd_read_data),
    .txd_write_pointer (txd_write_pointer[2]),
    .txd_read_pointer  (txd_agent_pointer[2]),
    .tx_commit_words   (tx_commit_words[2]),
    .lane_connected    (lane_connected[2]),
    .lane_initiator    (lane_initiator[2]),
    .lane_connection   (lane_connection[2]),
    .lane_queued       (lane_queued[2]),
    .update_valid      (update_valid[2]),
    .update_tag        (update_tag[2]),
    .done_valid        (done_valid[2]),
    .done_tag          (done_tag[2]),
    .hdr_valid         (hdr_valid[2]),
    .hdr_index         (hdr_index),
    .hdr_word          (hdr_word),
    .hdr_slot          (hdr_slot),
    .hdr_initiator     (hdr_initiator)
  );

  // lane 3
  ssa_lane u_lane3 (
    .rx_clk             (rx_clock[3]),
    .rx_rst_n           (rx_reset_n[3]),
    .tx_clk             (tx_clk),
    .tx_rst_n           (tx_rst_n),
    .phy_rx_data        (phy_rx_data[3]),
    .phy_rx_ctrl        (phy_rx_ctrl[3]),
    .phy_tx_data        (phy_tx_data[3]),
    .phy_tx_ctrl        (phy_tx_ctrl[3]),
    .core_clk           (core_clock),
    .core_rst_n         (core_rst_n),
    .rxq_data           (rxq_data[3]),
    .rxq_valid          (rxq_valid[3]),
    .rxq_ready          (rxq_ready[3]),
    .txq_data           (txq_data[3]),
    .txq_valid          (txq_valid[3]),
    .txq_ready          (txq_ready[3]),
    .rx_credit_count    (rx_credit_count[3]),
    .tx_complete_count  (tx_complete_count[3]),
    .tx_pending_count   (tx_pending_count[3]),
    .close_ack          (close_ack[3]),
    .cfg_enable         (cfg_lane_enable[3]),
    .cfg_credit_timeout (cfg_credit_timeout),
    .sts_crc_errors     (crc_errors[3]),
    .scan_clk           (scan_clk),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12])
  );

  ssa_lane_agent u_agent3 (
    .clk               (core_clock),
    .reset             (core_reset),
    .lane_number       (3'd3),
    .cfg_retry_delay   (cfg_retry_delay),
    .rxq_data          (rxq_data[3]),
    .rxq_valid         (rxq_valid[3]),
    .rxq_ready         (rxq_ready[3]),
    .txq_data          (txq_data[3]),
    .txq_valid         (txq_valid[3]),
    .txq_ready         (txq_ready[3]),
    .rx_credit_count   (rx_credit_count[3]),
    .tx_complete_count (tx_complete_count[3]),
    .tx_pending_count  (tx_pending_count[3]),
    .close_ack         (close_ack[3]),
    .xbar_wr_valid     (xbar_wr_valid[3]),
    .xbar_wr_addr      (xbar_wr_addr[3]),
    .xbar_wr_data      (xbar_wr_data[3]),
    .xbar_wr_ready     (xbar_wr_ready[3]),
    .xbar_rd_valid     (xbar_rd_valid[3]),
    .xbar_rd_addr      (xbar_rd_addr[3]),
    .xbar_rd_ready     (xbar_rd_ready[3]),
    .xbar_rsp_valid    (xbar_rsp_valid[3]),
    .xbar_rsp_data     (xbar_rsp_data[3]),
    .rx_reserve_valid  (rx_reserve_valid[3]),
    .rx_reserve_count  (rx_reserve_count[3]),
    .rx_reserve_ready  (rx_reserve_ready[3]),
    .rx_take_valid     (rx_take_valid[3]),
    .rx_take_block     (rx_take_block[3]),
    .rx_release_valid  (rx_release_valid[3]),
    .rx_release_count  (rx_release_count[3]),
    .rx_free_valid     (rx_lane_free_valid[3]),
    .rx_free_block     (rx_lane_free_block[3]),
    .rx_free_ready     (rx_lane_free_ready[3]),
    .tx_free_valid     (tx_lane_free_valid[3]),
    .tx_free_block     (tx_lane_free_block[3]),
    .tx_free_ready     (tx_lane_free_ready[3]),
    .rxd_write_valid   (rxd_write_valid[3]),
    .rxd_write_slot    (rxd_write_slot[3]),
    .rxd_write_data    (rxd_write_data[3]),
    .rxd_write_ready   (rxd_write_ready[3]),
    .rxd_count         (rxd_count[3]),
    .txd_read_valid    (txd_read_valid[3]),
    .txd_read_slot     (txd_read_slot[3]),
    .txd_read_ready    (txd_read_ready[3]),
    .txd_read_data     (txd_read_data),
    .txd_write_pointer (txd_write_pointer[3]),
    .txd_read_pointer  (txd_agent_pointer[3]),
    .tx_commit_words   (tx_commit_words[3]),
    .lane_connected    (lane_connected[3]),
    .lane_initiator    (lane_initiator[3]),
    .lane_connection   (lane_connection[3]),
    .lane_queued       (lane_queued[3]),
    .update_valid      (update_valid[3]),
    .update_tag        (update_tag[3]),
    .done_valid        (done_valid[3]),
    .done_tag          (done_tag[3]),
    .hdr_valid         (hdr_valid[3]),
    .hdr_index         (hdr_index),
    .hdr_word          (hdr_word),
    .hdr_slot          (hdr_slot),
    .hdr_initiator     (hdr_initiator)
  );

  // lane 4
  ssa_lane u_lane4 (
    .rx_clk             (rx_clock[4]),
    .rx_rst_n           (rx_reset_n[4]),
    .tx_clk             (tx_clk),
    .tx_rst_n           (tx_rst_n),
    .phy_rx_data        (phy_rx_data[4]),
    .phy_rx_ctrl        (phy_rx_ctrl[4]),
    .phy_tx_data        (phy_tx_data[4]),
    .phy_tx_ctrl        (phy_tx_ctrl[4]),
    .core_clk           (core_clock),
    .core_rst_n         (core_rst_n),
    .rxq_data           (rxq_data[4]),
    .rxq_valid          (rxq_valid[4]),
    .rxq_ready          (rxq_ready[4]),
    .txq_data           (txq_data[4]),
    .txq_valid          (txq_valid[4]),
    .txq_ready          (txq_ready[4]),
    .rx_credit_count    (rx_credit_count[4]),
    .tx_complete_count  (tx_complete_count[4]),
    .tx_pending_count   (tx_pending_count[4]),
    .close_ack          (close_ack[4]),
    .cfg_enable         (cfg_lane_enable[4]),
    .cfg_credit_timeout (cfg_credit_timeout),
    .sts_crc_errors     (crc_errors[4]),
    .scan_clk           (scan_clk),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[19:16]),
    .scan_out           (scan_out[19:16])
  );

  ssa_lane_agent u_agent4 (
    .clk               (core_clock),
    .reset             (core_reset),
    .lane_number       (3'd4),
    .cfg_retry_delay   (cfg_retry_delay),
    .rxq_data          (rxq_data[4]),
    .rxq_valid         (rxq_valid[4]),
    .rxq_ready         (rxq_ready[4]),
    .txq_data          (txq_data[4]),
    .txq_valid         (txq_valid[4]),
    .txq_ready         (txq_ready[4]),
    .rx_credit_count   (rx_credit_count[4]),
    .tx_complete_count (tx_complete_count[4]),
    .tx_pending_count  (tx_pending_count[4]),
    .close_ack         (close_ack[4]),
    .xbar_wr_valid     (xbar_wr_valid[4]),
    .xbar_wr_addr      (xbar_wr_addr[4]),
    .xbar_wr_data      (xbar_wr_data[4]),
    .xbar_wr_ready     (xbar_wr_ready[4]),
    .xbar_rd_valid     (xbar_rd_valid[4]),
    .xbar_rd_addr      (xbar_rd_addr[4]),
    .xbar_rd_ready     (xbar_rd_ready[4]),
    .xbar_rsp_valid    (xbar_rsp_valid[4]),
    .xbar_rsp_data     (xbar_rsp_data[4]),
    .rx_reserve_valid  (rx_reserve_valid[4]),
    .rx_reserve_count  (rx_reserve_count[4]),
    .rx_reserve_ready  (rx_reserve_ready[4]),
    .rx_take_valid     (rx_take_valid[4]),
    .rx_take_block     (rx_take_block[4]),
    .rx_release_valid  (rx_release_valid[4]),
    .rx_release_count  (rx_release_count[4]),
    .rx_free_valid     (rx_lane_free_valid[4]),
    .rx_free_block     (rx_lane_free_block[4]),
    .rx_free_ready     (rx_lane_free_ready[4]),
    .tx_free_valid     (tx_lane_free_valid[4]),
    .tx_free_block     (tx_lane_free_block[4]),
    .tx_free_ready     (tx_lane_free_ready[4]),
    .rxd_write_valid   (rxd_write_valid[4]),
    .rxd_write_slot    (rxd_write_slot[4]),
    .rxd_write_data    (rxd_write_data[4]),
    .rxd_write_ready   (rxd_write_ready[4]),
    .rxd_count         (rxd_count[4]),
    .txd_read_valid    (txd_read_valid[4]),
    .txd_read_slot     (txd_read_slot[4]),
    .txd_read_ready    (txd_read_ready[4]),
    .txd_read_data     (txd_read_data),
    .txd_write_pointer (txd_write_pointer[4]),
    .txd_read_pointer  (txd_agent_pointer[4]),
    .tx_commit_words   (tx_commit_words[4]),
    .lane_connected    (lane_connected[4]),
    .lane_initiator    (lane_initiator[4]),
    .lane_connection   (lane_connection[4]),
    .lane_queued       (lane_queued[4]),
    .update_valid      (update_valid[4]),
    .update_tag        (update_tag[4]),
    .done_valid        (done_valid[4]),
    .done_tag          (done_tag[4]),
    .hdr_valid         (hdr_valid[4]),
    .hdr_index         (hdr_index),
    .hdr_word          (hdr_word),
    .hdr_slot          (hdr_slot),
    .hdr_initiator     (hdr_initiator)
  );

  // lane 5
  ssa_lane u_lane5 (
    .rx_clk             (rx_clock[5]),
    .rx_rst_n           (rx_reset_n[5]),
    .tx_clk             (tx_clk),
    .tx_rst_n           (tx_rst_n),
    .phy_rx_data        (phy_rx_data[5]),
    .phy_rx_ctrl        (phy_rx_ctrl[5]),
    .phy_tx_data        (phy_tx_data[5]),
    .phy_tx_ctrl        (phy_tx_ctrl[5]),
    .core_clk           (core_clock),
    .core_rst_n         (core_rst_n),
    .rxq_data           (rxq_data[5]),
    .rxq_valid          (rxq_valid[5]),
    .rxq_ready          (rxq_ready[5]),
    .txq_data           (txq_data[5]),
    .txq_valid          (txq_valid[5]),
    .txq_ready          (txq_ready[5]),
    .rx_credit_count    (rx_credit_count[5]),
    .tx_complete_count  (tx_complete_count[5]),
    .tx_pending_count   (tx_pending_count[5]),
    .close_ack          (close_ack[5]),
    .cfg_enable         (cfg_lane_enable[5]),
    .cfg_credit_timeout (cfg_credit_timeout),
    .sts_crc_errors     (crc_errors[5]),
    .scan_clk           (scan_clk),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[23:20]),
    .scan_out           (scan_out[23:20])
  );

  ssa_lane_agent u_agent5 (
    .clk               (core_clock),
    .reset             (core_reset),
    .lane_number       (3'd5),
    .cfg_retry_delay   (cfg_retry_delay),
    .rxq_data          (rxq_data[5]),
    .rxq_valid         (rxq_valid[5]),
    .rxq_ready         (rxq_ready[5]),
    .txq_data          (txq_data[5]),
    .txq_valid         (txq_valid[5]),
    .txq_ready         (txq_ready[5]),
    .rx_credit_count   (rx_credit_count[5]),
    .tx_complete_count (tx_complete_count[5]),
    .tx_pending_count  (tx_pending_count[5]),
    .close_ack         (close_ack[5]),
    .xbar_wr_valid     (xbar_wr_valid[5]),
    .xbar_wr_addr      (xbar_wr_addr[5]),
    .xbar_wr_data      (xbar_wr_data[5]),
    .xbar_wr_ready     (xbar_wr_ready[5]),
    .xbar_rd_valid     (xbar_rd_valid[5]),
    .xbar_rd_addr      (xbar_rd_addr[5]),
    .xbar_rd_ready     (xbar_rd_ready[5]),
    .xbar_rsp_valid    (xbar_rsp_valid[5]),
    .xbar_rsp_data     (xbar_rsp_data[5]),
    .rx_reserve_valid  (rx_reserve_valid[5]),
    .rx_reserve_count  (rx_reserve_count[5]),
    .rx_reserve_ready  (rx_reserve_ready[5]),
    .rx_take_valid     (rx_take_valid[5]),
    .rx_take_block     (rx_take_block[5]),
    .rx_release_valid  (rx_release_valid[5]),
    .rx_release_count  (rx_release_count[5]),
    .rx_free_valid     (rx_lane_free_valid[5]),
    .rx_free_block     (rx_lane_free_block[5]),
    .rx_free_ready     (rx_lane_free_ready[5]),
    .tx_free_valid     (tx_lane_free_valid[5]),
    .tx_free_block     (tx_lane_free_block[5]),
    .tx_free_ready     (tx_lane_free_ready[5]),
    .rxd_write_valid   (rxd_write_valid[5]),
    .rxd_write_slot    (rxd_write_slot[5]),
    .rxd_write_data    (rxd_write_data[5]),
    .rxd_write_ready   (rxd_write_ready[5]),
    .rxd_count         (rxd_count[5]),
    .txd_read_valid    (txd_read_valid[5]),
    .txd_read_slot     (txd_read_slot[5]),
    .txd_read_ready    (txd_read_ready[5]),
    .txd_read_data     (txd_read_data),
    .txd_write_pointer (txd_write_pointer[5]),
    .txd_read_pointer  (txd_agent_pointer[5]),
    .tx_commit_words   (tx_commit_words[5]),
    .lane_connected    (lane_connected[5]),
    .lane_initiator    (lane_initiator[5]),
    .lane_connection   (lane_connection[5]),
    .lane_queued       (lane_queued[5]),
    .update_valid      (update_valid[5]),
    .update_tag        (update_tag[5]),
    .done_valid        (done_valid[5]),
    .done_tag          (done_tag[5]),
    .hdr_valid         (hdr_valid[5]),
    .hdr_index         (hdr_index),
    .hdr_word          (hdr_word),
    .hdr_slot          (hdr_slot),
    .hdr_initiator     (hdr_initiator)
  );

  // lane 6
  ssa_lane u_lane6 (
    .rx_clk             (rx_clock[6]),
    .rx_rst_n           (rx_reset_n[6]),
    .tx_clk             (tx_clk),
    .tx_rst_n           (tx_rst_n),
    .phy_rx_data        (phy_rx_data[6]),
    .phy_rx_ctrl        (phy_rx_ctrl[6]),
    .phy_tx_data        (phy_tx_data[6]),
    .phy_tx_ctrl        (phy_tx_ctrl[6]),
    .core_clk           (core_clock),
    .core_rst_n         (core_rst_n),
    .rxq_data           (rxq_data[6]),
    .rxq_valid          (rxq_valid[6]),
    .rxq_ready          (rxq_ready[6]),
    .txq_data           (txq_data[6]),
    .txq_valid          (txq_valid[6]),
    .txq_ready          (txq_ready[6]),
    .rx_credit_count    (rx_credit_count[6]),
    .tx_complete_count  (tx_complete_count[6]),
    .tx_pending_count   (tx_pending_count[6]),
    .close_ack          (close_ack[6]),
    .cfg_enable         (cfg_lane_enable[6]),
    .cfg_credit_timeout (cfg_credit_timeout),
    .sts_crc_errors     (crc_errors[6]),
    .scan_clk           (scan_clk),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[27:24]),
    .scan_out           (scan_out[27:24])
  );

  ssa_lane_agent u_agent6 (
    .clk               (core_clock),
    .reset             (core_reset),
    .lane_number       (3'd6),
    .cfg_retry_delay   (cfg_retry_delay),
    .rxq_data          (rxq_data[6]),
    .rxq_valid         (rxq_valid[6]),
    .rxq_ready         (rxq_ready[6]),
    .txq_data          (txq_data[6]),
    .txq_valid         (txq_valid[6]),
    .txq_ready         (txq_ready[6]),
    .rx_credit_count   (rx_credit_count[6]),
    .tx_complete_count (tx_complete_count[6]),
    .tx_pending_count  (tx_pending_count[6]),
    .close_ack         (close_ack[6]),
    .xbar_wr_valid     (xbar_wr_valid[6]),
    .xbar_wr_addr      (xbar_wr_addr[6]),
    .xbar_wr_data      (xbar_wr_data[6]),
    .xbar_wr_ready     (xbar_wr_ready[6]),
    .xbar_rd_valid     (xbar_rd_valid[6]),
    .xbar_rd_addr      (xbar_rd_addr[6]),
    .xbar_rd_ready     (xbar_rd_ready[6]),
    .xbar_rsp_valid    (xbar_rsp_valid[6]),
    .xbar_rsp_data     (xbar_rsp_data[6]),
    .rx_reserve_valid  (rx_reserve_valid[6]),
    .rx_reserve_count  (rx_reserve_count[6]),
    .rx_reserve_ready  (rx_reserve_ready[6]),
    .rx_take_valid     (rx_take_valid[6]),
    .rx_take_block     (rx_take_block[6]),
    .rx_release_valid  (rx_release_valid[6]),
    .rx_release_count  (rx_release_count[6]),
    .rx_free_valid     (rx_lane_free_valid[6]),
    .rx_free_block     (rx_lane_free_block[6]),
    .rx_free_ready     (rx_lane_free_ready[6]),
    .tx_free_valid     (tx_lane_free_valid[6]),
    .tx_free_block     (tx_lane_free_block[6]),
    .tx_free_ready     (tx_lane_free_ready[6]),
    .rxd_write_valid   (rxd_write_valid[6]),
    .rxd_write_slot    (rxd_write_slot[6]),
    .rxd_write_data    (rxd_write_data[6]),
    .rxd_write_ready   (rxd_write_ready[6]),
    .rxd_count         (rxd_count[6]),
    .txd_read_valid    (txd_read_valid[6]),
    .txd_read_slot     (txd_read_slot[6]),
    .txd_read_ready    (txd_read_ready[6]),
    .txd_read_data     (txd_read_data),
    .txd_write_pointer (txd_write_pointer[6]),
    .txd_read_pointer  (txd_agent_pointer[6]),
    .tx_commit_words   (tx_commit_words[6]),
    .lane_connected    (lane_connected[6]),
    .lane_initiator    (lane_initiator[6]),
    .lane_connection   (lane_connection[6]),
    .lane_queued       (lane_queued[6]),
    .update_valid      (update_valid[6]),
    .update_tag        (update_tag[6]),
    .done_valid        (done_valid[6]),
    .done_tag          (done_tag[6]),
    .hdr_valid         (hdr_valid[6]),
    .hdr_index         (hdr_index),
    .hdr_word          (hdr_word),
    .hdr_slot          (hdr_slot),
    .hdr_initiator     (hdr_initiator)
  );

  // lane 7
  ssa_lane u_lane7 (
    .rx_clk             (rx_clock[7]),
    .rx_rst_n           (rx_reset_n[7]),
    .tx_clk             (tx_clk),
    .tx_rst_n           (tx_rst_n),
    .phy_rx_data        (phy_rx_data[7]),
    .phy_rx_ctrl        (phy_rx_ctrl[7]),
    .phy_tx_data        (phy_tx_data[7]),
    .phy_tx_ctrl        (phy_tx_ctrl[7]),
    .core_clk           (core_clock),
    .core_rst_n         (core_rst_n),
    .rxq_data           (rxq_data[7]),
    .rxq_valid          (rxq_valid[7]),
    .rxq_ready          (rxq_ready[7]),
    .txq_data           (txq_data[7]),
    .txq_valid          (txq_valid[7]),
    .txq_ready          (txq_ready[7]),
    .rx_credit_count    (rx_credit_count[7]),
    .tx_complete_count  (tx_complete_count[7]),
    .tx_pending_count   (tx_pending_count[7]),
    .close_ack          (close_ack[7]),
    .cfg_enable         (cfg_lane_enable[7]),
    .cfg_credit_timeout (cfg_credit_timeout),
    .sts_crc_errors     (crc_errors[7]),
    .scan_clk           (scan_clk),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[31:28]),
    .scan_out           (scan_out[31:28])
  );

  ssa_lane_agent u_agent7 (
    .clk               (core_clock),
    .reset             (core_reset),
    .lane_number       (3'd7),
    .cfg_retry_delay   (cfg_retry_delay),
    .rxq_data          (rxq_data[7]),
    .rxq_valid         (rxq_valid[7]),
    .rxq_ready         (rxq_ready[7]),
    .txq_data          (txq_data[7]),
    .txq_valid         (txq_valid[7]),
    .txq_ready         (txq_ready[7]),
    .rx_credit_count   (rx_credit_count[7]),
    .tx_complete_count (tx_complete_count[7]),
    .tx_pending_count  (tx_pending_count[7]),
    .close_ack         (close_ack[7]),
    .xbar_wr_valid     (xbar_wr_valid[7]),
    .xbar_wr_addr      (xbar_wr_addr[7]),
    .xbar_wr_data      (xbar_wr_data[7]),
    .xbar_wr_ready     (xbar_wr_ready[7]),
    .xbar_rd_valid     (xbar_rd_valid[7]),
    .xbar_rd_addr      (xbar_rd_addr[7]),
    .xbar_rd_ready     (xbar_rd_ready[7]),
    .xbar_rsp_valid    (xbar_rsp_valid[7]),
    .xbar_rsp_data     (xbar_rsp_data[7]),
    .rx_reserve_valid  (rx_reserve_valid[7]),
    .rx_reserve_count  (rx_reserve_count[7]),
    .rx_reserve_ready  (rx_reserve_ready[7]),
    .rx_take_valid     (rx_take_valid[7]),
    .rx_take_block     (rx_take_block[7]),
    .rx_release_valid  (rx_release_valid[7]),
    .rx_release_count  (rx_release_count[7]),
    .rx_free_valid     (rx_lane_free_valid[7]),
    .rx_free_block     (rx_lane_free_block[7]),
    .rx_free_ready     (rx_lane_free_ready[7]),
    .tx_free_valid     (tx_lane_free_valid[7]),
    .tx_free_block     (tx_lane_free_block[7]),
    .tx_free_ready     (tx_lane_free_ready[7]),
    .rxd_write_valid   (rxd_write_valid[7]),
    .rxd_write_slot    (rxd_write_slot[7]),
    .rxd_write_data    (rxd_write_data[7]),
    .rxd_write_ready   (rxd_write_ready[7]),
    .rxd_count         (rxd_count[7]),
    .txd_read_valid    (txd_read_valid[7]),
    .txd_read_slot     (txd_read_slot[7]),
    .txd_read_ready    (txd_read_ready[7]),
    .txd_read_data     (txd_read_data),
    .txd_write_pointer (txd_write_pointer[7]),
    .txd_read_pointer  (txd_agent_pointer[7]),
    .tx_commit_words   (tx_commit_words[7]),
    .lane_connected    (lane_connected[7]),
    .lane_initiator    (lane_initiator[7]),
    .lane_connection   (lane_connection[7]),
    .lane_queued       (lane_queued[7]),
    .update_valid      (update_valid[7]),
    .update_tag        (update_tag[7]),
    .done_valid        (done_valid[7]),
    .done_tag          (done_tag[7]),
    .hdr_valid         (hdr_valid[7]),
    .hdr_index         (hdr_index),
    .hdr_word          (hdr_word),
    .hdr_slot          (hdr_slot),
    .hdr_initiator     (hdr_initiator)
  );

  // The agent publishes its oldest unanswered slot, and the queue frees
  // one slot a cycle until it has caught up.
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      txd_advance[lane] = txd_agent_pointer[lane] != txd_queue_pointer[lane];
      txd_write_slot_next[lane] = txd_write_pointer[lane][3:0];
    end
  end

  // staging
  ssa_xbar u_xbar (
    .clk       (core_clock),
    .reset     (core_reset),
    .wr_valid  (xbar_wr_valid),
    .wr_addr   (xbar_wr_addr),
    .wr_data   (xbar_wr_data),
    .wr_ready  (xbar_wr_ready),
    .rd_valid  (xbar_rd_valid),
    .rd_addr   (xbar_rd_addr),
    .rd_ready  (xbar_rd_ready),
    .rsp_valid (xbar_rsp_valid),
    .rsp_data  (xbar_rsp_data)
  );

  ssa_block_pool #(
    .BASE (0)
  ) u_rx_pool (
    .clk             (core_clock),
    .reset           (core_reset),
    .cap             (cfg_rx_cap),
    .reserve_valid   (rx_reserve_valid),
    .reserve_count   (rx_reserve_count),
    .reserve_ready   (rx_reserve_ready),
    .take_valid      (rx_take_valid),
    .take_block      (rx_take_block),
    .release_valid   (rx_release_valid),
    .release_count   (rx_release_count),
    .lane_free_valid (rx_lane_free_valid),
    .lane_free_block (rx_lane_free_block),
    .lane_free_ready (rx_lane_free_ready),
    .free_valid      (rx_free_valid),
    .free_block      (rx_free_block),
    .free_lane       (rx_free_lane),
    .held            ()
  );

  // The ingress takes every block that it reserves, so the transmit pool
  // has no releases. Its shared free returns the blocks of a dropped frame.
  ssa_block_pool #(
    .BASE (POOL_BLOCKS)
  ) u_tx_pool (
    .clk             (core_clock),
    .reset           (core_reset),
    .cap             (cfg_tx_cap),
    .reserve_valid   (tx_reserve_valid),
    .reserve_count   (tx_reserve_count),
    .reserve_ready   (tx_reserve_ready),
    .take_valid      (tx_take_valid),
    .take_block      (tx_take_block),
    .release_valid   ('0),
    .release_count   ('0),
    .lane_free_valid (tx_lane_free_valid),
    .lane_free_block (tx_lane_free_block),
    .lane_free_ready (tx_lane_free_ready),
    .free_valid      (tx_free_valid),
    .free_block      (tx_free_block),
    .free_lane       (tx_free_lane),
    .held            (tx_held)
  );

  ssa_desc_queue u_rx_queue (
    .clk             (core_clock),
    .reset           (core_reset),
    .write_valid     (rxd_write_valid),
    .write_slot      (rxd_write_slot),
    .write_data      (rxd_write_data),
    .write_ready     (rxd_write_ready),
    .read_valid      (rxd_read_valid),
    .read_slot       ({NUM_LANES{rxd_read_slot}}),
    .read_ready      (rxd_read_ready),
    .read_data_valid (),
    .read_data       (rxd_read_data),
    .advance         (rxd_advance),
    .write_pointer   (),
    .read_pointer    (),
    .count           (rxd_count)
  );

  ssa_desc_queue u_tx_queue (
    .clk             (core_clock),
    .reset           (core_reset),
    .write_valid     (txd_write_valid),
    .write_slot      ({NUM_LANES{txd_write_slot}}),
    .write_data      ({NUM_LANES{txd_write_data}}),
    .write_ready     (txd_write_ready),
    .read_valid      (txd_read_valid),
    .read_slot       (txd_read_slot),
    .read_ready      (txd_read_ready),
    .read_data_valid (),
    .read_data       (txd_read_data),
    .advance         (txd_advance),
    .write_pointer   (txd_write_pointer),
    .read_pointer    (txd_queue_pointer),
    .count           (txd_count)
  );

  // command tag table
  ssa_tag_table u_tag_table (
    .clk                (core_clock),
    .reset              (core_reset),
    .lookup_valid       (lookup_valid),
    .lookup_tag         (lookup_tag),
    .decision_valid     (decision_valid),
    .decision_drop      (decision_drop),
    .decision_lane      (decision_lane),
    .decision_initiator (decision_initiator),
    .decision_open      (),
    .cancel_valid       (cancel_valid),
    .cancel_tag         (cancel_tag),
    .lane_enable        (cfg_lane_enable),
    .lane_connected     (lane_connected),
    .lane_initiator     (lane_initiator),
    .lane_connection    (lane_connection),
    .lane_queued        (lane_queued),
    .update_valid       (update_valid),
    .update_tag         (update_tag),
    .done_valid         (done_valid),
    .done_tag           (done_tag)
  );

  // DUT port, client 8
  ssa_dut_port u_dut_port (
    .core_clk           (core_clock),
    .core_reset         (core_reset),
    .dut_clk            (dut_clock),
    .dut_reset          (dut_reset),
    .scan_en            (scan_en),
    .dut_in_data        (dut_in_data),
    .dut_in_valid       (dut_in_valid),
    .dut_in_ready       (dut_in_ready),
    .dut_out_data       (dut_out_data),
    .dut_out_valid      (dut_out_valid),
    .dut_out_ready      (dut_out_ready),
    .lookup_valid       (lookup_valid),
    .lookup_tag         (lookup_tag),
    .decision_valid     (decision_valid),
    .decision_drop      (decision_drop),
    .decision_lane      (decision_lane),
    .decision_initiator (decision_initiator),
    .cancel_valid       (cancel_valid),
    .cancel_tag         (cancel_tag),
    .wr_valid           (xbar_wr_valid[NUM_LANES]),
    .wr_addr            (xbar_wr_addr[NUM_LANES]),
    .wr_data            (xbar_wr_data[NUM_LANES]),
    .wr_ready           (xbar_wr_ready[NUM_LANES]),
    .rd_valid           (xbar_rd_valid[NUM_LANES]),
    .rd_addr            (xbar_rd_addr[NUM_LANES]),
    .rd_ready           (xbar_rd_ready[NUM_LANES]),
    .rsp_valid          (xbar_rsp_valid[NUM_LANES]),
    .rsp_data           (xbar_rsp_data[NUM_LANES]),
    .tx_reserve_valid   (tx_reserve_valid),
    .tx_reserve_count   (tx_reserve_count),
    .tx_reserve_ready   (tx_reserve_ready),
    .tx_take_valid      (tx_take_valid),
    .tx_take_block      (tx_take_block),
    .tx_free_valid      (tx_free_valid),
    .tx_free_block      (tx_free_block),
    .tx_free_lane       (tx_free_lane),
    .tx_held            (tx_held),
    .txd_write_valid    (txd_write_valid),
    .txd_write_slot     (txd_write_slot),
    .txd_write_data     (txd_write_data),
    .txd_write_ready    (txd_write_ready),
    .txd_write_pointer  (txd_write_slot_next),
    .txd_count          (txd_count),
    .rx_free_valid      (rx_free_valid),
    .rx_free_block      (rx_free_block),
    .rx_free_lane       (rx_free_lane),
    .rxd_count          (rxd_count),
    .rxd_read_valid     (rxd_read_valid),
    .rxd_read_slot      (rxd_read_slot),
    .rxd_read_ready     (rxd_read_ready),
    .rxd_read_data      (rxd_read_data),
    .rxd_advance        (rxd_advance),
    .lane_connected     (lane_connected),
    .lane_initiator     (lane_initiator),
    .lane_queued        (lane_queued),
    .lane_crc_errors    (crc_errors),
    .hdr_valid          (hdr_valid),
    .hdr_word           (hdr_word),
    .hdr_index          (hdr_index),
    .hdr_slot           (hdr_slot),
    .hdr_initiator      (hdr_initiator),
    .tx_commit_words    (tx_commit_words),
    .cfg_lane_enable    (cfg_lane_enable),
    .cfg_credit_timeout (cfg_credit_timeout),
    .cfg_rx_cap         (cfg_rx_cap),
    .cfg_tx_cap         (cfg_tx_cap),
    .cfg_retry_delay    (cfg_retry_delay)
  );

endmodule
