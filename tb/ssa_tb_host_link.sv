// SAS host at the far end of one lane

`timescale 1ns / 1ps

module ssa_tb_host_link #(
  parameter int LANE = 0
) (
  input  logic        rx_clk,
  input  logic        tx_clk,
  output logic [63:0] phy_rx_data,
  output logic [7:0]  phy_rx_ctrl,
  input  logic [63:0] phy_tx_data,
  input  logic [7:0]  phy_tx_ctrl
);

  import ssa_tb_pkg::*;
  import ssa_tb_crc_pkg::*;

  typedef struct packed {
    logic [7:0]  ctrl;
    logic [63:0] data;
  } phy_word_t;

  function automatic phy_word_t link_primitive(logic [7:0] code, logic [7:0] field);
    phy_word_t word;
    word.ctrl = CTRL_PRIMITIVE;
    word.data = {48'h0, field, code};
    return word;
  endfunction

  // transmit side
  tb_frame send_queue[$];
  phy_word_t frame_on_wire[$];
  int flaw_at;
  int wire_words;
  bit sending_counted;
  tb_frame sending;
  tb_frame unanswered[$];
  tb_frame resend_queue[$];
  tb_frame sending_expected;
  phy_word_t primitive_queue[$];
  int words_since_align;
  int frames_made;
  int opening_initiator;
  real reopen_time;
  bit done_queued;
  bit close_queued;
  bit close_sent;
  bit close_received;
  real both_done_time;

  // answers to the lane's frames, sent in order
  typedef struct {
    bit ack;
    tb_frame expected;
  } answer_t;
  answer_t answer_queue[$];

  // receive side
  logic [63:0] received_words[$];
  bit in_frame;
  int words_since_lane_align;
  bit held;
  int resets_seen_tx;
  int resets_seen_rx;
  bit trace;
  real open_sent_time;
  int open_tries;
  bit answer_may_repeat;
  bit sending_bad_crc;
  int probe_rx_edges = -1;
  int probe_tx_edges;
  int probe_rx_after_tx;
  int probe_edge = -1;
  bit probe_pending;
  bit stray_open_pending;
  int race_frames;

  // the lane stops RRDY this long after the host's DONE, the time for DONE to reach its link layer
  localparam real RRDY_STOP_NS = 40 * 3.3333;

  function automatic bit reset_nearby();
    return resets_active > 0 || $realtime - reset_release_time < 1000.0;
  endfunction

  function automatic void progress();
    host_status[LANE].last_progress_time = $realtime;
  endfunction

  // drop the connection as a PHY reset would
  function automatic void link_lost();
    foreach (unanswered[i]) egress_void(unanswered[i]);
    unanswered.delete();
    if (sending != null) send_queue.push_front(sending);
    if (sending_expected != null) egress_void(sending_expected);
    sending = null;
    sending_expected = null;
    sending_bad_crc = 0;
    frame_on_wire.delete();
    sending_counted = 0;
    primitive_queue.delete();
    answer_queue.delete();
    received_words.delete();
    in_frame = 0;
    host_status[LANE].state = HOST_IDLE;
    host_status[LANE].lane_credit = 0;
    host_status[LANE].host_credit = 0;
    host_status[LANE].done_sent = 0;
    host_status[LANE].done_received = 0;
    done_queued = 0;
    close_queued = 0;
    close_sent = 0;
    close_received = 0;
    answer_may_repeat = 0;
    probe_pending = 0;
    stray_open_pending = 0;
    host_knob[LANE].request_done = 0;
    reopen_time = $realtime + 50.0;
  endfunction

  function automatic void connection_end();
    foreach (unanswered[i]) egress_void(unanswered[i]);
    unanswered.delete();
    host_status[LANE].state = HOST_IDLE;
    host_status[LANE].lane_credit = 0;
    host_status[LANE].host_credit = 0;
    host_status[LANE].done_sent = 0;
    host_status[LANE].done_received = 0;
    host_status[LANE].closes_completed++;
    answer_may_repeat = 0;
    host_knob[LANE].request_done = 0;
    done_queued = 0;
    close_queued = 0;
    close_sent = 0;
    close_received = 0;
    reopen_time = $realtime + host_knob[LANE].reopen_gap_ns;
  endfunction

  function automatic void connection_start(int initiator, bit by_lane);
    host_status[LANE].state = HOST_CONNECTED;
    host_status[LANE].lane_opened = by_lane;
    host_status[LANE].last_accept_time = $realtime;
    host_status[LANE].connection_initiator = initiator;
    host_status[LANE].connections++;
    host_status[LANE].lane_credit = 0;
    host_status[LANE].host_credit = 0;
    host_status[LANE].done_sent = 0;
    host_status[LANE].done_received = 0;
    done_queued = 0;
    close_queued = 0;
    close_sent = 0;
    close_received = 0;
  endfunction

  // Words that a directed test places on the link itself. Call these between rx_clk edges. The host keeps its
  // own account of each word as it goes out.

  // put DONE behind the frame now on the wire, after the given number of IDLE words
  function automatic void follow_frame_with_done(int idle_words);
    repeat (idle_words) frame_on_wire.push_back(link_primitive(P_IDLE, 8'h0));
    frame_on_wire.push_back(link_primitive(P_DONE, 8'h0));
    done_queued = 1;
    host_knob[LANE].request_done = 0;
  endfunction

  // send CLOSE in the next word, in place of the host's own
  function automatic void close_now();
    primitive_queue.push_front(link_primitive(P_CLOSE, 8'h0));
    close_queued = 1;
  endfunction

  // answer an OPEN from the lane that the host let wait
  function automatic void accept_lane_open(int initiator);
    primitive_queue.push_back(link_primitive(P_OPEN_ACCEPT, 8'h0));
    connection_start(initiator, 1);
  endfunction

  // Frames that the lane must end early as bad: a data word with another control value, a coding error or an
  // unknown primitive in place of a fill word, or more than 131 data words. The control bit of a coding error
  // moves on at each use, from bit 6.
  int flaws_made;

  function automatic void add_flaw(tb_frame frame);
    int flaw_number = flaws_made + host_knob[LANE].flaw_offset;
    int bit_index = 1 + (flaw_number + 5) % 7;
    frame.flaw = 1 + flaw_number % 4;
    frame.good = 0;
    frame.cut = 1;
    frame.flaw_word = $urandom % frame.words.size();
    case (frame.flaw)
      1: frame.flaw_ctrl = 8'(1 << bit_index);
      2: frame.flaw_ctrl = 8'h01 | 8'(1 << bit_index);
      3: frame.flaw_ctrl = 8'h01;
      default: begin
        frame.words[0][39:32] = 8'd129;
        while (frame.words.size() < 132) frame.words.push_back({$urandom, $urandom});
      end
    endcase
    flaws_made++;
    host_status[LANE].flawed_frames++;
  endfunction

  function automatic logic [7:0] unknown_primitive();
    logic [7:0] codes[9] = '{8'h07, 8'h0D, 8'h0E, 8'h0F, 8'h10, 8'h20, 8'h40, 8'h80, 8'hFF};
    return codes[$urandom % 9];
  endfunction

  // A probe of the lost window starts at the reset's release, seen by whichever clock comes first
  function automatic void probe_start();
    if (!host_knob[LANE].probe_open) return;
    host_knob[LANE].probe_open = 0;
    probe_rx_edges = 0;
    probe_tx_edges = 0;
    probe_rx_after_tx = 0;
    probe_edge = -1;
  endfunction

  // make the next frame of this host's commands
  function automatic tb_frame next_frame();
    tb_frame frame;
    int payload = MAX_PAYLOAD;
    int kind;
    if (host_knob[LANE].short_frames && ($urandom % 4) != 0) payload = $urandom % (MAX_PAYLOAD + 1);
    if (($urandom % 100) < host_knob[LANE].tiny_frame_percent) payload = $urandom % 3;
    if (host_knob[LANE].race_armed) payload = 0;
    frame = make_frame(random_frame_type(), host_knob[LANE].tag_base + (frames_made % host_knob[LANE].tag_count),
                       $urandom, $urandom, payload);
    frames_made++;
    if (host_knob[LANE].coding_error_every > 0 && (frames_made % host_knob[LANE].coding_error_every) == 0) begin
      add_flaw(frame);
      return frame;
    end
    if (host_knob[LANE].bad_frame_every > 0 && (frames_made % host_knob[LANE].bad_frame_every) == 0) begin
      frame.good = 0;
      kind = (frames_made / host_knob[LANE].bad_frame_every) % 3;
      if (kind == 1) frame.words[0][39:32] = 8'(payload + 1);
      else if (kind == 2) frame.words[0][7:0] = 8'hC0 + 8'($urandom % 64);
    end
    return frame;
  endfunction

  function automatic void put_frame_on_wire(tb_frame frame);
    phy_word_t word;
    logic [31:0] crc;
    flaw_at = -1;
    wire_words = 0;
    frame_on_wire.push_back(link_primitive(P_SOF, 8'h0));
    foreach (frame.words[i]) begin
      if (host_knob[LANE].idle_percent > 0 && ($urandom % 100) < host_knob[LANE].idle_percent)
        frame_on_wire.push_back(link_primitive(($urandom % 2) ? P_IDLE : P_ALIGN, 8'h0));
      if (i == frame.flaw_word && (frame.flaw == 2 || frame.flaw == 3)) begin
        word = link_primitive(frame.flaw == 2 ? P_IDLE : unknown_primitive(), 8'h0);
        word.ctrl = frame.flaw_ctrl;
        flaw_at = frame_on_wire.size();
        frame_on_wire.push_back(word);
      end
      if ((i == frame.flaw_word && frame.flaw == 1) || (i == MAX_PAYLOAD + 3 && frame.flaw == 4))
        flaw_at = frame_on_wire.size();
      word.ctrl = (i == frame.flaw_word && frame.flaw == 1) ? frame.flaw_ctrl : CTRL_DATA;
      word.data = frame.words[i];
      frame_on_wire.push_back(word);
    end
    crc = crc32_words(frame.words);
    if (!frame.good && !frame.cut && frame.words[0][39:32] == 8'(frame.words.size() - 3) &&
        frame.words[0][7:0] < 8'hC0) begin
      crc = crc ^ 32'h0000_0100;
      sending_bad_crc = 1;
    end
    word.ctrl = CTRL_DATA;
    word.data = {32'h0, crc};
    frame_on_wire.push_back(word);
    frame_on_wire.push_back(link_primitive(P_EOF, 8'h0));
  endfunction

  function automatic bit may_start_frame();
    return host_knob[LANE].active && host_status[LANE].state == HOST_CONNECTED &&
           !host_status[LANE].done_sent && !done_queued && !host_status[LANE].done_received &&
           host_status[LANE].connection_initiator == host_knob[LANE].initiator &&
           host_status[LANE].lane_credit > 0 && send_queue.size() + resend_queue.size() > 0 &&
           !host_knob[LANE].request_done &&
           $realtime - host_status[LANE].last_eof_sent_time >= host_knob[LANE].frame_gap_ns &&
           (!host_knob[LANE].race_armed || race_frames > 0);
  endfunction

  // transmit, one word a receive clock cycle
  always @(posedge rx_clk) begin
    phy_word_t word;

    if (resets_seen_tx != link_reset_count[LANE]) begin
      resets_seen_tx = link_reset_count[LANE];
      link_lost();
      reopen_time = $realtime;
    end
    // count rx_clk edges from the reset's release, and find the edge that ends the lost window
    probe_start();
    if (probe_rx_edges >= 0) begin
      probe_rx_edges++;
      if (host_knob[LANE].probe_tx_reset && probe_tx_edges >= 5) probe_rx_after_tx++;
      if (probe_edge < 0 && !host_knob[LANE].probe_tx_reset && probe_tx_edges >= 3)
        probe_edge = probe_rx_edges + (host_knob[LANE].probe_taken ? 3 : 2);
      if (probe_edge < 0 && host_knob[LANE].probe_tx_reset && probe_rx_after_tx >= 2)
        probe_edge = probe_rx_edges + (host_knob[LANE].probe_taken ? 2 : 1);
    end

    if (host_knob[LANE].link_hold) begin
      held = 1;
      phy_rx_ctrl <= CTRL_PRIMITIVE;
      phy_rx_data <= {56'h0, P_IDLE};
    end else begin
      held = 0;

      // keep two frames ready
      while (host_knob[LANE].active && send_queue.size() < 2 &&
             (host_knob[LANE].frame_limit < 0 || frames_made < host_knob[LANE].frame_limit))
        send_queue.push_back(next_frame());
      host_status[LANE].frames_made = frames_made;
      host_status[LANE].frames_queued = send_queue.size() + resend_queue.size() + (sending != null) +
                                        unanswered.size();

      // send OPEN again after 1 us without an answer, and give up after the third
      if (host_status[LANE].state == HOST_OPENING && $realtime - open_sent_time > 1000.0) begin
        if (open_tries >= 3) begin
          fail($sformatf("host %0d: no answer to OPEN(%h) sent three times", LANE, opening_initiator));
          host_status[LANE].state = HOST_IDLE;
          reopen_time = $realtime;
        end else begin
          if (trace) note($sformatf("host %0d sends OPEN again", LANE));
          if (probe_pending && host_knob[LANE].probe_taken)
            fail($sformatf("host %0d: no answer to the OPEN sampled just after the lost window", LANE));
          primitive_queue.push_back(link_primitive(P_OPEN, 8'(opening_initiator)));
          probe_pending = 0;
          open_sent_time = $realtime;
          open_tries++;
          host_status[LANE].open_resends++;
          answer_may_repeat = 1;
        end
      end

      // end a connection held longer than the host's limit, so that frames for other initiators get the lane
      if (host_status[LANE].state == HOST_CONNECTED && host_knob[LANE].connection_limit_ns > 0.0 &&
          !host_status[LANE].lane_opened && !done_queued &&
          $realtime - host_status[LANE].last_accept_time > host_knob[LANE].connection_limit_ns)
        host_knob[LANE].request_done = 1;

      // Send the OPEN again so that the lane samples it at the last edge of the lost window, or at the first
      // edge after it, as the knob asks. The first is never answered and the second always is.
      if (probe_edge >= 0 && probe_rx_edges == probe_edge) begin
        probe_rx_edges = -1;
        if (host_status[LANE].state == HOST_OPENING) begin
          if (trace) note($sformatf("host %0d sends OPEN at rx_clk edge %0d after the reset", LANE, probe_edge + 1));
          primitive_queue.push_back(link_primitive(P_OPEN, 8'(opening_initiator)));
          probe_pending = 1;
          open_sent_time = $realtime;
          open_tries = 1;
          host_status[LANE].probe_opens++;
        end
      end

      // open, answer DONE, close
      if (host_status[LANE].state == HOST_IDLE && host_knob[LANE].active &&
          send_queue.size() + resend_queue.size() > 0 &&
          !host_knob[LANE].stay_closed && !host_knob[LANE].request_done && $realtime >= reopen_time) begin
        primitive_queue.push_back(link_primitive(P_OPEN, 8'(host_knob[LANE].initiator)));
        opening_initiator = host_knob[LANE].initiator;
        host_status[LANE].state = HOST_OPENING;
        open_sent_time = $realtime;
        open_tries = 1;
      end
      if (host_status[LANE].state == HOST_CONNECTED && !done_queued &&
          (host_knob[LANE].request_done || host_status[LANE].done_received)) begin
        primitive_queue.push_back(link_primitive(P_DONE, 8'h0));
        done_queued = 1;
        host_knob[LANE].request_done = 0;
      end

      // an OPEN after both DONE must be rejected without a second DONE, and the CLOSE waits for the reject
      if (host_status[LANE].state == HOST_CONNECTED && host_status[LANE].done_sent &&
          host_status[LANE].done_received && !close_queued && host_knob[LANE].open_while_connected) begin
        if (trace) note($sformatf("host %0d sends OPEN on its connection", LANE));
        primitive_queue.push_back(link_primitive(P_OPEN, 8'(host_knob[LANE].initiator)));
        host_knob[LANE].open_while_connected = 0;
        stray_open_pending = 1;
      end
      if (host_status[LANE].state == HOST_CONNECTED && host_status[LANE].done_sent &&
          host_status[LANE].done_received && !close_queued && !host_knob[LANE].no_close && !stray_open_pending &&
          (unanswered.size() == 0 || $realtime - both_done_time > 1000.0)) begin
        primitive_queue.push_back(link_primitive(P_CLOSE, 8'h0));
        close_queued = 1;
      end

      // pick the word; just after a reset only the host's own OPEN goes out, since answers would be lost
      if (link_words_lost(LANE) &&
          !(primitive_queue.size() > 0 && primitive_queue[0].data[7:0] == P_OPEN)) begin
        word = link_primitive(P_IDLE, 8'h0);
      end else if (frame_on_wire.size() > 0 && words_since_align > 250) begin
        word = link_primitive(P_ALIGN, 8'h0);
      end else if (frame_on_wire.size() > 0) begin
        word = frame_on_wire.pop_front();
        wire_words++;
      end else if (answer_queue.size() > 0 && !host_knob[LANE].hold_answers) begin
        answer_t answer;
        answer = answer_queue.pop_front();
        word = link_primitive(answer.ack ? P_ACK : P_NAK, 8'h0);
        if (answer.ack && answer.expected != null) ingress_acked(answer.expected);
        host_status[LANE].frames_answered++;
      end else if (primitive_queue.size() > 0) begin
        word = primitive_queue.pop_front();
      end else if (host_status[LANE].state == HOST_CONNECTED && !close_queued &&
                   host_status[LANE].host_credit < host_knob[LANE].rrdy_window &&
                   !(host_knob[LANE].no_rrdy_after_done && (host_status[LANE].done_sent || done_queued))) begin
        word = link_primitive(P_RRDY, 8'h0);
        host_status[LANE].host_credit++;
        host_status[LANE].last_rrdy_sent_time = $realtime;
      end else if (words_since_align > 120) begin
        word = link_primitive(P_ALIGN, 8'h0);
      end else if (host_knob[LANE].coding_error_every > 0 && ($urandom % 64) == 0) begin
        // outside a frame these are ignored, so an RRDY code under a coding error must not count as credit
        word = link_primitive(($urandom % 2) ? P_RRDY : unknown_primitive(), 8'h0);
        if (word.data[7:0] == P_RRDY) word.ctrl = 8'h01 | 8'(2 << ($urandom % 7));
      end else if (may_start_frame()) begin
        sending = resend_queue.size() > 0 ? resend_queue.pop_front() : send_queue.pop_front();
        sending.sof_time = $realtime;

        // While the receive FIFO may cut frames, the first part of one can reach the core side before its EOF,
        // so the frame is expected from its SOF.
        if (host_knob[LANE].fifo_overrun)
          sending_expected = egress_expect(LANE, sending, host_status[LANE].connection_initiator);
        if (race_frames > 0) race_frames--;
        host_status[LANE].lane_credit--;
        put_frame_on_wire(sending);
        word = frame_on_wire.pop_front();
        wire_words++;
      end else begin
        word = link_primitive(P_IDLE, 8'h0);
      end

      // account for what goes out
      if (word.ctrl == CTRL_PRIMITIVE && word.data[7:0] == P_ALIGN) words_since_align = 0;
      else words_since_align++;
      if (word.ctrl == CTRL_DATA) host_status[LANE].data_words_sent++;
      if (word.ctrl == CTRL_DATA || (word.ctrl == CTRL_PRIMITIVE && word.data[7:0] inside
          {P_RRDY, P_ACK, P_NAK, P_OPEN, P_OPEN_ACCEPT, P_OPEN_REJECT, P_DONE}))
        progress();
      if (word.ctrl == CTRL_PRIMITIVE && word.data[7:0] == P_OPEN_REJECT) host_status[LANE].last_reject_time = $realtime;
      if (word.ctrl == CTRL_PRIMITIVE && word.data[7:0] == P_DONE) begin
        host_status[LANE].done_sent = 1;
        host_status[LANE].done_sent_time = $realtime;
        if (host_status[LANE].done_received) both_done_time = $realtime;
      end
      if (word.ctrl == CTRL_PRIMITIVE && word.data[7:0] == P_CLOSE) begin
        close_sent = 1;
        if (close_received) connection_end();
      end
      // the lane answers a frame that it ends early before its EOF, so the frame counts as sent from there
      if (sending != null && !sending_counted && (wire_words == flaw_at + 1 ||
          (word.ctrl == CTRL_PRIMITIVE && word.data[7:0] == P_EOF))) begin
        unanswered.push_back(sending_expected != null ? sending_expected :
                             egress_expect(LANE, sending, host_status[LANE].connection_initiator));
        sending_expected = null;
        host_status[LANE].frames_sent++;
        if (!sending.good) host_status[LANE].bad_frames_sent++;
        if (sending_bad_crc) host_status[LANE].crc_errors_sent++;
        sending_bad_crc = 0;
        sending_counted = 1;
      end
      if (word.ctrl == CTRL_PRIMITIVE && word.data[7:0] == P_EOF && sending != null) begin
        host_status[LANE].last_eof_sent_time = $realtime;
        sending = null;
        sending_counted = 0;
      end
      if (trace && word.ctrl == CTRL_PRIMITIVE && word.data[7:0] != P_IDLE && word.data[7:0] != P_ALIGN)
        $display("%0.1f ns: host %0d sends %h %h", $realtime, LANE, word.data[7:0], word.data[15:8]);
      phy_rx_ctrl <= word.ctrl;
      phy_rx_data <= word.data;
    end
  end

  // a frame from the lane has ended
  function automatic void frame_from_lane();
    tb_frame frame = new();
    tb_frame expected;
    logic [63:0] crc_word;
    answer_t answer;
    int count = received_words.size();
    if (count < 4 || count > 132) begin
      if (!reset_nearby()) fail($sformatf("host %0d: frame from the lane has %0d words", LANE, count));
      answer.ack = 0;
      answer_queue.push_back(answer);
      return;
    end
    crc_word = received_words[count - 1];
    for (int i = 0; i < count - 1; i++) frame.words.push_back(received_words[i]);
    if (crc_word !== {32'h0, crc32_words(frame.words)}) begin
      if (crc_word === {32'h0, ~crc32_words(frame.words)} && void_frame_expected(frame)) begin
        host_status[LANE].void_frames++;
      end else if (!reset_nearby()) begin
        fail($sformatf("host %0d: bad CRC word %h on a frame from the lane, H0 %h", LANE, crc_word, frame.words[0]));
      end
      answer.ack = 0;
      answer_queue.push_back(answer);
      return;
    end
    if (frame.words[0][39:32] != 8'(count - 4))
      fail($sformatf("host %0d: frame length field %0d with %0d payload words", LANE, frame.words[0][39:32],
                     count - 4));
    host_status[LANE].frames_received++;
    host_status[LANE].data_words_received += count - 1;
    expected = ingress_received(LANE, host_status[LANE].connection_initiator, frame);
    if (host_knob[LANE].nak_count > 0) begin
      host_knob[LANE].nak_count--;
      answer.ack = 0;
    end else begin
      answer.ack = 1;
      answer.expected = expected;
    end
    answer_queue.push_back(answer);
  endfunction

  // receive, one word a transmit clock cycle
  always @(posedge tx_clk) begin
    logic [7:0] ctrl;
    logic [63:0] data;
    logic [7:0] code;
    ctrl = phy_tx_ctrl;
    data = phy_tx_data;
    code = data[7:0];

    // count tx_clk edges from a tx reset's release, or after the fifth rx_clk edge of an rx reset
    probe_start();
    if (probe_rx_edges >= 0 && (host_knob[LANE].probe_tx_reset || probe_rx_edges >= 5)) probe_tx_edges++;

    if (resets_seen_rx != link_reset_count[LANE]) begin
      resets_seen_rx = link_reset_count[LANE];
      in_frame = 0;
      received_words.delete();
    end

    if (host_knob[LANE].link_hold || !armed || $realtime < host_knob[LANE].deaf_until) begin
      in_frame = 0;
      received_words.delete();
      words_since_lane_align = 0;
    end else if ($isunknown({ctrl, data})) begin
      fail($sformatf("host %0d: unknown word from the lane", LANE));
    end else begin
      words_since_lane_align++;
      if (ctrl == CTRL_PRIMITIVE && code == P_ALIGN) begin
        words_since_lane_align = 0;
        host_status[LANE].last_lane_align_time = $realtime;
      end
      if (ctrl == CTRL_PRIMITIVE && code == P_DONE)
        host_status[LANE].progress_before_done = host_status[LANE].last_progress_time;
      if (ctrl == CTRL_DATA || (ctrl == CTRL_PRIMITIVE && code inside
          {P_RRDY, P_ACK, P_NAK, P_OPEN, P_OPEN_ACCEPT, P_OPEN_REJECT, P_DONE}))
        progress();
      if (words_since_lane_align > 512) begin
        fail($sformatf("host %0d: no ALIGN from the lane in 512 words", LANE));
        words_since_lane_align = 0;
      end

      if (trace && ctrl == CTRL_PRIMITIVE && code != P_IDLE && code != P_ALIGN)
        $display("%0.1f ns: host %0d hears %h %h", $realtime, LANE, code, data[15:8]);
      if (ctrl == CTRL_DATA) begin
        if (in_frame) received_words.push_back(data);
        else fail($sformatf("host %0d: data word %h outside a frame", LANE, data));

        // release the frames a set number of words before the end of the lane's frame
        if (in_frame && host_knob[LANE].race_armed &&
            received_words.size() == int'(received_words[0][39:32]) + 4 - host_knob[LANE].race_words_left) begin
          race_frames = host_knob[LANE].race_frames;
          host_status[LANE].races_started++;
        end
      end else if (ctrl != CTRL_PRIMITIVE) begin
        fail($sformatf("host %0d: coding error, control %h", LANE, ctrl));
      end else if (in_frame && code != P_IDLE && code != P_ALIGN && code != P_EOF) begin
        if (!reset_nearby())
          fail($sformatf("host %0d: primitive %h inside a frame from the lane", LANE, code));
        in_frame = 0;
        answer_queue.push_back('{ack: 0, expected: null});
      end else begin
        case (code)
          P_IDLE, P_ALIGN: ;
          P_SOF: begin
            if (host_status[LANE].state != HOST_CONNECTED)
              fail($sformatf("host %0d: SOF without a connection", LANE));
            else if (host_status[LANE].host_credit <= 0)
              fail($sformatf("host %0d: SOF without an unused RRDY", LANE));
            else if (answer_queue.size() > 0)
              fail($sformatf("host %0d: SOF before the last frame was answered", LANE));
            else if (host_status[LANE].done_received)
              fail($sformatf("host %0d: SOF after the lane sent DONE", LANE));
            host_status[LANE].host_credit--;
            host_status[LANE].last_sof_time = $realtime;
            in_frame = 1;
            received_words.delete();
          end
          P_EOF: begin
            if (!in_frame) fail($sformatf("host %0d: EOF outside a frame", LANE));
            else frame_from_lane();
            in_frame = 0;
          end
          P_RRDY: begin
            host_status[LANE].last_lane_rrdy_time = $realtime;
            if (host_status[LANE].state != HOST_CONNECTED) begin
              fail($sformatf("host %0d: RRDY without a connection", LANE));
            end else if (host_status[LANE].done_sent && $realtime - host_status[LANE].done_sent_time > RRDY_STOP_NS) begin
              fail($sformatf("host %0d: RRDY %0.1f ns after the host's DONE", LANE,
                             $realtime - host_status[LANE].done_sent_time));
            end else if (host_knob[LANE].timeout_expected && host_status[LANE].done_received &&
                         !host_status[LANE].lane_opened) begin
              fail($sformatf("host %0d: RRDY after the lane's DONE on a credit timeout", LANE));
            end else begin
              host_status[LANE].lane_credit++;
              if (host_knob[LANE].credit_bound > 0 && host_status[LANE].lane_credit > host_knob[LANE].credit_bound)
                fail($sformatf("host %0d: %0d unused RRDY, more than the %0d that staging can hold", LANE,
                               host_status[LANE].lane_credit, host_knob[LANE].credit_bound));
              if (host_knob[LANE].check_in_flight && host_knob[LANE].credit_bound > 0 &&
                  host_status[LANE].lane_credit + egress_in_flight(LANE) > host_knob[LANE].credit_bound)
                fail($sformatf("host %0d: %0d unused RRDY and %0d frames in staging, more than %0d", LANE,
                               host_status[LANE].lane_credit, egress_in_flight(LANE),
                               host_knob[LANE].credit_bound));
            end
          end
          P_ACK, P_NAK: begin
            if (unanswered.size() == 0 && reset_nearby()) begin
            end else if (unanswered.size() == 0) begin
              fail($sformatf("host %0d: %s with no frame unanswered", LANE, code == P_ACK ? "ACK" : "NAK"));
            end else begin
              tb_frame expected;
              expected = unanswered.pop_front();
              if (code == P_ACK) host_status[LANE].frames_acked++;
              else host_status[LANE].frames_naked++;
              if (code == P_NAK && expected.good && in_flight_at_reset(expected.sof_time)) begin
                egress_void(expected);
              end else if (code == P_NAK && expected.good && expected.may_overrun) begin
                egress_overrun_naked(expected);
                if (host_knob[LANE].resend_naked) resend_queue.push_back(expected.source);
              end else begin
                if ((code == P_ACK) != expected.good)
                  fail($sformatf("host %0d: %s for a %s frame %s", LANE, code == P_ACK ? "ACK" : "NAK",
                                 expected.good ? "good" : "bad", expected.describe()));
                egress_answered(expected, code == P_ACK);
              end
            end
          end
          P_OPEN: begin
            host_status[LANE].opens_from_lane++;
            host_status[LANE].last_open_time = $realtime;
            host_status[LANE].last_open_initiator = data[15:8];
            if (host_status[LANE].state == HOST_CONNECTED) begin
              fail($sformatf("host %0d: OPEN while connected", LANE));
            end else if (host_status[LANE].state == HOST_IDLE) begin
              if (host_knob[LANE].ignore_opens) begin
                host_status[LANE].opens_ignored++;
              end else if (host_knob[LANE].reject_opens > 0) begin
                host_knob[LANE].reject_opens--;
                primitive_queue.push_back(link_primitive(P_OPEN_REJECT, 8'h0));
              end else if (host_knob[LANE].collide_next) begin
                host_knob[LANE].collide_next = 0;
                opening_initiator = host_knob[LANE].collide_initiator;
                primitive_queue.push_back(link_primitive(P_OPEN, 8'(opening_initiator)));
                host_status[LANE].state = HOST_OPENING;
                open_sent_time = $realtime;
                open_tries = 1;
              end else begin
                primitive_queue.push_back(link_primitive(P_OPEN_ACCEPT, 8'h0));
                connection_start(data[15:8], 1);
              end
            end
          end
          // the spec leaves open how a lane answers an OPEN sent again, so a second answer is let pass
          P_OPEN_ACCEPT, P_OPEN_REJECT: begin
            if (probe_pending && !host_knob[LANE].probe_taken)
              fail($sformatf("host %0d: the lane answered an OPEN sampled in the lost window after a reset", LANE));
            else if (probe_pending)
              host_status[LANE].probe_answers++;
            probe_pending = 0;
            if (stray_open_pending && code == P_OPEN_REJECT && host_status[LANE].state == HOST_CONNECTED) begin
              stray_open_pending = 0;
              host_status[LANE].stray_rejects++;
            end else if (code == P_OPEN_ACCEPT) begin
              if (host_status[LANE].state == HOST_OPENING) connection_start(opening_initiator, 0);
              else if (answer_may_repeat) answer_may_repeat = 0;
              else fail($sformatf("host %0d: OPEN_ACCEPT unasked", LANE));
            end else if (host_status[LANE].state != HOST_OPENING && answer_may_repeat) begin
              answer_may_repeat = 0;
            end else if (host_status[LANE].state != HOST_OPENING) begin
              fail($sformatf("host %0d: OPEN_REJECT unasked", LANE));
            end else begin
              if (lane_enabled[LANE] && $realtime - enable_change_time[LANE] > 300.0 && !reset_nearby())
                fail($sformatf("host %0d: OPEN_REJECT from an enabled lane that the host holds no connection on",
                               LANE));
              host_status[LANE].state = HOST_IDLE;
              host_status[LANE].rejects_received++;
              reopen_time = $realtime + 300.0;
            end
          end
          P_DONE: begin
            if (host_status[LANE].state != HOST_CONNECTED) begin
              fail($sformatf("host %0d: DONE without a connection", LANE));
            end else if (!host_knob[LANE].timeout_expected && !reset_nearby()) begin
              if (!host_status[LANE].lane_opened && !host_status[LANE].done_sent)
                fail($sformatf("host %0d: the lane sent DONE before the host's on a connection that the host opened",
                               LANE));
              if (host_status[LANE].lane_opened && !host_status[LANE].done_sent && (answer_queue.size() > 0 || in_frame))
                fail($sformatf("host %0d: the lane sent DONE with its frame unanswered", LANE));
            end
            if (host_status[LANE].state == HOST_CONNECTED && host_status[LANE].done_received)
              fail($sformatf("host %0d: a second DONE on one connection", LANE));
            host_status[LANE].done_received = 1;
            host_status[LANE].dones_from_lane++;
            host_status[LANE].last_done_time = $realtime;
            if (host_status[LANE].done_sent) both_done_time = $realtime;
          end
          P_CLOSE: begin
            if (host_status[LANE].state != HOST_CONNECTED || !host_status[LANE].done_received)
              fail($sformatf("host %0d: CLOSE before the lane's DONE", LANE));
            close_received = 1;
            if (close_sent) connection_end();
          end
          default: fail($sformatf("host %0d: unknown primitive %h", LANE, code));
        endcase
      end
    end
  end

  // forget every frame and connection, for the next test of a run
  function automatic void restart();
    send_queue.delete();
    frame_on_wire.delete();
    flaw_at = 0;
    wire_words = 0;
    sending_counted = 0;
    sending = null;
    unanswered.delete();
    resend_queue.delete();
    sending_expected = null;
    primitive_queue.delete();
    words_since_align = 0;
    frames_made = 0;
    opening_initiator = 0;
    reopen_time = 0.0;
    done_queued = 0;
    close_queued = 0;
    close_sent = 0;
    close_received = 0;
    both_done_time = 0.0;
    answer_queue.delete();
    received_words.delete();
    in_frame = 0;
    words_since_lane_align = 0;
    held = 0;
    resets_seen_tx = link_reset_count[LANE];
    resets_seen_rx = link_reset_count[LANE];
    open_sent_time = 0.0;
    open_tries = 0;
    answer_may_repeat = 0;
    sending_bad_crc = 0;
    probe_rx_edges = -1;
    probe_tx_edges = 0;
    probe_rx_after_tx = 0;
    probe_edge = -1;
    probe_pending = 0;
    stray_open_pending = 0;
    race_frames = 0;
    flaws_made = 0;
    host_status[LANE] = '{default: 0};
  endfunction

  initial begin
    trace = $test$plusargs("trace");
    phy_rx_ctrl = CTRL_PRIMITIVE;
    phy_rx_data = 64'h0;
    host_status[LANE] = '{default: 0};
    reopen_time = 0.0;
  end

endmodule
