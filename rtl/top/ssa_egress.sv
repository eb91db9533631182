// DUT egress scheduler

module ssa_egress
  import ssa_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,

  // receive descriptor queue
  input  logic [NUM_LANES-1:0][4:0]       rx_frames,
  output logic [NUM_LANES-1:0]            rdq_valid,
  output logic [3:0]                      rdq_slot,
  input  logic [NUM_LANES-1:0]            rdq_ready,
  input  logic [63:0]                     rdq_data,
  output logic [NUM_LANES-1:0]            rdq_advance,

  // crossbar client 8, read port
  output logic                            rd_valid,
  output logic [11:0]                     rd_addr,
  input  logic                            rd_ready,
  input  logic                            rsp_valid,
  input  logic [63:0]                     rsp_data,

  // receive block pool
  output logic                            free_valid,
  output logic [6:0]                      free_block,
  output logic [2:0]                      free_lane,

  // status reply
  input  logic                            reply_valid,
  input  logic [127:0]                    reply_data,
  output logic                            reply_ready,

  // beats to the DUT FIFO
  output logic                            out_valid,
  output logic [127:0]                    out_data,
  input  logic                            out_ready,
  input  logic                            out_far_reset
);

  // Beats held between the read responses and the DUT FIFO. Reads are issued
  // only against a free beat, because responses cannot be held back.
  localparam int BEAT_SLOTS = 4;
  localparam int READS_IN_FLIGHT = 2 * BEAT_SLOTS;

  typedef struct packed {
    logic       first;
    logic       even;
    logic       last;
    logic       block_end;
    logic [6:0] block;
    logic [2:0] lane;
    logic [7:0] initiator;
  } read_t;

  // descriptor prefetch
  logic [NUM_LANES-1:0][4:0]       frames_q;
  logic [NUM_LANES-1:0][3:0]       read_slot;
  logic [NUM_LANES-1:0]            lane_ready;
  logic [NUM_LANES-1:0]            lane_above;
  logic [NUM_LANES-1:0]            lane_above_next;
  logic [NUM_LANES-1:0]            lane_masked;
  logic [2:0]                      lane_first;
  logic [2:0]                      lane_first_masked;
  logic                            lane_found;
  logic [2:0]                      lane_pick;
  logic                            rdq_pending;
  logic [2:0]                      rdq_lane;
  logic                            rdq_taken;
  logic [1:0]                      desc_wait;
  logic                            next_valid;
  logic [MAX_FRAME_BLOCKS-1:0][6:0] next_blocks;
  logic [7:0]                      next_last_word;
  logic [7:0]                      next_initiator;
  logic [2:0]                      next_lane;

  // read issue
  logic                            frame_active;
  logic [MAX_FRAME_BLOCKS-1:0][6:0] frame_blocks;
  logic [7:0]                      frame_last_word;
  logic [7:0]                      frame_initiator;
  logic [2:0]                      frame_lane;
  logic [7:0]                      word_index;
  logic                            frame_load;
  logic                            read_load;
  logic                            read_credit;
  logic [2:0]                      beats_reserved;
  logic                            reply_hold;
  read_t                           read_info;

  // read tracking
  read_t [READS_IN_FLIGHT-1:0]     track;
  logic [2:0]                      track_write;
  logic [2:0]                      track_read;
  read_t                           response;
  logic                            info_valid;
  read_t                           info;
  logic [63:0]                     response_data;
  logic                            word_valid;
  logic [63:0]                     word_data;
  logic                            word_even;
  logic                            word_last;
  logic [63:0]                     low_word;

  // beat buffer
  logic [BEAT_SLOTS-1:0][127:0]    beat_data;
  logic [BEAT_SLOTS-1:0]           beat_end;
  logic [1:0]                      beat_write;
  logic [1:0]                      beat_read;
  logic [2:0]                      beat_count;
  logic                            beat_push;
  logic [127:0]                    beat_in;
  logic                            beat_pop;
  logic                            discard;
  logic                            at_frame_start;
  logic                            reply_send;

  // select one block of a frame's list
  function automatic logic [6:0] pick_block(logic [MAX_FRAME_BLOCKS-1:0][6:0] blocks, logic [2:0] index);
    pick_block = '0;
    for (int block = 0; block < MAX_FRAME_BLOCKS; block++) begin
      if (index == 3'(block)) begin
        pick_block = blocks[block];
      end
    end
  endfunction

  // register the frame counts
  always_ff @(posedge clk) begin
    if (reset) begin
      frames_q <= '0;
    end
    else begin
      frames_q <= rx_frames;
    end
  end

  // lanes with complete frames
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_ready[lane] = frames_q[lane] != 5'd0;
    end
  end

  // pick a lane round robin
  always_comb begin
    lane_masked = lane_ready & lane_above;
    lane_first = '0;
    lane_first_masked = '0;
    for (int lane = NUM_LANES - 1; lane >= 0; lane--) begin
      if (lane_ready[lane]) begin
        lane_first = 3'(lane);
      end
      if (lane_masked[lane]) begin
        lane_first_masked = 3'(lane);
      end
    end
    lane_found = |lane_ready;
    lane_pick = |lane_masked ? lane_first_masked : lane_first;
  end

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_above_next[lane] = 3'(lane) > lane_pick;
    end
  end

  // read the next descriptor
  assign rdq_taken = rdq_pending && rdq_ready[rdq_lane];

  always_comb begin
    rdq_valid = '0;
    rdq_valid[rdq_lane] = rdq_pending;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rdq_pending <= 1'b0;
      rdq_lane <= '0;
      rdq_slot <= '0;
      rdq_advance <= '0;
      lane_above <= '0;
      read_slot <= '0;
      desc_wait <= '0;
      next_valid <= 1'b0;
    end
    else begin
      rdq_advance <= '0;
      desc_wait <= {desc_wait[0], rdq_taken};
      if (rdq_taken) begin
        rdq_pending <= 1'b0;
        rdq_advance[rdq_lane] <= 1'b1;
        read_slot[rdq_lane] <= read_slot[rdq_lane] + 4'd1;
      end
      else if (!rdq_pending && desc_wait == 2'b00 && !next_valid && lane_found && rdq_advance == '0) begin
        rdq_pending <= 1'b1;
        rdq_lane <= lane_pick;
        rdq_slot <= read_slot[lane_pick];
        lane_above <= lane_above_next;
      end
      if (desc_wait[1]) begin
        next_valid <= 1'b1;
      end
      else if (frame_load) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (desc_wait[1]) begin
      next_blocks <= rdq_data[34:0];
      next_last_word <= rdq_data[42:35];
      next_initiator <= rdq_data[58:51];
      next_lane <= rdq_data[61:59];
    end
  end

  // start the next frame unless a status reply waits
  assign reply_hold = reply_valid && !frame_active;
  assign frame_load = next_valid && !frame_active && !reply_hold;

  always_ff @(posedge clk) begin
    if (frame_load) begin
      frame_blocks <= next_blocks;
      frame_last_word <= next_last_word;
      frame_initiator <= next_initiator;
      frame_lane <= next_lane;
    end
  end

  // issue reads against free beats
  assign read_credit = word_index[0] || beats_reserved != 3'(BEAT_SLOTS);
  assign read_load = frame_active && read_credit && (!rd_valid || rd_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_active <= 1'b0;
      word_index <= '0;
      rd_valid <= 1'b0;
    end
    else begin
      if (frame_load) begin
        frame_active <= 1'b1;
        word_index <= '0;
      end
      else if (read_load) begin
        word_index <= word_index + 8'd1;
        if (word_index == frame_last_word) begin
          frame_active <= 1'b0;
        end
      end
      if (read_load) begin
        rd_valid <= 1'b1;
      end
      else if (rd_ready) begin
        rd_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      rd_addr <= {pick_block(frame_blocks, word_index[7:5]), word_index[4:0]};
    end
  end

  assign read_info = '{
    first: word_index == 8'd0,
    even: !word_index[0],
    last: word_index == frame_last_word,
    block_end: word_index[4:0] == 5'd31 || word_index == frame_last_word,
    block: pick_block(frame_blocks, word_index[7:5]),
    lane: frame_lane,
    initiator: frame_initiator
  };

  // Track reads in flight. An entry is written a cycle after its read is
  // loaded, still well before the read can return.
  always_ff @(posedge clk) begin
    if (reset) begin
      info_valid <= 1'b0;
      track_write <= '0;
      track_read <= '0;
    end
    else begin
      info_valid <= read_load;
      if (info_valid) begin
        track_write <= track_write + 3'd1;
      end
      if (rsp_valid) begin
        track_read <= track_read + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      info <= read_info;
    end
    if (info_valid) begin
      track[track_write] <= info;
    end
  end

  // count reserved beats
  always_ff @(posedge clk) begin
    if (reset) begin
      beats_reserved <= '0;
    end
    else begin
      beats_reserved <= beats_reserved + 3'(read_load && !word_index[0]) - 3'(beat_pop);
    end
  end

  // Read the tracking entry of the next response ahead of its data. Reads
  // take at least four cycles, so the entry is always written by then.
  always_ff @(posedge clk) begin
    response <= track[track_read + 3'(rsp_valid)];
  end

  // patch H0 with the initiator and lane

  always_comb begin
    response_data = rsp_data;
    if (response.first) begin
      response_data[23:16] = response.initiator;
      response_data[26:24] = response.lane;
    end
  end

  // register the patched word, which drives the wide beat buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end
    else begin
      word_valid <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_valid) begin
      word_data <= response_data;
      word_even <= response.even;
      word_last <= response.last;
    end
  end

  // pair words into beats
  always_ff @(posedge clk) begin
    if (word_valid && word_even) begin
      low_word <= word_data;
    end
  end

  assign beat_push = word_valid && (!word_even || word_last);
  assign beat_in = word_even ? {64'h0, word_data} : {word_data, low_word};

  // free each block after its last word
  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid <= 1'b0;
    end
    else begin
      free_valid <= rsp_valid && response.block_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_valid && response.block_end) begin
      free_block <= response.block;
      free_lane <= response.lane;
    end
  end

  // buffer beats
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_write <= '0;
      beat_read <= '0;
      beat_count <= '0;
    end
    else begin
      if (beat_push) begin
        beat_write <= beat_write + 2'd1;
      end
      if (beat_pop) begin
        beat_read <= beat_read + 2'd1;
      end
      beat_count <= beat_count + 3'(beat_push) - 3'(beat_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_push) begin
      beat_data[beat_write] <= beat_in;
      beat_end[beat_write] <= word_last;
    end
  end

  // After a DUT reset the rest of the frame in progress is dropped, so the
  // DUT sees only whole frames.
  always_ff @(posedge clk) begin
    if (reset) begin
      discard <= 1'b0;
      at_frame_start <= 1'b1;
    end
    else begin
      if (beat_pop) begin
        at_frame_start <= beat_end[beat_read];
      end
      if (out_far_reset && !(beat_pop ? beat_end[beat_read] : at_frame_start)) begin
        discard <= 1'b1;
      end
      else if (beat_pop && beat_end[beat_read]) begin
        discard <= 1'b0;
      end
    end
  end

  // send beats, and a reply once every frame before it has gone
  assign reply_send = reply_hold && beats_reserved == 3'd0;
  assign beat_pop = beat_count != 3'd0 && (discard || out_ready);
  assign out_valid = !discard && (beat_count != 3'd0 || reply_send);
  assign out_data = beat_count != 3'd0 ? beat_data[beat_read] : reply_data;
  assign reply_ready = reply_send && !discard && out_ready;

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(rsp_valid && track_write == track_read))
        else $error("egress: read data with no read in flight");
      assert (!(beat_push && beat_count == 3'(BEAT_SLOTS) && !beat_pop))
        else $error("egress: beat buffer overrun");
    end
  end

endmodule
