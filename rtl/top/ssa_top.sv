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

  // lanes and their agents
  for (genvar k = 0; k < NUM_LANES; k++) begin : g_lane
    ssa_lane u_lane (
      .rx_clk             (rx_clock[k]),
      .rx_rst_n           (rx_reset_n[k]),
      .tx_clk             (tx_clk),
      .tx_rst_n           (tx_rst_n),
      .phy_rx_data        (phy_rx_data[k]),
      .phy_rx_ctrl        (phy_rx_ctrl[k]),
      .phy_tx_data        (phy_tx_data[k]),
      .phy_tx_ctrl        (phy_tx_ctrl[k]),
      .core_clk           (core_clock),
      .core_rst_n         (core_rst_n),
      .rxq_data           (rxq_data[k]),
      .rxq_valid          (rxq_valid[k]),
      .rxq_ready          (rxq_ready[k]),
      .txq_data           (txq_data[k]),
      .txq_valid          (txq_valid[k]),
      .txq_ready          (txq_ready[k]),
      .rx_credit_count    (rx_credit_count[k]),
      .tx_complete_count  (tx_complete_count[k]),
      .tx_pending_count   (tx_pending_count[k]),
      .close_ack          (close_ack[k]),
      .cfg_enable         (cfg_lane_enable[k]),
      .cfg_credit_timeout (cfg_credit_timeout),
      .sts_crc_errors     (crc_errors[k]),
      .scan_clk           (scan_clk),
      .scan_en            (scan_en),
      .test_mode          (test_mode),
      .scan_in            (scan_in[4 * k +: 4]),
      .scan_out           (scan_out[4 * k +: 4])
    );

    ssa_lane_agent u_agent (
      .clk               (core_clock),
      .reset             (core_reset),
      .lane_number       (3'(k)),
      .cfg_retry_delay   (cfg_retry_delay),
      .rxq_data          (rxq_data[k]),
      .rxq_valid         (rxq_valid[k]),
      .rxq_ready         (rxq_ready[k]),
      .txq_data          (txq_data[k]),
      .txq_valid         (txq_valid[k]),
      .txq_ready         (txq_ready[k]),
      .rx_credit_count   (rx_credit_count[k]),
      .tx_complete_count (tx_complete_count[k]),
      .tx_pending_count  (tx_pending_count[k]),
      .close_ack         (close_ack[k]),
      .xbar_wr_valid     (xbar_wr_valid[k]),
      .xbar_wr_addr      (xbar_wr_addr[k]),
      .xbar_wr_data      (xbar_wr_data[k]),
      .xbar_wr_ready     (xbar_wr_ready[k]),
      .xbar_rd_valid     (xbar_rd_valid[k]),
      .xbar_rd_addr      (xbar_rd_addr[k]),
      .xbar_rd_ready     (xbar_rd_ready[k]),
      .xbar_rsp_valid    (xbar_rsp_valid[k]),
      .xbar_rsp_data     (xbar_rsp_data[k]),
      .rx_reserve_valid  (rx_reserve_valid[k]),
      .rx_reserve_count  (rx_reserve_count[k]),
      .rx_reserve_ready  (rx_reserve_ready[k]),
      .rx_take_valid     (rx_take_valid[k]),
      .rx_take_block     (rx_take_block[k]),
      .rx_release_valid  (rx_release_valid[k]),
      .rx_release_count  (rx_release_count[k]),
      .rx_free_valid     (rx_lane_free_valid[k]),
      .rx_free_block     (rx_lane_free_block[k]),
      .rx_free_ready     (rx_lane_free_ready[k]),
      .tx_free_valid     (tx_lane_free_valid[k]),
      .tx_free_block     (tx_lane_free_block[k]),
      .tx_free_ready     (tx_lane_free_ready[k]),
      .rxd_write_valid   (rxd_write_valid[k]),
      .rxd_write_slot    (rxd_write_slot[k]),
      .rxd_write_data    (rxd_write_data[k]),
      .rxd_write_ready   (rxd_write_ready[k]),
      .rxd_count         (rxd_count[k]),
      .txd_read_valid    (txd_read_valid[k]),
      .txd_read_slot     (txd_read_slot[k]),
      .txd_read_ready    (txd_read_ready[k]),
      .txd_read_data     (txd_read_data),
      .txd_write_pointer (txd_write_pointer[k]),
      .txd_read_pointer  (txd_agent_pointer[k]),
      .tx_commit_words   (tx_commit_words[k]),
      .lane_connected    (lane_connected[k]),
      .lane_initiator    (lane_initiator[k]),
      .lane_connection   (lane_connection[k]),
      .lane_queued       (lane_queued[k]),
      .update_valid      (update_valid[k]),
      .update_tag        (update_tag[k]),
      .done_valid        (done_valid[k]),
      .done_tag          (done_tag[k]),
      .hdr_valid         (hdr_valid[k]),
      .hdr_index         (hdr_index),
      .hdr_word          (hdr_word),
      .hdr_slot          (hdr_slot),
      .hdr_initiator     (hdr_initiator)
    );

    // The agent publishes its oldest unanswered slot, and the queue frees
    // one slot a cycle until it has caught up.
    assign txd_advance[k] = txd_agent_pointer[k] != txd_queue_pointer[k];
    assign txd_write_slot_next[k] = txd_write_pointer[k][3:0];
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
