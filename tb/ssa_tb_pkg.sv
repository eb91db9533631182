// Bench frames, scoreboard and model settings

`timescale 1ns / 1ps

package ssa_tb_pkg;

  // run result
  int error_count;
  int error_limit = 6;

  function automatic void fail(string message);
    if (error_count >= error_limit) return;
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns: %s", $realtime, message);
  endfunction

  // PHY control values and primitive codes
  localparam logic [7:0] CTRL_DATA = 8'h00;
  localparam logic [7:0] CTRL_PRIMITIVE = 8'h01;
  localparam logic [7:0] P_IDLE = 8'h00;
  localparam logic [7:0] P_ALIGN = 8'h01;
  localparam logic [7:0] P_SOF = 8'h02;
  localparam logic [7:0] P_EOF = 8'h03;
  localparam logic [7:0] P_RRDY = 8'h04;
  localparam logic [7:0] P_ACK = 8'h05;
  localparam logic [7:0] P_NAK = 8'h06;
  localparam logic [7:0] P_OPEN = 8'h08;
  localparam logic [7:0] P_OPEN_ACCEPT = 8'h09;
  localparam logic [7:0] P_OPEN_REJECT = 8'h0A;
  localparam logic [7:0] P_DONE = 8'h0B;
  localparam logic [7:0] P_CLOSE = 8'h0C;

  localparam int MAX_PAYLOAD = 128;

  // answers to a frame
  localparam int NO_ANSWER = 0;
  localparam int ANSWER_ACK = 1;
  localparam int ANSWER_NAK = 2;

  // outputs are judged only once the first reset has acted
  bit armed;

  // frame state in a scoreboard queue
  localparam int ST_PENDING = 0;
  localparam int ST_MUST = 1;
  localparam int ST_MAYBE = 2;
  localparam int ST_FORBIDDEN = 3;

  class tb_frame;
    logic [63:0] words[$];
    int serial;
    int status;
    bit good = 1;
    bit cut;
    int flaw;
    int flaw_word;
    logic [7:0] flaw_ctrl;
    bit delivered;
    bit released;
    int lane;
    real sof_time;
    real ack_time = -1.0e9;
    bit may_overrun;
    bit overrun_cut;
    bit naked;
    tb_frame source;

    function int tag();
      return int'(words[0][15:8]);
    endfunction

    function bit same(tb_frame other);
      if (other.words.size() != words.size()) return 0;
      foreach (words[i]) if (words[i] !== other.words[i]) return 0;
      return 1;
    endfunction

    // a frame that the lane ended early may be delivered as a bad frame with any first part of its words
    function bit prefix_of(tb_frame other);
      if (other.words.size() > words.size()) return 0;
      foreach (other.words[i]) if (words[i] !== other.words[i]) return 0;
      return 1;
    endfunction

    // A frame that the full receive FIFO cut leaves as a first part whose last word, marked bad, has undefined
    // data.
    function bit overrun_part(tb_frame other);
      if (other.words.size() < 2 || other.words.size() > words.size()) return 0;
      for (int i = 0; i < other.words.size() - 1; i++) if (words[i] !== other.words[i]) return 0;
      return 1;
    endfunction

    // a received frame carries its sender's serial in H1
    function string describe();
      return $sformatf("serial %0d tag %0d, %0d words, H0 %h", words.size() > 1 ? int'(words[1][63:32]) : serial,
                       words.size() > 0 ? tag() : -1, words.size(), words.size() > 0 ? words[0] : 64'h0);
    endfunction

    function string difference(tb_frame other);
      if (other.words.size() != words.size())
        return $sformatf("%0d words against %0d", words.size(), other.words.size());
      foreach (words[i])
        if (words[i] !== other.words[i]) return $sformatf("word %0d is %h, expected %h", i, words[i], other.words[i]);
      return "no difference";
    endfunction
  endclass

  int frame_serial;

  // build a frame of 3 header words and the given payload
  function automatic tb_frame make_frame(int frame_type, int tag, int initiator_field, int lane_field,
                                         int payload);
    tb_frame frame = new();
    logic [63:0] word;
    frame_serial++;
    frame.serial = frame_serial;
    word = {$urandom, $urandom};
    word[7:0] = 8'(frame_type);
    word[15:8] = 8'(tag);
    word[23:16] = 8'(initiator_field);
    word[26:24] = 3'(lane_field);
    word[39:32] = 8'(payload);
    frame.words.push_back(word);
    frame.words.push_back({32'(frame_serial), $urandom});
    frame.words.push_back({$urandom, $urandom});
    for (int i = 0; i < payload; i++) frame.words.push_back({$urandom, $urandom});
    return frame;
  endfunction

  function automatic int random_frame_type();
    return 1 + ($urandom % 8'hBF);
  endfunction

  // host settings, one a lane
  typedef struct {
    bit active;
    int initiator;
    int tag_base;
    int tag_count;
    int frame_limit;
    bit short_frames;
    int rrdy_window;
    int nak_count;
    bit hold_answers;
    int reject_opens;
    bit collide_next;
    int collide_initiator;
    bit request_done;
    bit stay_closed;
    bit no_rrdy_after_done;
    int bad_frame_every;
    int idle_percent;
    int credit_bound;
    bit check_in_flight;
    bit link_hold;
    real deaf_until;
    real quiet_until;
    bit ignore_opens;
    bit no_close;
    bit timeout_expected;
    real connection_limit_ns;
    real frame_gap_ns;
    int coding_error_every;
    real reopen_gap_ns;
    int tiny_frame_percent;
    int flaw_offset;
    bit probe_open;
    bit probe_taken;
    bit probe_tx_reset;
    bit open_while_connected;
    bit race_armed;
    int race_words_left;
    int race_frames;
    bit fifo_overrun;
    bit resend_naked;
  } host_knob_t;

  typedef struct {
    int state;
    int connection_initiator;
    int connections;
    int frames_sent;
    int frames_acked;
    int frames_naked;
    int bad_frames_sent;
    int frames_received;
    int frames_answered;
    longint data_words_sent;
    longint data_words_received;
    int lane_credit;
    int host_credit;
    int dones_from_lane;
    int closes_completed;
    int opens_from_lane;
    int last_open_initiator;
    real last_open_time;
    real last_sof_time;
    real last_rrdy_sent_time;
    real last_done_time;
    bit done_sent;
    bit done_received;
    int crc_errors_sent;
    real last_reject_time;
    real last_eof_sent_time;
    int frames_made;
    int frames_queued;
    bit lane_opened;
    int open_resends;
    real last_progress_time;
    real progress_before_done;
    int void_frames;
    real last_lane_rrdy_time;
    real last_accept_time;
    real done_sent_time;
    int opens_ignored;
    real last_lane_align_time;
    int flawed_frames;
    int probe_opens;
    int probe_answers;
    int stray_rejects;
    int races_started;
    int rejects_received;
  } host_status_t;

  localparam int HOST_IDLE = 0;
  localparam int HOST_OPENING = 1;
  localparam int HOST_CONNECTED = 2;

  host_knob_t host_knob[8];
  int link_reset_count[8];
  bit lane_enabled[8] = '{default: 1};
  real enable_change_time[8];
  real last_ingress_frame_time;
  host_status_t host_status[8];

  function automatic void host_defaults(int lane, bit active);
    host_knob[lane] = '{default: 0};
    host_knob[lane].active = active;
    host_knob[lane].initiator = 8'h40 + lane;
    host_knob[lane].tag_base = 32 * lane;
    host_knob[lane].tag_count = 32;
    host_knob[lane].frame_limit = -1;
    host_knob[lane].rrdy_window = 4;
    host_knob[lane].reopen_gap_ns = 300.0;
  endfunction

  // DUT stream settings
  typedef struct {
    bit respond;
    int responses_per_command;
    int backlog_limit;
    bit short_responses;
    int gap_percent;
    int ready_percent;
    int status_interval;
    bit holdback;
    int tx_cap;
    bit hold_frames;
    bit check_dropped;
  } dut_knob_t;

  dut_knob_t dut_knob;

  function automatic void dut_defaults();
    dut_knob = '{default: 0};
    dut_knob.respond = 1;
    dut_knob.responses_per_command = 1;
    dut_knob.backlog_limit = 48;
    dut_knob.ready_percent = 100;
    dut_knob.status_interval = 64;
    dut_knob.holdback = 1;
    dut_knob.tx_cap = 20;
  endfunction

  // packets that a test asks the DUT model to send ahead of its own
  class tb_packet;
    logic [127:0] beats[$];
    tb_frame frame;
    bit status_read;
    bit expect_drop;
    int address;
    logic [31:0] expect_value = '0;
    logic [31:0] expect_mask = '0;
  endclass

  tb_packet control_queue[$];
  int dropped_expected;
  int dropped_slack;

  function automatic void send_config(int address, logic [31:0] value);
    tb_packet packet = new();
    packet.beats.push_back({64'h0, value, 16'h0, 8'(address), 8'hC0});
    packet.address = address;
    control_queue.push_back(packet);
  endfunction

  function automatic void send_status(int address, logic [31:0] value, logic [31:0] mask);
    tb_packet packet = new();
    packet.beats.push_back({64'h0, 32'h0, 16'h0, 8'(address), 8'hC1});
    packet.status_read = 1;
    packet.address = address;
    packet.expect_value = value;
    packet.expect_mask = mask;
    control_queue.push_back(packet);
  endfunction

  // status replies seen by the DUT model
  int status_replies;
  logic [31:0] reply_value[256];
  logic [63:0] reply_occupancy;

  // reset history, for replays and cut frames that a reset may cause
  int disturb_epoch;
  real disturb_time = -1.0e9;
  real disturb_window_ns = 4000.0;
  real reset_release_time = -1.0e9;
  real tx_reset_time = -1.0e9;
  real link_reset_release_time = -1.0e9;
  int resets_active;

  function automatic void disturbed();
    disturb_epoch++;
    disturb_time = $realtime;
    resets_active++;
  endfunction

  function automatic void reset_released();
    if (resets_active > 0) resets_active--;
    reset_release_time = $realtime;
  endfunction

  function automatic bit recently_disturbed();
    return ($realtime - disturb_time) < disturb_window_ns;
  endfunction

  // a frame whose SOF left before a reset ended, plus the words lost after it, was in flight around it
  localparam real LOST_WINDOW_NS = 16 * 3.3333 + 40.0;

  function automatic bit in_flight_at_reset(real sof_time);
    return resets_active > 0 || (disturb_time > sof_time - 1000.0 && sof_time <= reset_release_time + LOST_WINDOW_NS);
  endfunction

  // words that a host sends this soon after a reset of its lane's receive path may be lost
  real link_release_time[8] = '{default: -1.0e9};

  function automatic bit link_words_lost(int lane);
    return $realtime < link_release_time[lane] + LOST_WINDOW_NS;
  endfunction

  // counters for the rate figures
  longint egress_beats;
  longint ingress_beats;
  longint egress_frame_words;
  longint ingress_lane_words[8];

  // scoreboard: host frames to the DUT (or the lane's receive FIFO), in lane order
  bit egress_rewrites_header = 1;
  bit bad_frames_delivered = 0;
  tb_frame egress_expected[8][$];

  function automatic tb_frame egress_expect(int lane, tb_frame sent, int connection_initiator);
    tb_frame expected = new();
    expected.words = sent.words;
    if (egress_rewrites_header) begin
      expected.words[0][23:16] = 8'(connection_initiator);
      expected.words[0][26:24] = 3'(lane);
    end
    expected.serial = sent.serial;
    expected.sof_time = sent.sof_time;
    expected.good = sent.good;
    expected.cut = sent.cut;
    expected.may_overrun = host_knob[lane].fifo_overrun;
    expected.source = sent;
    expected.lane = lane;
    expected.status = (sent.good || bad_frames_delivered) ? ST_PENDING : ST_FORBIDDEN;
    if (sent.cut) expected.status = bad_frames_delivered ? ST_MAYBE : ST_FORBIDDEN;
    egress_expected[lane].push_back(expected);
    return expected;
  endfunction

  // A tx or core reset may lose a host frame that the lane ACKs but the top never takes. That covers a frame
  // started on credit that the reset voided, just after the reset.
  function automatic bit ack_may_be_lost(real sof_time);
    return sof_time <= link_reset_release_time + LOST_WINDOW_NS && sof_time > link_reset_release_time - 2000.0;
  endfunction

  function automatic void egress_answered(tb_frame expected, bit acked);
    if (acked && expected.overrun_cut)
      fail($sformatf("lane %0d frame %s was cut by the full receive FIFO and then ACKed", expected.lane,
                     expected.describe()));
    if (acked) expected.ack_time = $realtime;
    if (acked && expected.good && ack_may_be_lost(expected.sof_time)) begin
      expected.status = ST_MAYBE;
    end else if (acked && expected.good) begin
      if (expected.status == ST_PENDING || expected.status == ST_MAYBE) expected.status = ST_MUST;
    end else if (!acked) begin
      if (expected.delivered && !bad_frames_delivered)
        fail($sformatf("lane %0d frame %s was delivered and then NAKed", expected.lane, expected.describe()));
      if (!bad_frames_delivered) expected.status = ST_FORBIDDEN;
    end
  endfunction

  // A good frame NAKed while the core side lets the receive FIFO fill may be missing, or may have left as a
  // first part ending with a last word marked bad, but never whole.
  function automatic void egress_overrun_naked(tb_frame expected);
    expected.naked = 1;
    if (expected.delivered && !expected.overrun_cut)
      fail($sformatf("lane %0d frame %s left the lane whole and was then NAKed", expected.lane, expected.describe()));
    if (expected.status != ST_FORBIDDEN) expected.status = bad_frames_delivered ? ST_MAYBE : ST_FORBIDDEN;
  endfunction

  function automatic void egress_void(tb_frame expected);
    if (expected.status == ST_PENDING) expected.status = ST_MAYBE;
  endfunction

  // A tx or core reset loses host frames that the lane has ACKed but the top has not taken yet. The top takes a
  // frame's last word within a few core cycles of the ACK, so frames ACKed this long before the reset are safe.
  real acked_untaken_ns = 200.0;

  function automatic void egress_untaken_void(int lane, bit all_undelivered);
    foreach (egress_expected[lane][i])
      if (egress_expected[lane][i].status == ST_MUST && !egress_expected[lane][i].delivered &&
          (all_undelivered || egress_expected[lane][i].ack_time > $realtime - acked_untaken_ns))
        egress_expected[lane][i].status = ST_MAYBE;
  endfunction

  function automatic void egress_received(int lane, tb_frame received);
    int index = -1;
    foreach (egress_expected[lane][i]) begin
      if (egress_expected[lane][i].same(received) && egress_expected[lane][i].good == received.good) begin
        index = i;
        break;
      end
      if (egress_expected[lane][i].cut && !received.good && egress_expected[lane][i].prefix_of(received)) begin
        index = i;
        break;
      end
      if (egress_expected[lane][i].may_overrun && !received.good &&
          egress_expected[lane][i].overrun_part(received)) begin
        egress_expected[lane][i].overrun_cut = 1;
        index = i;
        break;
      end
    end
    if (index < 0 && !received.good && recently_disturbed()) return;
    if (index < 0) begin
      fail($sformatf("%s frame from lane %0d matches no frame the host sent: %s (%0d expected queued)",
                     received.good ? "good" : "bad", lane, received.describe(), egress_expected[lane].size()));
      return;
    end
    for (int i = 0; i < index; i++) begin
      tb_frame skipped = egress_expected[lane][i];
      if (skipped.status == ST_MUST || skipped.status == ST_PENDING)
        fail($sformatf("lane %0d frame %s (%s) was lost or overtaken by %s", lane, skipped.describe(),
                       skipped.status == ST_MUST ? $sformatf("ACKed at %0.1f ns", skipped.ack_time) : "unanswered",
                       received.describe()));
    end
    if (egress_expected[lane][index].status == ST_FORBIDDEN && !bad_frames_delivered)
      fail($sformatf("lane %0d bad frame %s was delivered", lane, received.describe()));
    if (egress_expected[lane][index].naked && !egress_expected[lane][index].overrun_cut)
      fail($sformatf("lane %0d frame %s left the lane whole after its NAK", lane, received.describe()));
    egress_expected[lane][index].delivered = 1;
    for (int i = 0; i <= index; i++) void'(egress_expected[lane].pop_front());
  endfunction

  // frames held in staging, for the credit bound
  function automatic int egress_in_flight(int lane);
    int count = 0;
    foreach (egress_expected[lane][i])
      if ((egress_expected[lane][i].status == ST_PENDING || egress_expected[lane][i].status == ST_MUST) &&
          !egress_expected[lane][i].released)
        count++;
    return count;
  endfunction

  function automatic void egress_release(int lane);
    foreach (egress_expected[lane][i])
      if ((egress_expected[lane][i].status == ST_PENDING || egress_expected[lane][i].status == ST_MUST) &&
          !egress_expected[lane][i].released) begin
        egress_expected[lane][i].released = 1;
        return;
      end
  endfunction

  // frames that a DUT reset may have cut at the head of each lane
  function automatic void egress_heads_void();
    for (int lane = 0; lane < 8; lane++) begin
      int marked = 0;
      foreach (egress_expected[lane][i])
        if (marked < 2 && (egress_expected[lane][i].status == ST_MUST || egress_expected[lane][i].status == ST_PENDING)) begin
          egress_expected[lane][i].status = ST_MAYBE;
          marked++;
        end
    end
  endfunction

  // scoreboard: DUT frames to the hosts, in tag order
  tb_frame ingress_expected[256][$];
  tb_frame last_acked[256];
  int last_acked_epoch[256];
  int tag_initiator[256];
  int tag_lane[256];

  function automatic void tags_forget();
    for (int t = 0; t < 256; t++) begin
      tag_initiator[t] = -1;
      tag_lane[t] = -1;
    end
  endfunction

  function automatic void ingress_expect(tb_frame frame);
    frame.status = ST_MUST;
    ingress_expected[frame.tag()].push_back(frame);
  endfunction

  // returns the expected frame, or null for a tolerated replay
  function automatic tb_frame ingress_received(int lane, int connection_initiator, tb_frame received);
    int tag = received.tag();
    int index = -1;
    if (tag_initiator[tag] >= 0 && tag_initiator[tag] != connection_initiator)
      fail($sformatf("lane %0d sent tag %0d over a connection to initiator %0h, the tag's is %0h", lane, tag,
                     connection_initiator, tag_initiator[tag]));
    foreach (ingress_expected[tag][i]) begin
      if (ingress_expected[tag][i].same(received)) begin
        index = i;
        break;
      end
    end
    if (index >= 0) begin
      for (int i = 0; i < index; i++)
        if (ingress_expected[tag][i].status == ST_MUST)
          fail($sformatf("lane %0d: tag %0d frame %s overtook %s", lane, tag, received.describe(),
                         ingress_expected[tag][i].describe()));
      for (int i = 0; i < index; i++) void'(ingress_expected[tag].pop_front());
      return ingress_expected[tag][0];
    end
    if (last_acked[tag] != null && last_acked[tag].same(received) && last_acked_epoch[tag] != disturb_epoch)
      return null;
    fail($sformatf("lane %0d sent a frame that the DUT did not send or that was already answered: %s", lane,
                   received.describe()));
    return null;
  endfunction

  // A frame that a DUT reset cut after its header went to a lane leaves as a void frame: its words up to the
  // cut and the inverse of their CRC, once.
  tb_frame void_candidates[$];

  function automatic bit void_frame_expected(tb_frame received);
    foreach (void_candidates[i]) begin
      tb_frame cut = void_candidates[i];
      bit prefix = received.words.size() >= 3 && received.words.size() <= cut.words.size();
      for (int w = 1; prefix && w < received.words.size(); w++) prefix = received.words[w] === cut.words[w];
      if (prefix && received.words[0][15:0] === cut.words[0][15:0] && received.words[0][63:27] === cut.words[0][63:27]) begin
        void_candidates.delete(i);
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void ingress_acked(tb_frame frame);
    int tag = frame.tag();
    if (ingress_expected[tag].size() > 0 && ingress_expected[tag][0] == frame) void'(ingress_expected[tag].pop_front());
    last_acked[tag] = frame;
    last_acked_epoch[tag] = disturb_epoch;
    frame.delivered = 1;
  endfunction

  // a core reset voids everything in staging
  function automatic void core_reset_seen();
    for (int lane = 0; lane < 8; lane++)
      foreach (egress_expected[lane][i])
        if (egress_expected[lane][i].status != ST_FORBIDDEN) egress_expected[lane][i].status = ST_MAYBE;
    for (int tag = 0; tag < 256; tag++)
      foreach (ingress_expected[tag][i]) ingress_expected[tag][i].status = ST_MAYBE;
    tags_forget();
  endfunction

  function automatic int ingress_outstanding();
    int count = 0;
    for (int tag = 0; tag < 256; tag++)
      foreach (ingress_expected[tag][i]) if (ingress_expected[tag][i].status == ST_MUST) count++;
    return count;
  endfunction

  function automatic string ingress_outstanding_list();
    string text = "";
    int shown = 0;
    for (int tag = 0; tag < 256; tag++)
      foreach (ingress_expected[tag][i])
        if (ingress_expected[tag][i].status == ST_MUST && shown < 4) begin
          text = {text, $sformatf(" [%s, initiator %0h]", ingress_expected[tag][i].describe(), tag_initiator[tag])};
          shown++;
        end
    return text;
  endfunction

  function automatic int egress_outstanding();
    int count = 0;
    for (int lane = 0; lane < 8; lane++)
      foreach (egress_expected[lane][i])
        if (egress_expected[lane][i].status == ST_MUST || egress_expected[lane][i].status == ST_PENDING) count++;
    return count;
  endfunction

  // Clear the scoreboards, settings and reset history for the next test of a run. The error count runs on, and
  // so do frame serials, so that a frame left over from the last test matches nothing in the next.
  function automatic void bench_clear();
    armed = 0;
    for (int lane = 0; lane < 8; lane++) begin
      host_defaults(lane, 0);
      host_status[lane] = '{default: 0};
      link_reset_count[lane] = 0;
      lane_enabled[lane] = 1;
      enable_change_time[lane] = 0.0;
      link_release_time[lane] = -1.0e9;
      ingress_lane_words[lane] = 0;
      egress_expected[lane].delete();
    end
    last_ingress_frame_time = 0.0;
    dut_defaults();
    control_queue.delete();
    dropped_expected = 0;
    dropped_slack = 0;
    status_replies = 0;
    reply_value = '{default: 'x};
    reply_occupancy = 'x;
    disturb_epoch = 0;
    disturb_time = -1.0e9;
    reset_release_time = -1.0e9;
    tx_reset_time = -1.0e9;
    link_reset_release_time = -1.0e9;
    resets_active = 0;
    egress_beats = 0;
    ingress_beats = 0;
    egress_frame_words = 0;
    egress_rewrites_header = 1;
    bad_frames_delivered = 0;
    for (int tag = 0; tag < 256; tag++) begin
      ingress_expected[tag].delete();
      last_acked[tag] = null;
      last_acked_epoch[tag] = 0;
    end
    tags_forget();
    void_candidates.delete();
  endfunction

  // every frame that must arrive has arrived
  function automatic void final_check();
    for (int lane = 0; lane < 8; lane++)
      foreach (egress_expected[lane][i])
        if (egress_expected[lane][i].status == ST_MUST || egress_expected[lane][i].status == ST_PENDING)
          fail($sformatf("lane %0d frame %s never arrived", lane, egress_expected[lane][i].describe()));
    for (int tag = 0; tag < 256; tag++)
      foreach (ingress_expected[tag][i])
        if (ingress_expected[tag][i].status == ST_MUST)
          fail($sformatf("tag %0d frame %s never reached a host", tag, ingress_expected[tag][i].describe()));
  endfunction

endpackage
