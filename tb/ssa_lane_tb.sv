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
    .scan_clk(1'b0),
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

  // the core ports close at once when a reset behind them asserts
  always @(negedge core_rst_n or negedge tx_rst_n) begin
    #0.05;
    if (armed && (rxq_valid !== 1'b0 || txq_ready !== 1'b0))
      fail($sformatf("core port still open just after a reset asserted: rxq_valid %b txq_ready %b", rxq_valid,
                     txq_ready));
  end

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

  // The core ports stay closed from a core or tx reset until at least the second edge of that domain's clock
  // after the release, since the reset passes two synchronizing stages there.
  int core_edges_after_release = 99;

  always @(posedge core_clk) begin
    if (armed && (!core_rst_n || !tx_rst_n || core_edges_after_release < 2 || tx_edges_after_release < 2) &&
        (rxq_valid !== 1'b0 || txq_ready !== 1'b0))
      fail($sformatf("core port open %0d core_clk and %0d tx_clk edges after a reset: rxq_valid %b txq_ready %b",
                     core_edges_after_release, tx_edges_after_release, rxq_valid, txq_ready));
    if (!core_rst_n) core_edges_after_release = 0;
    else if (core_edges_after_release < 99) core_edges_after_release++;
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
          if (round == 1) #30.0;
          else @(posedge tx_clk);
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
      default: begin
        fail($sformatf("unknown test %s", test));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
