// DUT port

module ssa_dut_port
  import ssa_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_reset,
  input  logic                            dut_clk,
  input  logic                            dut_reset,
  input  logic                            scan_en,

  // DUT streams
  input  logic [127:0]                    dut_in_data,
  input  logic                            dut_in_valid,
  output logic                            dut_in_ready,
  output logic [127:0]                    dut_out_data,
  output logic                            dut_out_valid,
  input  logic                            dut_out_ready,

  // tag table
  output logic                            lookup_valid,
  output logic [7:0]                      lookup_tag,
  input  logic                            decision_valid,
  input  logic                            decision_drop,
  input  logic [2:0]                      decision_lane,
  input  logic [7:0]                      decision_initiator,
  output logic                            cancel_valid,
  output logic [7:0]                      cancel_tag,

  // crossbar client 8
  output logic                            wr_valid,
  output logic [11:0]                     wr_addr,
  output logic [63:0]                     wr_data,
  input  logic                            wr_ready,
  output logic                            rd_valid,
  output logic [11:0]                     rd_addr,
  input  logic                            rd_ready,
  input  logic                            rsp_valid,
  input  logic [63:0]                     rsp_data,

  // transmit pool and queue
  output logic [NUM_LANES-1:0]            tx_reserve_valid,
  output logic [NUM_LANES-1:0][2:0]       tx_reserve_count,
  input  logic [NUM_LANES-1:0]            tx_reserve_ready,
  output logic [NUM_LANES-1:0]            tx_take_valid,
  input  logic [NUM_LANES-1:0][6:0]       tx_take_block,
  output logic                            tx_free_valid,
  output logic [6:0]                      tx_free_block,
  output logic [2:0]                      tx_free_lane,
  input  logic [NUM_LANES-1:0][6:0]       tx_held,
  output logic [NUM_LANES-1:0]            txd_write_valid,
  output logic [3:0]                      txd_write_slot,
  output logic [63:0]                     txd_write_data,
  input  logic [NUM_LANES-1:0]            txd_write_ready,
  input  logic [NUM_LANES-1:0][3:0]       txd_write_pointer,
  input  logic [NUM_LANES-1:0][4:0]       txd_count,

  // receive pool and queue
  output logic                            rx_free_valid,
  output logic [6:0]                      rx_free_block,
  output logic [2:0]                      rx_free_lane,
  input  logic [NUM_LANES-1:0][4:0]       rxd_count,
  output logic [NUM_LANES-1:0]            rxd_read_valid,
  output logic [3:0]                      rxd_read_slot,
  input  logic [NUM_LANES-1:0]            rxd_read_ready,
  input  logic [63:0]                     rxd_read_data,
  output logic [NUM_LANES-1:0]            rxd_advance,

  // lane agents
  input  logic [NUM_LANES-1:0]            lane_connected,
  input  logic [NUM_LANES-1:0][7:0]       lane_initiator,
  input  logic [NUM_LANES-1:0][4:0]       lane_queued,
  input  logic [NUM_LANES-1:0][7:0]       lane_crc_errors,
  output logic [NUM_LANES-1:0]            hdr_valid,
  output logic [63:0]                     hdr_word,
  output logic [1:0]                      hdr_index,
  output logic [3:0]                      hdr_slot,
  output logic [7:0]                      hdr_initiator,
  output logic [NUM_LANES-1:0][7:0]       tx_commit_words,

  // configuration
  output logic [NUM_LANES-1:0]            cfg_lane_enable,
  output logic [15:0]                     cfg_credit_timeout,
  output logic [6:0]                      cfg_rx_cap,
  output logic [6:0]                      cfg_tx_cap,
  output logic [7:0]                      cfg_retry_delay
);

  logic                            in_valid;
  logic [127:0]                    in_data;
  logic                            in_ready;
  logic                            in_far_reset;
  logic                            out_valid;
  logic [127:0]                    out_data;
  logic                            out_ready;
  logic                            out_far_reset;

  logic                            cfg_write_valid;
  logic                            cfg_read_valid;
  logic [7:0]                      cfg_address;
  logic [31:0]                     cfg_value;
  logic                            cfg_read_ready;
  logic                            drop_valid;
  logic                            reply_valid;
  logic [127:0]                    reply_data;
  logic                            reply_ready;

  // Each FIFO closes its DUT side at once on dut_rst_n and, through its
  // handshake, at the second dut_clk edge after core_rst_n, so the port
  // handshakes need no further gating.
  ssa_async_fifo #(
    .WIDTH (128),
    .DEPTH (DUT_FIFO_DEPTH)
  ) u_in_fifo (
    .scan_en         (scan_en),
    .write_clk       (dut_clk),
    .write_reset     (dut_reset),
    .write_valid     (dut_in_valid),
    .write_ready     (dut_in_ready),
    .write_data      (dut_in_data),
    .write_level     (),
    .write_hold      (),
    .write_far_reset (),
    .write_far_request (),
    .read_clk        (core_clk),
    .read_reset      (core_reset),
    .read_valid      (in_valid),
    .read_ready      (in_ready),
    .read_data       (in_data),
    .read_level      (),
    .read_hold       (),
    .read_far_reset  (in_far_reset),
    .read_far_request ()
  );

  ssa_async_fifo #(
    .WIDTH (128),
    .DEPTH (DUT_FIFO_DEPTH)
  ) u_out_fifo (
    .scan_en         (scan_en),
    .write_clk       (core_clk),
    .write_reset     (core_reset),
    .write_valid     (out_valid),
    .write_ready     (out_ready),
    .write_data      (out_data),
    .write_level     (),
    .write_hold      (),
    .write_far_reset (out_far_reset),
    .write_far_request (),
    .read_clk        (dut_clk),
    .read_reset      (dut_reset),
    .read_valid      (dut_out_valid),
    .read_ready      (dut_out_ready),
    .read_data       (dut_out_data),
    .read_level      (),
    .read_hold       (),
    .read_far_reset  (),
    .read_far_request ()
  );

  ssa_ingress u_ingress (
    .clk                (core_clk),
    .reset              (core_reset),
    .in_valid           (in_valid),
    .in_data            (in_data),
    .in_ready           (in_ready),
    .in_far_reset       (in_far_reset),
    .lookup_valid       (lookup_valid),
    .lookup_tag         (lookup_tag),
    .decision_valid     (decision_valid),
    .decision_drop      (decision_drop),
    .decision_lane      (decision_lane),
    .decision_initiator (decision_initiator),
    .cancel_valid       (cancel_valid),
    .cancel_tag         (cancel_tag),
    .reserve_valid      (tx_reserve_valid),
    .reserve_count      (tx_reserve_count),
    .reserve_ready      (tx_reserve_ready),
    .take_valid         (tx_take_valid),
    .take_block         (tx_take_block),
    .free_valid         (tx_free_valid),
    .free_block         (tx_free_block),
    .free_lane          (tx_free_lane),
    .wr_valid           (wr_valid),
    .wr_addr            (wr_addr),
    .wr_data            (wr_data),
    .wr_ready           (wr_ready),
    .desc_valid         (txd_write_valid),
    .desc_slot          (txd_write_slot),
    .desc_data          (txd_write_data),
    .desc_ready         (txd_write_ready),
    .queue_pointer      (txd_write_pointer),
    .queue_count        (txd_count),
    .lane_queued        (lane_queued),
    .hdr_valid          (hdr_valid),
    .hdr_word           (hdr_word),
    .hdr_index          (hdr_index),
    .hdr_slot           (hdr_slot),
    .hdr_initiator      (hdr_initiator),
    .commit_words       (tx_commit_words),
    .cfg_write_valid    (cfg_write_valid),
    .cfg_read_valid     (cfg_read_valid),
    .cfg_address        (cfg_address),
    .cfg_value          (cfg_value),
    .cfg_read_ready     (cfg_read_ready),
    .drop_valid         (drop_valid)
  );

  ssa_egress u_egress (
    .clk           (core_clk),
    .reset         (core_reset),
    .rx_frames     (rxd_count),
    .rdq_valid     (rxd_read_valid),
    .rdq_slot      (rxd_read_slot),
    .rdq_ready     (rxd_read_ready),
    .rdq_data      (rxd_read_data),
    .rdq_advance   (rxd_advance),
    .rd_valid      (rd_valid),
    .rd_addr       (rd_addr),
    .rd_ready      (rd_ready),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .free_valid    (rx_free_valid),
    .free_block    (rx_free_block),
    .free_lane     (rx_free_lane),
    .reply_valid   (reply_valid),
    .reply_data    (reply_data),
    .reply_ready   (reply_ready),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_ready     (out_ready),
    .out_far_reset (out_far_reset)
  );

  ssa_registers u_registers (
    .clk             (core_clk),
    .reset           (core_reset),
    .cfg_write_valid (cfg_write_valid),
    .cfg_read_valid  (cfg_read_valid),
    .cfg_address     (cfg_address),
    .cfg_value       (cfg_value),
    .cfg_read_ready  (cfg_read_ready),
    .drop_valid      (drop_valid),
    .reply_valid     (reply_valid),
    .reply_data      (reply_data),
    .reply_ready     (reply_ready),
    .lane_connected  (lane_connected),
    .lane_initiator  (lane_initiator),
    .lane_crc_errors (lane_crc_errors),
    .tx_held         (tx_held),
    .lane_enable     (cfg_lane_enable),
    .credit_timeout  (cfg_credit_timeout),
    .rx_cap          (cfg_rx_cap),
    .tx_cap          (cfg_tx_cap),
    .retry_delay     (cfg_retry_delay)
  );

endmodule
