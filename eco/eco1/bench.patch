--- a/tb/ssa_lane_tb.sv
+++ b/tb/ssa_lane_tb.sv
@@ -615,13 +615,73 @@
     finish_run(1);
   endtask
 
-  // Fault run, outside the sign-off set: the agent grants credit as usual but stops popping the receive FIFO
-  // for longer than its depth, so the lane must drop words of a frame on credit and the credit monitor fires.
+  // Find the first frame cut by the full FIFO from the given serial on, and return the serial of the first frame
+  // after it that left whole and has its answer, or -1 while there is none.
+  function automatic int whole_after_cut(int first);
+    int serial = first;
+    while (serial <= credit_monitor.serial && !credit_monitor.history[serial].overrun_cut) serial++;
+    if (serial > credit_monitor.serial) return -1;
+    serial++;
+    while (serial <= credit_monitor.serial && credit_monitor.history[serial].passed) serial++;
+    if (serial > credit_monitor.serial || !credit_monitor.history[serial].whole_good ||
+        credit_monitor.history[serial].answer == NO_ANSWER)
+      return -1;
+    return serial;
+  endfunction
+
+  // Stall the agent from some time after a SOF for longer than the FIFO lasts. The cut frame must end with a last
+  // word marked bad and be answered NAK, every frame that arrives while that word waits must be dropped whole and
+  // answered NAK, and the next frame must arrive whole, good and ACKed.
+  task automatic overrun_round(string name, real offset, real length, int dropped);
+    int first;
+    int cut;
+    int whole;
+    note($sformatf("receive FIFO overrun, %s", name));
+    first = credit_monitor.serial;
+    while (credit_monitor.serial == first) @(posedge rx_clk);
+    first = credit_monitor.serial;
+    #(offset);
+    agent.stall = 1;
+    #(length);
+    agent.stall = 0;
+    `WAIT_FOR(whole_after_cut(first) >= 0, 4000.0, "a cut frame and a whole frame after it")
+    whole = whole_after_cut(first);
+    if (whole < 0) return;
+
+    // check the answers and the frames dropped whole
+    cut = first;
+    while (!credit_monitor.history[cut].overrun_cut) cut++;
+    note($sformatf("frame %0d cut by the full receive FIFO, %0d dropped whole, frame %0d whole", cut, whole - cut - 1,
+                   whole));
+    require(credit_monitor.history[cut].answer == ANSWER_NAK, $sformatf("frame %0d was cut but not answered NAK", cut));
+    for (int serial = cut + 1; serial < whole; serial++)
+      require(credit_monitor.history[serial].answer == ANSWER_NAK,
+              $sformatf("frame %0d was dropped but not answered NAK", serial));
+    require(dropped < 0 || whole - cut - 1 == dropped,
+            $sformatf("%0d frames dropped whole after the cut, expected %0d", whole - cut - 1, dropped));
+    require(credit_monitor.history[whole].answer == ANSWER_ACK,
+            $sformatf("frame %0d left whole but was not ACKed", whole));
+  endtask
+
+  // The agent grants credit as usual but stops popping the receive FIFO for longer than its depth lasts, so the
+  // full FIFO cuts frames on credit. Frames to the host keep events coming, each behind a short frame so that
+  // answers to the host wait little.
   task automatic run_credit_overrun();
     host_setup(1, 0);
-    agent.stall_period = 4000;
-    agent.stall_cycles = 4 * (ssa_pkg::WORD_FIFO_DEPTH + 40);
-    #4000.0;
+    host_knob[0].fifo_overrun = 1;
+    agent_payload_limit = 8;
+    agent_traffic = 1;
+    #1000.0;
+    overrun_round("stall in mid-frame", 50.0, 200.0, 0);
+    overrun_round("stall past the next SOF", 200.0, 350.0, 1);
+    overrun_round("stall from just before the EOF", 440.0, 200.0, -1);
+
+    // The host waits after each EOF, so that the stall ends with no frame on the way and the owed last word
+    // meets a waiting event.
+    host_knob[0].frame_gap_ns = 500.0;
+    overrun_round("stall past the EOF, host waiting", 200.0, 450.0, 0);
+    host_knob[0].frame_gap_ns = 0.0;
+    require(credit_monitor.frames_overrun_cut >= 4, "fewer than four frames cut by the full receive FIFO");
     finish_run(1);
   endtask
 
--- a/tb/ssa_tb_credit_monitor.sv
+++ b/tb/ssa_tb_credit_monitor.sv
@@ -39,6 +39,11 @@
     bit good;
     real end_time;
     longint end_edge;
+    bit may_overrun;
+    int answer;
+    bit overrun_cut;
+    bit passed;
+    bit whole_good;
   endclass
 
   // rx_clk edges seen, the receive path's own time
@@ -71,14 +76,31 @@
   int frames_voided = 0;
   int frames_delivered = 0;
   int frames_skipped = 0;
+  int frames_overrun_cut = 0;
+  int frames_overrun_dropped = 0;
   longint words_delivered = 0;
 
+  // every frame by serial, and those that the lane has not answered yet, oldest first
+  credit_frame history[int];
+  credit_frame unanswered[$];
+
   // A frame on credit must leave whole, unless a reset voided it. The lane may drop a frame sent without
   // credit, and the top drops a bad frame.
-  function automatic bit strict(credit_frame frame);
+  function automatic bit held_whole(credit_frame frame);
     return frame.on_credit && !frame.voided && !frame.cut && (!AT_TOP || frame.good);
   endfunction
 
+  // While the core side lets the receive FIFO fill, the lane may also drop or cut a frame on credit, which it
+  // must then answer NAK.
+  function automatic bit strict(credit_frame frame);
+    return held_whole(frame) && !(frame.may_overrun && frame.answer == ANSWER_NAK);
+  endfunction
+
+  // A frame whose answer is still to come may be passed while the FIFO can fill, and the answer is then checked.
+  function automatic bit answer_pending(credit_frame frame);
+    return frame.may_overrun && frame.answer == NO_ANSWER;
+  endfunction
+
   function automatic string describe(credit_frame frame);
     string text;
     text = $sformatf("lane %0d frame %0d (%0d words, ", LANE, frame.serial, frame.words.size());
@@ -114,6 +136,7 @@
   // Connections start with no credit, and a close voids what is left.
   function automatic void connection_start();
     if (!keep_credit) credit = 0;
+    unanswered.delete();
     close_sent = 0;
     close_received = 0;
   endfunction
@@ -128,6 +151,9 @@
     receiving.serial = serial;
     receiving.on_credit = credit > 0;
     receiving.voided = receive_held();
+    receiving.may_overrun = host_knob[LANE].fifo_overrun;
+    history[serial] = receiving;
+    unanswered.push_back(receiving);
     if (receiving.voided) frames_voided++;
     if (credit > 0) begin
       credit--;
@@ -191,11 +217,29 @@
     end
   end
 
+  // The lane answers frames in order. A frame that the full FIFO cut or dropped must be answered NAK, and one
+  // that left whole and good ACK.
+  function automatic void answer_seen(bit ack);
+    credit_frame frame;
+    if (unanswered.size() == 0) return;
+    frame = unanswered.pop_front();
+    frame.answer = ack ? ANSWER_ACK : ANSWER_NAK;
+    if (!frame.may_overrun) return;
+    if (ack && frame.overrun_cut)
+      fail($sformatf("credit: %s was cut by the full receive FIFO and answered ACK", describe(frame)));
+    if (ack && frame.passed)
+      fail($sformatf("credit: %s never left the lane and was answered ACK", describe(frame)));
+    if (!ack && frame.whole_good)
+      fail($sformatf("credit: %s left the lane whole and good and was answered NAK", describe(frame)));
+  endfunction
+
   // primitives from the lane
   always @(posedge tx_clk) begin
     if (armed && phy_tx_ctrl === CTRL_PRIMITIVE) begin
       case (phy_tx_data[7:0])
         P_RRDY: credit++;
+        P_ACK: answer_seen(1);
+        P_NAK: answer_seen(0);
         P_OPEN_ACCEPT: connection_start();
         P_CLOSE: begin
           close_sent = 1;
@@ -213,6 +257,7 @@
   // path moves only on rx_clk edges, so a frame that ended before the clock stopped is still inside.
   localparam int RECEIVE_PATH_EDGES = 60;
   function automatic void void_frames(longint ended_before_edge);
+    unanswered.delete();
     if (keep_credit) return;
     credit = 0;
     close_sent = 0;
@@ -269,7 +314,7 @@
       bit match = arrived[i].words.size() >= words.size();
       foreach (words[w]) if (match && !same_word(words[w], arrived[i].words[w], w)) match = 0;
       if (match) return i;
-      if (strict(arrived[i])) return -1;
+      if (strict(arrived[i]) && !answer_pending(arrived[i])) return -1;
     end
     return -1;
   endfunction
@@ -277,8 +322,12 @@
   // skip to a frame, and report strict frames passed
   function automatic void take_frame(int index);
     for (int i = 0; i < index; i++) begin
-      if (strict(arrived[0]))
+      if (held_whole(arrived[0]) && arrived[0].may_overrun && arrived[0].answer != ANSWER_ACK) begin
+        arrived[0].passed = 1;
+        frames_overrun_dropped++;
+      end else if (strict(arrived[0])) begin
         fail($sformatf("credit: %s never left the lane", describe(arrived[0])));
+      end
       frames_skipped++;
       void'(arrived.pop_front());
     end
@@ -289,10 +338,30 @@
   // host sent again, or the frame in progress has ended without its last word and the word starts another.
   logic [63:0] delivered[$];
 
+  // A frame that the full receive FIFO cut ends with a last word marked bad, whose data is undefined.
+  function automatic void overrun_cut_seen();
+    if (current.answer == ANSWER_ACK)
+      fail($sformatf("credit: %s was cut by the full receive FIFO and answered ACK", describe(current)));
+    current.overrun_cut = 1;
+    frames_overrun_cut++;
+    frames_delivered++;
+    words_delivered++;
+    current = null;
+    delivered.delete();
+  endfunction
+
   function automatic void deliver_word(logic [63:0] data, bit last, bit marked_good);
     logic [63:0] start[$];
     int index;
     bit placed = 0;
+
+    // Only the true last word of a frame that was bad on the link ends it whole.
+    if (current != null && current.may_overrun && last && !marked_good &&
+        !(current.ended && !current.good && position + 1 == current.words.size())) begin
+      overrun_cut_seen();
+      return;
+    end
+
     if (current != null && !(position < current.words.size() && same_word(data, current.words[position], position))) begin
       delivered.push_back(data);
       index = find_frame(delivered);
@@ -351,6 +420,11 @@
     if (last) begin
       if (strict(current) && (!current.ended || position != current.words.size()))
         fail($sformatf("credit: %s was cut short after %0d words", describe(current), position));
+      if (current.ended && position == current.words.size() && marked_good) begin
+        current.whole_good = 1;
+        if (current.may_overrun && current.answer == ANSWER_NAK)
+          fail($sformatf("credit: %s left the lane whole and good and was answered NAK", describe(current)));
+      end
       if (current.on_credit && current.cut && !current.voided && marked_good)
         fail($sformatf("credit: %s ended early on the link but was marked good", describe(current)));
       frames_delivered++;
@@ -362,7 +436,7 @@
   endfunction
 
   function automatic void deliver_event();
-    if (current != null && kept_whole(current))
+    if (current != null && (kept_whole(current) || current.may_overrun))
       fail($sformatf("credit: an event cut %s after %0d words", describe(current), position));
     if (current != null) frames_skipped++;
     current = null;
@@ -412,6 +486,11 @@
   final begin
     int missing = 0;
     foreach (arrived[i]) if (strict(arrived[i]) && arrived[i].ended && arrived[i].end_time < $realtime - 5000.0) missing++;
+    foreach (unanswered[i])
+      if (unanswered[i].may_overrun && unanswered[i].ended && unanswered[i].end_time < $realtime - 5000.0) begin
+        $error("credit: %s was never answered", describe(unanswered[i]));
+        break;
+      end
     if ($test$plusargs("credit_summary") || missing > 0)
       $display("credit: lane %0d, %0d frames on credit and %0d without, %0d voided by resets, %0d delivered, %0d skipped",
                LANE, frames_on_credit, frames_without_credit, frames_voided, frames_delivered, frames_skipped);
--- a/tb/ssa_tb_host_link.sv
+++ b/tb/ssa_tb_host_link.sv
@@ -36,6 +36,8 @@
   bit sending_counted;
   tb_frame sending;
   tb_frame unanswered[$];
+  tb_frame resend_queue[$];
+  tb_frame sending_expected;
   phy_word_t primitive_queue[$];
   int words_since_align;
   int frames_made;
@@ -90,7 +92,9 @@
     foreach (unanswered[i]) egress_void(unanswered[i]);
     unanswered.delete();
     if (sending != null) send_queue.push_front(sending);
+    if (sending_expected != null) egress_void(sending_expected);
     sending = null;
+    sending_expected = null;
     sending_bad_crc = 0;
     frame_on_wire.delete();
     sending_counted = 0;
@@ -249,7 +253,8 @@
     return host_knob[LANE].active && host_status[LANE].state == HOST_CONNECTED &&
            !host_status[LANE].done_sent && !done_queued && !host_status[LANE].done_received &&
            host_status[LANE].connection_initiator == host_knob[LANE].initiator &&
-           host_status[LANE].lane_credit > 0 && send_queue.size() > 0 && !host_knob[LANE].request_done &&
+           host_status[LANE].lane_credit > 0 && send_queue.size() + resend_queue.size() > 0 &&
+           !host_knob[LANE].request_done &&
            $realtime - host_status[LANE].last_eof_sent_time >= host_knob[LANE].frame_gap_ns &&
            (!host_knob[LANE].race_armed || race_frames > 0);
   endfunction
@@ -286,7 +291,8 @@
              (host_knob[LANE].frame_limit < 0 || frames_made < host_knob[LANE].frame_limit))
         send_queue.push_back(next_frame());
       host_status[LANE].frames_made = frames_made;
-      host_status[LANE].frames_queued = send_queue.size() + (sending != null) + unanswered.size();
+      host_status[LANE].frames_queued = send_queue.size() + resend_queue.size() + (sending != null) +
+                                        unanswered.size();
 
       // send OPEN again after 1 us without an answer, and give up after the third
       if (host_status[LANE].state == HOST_OPENING && $realtime - open_sent_time > 1000.0) begin
@@ -328,7 +334,8 @@
       end
 
       // open, answer DONE, close
-      if (host_status[LANE].state == HOST_IDLE && host_knob[LANE].active && send_queue.size() > 0 &&
+      if (host_status[LANE].state == HOST_IDLE && host_knob[LANE].active &&
+          send_queue.size() + resend_queue.size() > 0 &&
           !host_knob[LANE].stay_closed && !host_knob[LANE].request_done && $realtime >= reopen_time) begin
         primitive_queue.push_back(link_primitive(P_OPEN, 8'(host_knob[LANE].initiator)));
         opening_initiator = host_knob[LANE].initiator;
@@ -388,8 +395,13 @@
         word = link_primitive(($urandom % 2) ? P_RRDY : unknown_primitive(), 8'h0);
         if (word.data[7:0] == P_RRDY) word.ctrl = 8'h01 | 8'(2 << ($urandom % 7));
       end else if (may_start_frame()) begin
-        sending = send_queue.pop_front();
+        sending = resend_queue.size() > 0 ? resend_queue.pop_front() : send_queue.pop_front();
         sending.sof_time = $realtime;
+
+        // While the receive FIFO may cut frames, the first part of one can reach the core side before its EOF,
+        // so the frame is expected from its SOF.
+        if (host_knob[LANE].fifo_overrun)
+          sending_expected = egress_expect(LANE, sending, host_status[LANE].connection_initiator);
         if (race_frames > 0) race_frames--;
         host_status[LANE].lane_credit--;
         put_frame_on_wire(sending);
@@ -419,7 +431,9 @@
       // the lane answers a frame that it ends early before its EOF, so the frame counts as sent from there
       if (sending != null && !sending_counted && (wire_words == flaw_at + 1 ||
           (word.ctrl == CTRL_PRIMITIVE && word.data[7:0] == P_EOF))) begin
-        unanswered.push_back(egress_expect(LANE, sending, host_status[LANE].connection_initiator));
+        unanswered.push_back(sending_expected != null ? sending_expected :
+                             egress_expect(LANE, sending, host_status[LANE].connection_initiator));
+        sending_expected = null;
         host_status[LANE].frames_sent++;
         if (!sending.good) host_status[LANE].bad_frames_sent++;
         if (sending_bad_crc) host_status[LANE].crc_errors_sent++;
@@ -594,6 +608,9 @@
               else host_status[LANE].frames_naked++;
               if (code == P_NAK && expected.good && in_flight_at_reset(expected.sof_time)) begin
                 egress_void(expected);
+              end else if (code == P_NAK && expected.good && expected.may_overrun) begin
+                egress_overrun_naked(expected);
+                if (host_knob[LANE].resend_naked) resend_queue.push_back(expected.source);
               end else begin
                 if ((code == P_ACK) != expected.good)
                   fail($sformatf("host %0d: %s for a %s frame %s", LANE, code == P_ACK ? "ACK" : "NAK",
--- a/tb/ssa_tb_lane_agent.sv
+++ b/tb/ssa_tb_lane_agent.sv
@@ -32,6 +32,7 @@
   int retry_delay = 40;
   int stall_period;
   int stall_cycles;
+  bit stall;
 
   // link state seen through events
   bit connected;
@@ -351,7 +352,7 @@
       end
       // a stall lets the receive FIFO fill, short of its depth
       rxq_ready <= ((ready_percent >= 100) || (($urandom % 100) < ready_percent)) &&
-                   !(stall_period > 0 && cycle % stall_period < stall_cycles);
+                   !(stall_period > 0 && cycle % stall_period < stall_cycles) && !stall;
     end
   end
 
--- a/tb/ssa_tb_pkg.sv
+++ b/tb/ssa_tb_pkg.sv
@@ -40,6 +40,11 @@
 
   localparam int MAX_PAYLOAD = 128;
 
+  // answers to a frame
+  localparam int NO_ANSWER = 0;
+  localparam int ANSWER_ACK = 1;
+  localparam int ANSWER_NAK = 2;
+
   // outputs are judged only once the first reset has acted
   bit armed;
 
@@ -63,6 +68,10 @@
     int lane;
     real sof_time;
     real ack_time = -1.0e9;
+    bit may_overrun;
+    bit overrun_cut;
+    bit naked;
+    tb_frame source;
 
     function int tag();
       return int'(words[0][15:8]);
@@ -81,6 +90,14 @@
       return 1;
     endfunction
 
+    // A frame that the full receive FIFO cut leaves as a first part whose last word, marked bad, has undefined
+    // data.
+    function bit overrun_part(tb_frame other);
+      if (other.words.size() < 2 || other.words.size() > words.size()) return 0;
+      for (int i = 0; i < other.words.size() - 1; i++) if (words[i] !== other.words[i]) return 0;
+      return 1;
+    endfunction
+
     // a received frame carries its sender's serial in H1
     function string describe();
       return $sformatf("serial %0d tag %0d, %0d words, H0 %h", words.size() > 1 ? int'(words[1][63:32]) : serial,
@@ -162,6 +179,8 @@
     bit race_armed;
     int race_words_left;
     int race_frames;
+    bit fifo_overrun;
+    bit resend_naked;
   } host_knob_t;
 
   typedef struct {
@@ -358,6 +377,8 @@
     expected.sof_time = sent.sof_time;
     expected.good = sent.good;
     expected.cut = sent.cut;
+    expected.may_overrun = host_knob[lane].fifo_overrun;
+    expected.source = sent;
     expected.lane = lane;
     expected.status = (sent.good || bad_frames_delivered) ? ST_PENDING : ST_FORBIDDEN;
     if (sent.cut) expected.status = bad_frames_delivered ? ST_MAYBE : ST_FORBIDDEN;
@@ -372,6 +393,9 @@
   endfunction
 
   function automatic void egress_answered(tb_frame expected, bit acked);
+    if (acked && expected.overrun_cut)
+      fail($sformatf("lane %0d frame %s was cut by the full receive FIFO and then ACKed", expected.lane,
+                     expected.describe()));
     if (acked) expected.ack_time = $realtime;
     if (acked && expected.good && ack_may_be_lost(expected.sof_time)) begin
       expected.status = ST_MAYBE;
@@ -384,6 +408,15 @@
     end
   endfunction
 
+  // A good frame NAKed while the core side lets the receive FIFO fill may be missing, or may have left as a
+  // first part ending with a last word marked bad, but never whole.
+  function automatic void egress_overrun_naked(tb_frame expected);
+    expected.naked = 1;
+    if (expected.delivered && !expected.overrun_cut)
+      fail($sformatf("lane %0d frame %s left the lane whole and was then NAKed", expected.lane, expected.describe()));
+    if (expected.status != ST_FORBIDDEN) expected.status = bad_frames_delivered ? ST_MAYBE : ST_FORBIDDEN;
+  endfunction
+
   function automatic void egress_void(tb_frame expected);
     if (expected.status == ST_PENDING) expected.status = ST_MAYBE;
   endfunction
@@ -410,6 +443,12 @@
         index = i;
         break;
       end
+      if (egress_expected[lane][i].may_overrun && !received.good &&
+          egress_expected[lane][i].overrun_part(received)) begin
+        egress_expected[lane][i].overrun_cut = 1;
+        index = i;
+        break;
+      end
     end
     if (index < 0 && !received.good && recently_disturbed()) return;
     if (index < 0) begin
@@ -426,6 +465,8 @@
     end
     if (egress_expected[lane][index].status == ST_FORBIDDEN && !bad_frames_delivered)
       fail($sformatf("lane %0d bad frame %s was delivered", lane, received.describe()));
+    if (egress_expected[lane][index].naked && !egress_expected[lane][index].overrun_cut)
+      fail($sformatf("lane %0d frame %s left the lane whole after its NAK", lane, received.describe()));
     egress_expected[lane][index].delivered = 1;
     for (int i = 0; i <= index; i++) void'(egress_expected[lane].pop_front());
   endfunction
--- a/tb/ssa_top_tb.sv
+++ b/tb/ssa_top_tb.sv
@@ -698,6 +698,36 @@
     finish_run(8'hFF, 1);
   endtask
 
+  // Stop core_clk while host 0 sends maximum frames on credit, so that lane 0's receive FIFO fills and cuts a
+  // frame. The top must drop the cut frame as bad, the lane must answer NAK, and the host's resend and every
+  // later frame must reach dut_out whole and in order. Frames that start once the clock runs again are held to
+  // the strict rule. The clock runs again before the cut frame's EOF, because a frame that the lane drops whole
+  // uses a credit that the top never sees, and two such frames leave the host without credit until the
+  // connection ends.
+  task automatic receive_overrun();
+    int first;
+    int naked = host_status[0].frames_naked;
+    int acked;
+    dut_knob.status_interval = 0;
+    wait (dut_model.status_waits.size() == 0);
+    host_knob[0].fifo_overrun = 1;
+    host_knob[0].resend_naked = 1;
+    first = g_credit[0].monitor.serial;
+    while (g_credit[0].monitor.serial == first) @(posedge rx_clk[0]);
+    #100.0;
+    note("core_clk stopped while host 0 sends");
+    core_run = 0;
+    #300.0;
+    core_run = 1;
+    host_knob[0].fifo_overrun = 0;
+    note("core_clk running again");
+    `WAIT_FOR(host_status[0].frames_naked > naked, 1000.0, "the NAK of the frame that the full receive FIFO cut")
+    acked = host_status[0].frames_acked;
+    `WAIT_FOR(host_status[0].frames_acked >= acked + 3, 3000.0, "host 0's resend and later frames")
+    note($sformatf("host 0: %0d frames NAKed and sent again", host_status[0].frames_naked - naked));
+    dut_knob.status_interval = 64;
+  endtask
+
   // the bound is one lane's line rate less the frame's SOF, CRC and EOF words and ALIGN, at 95%
   task automatic run_few_lanes(int active_mask, real bound);
     real egress;
@@ -709,6 +739,7 @@
     #2000.0;
     rate_window(test, 5000.0, egress, ingress);
     require(egress >= bound, $sformatf("egress rate under %0.1f Gb/s", bound));
+    if (active_mask == 8'h01) receive_overrun();
     finish_run(8'hFF, 1);
   endtask
 
