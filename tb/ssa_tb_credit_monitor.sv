// Receive credit monitor

`timescale 1ns / 1ps

module ssa_tb_credit_monitor #(
  parameter int LANE = 0,
  parameter bit AT_TOP = 0
) (
  input logic         rx_clk,
  input logic         tx_clk,
  input logic         core_clk,
  input logic         dut_clk,
  input logic         rx_rst_n,
  input logic         tx_rst_n,
  input logic         core_rst_n,
  input logic         dut_rst_n,
  input logic [63:0]  phy_rx_data,
  input logic [7:0]   phy_rx_ctrl,
  input logic [63:0]  phy_tx_data,
  input logic [7:0]   phy_tx_ctrl,
  input logic [71:0]  rxq_data,
  input logic         rxq_valid,
  input logic         rxq_ready,
  input logic [127:0] dut_out_data,
  input logic         dut_out_valid,
  input logic         dut_out_ready
);

  import ssa_tb_pkg::*;
  import ssa_tb_crc_pkg::*;

  class credit_frame;
    logic [63:0] words[$];
    int serial;
    bit on_credit;
    bit voided;
    bit ended;
    bit cut;
    bit good;
    real end_time;
    longint end_edge;
    bit may_overrun;
    int answer;
    bit overrun_cut;
    bit passed;
    bit whole_good;
  endclass

  // rx_clk edges seen, the receive path's own time
  longint rx_edges;

  always @(posedge rx_clk) rx_edges++;

  // initiator and lane fields of H0, written on egress
  localparam logic [63:0] EGRESS_FIELDS = 64'h0000_0000_07FF_0000;

  // egress beats that a DUT reset can lose, 8 in the DUT FIFO and 1 in its head register
  localparam int DUT_RESET_BEATS = 9;

  // A fault run (+credit_fault) keeps the credit through resets and closes, so that the check must fire.
  bit keep_credit;

  // credit and frames
  int credit = 0;
  bit close_sent = 0;
  bit close_received = 0;
  credit_frame receiving;
  credit_frame arrived[$];
  credit_frame current;
  int position = 0;
  int serial = 0;

  // tallies
  int frames_on_credit = 0;
  int frames_without_credit = 0;
  int frames_voided = 0;
  int frames_delivered = 0;
  int frames_skipped = 0;
  int frames_overrun_cut = 0;
  int frames_overrun_dropped = 0;
  longint words_delivered = 0;

  // every frame by serial, and those that the lane has not answered yet, oldest first
  credit_frame history[int];
  credit_frame unanswered[$];

  // A frame on credit must leave whole, unless a reset voided it. The lane may drop a frame sent without
  // credit, and the top drops a bad frame.
  function automatic bit held_whole(credit_frame frame);
    return frame.on_credit && !frame.voided && !frame.cut && (!AT_TOP || frame.good);
  endfunction

  // While the core side lets the receive FIFO fill, the lane may also drop or cut a frame on credit, which it
  // must then answer NAK.
  function automatic bit strict(credit_frame frame);
    return held_whole(frame) && !(frame.may_overrun && frame.answer == ANSWER_NAK);
  endfunction

  // A frame whose answer is still to come may be passed while the FIFO can fill, and the answer is then checked.
  function automatic bit answer_pending(credit_frame frame);
    return frame.may_overrun && frame.answer == NO_ANSWER;
  endfunction

  function automatic string describe(credit_frame frame);
    string text;
    text = $sformatf("lane %0d frame %0d (%0d words, ", LANE, frame.serial, frame.words.size());
    text = {text, frame.on_credit ? "on credit" : "without credit"};
    if (frame.voided) text = {text, ", voided by a reset"};
    if (frame.cut) text = {text, ", ended early on the link"};
    return {text, ")"};
  endfunction

  // Words that reach the PHY while a tx or rx reset holds the receive path, and in the lost window after it,
  // may be lost, so a frame that starts then is voided. The window is 16 rx_clk edges and 40 ns after the
  // release. It counts edges, because a reset released while rx_clk is stopped holds the path until the
  // clock runs again.
  real hold_until = -1.0e9;
  int held_edges = 0;

  always @(posedge rx_rst_n or posedge tx_rst_n) begin
    held_edges = 16;
    hold_until = 1.0e18;
  end

  always @(posedge rx_clk) begin
    if (held_edges > 0) begin
      held_edges--;
      if (held_edges == 0) hold_until = $realtime + 40.0;
    end
  end

  function automatic bit receive_held();
    return !keep_credit && (rx_rst_n !== 1'b1 || tx_rst_n !== 1'b1 || $realtime < hold_until);
  endfunction

  // Connections start with no credit, and a close voids what is left.
  function automatic void connection_start();
    if (!keep_credit) credit = 0;
    unanswered.delete();
    close_sent = 0;
    close_received = 0;
  endfunction

  function automatic void connection_closed();
    if (!keep_credit) credit = 0;
  endfunction

  function automatic void frame_start();
    receiving = new();
    serial++;
    receiving.serial = serial;
    receiving.on_credit = credit > 0;
    receiving.voided = receive_held();
    receiving.may_overrun = host_knob[LANE].fifo_overrun;
    history[serial] = receiving;
    unanswered.push_back(receiving);
    if (receiving.voided) frames_voided++;
    if (credit > 0) begin
      credit--;
      frames_on_credit++;
    end else begin
      frames_without_credit++;
    end
    arrived.push_back(receiving);
  endfunction

  // Frames of fewer than 3 data words end early. Others lose their CRC word and are judged for the top,
  // which drops a frame with a bad CRC, length or type.
  function automatic void frame_end();
    logic [63:0] crc_word;
    logic [63:0] header;
    int payload;
    receiving.ended = 1;
    receiving.end_time = $realtime;
    receiving.end_edge = rx_edges;
    if (receiving.words.size() < 4) begin
      receiving.cut = 1;
    end else begin
      crc_word = receiving.words.pop_back();
      header = receiving.words[0];
      payload = int'(header[39:32]);
      receiving.good = crc_word === {32'h0, crc32_words(receiving.words)} && payload <= MAX_PAYLOAD &&
                       payload + 3 == receiving.words.size() && header[7:0] != 8'h00 && header[7:0] <= 8'hBF;
    end
    receiving = null;
  endfunction

  // A coding error, another primitive or a 133rd data word ends the frame early.
  function automatic void frame_cut();
    receiving.ended = 1;
    receiving.cut = 1;
    receiving.end_time = $realtime;
    receiving.end_edge = rx_edges;
    receiving = null;
  endfunction

  // words from the host
  always @(posedge rx_clk) begin
    logic [7:0] code;
    code = phy_rx_data[7:0];
    if (armed && !$isunknown(phy_rx_ctrl)) begin
      if (phy_rx_ctrl == CTRL_DATA) begin
        if (receiving != null && receiving.words.size() == MAX_PAYLOAD + 4) frame_cut();
        else if (receiving != null) receiving.words.push_back(phy_rx_data);
      end else if (phy_rx_ctrl == CTRL_PRIMITIVE) begin
        if (receiving != null && code == P_EOF) frame_end();
        else if (receiving != null && code != P_IDLE && code != P_ALIGN) frame_cut();
        if (code == P_SOF) frame_start();
        if (code == P_OPEN_ACCEPT) connection_start();
        if (code == P_CLOSE) begin
          close_received = 1;
          if (close_sent) connection_closed();
        end
      end else if (receiving != null) begin
        frame_cut();
      end
    end
  end

  // The lane answers frames in order. A frame that the full FIFO cut or dropped must be answered NAK, and one
  // that left whole and good ACK.
  function automatic void answer_seen(bit ack);
    credit_frame frame;
    if (unanswered.size() == 0) return;
    frame = unanswered.pop_front();
    frame.answer = ack ? ANSWER_ACK : ANSWER_NAK;
    if (!frame.may_overrun) return;
    if (ack && frame.overrun_cut)
      fail($sformatf("credit: %s was cut by the full receive FIFO and answered ACK", describe(frame)));
    if (ack && frame.passed)
      fail($sformatf("credit: %s never left the lane and was answered ACK", describe(frame)));
    if (!ack && frame.whole_good)
      fail($sformatf("credit: %s left the lane whole and good and was answered NAK", describe(frame)));
  endfunction

  // primitives from the lane
  always @(posedge tx_clk) begin
    if (armed && phy_tx_ctrl === CTRL_PRIMITIVE) begin
      case (phy_tx_data[7:0])
        P_RRDY: credit++;
        P_ACK: answer_seen(1);
        P_NAK: answer_seen(0);
        P_OPEN_ACCEPT: connection_start();
        P_CLOSE: begin
          close_sent = 1;
          if (close_received) connection_closed();
        end
        default: ;
      endcase
    end
  end

  // Every reset voids the credit. A tx or core reset flushes the receive FIFO, so every frame not yet
  // delivered may be missing or cut. At the top the ports do not show which of them the agent had already
  // taken. An rx reset loses only what is in the receive path (the elastic buffer, decode and CRC stages,
  // about 30 rx_clk cycles), so frames that ended on the link 60 rx_clk edges before it stay strict. The
  // path moves only on rx_clk edges, so a frame that ended before the clock stopped is still inside.
  localparam int RECEIVE_PATH_EDGES = 60;
  function automatic void void_frames(longint ended_before_edge);
    unanswered.delete();
    if (keep_credit) return;
    credit = 0;
    close_sent = 0;
    close_received = 0;
    foreach (arrived[i]) begin
      if (!arrived[i].voided && !(arrived[i].ended && arrived[i].end_edge < ended_before_edge)) begin
        arrived[i].voided = 1;
        frames_voided++;
      end
    end
    if (current != null && !(current.ended && current.end_edge < ended_before_edge)) current.voided = 1;
  endfunction

  always @(negedge tx_rst_n or negedge core_rst_n) begin
    if (armed) void_frames(-1);
  end

  always @(negedge rx_rst_n) begin
    if (armed) void_frames(rx_edges - RECEIVE_PATH_EDGES);
  end

  // A DUT reset loses the egress beats in the DUT FIFO and the frame that was entering it, so the lane's
  // oldest frames up to that many beats, and the one after them, are voided. The lane keeps its credit.
  always @(negedge dut_rst_n) begin
    int beats;
    beats = 0;
    if (armed && AT_TOP && !keep_credit) begin
      if (current != null) current.voided = 1;
      foreach (arrived[i]) begin
        if (beats > DUT_RESET_BEATS) break;
        if (!arrived[i].voided) frames_voided++;
        arrived[i].voided = 1;
        beats += (arrived[i].words.size() + 1) / 2;
      end
    end
  end

  // word compare, H0 without the egress fields
  function automatic bit same_word(logic [63:0] delivered, logic [63:0] sent, int index);
    if (AT_TOP && index == 0) return (delivered & ~EGRESS_FIELDS) === (sent & ~EGRESS_FIELDS);
    return delivered === sent;
  endfunction

  // A frame on credit that ended early on the link may leave as any first part, but only with a last word.
  function automatic bit kept_whole(credit_frame frame);
    return strict(frame) || (frame.on_credit && frame.cut && !frame.voided);
  endfunction

  // Find the oldest frame that starts with these words, passing only frames that may be missing. A frame
  // that the host sends again after a reset cut it repeats the cut frame's first words, so the match covers
  // every word delivered since the frame began.
  function automatic int find_frame(const ref logic [63:0] words[$]);
    foreach (arrived[i]) begin
      bit match = arrived[i].words.size() >= words.size();
      foreach (words[w]) if (match && !same_word(words[w], arrived[i].words[w], w)) match = 0;
      if (match) return i;
      if (strict(arrived[i]) && !answer_pending(arrived[i])) return -1;
    end
    return -1;
  endfunction

  // skip to a frame, and report strict frames passed
  function automatic void take_frame(int index);
    for (int i = 0; i < index; i++) begin
      if (held_whole(arrived[0]) && arrived[0].may_overrun && arrived[0].answer != ANSWER_ACK) begin
        arrived[0].passed = 1;
        frames_overrun_dropped++;
      end else if (strict(arrived[0])) begin
        fail($sformatf("credit: %s never left the lane", describe(arrived[0])));
      end
      frames_skipped++;
      void'(arrived.pop_front());
    end
    current = arrived.pop_front();
  endfunction

  // A delivered word continues the frame in progress, or the words so far belong to a later frame that the
  // host sent again, or the frame in progress has ended without its last word and the word starts another.
  logic [63:0] delivered[$];

  // A frame that the full receive FIFO cut ends with a last word marked bad, whose data is undefined.
  function automatic void overrun_cut_seen();
    if (current.answer == ANSWER_ACK)
      fail($sformatf("credit: %s was cut by the full receive FIFO and answered ACK", describe(current)));
    current.overrun_cut = 1;
    frames_overrun_cut++;
    frames_delivered++;
    words_delivered++;
    current = null;
    delivered.delete();
  endfunction

  function automatic void deliver_word(logic [63:0] data, bit last, bit marked_good);
    logic [63:0] start[$];
    int index;
    bit placed = 0;

    // Only the true last word of a frame that was bad on the link ends it whole.
    if (current != null && current.may_overrun && last && !marked_good &&
        !(current.ended && !current.good && position + 1 == current.words.size())) begin
      overrun_cut_seen();
      return;
    end

    if (current != null && !(position < current.words.size() && same_word(data, current.words[position], position))) begin
      delivered.push_back(data);
      index = find_frame(delivered);
      if (index < 0) void'(delivered.pop_back());
      if (kept_whole(current))
        fail($sformatf("credit: %s was cut after %0d words; %h came in place of word %0d", describe(current),
                       position, data, position));
      frames_skipped++;
      current = null;
      if (index >= 0) begin
        take_frame(index);
        placed = 1;
      end else begin
        delivered.delete();
      end
    end

    if (current == null) begin
      start.push_back(data);
      index = find_frame(start);
      if (index < 0) begin
        foreach (arrived[i]) if (index < 0 && arrived[i].words.size() > 0 && same_word(data, arrived[i].words[0], 0))
          index = i;
        if (index < 0) begin
          fail($sformatf("credit: lane %0d delivered %h, which starts no frame from the host", LANE, data));
          return;
        end
      end
      take_frame(index);
      delivered = start;
    end else if (!placed) begin
      delivered.push_back(data);
    end

    position = delivered.size();
    words_delivered++;

    // A voided frame and the copy that the host sent again after the reset start alike, and the copy can
    // be the shorter. A whole frame that equals the next strict frame word for word is that frame.
    if (last && !strict(current)) begin
      foreach (arrived[i]) begin
        if (strict(arrived[i])) begin
          if (arrived[i].ended && arrived[i].words.size() == position) begin
            bit match = 1;
            foreach (delivered[w]) if (match && !same_word(delivered[w], arrived[i].words[w], w)) match = 0;
            if (match) begin
              frames_skipped++;
              take_frame(i);
            end
          end
          break;
        end
      end
    end

    if (last) begin
      if (strict(current) && (!current.ended || position != current.words.size()))
        fail($sformatf("credit: %s was cut short after %0d words", describe(current), position));
      if (current.ended && position == current.words.size() && marked_good) begin
        current.whole_good = 1;
        if (current.may_overrun && current.answer == ANSWER_NAK)
          fail($sformatf("credit: %s left the lane whole and good and was answered NAK", describe(current)));
      end
      if (current.on_credit && current.cut && !current.voided && marked_good)
        fail($sformatf("credit: %s ended early on the link but was marked good", describe(current)));
      frames_delivered++;
      current = null;
      delivered.delete();
    end else if (strict(current) && current.ended && position == current.words.size()) begin
      fail($sformatf("credit: %s has no last word", describe(current)));
    end
  endfunction

  function automatic void deliver_event();
    if (current != null && (kept_whole(current) || current.may_overrun))
      fail($sformatf("credit: an event cut %s after %0d words", describe(current), position));
    if (current != null) frames_skipped++;
    current = null;
    delivered.delete();
  endfunction

  // lane receive queue
  if (!AT_TOP) begin : g_rxq
    always @(posedge core_clk) begin
      if (armed && core_rst_n && rxq_valid === 1'b1 && rxq_ready === 1'b1) begin
        if (rxq_data[71:70] == 2'b10) deliver_event();
        else deliver_word(rxq_data[63:0], rxq_data[71:70] == 2'b01, rxq_data[64]);
      end
    end
  end

  // DUT egress, split into packets. A frame packet carries its lane number in H0, and a status reply is one
  // beat.
  if (AT_TOP) begin : g_egress
    logic [63:0] packet[$];
    int packet_words = 0;

    always @(posedge dut_clk) begin
      logic [63:0] word;
      if (!dut_rst_n || !core_rst_n) begin
        packet.delete();
        packet_words = 0;
      end else if (armed && dut_out_valid === 1'b1 && dut_out_ready === 1'b1) begin
        for (int half = 0; half < 2; half++) begin
          word = half == 0 ? dut_out_data[63:0] : dut_out_data[127:64];
          if (packet_words == 0 && half == 0 && word[7:0] != 8'hC1) packet_words = 3 + int'(word[39:32]);
          if (packet_words > 0) begin
            packet.push_back(word);
            if (packet.size() == packet_words) begin
              if (int'(packet[0][26:24]) == LANE)
                foreach (packet[i]) deliver_word(packet[i], i == packet.size() - 1, 1'b1);
              packet.delete();
              packet_words = 0;
            end
          end
        end
      end
    end
  end

  // Every strict frame that ended well before the run did must have left by then.
  function automatic int frames_never_left();
    int missing = 0;
    foreach (arrived[i]) if (strict(arrived[i]) && arrived[i].ended && arrived[i].end_time < $realtime - 5000.0) missing++;
    return missing;
  endfunction

  function automatic int first_never_answered();
    foreach (unanswered[i])
      if (unanswered[i].may_overrun && unanswered[i].ended && unanswered[i].end_time < $realtime - 5000.0) return i;
    return -1;
  endfunction

  // judge the frames of the test that has ended, and forget them for the next test of a run
  function automatic void restart();
    int missing = frames_never_left();
    int index = first_never_answered();
    if (index >= 0) fail($sformatf("credit: %s was never answered", describe(unanswered[index])));
    if (missing > 0) fail($sformatf("credit: lane %0d, %0d frames on credit never left", LANE, missing));
    credit = 0;
    close_sent = 0;
    close_received = 0;
    receiving = null;
    arrived.delete();
    current = null;
    position = 0;
    serial = 0;
    frames_on_credit = 0;
    frames_without_credit = 0;
    frames_voided = 0;
    frames_delivered = 0;
    frames_skipped = 0;
    frames_overrun_cut = 0;
    frames_overrun_dropped = 0;
    words_delivered = 0;
    history.delete();
    unanswered.delete();
    delivered.delete();
    hold_until = -1.0e9;
    held_edges = 0;
  endfunction

  final begin
    int missing = frames_never_left();
    int index = first_never_answered();
    if (index >= 0) $error("credit: %s was never answered", describe(unanswered[index]));
    if ($test$plusargs("credit_summary") || missing > 0)
      $display("credit: lane %0d, %0d frames on credit and %0d without, %0d voided by resets, %0d delivered, %0d skipped",
               LANE, frames_on_credit, frames_without_credit, frames_voided, frames_delivered, frames_skipped);
    if (missing > 0) $error("credit: lane %0d, %0d frames on credit never left", LANE, missing);
  end

  initial keep_credit = $test$plusargs("credit_fault");

endmodule
