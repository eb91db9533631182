// Emulator end of the DUT port

`timescale 1ns / 1ps

module ssa_tb_dut_stream (
  input  logic         dut_clk,
  input  logic         core_rst_n,
  input  logic         dut_rst_n,
  output logic [127:0] dut_in_data,
  output logic         dut_in_valid,
  input  logic         dut_in_ready,
  input  logic [127:0] dut_out_data,
  input  logic         dut_out_valid,
  output logic         dut_out_ready
);

  import ssa_tb_pkg::*;

  // ingress packet on the wire
  logic [127:0] beats[$];
  tb_packet current_control;
  tb_frame current_frame;
  int current_lane;
  bit current_is_status;
  bit holding;
  int beat_index;

  // response frames waiting, by the lane that their tag came from
  tb_frame responses[8][$];
  int next_lane;
  int backlog;
  int sent_blocks[8];
  int beats_since_status;

  // status requests awaiting their reply
  typedef struct {
    int address;
    logic [31:0] value;
    logic [31:0] mask;
    real time_sent;
    bit maybe;
    int snapshot[8];
  } status_wait_t;
  status_wait_t status_waits[$];
  int reported_occupancy[8];
  int occupancy_snapshot[8];

  // egress packet being collected
  logic [63:0] egress_words[$];
  int egress_total_words;
  int egress_total_beats;
  int egress_beat_count;
  int egress_lane;
  bit egress_in_packet;
  bit prev_out_valid;
  bit prev_out_ready;
  logic [127:0] prev_out_data;
  bit prev_reset;

  // A core reset reaches the running dut_clk domain through two synchronizing stages, and a packet or beat that
  // moves before both have passed is lost with the reset.
  int edges_after_core_reset = 99;
  bit core_reset_window;

  always @(negedge core_rst_n) edges_after_core_reset = 0;

  function automatic int frame_blocks(tb_frame frame);
    return (frame.words.size() + 31) / 32;
  endfunction

  function automatic int occupancy_estimate(int lane);
    return reported_occupancy[lane] + sent_blocks[lane] - occupancy_snapshot[lane];
  endfunction

  function automatic void frame_beats(tb_frame frame);
    int count = frame.words.size();
    beats.delete();
    for (int i = 0; i < count; i += 2)
      beats.push_back({(i + 1 < count) ? frame.words[i + 1] : 64'h0, frame.words[i]});
  endfunction

  // frames whose last beat may still sit in the DUT FIFO, 8 deep behind a head register
  localparam int FIFO_BEATS = 9;
  typedef struct {
    tb_frame frame;
    longint last_beat;
  } recent_t;
  recent_t recent[$];

  // A DUT reset clears the ingress FIFO. The frame in progress is dropped and counted once the ingress has seen
  // part of it, and a frame still in the FIFO may be lost or dropped, so both only widen the count's range.
  function automatic void cut_by_reset();
    if (current_frame != null && beat_index > 0 && !(current_control != null && current_control.expect_drop)) begin
      if (beat_index > FIFO_BEATS) dropped_expected++;
      else dropped_slack++;
      void_candidates.push_back(current_frame);
    end
    foreach (recent[i])
      if (ingress_beats - recent[i].last_beat < FIFO_BEATS && recent[i].frame.status == ST_MUST) begin
        recent[i].frame.status = ST_MAYBE;
        dropped_slack++;
      end
    recent.delete();
  endfunction

  // forget the packet in progress, as a reset on either side cuts it
  function automatic void abandon();
    if (current_frame != null && $test$plusargs("trace"))
      note($sformatf("DUT model abandons %s after %0d beats", current_frame.describe(), beat_index));
    if (current_frame != null && current_control == null) begin
      responses[current_lane].push_front(current_frame);
      backlog++;
    end
    current_frame = null;
    current_control = null;
    beats.delete();
    holding = 0;
    egress_in_packet = 0;
    egress_words.delete();
    foreach (status_waits[i]) status_waits[i].maybe = 1;
  endfunction

  // the core reset voids every tag
  function automatic void forget_tags();
    for (int lane = 0; lane < 8; lane++) begin
      backlog -= responses[lane].size();
      responses[lane].delete();
      sent_blocks[lane] = 0;
      reported_occupancy[lane] = 0;
      occupancy_snapshot[lane] = 0;
    end
    if (current_control == null) current_frame = null;
  endfunction

  // queue responses to a command from a host
  function automatic void respond(tb_frame command);
    int tag = command.tag();
    int count = dut_knob.responses_per_command;
    if (!dut_knob.respond) return;
    if (backlog >= dut_knob.backlog_limit) count = 0;
    else if (backlog < dut_knob.backlog_limit / 2) count = count + 1;
    for (int i = 0; i < count; i++) begin
      int payload = MAX_PAYLOAD;
      tb_frame frame;
      if (dut_knob.short_responses && ($urandom % 3) != 0) payload = $urandom % (MAX_PAYLOAD + 1);
      frame = make_frame(random_frame_type(), tag, tag_initiator[tag], tag_lane[tag], payload);
      responses[tag_lane[tag]].push_back(frame);
      backlog++;
    end
  endfunction

  // choose the next packet to offer
  function automatic void next_packet();
    current_control = null;
    current_frame = null;
    current_is_status = 0;
    if (control_queue.size() > 0) begin
      current_control = control_queue.pop_front();
      current_frame = current_control.frame;
      current_is_status = current_control.status_read;
      beats = current_control.beats;
      if (current_frame != null) begin
        frame_beats(current_frame);
        current_lane = (tag_lane[current_frame.tag()] >= 0) ? tag_lane[current_frame.tag()] : 0;
      end
      return;
    end
    if (dut_knob.status_interval > 0 && beats_since_status >= dut_knob.status_interval) begin
      current_control = new();
      current_control.beats.push_back({64'h0, 32'h0, 16'h0, 8'h08, 8'hC1});
      current_control.status_read = 1;
      current_control.address = 8'h08;
      current_is_status = 1;
      beats = current_control.beats;
      return;
    end
    if (dut_knob.hold_frames) return;
    for (int i = 0; i < 8; i++) begin
      int lane = (next_lane + i) % 8;
      if (responses[lane].size() > 0) begin
        int blocks = frame_blocks(responses[lane][0]);
        int total = 0;
        for (int other = 0; other < 8; other++) total += occupancy_estimate(other);
        if (!dut_knob.holdback ||
            (occupancy_estimate(lane) + blocks <= dut_knob.tx_cap && total + blocks <= 64)) begin
          current_frame = responses[lane].pop_front();
          current_lane = lane;
          backlog--;
          next_lane = (lane + 1) % 8;
          frame_beats(current_frame);
          return;
        end
      end
    end
  endfunction

  // an ingress packet has been taken whole
  function automatic void packet_sent();
    bit lost = core_reset_window;
    if (current_is_status) begin
      status_wait_t wait_entry;
      wait_entry.address = current_control.address;
      wait_entry.value = current_control.expect_value;
      wait_entry.mask = current_control.expect_mask;
      wait_entry.time_sent = $realtime;
      wait_entry.maybe = lost;
      status_waits.push_back(wait_entry);
      for (int lane = 0; lane < 8; lane++) wait_entry.snapshot[lane] = sent_blocks[lane];
      status_waits[status_waits.size() - 1] = wait_entry;
      beats_since_status = 0;
    end else if (current_frame != null) begin
      if (current_control != null && current_control.expect_drop) begin
        dropped_expected++;
      end else begin
        if ($test$plusargs("trace")) note($sformatf("DUT model has sent %s", current_frame.describe()));
        last_ingress_frame_time = $realtime;
        ingress_expect(current_frame);
        if (lost) current_frame.status = ST_MAYBE;
        sent_blocks[current_lane] += frame_blocks(current_frame);
        recent.push_back('{frame: current_frame, last_beat: ingress_beats});
        if (recent.size() > FIFO_BEATS) void'(recent.pop_front());
      end
    end else if (current_control != null && current_control.expect_drop) begin
      dropped_expected++;
    end
    current_frame = null;
    current_control = null;
  endfunction

  function automatic void status_reply(logic [127:0] beat);
    logic [63:0] word = beat[63:0];
    int address = word[15:8];
    status_replies++;
    if (word[31:16] !== 16'h0) fail($sformatf("status reply word 0 %h has bits set in [31:16]", word));
    while (status_waits.size() > 0 && status_waits[0].maybe && status_waits[0].address != address)
      void'(status_waits.pop_front());
    if (status_waits.size() == 0) begin
      if (!recently_disturbed()) fail($sformatf("status reply for address %h with no request", address));
      return;
    end
    if (status_waits[0].address != address) begin
      fail($sformatf("status reply for address %h, the request was for %h", address, status_waits[0].address));
    end else if (!status_waits[0].maybe && ((word[63:32] ^ status_waits[0].value) & status_waits[0].mask) != 0) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, word[63:32], status_waits[0].value,
                     status_waits[0].mask));
    end
    reply_value[address] = word[63:32];
    reply_occupancy = beat[127:64];
    for (int lane = 0; lane < 8; lane++) begin
      int held = beat[64 + 8 * lane +: 8];
      if (held > dut_knob.tx_cap)
        fail($sformatf("lane %0d holds %0d transmit blocks over its cap of %0d", lane, held, dut_knob.tx_cap));
      if (!status_waits[0].maybe) begin
        reported_occupancy[lane] = held;
        occupancy_snapshot[lane] = status_waits[0].snapshot[lane];
      end
    end
    void'(status_waits.pop_front());
  endfunction

  function automatic void egress_beat(logic [127:0] beat);
    logic [63:0] word = beat[63:0];
    egress_beats++;
    if (!egress_in_packet) begin
      if (word[7:0] == 8'hC1) begin
        status_reply(beat);
        return;
      end
      if (word[7:0] == 8'h00 || word[7:0] >= 8'hC0) begin
        fail($sformatf("egress packet of type %h", word[7:0]));
        return;
      end
      if (word[39:32] > MAX_PAYLOAD) begin
        fail($sformatf("egress frame with length %0d", word[39:32]));
        return;
      end
      egress_in_packet = 1;
      egress_total_words = 3 + word[39:32];
      egress_total_beats = (egress_total_words + 1) / 2;
      egress_beat_count = 0;
      egress_lane = word[26:24];
      egress_words.delete();
    end
    egress_beat_count++;
    egress_words.push_back(beat[63:0]);
    if (egress_words.size() < egress_total_words) egress_words.push_back(beat[127:64]);
    else if (beat[127:64] !== 64'h0) fail($sformatf("unused half of a last egress beat is %h", beat[127:64]));
    if (egress_beat_count == ((egress_total_beats > 12) ? egress_total_beats - 12 : 1)) egress_release(egress_lane);
    if (egress_beat_count == egress_total_beats) begin
      tb_frame frame = new();
      int tag;
      frame.words = egress_words;
      tag = frame.tag();
      egress_in_packet = 0;
      egress_frame_words += egress_total_words;
      egress_received(egress_lane, frame);
      tag_initiator[tag] = frame.words[0][23:16];
      tag_lane[tag] = egress_lane;
      respond(frame);
    end
  endfunction

  always @(posedge dut_clk) begin
    bit moved_in;
    bit moved_out;
    bit reset_active;
    moved_in = dut_in_valid && dut_in_ready;
    moved_out = dut_out_valid && dut_out_ready;
    core_reset_window = edges_after_core_reset < 2;
    reset_active = !core_rst_n || !dut_rst_n || edges_after_core_reset < 3;

    // port rules
    if (armed) begin
      if ($isunknown({dut_in_ready, dut_out_valid}))
        fail("dut_in_ready or dut_out_valid is unknown");
      if ((!dut_rst_n || (!core_rst_n && edges_after_core_reset >= 2)) && (dut_in_ready || dut_out_valid))
        fail($sformatf("DUT port open in reset: dut_in_ready %b dut_out_valid %b", dut_in_ready, dut_out_valid));
      if (prev_out_valid && !prev_out_ready && !reset_active && !prev_reset &&
          (!dut_out_valid || dut_out_data !== prev_out_data))
        fail("dut_out_valid or dut_out_data changed before the beat moved");
      if (dut_out_valid && $isunknown(dut_out_data)) fail("dut_out_data unknown while valid");
    end
    prev_out_valid = dut_out_valid;
    prev_out_ready = dut_out_ready;
    prev_out_data = dut_out_data;
    prev_reset = reset_active;

    if (!dut_rst_n) begin
      abandon();
      dut_in_valid <= 1'b0;
      dut_out_ready <= 1'b0;
    end else begin
      if (armed && moved_out && !core_reset_window) egress_beat(dut_out_data);

      if (armed && moved_in) begin
        ingress_beats++;
        void'(beats.pop_front());
        beat_index++;
        if (beats.size() == 0) packet_sent();
        holding = 0;
      end
      beats_since_status++;

      // late status replies
      if (status_waits.size() > 0 && !status_waits[0].maybe &&
          $realtime - status_waits[0].time_sent > 1500.0 * 100.0 / (dut_knob.ready_percent + 1))
        begin
          fail($sformatf("no status reply for address %h", status_waits[0].address));
          void'(status_waits.pop_front());
        end

      // offer the next beat, held until it moves
      if (!holding && armed) begin
        if (beats.size() == 0) begin
          next_packet();
          beat_index = 0;
        end
        if (beats.size() > 0 &&
            !(beat_index > 0 && dut_knob.gap_percent > 0 && ($urandom % 100) < dut_knob.gap_percent))
          holding = 1;
      end
      dut_in_valid <= holding;
      dut_in_data <= (holding && beats.size() > 0) ? beats[0] : {4{$urandom}};
      dut_out_ready <= (dut_knob.ready_percent >= 100) || (($urandom % 100) < dut_knob.ready_percent);
    end
    if (edges_after_core_reset < 99) edges_after_core_reset++;
  end

  // drop every packet, response and pending reply, for the next test of a run
  function automatic void restart();
    beats.delete();
    current_control = null;
    current_frame = null;
    current_lane = 0;
    current_is_status = 0;
    holding = 0;
    beat_index = 0;
    for (int lane = 0; lane < 8; lane++) begin
      responses[lane].delete();
      sent_blocks[lane] = 0;
      reported_occupancy[lane] = 0;
      occupancy_snapshot[lane] = 0;
    end
    next_lane = 0;
    backlog = 0;
    beats_since_status = 0;
    status_waits.delete();
    egress_words.delete();
    egress_total_words = 0;
    egress_total_beats = 0;
    egress_beat_count = 0;
    egress_lane = 0;
    egress_in_packet = 0;
    recent.delete();
  endfunction

  initial begin
    dut_in_valid = 1'b0;
    dut_in_data = '0;
    dut_out_ready = 1'b0;
  end

endmodule
