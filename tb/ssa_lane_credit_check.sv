// Receive credit check

module ssa_lane_credit_check
  import ssa_pkg::*;
(
  input logic        clk,
  input logic        reset,
  input logic        send_taken,
  input logic [7:0]  send_code,
  input logic [4:0]  answer_count,
  input logic        open_answer_pending,
  input logic        connected,
  input logic        quiet_close,
  input logic        core_in_reset,
  input logic        core_closing,
  input logic        core_was_reset,
  input logic        rx_was_reset,
  input logic        frame_word_valid,
  input logic [71:0] frame_word,
  input logic        rxq_write_valid,
  input logic        rxq_write_ready
);

  logic rrdy_sent;
  logic credit_void;
  logic frame_open;
  logic frame_start;
  logic [6:0] unused_credit;
  logic frame_on_credit;
  logic word_on_credit;
  logic word_dropped;

  int frames_on_credit;
  int frames_without_credit;
  int words_on_credit;

  // Count RRDY on the link as the link layer sends it
  assign rrdy_sent = send_taken && answer_count == 5'd0 && !open_answer_pending && send_code == PRIM_RRDY;

  // A close or a reset of any side voids the credit and the frame on it
  assign credit_void = !connected || quiet_close || core_in_reset || core_closing || core_was_reset || rx_was_reset;

  assign frame_start = frame_word_valid && !frame_open;
  assign word_on_credit = frame_start ? unused_credit != '0 : frame_on_credit;
  assign word_dropped = frame_word_valid && !(rxq_write_valid && rxq_write_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_open <= 1'b0;
      frame_on_credit <= 1'b0;
      unused_credit <= '0;
    end else begin
      if (frame_word_valid) begin
        frame_open <= frame_word[71:70] == KIND_DATA;
      end
      if (frame_start) begin
        frame_on_credit <= unused_credit != '0;
      end
      if (credit_void) begin
        unused_credit <= '0;
        frame_on_credit <= 1'b0;
      end else begin
        unused_credit <= unused_credit + 7'(rrdy_sent) - 7'(frame_start && unused_credit != '0);
      end
    end
  end

  // Tally for the run's summary
  always_ff @(posedge clk) begin
    if (!reset && frame_start && !credit_void) begin
      if (unused_credit != '0) begin
        frames_on_credit <= frames_on_credit + 1;
      end else begin
        frames_without_credit <= frames_without_credit + 1;
      end
    end
    if (!reset && frame_word_valid && word_on_credit && !credit_void) begin
      words_on_credit <= words_on_credit + 1;
    end
  end

  final begin
    if ($test$plusargs("credit_summary"))
      $display("%m: %0d frames on credit, %0d without, %0d words on credit", frames_on_credit, frames_without_credit,
               words_on_credit);
  end

  assert property (@(posedge clk) disable iff (reset) !(word_dropped && word_on_credit && !credit_void))
    else $error("%m: receive word dropped from a frame on credit (receive FIFO full)");

  assert property (@(posedge clk) disable iff (reset) !(rrdy_sent && unused_credit == 7'h7F))
    else $error("%m: unused receive credit count overflows");

endmodule

// Bind into the link layer and not the lane, so that a gate-level run, whose lane is one flat
// module, leaves the check out instead of failing to build.
bind ssa_link_layer ssa_lane_credit_check u_credit_check (
  .clk(clk),
  .reset(reset),
  .send_taken(send_taken),
  .send_code(send_code),
  .answer_count(answer_count),
  .open_answer_pending(open_answer_pending),
  .connected(state == CONNECTED),
  .quiet_close(quiet_close),
  .core_in_reset(core_in_reset),
  .core_closing(core_closing),
  .core_was_reset(core_was_reset),
  .rx_was_reset(rx_was_reset),
  .frame_word_valid(frame_word_valid),
  .frame_word(frame_word),
  .rxq_write_valid(rxq_write_valid),
  .rxq_write_ready(rxq_write_ready)
);
