// Lane agent receive path

module ssa_agent_rx
  import ssa_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [2:0]  lane_number,

  // receive word FIFO
  input  logic [71:0] rxq_data,
  input  logic        rxq_valid,
  output logic        rxq_ready,

  // counts to the lane
  output logic [5:0]  rx_credit_count,
  output logic        close_ack,

  // crossbar write port
  output logic        xbar_wr_valid,
  output logic [11:0] xbar_wr_addr,
  output logic [63:0] xbar_wr_data,
  input  logic        xbar_wr_ready,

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

  // receive descriptor queue
  output logic        rxd_write_valid,
  output logic [3:0]  rxd_write_slot,
  output logic [63:0] rxd_write_data,
  input  logic        rxd_write_ready,
  input  logic [4:0]  rxd_count,

  // lane state and tag updates
  output logic        lane_connected,
  output logic [7:0]  lane_initiator,
  output logic [7:0]  lane_connection,
  output logic        update_valid,
  output logic [7:0]  update_tag,

  // events for the transmit path
  output logic        event_valid,
  output logic [5:0]  event_code,
  output logic [3:0]  event_slot,
  output logic        link_start,
  output logic        link_hold
);

  typedef enum logic [1:0] {
    END_IDLE,
    END_WRITE,
    END_DESCRIPTOR,
    END_FREE
  } end_state_t;

  typedef enum logic [1:0] {
    CLOSE_IDLE,
    CLOSE_RETURN,
    CLOSE_WAIT
  } close_state_t;

  localparam int CLOSE_QUIET_CYCLES = 12;
  localparam int PUSH_GUARD_CYCLES = 3;

  // Unused credits that one lane may hold. The receive pool is shared and
  // smaller than the sum of the caps, so a lane that hoards credit starves
  // the others. Two keep one lane at line rate.
  localparam int SPARE_CREDITS = 2;

  logic [71:0]                      skid_word [SKID_WORDS];
  logic [1:0]                       skid_head;
  logic [1:0]                       skid_tail;
  logic [2:0]                       skid_count;
  logic [2:0]                       skid_count_next;
  logic                             skid_push;
  logic                             skid_pop;

  logic [71:0]                      head;
  logic                             head_valid;
  logic [7:0]                       head_ctrl;
  logic [5:0]                       head_code;
  logic [1:0]                       skid_head_next;
  logic [2:0]                       skid_left;
  logic                             head_event;
  logic                             head_word;
  logic                             head_last;
  logic                             head_good;

  logic                             in_frame;
  logic                             dropping;
  logic                             dropping_now;
  logic                             frame_start;
  logic                             frame_credit;
  logic                             word_go;
  logic                             frame_end;
  logic                             frame_cut;
  logic                             link_end;
  logic                             take;
  logic [7:0]                       word_index;
  logic [6:0]                       current_block;
  logic [2:0]                       blocks_taken;
  logic [MAX_FRAME_BLOCKS-1:0][6:0] frame_blocks;
  logic [7:0]                       frame_tag;
  logic [7:0]                       frame_last_index;
  logic                             frame_good;

  end_state_t                       end_state;
  logic                             end_leave_write;
  logic [2:0]                       free_index;
  logic [1:0]                       push_guard;

  close_state_t                     close_state;
  logic [3:0]                       credits;
  logic                             credit_grant;
  logic                             credit_return;
  logic                             want_credit;
  logic [5:0]                       queue_load;
  logic [3:0]                       quiet;

  // select one block of a frame's list
  function automatic logic [6:0] pick_block(logic [MAX_FRAME_BLOCKS-1:0][6:0] blocks, logic [2:0] index);
    pick_block = '0;
    for (int block = 0; block < MAX_FRAME_BLOCKS; block++) begin
      if (index == 3'(block)) begin
        pick_block = blocks[block];
      end
    end
  endfunction

  // skid buffer
  assign skid_push = rxq_valid && rxq_ready;
  assign skid_count_next = skid_count + 3'(skid_push) - 3'(skid_pop);

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_word[skid_tail] <= rxq_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_head <= '0;
      skid_tail <= '0;
      skid_count <= '0;
      rxq_ready <= 1'b0;
    end
    else begin
      if (skid_push) begin
        skid_tail <= skid_tail + 2'd1;
      end
      if (skid_pop) begin
        skid_head <= skid_head + 2'd1;
      end
      skid_count <= skid_count_next;
      rxq_ready <= skid_count_next < 3'(SKID_WORDS);
    end
  end

  // Keep the next head's control bits in a register, so that the decode
  // below does not wait on the head pointer's select.
  assign skid_head_next = skid_head + 2'(skid_pop);
  assign skid_left = skid_count - 3'(skid_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end
    else begin
      head_valid <= skid_left != 3'd0 || skid_push;
    end
  end

  always_ff @(posedge clk) begin
    head_ctrl <= skid_left != 3'd0 ? skid_word[skid_head_next][71:64] : rxq_data[71:64];
  end

  // decode the head word
  assign head = skid_word[skid_head];
  assign head_code = head_ctrl[5:0];
  assign head_event = head_valid && head_ctrl[7];
  assign head_word = head_valid && !head_ctrl[7];
  assign head_last = head_ctrl[7:6] == KIND_LAST;
  assign head_good = head_ctrl[0];

  // A new frame waits for the end of the previous one and for any credit
  // return, because both use the block list and the release port.
  assign frame_start = !in_frame;
  assign frame_credit = credits != 4'd0;
  assign dropping_now = frame_start ? !frame_credit : dropping;
  assign word_go = head_word && !xbar_wr_valid && (in_frame || (end_state == END_IDLE && close_state != CLOSE_RETURN));
  assign take = word_go && !dropping_now && word_index[4:0] == 5'd0;
  assign frame_end = word_go && head_last && !dropping_now;
  assign skid_pop = head_event || word_go;
  assign rx_take_valid = take;

  // A transmit reset clears the receive FIFO, so LINK_RESET can cut a frame.
  // The cut frame ends as a bad one and its blocks are freed.
  assign frame_cut = head_event && in_frame;
  assign link_end = head_event && (head_code == EVENT_CLOSED || head_code == EVENT_LINK_RESET);
  assign link_start = head_event && head_code == EVENT_LINK_RESET;

  // track the frame
  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame <= 1'b0;
      dropping <= 1'b0;
      word_index <= '0;
      blocks_taken <= '0;
    end
    else if (frame_cut) begin
      dropping <= 1'b0;
      in_frame <= 1'b0;
      word_index <= '0;
    end
    else if (word_go) begin
      dropping <= dropping_now && !head_last;
      in_frame <= !head_last;
      word_index <= head_last ? 8'd0 : word_index + 8'd1;
      if (frame_start) begin
        blocks_taken <= 3'(take);
      end
      else if (take) begin
        blocks_taken <= blocks_taken + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      current_block <= rx_take_block;
      frame_blocks[blocks_taken & {3{!frame_start}}] <= rx_take_block;
    end
    if (word_go && frame_start) begin
      frame_tag <= head[15:8];
    end
    if (frame_end) begin
      frame_last_index <= word_index;
      frame_good <= head_good;
    end
    else if (frame_cut) begin
      frame_good <= 1'b0;
    end
  end

  // write words to staging
  always_ff @(posedge clk) begin
    if (reset) begin
      xbar_wr_valid <= 1'b0;
    end
    else if (word_go && !dropping_now) begin
      xbar_wr_valid <= 1'b1;
    end
    else if (xbar_wr_ready) begin
      xbar_wr_valid <= 1'b0;
    end
  end

  // The write registers load whenever the port is free, and only a real
  // word raises xbar_wr_valid, which keeps the frame state off their wide
  // load enable.
  always_ff @(posedge clk) begin
    if (head_word && !xbar_wr_valid) begin
      xbar_wr_addr <= {word_index[4:0] == 5'd0 ? rx_take_block : current_block, word_index[4:0]};
      xbar_wr_data <= head[63:0];
    end
  end

  // report a good host frame's tag
  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
      update_tag <= '0;
    end
    else begin
      update_valid <= frame_end && head_good;
      if (frame_end) begin
        update_tag <= frame_start ? head[15:8] : frame_tag;
      end
    end
  end

  // end the frame once its last write is taken
  assign end_leave_write = end_state == END_WRITE && (!xbar_wr_valid || xbar_wr_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      end_state <= END_IDLE;
      free_index <= '0;
      rxd_write_slot <= '0;
      push_guard <= '0;
    end
    else begin
      if (push_guard != 2'd0) begin
        push_guard <= push_guard - 2'd1;
      end
      case (end_state)
        END_IDLE: begin
          if (frame_end || (frame_cut && !dropping)) begin
            end_state <= END_WRITE;
          end
        end
        END_WRITE: begin
          free_index <= '0;
          if (end_leave_write) begin
            end_state <= frame_good ? END_DESCRIPTOR : END_FREE;
          end
        end
        END_DESCRIPTOR: begin
          if (rxd_write_ready) begin
            rxd_write_slot <= rxd_write_slot + 4'd1;
            push_guard <= 2'(PUSH_GUARD_CYCLES);
            end_state <= END_IDLE;
          end
        end
        END_FREE: begin
          if (rx_free_ready) begin
            free_index <= free_index + 3'd1;
            if (free_index + 3'd1 == blocks_taken) begin
              end_state <= END_IDLE;
            end
          end
        end
        default: end_state <= END_IDLE;
      endcase
    end
  end

  // push the descriptor of a good frame
  assign rxd_write_valid = end_state == END_DESCRIPTOR;
  assign rxd_write_data = {2'b01, lane_number, lane_initiator, frame_tag, frame_last_index, frame_blocks};

  // free the blocks of a bad frame
  assign rx_free_valid = end_state == END_FREE;
  assign rx_free_block = pick_block(frame_blocks, free_index);

  // release reserved blocks that were not taken
  assign credit_return = close_state == CLOSE_RETURN && !rx_reserve_valid && end_state == END_IDLE && frame_credit;

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_release_valid <= 1'b0;
      rx_release_count <= '0;
    end
    else begin
      rx_release_valid <= 1'b0;
      if (end_leave_write && blocks_taken != 3'(MAX_FRAME_BLOCKS)) begin
        rx_release_valid <= 1'b1;
        rx_release_count <= 3'(MAX_FRAME_BLOCKS) - blocks_taken;
      end
      else if (credit_return) begin
        rx_release_valid <= 1'b1;
        rx_release_count <= 3'(MAX_FRAME_BLOCKS);
      end
    end
  end

  // Ask for a credit while connected. Every unused credit and every frame in
  // flight needs a receive descriptor slot, and the queue's count lags a
  // descriptor push by a few cycles, so a grant waits out that guard.
  assign queue_load = 6'(rxd_count) + 6'(credits) + 6'(in_frame || end_state != END_IDLE);
  assign want_credit = lane_connected && close_state == CLOSE_IDLE && push_guard == 2'd0 && queue_load < 6'(QUEUE_SLOTS)
                       && credits < 4'(SPARE_CREDITS);
  assign credit_grant = rx_reserve_valid && rx_reserve_ready;
  assign rx_reserve_count = 3'(MAX_FRAME_BLOCKS);

  // A request that is no longer wanted is withdrawn, so that a close never
  // waits on a pool at its cap. It is withdrawn at the edge that takes a
  // close or link reset, so that no grant follows the event.
  always_ff @(posedge clk) begin
    if (reset) begin
      rx_reserve_valid <= 1'b0;
    end
    else begin
      rx_reserve_valid <= want_credit && !credit_grant && !link_end;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= '0;
    end
    else begin
      credits <= credits + 4'(credit_grant) - 4'(word_go && frame_start && frame_credit) - 4'(credit_return);
    end
  end

  // events, lane state and the close sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      event_valid <= 1'b0;
      event_code <= '0;
      event_slot <= '0;
      lane_connected <= 1'b0;
      lane_initiator <= '0;
      lane_connection <= '0;
      close_state <= CLOSE_IDLE;
      close_ack <= 1'b0;
      link_hold <= 1'b0;
      rx_credit_count <= '0;
      quiet <= '0;
    end
    else begin
      event_valid <= head_event;
      if (head_event) begin
        event_code <= head_code;
        event_slot <= head[3:0];
      end

      // count grants
      if (credit_grant) begin
        rx_credit_count <= rx_credit_count + 6'd1;
        quiet <= '0;
      end
      else if (quiet != 4'hF) begin
        quiet <= quiet + 4'd1;
      end

      // return credits, then wait for a quiet count
      case (close_state)
        CLOSE_RETURN: begin
          if (!rx_reserve_valid && end_state == END_IDLE && !frame_credit) begin
            close_state <= CLOSE_WAIT;
          end
        end
        CLOSE_WAIT: begin
          if (quiet >= 4'(CLOSE_QUIET_CYCLES)) begin
            close_ack <= !close_ack;
            link_hold <= 1'b0;
            close_state <= CLOSE_IDLE;
          end
        end
        default: ;
      endcase

      // take events
      if (head_event) begin
        case (head_code)
          EVENT_OPENED: begin
            lane_connected <= 1'b1;
            lane_initiator <= head[7:0];
            lane_connection <= head[15:8];
          end
          EVENT_CLOSED: begin
            lane_connected <= 1'b0;
            close_state <= CLOSE_RETURN;
          end
          EVENT_LINK_RESET: begin
            lane_connected <= 1'b0;
            close_state <= CLOSE_RETURN;
            link_hold <= 1'b1;
            rx_credit_count <= '0;
            quiet <= '0;
          end
          default: ;
        endcase
      end
    end
  end

  // receive FIFO rules
  assert property (@(posedge clk) disable iff (reset) head_valid == (skid_count != 3'd0))
    else $error("agent rx: head flags out of step with the skid buffer");
  assert property (@(posedge clk) disable iff (reset) head_valid |-> head_ctrl == head[71:64])
    else $error("agent rx: head control bits out of step with the head word");
  assert property (@(posedge clk) disable iff (reset) head_event && head_code != EVENT_LINK_RESET |-> !in_frame)
    else $error("agent rx: event inside a frame");
  assert property (@(posedge clk) disable iff (reset) word_go |-> word_index < 8'(MAX_FRAME_WORDS))
    else $error("agent rx: frame longer than %0d words", MAX_FRAME_WORDS);
  assert property (@(posedge clk) disable iff (reset) take && !frame_start |-> blocks_taken < 3'(MAX_FRAME_BLOCKS))
    else $error("agent rx: block taken beyond the frame's reservation");
  assert property (@(posedge clk) disable iff (reset) rxd_count <= 5'(QUEUE_SLOTS))
    else $error("agent rx: receive queue count above %0d", QUEUE_SLOTS);

endmodule
