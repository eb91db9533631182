// Lane agent transmit path

module ssa_agent_tx
  import ssa_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [7:0]  cfg_retry_delay,

  // transmit word FIFO
  output logic [71:0] txq_data,
  output logic        txq_valid,
  input  logic        txq_ready,

  // counts to the lane
  output logic [5:0]  tx_complete_count,
  output logic [4:0]  tx_pending_count,

  // crossbar read port
  output logic        xbar_rd_valid,
  output logic [11:0] xbar_rd_addr,
  input  logic        xbar_rd_ready,
  input  logic        xbar_rsp_valid,
  input  logic [63:0] xbar_rsp_data,

  // transmit pool
  output logic        tx_free_valid,
  output logic [6:0]  tx_free_block,
  input  logic        tx_free_ready,

  // transmit descriptor queue
  output logic        txd_read_valid,
  output logic [3:0]  txd_read_slot,
  input  logic        txd_read_ready,
  input  logic [63:0] txd_read_data,
  input  logic [4:0]  txd_write_pointer,
  output logic [4:0]  txd_read_pointer,
  input  logic [7:0]  tx_commit_words,

  // tag table
  output logic [4:0]  lane_queued,
  output logic        done_valid,
  output logic [7:0]  done_tag,

  // header bus
  input  logic        hdr_valid,
  input  logic [1:0]  hdr_index,
  input  logic [63:0] hdr_word,
  input  logic [3:0]  hdr_slot,
  input  logic [7:0]  hdr_initiator,

  // from the receive path
  input  logic        lane_connected,
  input  logic [7:0]  lane_initiator,
  input  logic        event_valid,
  input  logic [5:0]  event_code,
  input  logic [3:0]  event_slot,
  input  logic        link_start,
  input  logic        link_hold
);

  typedef enum logic [1:0] {
    PURPOSE_ACK,
    PURPOSE_SEND,
    PURPOSE_SCAN
  } purpose_t;

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_DESCRIPTOR,
    SEND_READ
  } send_state_t;

  typedef enum logic [1:0] {
    ACK_IDLE,
    ACK_DESCRIPTOR,
    ACK_FREE
  } ack_state_t;

  // queue pointers
  logic [4:0]                       oldest;
  logic [4:0]                       next_slot;

  // events
  logic                             ack_event;
  logic                             nak_void;
  logic                             rewind_event;
  logic                             link_event;
  logic                             opened_event;
  logic                             closed_event;
  logic                             refused_event;
  logic [4:0]                       ack_count;
  logic                             rewind_pending;
  logic                             retry_pending;
  logic [11:0]                      retry_timer;
  logic                             refused_wait;
  logic                             restart_owed;
  logic                             flush;
  logic [QUEUE_SLOTS-1:0]           void_slots;

  // descriptor reads
  logic                             desc_free;
  logic                             ack_request;
  logic                             send_request;
  logic                             scan_request;
  logic                             ack_pick;
  logic                             send_pick;
  logic                             scan_pick;
  purpose_t                         desc_purpose;
  logic [4:0]                       desc_slot;
  logic                             stage1_valid;
  purpose_t                         stage1_purpose;
  logic [4:0]                       stage1_slot;
  logic                             stage2_valid;
  purpose_t                         stage2_purpose;
  logic [4:0]                       stage2_slot;
  logic                             ack_response;
  logic                             send_response;
  logic                             scan_response;

  // acknowledged frames
  ack_state_t                       ack_state;
  logic [MAX_FRAME_BLOCKS-1:0][6:0] ack_blocks;
  logic [2:0]                       ack_block_last;
  logic [2:0]                       ack_index;
  logic [7:0]                       ack_tag;
  logic                             retire;

  // frame being sent
  send_state_t                      send_state;
  logic                             send_busy;
  logic [MAX_FRAME_BLOCKS-1:0][6:0] frame_blocks;
  logic [7:0]                       frame_last;
  logic [7:0]                       frame_initiator;
  logic                             frame_void;
  logic                             frame_fast;
  logic                             first_pending;
  logic [7:0]                       read_index;
  logic                             tail_frame;
  logic [7:0]                       commit_words;
  logic                             whole;
  logic                             reads_done;
  logic                             read_issue;
  logic                             start_pending;
  logic                             start_ready;
  logic                             start_ready_next;
  logic                             start_go;
  logic                             request_push;

  // read-ahead buffer
  logic                             head_valid;
  logic                             head_first;
  logic                             head_last;
  logic                             head_void;
  logic [63:0]                      head_data;
  logic [3:0]                       allocated;
  logic [3:0]                       filled;
  logic                             all_filled;

  // output register and its skid
  logic                             out_valid;
  logic                             skid_valid;
  logic [71:0]                      skid_data;
  logic                             out_open;
  logic                             word_push;
  logic [71:0]                      word_next;
  logic                             void_owed;
  logic                             void_go;
  logic                             move_allowed;
  logic                             fast_ready;
  logic                             fast_accept;
  logic                             fast_active;
  logic                             fast_short;
  logic                             header_take;
  logic [71:0]                      header_txq_word;
  logic                             restart_go;
  logic                             pop_go;

  // pending count
  logic [4:0]                       run_end;
  logic                             run_broken;
  logic                             scan_busy;
  logic                             run_match;
  logic [4:0]                       pending_target;

  // select one block of a frame's list
  function automatic logic [6:0] pick_block(logic [MAX_FRAME_BLOCKS-1:0][6:0] blocks, logic [2:0] index);
    pick_block = '0;
    for (int block = 0; block < MAX_FRAME_BLOCKS; block++) begin
      if (index == 3'(block)) begin
        pick_block = blocks[block];
      end
    end
  endfunction

  // decode events
  assign nak_void = event_valid && event_code == EVENT_NAKED && void_slots[event_slot];
  assign ack_event = (event_valid && event_code == EVENT_ACKED) || nak_void;
  assign link_event = event_valid && event_code == EVENT_LINK_RESET;
  assign opened_event = event_valid && event_code == EVENT_OPENED;
  assign closed_event = event_valid && event_code == EVENT_CLOSED;
  assign refused_event = event_valid && event_code == EVENT_REFUSED;
  assign rewind_event = event_valid && (event_code == EVENT_NAKED || event_code == EVENT_REFUSED
                                        || event_code == EVENT_REJECTED || event_code == EVENT_LINK_RESET);

  // Rewind once the acknowledgements ahead of the event have been retired,
  // so that the oldest pointer is final. The count drops when an
  // acknowledged slot's descriptor arrives.
  assign flush = rewind_pending && ack_count == 5'd0 && ack_state == ACK_IDLE;

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_count <= '0;
      rewind_pending <= 1'b0;
      retry_pending <= 1'b0;
      retry_timer <= '0;
      refused_wait <= 1'b0;
      restart_owed <= 1'b1;
    end
    else begin
      ack_count <= ack_count + 5'(ack_event) - 5'(ack_response);

      if (rewind_event) begin
        rewind_pending <= 1'b1;
      end
      else if (flush) begin
        rewind_pending <= 1'b0;
      end

      if (event_valid && event_code == EVENT_REJECTED) begin
        retry_pending <= 1'b1;
      end
      else if (flush) begin
        retry_pending <= 1'b0;
      end

      if (flush && retry_pending) begin
        retry_timer <= {cfg_retry_delay, 4'h0};
      end
      else if (retry_timer != 12'd0) begin
        retry_timer <= retry_timer - 12'd1;
      end

      // A refused frame waits until the lane has no connection.
      if (refused_event) begin
        refused_wait <= 1'b1;
      end
      else if (closed_event || link_event) begin
        refused_wait <= 1'b0;
      end

      if (flush) begin
        restart_owed <= 1'b1;
      end
      else if (restart_go) begin
        restart_owed <= 1'b0;
      end
    end
  end

  // Descriptor read requests, acknowledgements first. The next frame is read
  // only once the started frame's first word has left the read-ahead, so
  // that a first word at the head always belongs to the frame that
  // start_pending waits for.
  assign ack_request = ack_state == ACK_IDLE && ack_count != 5'd0;
  assign send_request = send_state == SEND_IDLE && !send_busy && next_slot != txd_write_pointer
                        && !rewind_pending && !link_hold && retry_timer == 12'd0 && !refused_wait
                        && !(head_valid && head_first);
  assign scan_request = lane_connected && !link_hold && !run_broken && !scan_busy && run_end != txd_write_pointer;

  assign desc_free = !txd_read_valid || txd_read_ready;
  assign ack_pick = desc_free && ack_request;
  assign send_pick = desc_free && !ack_request && send_request;
  assign scan_pick = desc_free && !ack_request && !send_request && scan_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      txd_read_valid <= 1'b0;
    end
    else if (ack_pick || send_pick || scan_pick) begin
      txd_read_valid <= 1'b1;
    end
    else if (txd_read_ready) begin
      txd_read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_purpose <= PURPOSE_ACK;
      desc_slot <= '0;
    end
    else if (ack_pick) begin
      desc_purpose <= PURPOSE_ACK;
      desc_slot <= oldest;
    end
    else if (send_pick) begin
      desc_purpose <= PURPOSE_SEND;
      desc_slot <= next_slot;
    end
    else if (scan_pick) begin
      desc_purpose <= PURPOSE_SCAN;
      desc_slot <= run_end;
    end
  end

  assign txd_read_slot = desc_slot[3:0];

  // follow reads to their data, two cycles after they are taken
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end
    else begin
      stage1_valid <= txd_read_valid && txd_read_ready;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_purpose <= desc_purpose;
    stage1_slot <= desc_slot;
    stage2_purpose <= stage1_purpose;
    stage2_slot <= stage1_slot;
  end

  assign ack_response = stage2_valid && stage2_purpose == PURPOSE_ACK;
  assign send_response = stage2_valid && stage2_purpose == PURPOSE_SEND;
  assign scan_response = stage2_valid && stage2_purpose == PURPOSE_SCAN;

  // free an acknowledged frame and retire its slot
  assign retire = ack_state == ACK_FREE && tx_free_ready && ack_index == ack_block_last;
  assign tx_free_valid = ack_state == ACK_FREE;
  assign tx_free_block = pick_block(ack_blocks, ack_index);

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_state <= ACK_IDLE;
      ack_index <= '0;
      oldest <= '0;
      done_valid <= 1'b0;
      done_tag <= '0;
    end
    else begin
      done_valid <= retire;
      case (ack_state)
        ACK_IDLE: begin
          ack_index <= '0;
          if (ack_pick) begin
            ack_state <= ACK_DESCRIPTOR;
          end
        end
        ACK_DESCRIPTOR: begin
          if (ack_response) begin
            ack_state <= ACK_FREE;
          end
        end
        ACK_FREE: begin
          if (retire) begin
            done_tag <= ack_tag;
            oldest <= oldest + 5'd1;
            ack_state <= ACK_IDLE;
          end
          else if (tx_free_ready) begin
            ack_index <= ack_index + 3'd1;
          end
        end
        default: ack_state <= ACK_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (ack_response) begin
      ack_blocks <= txd_read_data[34:0];
      ack_block_last <= txd_read_data[42:40];
      ack_tag <= txd_read_data[50:43];
    end
  end

  assign txd_read_pointer = oldest;

  // The tail flag and the commit count are registered. Both lag towards
  // the safe side, because a frame stops being the tail only when a later
  // descriptor exists, and the count only grows within a frame.
  always_ff @(posedge clk) begin
    if (reset) begin
      tail_frame <= 1'b1;
      commit_words <= '0;
    end
    else begin
      tail_frame <= next_slot + 5'd1 == txd_write_pointer;
      commit_words <= tx_commit_words;
    end
  end

  // send frames in slot order
  assign whole = !tail_frame || commit_words == frame_last + 8'd1;
  assign reads_done = read_index > frame_last;
  assign read_issue = send_state == SEND_READ && !reads_done && !rewind_pending && !fast_active
                      && (!tail_frame || read_index < commit_words)
                      && allocated < 4'(READ_AHEAD_WORDS) && (!xbar_rd_valid || xbar_rd_ready);

  // A frame starts when the read-ahead holds its first words, eight or all
  // of them, so that the lane never runs dry once it sends the frame.
  // Once true, the start condition holds until the start, so it is taken
  // from a register. A flush clears start_pending in the same edge.
  assign start_ready_next = start_pending && send_state == SEND_READ && whole && !fast_active
                            && ((head_valid && head_first && (filled == 4'(READ_AHEAD_WORDS) || (reads_done && all_filled)))
                                || (frame_fast && reads_done && allocated == 4'd0));

  always_ff @(posedge clk) begin
    if (reset) begin
      start_ready <= 1'b0;
    end
    else begin
      start_ready <= start_ready_next && !start_go && !flush;
    end
  end

  assign start_go = start_ready && start_pending && move_allowed && !void_owed && (frame_fast || (out_open && !restart_owed));
  assign request_push = start_go && !frame_fast;

  // For a fast-path frame the read index counts the header words pushed from
  // the bus, and staging reads start after them.
  always_ff @(posedge clk) begin
    if (reset) begin
      send_state <= SEND_IDLE;
      next_slot <= '0;
      frame_fast <= 1'b0;
      first_pending <= 1'b0;
      start_pending <= 1'b0;
      read_index <= '0;
    end
    else if (flush) begin
      send_state <= SEND_IDLE;
      next_slot <= oldest;
      frame_fast <= 1'b0;
      first_pending <= 1'b0;
      start_pending <= 1'b0;
    end
    else begin
      if (fast_accept) begin
        frame_fast <= 1'b1;
        read_index <= '0;
      end
      else if (header_take) begin
        read_index <= read_index + 8'd1;
      end
      if (read_issue) begin
        first_pending <= 1'b0;
      end
      case (send_state)
        SEND_IDLE: begin
          if (send_pick) begin
            send_state <= SEND_DESCRIPTOR;
          end
        end
        SEND_DESCRIPTOR: begin
          if (send_response) begin
            start_pending <= 1'b1;
            first_pending <= 1'b1;
            if (!frame_fast && !fast_accept) begin
              read_index <= '0;
            end
            send_state <= SEND_READ;
          end
        end
        SEND_READ: begin
          if (read_issue) begin
            read_index <= read_index + 8'd1;
          end
          if (start_go) begin
            start_pending <= 1'b0;
          end
          if (reads_done && !start_pending) begin
            next_slot <= next_slot + 5'd1;
            frame_fast <= 1'b0;
            send_state <= SEND_IDLE;
          end
        end
        default: send_state <= SEND_IDLE;
      endcase
    end
  end

  // A send read still in flight at a flush holds off the next one, so that
  // its data is never taken for another slot.
  always_ff @(posedge clk) begin
    if (reset) begin
      send_busy <= 1'b0;
    end
    else if (send_pick) begin
      send_busy <= 1'b1;
    end
    else if (send_response) begin
      send_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_response && send_state == SEND_DESCRIPTOR) begin
      frame_blocks <= txd_read_data[34:0];
      frame_last <= txd_read_data[42:35];
      frame_initiator <= txd_read_data[58:51];
      frame_void <= txd_read_data[63:62] == STATUS_VOID;
    end
  end

  // remember void frames until their answer
  always_ff @(posedge clk) begin
    if (reset) begin
      void_slots <= '0;
    end
    else if (send_response && send_state == SEND_DESCRIPTOR) begin
      void_slots[stage2_slot[3:0]] <= txd_read_data[63:62] == STATUS_VOID;
    end
  end

  // issue staging reads
  always_ff @(posedge clk) begin
    if (reset) begin
      xbar_rd_valid <= 1'b0;
    end
    else if (read_issue) begin
      xbar_rd_valid <= 1'b1;
    end
    else if (xbar_rd_ready) begin
      xbar_rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      xbar_rd_addr <= {pick_block(frame_blocks, read_index[7:5]), read_index[4:0]};
    end
  end

  ssa_agent_read_ahead u_read_ahead (
    .clk         (clk),
    .reset       (reset),
    .alloc       (read_issue),
    .alloc_first (first_pending),
    .alloc_last  (read_index == frame_last),
    .alloc_void  (frame_void),
    .fill        (xbar_rsp_valid),
    .fill_data   (xbar_rsp_data),
    .pop         (pop_go),
    .head_valid  (head_valid),
    .head_first  (head_first),
    .head_last   (head_last),
    .head_void   (head_void),
    .head_data   (head_data),
    .flush       (flush),
    .allocated   (allocated),
    .filled      (filled),
    .all_filled  (all_filled)
  );

  // Header fast path. The ingress uses it only when the lane has no frame
  // queued, so the slot is the next one and nothing else is in the way.
  // The output takes a word whenever its skid register is empty, so that
  // txq_ready drives only the output registers' own load.
  assign out_open = !skid_valid;
  assign move_allowed = !link_hold && !rewind_pending;

  // The terms that change only through the sender's own progress are
  // registered, and the ones that a flush or a link reset can change are not.
  // The ingress names the queue's write pointer as the slot, and only it
  // writes descriptors, so an empty queue a cycle earlier stands for the
  // slot compare.
  always_ff @(posedge clk) begin
    if (reset) begin
      fast_ready <= 1'b0;
    end
    else begin
      fast_ready <= next_slot == oldest && next_slot == txd_write_pointer && send_state != SEND_READ
                    && allocated == 4'd0 && !frame_fast && !fast_accept;
    end
  end

  assign fast_accept = hdr_valid && hdr_index == 2'd0 && fast_ready && out_open && move_allowed && !restart_owed
                       && !fast_active;
  assign header_take = fast_accept || (hdr_valid && hdr_index != 2'd0 && fast_active && out_open);

  always_comb begin
    case (hdr_index)
      2'd0: header_txq_word = {KIND_EVENT, REQUEST_FRAME, 52'd0, hdr_slot, hdr_initiator};
      2'd3: header_txq_word = {fast_short ? KIND_LAST : KIND_DATA, 6'd0, hdr_word};
      default: header_txq_word = {KIND_DATA, 6'd0, hdr_word};
    endcase
  end

  // A header word that finds the output full ends the fast path, and the
  // rest of the frame comes from staging. A link reset ends it too, so that
  // no header word follows into the hold.
  always_ff @(posedge clk) begin
    if (reset || flush || link_start) begin
      fast_active <= 1'b0;
    end
    else if (fast_accept) begin
      fast_active <= 1'b1;
    end
    else if (hdr_valid && fast_active && (hdr_index == 2'd3 || !out_open)) begin
      fast_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_take && hdr_index == 2'd1) begin
      fast_short <= hdr_word[39:32] == 8'd0;
    end
  end

  // choose the next transmit word
  assign restart_go = restart_owed && !fast_active && !header_take && out_open && move_allowed;
  assign void_go = void_owed && !fast_active && !header_take && out_open && move_allowed;
  assign pop_go = head_valid && !(head_first && start_pending) && !fast_active && !header_take && !restart_go
                  && !void_go && !request_push && out_open && move_allowed;
  assign word_push = header_take || restart_go || void_go || request_push || pop_go;

  always_comb begin
    if (header_take) begin
      word_next = header_txq_word;
    end
    else if (restart_go) begin
      word_next = {KIND_EVENT, REQUEST_RESTART, 64'd0};
    end
    else if (void_go) begin
      word_next = {KIND_LAST, LAST_VOID, 64'd0};
    end
    else if (request_push) begin
      word_next = {KIND_EVENT, REQUEST_FRAME, 52'd0, next_slot[3:0], frame_initiator};
    end
    else begin
      word_next = {head_last && !head_void ? KIND_LAST : KIND_DATA, 6'd0, head_data};
    end
  end

  // A void frame's committed words all go out as data, and the void word
  // follows them.
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      void_owed <= 1'b0;
    end
    else if (pop_go && head_last && head_void) begin
      void_owed <= 1'b1;
    end
    else if (void_go) begin
      void_owed <= 1'b0;
    end
  end

  // Output register with one skid word. Nothing is pushed from a link reset
  // until close_ack toggles, and the words held here are dropped at the
  // reset and at a flush, because the lane discards them.
  always_ff @(posedge clk) begin
    if (reset || flush || link_start) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end
    else if (!out_valid || txq_ready) begin
      out_valid <= skid_valid || word_push;
      skid_valid <= 1'b0;
    end
    else if (word_push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || txq_ready) begin
      txq_data <= skid_valid ? skid_data : word_next;
    end
    if (word_push) begin
      skid_data <= word_next;
    end
  end

  assign txq_valid = out_valid;

  // count frames whole in staging, in push order
  always_ff @(posedge clk) begin
    if (reset || link_event) begin
      tx_complete_count <= '0;
    end
    else if (start_go) begin
      tx_complete_count <= tx_complete_count + 6'd1;
    end
  end

  // Follow the run of queued frames for the connected initiator, from the
  // oldest unanswered frame up to the first frame for another initiator.
  // One descriptor read is in flight at a time, and its answer counts only
  // while the run still ends at its slot.
  assign run_match = txd_read_data[58:51] == lane_initiator;

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_busy <= 1'b0;
    end
    else if (scan_pick) begin
      scan_busy <= 1'b1;
    end
    else if (scan_response) begin
      scan_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      run_end <= '0;
      run_broken <= 1'b0;
    end
    else if (!lane_connected || opened_event || link_hold || (retire && run_end == oldest)) begin
      run_end <= oldest + 5'(retire);
      run_broken <= 1'b0;
    end
    else if (scan_response && stage2_slot == run_end) begin
      if (run_match) begin
        run_end <= run_end + 5'd1;
      end
      else begin
        run_broken <= 1'b1;
      end
    end
  end

  // step the pending count towards the registered total
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_target <= '0;
      tx_pending_count <= '0;
      lane_queued <= '0;
    end
    else begin
      pending_target <= lane_connected ? run_end - oldest : 5'd0;
      lane_queued <= txd_write_pointer - oldest;
      if (link_event || link_hold) begin
        tx_pending_count <= '0;
      end
      else if (tx_pending_count < pending_target) begin
        tx_pending_count <= tx_pending_count + 5'd1;
      end
      else if (tx_pending_count > pending_target) begin
        tx_pending_count <= tx_pending_count - 5'd1;
      end
    end
  end

  // Header latency: the agent owns one edge. A header-bus word is in the
  // output register at the next edge and in txq at the edge after, unless
  // the lane's FIFO was full, which the latency rule excludes. A link reset
  // or a flush at that edge drops the word with the rest of the register,
  // and the frame is sent again from staging.
  property header_word_next_edge;
    @(posedge clk) disable iff (reset)
      header_take && (!out_valid || txq_ready) && !link_start && !flush
      |=> txq_valid && txq_data == $past(header_txq_word);
  endproperty

  property header_bus_taken;
    @(posedge clk) disable iff (reset)
      hdr_valid && hdr_index == 2'd0 && out_open && move_allowed && !restart_owed && !link_start |=> fast_active;
  endproperty

  property header_bus_cadence;
    @(posedge clk) disable iff (reset)
      hdr_valid && hdr_index != 2'd3 |=> hdr_valid && hdr_index == $past(hdr_index) + 2'd1;
  endproperty

  assert property (header_word_next_edge)
    else $error("agent tx: header word not offered to txq at the next edge");
  assert property (header_bus_taken)
    else $error("agent tx: header bus refused although the lane was free");
  assert property (header_bus_cadence)
    else $error("agent tx: header bus words not one a cycle");
  assert property (@(posedge clk) disable iff (reset) fast_accept |-> hdr_slot == next_slot[3:0])
    else $error("agent tx: header bus request for slot %0d, next slot %0d", hdr_slot, next_slot[3:0]);

  // Framing of the words that the lane takes. A flush or a link reset can cut
  // a frame, and the restart word that follows either ends the cut frame.
  // Only the checks read these flops, so synthesis drops them.
  logic       txq_in_frame;
  logic [7:0] txq_frame_words;
  logic       txq_request;
  logic       txq_restart;
  logic       txq_last;

  assign txq_request = txq_data[71:70] == KIND_EVENT && txq_data[69:64] == REQUEST_FRAME;
  assign txq_restart = txq_data[71:70] == KIND_EVENT && txq_data[69:64] == REQUEST_RESTART;
  assign txq_last = txq_data[71:70] == KIND_LAST;

  always_ff @(posedge clk) begin
    if (reset) begin
      txq_in_frame <= 1'b0;
      txq_frame_words <= '0;
    end
    else if (txq_valid && txq_ready) begin
      if (txq_request) begin
        txq_in_frame <= 1'b1;
        txq_frame_words <= '0;
      end
      else if (txq_restart || txq_last) begin
        txq_in_frame <= 1'b0;
      end
      else begin
        txq_frame_words <= txq_frame_words + 8'd1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (reset) txq_valid && txq_ready && txq_request |-> !txq_in_frame)
    else $error("agent tx: request word inside a frame of %0d words", txq_frame_words);
  assert property (@(posedge clk) disable iff (reset) txq_valid && txq_ready && !txq_request && !txq_restart
                   |-> txq_in_frame)
    else $error("agent tx: frame word outside a frame");
  assert property (@(posedge clk) disable iff (reset) txq_valid && txq_ready && txq_last && txq_in_frame
                   |-> txq_frame_words >= 8'd2 && txq_frame_words <= 8'(MAX_FRAME_WORDS - 1))
    else $error("agent tx: frame of %0d words", txq_frame_words + 8'd1);

  // event and pointer rules
  assert property (@(posedge clk) disable iff (reset) ack_event || (rewind_event && !link_event)
                   |-> event_slot == 4'(oldest + ack_count + 5'(ack_state == ACK_FREE)))
    else $error("agent tx: answer for slot %0d out of order", event_slot);
  assert property (@(posedge clk) disable iff (reset) txd_write_pointer - oldest <= 5'(QUEUE_SLOTS))
    else $error("agent tx: more than %0d frames queued", QUEUE_SLOTS);
  assert property (@(posedge clk) disable iff (reset) retire |-> oldest != next_slot)
    else $error("agent tx: acknowledged a frame that was not sent");

endmodule
