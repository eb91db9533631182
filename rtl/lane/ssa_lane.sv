// Lane partition

module ssa_lane
  import ssa_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic [63:0] phy_rx_data,
  input  logic [7:0]  phy_rx_ctrl,
  output logic [63:0] phy_tx_data,
  output logic [7:0]  phy_tx_ctrl,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [71:0] rxq_data,
  output logic        rxq_valid,
  input  logic        rxq_ready,
  input  logic [71:0] txq_data,
  input  logic        txq_valid,
  output logic        txq_ready,
  input  logic [5:0]  rx_credit_count,
  input  logic [5:0]  tx_complete_count,
  input  logic [4:0]  tx_pending_count,
  input  logic        close_ack,
  input  logic        cfg_enable,
  input  logic [15:0] cfg_credit_timeout,
  output logic [7:0]  sts_crc_errors,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic rx_root;
  logic tx_root;
  logic core_root;
  logic rx_reset;
  logic tx_reset;
  logic core_reset;
  logic rx_logic_reset;
  logic tx_logic_reset;
  logic core_logic_reset;

  logic elastic_write_hold;
  logic elastic_read_hold;
  logic rx_fifo_write_hold;
  logic rx_fifo_read_hold;
  logic tx_fifo_write_hold;
  logic tx_fifo_read_hold;
  logic rx_fifo_core_reset;
  logic tx_fifo_core_reset;
  logic rx_fifo_core_request;
  logic tx_fifo_core_request;
  logic rx_was_reset;
  logic core_was_reset;
  logic core_reset_in_tx;

  logic [71:0] rx_word;
  logic [71:0] elastic_word;

  logic primitive_valid;
  logic [7:0] primitive_code;
  logic [7:0] primitive_initiator;
  logic decoded_valid;
  logic [63:0] decoded_data;
  logic decoded_first;
  logic decoded_last;
  logic decoded_bad;
  logic decoded_empty_end;
  logic [63:0] decoded_crc_word;

  logic checked_valid;
  logic [71:0] checked_word;
  logic frame_open;
  logic frame_ending;
  logic frame_done;
  logic frame_good;
  logic [7:0] crc_errors;

  logic rx_write_valid;
  logic [71:0] rx_write_word;
  logic rx_write_ready;
  logic rx_head_valid;
  logic rx_head_ready;
  logic [71:0] rx_head_word;

  logic tx_head_valid;
  logic [71:0] tx_head_word;
  logic [$clog2(2 * WORD_FIFO_DEPTH)-1:0] tx_level;
  logic link_pop;
  logic framer_pop;

  logic send_valid;
  logic [7:0] send_code;
  logic [7:0] send_initiator;
  logic send_taken;
  logic frame_go;
  logic frame_cut;
  logic frame_started;
  logic frame_sent;
  logic framer_in_frame;
  logic [71:0] tx_word;

  logic [5:0] credit_count;
  logic [5:0] complete_count;
  logic [4:0] pending_count;
  logic close_ack_level;
  logic enable;
  logic [15:0] credit_timeout;

  // Domain roots
  ssa_clock_mux u_rx_clock (
    .clk(rx_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(rx_root)
  );

  ssa_clock_mux u_tx_clock (
    .clk(tx_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(tx_root)
  );

  ssa_clock_mux u_core_clock (
    .clk(core_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(core_root)
  );

  // Domain resets
  ssa_reset_sync u_rx_reset (
    .clk(rx_root),
    .reset_n(rx_rst_n),
    .reset(rx_reset)
  );

  ssa_reset_sync u_tx_reset (
    .clk(tx_root),
    .reset_n(tx_rst_n),
    .reset(tx_reset)
  );

  ssa_reset_sync u_core_reset (
    .clk(core_root),
    .reset_n(core_rst_n),
    .reset(core_reset)
  );

  // The link layer sees a core reset at the edge at which the word FIFOs
  // close their tx sides, without waiting for the handshake to end
  assign core_reset_in_tx = rx_fifo_core_request | tx_fifo_core_request;

  // Each domain's logic waits until the far sides have closed
  assign rx_logic_reset = elastic_write_hold;
  assign tx_logic_reset = elastic_read_hold | rx_fifo_write_hold | tx_fifo_read_hold;
  assign core_logic_reset = rx_fifo_read_hold | tx_fifo_write_hold;
  assign core_was_reset = rx_fifo_core_reset | tx_fifo_core_reset;

  // Receive path
  ssa_phy_rx u_phy_rx (
    .clk(rx_root),
    .reset(rx_logic_reset),
    .phy_rx_data(phy_rx_data),
    .phy_rx_ctrl(phy_rx_ctrl),
    .word(rx_word)
  );

  ssa_elastic_buffer u_elastic (
    .scan_en(scan_en),
    .write_clk(rx_root),
    .write_reset(rx_reset),
    .write_word(rx_word),
    .write_hold(elastic_write_hold),
    .read_clk(tx_root),
    .read_reset(tx_reset),
    .read_word(elastic_word),
    .read_hold(elastic_read_hold),
    .write_side_reset(rx_was_reset)
  );

  ssa_rx_decode u_decode (
    .clk(tx_root),
    .reset(tx_logic_reset),
    .word(elastic_word),
    .flush(rx_was_reset),
    .primitive_valid(primitive_valid),
    .primitive_code(primitive_code),
    .primitive_initiator(primitive_initiator),
    .frame_open(frame_open),
    .frame_valid(decoded_valid),
    .frame_data(decoded_data),
    .frame_first(decoded_first),
    .frame_last(decoded_last),
    .frame_bad(decoded_bad),
    .frame_empty_end(decoded_empty_end),
    .frame_crc_word(decoded_crc_word)
  );

  ssa_crc_check u_crc_check (
    .clk(tx_root),
    .reset(tx_logic_reset),
    .frame_valid(decoded_valid),
    .frame_data(decoded_data),
    .frame_first(decoded_first),
    .frame_last(decoded_last),
    .frame_bad(decoded_bad),
    .frame_empty_end(decoded_empty_end),
    .frame_crc_word(decoded_crc_word),
    .word_valid(checked_valid),
    .word(checked_word),
    .frame_ending(frame_ending),
    .frame_done(frame_done),
    .frame_good(frame_good),
    .crc_errors(crc_errors)
  );

  ssa_async_fifo #(
    .WIDTH(72),
    .DEPTH(WORD_FIFO_DEPTH)
  ) u_rx_fifo (
    .scan_en(scan_en),
    .write_clk(tx_root),
    .write_reset(tx_reset),
    .write_valid(rx_write_valid),
    .write_ready(rx_write_ready),
    .write_data(rx_write_word),
    .write_level(),
    .write_hold(rx_fifo_write_hold),
    .write_far_reset(rx_fifo_core_reset),
    .write_far_request(rx_fifo_core_request),
    .read_clk(core_root),
    .read_reset(core_reset),
    .read_valid(rx_head_valid),
    .read_ready(rx_head_ready),
    .read_data(rx_head_word),
    .read_level(),
    .read_hold(rx_fifo_read_hold),
    .read_far_reset(),
    .read_far_request()
  );

  // rxq_ready only moves this buffer, because the agent's budget leaves no
  // time for it to reach the FIFO's read pointer.
  ssa_output_buffer u_rx_output (
    .clk(core_root),
    .reset(core_logic_reset),
    .scan_en(scan_en),
    .in_valid(rx_head_valid),
    .in_ready(rx_head_ready),
    .in_word(rx_head_word),
    .out_valid(rxq_valid),
    .out_ready(rxq_ready),
    .out_word(rxq_data)
  );

  // Link layer
  ssa_link_layer u_link (
    .clk(tx_root),
    .reset(tx_logic_reset),
    .enable(enable),
    .credit_timeout(credit_timeout),
    .credit_count(credit_count),
    .complete_count(complete_count),
    .pending_count(pending_count),
    .close_ack(close_ack_level),
    .core_in_reset(core_reset_in_tx),
    .core_was_reset(core_was_reset),
    .rx_was_reset(rx_was_reset),
    .primitive_valid(primitive_valid),
    .primitive_code(primitive_code),
    .primitive_initiator(primitive_initiator),
    .frame_word_valid(checked_valid),
    .frame_word(checked_word),
    .frame_open(frame_open),
    .frame_ending(frame_ending),
    .frame_done(frame_done),
    .frame_good(frame_good),
    .rxq_write_valid(rx_write_valid),
    .rxq_write_word(rx_write_word),
    .rxq_write_ready(rx_write_ready),
    .txq_head_valid(tx_head_valid),
    .txq_head_word(tx_head_word),
    .txq_level(tx_level),
    .txq_head_pop(link_pop),
    .send_valid(send_valid),
    .send_code(send_code),
    .send_initiator(send_initiator),
    .send_taken(send_taken),
    .frame_go(frame_go),
    .frame_cut(frame_cut),
    .frame_started(frame_started),
    .frame_sent(frame_sent),
    .framer_in_frame(framer_in_frame)
  );

  ssa_count_sync u_counts (
    .core_clk(core_root),
    .core_reset(core_logic_reset),
    .rx_credit_count(rx_credit_count),
    .tx_complete_count(tx_complete_count),
    .tx_pending_count(tx_pending_count),
    .close_ack(close_ack),
    .cfg_enable(cfg_enable),
    .cfg_credit_timeout(cfg_credit_timeout),
    .sts_crc_errors(sts_crc_errors),
    .tx_clk(tx_root),
    .tx_reset(tx_logic_reset),
    .crc_errors(crc_errors),
    .credit_count(credit_count),
    .complete_count(complete_count),
    .pending_count(pending_count),
    .close_ack_level(close_ack_level),
    .enable(enable),
    .credit_timeout(credit_timeout)
  );

  // Transmit path
  ssa_async_fifo #(
    .WIDTH(72),
    .DEPTH(WORD_FIFO_DEPTH)
  ) u_tx_fifo (
    .scan_en(scan_en),
    .write_clk(core_root),
    .write_reset(core_reset),
    .write_valid(txq_valid),
    .write_ready(txq_ready),
    .write_data(txq_data),
    .write_level(),
    .write_hold(tx_fifo_write_hold),
    .write_far_reset(),
    .write_far_request(),
    .read_clk(tx_root),
    .read_reset(tx_reset),
    .read_valid(tx_head_valid),
    .read_ready(link_pop | framer_pop),
    .read_data(tx_head_word),
    .read_level(tx_level),
    .read_hold(tx_fifo_read_hold),
    .read_far_reset(tx_fifo_core_reset),
    .read_far_request(tx_fifo_core_request)
  );

  ssa_framer u_framer (
    .clk(tx_root),
    .reset(tx_logic_reset),
    .send_valid(send_valid),
    .send_code(send_code),
    .send_initiator(send_initiator),
    .send_taken(send_taken),
    .frame_go(frame_go),
    .frame_cut(frame_cut),
    .frame_started(frame_started),
    .frame_sent(frame_sent),
    .in_frame(framer_in_frame),
    .head_valid(tx_head_valid),
    .head_word(tx_head_word),
    .head_pop(framer_pop),
    .word(tx_word)
  );

  ssa_phy_tx u_phy_tx (
    .clk(tx_root),
    .reset(tx_logic_reset),
    .word(tx_word),
    .phy_tx_data(phy_tx_data),
    .phy_tx_ctrl(phy_tx_ctrl)
  );

  // The flow stitches the chains
  assign scan_out = 4'd0;

endmodule
