// Sukkur-SSA lane testbench

`timescale 1ns / 1ps

module ssa_lane_tb;

  import ssa_tb_pkg::*;
  import ssa_tb_crc_pkg::*;

  // clocks, stoppable one by one
  real core_period = 0.833;
  real tx_period = 3.3333;
  real rx_ppm = 0.0;
  bit core_run = 1;
  bit tx_run = 1;
  bit rx_run = 1;
  logic core_clk = 0;
  logic tx_clk = 0;
  logic rx_clk = 0;
  logic core_rst_n = 1;
  logic tx_rst_n = 1;
  logic rx_rst_n = 1;
  real scan_period = 10.0;
  bit scan_run = 0;
  logic scan_clk = 0;

  logic [63:0] phy_rx_data;
  logic [7:0] phy_rx_ctrl;
  logic [63:0] phy_tx_data;
  logic [7:0] phy_tx_ctrl;
  logic [71:0] rxq_data;
  logic rxq_valid;
  logic rxq_ready;
  logic [71:0] txq_data;
  logic txq_valid;
  logic txq_ready;
  logic [5:0] rx_credit_count;
  logic [5:0] tx_complete_count;
  logic [4:0] tx_pending_count;
  logic close_ack;
  logic cfg_enable = 1;
  logic [15:0] cfg_credit_timeout = 16'd18750;
  logic [7:0] sts_crc_errors;
  logic [3:0] scan_out;

  initial begin : core_clock
    real edge_time;
    edge_time = 0.0;
    forever begin
      edge_time += core_period / 2.0;
      #(edge_time - $realtime);
      if (core_run || core_clk) core_clk = ~core_clk;
    end
  end

  initial begin : tx_clock
    real edge_time;
    edge_time = 0.3;
    forever begin
      edge_time += tx_period / 2.0;
      #(edge_time - $realtime);
      if (tx_run || tx_clk) tx_clk = ~tx_clk;
    end
  end

  // edges placed on a 1 ps grid, so the mean period keeps the offset exactly
  initial begin : rx_clock
    real edge_time;
    edge_time = 1.1;
    forever begin
      edge_time += tx_period * (1.0 - rx_ppm * 1.0e-6) / 2.0;
      #(edge_time - $realtime);
      if (rx_run || rx_clk) rx_clk = ~rx_clk;
    end
  end

  // scan clock, 0 unless a run starts it
  initial begin : scan_clock
    real edge_time;
    edge_time = 0.7;
    forever begin
      edge_time += scan_period / 2.0;
      #(edge_time - $realtime);
      if (scan_run || scan_clk) scan_clk = ~scan_clk;
    end
  end

  ssa_lane dut (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n),
    .phy_rx_data(phy_rx_data),
    .phy_rx_ctrl(phy_rx_ctrl),
    .phy_tx_data(phy_tx_data),
    .phy_tx_ctrl(phy_tx_ctrl),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rxq_data(rxq_data),
    .rxq_valid(rxq_valid),
    .rxq_ready(rxq_ready),
    .txq_data(txq_data),
    .txq_valid(txq_valid),
    .txq_ready(txq_ready),
    .rx_credit_count(rx_credit_count),
    .tx_complete_count(tx_complete_count),
    .tx_pending_count(tx_pending_count),
    .close_ack(close_ack),
    .cfg_enable(cfg_enable),
    .cfg_credit_timeout(cfg_credit_timeout),
    .sts_crc_errors(sts_crc_errors),
    .scan_clk(scan_clk),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'h0),
    .scan_out(scan_out)
  );

  ssa_tb_host_link #(.LANE(0)) host (
    .rx_clk(rx_clk),
    .tx_clk(tx_clk),
    .phy_rx_data(phy_rx_data),
    .phy_rx_ctrl(phy_rx_ctrl),
    .phy_tx_data(phy_tx_data),
    .phy_tx_ctrl(phy_tx_ctrl)
  );

  ssa_tb_lane_agent agent (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .tx_rst_n(tx_rst_n),
    .rxq_data(rxq_data),
    .rxq_valid(rxq_valid),
    .rxq_ready(rxq_ready),
    .txq_data(txq_data),
    .txq_valid(txq_valid),
    .txq_ready(txq_ready),
    .rx_credit_count(rx_credit_count),
    .tx_complete_count(tx_complete_count),
    .tx_pending_count(tx_pending_count),
    .close_ack(close_ack)
  );

  // receive credit, from the lane's own ports
  ssa_tb_credit_monitor #(.LANE(0)) credit_monitor (
    .rx_clk(rx_clk),
    .tx_clk(tx_clk),
    .core_clk(core_clk),
    .dut_clk(1'b0),
    .rx_rst_n(rx_rst_n),
    .tx_rst_n(tx_rst_n),
    .core_rst_n(core_rst_n),
    .dut_rst_n(1'b1),
    .phy_rx_data(phy_rx_data),
    .phy_rx_ctrl(phy_rx_ctrl),
    .phy_tx_data(phy_tx_data),
    .phy_tx_ctrl(phy_tx_ctrl),
    .rxq_data(rxq_data),
    .rxq_valid(rxq_valid),
    .rxq_ready(rxq_ready),
    .dut_out_data(128'h0),
    .dut_out_valid(1'b0),
    .dut_out_ready(1'b0)
  );

  // the core ports close at once when a core reset asserts
  always @(negedge core_rst_n) begin
    #0.05;
    if (armed && (rxq_valid !== 1'b0 || txq_ready !== 1'b0))
      fail($sformatf("core port still open just after a core reset asserted: rxq_valid %b txq_ready %b", rxq_valid,
                     txq_ready));
  end

  // rxq_valid and txq_ready move only at core_clk edges, or with a core reset
  real core_edge_time = -1.0;
  real core_reset_time = -1.0;

  always @(posedge core_clk) core_edge_time = $realtime;

  always @(negedge core_rst_n) core_reset_time = $realtime;

  always @(rxq_valid or txq_ready)
    if (armed && $realtime != core_edge_time && $realtime != core_reset_time)
      fail($sformatf("rxq_valid %b and txq_ready %b changed %0.3f ns after a core_clk edge", rxq_valid, txq_ready,
                     $realtime - core_edge_time));

  // phy_tx is IDLE from the first tx_clk edge of a tx reset until its synchronizer releases
  int tx_edges_after_release = 99;
  bit phy_idle_due;

  always @(posedge tx_clk) begin
    if (armed && phy_idle_due && (phy_tx_ctrl !== CTRL_PRIMITIVE || phy_tx_data[7:0] !== P_IDLE))
      fail($sformatf("phy_tx is %h %h during a tx reset, not IDLE", phy_tx_ctrl, phy_tx_data[7:0]));
    if (!tx_rst_n) tx_edges_after_release = 0;
    else if (tx_edges_after_release < 99) tx_edges_after_release++;
    phy_idle_due = !tx_rst_n || tx_edges_after_release <= 2;
  end

  // The core ports stay closed from a core reset until the second core_clk edge after its release. A tx reset
  // reaches them through two core_clk stages, so they close at the second core_clk edge after it asserts and stay
  // closed until the second core_clk edge after the release. A pulse acts in full, so a release ahead of the close
  // is counted from the close. The output buffer still gives rxq the two words that it holds at the close, one at
  // each later edge with rxq_ready high, so rxq_valid never rises after the close and is 0 once rxq_ready has been
  // high at two edges (from the fourth edge after the assertion with rxq_ready held high).
  int core_edges_after_release = 99;
  int core_edges_after_tx_reset = 99;
  int core_edges_after_tx_release = 99;
  int rxq_ready_edges;
  bit last_rxq_valid;

  always @(negedge tx_rst_n) begin
    core_edges_after_tx_reset = 0;
    rxq_ready_edges = 0;
  end

  always @(posedge tx_rst_n) core_edges_after_tx_release = 0;

  always @(posedge core_clk) begin
    bit core_window;
    bit tx_window;
    bit rxq_open_allowed;
    core_window = !core_rst_n || core_edges_after_release < 2;
    tx_window = core_edges_after_tx_reset >= 2 && (!tx_rst_n || core_edges_after_tx_release < 2);
    rxq_open_allowed = (core_edges_after_tx_reset == 2 || last_rxq_valid) && rxq_ready_edges < 2;
    if (armed && (core_window || tx_window) && txq_ready !== 1'b0)
      fail($sformatf("txq_ready open %0d core_clk edges after a core release, %0d after a tx reset, %0d after its %s",
                     core_edges_after_release, core_edges_after_tx_reset, core_edges_after_tx_release, "release"));
    if (armed && (core_window || (tx_window && !rxq_open_allowed)) && rxq_valid !== 1'b0)
      fail($sformatf("rxq_valid open %0d core_clk edges after a core release, %0d after a tx reset, %0d after its %s",
                     core_edges_after_release, core_edges_after_tx_reset, core_edges_after_tx_release,
                     $sformatf("release, %0d edges with rxq_ready since the close", rxq_ready_edges)));
    last_rxq_valid = rxq_valid === 1'b1;

    if (!core_rst_n) core_edges_after_release = 0;
    else if (core_edges_after_release < 99) core_edges_after_release++;
    if (tx_window && rxq_ready === 1'b1) rxq_ready_edges++;
    if (core_edges_after_tx_reset >= 2 && tx_rst_n && core_edges_after_tx_release < 99) core_edges_after_tx_release++;
    if (core_edges_after_tx_reset < 99) core_edges_after_tx_reset++;
  end

  `define WAIT_FOR(condition, timeout, what) \
    begin \
      real wait_end = $realtime + (timeout); \
      while (!(condition) && $realtime < wait_end) #10.0; \
      if (!(condition)) fail($sformatf("timed out waiting for %s", what)); \
    end

  string test;
  real watchdog_ns = 60000.0;
  int agent_tags;
  bit agent_traffic;
  int agent_payload_limit = MAX_PAYLOAD;

  function automatic void set_enable(bit enable);
    cfg_enable = enable;
    lane_enabled[0] = enable;
    enable_change_time[0] = $realtime;
  endfunction

  function automatic void host_setup(bit active, bit short_frames);
    host_defaults(0, active);
    host_knob[0].tag_base = 128;
    host_knob[0].tag_count = 64;
    host_knob[0].short_frames = short_frames;
    host_knob[0].credit_bound = agent.credit_window;
  endfunction

  // frames from the top, for the host's initiator
  function automatic tb_frame agent_frame(int initiator, int payload);
    tb_frame frame = make_frame(random_frame_type(), agent_tags % 64, initiator, $urandom, payload);
    agent_tags++;
    agent.queue_frame(frame, initiator);
    return frame;
  endfunction

  // DONE on a lane-opened connection: held while tx_pending_count is nonzero, sent once nothing is pending.
  // The count takes a few tx_clk cycles to cross, and an answer a few more to reach the link layer.
  real pending_since = -1.0;
  real idle_since = -1.0;
  int dones_seen;
  bit check_crc_count = 1;
  real crc_lag_since = -1.0;

  always @(posedge core_clk) begin
    if (!armed || !core_rst_n || !tx_rst_n || !rx_rst_n) begin
      pending_since = -1.0;
      idle_since = -1.0;
    end else begin
      if (tx_pending_count == 0) pending_since = -1.0;
      else if (pending_since < 0.0) pending_since = $realtime;
      if (host_status[0].dones_from_lane != dones_seen && !host_knob[0].timeout_expected &&
          pending_since >= 0.0 && host_status[0].last_done_time - pending_since > 40.0)
        fail($sformatf("the lane sent DONE while tx_pending_count was %0d", tx_pending_count));
      if (host_status[0].state == HOST_CONNECTED && host_status[0].lane_opened && !host_status[0].done_received &&
          tx_pending_count == 0 && host.answer_queue.size() == 0 && !host.in_frame && host.unanswered.size() == 0 &&
          $realtime - host_status[0].last_progress_time > 40.0) begin
        if (idle_since < 0.0) idle_since = $realtime;
        if ($realtime - idle_since > 300.0) begin
          fail("the lane kept a connection that it opened with nothing pending");
          idle_since = -1.0e9;
        end
      end else begin
        idle_since = -1.0;
      end
    end
    dones_seen = host_status[0].dones_from_lane;

    // the error count follows the host's bad CRCs within the lane's receive latency
    if (armed && check_crc_count && core_rst_n) begin
      if (sts_crc_errors === 8'(host_status[0].crc_errors_sent)) crc_lag_since = -1.0;
      else if (crc_lag_since < 0.0) crc_lag_since = $realtime;
      else if ($realtime - crc_lag_since > 200.0) begin
        fail($sformatf("sts_crc_errors is %0d, the host has sent %0d frames with a bad CRC", sts_crc_errors,
                       host_status[0].crc_errors_sent));
        crc_lag_since = -1.0e9;
      end
    end
  end

  int void_every;
  int agent_frames_made;

  always @(posedge core_clk) begin
    if (agent_traffic && agent.tx_frames.size() < 3 && $urandom % 50 == 0) begin
      agent_frames_made++;
      if (void_every > 0 && agent_frames_made % void_every == 2) begin
        tb_frame frame = make_frame(random_frame_type(), agent_tags % 64, host_knob[0].initiator, $urandom,
                                    $urandom % (agent_payload_limit + 1));
        agent_tags++;
        agent.queue_void_frame(frame, host_knob[0].initiator);
      end else begin
        void'(agent_frame(host_knob[0].initiator, $urandom % (agent_payload_limit + 1)));
      end
    end
  end

  // Drive each reset low after time 0 rather than from it, so that the falling edge reaches the
  // asynchronous reset of every synchronizer before the first clock edge.
  task automatic power_on_reset();
    host_knob[0].link_hold = 1;
    #0.05;
    core_rst_n = 0;
    tx_rst_n = 0;
    rx_rst_n = 0;
    #5.0;
    armed = 1;
    #30.0;
    core_rst_n = 1;
    #2.1;
    tx_rst_n = 1;
    rx_rst_n = 1;
    host_knob[0].link_hold = 0;
    host_knob[0].deaf_until = $realtime + 40.0;
    link_release_time[0] = $realtime;
    #100.0;
  endtask

  task automatic drain(real timeout);
    real start = $realtime;
    bit busy = 1;
    note("draining");
    agent_traffic = 0;
    host_knob[0].frame_limit = host_status[0].frames_made;
    while (busy && $realtime - start < timeout) begin
      #100.0;
      busy = egress_outstanding() > 0 || ingress_outstanding() > 0 || agent.tx_frames.size() > 0 ||
             host_status[0].frames_queued > 0;
    end
    if (busy)
      fail($sformatf("traffic did not drain in %0.0f ns: %0d host frames and %0d agent frames outstanding",
                     timeout, egress_outstanding(), agent.tx_frames.size()));
    #300.0;
  endtask

  task automatic finish_run(bit check_crc_errors);
    drain(15000.0);
    if (check_crc_errors && sts_crc_errors !== 8'(host_status[0].crc_errors_sent))
      fail($sformatf("sts_crc_errors %0d, the host sent %0d frames with a bad CRC", sts_crc_errors,
                     host_status[0].crc_errors_sent));
    final_check();
    $display("%s: %0d frames from the host, %0d to the host, %0d events", test, host_status[0].frames_acked,
             host_status[0].frames_received, agent.opened_events + agent.closed_events + agent.acked_events);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL after %0d errors", error_count);
    $finish;
  endtask

  task automatic host_close();
    host_knob[0].stay_closed = 1;
    if (host_status[0].state == HOST_CONNECTED) host_knob[0].request_done = 1;
    `WAIT_FOR(host_status[0].state == HOST_IDLE, 4000.0, "the host to close")
    #100.0;
  endtask

  task automatic host_open(int initiator);
    host_knob[0].initiator = initiator;
    host_knob[0].stay_closed = 0;
    host_knob[0].active = 1;
    host_knob[0].frame_limit = host_status[0].frames_made + 1;
    `WAIT_FOR(host_status[0].state == HOST_CONNECTED, 4000.0, "the host's connection")
  endtask

  // frames both ways with bad frames and NAKs
  task automatic run_frames();
    host_setup(1, 1);
    host_knob[0].bad_frame_every = 4;
    host_knob[0].coding_error_every = 5;
    host_knob[0].idle_percent = 3;
    agent.push_ahead = 0;
    agent.ready_percent = 60;
    agent.stall_period = 1000;
    agent.stall_cycles = 4 * (ssa_pkg::WORD_FIFO_DEPTH - 5);
    void_every = 4;
    agent_traffic = 1;
    for (int i = 0; i < 16; i++) begin
      #700.0;
      host_knob[0].nak_count = 1;
    end
    require(agent.naked_events > 0, "no NAKED event");
    require(agent.void_naked > 0, "no void frame was sent and NAKed");
    require(host_status[0].flawed_frames >= 4, "fewer than four frames with coding errors were sent");
    finish_run(1);
  endtask

  // Frames both ways in functional mode with scan_clk running from before the power-on reset. The clock
  // muxes must keep it off every lane clock, so nothing may change at the ports.
  task automatic run_scan_clock();
    host_setup(1, 1);
    host_knob[0].idle_percent = 3;
    agent.ready_percent = 80;
    agent_traffic = 1;
    #10000.0;
    require(host_status[0].frames_acked >= 10, "fewer than 10 host frames acknowledged");
    require(host_status[0].frames_received >= 10, "fewer than 10 frames reached the host");
    finish_run(1);
  endtask

  function automatic void require(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  // line rate at each end of the clock tolerance
  task automatic run_elastic(real ppm);
    longint start_words;
    real start;
    real rate;
    rx_ppm = ppm;
    host_setup(1, 0);
    agent_payload_limit = 8;
    agent_traffic = 1;
    #2000.0;
    start = $realtime;
    start_words = host_status[0].data_words_sent;
    #6000.0;
    rate = 64.0 * (host_status[0].data_words_sent - start_words) / ($realtime - start);
    $display("FIGURE %s_receive_gbps %0.2f", test, rate);
    require(rate >= 17.8, "receive rate under 17.8 Gb/s");
    finish_run(1);
  endtask

  task automatic run_connection();
    int count;
    tb_frame frame;
    host_setup(0, 0);
    host_knob[0].stay_closed = 1;

    // disabled lane rejects
    note("disabled lane");
    set_enable(0);
    host_knob[0].active = 1;
    host_knob[0].stay_closed = 0;
    host_knob[0].frame_limit = 1;
    #1500.0;
    require(host_status[0].connections == 0, "a disabled lane accepted an OPEN");
    set_enable(1);
    `WAIT_FOR(host_status[0].frames_acked == 1, 3000.0, "the host frame after enable")
    host_close();

    // an OPEN during the close acknowledgement waits for close_ack, then is answered within about 16 tx_clk
    // cycles; the delay stays under the host's 1 us resend
    note("close acknowledge");
    agent.ack_extra_delay = 500;
    count = agent.closed_events;
    host_open(8'h40);
    host_close();
    `WAIT_FOR(agent.closed_events != count, 2000.0, "CLOSED")
    count = host_status[0].connections;
    host_knob[0].stay_closed = 0;
    host_knob[0].frame_limit = host_status[0].frames_made + 1;
    `WAIT_FOR(host_status[0].connections != count, 3000.0, "OPEN after close_ack")
    require(host_status[0].open_resends == 0, "the host had to send OPEN again during the close acknowledgement");
    require(host_status[0].last_accept_time > agent.ack_toggle_time, "OPEN accepted before close_ack");
    require(host_status[0].last_accept_time - agent.ack_toggle_time <= 24.0 * tx_period,
            $sformatf("OPEN answered %0.1f ns after close_ack", host_status[0].last_accept_time - agent.ack_toggle_time));
    agent.ack_extra_delay = 0;
    host_close();

    // connection numbers past 32, each OPENED checked by the agent
    note("36 connections");
    host_knob[0].reopen_gap_ns = 20.0;
    for (int i = 0; i < 36; i++) begin
      host_open(8'h40 + i % 3);
      host_close();
    end
    host_knob[0].reopen_gap_ns = 300.0;
    require(agent.opened_events >= 36, "fewer OPENED events than connections");

    // DONE held while frames are pending
    note("DONE held for pending frames");
    host_knob[0].rrdy_window = 0;
    host_open(8'h40);
    #300.0;
    frame = agent_frame(8'h40, 30);
    frame = agent_frame(8'h40, 30);
    count = host_status[0].dones_from_lane;
    host_knob[0].request_done = 1;
    host_knob[0].stay_closed = 1;
    #800.0;
    require(host_status[0].dones_from_lane == count, "DONE sent while frames were pending");
    host_knob[0].rrdy_window = 4;
    `WAIT_FOR(host_status[0].state == HOST_IDLE && agent.tx_frames.size() == 0, 4000.0, "pending frames, then the close")

    // complete count gates the request
    note("request waits for tx_complete_count");
    host_open(8'h40);
    agent.hold_complete = 1;
    count = host_status[0].frames_received;
    frame = agent_frame(8'h40, 60);
    #800.0;
    require(host_status[0].frames_received == count, "frame sent before tx_complete_count allowed it");
    agent.hold_complete = 0;
    `WAIT_FOR(agent.tx_frames.size() == 0, 3000.0, "the frame after tx_complete_count")
    host_close();

    // lane opens, host rejects once
    note("reject");
    host_knob[0].reject_opens = 1;
    count = agent.rejected_events;
    frame = agent_frame(8'h40, 10);
    `WAIT_FOR(agent.tx_frames.size() == 0, 4000.0, "the frame after a reject")
    require(agent.rejected_events == count + 1, "no REJECTED event for an OPEN_REJECT");
    host_close();

    // collision: the host's OPEN wins
    note("collision");
    host_knob[0].collide_next = 1;
    host_knob[0].collide_initiator = 8'h77;
    count = agent.rejected_events;
    frame = agent_frame(8'h40, 10);
    `WAIT_FOR(host_status[0].state == HOST_CONNECTED, 3000.0, "the host's OPEN to win")
    require(host_status[0].connection_initiator == 8'h77, "the lane's own OPEN won a collision");
    #800.0;
    require(agent.rejected_events > count, "no REJECTED event after a lost collision");
    host_close();
    `WAIT_FOR(agent.tx_frames.size() == 0, 4000.0, "the frame after the collision")
    host_close();

    // Refusal discards to the restart word. The frame behind the refused one is for the connected initiator
    // but waits behind another initiator's, so it does not hold DONE, and the resend waits for CLOSED.
    note("refusal and discard");
    host_open(8'h40);
    agent.push_ahead = 1;
    count = agent.refused_events;
    frame = agent_frame(8'h55, 20);
    frame = agent_frame(8'h40, 20);
    #1000.0;
    require(agent.refused_events == count + 1, "no REFUSED event for another initiator's frame");
    require(agent.tx_frames.size() == 2, "a frame was sent while another initiator held the lane");
    count = host_status[0].dones_from_lane;
    host_close();
    require(host_status[0].last_done_time - host_status[0].done_sent_time < 300.0,
            "the lane held DONE for frames behind another initiator's");
    `WAIT_FOR(agent.tx_frames.size() == 0, 6000.0, "the refused frame and the one behind it")
    host_close();
    finish_run(1);
  endtask

  task automatic run_credit_timeout();
    real start;
    real limit = 4.0 * 16.0 * tx_period;
    real latest;
    int count;
    tb_frame frame;
    host_setup(0, 0);
    host_knob[0].timeout_expected = 1;
    cfg_credit_timeout = 16'd4;

    // an idle connection ends, timed from its last progress
    note("idle connection");
    count = host_status[0].dones_from_lane;
    host_open(8'h40);
    `WAIT_FOR(host_status[0].dones_from_lane != count, 3000.0, "the idle timeout")
    start = host_status[0].progress_before_done;
    require(host_status[0].last_done_time - start >= limit - 20.0, "idle timeout too early");
    require(host_status[0].last_done_time - start <= limit + 150.0, "idle timeout too late");
    `WAIT_FOR(host_status[0].state == HOST_IDLE, 3000.0, "the close after the timeout")

    // each frame word sent is progress, so a frame longer than the timeout does not end the connection
    note("long frame from the lane");
    count = host_status[0].frames_acked;
    host_open(8'h40);
    `WAIT_FOR(host_status[0].frames_acked != count, 2000.0, "the host's frame")
    count = host_status[0].dones_from_lane;
    frame = agent_frame(8'h40, MAX_PAYLOAD);
    `WAIT_FOR(host_status[0].dones_from_lane != count, 3000.0, "the timeout after the long frame")
    require(agent.tx_frames.size() == 0, "the long frame was not sent before the timeout");
    start = host_status[0].progress_before_done;
    require(host_status[0].last_done_time - start >= limit - 20.0, "timeout during or just after a long frame");
    require(host_status[0].last_done_time - start <= limit + 150.0, "timeout after a long frame too late");
    `WAIT_FOR(host_status[0].state == HOST_IDLE, 3000.0, "the close after the long frame")

    // a frame waits for credit that never comes, and only RRDY counts as progress meanwhile
    note("frame without credit");
    host_knob[0].rrdy_window = 0;
    host_knob[0].stay_closed = 1;
    count = host_status[0].dones_from_lane;
    frame = agent_frame(8'h40, 10);
    `WAIT_FOR(host_status[0].dones_from_lane != count, 3000.0, "the credit timeout")
    latest = host_status[0].last_accept_time;
    if (host_status[0].last_lane_rrdy_time > latest) latest = host_status[0].last_lane_rrdy_time;
    require(host_status[0].last_done_time - host_status[0].last_accept_time >= limit - 20.0,
            "credit timeout too early");
    require(host_status[0].last_done_time - latest <= limit + 150.0, "credit timeout too late");
    host_knob[0].rrdy_window = 4;
    `WAIT_FOR(host_status[0].state == HOST_IDLE, 3000.0, "the close after the credit timeout")
    cfg_credit_timeout = 16'd18750;
    `WAIT_FOR(agent.tx_frames.size() == 0, 4000.0, "the frame after the timeout")
    host_close();

    // the lane gives up an OPEN with no answer after two timeouts
    note("OPEN without an answer");
    cfg_credit_timeout = 16'd4;
    host_knob[0].ignore_opens = 1;
    count = agent.rejected_events;
    frame = agent_frame(8'h40, 10);
    `WAIT_FOR(agent.rejected_events != count, 3000.0, "REJECTED for an OPEN without an answer")
    host_knob[0].ignore_opens = 0;
    require(host_status[0].opens_ignored > 0, "the lane sent no OPEN");
    require(agent.rejected_time - host_status[0].last_open_time >= 2.0 * limit - 20.0, "OPEN given up too early");
    require(agent.rejected_time - host_status[0].last_open_time <= 2.0 * limit + 150.0, "OPEN given up too late");
    `WAIT_FOR(agent.tx_frames.size() == 0, 4000.0, "the frame after the OPEN was given up")
    `WAIT_FOR(host_status[0].state == HOST_IDLE, 3000.0, "the close of the lane's connection")

    // a host that never sends CLOSE: the connection ends at a second timeout
    note("close without the host's CLOSE");
    host_knob[0].no_close = 1;
    `WAIT_FOR(!agent.connected && agent.ack_toggle_at == -1, 2000.0, "the lane's last close")
    count = agent.closed_events;
    host_open(8'h40);
    `WAIT_FOR(agent.closed_events != count, 3000.0, "CLOSED after the second timeout")
    require(agent.closed_time - host_status[0].last_done_time >= limit - 20.0, "the second timeout came too early");
    require(agent.closed_time - host_status[0].done_sent_time <= limit + 250.0, "the second timeout came too late");
    host.connection_end();
    host_knob[0].no_close = 0;
    cfg_credit_timeout = 16'd18750;
    #500.0;
    finish_run(1);
  endtask

  // frame cut or dropped whole by the full FIFO
  function automatic bit overrun_hit(int serial);
    return credit_monitor.history[serial].overrun_cut || credit_monitor.history[serial].passed;
  endfunction

  // Find the first frame from the given serial on that the full FIFO cut or dropped whole, and return the serial
  // of the first frame after it that left whole and has its answer, or -1 while there is none.
  function automatic int whole_after_overrun(int first);
    int serial = first;
    while (serial <= credit_monitor.serial && !overrun_hit(serial)) serial++;
    if (serial > credit_monitor.serial) return -1;
    serial++;
    while (serial <= credit_monitor.serial && credit_monitor.history[serial].passed) serial++;
    if (serial > credit_monitor.serial || !credit_monitor.history[serial].whole_good ||
        credit_monitor.history[serial].answer == NO_ANSWER)
      return -1;
    return serial;
  endfunction

  // frames dropped whole on a full receive FIFO, and behind the owed last word of a cut frame
  int dropped_on_full;
  int dropped_behind_cut;

  // Stall the agent from some time after a SOF for longer than the FIFO lasts. A frame cut by the full FIFO must
  // end with a last word marked bad and be answered NAK, every frame dropped whole must be answered NAK, and the
  // next frame must arrive whole, good and ACKed. The host then holds new frames until every frame is answered
  // and taken, and must get back its whole credit window, the RRDY of each frame dropped whole included.
  task automatic overrun_round(string name, real offset, real length, int dropped);
    int first;
    int hit;
    int whole;
    int count = 0;
    real start;
    note($sformatf("receive FIFO overrun, %s", name));
    first = credit_monitor.serial;
    while (credit_monitor.serial == first) @(posedge rx_clk);
    first = credit_monitor.serial;
    #(offset);
    agent.stall = 1;
    #(length);
    agent.stall = 0;
    `WAIT_FOR(whole_after_overrun(first) >= 0, 4000.0, "a frame cut or dropped and a whole frame after it")
    whole = whole_after_overrun(first);
    if (whole < 0) return;

    // check the answers and the frames dropped whole
    hit = first;
    while (!overrun_hit(hit)) hit++;
    for (int serial = hit; serial < whole; serial++) begin
      if (credit_monitor.history[serial].passed) count++;
      require(credit_monitor.history[serial].answer == ANSWER_NAK,
              $sformatf("frame %0d was %s but not answered NAK", serial,
                        credit_monitor.history[serial].passed ? "dropped whole" : "cut"));
    end
    if (credit_monitor.history[hit].passed) begin
      dropped_on_full++;
      note($sformatf("frame %0d started on the full receive FIFO, %0d dropped whole, frame %0d whole", hit, count,
                     whole));
    end else begin
      dropped_behind_cut += count;
      note($sformatf("frame %0d cut by the full receive FIFO, %0d dropped whole, frame %0d whole", hit, count,
                     whole));
    end
    require(dropped < 0 || count == dropped, $sformatf("%0d frames dropped whole, expected %0d", count, dropped));
    require(credit_monitor.history[whole].answer == ANSWER_ACK,
            $sformatf("frame %0d left whole but was not ACKed", whole));

    // hold new frames and wait for the whole window
    host_knob[0].frame_limit = host_status[0].frames_made;
    `WAIT_FOR(host_status[0].frames_queued == 0, 4000.0, "the answers to the host's frames")
    start = $realtime;
    while (host_status[0].lane_credit < agent.credit_window && $realtime < start + 1000.0) #10.0;
    if (host_status[0].lane_credit != agent.credit_window)
      fail($sformatf("%s: with every frame answered and taken the host holds %0d RRDY of the agent's %0d",
                     name, host_status[0].lane_credit, agent.credit_window));
    host_knob[0].frame_limit = -1;
  endtask

  // The agent grants a window of two frames but stops popping the receive FIFO for longer than its depth lasts,
  // so the full FIFO cuts frames on credit and drops later ones whole. Frames to the host keep events coming,
  // each behind a short frame so that answers to the host wait little.
  task automatic run_credit_overrun();
    int connections;
    agent.credit_window = 2;
    host_setup(1, 0);
    host_knob[0].fifo_overrun = 1;
    agent_payload_limit = 8;
    agent_traffic = 1;
    #1000.0;
    connections = host_status[0].connections;
    overrun_round("stall in mid-frame", 50.0, 200.0, 0);

    // Each frame dropped whole keeps its credit at the agent, so with a window of two a lane that does not send
    // its RRDY again leaves the host short from the first of these rounds on.
    for (int round = 1; round <= 3; round++)
      overrun_round($sformatf("stall past the next SOF, round %0d", round), 200.0, 350.0, 1);
    overrun_round("stall from just before the EOF", 440.0, 200.0, -1);

    // Move the stall's start a word at a time until the FIFO is full exactly when a frame starts behind one
    // that left whole. Stop the frames to the host first, since their events would shift the place.
    agent_traffic = 0;
    `WAIT_FOR(agent.tx_frames.size() == 0 && host_status[0].frames_answered == host_status[0].frames_received,
              3000.0, "the frames to the host")
    for (int step = 0; step < 12 && dropped_on_full == 0; step++)
      overrun_round($sformatf("stall from %0d ns after the SOF", 382 + 3 * step), 382.0 + 3.0 * step, 300.0, -1);
    require(dropped_on_full > 0, "no frame started on a full receive FIFO");
    agent_traffic = 1;

    // The host waits after each EOF, so that the stall ends with no frame on the way and the owed last word
    // meets a waiting event.
    host_knob[0].frame_gap_ns = 500.0;
    overrun_round("stall past the EOF, host waiting", 200.0, 450.0, 0);
    host_knob[0].frame_gap_ns = 0.0;
    require(credit_monitor.frames_overrun_cut >= 4, "fewer than four frames cut by the full receive FIFO");
    require(dropped_behind_cut >= 3, "fewer than three frames dropped behind an owed last word");
    require(host_status[0].connections == connections, "the connection ended during the overrun rounds");
    finish_run(1);
  endtask

  // resets in mid-traffic
  task automatic wait_traffic(int acked, int received);
    `WAIT_FOR(host_status[0].frames_acked > acked + 2 && host_status[0].frames_received > received + 2, 4000.0,
              "traffic after the reset")
  endtask

  task automatic run_reset(string kind);
    int acked;
    int received;
    int events;
    int probes;
    int answers;
    host_setup(1, 1);
    check_crc_count = 0;
    agent.check_connection_number = kind != "core";
    if (kind == "tx") agent_payload_limit = 0;
    agent_traffic = 1;
    #2000.0;
    for (int round = 0; round < (kind == "tx" ? 3 : 2); round++) begin
      note($sformatf("%s reset, %s", kind, round == 0 ? "one-cycle pulse" :
                     (round == 1 ? "clock stopped" : "core clock stopped")));
      acked = host_status[0].frames_acked;
      received = host_status[0].frames_received;
      events = agent.link_reset_events;
      case (kind)
        "core": begin
          events = host_status[0].dones_from_lane;
          if (round == 0) begin
            @(posedge core_clk);
            #0.1;
          end else begin
            core_run = 0;
            #2.0;
          end
          core_rst_n = 0;
          disturbed();
          core_reset_seen();
          if (round == 0) @(posedge core_clk);
          else #20.0;
          #0.1;

          // a frame queued in the reset goes out at the first core_clk edge after the release
          void'(agent_frame(host_knob[0].initiator, 4));
          core_rst_n = 1;
          reset_released();
          link_reset_release_time = $realtime;
          fork
            begin
              @(posedge core_clk);
              #0.05;
              require(txq_valid === 1'b1 && rxq_ready === 1'b1, "no access in the first core cycle after the reset");
            end
          join_none
          #3.0;
          core_run = 1;
          wait_traffic(acked, received);
          require(host_status[0].dones_from_lane != events, "the lane kept its connection through a core reset");
        end
        "tx": begin
          real release_time;
          if (round == 0) begin
            // Pulse in the cycle that makes the CRC word of a frame without payload, two edges after the host
            // hears H0, so that the output register must load IDLE in place of a data word.
            for (int i = 0; i < 3000; i++) begin
              @(posedge tx_clk);
              #0.05;
              if (host.in_frame && host.received_words.size() == 1 && host.received_words[0][39:32] == 8'd0) break;
            end
            @(posedge tx_clk);
            #0.1;
            agent_payload_limit = MAX_PAYLOAD;
          end else if (round == 1) begin
            // stall rxq first, so that the output buffer holds two words when the port closes
            agent.stall = 1;
            #60.0;
            tx_run = 0;
            #4.0;
          end else begin
            core_run = 0;
            #4.0;
            @(posedge tx_clk);
            #0.1;
          end
          probes = host_status[0].probe_opens;
          answers = host_status[0].probe_answers;
          tx_rst_n = 0;
          disturbed();
          tx_reset_time = $realtime;
          egress_untaken_void(0, 1);
          host_knob[0].link_hold = 1;
          link_reset_count[0]++;
          if (round == 1) begin
            #10.0;
            agent.stall = 0;
            #20.0;
          end else begin
            @(posedge tx_clk);
          end
          #0.1;
          tx_rst_n = 1;
          reset_released();
          link_reset_release_time = $realtime;
          link_release_time[0] = $realtime;
          host_knob[0].link_hold = 0;
          host_knob[0].deaf_until = $realtime + 40.0;
          if (round < 2) begin
            host_knob[0].probe_open = 1;
            host_knob[0].probe_tx_reset = 1;
            host_knob[0].probe_taken = round == 1;
          end

          // with no answer from the core side the tx side waits 16 of its cycles, and then sends ALIGN
          if (round == 2) begin
            release_time = $realtime;
            `WAIT_FOR(host_status[0].last_lane_align_time > release_time, 2000.0, "ALIGN with the core clock stopped")
            require(host_status[0].last_lane_align_time - release_time <= (2 + 16 + 256 + 8) * tx_period,
                    $sformatf("first ALIGN %0.1f ns after a tx reset with the core clock stopped",
                              host_status[0].last_lane_align_time - release_time));
            core_run = 1;
          end
          #3.0;
          tx_run = 1;
          wait_traffic(acked, received);
          require(agent.link_reset_events == events + 1, "no LINK_RESET event for a tx reset");
          if (round < 2)
            require(host_status[0].probe_opens == probes + 1, "the host sent no OPEN at the end of the lost window");
          if (round == 1) require(host_status[0].probe_answers == answers + 1, "the OPEN after the lost window had no answer");
          host_knob[0].probe_tx_reset = 0;
        end
        default: begin
          probes = host_status[0].probe_opens;
          answers = host_status[0].probe_answers;
          if (round == 0) begin
            @(posedge rx_clk);
            #0.1;
          end else begin
            rx_run = 0;
            #4.0;
          end
          rx_rst_n = 0;
          disturbed();
          host_knob[0].link_hold = 1;
          link_reset_count[0]++;
          if (round == 0) @(posedge rx_clk);
          else #30.0;
          #0.1;
          rx_rst_n = 1;
          reset_released();
          link_release_time[0] = $realtime;
          host_knob[0].link_hold = 0;
          host_knob[0].deaf_until = $realtime + 40.0;
          host_knob[0].probe_open = 1;
          host_knob[0].probe_taken = round == 1;
          #3.0;
          rx_run = 1;
          wait_traffic(acked, received);
          require(agent.link_reset_events == events + 1, "no LINK_RESET event for an rx reset");
          require(host_status[0].probe_opens == probes + 1, "the host sent no OPEN at the end of the lost window");
          if (round == 1) require(host_status[0].probe_answers == answers + 1, "the OPEN after the lost window had no answer");
        end
      endcase
    end
    finish_run(0);
  endtask

  // Directed link tests. Each one steps through a few cases across the timing window that it aims at, and stops
  // at its first failing case so that a later test in the same run still reports.

  // primitives on the link both ways, at the edges where the far end samples them
  typedef struct {
    real at;
    bit from_lane;
    logic [7:0] code;
  } link_word_t;

  link_word_t link_log[$];
  bit link_log_on;
  real close_ack_time = -1.0e9;

  function automatic void link_note(bit from_lane, logic [7:0] code);
    link_word_t word;
    word.at = $realtime;
    word.from_lane = from_lane;
    word.code = code;
    link_log.push_back(word);
  endfunction

  always @(posedge tx_clk)
    if (link_log_on && phy_tx_ctrl === CTRL_PRIMITIVE && !(phy_tx_data[7:0] inside {P_IDLE, P_ALIGN}))
      link_note(1, phy_tx_data[7:0]);

  always @(posedge rx_clk)
    if (link_log_on && phy_rx_ctrl === CTRL_PRIMITIVE && !(phy_rx_data[7:0] inside {P_IDLE, P_ALIGN}))
      link_note(0, phy_rx_data[7:0]);

  always @(posedge close_ack or negedge close_ack) close_ack_time = $realtime;

  // the time of the first primitive of either code after a time, or -1
  function automatic real link_find(bit from_lane, logic [7:0] code, logic [7:0] other_code, real after);
    foreach (link_log[i])
      if (link_log[i].from_lane == from_lane && link_log[i].at > after &&
          (link_log[i].code == code || link_log[i].code == other_code))
        return link_log[i].at;
    return -1.0;
  endfunction

  // the number of primitives of a code after a time
  function automatic int link_count(bit from_lane, logic [7:0] code, real after);
    int count = 0;
    foreach (link_log[i])
      if (link_log[i].from_lane == from_lane && link_log[i].at > after && link_log[i].code == code) count++;
    return count;
  endfunction

  function automatic logic [7:0] link_code_at(bit from_lane, real at);
    foreach (link_log[i])
      if (link_log[i].from_lane == from_lane && link_log[i].at == at) return link_log[i].code;
    return P_IDLE;
  endfunction

  function automatic string primitive_name(logic [7:0] code);
    case (code)
      P_ACK: return "ACK";
      P_NAK: return "NAK";
      P_OPEN_ACCEPT: return "OPEN_ACCEPT";
      P_OPEN_REJECT: return "OPEN_REJECT";
      default: return $sformatf("primitive %h", code);
    endcase
  endfunction

  `define WAIT_EDGE(clock, condition, timeout, what) \
    begin \
      real wait_end = $realtime + (timeout); \
      while (!(condition) && $realtime < wait_end) @(negedge clock); \
      if (!(condition)) fail($sformatf("timed out waiting for %s", what)); \
    end

  // let the host open a connection and send the frames that it holds, and no others
  task automatic host_send(tb_frame frames[$]);
    foreach (frames[i]) host.send_queue.push_back(frames[i]);
    host_knob[0].frame_limit = host_status[0].frames_made;
    host_knob[0].stay_closed = 0;
    host_knob[0].active = 1;
  endtask

  // The host ends a connection with DONE right after its last frame. The lane must answer the frame before it
  // sends DONE, over frames of 3 to 9 data words and DONE up to three words after the EOF.
  task automatic run_answer_before_done();
    int data_words[8] = '{3, 9, 5, 7, 4, 8, 6, 3};
    int gaps[8] = '{0, 1, 2, 3, 0, 1, 2, 3};
    note("answer_before_done: the last frame's answer goes out before the lane's DONE");
    host_setup(0, 0);
    for (int i = 0; i < 8; i++) begin
      int errors = error_count;
      real start = $realtime;
      real eof;
      real answer;
      real done;
      real close;
      tb_frame frame = make_frame(random_frame_type(), 128 + i, 0, 0, data_words[i] - 3);

      // queue DONE behind the frame once the frame is on the wire
      host_send('{frame});
      `WAIT_EDGE(rx_clk, host.sending == frame, 3000.0, "the host's frame")
      host.follow_frame_with_done(gaps[i]);
      `WAIT_FOR(host_status[0].state == HOST_IDLE, 3000.0, "the close after the host's DONE")

      // compare the first answer after the EOF with the lane's DONE
      eof = link_find(0, P_EOF, P_EOF, start);
      answer = link_find(1, P_ACK, P_NAK, eof);
      done = link_find(1, P_DONE, P_DONE, eof);
      close = link_find(1, P_CLOSE, P_CLOSE, eof);
      note($sformatf("case %0d: %0d data words, DONE %0d words after EOF; answer at +%0.1f ns, DONE at +%0.1f ns",
                     i, data_words[i], gaps[i], answer - eof, done - eof));
      if (answer < 0.0)
        fail($sformatf("frame of %0d data words, DONE %0d words after its EOF: the lane never answered the frame",
                       data_words[i], gaps[i]));
      else if (done >= 0.0 && done < answer)
        fail({$sformatf("frame of %0d data words, DONE %0d words after its EOF at %0.1f ns: ", data_words[i], gaps[i],
                        eof),
              $sformatf("the lane sent DONE at %0.1f ns and CLOSE at %0.1f ns before the frame's %s at %0.1f ns", done,
                        close, primitive_name(link_code_at(1, answer)), answer)});
      #200.0;
      if (error_count != errors) break;
    end
    host_knob[0].active = 0;
    answer_before_lane_done();
  endtask

  // The lane opens for a frame of its own, and the host follows its ACK of that frame at once with a frame of 12
  // to 43 data words. tx_pending_count falls only after the ACK, while the host's frame arrives, so the lane has
  // nothing of its own left from the word after that frame's EOF. It must still answer the frame before DONE.
  task automatic answer_before_lane_done();
    int data_words[4] = '{12, 20, 30, 43};
    for (int i = 0; i < 4; i++) begin
      int errors = error_count;
      real start = $realtime;
      real ack;
      real eof;
      real answer;
      real done;
      tb_frame frame = make_frame(random_frame_type(), 136 + i, 0, 0, data_words[i] - 3);

      // hold the ACK for the lane's frame, then send it with the host's frame behind it
      host_knob[0].hold_answers = 1;
      void'(agent_frame(host_knob[0].initiator, 4));
      `WAIT_EDGE(rx_clk, host_status[0].state == HOST_CONNECTED && host.answer_queue.size() > 0, 3000.0,
                 "the lane's frame")
      host_send('{frame});
      host_knob[0].hold_answers = 0;
      `WAIT_FOR(host_status[0].state == HOST_IDLE, 3000.0, "the close of the lane's connection")
      host_knob[0].active = 0;

      ack = link_find(0, P_ACK, P_ACK, start);
      eof = link_find(0, P_EOF, P_EOF, ack);
      answer = link_find(1, P_ACK, P_NAK, eof);
      done = link_find(1, P_DONE, P_DONE, start);
      note($sformatf("lane-opened case %0d: %0d data words, SOF %0.1f ns after the ACK; answer at +%0.1f ns, %s",
                     i, data_words[i], link_find(0, P_SOF, P_SOF, ack) - ack, answer - eof,
                     $sformatf("DONE at +%0.1f ns after the EOF", done - eof)));
      if (answer < 0.0)
        fail($sformatf("host frame of %0d data words on a lane-opened connection was never answered",
                       data_words[i]));
      else if (done < answer)
        fail({$sformatf("host frame of %0d data words right after the ACK at %0.1f ns, EOF at %0.1f ns: ",
                        data_words[i], ack, eof),
              $sformatf("the lane sent DONE at %0.1f ns before the frame's %s at %0.1f ns", done,
                        primitive_name(link_code_at(1, answer)), answer)});
      #200.0;
      if (error_count != errors) break;
    end
  endtask

  // The host sends OPEN in the word right after the CLOSE that ends a connection. The lane must hold the OPEN
  // until close_ack toggles and then accept it, however late after the lane's CLOSE the host sends its own.
  // The host opens each connection itself, since the lane's DONE on a connection that it opened follows
  // other rules.
  task automatic run_open_after_close();
    int delays[5] = '{0, 1, 2, 3, 5};
    note("open_after_close: an OPEN right after the CLOSE exchange is held for close_ack, then accepted");
    host_setup(0, 0);
    host_knob[0].reopen_gap_ns = 0.0;
    for (int i = 0; i < 5; i++) begin
      int errors = error_count;
      int count = host_status[0].frames_acked;
      real start = $realtime;
      real host_close_time;
      real open;
      real answer;

      // carry one frame, then send DONE and hold the host's CLOSE
      host_knob[0].no_close = 1;
      host_send('{make_frame(random_frame_type(), 160 + i, 0, 0, 4)});
      `WAIT_FOR(host_status[0].frames_acked != count, 3000.0, "the host's frame")
      host_knob[0].request_done = 1;

      // send CLOSE and OPEN back to back once the lane's CLOSE has arrived
      `WAIT_EDGE(rx_clk, host.close_received, 3000.0, "the lane's CLOSE")
      repeat (delays[i]) @(negedge rx_clk);
      host.send_queue.push_back(make_frame(random_frame_type(), 170 + i, 0, 0, 4));
      host.close_now();
      host_knob[0].no_close = 0;
      `WAIT_EDGE(rx_clk, link_find(0, P_CLOSE, P_CLOSE, start) >= 0.0, 100.0, "the host's CLOSE")
      host_close_time = link_find(0, P_CLOSE, P_CLOSE, start);
      `WAIT_FOR(link_find(1, P_OPEN_ACCEPT, P_OPEN_REJECT, host_close_time) >= 0.0, 3000.0,
                "an answer to the host's OPEN")
      open = link_find(0, P_OPEN, P_OPEN, host_close_time);
      answer = link_find(1, P_OPEN_ACCEPT, P_OPEN_REJECT, open);
      note($sformatf("case %0d: the host's CLOSE %0d words after the lane's; %s %0.1f ns after the OPEN", i, delays[i],
                     primitive_name(link_code_at(1, answer)), answer - open));
      if (open - host_close_time > 1.5 * tx_period)
        fail($sformatf("the host's OPEN left %0.1f ns after its CLOSE, not in the next word", open - host_close_time));
      if (link_code_at(1, answer) != P_OPEN_ACCEPT)
        fail({$sformatf("OPEN in the word after the host's CLOSE at %0.1f ns, ", host_close_time),
              $sformatf("%0d words after the lane's CLOSE: the enabled idle lane answered %s at %0.1f ns", delays[i],
                        primitive_name(link_code_at(1, answer)), answer)});
      else if (close_ack_time < open || answer < close_ack_time)
        fail($sformatf("OPEN at %0.1f ns accepted at %0.1f ns, before close_ack toggled", open, answer));
      else if (answer - close_ack_time > 24.0 * tx_period)
        fail($sformatf("OPEN accepted %0.1f ns after close_ack toggled", answer - close_ack_time));

      // carry the frame, then close
      `WAIT_FOR(host_status[0].state == HOST_CONNECTED && host.send_queue.size() == 0 && host.unanswered.size() == 0,
                3000.0, "the frame on the new connection")
      host_close();
      if (error_count != errors) break;
    end
    host_knob[0].active = 0;
    host_knob[0].reopen_gap_ns = 300.0;
  endtask

  // time of the last request word pushed into the transmit FIFO
  real request_push_time = -1.0e9;

  always @(posedge core_clk)
    if (txq_valid && txq_ready && txq_data[71:64] == 8'b10_000001) request_push_time = $realtime;

  task automatic core_reset_pulse(real length);
    core_rst_n = 0;
    disturbed();
    core_reset_seen();
    #(length);
    core_rst_n = 1;
    reset_released();
    link_reset_release_time = $realtime;
  endtask

  // A core reset ends while the link layer takes the last word of a host frame. The connection closes, and
  // 400 ns later the host opens a new one with two frames of 43 data words, on credit granted after the reset.
  // The frame in flight may be answered NAK, the new connection's frames must be ACKed and their credit granted
  // again. The handshake ends a fixed time after the release, so the cases move the release, counted from the
  // EOF, across the tx_clk cycle in which the last word arrives and one cycle either side of it.
  task automatic run_frame_after_core_reset();
    int data_words[6] = '{20, 120, 43, 64, 100, 20};
    real releases[6] = '{23.4, 25.1, 26.6, 28.0, 29.5, 31.2};
    real lengths[6] = '{12.0, 1.0, 30.0, 20.0, 30.0, 5.0};
    note("frame_after_core_reset: frames after a core reset at a frame's last word are ACKed");
    host_setup(0, 0);
    host_knob[0].reopen_gap_ns = 400.0;
    agent.check_connection_number = 0;
    for (int i = 0; i < 6; i++) begin
      int errors = error_count;
      real start = $realtime;
      real eof;
      real reopen;
      real answer;
      tb_frame frames[$];
      tb_frame frame = make_frame(random_frame_type(), 192 + i, 0, 0, data_words[i] - 3);

      // Reckon the EOF from the SOF, one word a cycle, since the reset may begin before it. The frames are short
      // enough that the host puts no ALIGN inside them.
      host_send('{frame});
      `WAIT_EDGE(rx_clk, link_find(0, P_SOF, P_SOF, start) >= 0.0, 3000.0, "the host's SOF")
      eof = link_find(0, P_SOF, P_SOF, start) + (data_words[i] + 2) * tx_period;
      #(eof + releases[i] - lengths[i] - $realtime);
      core_reset_pulse(lengths[i]);
      `WAIT_FOR(host_status[0].state == HOST_IDLE, 3000.0, "the close after the core reset")
      note($sformatf("case %0d: %0d data words, core reset of %0.1f ns released %0.1f ns after the EOF", i,
                     data_words[i], lengths[i], link_reset_release_time - link_find(0, P_EOF, P_EOF, start)));

      // open a new connection for two frames
      for (int f = 0; f < 2; f++) frames.push_back(make_frame(random_frame_type(), 200 + 2 * i + f, 0, 0, 40));
      reopen = $realtime;
      host_send(frames);
      `WAIT_FOR(host.send_queue.size() == 0 && host.sending == null && host.unanswered.size() == 0, 4000.0,
                "the answers to the new connection's frames")
      reopen = link_find(0, P_OPEN, P_OPEN, reopen);
      answer = reopen;
      for (int f = 0; f < 2; f++) begin
        answer = link_find(1, P_ACK, P_NAK, answer);
        if (answer < 0.0) begin
          fail($sformatf("frame %0d of the connection after the core reset had no answer", f + 1));
          break;
        end
        if (link_code_at(1, answer) != P_ACK) begin
          fail({$sformatf("core reset of %0.1f ns released %0.1f ns after the EOF of a frame of %0d data words: ",
                          lengths[i], releases[i], data_words[i]),
                $sformatf("frame %0d of the next connection (43 data words, on credit granted after the reset) ", f + 1),
                $sformatf("answered NAK at %0.1f ns", answer)});
          break;
        end
      end
      `WAIT_FOR(host_status[0].lane_credit >= agent.credit_window, 1000.0, "the credit after the new frames")
      host_close();
      if (error_count != errors) break;
    end
    host_knob[0].active = 0;
    host_knob[0].reopen_gap_ns = 300.0;
  endtask

  // An idle lane sends OPEN for a frame from the top, and the host accepts it 200 ns later. A core reset of 1 to
  // 20 ns comes between the two, or begins just before the OPEN leaves. The accepted connection must end with
  // the lane's DONE and CLOSE, or carry on; the host must never stay connected to an idle lane.
  task automatic run_core_reset_opening();
    // Each case gives the reset's start from the lane's OPEN and its length. A negative start counts back from
    // the time at which the OPEN would leave, reckoned from the request word's push in the earlier cases. The
    // OPEN leaves only if the reset begins less than about one tx_clk cycle ahead of it.
    real starts[8] = '{3.0, 40.0, 110.0, 178.0, 196.0, -3.0, -2.0, -0.8};
    real lengths[8] = '{1.0, 20.0, 8.0, 20.0, 1.0, 12.0, 20.0, 3.0};
    real latency = -1.0;
    note("core_reset_opening: a host that accepts the lane's OPEN across a core reset is closed or served");
    host_setup(0, 0);
    host_knob[0].ignore_opens = 1;
    agent.check_connection_number = 0;
    for (int i = 0; i < 8; i++) begin
      int errors = error_count;
      int closes = host_status[0].closes_completed;
      real start = $realtime;
      real open;
      real reset_time = -1.0;
      real accept;

      void'(agent_frame(host_knob[0].initiator, 10));
      if (starts[i] < 0.0) begin
        // begin the reset a little before the OPEN would leave, from the latency seen so far
        `WAIT_EDGE(core_clk, request_push_time > start, 3000.0, "the request word")
        if (request_push_time + latency + starts[i] > $realtime) #(request_push_time + latency + starts[i] - $realtime);
        reset_time = $realtime;
        core_reset_pulse(lengths[i]);
        while (link_find(1, P_OPEN, P_OPEN, start) < 0.0 && $realtime < reset_time + 100.0) @(negedge tx_clk);
        open = link_find(1, P_OPEN, P_OPEN, start);
        if (open < 0.0) begin
          note($sformatf("case %0d: core reset of %0.1f ns, no OPEN left, nothing to accept", i, lengths[i]));
          #500.0;
          require(link_find(1, P_OPEN, P_OPEN, start) < 0.0, "the lane sent OPEN for a frame that a core reset voided");
          continue;
        end
      end else begin
        `WAIT_EDGE(tx_clk, link_find(1, P_OPEN, P_OPEN, start) >= 0.0, 3000.0, "the lane's OPEN")
        open = link_find(1, P_OPEN, P_OPEN, start);
        if (latency < 0.0) latency = open - request_push_time;
        #(open + starts[i] - $realtime);
        reset_time = $realtime;
        core_reset_pulse(lengths[i]);
      end

      // accept 200 ns after the OPEN
      #(open + 200.0 - $realtime);
      @(negedge rx_clk);
      host.accept_lane_open(host_status[0].last_open_initiator);
      accept = $realtime;
      note($sformatf("case %0d: core reset of %0.1f ns at %0.1f ns from the lane's OPEN, accepted at +%0.1f ns", i,
                     lengths[i], reset_time - open, accept - open));
      while (host_status[0].closes_completed == closes && host_status[0].state == HOST_CONNECTED &&
             $realtime < accept + 1000.0)
        #10.0;
      if (host_status[0].state == HOST_CONNECTED) begin
        string seen = "nothing";
        if (link_find(1, P_DONE, P_CLOSE, accept) >= 0.0) seen = "DONE or CLOSE but did not end the connection";
        else if (link_find(1, P_RRDY, P_RRDY, accept) >= 0.0) seen = "RRDY but no DONE";
        fail({$sformatf("core reset of %0.1f ns at %0.1f ns from the lane's OPEN: ", lengths[i], reset_time - open),
              $sformatf("after the host's OPEN_ACCEPT at %0.1f ns the lane sent %s in 1 us, ", accept, seen),
              "and the host stays connected to an idle lane"});
        break;
      end
      #200.0;
      if (error_count != errors) break;
    end
    host_knob[0].ignore_opens = 0;
  endtask

  // The host's OPEN reaches the lane in the word in which the lane, about to open for a frame of its own, sends
  // ALIGN instead of its OPEN. With its own OPEN not yet on the link, the lane must take the host's OPEN as an
  // idle lane does: accept it and send its frame on that connection, with no OPEN of its own. The word comes from
  // a lane-opened and a host-opened connection first, since the lane sends ALIGN every 256 words, and the cases
  // move the lane's request and the host's OPEN by a tx_clk cycle either side of it.
  task automatic run_open_at_align();
    int request_shift[5] = '{0, 0, 1, -1, 0};
    int open_shift[5] = '{0, 1, 0, 0, -1};
    real release_time;
    real open_latency;
    real accept_latency;
    real start;
    int initiator;
    note("open_at_align: a host OPEN in the lane's ALIGN word ahead of its own OPEN is accepted");
    host_setup(0, 0);
    initiator = host_knob[0].initiator;

    // the lane's OPEN, from the release of tx_complete_count
    agent.hold_complete = 1;
    start = $realtime;
    void'(agent_frame(initiator, 4));
    #100.0;
    @(negedge core_clk);
    agent.hold_complete = 0;
    release_time = $realtime;
    `WAIT_FOR(link_find(1, P_OPEN, P_OPEN, start) >= 0.0, 1000.0, "the lane's OPEN")
    open_latency = link_find(1, P_OPEN, P_OPEN, start) - release_time;
    `WAIT_FOR(host_status[0].state == HOST_IDLE && agent.tx_frames.size() == 0, 3000.0, "the lane's connection")
    #300.0;

    // the lane's OPEN_ACCEPT, from the host's OPEN
    start = $realtime;
    host_send('{make_frame(random_frame_type(), 144, 0, 0, 4)});
    `WAIT_FOR(host_status[0].state == HOST_CONNECTED, 1000.0, "the host's connection")
    accept_latency = link_find(1, P_OPEN_ACCEPT, P_OPEN_ACCEPT, start) - link_find(0, P_OPEN, P_OPEN, start);
    `WAIT_FOR(host.send_queue.size() == 0 && host.sending == null && host.unanswered.size() == 0, 2000.0,
              "the host's frame")
    host_close();
    host_knob[0].active = 0;
    note($sformatf("the lane's OPEN %0.1f ns after the release, its OPEN_ACCEPT %0.1f ns after the host's OPEN",
                   open_latency, accept_latency));

    for (int i = 0; i < 5; i++) begin
      int errors = error_count;
      int opens = host_status[0].opens_from_lane;
      real align_time;
      real release_at;
      real open_at;
      bit released;
      bit opened;

      // the next lane ALIGN at least 150 ns ahead, in the time base of the link log
      align_time = host_status[0].last_lane_align_time;
      while (align_time < $realtime + 150.0) align_time += 256 * tx_period;
      release_at = align_time - open_latency + request_shift[i] * tx_period;
      open_at = align_time + tx_period - accept_latency + open_shift[i] * tx_period;

      // The request waits for its tx_complete_count. The host's OPEN leaves at the rx_clk edge after host_send,
      // and the link log takes it one edge later.
      agent.hold_complete = 1;
      released = 0;
      opened = 0;
      start = $realtime;
      void'(agent_frame(initiator, 4));
      while (!released || !opened) begin
        @(negedge core_clk);
        if (!released && $realtime + core_period / 2.0 >= release_at) begin
          agent.hold_complete = 0;
          released = 1;
        end
        if (!opened && $realtime + 2.0 * tx_period >= open_at) begin
          @(negedge rx_clk);
          host_send('{make_frame(random_frame_type(), 145 + i, 0, 0, 4)});
          opened = 1;
        end
      end

      `WAIT_FOR(host_status[0].state == HOST_CONNECTED && agent.tx_frames.size() == 0 &&
                host.send_queue.size() == 0 && host.sending == null && host.unanswered.size() == 0, 3000.0,
                "both frames")
      note($sformatf("case %0d: lane ALIGN at %0.1f ns, host OPEN at %0.1f ns, %s at %0.1f ns, %0d OPEN from the lane",
                     i, align_time, link_find(0, P_OPEN, P_OPEN, start),
                     primitive_name(link_code_at(1, link_find(1, P_OPEN_ACCEPT, P_OPEN_REJECT, start))),
                     link_find(1, P_OPEN_ACCEPT, P_OPEN_REJECT, start), host_status[0].opens_from_lane - opens));
      host_close();
      host_knob[0].active = 0;
      if (error_count != errors) break;
    end
  endtask

  // Send one RRDY in the next free word through the host's credit window, and close the window again once it is
  // out. Call between rx_clk edges. The window is set from the host's unused count, so a SOF that the host hears
  // meanwhile still lets exactly one RRDY go.
  task automatic host_rrdy();
    real sent = host_status[0].last_rrdy_sent_time;
    host_knob[0].rrdy_window = host_status[0].host_credit + 1;
    `WAIT_EDGE(rx_clk, host_status[0].last_rrdy_sent_time != sent, 200.0, "the host's RRDY")
    host_knob[0].rrdy_window = 0;
  endtask

  // The host's connection has used up its credit and three frames of 4 to 20 data words wait on the lane. The
  // host then sends exactly two RRDY with 0 to 13 words between them, which moves the second from before the
  // lane's first SOF to after it, so that one case decodes it in the tx_clk cycle in which the lane starts its
  // first frame. The lane must send two frames, and the third only after a further RRDY.
  task automatic run_rrdy_at_frame_start();
    int second_words[3] = '{4, 12, 7};
    int third_words[3] = '{9, 20, 4};
    int initiator;
    note("rrdy_at_frame_start: two RRDY from the host let exactly two frames go");
    host_setup(0, 0);
    initiator = host_knob[0].initiator;

    // Open with two RRDY and use them up. Queue the frames only once both RRDY have reached the lane, because a
    // frame start in the cycle of the second would already be the case under test.
    host_knob[0].rrdy_window = 2;
    host_open(initiator);
    `WAIT_FOR(host_status[0].host_credit == 2 && host.send_queue.size() == 0 && host.sending == null &&
              host.unanswered.size() == 0, 3000.0, "the host's first two RRDY and its frame")
    host_knob[0].rrdy_window = 0;
    #100.0;
    void'(agent_frame(initiator, 1));
    void'(agent_frame(initiator, 17));
    `WAIT_FOR(agent.tx_frames.size() == 0 && host_status[0].host_credit == 0, 3000.0, "the frames on the first credit")

    for (int gap = 0; gap <= 13; gap++) begin
      int errors = error_count;
      real start = $realtime;
      real first;
      real second;
      real third;
      real sof;
      int sent;
      string side;

      // queue three frames without credit, which must wait
      require(host_status[0].host_credit == 0, $sformatf("the host holds %0d unused RRDY before case %0d",
                                                         host_status[0].host_credit, gap));
      void'(agent_frame(initiator, 17));
      void'(agent_frame(initiator, second_words[gap % 3] - 3));
      void'(agent_frame(initiator, third_words[gap % 3] - 3));
      #300.0;
      if (link_count(1, P_SOF, start) != 0) begin
        fail($sformatf("case %0d: the lane sent a frame with no RRDY from the host", gap));
        break;
      end

      // The first frame is long enough that no ACK can hold back the second RRDY.
      @(negedge rx_clk);
      host_rrdy();
      repeat (gap) @(negedge rx_clk);
      host_rrdy();
      `WAIT_FOR(agent.tx_frames.size() <= 1, 2000.0, "two frames on two RRDY")
      #300.0;
      first = link_find(0, P_RRDY, P_RRDY, start);
      second = link_find(0, P_RRDY, P_RRDY, first);
      sof = link_find(1, P_SOF, P_SOF, start);
      sent = link_count(1, P_SOF, start);
      side = sof > second ? "before" : "after";
      note($sformatf("case %0d: %0d words between the two RRDY, the second %0.1f ns %s the first SOF, %0d frames sent",
                     gap, gap, sof > second ? sof - second : second - sof, side, sent));
      require(second - first > (gap + 0.5) * tx_period && second - first < (gap + 1.5) * tx_period,
              $sformatf("the second RRDY left %0.1f ns after the first, not %0d words later", second - first, gap + 1));
      if (sent != 2) begin
        fail({$sformatf("two RRDY from the host at %0.1f ns and %0.1f ns, %0d words between them, ", first, second,
                        gap),
              $sformatf("with no credit before: the lane sent %0d frames for them, SOF at %0.1f ns", sent, sof)});
        break;
      end

      // a further RRDY for the third frame
      @(negedge rx_clk);
      host_rrdy();
      `WAIT_FOR(agent.tx_frames.size() == 0, 2000.0, "the third frame on a further RRDY")
      third = link_find(0, P_RRDY, P_RRDY, second);
      sof = link_find(1, P_SOF, P_SOF, link_find(1, P_SOF, P_SOF, sof));
      require(sof > third, $sformatf("case %0d: the third frame started at %0.1f ns, before its RRDY at %0.1f ns", gap,
                                     sof, third));
      if (error_count != errors) break;
    end
    host_close();
    host_knob[0].rrdy_window = 4;
    host_knob[0].active = 0;
  endtask

  // restart every domain and the host between tests of one run
  task automatic restart_link();
    host_knob[0].link_hold = 1;
    link_reset_count[0]++;
    core_rst_n = 0;
    tx_rst_n = 0;
    rx_rst_n = 0;
    disturbed();
    core_reset_seen();
    egress_untaken_void(0, 1);
    #30.0;
    core_rst_n = 1;
    #2.1;
    tx_rst_n = 1;
    rx_rst_n = 1;
    reset_released();
    link_reset_release_time = $realtime;
    link_release_time[0] = $realtime;
    host_setup(0, 0);
    host_knob[0].deaf_until = $realtime + 40.0;
    #300.0;
  endtask

  // a comma-separated list of directed link tests, one after another
  function automatic bit link_test(string name);
    return name inside {"answer_before_done", "open_after_close", "frame_after_core_reset", "core_reset_opening",
                        "open_at_align", "rrdy_at_frame_start"};
  endfunction

  function automatic string first_name(string names);
    for (int i = 0; i < names.len(); i++)
      if (names[i] == ",") return names.substr(0, i - 1);
    return names;
  endfunction

  task automatic run_link_tests(string names);
    string name = "";
    bit first = 1;
    link_log_on = 1;
    for (int i = 0; i <= names.len(); i++) begin
      if (i < names.len() && names[i] != ",") begin
        name = {name, names.substr(i, i)};
        continue;
      end
      if (!first) restart_link();
      first = 0;
      error_limit = error_count + 6;
      case (name)
        "answer_before_done": run_answer_before_done();
        "open_after_close": run_open_after_close();
        "frame_after_core_reset": run_frame_after_core_reset();
        "core_reset_opening": run_core_reset_opening();
        "open_at_align": run_open_at_align();
        "rrdy_at_frame_start": run_rrdy_at_frame_start();
        default: fail($sformatf("unknown test %s", name));
      endcase
      link_log.delete();
      name = "";
    end
    finish_run(1);
  endtask

  initial begin
    #(watchdog_ns);
    $display("ERROR at %0.3f ns: watchdog, the run did not finish", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    real period;
    if (!$value$plusargs("test=%s", test)) test = "frames";
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    $display("test %s, core_clk period %0.3f ns", test, core_period);
    if (!crc32_self_test()) fail("the bench's CRC-32 gives wrong known answers");
    tags_forget();
    egress_rewrites_header = 0;
    bad_frames_delivered = 1;
    host_setup(0, 0);
    scan_run = test == "scan_clock";
    if (scan_run) note($sformatf("scan_clk running at %0.1f ns", scan_period));
    power_on_reset();
    case (test)
      "frames": run_frames();
      "elastic_slow": run_elastic(-200.0);
      "elastic_fast": run_elastic(200.0);
      "connection": run_connection();
      "credit_timeout": run_credit_timeout();
      "reset_core": run_reset("core");
      "reset_tx": run_reset("tx");
      "reset_rx": run_reset("rx");
      "scan_clock": run_scan_clock();
      "credit_overrun": run_credit_overrun();
      default: begin
        if (link_test(first_name(test))) begin
          run_link_tests(test);
        end else begin
          fail($sformatf("unknown test %s", test));
          $display("BENCH FAIL");
          $finish;
        end
      end
    endcase
  end

endmodule
