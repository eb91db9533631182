// DUT ingress parser

module ssa_ingress
  import ssa_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,

  // beats from the DUT FIFO
  input  logic                            in_valid,
  input  logic [127:0]                    in_data,
  output logic                            in_ready,
  input  logic                            in_far_reset,

  // tag table
  output logic                            lookup_valid,
  output logic [7:0]                      lookup_tag,
  input  logic                            decision_valid,
  input  logic                            decision_drop,
  input  logic [2:0]                      decision_lane,
  input  logic [7:0]                      decision_initiator,
  output logic                            cancel_valid,
  output logic [7:0]                      cancel_tag,

  // transmit block pool
  output logic [NUM_LANES-1:0]            reserve_valid,
  output logic [NUM_LANES-1:0][2:0]       reserve_count,
  input  logic [NUM_LANES-1:0]            reserve_ready,
  output logic [NUM_LANES-1:0]            take_valid,
  input  logic [NUM_LANES-1:0][6:0]       take_block,
  output logic                            free_valid,
  output logic [6:0]                      free_block,
  output logic [2:0]                      free_lane,

  // crossbar client 8, write port
  output logic                            wr_valid,
  output logic [11:0]                     wr_addr,
  output logic [63:0]                     wr_data,
  input  logic                            wr_ready,

  // transmit descriptor queue
  output logic [NUM_LANES-1:0]            desc_valid,
  output logic [3:0]                      desc_slot,
  output logic [63:0]                     desc_data,
  input  logic [NUM_LANES-1:0]            desc_ready,
  input  logic [NUM_LANES-1:0][3:0]       queue_pointer,
  input  logic [NUM_LANES-1:0][4:0]       queue_count,
  input  logic [NUM_LANES-1:0][4:0]       lane_queued,

  // header bus and committed words
  output logic [NUM_LANES-1:0]            hdr_valid,
  output logic [63:0]                     hdr_word,
  output logic [1:0]                      hdr_index,
  output logic [3:0]                      hdr_slot,
  output logic [7:0]                      hdr_initiator,
  output logic [NUM_LANES-1:0][7:0]       commit_words,

  // registers
  output logic                            cfg_write_valid,
  output logic                            cfg_read_valid,
  output logic [7:0]                      cfg_address,
  output logic [31:0]                     cfg_value,
  input  logic                            cfg_read_ready,
  output logic                            drop_valid
);

  typedef enum logic [3:0] {
    HEAD0,
    HEAD1,
    DECIDE,
    RESERVE,
    TAKE,
    DATA,
    DESC,
    FREE,
    SKIP
  } state_t;

  // Descriptors written within this many cycles may not yet show in the
  // agent's queued count, so the header bus is not used for that lane.
  localparam int QUEUED_DELAY = 8;

  // transmit descriptor status of a whole frame
  localparam logic [1:0] STATUS_FRAME = 2'b00;

  state_t                          state;
  logic [7:0]                      first_type;
  logic [7:0]                      first_length;
  logic                            first_is_frame;
  logic [7:0]                      beats_left;

  logic [3:0][63:0]                head_word;
  logic [7:0]                      frame_tag;
  logic [7:0]                      frame_length;
  logic [7:0]                      frame_words;
  logic [2:0]                      frame_blocks;
  logic [2:0]                      frame_lane;
  logic [7:0]                      frame_initiator;
  logic [MAX_FRAME_BLOCKS-1:0][6:0] block_list;
  logic [2:0]                      block_index;
  logic                            last_block;

  logic                            abort;
  logic                            dropping;
  logic                            voiding;
  logic                            fast_used;
  logic                            words_out;
  logic                            data_end;
  logic [2:0]                      used_blocks;

  logic [7:0]                      word_index;
  logic                            word_load;
  logic                            word_ready;
  logic [63:0]                     word_data;
  logic [6:0]                      word_block;
  logic                            words_done;
  logic                            word_from_fifo;
  logic                            word_ends_beat;
  logic [7:0]                      word_next;
  logic                            beat_valid;
  logic [127:0]                    beat_data;
  logic                            beat_take;
  logic [7:0]                      data_beats;
  logic                            data_more;
  logic                            desc_pending;
  logic                            desc_taken;

  logic [2:0]                      recent_lane;
  logic [3:0]                      recent_age;
  logic [NUM_LANES-1:0]            lane_idle;
  logic                            fast_start;
  logic                            hdr_active;
  logic [63:0]                     request_word;

  // select one block of a frame's list
  function automatic logic [6:0] pick_block(logic [MAX_FRAME_BLOCKS-1:0][6:0] blocks, logic [2:0] index);
    pick_block = '0;
    for (int block = 0; block < MAX_FRAME_BLOCKS; block++) begin
      if (index == 3'(block)) begin
        pick_block = blocks[block];
      end
    end
  endfunction

  // decode the first beat
  assign first_type = in_data[7:0];
  assign first_length = in_data[39:32];
  assign first_is_frame = first_type != 8'h00 && first_type <= TYPE_FRAME_LAST;

  // Pop beats. Header beats are taken straight from the FIFO head, payload
  // beats through a register whose ready is a flop, to keep the word writer
  // off the FIFO's wide load enable.
  always_comb begin
    in_ready = 1'b0;
    case (state)
      HEAD0: begin
        in_ready = first_type != TYPE_STATUS_READ || (cfg_read_ready && !cfg_read_valid);
      end
      HEAD1: begin
        in_ready = 1'b1;
      end
      DATA: begin
        in_ready = !beat_valid && data_more && !voiding && !dropping;
      end
      SKIP: begin
        in_ready = 1'b1;
      end
      default: ;
    endcase
  end

  // next frame word
  assign word_ready = !word_from_fifo || beat_valid;
  assign beat_take = word_load && word_from_fifo && word_ends_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      data_beats <= '0;
      data_more <= 1'b0;
    end
    else begin
      if (state == DATA && in_valid && in_ready) begin
        beat_valid <= 1'b1;
        data_beats <= data_beats - 8'd1;
        data_more <= data_beats != 8'd1;
      end
      else if (beat_take || (abort && !fast_used)) begin
        beat_valid <= 1'b0;
      end
      if (state == HEAD0 && in_valid && in_ready) begin
        data_beats <= {1'b0, first_length[7:1]};
        data_more <= first_length[7:1] != 7'd0;
      end
    end
  end

  // The beat register loads whenever it is free, and only a pop raises
  // beat_valid, so that the 128-bit load enable is a single flop.
  always_ff @(posedge clk) begin
    if (!beat_valid) begin
      beat_data <= in_data;
    end
  end
  assign word_load = state == DATA && !words_done && !dropping && word_ready && (!wr_valid || wr_ready);

  always_comb begin
    if (!word_from_fifo) begin
      word_data = head_word[word_index[1:0]];
    end
    else if (word_index[0]) begin
      word_data = beat_data[127:64];
    end
    else begin
      word_data = beat_data[63:0];
    end
  end

  assign word_block = pick_block(block_list, word_index[7:5]);
  assign word_next = word_index + 8'd1;
  assign last_block = block_index + 3'd1 == frame_blocks;

  // A DUT reset cuts a frame that still waits for beats. Once the frame has
  // a lane it is dropped by returning its blocks and its pending count,
  // unless its header already went to the lane on the header bus. The lane
  // cannot take back a request word, so such a frame is made void instead:
  // the words already held here are written, the blocks beyond them are
  // returned, and the descriptor marks the frame void with that word count.
  always_comb begin
    abort = 1'b0;
    if (in_far_reset && !dropping && !voiding && data_more) begin
      case (state)
        DECIDE: abort = 1'b1;
        RESERVE: abort = 1'b1;
        TAKE: abort = 1'b1;
        DATA: abort = 1'b1;
        default: ;
      endcase
    end
  end

  // parse packets
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= HEAD0;
      beats_left <= '0;
      dropping <= 1'b0;
      voiding <= 1'b0;
      fast_used <= 1'b0;
      lookup_valid <= 1'b0;
      cancel_valid <= 1'b0;
      cfg_write_valid <= 1'b0;
      cfg_read_valid <= 1'b0;
      drop_valid <= 1'b0;
      block_index <= '0;
      word_index <= '0;
      words_done <= 1'b0;
      word_from_fifo <= 1'b0;
      word_ends_beat <= 1'b0;
    end
    else begin
      lookup_valid <= 1'b0;
      cancel_valid <= 1'b0;
      cfg_write_valid <= 1'b0;
      cfg_read_valid <= 1'b0;
      drop_valid <= 1'b0;
      case (state)
        HEAD0: begin
          dropping <= 1'b0;
          voiding <= 1'b0;
          fast_used <= 1'b0;
          if (in_valid && in_ready) begin
            if (first_is_frame && first_length <= 8'(MAX_PAYLOAD_WORDS)) begin
              state <= HEAD1;
            end
            else if (first_is_frame) begin
              drop_valid <= 1'b1;
              beats_left <= 8'd1 + {1'b0, first_length[7:1]};
              state <= SKIP;
            end
            else if (first_type == TYPE_CONFIG_WRITE) begin
              cfg_write_valid <= 1'b1;
            end
            else if (first_type == TYPE_STATUS_READ) begin
              cfg_read_valid <= 1'b1;
            end
            else begin
              drop_valid <= 1'b1;
            end
          end
        end
        HEAD1: begin
          if (in_far_reset) begin
            drop_valid <= 1'b1;
            state <= HEAD0;
          end
          else if (in_valid) begin
            lookup_valid <= 1'b1;
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (decision_valid && decision_drop) begin
            drop_valid <= !dropping;
            beats_left <= {1'b0, frame_length[7:1]};
            state <= frame_length > 8'd1 && !dropping && !abort ? SKIP : HEAD0;
          end
          else if (decision_valid && (dropping || abort)) begin
            cancel_valid <= 1'b1;
            state <= HEAD0;
          end
          else if (decision_valid) begin
            fast_used <= fast_start;
            state <= RESERVE;
          end
        end
        RESERVE: begin
          if (reserve_valid[frame_lane] && reserve_ready[frame_lane]) begin
            block_index <= '0;
            state <= TAKE;
          end
          else if (dropping) begin
            cancel_valid <= 1'b1;
            state <= HEAD0;
          end
        end
        TAKE: begin
          block_index <= block_index + 3'd1;
          if (last_block) begin
            block_index <= '0;
            word_index <= '0;
            words_done <= 1'b0;
            word_from_fifo <= 1'b0;
            word_ends_beat <= 1'b0;
            state <= dropping || (abort && !fast_used) ? FREE : DATA;
          end
        end
        DATA: begin
          if (word_load) begin
            word_index <= word_next;
            words_done <= word_next == frame_words;
            word_from_fifo <= word_next >= 8'd4;
            word_ends_beat <= word_next[0] || word_next == frame_words - 8'd1;
          end
          if (data_end) begin
            if (dropping || (abort && !fast_used)) begin
              state <= FREE;
            end
            else if (voiding && !words_done && used_blocks != frame_blocks) begin
              block_index <= used_blocks;
              state <= FREE;
            end
            else begin
              state <= DESC;
            end
          end
        end
        DESC: begin
          if (desc_taken) begin
            state <= HEAD0;
          end
        end
        FREE: begin
          block_index <= block_index + 3'd1;
          if (last_block && voiding) begin
            block_index <= '0;
            state <= DESC;
          end
          else if (last_block) begin
            cancel_valid <= 1'b1;
            state <= HEAD0;
          end
        end
        SKIP: begin
          if (in_far_reset || (in_valid && beats_left == 8'd1)) begin
            state <= HEAD0;
          end
          if (in_valid) begin
            beats_left <= beats_left - 8'd1;
          end
        end
        default: state <= HEAD0;
      endcase

      if (abort) begin
        drop_valid <= 1'b1;
        if (fast_used) begin
          voiding <= 1'b1;
        end
        else begin
          dropping <= 1'b1;
        end
      end
    end
  end

  // capture the header
  always_ff @(posedge clk) begin
    if (state == HEAD0 && in_valid && in_ready) begin
      head_word[0] <= in_data[63:0];
      head_word[1] <= in_data[127:64];
      frame_tag <= in_data[15:8];
      frame_length <= first_length;
      frame_words <= first_length + 8'(HEADER_WORDS);
      frame_blocks <= 3'((16'(first_length) + 16'(HEADER_WORDS) + 16'(BLOCK_WORDS - 1)) / 16'(BLOCK_WORDS));
      cfg_address <= in_data[15:8];
      cfg_value <= in_data[63:32];
    end
    if (state == HEAD1 && in_valid) begin
      head_word[2] <= in_data[63:0];
      head_word[3] <= in_data[127:64];
    end
    if (state == DECIDE && decision_valid) begin
      frame_lane <= decision_lane;
      frame_initiator <= decision_initiator;
    end
    if (state == TAKE) begin
      block_list[block_index] <= take_block[frame_lane];
    end
  end

  assign lookup_tag = frame_tag;
  assign cancel_tag = frame_tag;

  // reserve and take blocks for the lane
  always_comb begin
    reserve_valid = '0;
    reserve_count = '0;
    take_valid = '0;
    if (state == RESERVE && !dropping && queue_count[frame_lane] != 5'(QUEUE_SLOTS)) begin
      reserve_valid[frame_lane] = 1'b1;
    end
    reserve_count[frame_lane] = frame_blocks;
    if (state == TAKE) begin
      take_valid[frame_lane] = 1'b1;
    end
  end

  // return the blocks of a dropped frame
  assign free_valid = state == FREE;
  assign free_block = pick_block(block_list, block_index);
  assign free_lane = frame_lane;

  // write words to staging
  always_ff @(posedge clk) begin
    if (reset) begin
      wr_valid <= 1'b0;
    end
    else if (word_load) begin
      wr_valid <= 1'b1;
    end
    else if (wr_ready) begin
      wr_valid <= 1'b0;
    end
  end

  // The write registers load whenever the port can take a word, and only
  // word_load raises wr_valid, which keeps the parser state off their load
  // enable.
  always_ff @(posedge clk) begin
    if (!wr_valid || wr_ready) begin
      wr_addr <= {word_block, word_index[4:0]};
      wr_data <= word_data;
    end
  end

  // A void frame stops at the first word that needs another beat.
  assign words_out = voiding && word_from_fifo && !beat_valid;
  assign data_end = (words_done || dropping || words_out) && (!wr_valid || wr_ready);
  assign used_blocks = 3'(word_index[7:5]) + 3'(word_index[4:0] != 5'd0);

  // Write the descriptor once every word is committed. The lane's committed
  // count moves to the new frame at the same edge. A void frame's descriptor
  // carries the count of words written.
  assign desc_slot = queue_pointer[frame_lane];
  assign desc_data = {voiding && !words_done ? STATUS_VOID : STATUS_FRAME, frame_lane, frame_initiator, frame_tag,
                      word_index - 8'd1, block_list};
  assign desc_pending = state == DESC;
  assign desc_taken = desc_pending && desc_ready[frame_lane];

  always_comb begin
    desc_valid = '0;
    desc_valid[frame_lane] = desc_pending;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_words <= '0;
    end
    else if (desc_taken) begin
      commit_words[frame_lane] <= word_index;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      recent_lane <= '0;
      recent_age <= 4'(QUEUED_DELAY);
    end
    else if (desc_taken) begin
      recent_lane <= frame_lane;
      recent_age <= '0;
    end
    else if (recent_age != 4'(QUEUED_DELAY)) begin
      recent_age <= recent_age + 4'd1;
    end
  end

  // Header bus, from the edge after the decision. The lane must have no
  // frame queued, as seen by its agent and by the recent writes here.
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_idle <= '0;
    end
    else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        lane_idle[lane] <= lane_queued[lane] == 5'd0 && !(recent_lane == 3'(lane) && recent_age != 4'(QUEUED_DELAY));
      end
    end
  end

  assign fast_start = state == DECIDE && decision_valid && !decision_drop && !dropping && !abort && lane_idle[decision_lane];
  assign request_word = {52'h0, queue_pointer[decision_lane], decision_initiator};

  always_ff @(posedge clk) begin
    if (reset) begin
      hdr_valid <= '0;
      hdr_active <= 1'b0;
      hdr_index <= '0;
    end
    else if (fast_start) begin
      hdr_valid <= '0;
      hdr_valid[decision_lane] <= 1'b1;
      hdr_active <= 1'b1;
      hdr_index <= '0;
    end
    else if (hdr_active && hdr_index == 2'd3) begin
      hdr_valid <= '0;
      hdr_active <= 1'b0;
    end
    else if (hdr_active) begin
      hdr_index <= hdr_index + 2'd1;
    end
  end

  // The request fields load at every decision, so that only the valid bits
  // wait on the fast-path terms.
  always_ff @(posedge clk) begin
    if (state == DECIDE && decision_valid) begin
      hdr_word <= request_word;
      hdr_slot <= queue_pointer[decision_lane];
      hdr_initiator <= decision_initiator;
    end
    else if (hdr_active && hdr_index != 2'd3) begin
      hdr_word <= head_word[hdr_index];
    end
  end

  // Header latency. Edge 0 is the register load of the beat that completes
  // the header, which also raises lookup_valid. The request and H0 to H2
  // follow on the bus at edges 3 to 6.
  property decision_at_edge_2;
    @(posedge clk) disable iff (reset) $past(lookup_valid, 2) |-> decision_valid;
  endproperty

  property request_at_edge_3;
    @(posedge clk) disable iff (reset) $past(fast_start) |-> hdr_active && hdr_index == 2'd0;
  endproperty

  property last_header_word_at_edge_6;
    @(posedge clk) disable iff (reset) $past(fast_start, 4) |-> hdr_active && hdr_index == 2'd3;
  endproperty

  assert property (decision_at_edge_2)
    else $error("ingress: tag decision missed edge 2");
  assert property (request_at_edge_3)
    else $error("ingress: request word not on the header bus at edge 3");
  assert property (last_header_word_at_edge_6)
    else $error("ingress: H2 not on the header bus at edge 6");

endmodule
