// Link layer

module ssa_link_layer
  import ssa_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        enable,
  input  logic [15:0] credit_timeout,
  input  logic [5:0]  credit_count,
  input  logic [5:0]  complete_count,
  input  logic [4:0]  pending_count,
  input  logic        close_ack,
  input  logic        core_in_reset,
  input  logic        core_was_reset,
  input  logic        rx_was_reset,

  input  logic        primitive_valid,
  input  logic [7:0]  primitive_code,
  input  logic [7:0]  primitive_initiator,

  input  logic        frame_word_valid,
  input  logic [71:0] frame_word,
  input  logic        frame_open,
  input  logic        frame_ending,
  input  logic        frame_done,
  input  logic        frame_good,

  output logic        rxq_write_valid,
  output logic [71:0] rxq_write_word,
  input  logic        rxq_write_ready,

  input  logic        txq_head_valid,
  input  logic [71:0] txq_head_word,
  input  logic [$clog2(2 * WORD_FIFO_DEPTH)-1:0] txq_level,
  output logic        txq_head_pop,

  output logic        send_valid,
  output logic [7:0]  send_code,
  output logic [7:0]  send_initiator,
  input  logic        send_taken,
  output logic        frame_go,
  output logic        frame_cut,
  input  logic        frame_started,
  input  logic        frame_sent,
  input  logic        framer_in_frame
);

  typedef enum logic [1:0] {
    IDLE,
    OPENING,
    CONNECTED
  } state_t;

  state_t state;
  logic [7:0] initiator;
  logic [7:0] connection_number;

  // received primitives
  logic got_rrdy;
  logic got_ack;
  logic got_nak;
  logic got_open;
  logic got_accept;
  logic got_reject;
  logic got_done;
  logic got_close;

  // counts and their reference points
  logic [5:0] credits_sent;
  logic [5:0] requests_taken;
  logic close_ack_seen;
  logic close_ack_toggled;
  logic close_acked;
  logic zero_counts;
  logic core_closing;
  logic core_void;
  logic counts_void;
  logic credit_due;
  logic rrdy_sent;
  logic request_ready;
  logic [4:0] pending_seen;

  // host credit and our frame in flight
  logic [5:0] host_credit;
  logic credit_given;
  logic credit_used;
  logic in_flight;
  logic [3:0] flight_slot;
  logic sending;
  logic answer_now;
  logic flight_lost;
  logic naked;

  // transmit FIFO requests
  logic request_held;
  logic [7:0] request_initiator;
  logic [3:0] request_slot;
  logic discard;
  logic discard_void;
  logic void_open;
  logic [$clog2(2 * WORD_FIFO_DEPTH)-1:0] void_words;
  logic head_is_request;
  logic head_is_restart;
  logic take_head;
  logic refuse;
  logic reject;
  logic collision;
  logic open_on_link;

  // connection end
  logic lane_opened;
  logic lane_finished;
  logic rrdy_allowed;
  logic open_sent;
  logic done_sent;
  logic done_received;
  logic close_sent;
  logic close_received;
  logic quiet_close;
  logic timed_out;
  logic answer_owed;
  logic own_pending;
  logic want_done;
  logic connection_ends;
  logic connection_void;
  logic end_refusal;

  // answers to host frames, oldest in bit 0
  logic [ANSWER_QUEUE_DEPTH-1:0] answers;
  logic [4:0] answer_count;
  logic answer_push;
  logic answer_pop;
  logic open_answer_pending;
  logic open_answer_accept;
  logic accept_open;
  logic open_waiting;
  logic [7:0] waiting_initiator;
  logic open_asked;
  logic open_refused;
  logic open_held;
  logic open_answer;
  logic open_accepted;
  logic [7:0] open_initiator;

  // credit timer
  logic [3:0] prescale;
  logic [15:0] units;
  logic credit_wait;
  logic link_sent;
  logic link_heard;
  logic movement;
  logic timer_restart;
  logic timer_expired;

  // events waiting for the receive FIFO
  logic event_link_reset;
  logic event_refusal;
  logic refused;
  logic [3:0] refusal_slot;
  logic event_opened;
  logic [15:0] opened_fields;
  logic event_answer;
  logic answer_ack;
  logic [3:0] answer_slot;
  logic event_closed;
  logic any_event;
  logic event_write;
  logic stream_open;
  logic drop_frame;
  logic frame_dropped;
  logic frame_write;
  logic last_owed;
  logic last_owed_write;

  // host frames that never reach the receive FIFO
  logic [3:0] rrdy_unspent;
  logic frame_begins;
  logic frame_lost;
  logic lost_on_credit;
  logic credit_again;

  // Decode received primitives
  assign got_rrdy = primitive_valid && primitive_code == PRIM_RRDY;
  assign got_ack = primitive_valid && primitive_code == PRIM_ACK;
  assign got_nak = primitive_valid && primitive_code == PRIM_NAK;
  assign got_open = primitive_valid && primitive_code == PRIM_OPEN;
  assign got_accept = primitive_valid && primitive_code == PRIM_OPEN_ACCEPT;
  assign got_reject = primitive_valid && primitive_code == PRIM_OPEN_REJECT;
  assign got_done = primitive_valid && primitive_code == PRIM_DONE;
  assign got_close = primitive_valid && primitive_code == PRIM_CLOSE;

  // A core reset voids the counts from the edge at which its synchronized
  // request arrives, long before the handshake ends it. The cleared counts
  // cross no sooner, and the old base would turn their fall into a burst of
  // RRDY.
  assign core_void = core_in_reset || core_closing;
  assign connection_void = state != IDLE && quiet_close;

  // Counts read as 0 from a reset until close_ack toggles
  assign counts_void = zero_counts || core_void;
  assign close_ack_toggled = close_ack != close_ack_seen;
  assign credit_due = !counts_void && close_acked && credit_count != credits_sent;
  assign request_ready = !counts_void && !connection_void && complete_count != requests_taken;
  assign pending_seen = counts_void ? 5'd0 : pending_count;

  // Void discard after LINK_RESET. Words that the top pushed before its
  // close_ack toggle can still wait in the FIFO when the toggle arrives, so
  // the words in sight are counted until then and voided before the discard
  // looks for a restart word.
  assign void_open = discard_void && zero_counts && !close_ack_toggled;

  // Transmit FIFO head, taken only outside our own frames
  assign head_is_request = txq_head_word[71:70] == KIND_EVENT && txq_head_word[69:64] == REQUEST_FRAME;
  assign head_is_restart = txq_head_word[71:70] == KIND_EVENT && txq_head_word[69:64] == REQUEST_RESTART;
  always_comb begin
    take_head = 1'b0;
    if (txq_head_valid && !request_held && !sending && !framer_in_frame && !event_refusal) begin
      if (void_open) begin
        take_head = 1'b1;
      end else if (discard_void) begin
        take_head = void_words != '0;
      end else if (head_is_restart) begin
        take_head = 1'b1;
      end else if (head_is_request) begin
        take_head = request_ready;
      end else begin
        take_head = 1'b1;
      end
    end
  end
  assign txq_head_pop = take_head;

  // Open answers and collisions. A disabled lane rejects the host's OPEN but
  // still opens for the frames queued on it, because their tag stays on this
  // lane until they have left.
  assign accept_open = enable && close_acked && !counts_void;

  // A host OPEN waits for close_ack while the lane is enabled and idle. One
  // that arrives as the connection ends waits a cycle, for the close to clear
  // close_acked.
  assign open_asked = got_open || open_waiting;
  assign open_initiator = got_open ? primitive_initiator : waiting_initiator;
  assign open_held = open_asked && (connection_ends || (state != CONNECTED && enable && !accept_open));
  assign open_answer = open_asked && !open_held;
  assign open_accepted = open_answer && state != CONNECTED && accept_open;
  assign open_on_link = open_sent || (send_taken && send_code == PRIM_OPEN);
  assign collision = got_open && state == OPENING && open_on_link;
  assign reject = state == OPENING && open_sent && (got_reject || (timer_expired && timed_out));
  assign open_refused = (reject || collision) && !connection_void;

  // Refuse only once the frame in flight is answered and reported, because
  // the top resends from its oldest unanswered frame on REFUSED. A frame
  // still held when the connection ends is refused ahead of CLOSED.
  assign end_refusal = connection_ends && request_held && !in_flight;
  assign refuse = end_refusal ||
                  (request_held && !event_refusal && !in_flight && !event_answer &&
                   state == CONNECTED && request_initiator != initiator);

  // host credit given and used
  assign credit_given = state == CONNECTED && got_rrdy;
  assign credit_used = frame_started && host_credit != 6'd0;

  // Frame start: connected to the request's initiator with host credit
  assign frame_go = request_held && state == CONNECTED && request_initiator == initiator &&
                    !done_sent && host_credit != 6'd0 && !in_flight && !event_answer && !refuse &&
                    !core_void;

  // DONE is held while frames are pending, until the timeout. The pending
  // count lags the connection by its crossings, so the request and frame in
  // the lane count too. Every received frame is answered first.
  assign answer_owed = frame_ending || frame_done;
  assign own_pending = in_flight || (request_held && request_initiator == initiator);
  assign lane_finished = lane_opened && !in_flight && !request_held && !frame_open;
  assign want_done = state == CONNECTED && !done_sent && !sending && !answer_owed &&
                     (((done_received || lane_finished) && pending_seen == 5'd0 && !own_pending) ||
                      timed_out || quiet_close);
  assign rrdy_allowed = state == CONNECTED && !done_received && !timed_out && !quiet_close;
  assign connection_ends = state == CONNECTED && close_sent &&
                           (close_received || (timer_expired && timed_out));

  // Primitives to send, answers first
  always_comb begin
    send_valid = 1'b1;
    send_code = PRIM_IDLE;
    send_initiator = 8'd0;
    if (answer_count != 5'd0) begin
      send_code = answers[0] ? PRIM_ACK : PRIM_NAK;
    end else if (open_answer_pending) begin
      send_code = open_answer_accept ? PRIM_OPEN_ACCEPT : PRIM_OPEN_REJECT;
    end else if (rrdy_allowed && credit_due) begin
      send_code = PRIM_RRDY;
    end else if (want_done) begin
      send_code = PRIM_DONE;
    end else if (state == CONNECTED && done_sent && (done_received || timed_out || quiet_close) && !close_sent &&
                 !answer_owed) begin
      send_code = PRIM_CLOSE;
    end else if (state == OPENING && !open_sent && !core_void) begin
      send_code = PRIM_OPEN;
      send_initiator = request_initiator;
    end else begin
      send_valid = 1'b0;
    end
  end

  assign answer_pop = send_taken && answer_count != 5'd0;

  // Answers from the host, and a frame left unanswered at the close
  assign answer_now = in_flight && !sending && (got_ack || got_nak);
  assign flight_lost = connection_ends && in_flight && !answer_now;
  assign naked = (answer_now && got_nak) || flight_lost;

  // Connection state
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      initiator <= '0;
      connection_number <= '0;
      lane_opened <= 1'b0;
      open_sent <= 1'b0;
      done_sent <= 1'b0;
      done_received <= 1'b0;
      close_sent <= 1'b0;
      close_received <= 1'b0;
      quiet_close <= 1'b0;
      timed_out <= 1'b0;
      open_answer_pending <= 1'b0;
      open_answer_accept <= 1'b0;
      open_waiting <= 1'b0;
      waiting_initiator <= '0;
      host_credit <= '0;
    end else begin
      // send bookkeeping
      if (send_taken && answer_count == 5'd0) begin
        if (open_answer_pending) begin
          open_answer_pending <= 1'b0;
        end else if (send_code == PRIM_DONE) begin
          done_sent <= 1'b1;
        end else if (send_code == PRIM_CLOSE) begin
          close_sent <= 1'b1;
        end else if (send_code == PRIM_OPEN) begin
          open_sent <= 1'b1;
        end
      end

      // host credit
      // An RRDY and a frame start in the same cycle leave the count as it is.
      if (credit_given && !credit_used && host_credit != 6'h3F) begin
        host_credit <= host_credit + 6'd1;
      end else if (credit_used && !credit_given) begin
        host_credit <= host_credit - 6'd1;
      end

      // close handshake
      if (state == CONNECTED && (got_done || got_close)) begin
        done_received <= 1'b1;
      end
      if (state == CONNECTED && got_close) begin
        close_received <= 1'b1;
      end
      if (timer_expired && state != IDLE) begin
        timed_out <= 1'b1;
      end

      // open requests from the host, which wins a collision
      open_waiting <= open_held;
      if (got_open) begin
        waiting_initiator <= primitive_initiator;
      end
      if (open_answer) begin
        open_answer_pending <= 1'b1;
        open_answer_accept <= open_accepted;
        if (open_accepted) begin
          state <= CONNECTED;
          initiator <= open_initiator;
          connection_number <= connection_number + 8'd1;
          lane_opened <= 1'b0;
          open_sent <= 1'b0;
          done_sent <= 1'b0;
          done_received <= 1'b0;
          close_sent <= 1'b0;
          close_received <= 1'b0;
          quiet_close <= 1'b0;
          timed_out <= 1'b0;
          host_credit <= '0;
        end else if (state == OPENING) begin
          state <= IDLE;
          open_sent <= 1'b0;
        end
      end else if (state == IDLE && request_held && close_acked && !counts_void) begin
        state <= OPENING;
        open_sent <= 1'b0;
        quiet_close <= 1'b0;
        timed_out <= 1'b0;
      end else if (state == OPENING && open_sent && got_accept) begin
        state <= CONNECTED;
        initiator <= request_initiator;
        connection_number <= connection_number + 8'd1;
        lane_opened <= 1'b1;
        done_sent <= 1'b0;
        done_received <= 1'b0;
        close_sent <= 1'b0;
        close_received <= 1'b0;
        timed_out <= 1'b0;
        host_credit <= '0;
      end else if (reject) begin
        state <= IDLE;
        open_sent <= 1'b0;
      end else if (connection_ends) begin
        state <= IDLE;
        host_credit <= '0;
      end

      // A core reset closes the connection, already acknowledged. An OPEN
      // already on the link stays open for its answer, because the host may
      // accept it, and that connection is then closed the same way.
      if (core_void) begin
        quiet_close <= 1'b1;
      end
      if (core_was_reset) begin
        quiet_close <= 1'b1;
        if (state == OPENING && !open_on_link) begin
          state <= IDLE;
        end
      end

      // a receive reset loses the connection at once
      if (rx_was_reset) begin
        state <= IDLE;
        connection_number <= '0;
        open_sent <= 1'b0;
        open_answer_pending <= 1'b0;
        open_waiting <= 1'b0;
        host_credit <= '0;
      end
    end
  end

  // Requests, frames in flight and discards
  always_ff @(posedge clk) begin
    if (reset) begin
      request_held <= 1'b0;
      request_initiator <= '0;
      request_slot <= '0;
      requests_taken <= '0;
      discard <= 1'b0;
      discard_void <= 1'b1;
      void_words <= '0;
      in_flight <= 1'b0;
      flight_slot <= '0;
      sending <= 1'b0;
    end else begin
      // count the void words still ahead
      if (void_open) begin
        void_words <= txq_level + {{($bits(void_words)-1){1'b0}}, txq_head_valid && !take_head};
      end else if (take_head && discard_void) begin
        void_words <= void_words - 1'b1;
      end
      if (discard_void && !void_open && void_words == '0) begin
        discard_void <= 1'b0;
        discard <= 1'b1;
      end

      if (take_head && !discard_void) begin
        if (head_is_restart) begin
          discard <= 1'b0;
        end else if (head_is_request) begin
          requests_taken <= requests_taken + 6'd1;
          if (!discard) begin
            request_held <= 1'b1;
            request_initiator <= txq_head_word[7:0];
            request_slot <= txq_head_word[11:8];
          end
        end
      end

      // frames queued behind a refused or NAKed frame must not overtake its resend
      if (refuse || open_refused || naked) begin
        request_held <= 1'b0;
        discard <= 1'b1;
      end

      if (frame_started) begin
        request_held <= 1'b0;
        in_flight <= 1'b1;
        flight_slot <= request_slot;
        sending <= 1'b1;
      end
      if (frame_sent) begin
        sending <= 1'b0;
      end
      if (answer_now || connection_ends) begin
        in_flight <= 1'b0;
      end

      if (core_was_reset) begin
        request_held <= 1'b0;
        requests_taken <= '0;
        discard <= 1'b0;
        discard_void <= 1'b0;
        in_flight <= 1'b0;
      end
      if (rx_was_reset) begin
        request_held <= 1'b0;
        requests_taken <= '0;
        discard <= 1'b0;
        discard_void <= 1'b1;
        void_words <= '0;
        in_flight <= 1'b0;
      end
    end
  end

  assign frame_cut = sending && (core_void || core_was_reset || rx_was_reset);

  // Receive credit and the close acknowledgement
  assign rrdy_sent = send_taken && answer_count == 5'd0 && !open_answer_pending && send_code == PRIM_RRDY;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_sent <= '0;
      close_ack_seen <= close_ack;
      close_acked <= 1'b0;
      zero_counts <= 1'b1;
    end else begin
      credits_sent <= credits_sent + 6'(rrdy_sent) - 6'(credit_again);
      if (close_ack_toggled) begin
        close_ack_seen <= close_ack;
        close_acked <= 1'b1;
        zero_counts <= 1'b0;
        credits_sent <= credit_count;
      end
      if (connection_ends && !quiet_close) begin
        close_acked <= 1'b0;
      end
      if (core_was_reset) begin
        credits_sent <= '0;
        close_ack_seen <= close_ack;
        close_acked <= 1'b1;
        zero_counts <= 1'b0;
      end
      if (rx_was_reset) begin
        close_acked <= 1'b0;
        zero_counts <= 1'b1;
      end
    end
  end

  // The top charges a frame to its credit at the frame's first word in the
  // receive FIFO, so a frame of which no word goes in keeps its credit there.
  // Send that RRDY again at the frame's end. A frame is on credit while the
  // RRDY sent on this connection outnumber the frames begun before it. Fewer
  // than 16 are unspent, since the top reserves 5 of at most 64 blocks for each.
  assign frame_begins = frame_word_valid ? !stream_open : frame_done;
  assign frame_lost = frame_begins && rrdy_unspent != 4'd0 && (!frame_word_valid || frame_dropped);
  assign credit_again = frame_done && (frame_lost || (frame_word_valid && lost_on_credit)) && !core_void && !connection_void;

  always_ff @(posedge clk) begin
    if (reset || state != CONNECTED) begin
      rrdy_unspent <= '0;
      lost_on_credit <= 1'b0;
    end else begin
      rrdy_unspent <= rrdy_unspent + 4'(rrdy_sent) - 4'(frame_begins && rrdy_unspent != 4'd0);
      if (frame_done) begin
        lost_on_credit <= 1'b0;
      end else if (frame_lost) begin
        lost_on_credit <= 1'b1;
      end
    end
  end

  // Core reset from its start until the handshake ends it
  always_ff @(posedge clk) begin
    if (reset || core_was_reset) begin
      core_closing <= 1'b0;
    end else if (core_in_reset) begin
      core_closing <= 1'b1;
    end
  end

  // Answers to host frames, in order
  assign answer_push = frame_done && state == CONNECTED;

  always_ff @(posedge clk) begin
    if (reset || rx_was_reset) begin
      answers <= '0;
      answer_count <= '0;
    end else begin
      case ({answer_push, answer_pop})
        2'b10: begin
          answers[answer_count[3:0]] <= frame_good && !frame_dropped;
          answer_count <= answer_count + 5'd1;
        end
        2'b01: begin
          answers <= answers >> 1;
          answer_count <= answer_count - 5'd1;
        end
        2'b11: begin
          answers <= answers >> 1;
          answers[answer_count[3:0] - 4'd1] <= frame_good && !frame_dropped;
        end
        default: begin
        end
      endcase
    end
  end

  // Credit timer in units of 16 cycles. While a frame waits for host
  // credit only the host's RRDY restarts it, otherwise any progress on the
  // link does. The compare is not an equality, so that a lowered timeout also
  // ends a count already past it.
  assign credit_wait = state == CONNECTED && request_held && request_initiator == initiator && host_credit == 6'd0;
  assign link_sent = send_taken && (send_code == PRIM_RRDY || send_code == PRIM_ACK || send_code == PRIM_NAK ||
                                    send_code == PRIM_DONE ||
                                    send_code == PRIM_OPEN || send_code == PRIM_OPEN_ACCEPT ||
                                    send_code == PRIM_OPEN_REJECT);
  assign link_heard = got_ack || got_nak || got_done || got_open || got_accept || got_reject;
  assign movement = frame_word_valid || sending || link_sent || link_heard;
  assign timer_restart = state == IDLE || got_rrdy || (movement && !credit_wait);
  assign timer_expired = prescale == 4'hF && units >= credit_timeout;

  always_ff @(posedge clk) begin
    if (reset || timer_restart || timer_expired) begin
      prescale <= '0;
      units <= '0;
    end else begin
      prescale <= prescale + 4'd1;
      if (prescale == 4'hF) begin
        units <= units + 16'd1;
      end
    end
  end

  // Events, one at a time, never inside a frame's words. An answer goes
  // ahead of a refusal, since the refused frame is the younger.
  always_ff @(posedge clk) begin
    if (reset) begin
      event_link_reset <= 1'b1;
      event_refusal <= 1'b0;
      refused <= 1'b0;
      refusal_slot <= '0;
      event_opened <= 1'b0;
      opened_fields <= '0;
      event_answer <= 1'b0;
      answer_ack <= 1'b0;
      answer_slot <= '0;
      event_closed <= 1'b0;
    end else begin
      if (event_write) begin
        if (event_link_reset) begin
          event_link_reset <= 1'b0;
        end else if (event_answer) begin
          event_answer <= 1'b0;
        end else if (event_refusal) begin
          event_refusal <= 1'b0;
        end else if (event_opened) begin
          event_opened <= 1'b0;
        end else begin
          event_closed <= 1'b0;
        end
      end

      if (refuse || open_refused) begin
        event_refusal <= 1'b1;
        refused <= refuse && state == CONNECTED;
        refusal_slot <= request_slot;
      end
      if (open_accepted || (state == OPENING && open_sent && got_accept && !connection_void)) begin
        event_opened <= 1'b1;
        opened_fields <= {connection_number, open_accepted ? open_initiator : request_initiator};
      end
      if (answer_now || flight_lost) begin
        event_answer <= 1'b1;
        answer_ack <= !naked;
        answer_slot <= flight_slot;
      end
      if (connection_ends && !quiet_close) begin
        event_closed <= 1'b1;
      end

      if (core_was_reset) begin
        event_refusal <= 1'b0;
        event_opened <= 1'b0;
        event_answer <= 1'b0;
        event_closed <= 1'b0;
      end
      if (rx_was_reset) begin
        event_link_reset <= 1'b1;
        event_refusal <= 1'b0;
        event_opened <= 1'b0;
        event_answer <= 1'b0;
        event_closed <= 1'b0;
      end
    end
  end

  // Receive FIFO writes: frame words first, and a dropped word drops the rest
  // of its frame. Frames on credit that a core reset voided are dropped and
  // answered NAK. A frame that the full FIFO cuts after its first words owes
  // a last word marked bad, which goes ahead of every later word once there
  // is room. A core reset clears the FIFO and the debt with it.
  assign any_event = event_link_reset || event_refusal || event_opened || event_answer || event_closed;
  assign frame_dropped = drop_frame || last_owed || (frame_word_valid && (!rxq_write_ready || core_void || connection_void));
  assign frame_write = frame_word_valid && !frame_dropped;
  assign last_owed_write = last_owed && rxq_write_ready && !core_void;
  assign event_write = !frame_word_valid && !stream_open && any_event && rxq_write_ready && !last_owed;

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_open <= 1'b0;
      drop_frame <= 1'b0;
    end else begin
      if (frame_word_valid) begin
        stream_open <= frame_word[71:70] == KIND_DATA;
        drop_frame <= frame_word[71:70] == KIND_DATA && (frame_dropped || core_was_reset);
      end else if (core_was_reset && stream_open) begin
        drop_frame <= 1'b1;
      end
    end
  end

  // Debt of a last word for a frame cut by the full FIFO
  always_ff @(posedge clk) begin
    if (reset || core_void || last_owed_write) begin
      last_owed <= 1'b0;
    end else if (frame_word_valid && stream_open && !drop_frame && !rxq_write_ready && !connection_void) begin
      last_owed <= 1'b1;
    end
  end

  always_comb begin
    rxq_write_valid = frame_write || event_write || last_owed_write;
    rxq_write_word = frame_word;
    if (!frame_word_valid) begin
      rxq_write_word[63:0] = 64'd0;
      if (event_link_reset) begin
        rxq_write_word[71:64] = {KIND_EVENT, EVENT_LINK_RESET};
      end else if (event_answer) begin
        rxq_write_word[71:64] = {KIND_EVENT, answer_ack ? EVENT_ACKED : EVENT_NAKED};
        rxq_write_word[3:0] = answer_slot;
      end else if (event_refusal) begin
        rxq_write_word[71:64] = {KIND_EVENT, refused ? EVENT_REFUSED : EVENT_REJECTED};
        rxq_write_word[3:0] = refusal_slot;
      end else if (event_opened) begin
        rxq_write_word[71:64] = {KIND_EVENT, EVENT_OPENED};
        rxq_write_word[15:0] = opened_fields;
      end else begin
        rxq_write_word[71:64] = {KIND_EVENT, EVENT_CLOSED};
      end
    end
    if (last_owed) begin
      rxq_write_word[71:64] = {KIND_LAST, 6'd0};
    end
  end

  // Link rules
  assert property (@(posedge clk) disable iff (reset) frame_started |-> !in_flight && !done_sent)
    else $error("link layer: frame started with a frame unanswered or after DONE");
  assert property (@(posedge clk) disable iff (reset) event_write && event_refusal && !event_link_reset |-> !in_flight)
    else $error("link layer: refusal reported ahead of the answer of the frame in flight");
  assert property (@(posedge clk) disable iff (reset) send_taken && send_code == PRIM_OPEN_ACCEPT |-> close_acked && !zero_counts)
    else $error("link layer: OPEN_ACCEPT before the last close or reset was acknowledged");
  assert property (@(posedge clk) disable iff (reset) take_head && txq_head_word[71:64] == {KIND_LAST, LAST_VOID} |-> discard || discard_void)
    else $error("link layer: void word outside a frame and outside a discard");
  assert property (@(posedge clk) disable iff (reset) send_taken && send_code == PRIM_RRDY |-> !core_void && !connection_void)
    else $error("link layer: RRDY on credit that a core reset voided");

endmodule
