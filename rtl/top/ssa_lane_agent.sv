// Lane agent

module ssa_lane_agent
  import ssa_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [2:0]  lane_number,
  input  logic [7:0]  cfg_retry_delay,

  // lane south edge
  input  logic [71:0] rxq_data,
  input  logic        rxq_valid,
  output logic        rxq_ready,
  output logic [71:0] txq_data,
  output logic        txq_valid,
  input  logic        txq_ready,
  output logic [5:0]  rx_credit_count,
  output logic [5:0]  tx_complete_count,
  output logic [4:0]  tx_pending_count,
  output logic        close_ack,

  // crossbar client
  output logic        xbar_wr_valid,
  output logic [11:0] xbar_wr_addr,
  output logic [63:0] xbar_wr_data,
  input  logic        xbar_wr_ready,
  output logic        xbar_rd_valid,
  output logic [11:0] xbar_rd_addr,
  input  logic        xbar_rd_ready,
  input  logic        xbar_rsp_valid,
  input  logic [63:0] xbar_rsp_data,

  // receive pool
  output logic        rx_reserve_valid,
  output logic [2:0]  rx_reserve_count,
  input  logic        rx_reserve_ready,
  output logic        rx_take_valid,
  input  logic [6:0]  rx_take_block,
  output logic        rx_release_valid,
  output logic [2:0]  rx_release_count,
  output logic        rx_free_valid,
  output logic [6:0]  rx_free_block,
  input  logic        rx_free_ready,

  // transmit pool
  output logic        tx_free_valid,
  output logic [6:0]  tx_free_block,
  input  logic        tx_free_ready,

  // receive descriptor queue
  output logic        rxd_write_valid,
  output logic [3:0]  rxd_write_slot,
  output logic [63:0] rxd_write_data,
  input  logic        rxd_write_ready,
  input  logic [4:0]  rxd_count,

  // transmit descriptor queue and ingress progress
  output logic        txd_read_valid,
  output logic [3:0]  txd_read_slot,
  input  logic        txd_read_ready,
  input  logic [63:0] txd_read_data,
  input  logic [4:0]  txd_write_pointer,
  output logic [4:0]  txd_read_pointer,
  input  logic [7:0]  tx_commit_words,

  // tag table
  output logic        lane_connected,
  output logic [7:0]  lane_initiator,
  output logic [7:0]  lane_connection,
  output logic [4:0]  lane_queued,
  output logic        update_valid,
  output logic [7:0]  update_tag,
  output logic        done_valid,
  output logic [7:0]  done_tag,

  // header bus
  input  logic        hdr_valid,
  input  logic [1:0]  hdr_index,
  input  logic [63:0] hdr_word,
  input  logic [3:0]  hdr_slot,
  input  logic [7:0]  hdr_initiator
);

  logic       event_valid;
  logic [5:0] event_code;
  logic [3:0] event_slot;
  logic       link_start;
  logic       link_hold;

  ssa_agent_rx u_rx (
    .clk              (clk),
    .reset            (reset),
    .lane_number      (lane_number),
    .rxq_data         (rxq_data),
    .rxq_valid        (rxq_valid),
    .rxq_ready        (rxq_ready),
    .rx_credit_count  (rx_credit_count),
    .close_ack        (close_ack),
    .xbar_wr_valid    (xbar_wr_valid),
    .xbar_wr_addr     (xbar_wr_addr),
    .xbar_wr_data     (xbar_wr_data),
    .xbar_wr_ready    (xbar_wr_ready),
    .rx_reserve_valid (rx_reserve_valid),
    .rx_reserve_count (rx_reserve_count),
    .rx_reserve_ready (rx_reserve_ready),
    .rx_take_valid    (rx_take_valid),
    .rx_take_block    (rx_take_block),
    .rx_release_valid (rx_release_valid),
    .rx_release_count (rx_release_count),
    .rx_free_valid    (rx_free_valid),
    .rx_free_block    (rx_free_block),
    .rx_free_ready    (rx_free_ready),
    .rxd_write_valid  (rxd_write_valid),
    .rxd_write_slot   (rxd_write_slot),
    .rxd_write_data   (rxd_write_data),
    .rxd_write_ready  (rxd_write_ready),
    .rxd_count        (rxd_count),
    .lane_connected   (lane_connected),
    .lane_initiator   (lane_initiator),
    .lane_connection  (lane_connection),
    .update_valid     (update_valid),
    .update_tag       (update_tag),
    .event_valid      (event_valid),
    .event_code       (event_code),
    .event_slot       (event_slot),
    .link_start       (link_start),
    .link_hold        (link_hold)
  );

  ssa_agent_tx u_tx (
    .clk               (clk),
    .reset             (reset),
    .cfg_retry_delay   (cfg_retry_delay),
    .txq_data          (txq_data),
    .txq_valid         (txq_valid),
    .txq_ready         (txq_ready),
    .tx_complete_count (tx_complete_count),
    .tx_pending_count  (tx_pending_count),
    .xbar_rd_valid     (xbar_rd_valid),
    .xbar_rd_addr      (xbar_rd_addr),
    .xbar_rd_ready     (xbar_rd_ready),
    .xbar_rsp_valid    (xbar_rsp_valid),
    .xbar_rsp_data     (xbar_rsp_data),
    .tx_free_valid     (tx_free_valid),
    .tx_free_block     (tx_free_block),
    .tx_free_ready     (tx_free_ready),
    .txd_read_valid    (txd_read_valid),
    .txd_read_slot     (txd_read_slot),
    .txd_read_ready    (txd_read_ready),
    .txd_read_data     (txd_read_data),
    .txd_write_pointer (txd_write_pointer),
    .txd_read_pointer  (txd_read_pointer),
    .tx_commit_words   (tx_commit_words),
    .lane_queued       (lane_queued),
    .done_valid        (done_valid),
    .done_tag          (done_tag),
    .hdr_valid         (hdr_valid),
    .hdr_index         (hdr_index),
    .hdr_word          (hdr_word),
    .hdr_slot          (hdr_slot),
    .hdr_initiator     (hdr_initiator),
    .lane_connected    (lane_connected),
    .lane_initiator    (lane_initiator),
    .event_valid       (event_valid),
    .event_code        (event_code),
    .event_slot        (event_slot),
    .link_start        (link_start),
    .link_hold         (link_hold)
  );

endmodule
