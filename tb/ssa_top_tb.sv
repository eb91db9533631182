// Sukkur-SSA top-level testbench

`timescale 1ns / 1ps

module ssa_top_tb;

  import ssa_tb_pkg::*;
  import ssa_tb_crc_pkg::*;

  // clocks, stoppable one by one
  real core_period = 0.833;
  real tx_period = 3.3333;
  real dut_period = 5.0;
  real rx_period[8];
  bit core_run = 1;
  bit tx_run = 1;
  bit dut_run = 1;
  bit rx_run[8];
  logic core_clk = 0;
  logic tx_clk = 0;
  logic dut_clk = 0;
  logic rx_clk[8];

  logic core_rst_n = 1;
  logic tx_rst_n = 1;
  logic dut_rst_n = 1;
  logic rx_rst_n[8];

  logic [63:0] phy_rx_data[8];
  logic [7:0] phy_rx_ctrl[8];
  logic [63:0] phy_tx_data[8];
  logic [7:0] phy_tx_ctrl[8];
  logic [127:0] dut_in_data;
  logic dut_in_valid;
  logic dut_in_ready;
  logic [127:0] dut_out_data;
  logic dut_out_valid;
  logic dut_out_ready;
  logic [39:0] scan_out;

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

  initial begin : dut_clock
    real edge_time;
    edge_time = 0.7;
    forever begin
      edge_time += dut_period / 2.0;
      #(edge_time - $realtime);
      if (dut_run || dut_clk) dut_clk = ~dut_clk;
    end
  end

  // lane clocks spread over +-140 ppm around tx_clk
  for (genvar k = 0; k < 8; k++) begin : g_rx_clock
    initial begin
      real edge_time;
      edge_time = 0.1 + 0.37 * k;
      rx_clk[k] = 0;
      rx_rst_n[k] = 1;
      rx_run[k] = 1;
      rx_period[k] = 3.3333 * (1.0 + (k - 3.5) * 40.0e-6);
      forever begin
        edge_time += rx_period[k] / 2.0;
        #(edge_time - $realtime);
        if (rx_run[k] || rx_clk[k]) rx_clk[k] = ~rx_clk[k];
      end
    end
  end

  ssa_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n),
    .dut_clk(dut_clk),
    .dut_rst_n(dut_rst_n),
    .rx_clk_0(rx_clk[0]),
    .rx_rst_n_0(rx_rst_n[0]),
    .rx_clk_1(rx_clk[1]),
    .rx_rst_n_1(rx_rst_n[1]),
    .rx_clk_2(rx_clk[2]),
    .rx_rst_n_2(rx_rst_n[2]),
    .rx_clk_3(rx_clk[3]),
    .rx_rst_n_3(rx_rst_n[3]),
    .rx_clk_4(rx_clk[4]),
    .rx_rst_n_4(rx_rst_n[4]),
    .rx_clk_5(rx_clk[5]),
    .rx_rst_n_5(rx_rst_n[5]),
    .rx_clk_6(rx_clk[6]),
    .rx_rst_n_6(rx_rst_n[6]),
    .rx_clk_7(rx_clk[7]),
    .rx_rst_n_7(rx_rst_n[7]),
    .phy0_rx_data(phy_rx_data[0]),
    .phy0_rx_ctrl(phy_rx_ctrl[0]),
    .phy0_tx_data(phy_tx_data[0]),
    .phy0_tx_ctrl(phy_tx_ctrl[0]),
    .phy1_rx_data(phy_rx_data[1]),
    .phy1_rx_ctrl(phy_rx_ctrl[1]),
    .phy1_tx_data(phy_tx_data[1]),
    .phy1_tx_ctrl(phy_tx_ctrl[1]),
    .phy2_rx_data(phy_rx_data[2]),
    .phy2_rx_ctrl(phy_rx_ctrl[2]),
    .phy2_tx_data(phy_tx_data[2]),
    .phy2_tx_ctrl(phy_tx_ctrl[2]),
    .phy3_rx_data(phy_rx_data[3]),
    .phy3_rx_ctrl(phy_rx_ctrl[3]),
    .phy3_tx_data(phy_tx_data[3]),
    .phy3_tx_ctrl(phy_tx_ctrl[3]),
    .phy4_rx_data(phy_rx_data[4]),
    .phy4_rx_ctrl(phy_rx_ctrl[4]),
    .phy4_tx_data(phy_tx_data[4]),
    .phy4_tx_ctrl(phy_tx_ctrl[4]),
    .phy5_rx_data(phy_rx_data[5]),
    .phy5_rx_ctrl(phy_rx_ctrl[5]),
    .phy5_tx_data(phy_tx_data[5]),
    .phy5_tx_ctrl(phy_tx_ctrl[5]),
    .phy6_rx_data(phy_rx_data[6]),
    .phy6_rx_ctrl(phy_rx_ctrl[6]),
    .phy6_tx_data(phy_tx_data[6]),
    .phy6_tx_ctrl(phy_tx_ctrl[6]),
    .phy7_rx_data(phy_rx_data[7]),
    .phy7_rx_ctrl(phy_rx_ctrl[7]),
    .phy7_tx_data(phy_tx_data[7]),
    .phy7_tx_ctrl(phy_tx_ctrl[7]),
    .dut_in_data(dut_in_data),
    .dut_in_valid(dut_in_valid),
    .dut_in_ready(dut_in_ready),
    .dut_out_data(dut_out_data),
    .dut_out_valid(dut_out_valid),
    .dut_out_ready(dut_out_ready),
    .scan_clk(1'b0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(40'h0),
    .scan_out(scan_out)
  );

  for (genvar k = 0; k < 8; k++) begin : g_host
    ssa_tb_host_link #(.LANE(k)) host (
      .rx_clk(rx_clk[k]),
      .tx_clk(tx_clk),
      .phy_rx_data(phy_rx_data[k]),
      .phy_rx_ctrl(phy_rx_ctrl[k]),
      .phy_tx_data(phy_tx_data[k]),
      .phy_tx_ctrl(phy_tx_ctrl[k])
    );
  end

  ssa_tb_dut_stream dut_model (
    .dut_clk(dut_clk),
    .core_rst_n(core_rst_n),
    .dut_rst_n(dut_rst_n),
    .dut_in_data(dut_in_data),
    .dut_in_valid(dut_in_valid),
    .dut_in_ready(dut_in_ready),
    .dut_out_data(dut_out_data),
    .dut_out_valid(dut_out_valid),
    .dut_out_ready(dut_out_ready)
  );

  // Receive credit, one monitor a lane. A bench of the top sees no lane's rxq, so each monitor follows its
  // lane's PHY ports to the frames on dut_out that carry its lane number, in the lane's own order.
  for (genvar k = 0; k < 8; k++) begin : g_credit
    ssa_tb_credit_monitor #(.LANE(k), .AT_TOP(1)) monitor (
      .rx_clk(rx_clk[k]),
      .tx_clk(tx_clk),
      .core_clk(core_clk),
      .dut_clk(dut_clk),
      .rx_rst_n(rx_rst_n[k]),
      .tx_rst_n(tx_rst_n),
      .core_rst_n(core_rst_n),
      .dut_rst_n(dut_rst_n),
      .phy_rx_data(phy_rx_data[k]),
      .phy_rx_ctrl(phy_rx_ctrl[k]),
      .phy_tx_data(phy_tx_data[k]),
      .phy_tx_ctrl(phy_tx_ctrl[k]),
      .rxq_data(72'h0),
      .rxq_valid(1'b0),
      .rxq_ready(1'b0),
      .dut_out_data(dut_out_data),
      .dut_out_valid(dut_out_valid),
      .dut_out_ready(dut_out_ready)
    );
  end

  // the DUT port closes at once when its own reset asserts
  always @(negedge dut_rst_n) begin
    #0.05;
    if (armed && (dut_in_ready !== 1'b0 || dut_out_valid !== 1'b0))
      fail($sformatf("DUT port still open just after a DUT reset asserted: dut_in_ready %b dut_out_valid %b",
                     dut_in_ready, dut_out_valid));
  end

  // The DUT port stays closed from a core or DUT reset until at least the second edge of that domain's clock
  // after the release, since the reset passes two synchronizing stages there. A core reset reaches the running
  // dut_clk domain through two stages too, so the port may stay open until the second dut_clk edge after it.
  int core_edges_after_release = 99;
  int dut_edges_after_release = 99;
  int dut_edges_after_core_reset = 99;

  always @(posedge core_clk) begin
    if (!core_rst_n) core_edges_after_release = 0;
    else if (core_edges_after_release < 99) core_edges_after_release++;
  end

  always @(negedge core_rst_n) dut_edges_after_core_reset = 0;

  always @(posedge dut_clk) begin
    bit core_closed;
    core_closed = (!core_rst_n || core_edges_after_release < 2) && dut_edges_after_core_reset >= 2;
    if (armed && (core_closed || !dut_rst_n || dut_edges_after_release < 2) &&
        (dut_in_ready !== 1'b0 || dut_out_valid !== 1'b0))
      fail($sformatf("DUT port open %0d core_clk and %0d dut_clk edges after a reset: dut_in_ready %b dut_out_valid %b",
                     core_edges_after_release, dut_edges_after_release, dut_in_ready, dut_out_valid));
    if (!dut_rst_n) dut_edges_after_release = 0;
    else if (dut_edges_after_release < 99) dut_edges_after_release++;
    if (dut_edges_after_core_reset < 99) dut_edges_after_core_reset++;
  end

  // every phy_tx is IDLE from the first tx_clk edge of a tx reset until its synchronizer releases
  int tx_edges_after_release = 99;
  bit phy_idle_due;

  always @(posedge tx_clk) begin
    for (int k = 0; k < 8; k++)
      if (armed && phy_idle_due && (phy_tx_ctrl[k] !== CTRL_PRIMITIVE || phy_tx_data[k][7:0] !== P_IDLE))
        fail($sformatf("phy%0d_tx is %h %h during a tx reset, not IDLE", k, phy_tx_ctrl[k], phy_tx_data[k][7:0]));
    if (!tx_rst_n) tx_edges_after_release = 0;
    else if (tx_edges_after_release < 99) tx_edges_after_release++;
    phy_idle_due = !tx_rst_n || tx_edges_after_release <= 2;
  end

  `define WAIT_FOR(condition, timeout, what) \
    begin \
      real wait_end = $realtime + (timeout); \
      while (!(condition) && $realtime < wait_end) #10.0; \
      if (!(condition)) fail($sformatf("timed out waiting for %s", what)); \
    end

  string test;
  real test_start_ns;
  real watchdog_ns = 60000.0;
  int credit_per_lane = 4;
  int expected_retry_delay = 16;
  int expected_credit_timeout = 18750;

  // helpers
  task automatic wait_ns(real delay);
    #(delay);
  endtask

  function automatic void hosts_setup(int active_mask, bit short_frames);
    for (int k = 0; k < 8; k++) begin
      host_defaults(k, active_mask[k]);
      host_knob[k].tag_count = 16;
      host_knob[k].tag_base = 16 * k;
      host_knob[k].short_frames = short_frames;
      host_knob[k].credit_bound = credit_per_lane;
      host_knob[k].check_in_flight = !short_frames;
      host_knob[k].connection_limit_ns = 4000.0;
    end
  endfunction

  function automatic void link_reset(int lane);
    link_reset_count[lane]++;
    host_knob[lane].deaf_until = $realtime + 40.0;
  endfunction

  // Drive each reset low after time 0 rather than from it, so that the falling edge reaches the
  // asynchronous reset of every synchronizer before the first clock edge.
  task automatic power_on_reset();
    for (int k = 0; k < 8; k++) host_knob[k].link_hold = 1;
    #0.05;
    core_rst_n = 0;
    tx_rst_n = 0;
    dut_rst_n = 0;
    for (int k = 0; k < 8; k++) rx_rst_n[k] = 0;
    #5.0;
    armed = 1;
    #30.0;
    dut_rst_n = 1;
    #1.3;
    core_rst_n = 1;
    #2.1;
    tx_rst_n = 1;
    for (int k = 0; k < 8; k++) rx_rst_n[k] = 1;
    for (int k = 0; k < 8; k++) begin
      host_knob[k].link_hold = 0;
      host_knob[k].deaf_until = $realtime + 40.0;
      link_release_time[k] = $realtime;
    end
    #200.0;
  endtask

  task automatic rate_window(string name, real window, output real egress_gbps, output real ingress_gbps);
    longint egress_start = egress_beats;
    longint ingress_start = ingress_beats;
    real start = $realtime;
    #(window);
    egress_gbps = 128.0 * (egress_beats - egress_start) / ($realtime - start);
    ingress_gbps = 128.0 * (ingress_beats - ingress_start) / ($realtime - start);
    $display("FIGURE %s_egress_gbps %0.2f", name, egress_gbps);
    $display("FIGURE %s_ingress_gbps %0.2f", name, ingress_gbps);
  endtask

  function automatic void require(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  // a status read, checked under a mask, and waited for
  task automatic read_register(int address, logic [31:0] value, logic [31:0] mask);
    int replies = status_replies;
    real start = $realtime;
    send_status(address, value, mask);
    while (status_replies == replies && $realtime - start < 4000.0) @(posedge dut_clk);
    if (status_replies == replies) fail($sformatf("no reply to a read of register %h", address));
  endtask

  task automatic write_register(int address, logic [31:0] value);
    if (address == 8'h01)
      for (int k = 0; k < 8; k++) begin
        lane_enabled[k] = value[k];
        enable_change_time[k] = $realtime;
      end
    send_config(address, value);
    while (control_queue.size() > 0) @(posedge dut_clk);
    repeat (4) @(posedge dut_clk);
  endtask

  // stop new traffic and wait until every frame has arrived
  task automatic drain(real timeout);
    real start = $realtime;
    bit busy = 1;
    note("draining");
    for (int k = 0; k < 8; k++) host_knob[k].frame_limit = host_status[k].frames_made;
    dut_knob.respond = 0;
    while (busy && $realtime - start < timeout) begin
      #100.0;
      busy = egress_outstanding() > 0 || ingress_outstanding() > 0 || dut_model.backlog > 0 ||
             control_queue.size() > 0;
      for (int k = 0; k < 8; k++) if (host_status[k].frames_queued > 0) busy = 1;
    end
    if (busy)
      fail($sformatf("traffic did not drain in %0.0f ns: %0d egress and %0d ingress frames outstanding, %0d queued;%s",
                     timeout, egress_outstanding(), ingress_outstanding(), dut_model.backlog,
                     ingress_outstanding_list()));
    #300.0;
  endtask

  // registers and lane status once traffic has stopped
  task automatic quiet_checks(int crc_lanes, bit check_dropped);
    dut_knob.status_interval = 0;
    #200.0;
    read_register(8'h00, 32'h5353_4108, 32'hFFFF_FFFF);
    require(reply_occupancy == 64'h0, $sformatf("transmit occupancy %h with no frame in flight", reply_occupancy));
    for (int k = 0; k < 8; k++) begin
      logic [31:0] value = 0;
      logic [31:0] mask = 32'h7F00_0001;
      if (host_status[k].state == HOST_CONNECTED) begin
        value[0] = 1;
        value[15:8] = 8'(host_status[k].connection_initiator);
        mask[15:8] = 8'hFF;
      end
      if (crc_lanes[k]) begin
        value[23:16] = 8'(host_status[k].crc_errors_sent);
        mask[23:16] = 8'hFF;
      end
      if (host_status[k].state == HOST_OPENING) mask[0] = 0;
      read_register(8'h08 + k, value, mask);
    end
    if (check_dropped) begin
      read_register(8'h06, 32'h0, 32'h0);
      if (reply_value[8'h06][15:0] < dropped_expected || reply_value[8'h06][15:0] > dropped_expected + dropped_slack)
        fail($sformatf("DROPPED reads %0d, expected %0d to %0d", reply_value[8'h06][15:0], dropped_expected,
                       dropped_expected + dropped_slack));
    end
  endtask

  // with nothing pending, a lane ends every connection that it opened
  task automatic lane_connections_closed();
    for (int k = 0; k < 8; k++)
      `WAIT_FOR(!(host_status[k].state == HOST_CONNECTED && host_status[k].lane_opened), 2000.0,
                $sformatf("lane %0d to close the connection that it opened", k))
  endtask

  task automatic finish_run(int crc_lanes, bit check_dropped);
    drain(20000.0);
    lane_connections_closed();
    quiet_checks(crc_lanes, check_dropped);
    final_check();
    begin
      int void_frames = 0;
      for (int k = 0; k < 8; k++) void_frames += host_status[k].void_frames;
      $display("%s: %0d words to the DUT, %0d beats in, %0d beats out, %0d void frames NAKed", test,
               egress_frame_words, ingress_beats, egress_beats, void_frames);
    end
  endtask

  // resets in mid-traffic
  function automatic void core_reset_asserted();
    note("core reset asserted");
    disturbed();
    core_reset_seen();
    dut_model.abandon();
    dut_model.forget_tags();
    control_queue.delete();
    dropped_expected = 0;
    dropped_slack = 0;
  endfunction

  task automatic pulse_core_reset();
    @(posedge core_clk);
    #0.1;
    core_rst_n = 0;
    core_reset_asserted();
    @(posedge core_clk);
    #0.1;
    send_status(8'h00, 32'h5353_4108, 32'hFFFF_FFFF);
    core_rst_n = 1;
    reset_released();
    link_reset_release_time = $realtime;
    note("core reset released");
  endtask

  task automatic stopped_core_reset();
    core_run = 0;
    #2.0;
    core_rst_n = 0;
    core_reset_asserted();
    #20.0;
    send_status(8'h00, 32'h5353_4108, 32'hFFFF_FFFF);
    core_rst_n = 1;
    reset_released();
    link_reset_release_time = $realtime;
    note("core reset released");
    #3.0;
    core_run = 1;
  endtask

  function automatic void tx_reset_asserted();
    note("tx reset asserted");
    disturbed();
    tx_reset_time = $realtime;
    for (int k = 0; k < 8; k++) begin
      host_knob[k].link_hold = 1;
      link_reset(k);
      egress_untaken_void(k, 0);
    end
  endfunction

  function automatic void tx_reset_released();
    note("tx reset released");
    reset_released();
    link_reset_release_time = $realtime;
    for (int k = 0; k < 8; k++) begin
      host_knob[k].link_hold = 0;
      host_knob[k].deaf_until = $realtime + 40.0;
      host_knob[k].probe_open = 1;
      host_knob[k].probe_tx_reset = 1;
      link_release_time[k] = $realtime;
    end
  endfunction

  task automatic pulse_tx_reset();
    @(posedge tx_clk);
    #0.1;
    tx_rst_n = 0;
    tx_reset_asserted();
    @(posedge tx_clk);
    #0.1;
    tx_rst_n = 1;
    tx_reset_released();
  endtask

  task automatic stopped_tx_reset();
    tx_run = 0;
    #4.0;
    tx_rst_n = 0;
    tx_reset_asserted();
    #30.0;
    tx_rst_n = 1;
    tx_reset_released();
    #3.0;
    tx_run = 1;
  endtask

  function automatic void rx_reset_asserted(int lane);
    note($sformatf("rx reset of lane %0d asserted", lane));
    disturbed();
    host_knob[lane].link_hold = 1;
    link_reset(lane);
  endfunction

  function automatic void rx_reset_released(int lane);
    note($sformatf("rx reset of lane %0d released", lane));
    reset_released();
    host_knob[lane].link_hold = 0;
    host_knob[lane].deaf_until = $realtime + 40.0;
    host_knob[lane].probe_open = 1;
    link_release_time[lane] = $realtime;
  endfunction

  task automatic pulse_rx_reset(int lane);
    @(posedge rx_clk[lane]);
    #0.1;
    rx_rst_n[lane] = 0;
    rx_reset_asserted(lane);
    @(posedge rx_clk[lane]);
    #0.1;
    rx_rst_n[lane] = 1;
    rx_reset_released(lane);
  endtask

  task automatic stopped_rx_reset(int lane);
    rx_run[lane] = 0;
    #4.0;
    rx_rst_n[lane] = 0;
    rx_reset_asserted(lane);
    #30.0;
    rx_rst_n[lane] = 1;
    rx_reset_released(lane);
    #3.0;
    rx_run[lane] = 1;
  endtask

  function automatic void dut_reset_asserted();
    note("DUT reset asserted");
    disturbed();
    egress_heads_void();
    dut_model.cut_by_reset();
    dut_model.abandon();
  endfunction

  task automatic pulse_dut_reset();
    @(posedge dut_clk);
    #0.1;
    dut_rst_n = 0;
    dut_reset_asserted();
    @(posedge dut_clk);
    #0.1;
    send_status(8'h00, 32'h5353_4108, 32'hFFFF_FFFF);
    dut_rst_n = 1;
    reset_released();
    note("DUT reset released");
  endtask

  task automatic stopped_dut_reset();
    dut_run = 0;
    #6.0;
    dut_rst_n = 0;
    dut_reset_asserted();
    #30.0;
    send_status(8'h00, 32'h5353_4108, 32'hFFFF_FFFF);
    dut_rst_n = 1;
    reset_released();
    note("DUT reset released");
    #3.0;
    dut_run = 1;
  endtask

  // A DUT reset cuts a frame whose header has gone to the lane, and the host's NAK of the void frame retires it.
  // The host holds its answer until the reset is 1.2 us past, so that a second copy would count as a bad frame.
  task automatic void_frame_answered(int lane);
    int voids;
    real void_sof;
    tb_frame frame;
    drain(20000.0);
    note($sformatf("void frame on lane %0d", lane));
    connect_host(lane, 8'h63, 240);
    host_knob[lane].connection_limit_ns = 0.0;
    host_knob[lane].hold_answers = 1;
    voids = host_status[lane].void_frames;
    frame = queue_response(240, MAX_PAYLOAD);
    `WAIT_FOR(dut_model.current_frame == frame && dut_model.beat_index >= 16, 2000.0,
              "the DUT frame that the reset will cut")
    pulse_dut_reset();
    `WAIT_FOR(host_status[lane].void_frames != voids, 2000.0, "the void frame")
    void_sof = host_status[lane].last_sof_time;
    while ($realtime < reset_release_time + 1200.0) #10.0;
    host_knob[lane].hold_answers = 0;
    #600.0;
    require(host_status[lane].last_sof_time == void_sof,
            $sformatf("lane %0d sent a frame again after the host's NAK of its void frame", lane));
  endtask

  // Every active host has frames ACKed after a reset, and DUT frames reach the hosts again. Which lane carries
  // a DUT frame is the picker's choice, so the frames to the hosts are counted over all lanes. The window allows
  // for an OPEN lost just after the reset and sent again after 1 us, and for credit that waits on a full egress.
  task automatic expect_progress(int active_mask, real window, bit both_ways);
    int sent[8];
    int received = 0;
    for (int k = 0; k < 8; k++) begin
      sent[k] = host_status[k].frames_acked;
      received -= host_status[k].frames_received;
    end
    #(window);
    for (int k = 0; k < 8; k++) begin
      received += host_status[k].frames_received;
      if (active_mask[k] && host_status[k].frames_acked == sent[k])
        fail($sformatf("host %0d: no frame ACKed in %0.0f ns after the reset", k, window));
    end
    if (both_ways && received == 0)
      fail($sformatf("%0d frames reached the hosts in %0.0f ns after the reset", received, window));
  endtask

  // a DUT frame for a tag that a host has set up
  function automatic tb_frame queue_response(int tag, int payload);
    tb_packet packet = new();
    packet.frame = make_frame(random_frame_type(), tag, tag_initiator[tag], tag_lane[tag], payload);
    control_queue.push_back(packet);
    return packet.frame;
  endfunction

  function automatic void queue_stale_frame(int tag);
    tb_packet packet = new();
    packet.frame = make_frame(random_frame_type(), tag, 8'h40, 0, 4);
    packet.expect_drop = 1;
    control_queue.push_back(packet);
  endfunction

  task automatic wait_sent();
    `WAIT_FOR(control_queue.size() == 0 && dut_model.current_frame == null, 4000.0, "the DUT frame to be taken")
  endtask

  task automatic wait_delivered(real timeout, string what);
    wait_sent();
    `WAIT_FOR(ingress_outstanding() == 0, timeout, what)
  endtask

  function automatic bit any_connected();
    for (int k = 0; k < 8; k++) if (host_status[k].state == HOST_CONNECTED) return 1;
    return 0;
  endfunction

  // every connected host ends its connection and stays closed
  task automatic close_all();
    for (int k = 0; k < 8; k++) begin
      host_knob[k].stay_closed = 1;
      if (host_status[k].state == HOST_CONNECTED) host_knob[k].request_done = 1;
    end
    for (int k = 0; k < 8; k++)
      `WAIT_FOR(host_status[k].state == HOST_IDLE, 4000.0, $sformatf("host %0d to close", k))
    #100.0;
  endtask

  // a host opens as the given initiator and sends one command with the given tag
  task automatic connect_host(int lane, int initiator, int tag);
    int acked = host_status[lane].frames_acked;
    host_knob[lane].initiator = initiator;
    host_knob[lane].tag_base = tag;
    host_knob[lane].tag_count = 1;
    host_knob[lane].active = 1;
    host_knob[lane].stay_closed = 0;
    host_knob[lane].frame_limit = host_status[lane].frames_made + 1;
    `WAIT_FOR(host_status[lane].frames_acked > acked && tag_initiator[tag] == initiator, 4000.0,
              $sformatf("host %0d's command to reach the DUT", lane))
  endtask

  task automatic connect_host0(int initiator, int tag);
    connect_host(0, initiator, tag);
  endtask

  task automatic run_workload();
    real egress;
    real ingress;
    hosts_setup(8'hFF, 0);
    dut_defaults();
    host_knob[7].open_while_connected = 1;
    #3000.0;
    rate_window("dut", 6000.0, egress, ingress);
    require(egress >= 24.3, "egress rate under 24.3 Gb/s");
    require(ingress >= 24.3, "ingress rate under 24.3 Gb/s");
    require(host_status[7].stray_rejects == 1, "host 7's OPEN on its own connection was not rejected");
    finish_run(8'hFF, 1);
  endtask

  task automatic run_dut_gaps();
    hosts_setup(8'hFF, 1);
    dut_defaults();
    dut_knob.gap_percent = 30;
    dut_knob.short_responses = 1;
    dut_knob.responses_per_command = 2;
    dut_knob.ready_percent = 70;
    #7000.0;
    finish_run(8'hFF, 1);
  endtask

  // Stop core_clk while host 0 sends maximum frames on credit, so that lane 0's receive FIFO fills and cuts a
  // frame. The top must drop the cut frame as bad, the lane must answer NAK, and the host's resend and every
  // later frame must reach dut_out whole and in order. Frames that start once the clock runs again are held to
  // the strict rule. The clock runs again before the cut frame's EOF, so no frame is dropped whole here; the lane
  // run credit_overrun covers those.
  task automatic receive_overrun();
    int first;
    int naked = host_status[0].frames_naked;
    int acked;
    dut_knob.status_interval = 0;
    wait (dut_model.status_waits.size() == 0);
    host_knob[0].fifo_overrun = 1;
    host_knob[0].resend_naked = 1;
    first = g_credit[0].monitor.serial;
    while (g_credit[0].monitor.serial == first) @(posedge rx_clk[0]);
    #100.0;
    note("core_clk stopped while host 0 sends");
    core_run = 0;
    #300.0;
    core_run = 1;
    host_knob[0].fifo_overrun = 0;
    note("core_clk running again");
    `WAIT_FOR(host_status[0].frames_naked > naked, 1000.0, "the NAK of the frame that the full receive FIFO cut")
    acked = host_status[0].frames_acked;
    `WAIT_FOR(host_status[0].frames_acked >= acked + 3, 3000.0, "host 0's resend and later frames")
    note($sformatf("host 0: %0d frames NAKed and sent again", host_status[0].frames_naked - naked));
    dut_knob.status_interval = 64;
  endtask

  // the bound is one lane's line rate less the frame's SOF, CRC and EOF words and ALIGN, at 95%
  task automatic run_few_lanes(int active_mask, real bound);
    real egress;
    real ingress;
    hosts_setup(active_mask, 0);
    for (int k = 0; k < 8; k++) host_knob[k].connection_limit_ns = 0.0;
    dut_defaults();
    dut_knob.respond = 0;
    #2000.0;
    rate_window(test, 5000.0, egress, ingress);
    require(egress >= bound, $sformatf("egress rate under %0.1f Gb/s", bound));
    if (active_mask == 8'h01) receive_overrun();
    finish_run(8'hFF, 1);
  endtask

  task automatic run_credit_withheld();
    real egress;
    real ingress;
    real start;
    longint lane0_sent;
    longint others_received = 0;
    real lane0_gbps;
    real others_gbps;
    hosts_setup(8'hFF, 0);
    dut_defaults();
    for (int k = 0; k < 8; k++) host_knob[k].connection_limit_ns = 0.0;
    host_knob[0].rrdy_window = 0;
    #3000.0;
    start = $realtime;
    lane0_sent = host_status[0].data_words_sent;
    for (int k = 1; k < 8; k++) others_received -= host_status[k].data_words_received;
    rate_window("credit_withheld", 6000.0, egress, ingress);
    for (int k = 1; k < 8; k++) others_received += host_status[k].data_words_received;
    lane0_gbps = 64.0 * (host_status[0].data_words_sent - lane0_sent) / ($realtime - start);
    others_gbps = 64.0 * others_received / ($realtime - start);
    $display("FIGURE credit_withheld_lane0_receive_gbps %0.2f", lane0_gbps);
    $display("FIGURE credit_withheld_other_lanes_transmit_gbps %0.2f", others_gbps);
    require(ingress >= 24.3, "ingress rate under 24.3 Gb/s while lane 0 withholds credit");
    require(lane0_gbps >= 2.4, "lane 0 receive rate under 3/4 of an even share of the egress");
    require(host_status[0].frames_received == 0, "lane 0 sent a frame without credit");
    host_knob[0].rrdy_window = 4;
    finish_run(8'hFF, 1);
  endtask

  // Receive credit under contention: every host sends maximum frames on one long connection, first against a
  // full-rate egress and then against one ready 20% of the time, so that staging fills and credit must hold
  // each lane back. The credit monitors check every frame on credit word by word.
  task automatic run_credit();
    int frames = 0;
    int naked = 0;
    int on_credit = 0;
    int without = 0;
    int sent[8];
    int credited[8];
    int uncredited[8];
    hosts_setup(8'hFF, 0);
    for (int k = 0; k < 8; k++) host_knob[k].connection_limit_ns = 0.0;
    dut_defaults();
    note("all eight hosts send maximum frames, egress at full rate");
    #2000.0;

    // Stop status reads first, because their replies would wait behind the staged frames for longer than
    // the DUT model waits for a reply.
    dut_knob.status_interval = 0;
    wait (dut_model.status_waits.size() == 0);
    note("DUT egress ready 20% of cycles");
    dut_knob.ready_percent = 20;
    #3000.0;

    // Status reads resume, because the DUT model holds back its responses until a reply shows room.
    dut_knob.ready_percent = 100;
    dut_knob.status_interval = 64;
    drain(20000.0);

    // count what the hosts sent against what the monitors saw
    sent = '{host_status[0].frames_sent, host_status[1].frames_sent, host_status[2].frames_sent,
             host_status[3].frames_sent, host_status[4].frames_sent, host_status[5].frames_sent,
             host_status[6].frames_sent, host_status[7].frames_sent};
    credited = '{g_credit[0].monitor.frames_on_credit, g_credit[1].monitor.frames_on_credit,
                 g_credit[2].monitor.frames_on_credit, g_credit[3].monitor.frames_on_credit,
                 g_credit[4].monitor.frames_on_credit, g_credit[5].monitor.frames_on_credit,
                 g_credit[6].monitor.frames_on_credit, g_credit[7].monitor.frames_on_credit};
    uncredited = '{g_credit[0].monitor.frames_without_credit, g_credit[1].monitor.frames_without_credit,
                   g_credit[2].monitor.frames_without_credit, g_credit[3].monitor.frames_without_credit,
                   g_credit[4].monitor.frames_without_credit, g_credit[5].monitor.frames_without_credit,
                   g_credit[6].monitor.frames_without_credit, g_credit[7].monitor.frames_without_credit};
    $display("lane  frames sent  on credit  without  ACKed  NAKed");
    for (int k = 0; k < 8; k++) begin
      $display("%4d  %11d  %9d  %7d  %5d  %5d", k, sent[k], credited[k], uncredited[k], host_status[k].frames_acked,
               host_status[k].frames_naked);
      frames += sent[k];
      on_credit += credited[k];
      without += uncredited[k];
      naked += host_status[k].frames_naked;
      require(sent[k] > 0, $sformatf("host %0d sent no frame", k));
      require(credited[k] == sent[k] && uncredited[k] == 0,
              $sformatf("lane %0d: %0d frames seen on credit and %0d without, of %0d sent", k, credited[k],
                        uncredited[k], sent[k]));
    end
    $display("FIGURE credit_frames %0d", frames);
    $display("FIGURE credit_frames_on_credit %0d", on_credit);
    $display("FIGURE credit_frames_without_credit %0d", without);
    $display("FIGURE credit_frames_naked %0d", naked);
    $display("FIGURE credit_egress_beats %0d", egress_beats);
    require(naked == 0, $sformatf("%0d host frames NAKed", naked));
    finish_run(8'hFF, 1);
  endtask

  task automatic run_close_collision();
    real accepted;
    real latency;
    real previous;
    int rejecter;
    int opens[8];
    int dones[8];
    int acked[8];
    real timeout_ns = 16.0 * 16.0 * tx_period;
    hosts_setup(8'h00, 0);
    dut_defaults();
    dut_knob.respond = 0;
    dut_knob.status_interval = 0;

    // header latency with the connection open
    note("header latency, connection open");
    connect_host0(8'h40, 0);
    previous = host_status[0].last_sof_time;
    void'(queue_response(0, 16));
    wait_sent();
    accepted = last_ingress_frame_time;
    `WAIT_FOR(host_status[0].last_sof_time != previous, 2000.0, "the response SOF")
    latency = host_status[0].last_sof_time - accepted;
    $display("FIGURE header_open_ns %0.1f", latency);
    require(latency <= 60.0, "response SOF more than 60 ns after its last beat, connection open");
    wait_delivered(3000.0, "the response, connection open");

    // host closes while frames for its tag are pending
    note("close with frames pending");
    host_knob[0].rrdy_window = 0;
    #200.0;
    for (int i = 0; i < 6; i++) void'(queue_response(0, 40));
    wait_sent();
    host_knob[0].request_done = 1;
    host_knob[0].stay_closed = 1;
    host_knob[0].rrdy_window = 4;
    wait_delivered(6000.0, "frames pending at the close");
    `WAIT_FOR(host_status[0].state == HOST_IDLE, 3000.0, "the close after the pending frames")

    // header latency with the connection closed
    note("header latency, connection closed");
    for (int k = 0; k < 8; k++) opens[k] = host_status[k].opens_from_lane;
    void'(queue_response(0, 16));
    wait_sent();
    accepted = last_ingress_frame_time;
    latency = 1.0e9;
    begin
      real wait_end = $realtime + 2000.0;
      while (latency > 1.0e8 && $realtime < wait_end) begin
        #1.0;
        for (int k = 0; k < 8; k++)
          if (host_status[k].opens_from_lane != opens[k]) latency = host_status[k].last_open_time - accepted;
      end
    end
    $display("FIGURE header_closed_ns %0.1f", latency);
    require(latency <= 60.0, "lane OPEN more than 60 ns after the response's last beat, connection closed");
    wait_delivered(3000.0, "the response, connection closed");
    close_all();

    // host rejects the lane's OPEN once
    note("reject");
    for (int k = 0; k < 8; k++) host_knob[k].reject_opens = 1;
    void'(queue_response(0, 8));
    wait_delivered(6000.0, "the response after a reject");
    rejecter = -1;
    for (int k = 0; k < 8; k++) if (host_knob[k].reject_opens == 0) rejecter = k;
    for (int k = 0; k < 8; k++) host_knob[k].reject_opens = 0;
    if (rejecter < 0) fail("no host saw the lane's OPEN");
    else require(host_status[rejecter].last_open_time - host_status[rejecter].last_reject_time >=
                 16.0 * expected_retry_delay * core_period,
                 "OPEN retried sooner than RETRY_DELAY after a reject");
    close_all();

    // host and lane open at the same time
    note("collision");
    for (int k = 0; k < 8; k++) begin
      host_knob[k].collide_next = 1;
      host_knob[k].collide_initiator = 8'h77;
    end
    void'(queue_response(0, 8));
    wait_sent();
    `WAIT_FOR(any_connected(), 3000.0, "the host's own OPEN to win")
    for (int k = 0; k < 8; k++) host_knob[k].collide_next = 0;
    #1500.0;
    require(ingress_outstanding() == 1, "the frame went out over another initiator's connection");
    close_all();
    wait_delivered(6000.0, "the response after a collision");
    close_all();

    // a frame for initiator B waits while A holds the only enabled lane
    note("initiator B waits for A's DONE");
    write_register(8'h01, 32'h01);

    // a host that opens a disabled lane is rejected, and the lane holds no connection to it afterwards
    note("OPEN to a disabled lane");
    begin
      int acked = host_status[5].frames_acked;
      int rejects = host_status[5].rejects_received;
      host_knob[5].initiator = 8'h45;
      host_knob[5].tag_base = 205;
      host_knob[5].tag_count = 1;
      host_knob[5].active = 1;
      host_knob[5].stay_closed = 0;
      host_knob[5].frame_limit = host_status[5].frames_made + 1;
      `WAIT_FOR(host_status[5].rejects_received > rejects, 2000.0, "OPEN_REJECT from disabled lane 5")
      write_register(8'h01, 32'h21);
      `WAIT_FOR(host_status[5].frames_acked > acked && tag_initiator[205] == 8'h45, 4000.0,
                "host 5's command once lane 5 is enabled")
      close_all();
      write_register(8'h01, 32'h01);
    end
    connect_host0(8'h50, 200);
    close_all();
    connect_host0(8'h40, 0);
    void'(queue_response(200, 8));
    wait_sent();
    #1500.0;
    require(ingress_outstanding() == 1, "the frame for B was sent while A held the lane");
    close_all();
    wait_delivered(6000.0, "the frame for B after A's DONE");
    close_all();
    write_register(8'h01, 32'hFF);

    // A tag whose connection has ended goes to the picker's lane and keeps that lane for its next frame, even
    // while its old lane is connected to another initiator.
    note("tag moves off a lane that another initiator holds");
    connect_host(1, 8'h41, 201);
    close_all();
    connect_host(1, 8'h51, 202);
    previous = host_status[1].frames_received;
    void'(queue_response(201, 40));
    void'(queue_response(201, 40));
    wait_delivered(3000.0, "two frames for a tag whose connection ended");
    require(host_status[1].frames_received == previous, "a frame went to a lane that another initiator holds");
    close_all();

    // The picker prefers the idle enabled lane with the fewest queued frames. Lanes 0 and 1 each hold a frame
    // behind an OPEN that their hosts ignore, so a third moved tag must go to lane 2, the only other enabled lane.
    note("picker takes the idle lane with the fewest queued frames");
    for (int i = 0; i < 3; i++) begin
      connect_host(2, 8'h60 + i, 220 + i);
      close_all();
    end
    host_knob[0].ignore_opens = 1;
    host_knob[1].ignore_opens = 1;
    for (int i = 0; i < 2; i++) begin
      write_register(8'h01, 32'h01 << i);
      opens[i] = host_status[i].opens_ignored;
      void'(queue_response(220 + i, 4));
      wait_sent();
      `WAIT_FOR(host_status[i].opens_ignored != opens[i], 2000.0, $sformatf("lane %0d's OPEN", i))
    end
    write_register(8'h01, 32'h07);
    previous = host_status[2].frames_received;
    void'(queue_response(222, 4));
    wait_sent();
    `WAIT_FOR(ingress_expected[222].size() == 0, 2000.0, "the frame on the least loaded idle lane")
    require(host_status[2].frames_received == previous + 1, "the third moved tag did not go to lane 2");

    // the ignored OPENs are given up after two timeouts and sent again
    write_register(8'h02, 32'd16);
    host_knob[0].ignore_opens = 0;
    host_knob[1].ignore_opens = 0;
    write_register(8'h01, 32'hFF);
    wait_delivered(6000.0, "the frames behind the ignored OPENs");
    write_register(8'h02, 32'd18750);
    close_all();

    // a frame reaches the transmit path as the host closes
    note("close racing a new frame");
    for (int step = 0; step < 8; step++) begin
      connect_host0(8'h40, 0);
      host_knob[0].stay_closed = 1;
      void'(queue_response(0, 2));
      wait_sent();
      #(7.0 * step);
      host_knob[0].request_done = 1;
      wait_delivered(6000.0, $sformatf("the frame racing the close, step %0d", step));
      close_all();
    end

    // Host sends DONE and no RRDY while a frame waits, so the credit timeout ends the connection. Only RRDY counts
    // as progress while the frame waits, so the timer runs from the host command's ACK at the earliest and from
    // the host's DONE at the latest.
    note("credit timeout");
    write_register(8'h02, 32'd30);
    host_knob[0].rrdy_window = 0;
    host_knob[0].timeout_expected = 1;
    connect_host0(8'h40, 0);
    accepted = host_status[0].last_progress_time;
    void'(queue_response(0, 8));
    wait_sent();
    host_knob[0].no_rrdy_after_done = 1;
    host_knob[0].stay_closed = 1;
    host_knob[0].request_done = 1;
    previous = host_status[0].dones_from_lane;
    `WAIT_FOR(host_status[0].dones_from_lane != previous, 4000.0, "the credit timeout")
    latency = 30.0 * 16.0 * tx_period;
    require(host_status[0].last_done_time - accepted >= latency - 20.0,
            "the lane's DONE came sooner than the credit timeout allows");
    require(host_status[0].last_done_time - host_status[0].done_sent_time <= latency + 150.0,
            "the lane's DONE came later than the credit timeout allows");
    host_knob[0].rrdy_window = 4;
    host_knob[0].no_rrdy_after_done = 0;
    `WAIT_FOR(host_status[0].state == HOST_IDLE, 3000.0, "the close after the timeout")
    host_knob[0].timeout_expected = 0;
    write_register(8'h02, 32'd18750);
    wait_delivered(6000.0, "the frame after the credit timeout");

    // idle connections on every lane end one timeout after the last word that either side sent
    note("idle timeout on every lane");
    close_all();
    lane_connections_closed();
    write_register(8'h02, 32'd16);

    // With one credit per lane, the RRDY for the next frame follows the command's read out of staging. Egress is
    // held until every command has been ACKed and has waited 300 ns, so that the commands that do not fit in the
    // DUT FIFO wait for the release. The RRDY is then the last progress on every link, and the timeout must count
    // from it.
    write_register(8'h03, 32'd5);
    dut_knob.ready_percent = 0;
    for (int k = 0; k < 8; k++) begin
      dones[k] = host_status[k].dones_from_lane;
      acked[k] = host_status[k].frames_acked;
      host_knob[k].initiator = 8'h40 + k;
      host_knob[k].tag_base = 16 * k + 8;
      host_knob[k].tag_count = 4;
      host_knob[k].timeout_expected = 1;
      host_knob[k].tiny_frame_percent = 100;
      host_knob[k].stay_closed = 0;
      host_knob[k].rrdy_window = 4;
      host_knob[k].active = 1;
      host_knob[k].frame_limit = host_status[k].frames_made + 1;
    end
    for (int k = 0; k < 8; k++)
      `WAIT_FOR(host_status[k].frames_acked != acked[k], 3000.0, $sformatf("host %0d's command to be ACKed", k))
    #300.0;
    dut_knob.ready_percent = 100;
    for (int k = 0; k < 8; k++)
      `WAIT_FOR(host_status[k].dones_from_lane != dones[k], 5000.0, $sformatf("the idle timeout on lane %0d", k))
    for (int k = 0; k < 8; k++) begin
      require(host_status[k].progress_before_done == host_status[k].last_lane_rrdy_time,
              $sformatf("lane %0d's last progress before its idle timeout was not its own RRDY", k));
      latency = host_status[k].last_done_time - host_status[k].progress_before_done;
      require(latency >= timeout_ns - 20.0 && latency <= timeout_ns + 150.0,
              $sformatf("lane %0d ended an idle connection %0.1f ns after the last progress", k, latency));
    end
    close_all();
    dut_knob.ready_percent = 100;
    write_register(8'h03, 32'd20);

    // Hosts withhold RRDY and keep sending, and a DUT frame waits for credit on every lane. Only RRDY is progress
    // then, so every lane ends its connection one timeout later although frame words keep arriving.
    note("frames wait for credit on every lane");
    for (int k = 0; k < 8; k++) begin
      dones[k] = host_status[k].dones_from_lane;
      opens[k] = host_status[k].frames_acked;
      host_knob[k].rrdy_window = 0;
      host_knob[k].stay_closed = 0;
      host_knob[k].short_frames = 1;
      host_knob[k].check_in_flight = 0;
      host_knob[k].tiny_frame_percent = 50;
      host_knob[k].connection_limit_ns = 0.0;
      host_knob[k].tag_count = 1;
      host_knob[k].frame_limit = -1;
    end
    for (int k = 0; k < 8; k++)
      `WAIT_FOR(host_status[k].state == HOST_CONNECTED && host_status[k].frames_acked > opens[k] &&
                tag_initiator[16 * k + 8] == 8'h40 + k, 3000.0, $sformatf("host %0d's command", k))
    for (int k = 0; k < 8; k++) void'(queue_response(16 * k + 8, 8));
    wait_sent();
    accepted = $realtime;
    for (int k = 0; k < 8; k++) begin
      `WAIT_FOR(host_status[k].dones_from_lane != dones[k], 2.0 * timeout_ns + 2000.0,
                $sformatf("the credit timeout on lane %0d while the host sends", k))
      latency = host_status[k].last_done_time - accepted;
      require(latency <= timeout_ns + 600.0,
              $sformatf("lane %0d sent DONE %0.1f ns after its frame began to wait for credit", k, latency));
    end
    for (int k = 0; k < 8; k++) begin
      host_knob[k].tiny_frame_percent = 0;
      host_knob[k].connection_limit_ns = 4000.0;
    end
    dut_knob.respond = 0;
    for (int k = 0; k < 8; k++) host_knob[k].rrdy_window = 4;
    write_register(8'h02, 32'd18750);
    #300.0;
    for (int k = 0; k < 8; k++) host_knob[k].timeout_expected = 0;
    finish_run(8'hFF, 1);
  endtask

  // Answers to host frames wait while the lane sends a frame, and leave one a cycle after its EOF. A host frame
  // that ends in the cycle in which such an answer leaves must still be answered ACK. On each round the host sends
  // two header-only frames a set number of words before the end of a frame from the lane, one word earlier than
  // on the round before, so that the second one ends in the cycle of the first one's answer on some round. The
  // sweep runs twice, because an ALIGN on either side can move a round by one cycle.
  task automatic answer_race(int lane, int first_offset, int last_offset);
    int acked;
    int naked = host_status[lane].frames_naked;
    int races = host_status[lane].races_started;
    dut_knob.respond = 0;
    connect_host(lane, 8'h62, 230);
    host_knob[lane].connection_limit_ns = 0.0;
    host_knob[lane].tag_base = 231;
    host_knob[lane].tag_count = 8;
    host_knob[lane].frame_limit = -1;
    host_knob[lane].race_frames = 2;
    host_knob[lane].race_armed = 1;
    for (int pass = 0; pass < 2; pass++)
      for (int offset = first_offset; offset <= last_offset; offset++) begin
        acked = host_status[lane].frames_acked;
        host_knob[lane].race_words_left = offset;
        void'(queue_response(230, 40));
        wait_delivered(3000.0, $sformatf("the lane's frame, %0d words before whose end the host sends", offset));
        `WAIT_FOR(host_status[lane].frames_acked >= acked + 2, 2000.0,
                  $sformatf("answers to the host frames sent %0d words before the lane's EOF", offset))
      end
    host_knob[lane].race_armed = 0;
    host_knob[lane].frame_limit = host_status[lane].frames_made;
    require(host_status[lane].races_started - races == 2 * (last_offset - first_offset + 1),
            "the host did not start its frames on every round");
    require(host_status[lane].frames_naked == naked, "a good host frame was NAKed behind a frame from the lane");
    close_all();
    dut_knob.respond = 1;
  endtask

  task automatic run_nak_replay();
    tb_packet packet;
    hosts_setup(8'h00, 1);
    dut_defaults();
    dut_knob.status_interval = 0;

    // registers before traffic
    note("registers");
    read_register(8'h00, 32'h5353_4108, 32'hFFFF_FFFF);
    write_register(8'h00, 32'h0);
    read_register(8'h00, 32'h5353_4108, 32'hFFFF_FFFF);
    read_register(8'h07, 32'h0, 32'hFFFF_FFFF);
    read_register(8'h10, 32'h0, 32'hFFFF_FFFF);
    read_register(8'hFF, 32'h0, 32'hFFFF_FFFF);
    read_register(8'h01, 32'hFF, 32'hFFFF_FFFF);
    read_register(8'h02, 32'd18750, 32'hFFFF_FFFF);
    read_register(8'h03, 32'd20, 32'hFFFF_FFFF);
    read_register(8'h04, 32'd20, 32'hFFFF_FFFF);
    read_register(8'h05, 32'd16, 32'hFFFF_FFFF);
    write_register(8'h04, 32'd3);
    read_register(8'h04, 32'd5, 32'h7F);
    write_register(8'h04, 32'd100);
    read_register(8'h04, 32'd64, 32'h7F);
    write_register(8'h03, 32'd0);
    read_register(8'h03, 32'd5, 32'h7F);
    write_register(8'h03, 32'd20);
    write_register(8'h04, 32'd20);
    write_register(8'h05, 32'd3);
    read_register(8'h05, 32'd3, 32'hFF);
    write_register(8'h05, 32'd16);
    write_register(8'h01, 32'hA5);
    read_register(8'h01, 32'hA5, 32'hFF);
    write_register(8'h01, 32'hFF);
    packet = new();
    packet.beats.push_back({64'h0, 32'h0, 16'h0, 8'h0, 8'hC7});
    packet.expect_drop = 1;
    control_queue.push_back(packet);
    queue_stale_frame(99);
    wait_sent();
    read_register(8'h06, 32'd2, 32'hFFFF);

    note("answers behind a frame from the lane");
    answer_race(2, 21, 27);

    // NAKs from the hosts and bad frames to the lanes
    note("traffic with NAK");
    hosts_setup(8'h0F, 1);
    dut_knob.status_interval = 64;
    dut_knob.responses_per_command = 2;
    dut_knob.short_responses = 1;
    // Coding errors start at a different point of the flaw sequence on each host, so that the four
    // hosts together put a coding error on every control bit.
    for (int k = 0; k < 4; k++) begin
      host_knob[k].bad_frame_every = 5;
      host_knob[k].tiny_frame_percent = 50;
      host_knob[k].coding_error_every = 3;
      host_knob[k].flaw_offset = 4 * k + (k / 2) * 4;
    end
    for (int i = 0; i < 8; i++) begin
      #400.0;
      host_knob[i % 4].nak_count = 1;
    end

    // rx reset of lane 2 between a frame's EOF and its ACK
    note("lane reset before the ACK");
    host_knob[2].hold_answers = 1;
    begin
      int received = host_status[2].frames_received;
      `WAIT_FOR(host_status[2].frames_received != received, 3000.0, "a frame on lane 2")
    end
    #20.0;
    pulse_rx_reset(2);
    host_knob[2].hold_answers = 0;
    for (int i = 0; i < 6; i++) begin
      #400.0;
      host_knob[i % 4].nak_count = 1;
    end

    finish_run(8'hFB, 1);
  endtask

  // The DUT model offers a beat and takes egress from the first dut_clk edge after a release. The status
  // request queued just before the release is the beat.
  task automatic first_access_check();
    fork
      begin
        @(posedge dut_clk);
        #0.05;
        require(dut_in_valid === 1'b1 && dut_out_ready === 1'b1, "no access in the first dut_clk cycle after the reset");
      end
    join_none
  endtask

  task automatic run_reset(string kind);
    int dones[8];
    int old_tag;
    hosts_setup(8'hFF, 0);
    dut_defaults();

    // Frames that a reset leaves queued on a lane for another initiator wait for the host's connection to end,
    // so hosts close sooner here. Hosts also leave gaps between frames, so that receive credit does not wait
    // on a full egress and every host can be judged within the progress window.
    for (int k = 0; k < 8; k++) begin
      host_knob[k].connection_limit_ns = 1500.0;
      host_knob[k].frame_gap_ns = 2500.0;
    end
    #2500.0;
    for (int round = 0; round < 2; round++) begin
      note($sformatf("%s reset, %s", kind, round == 0 ? "one-cycle pulse" : "clock stopped"));
      case (kind)
        "core": begin
          write_register(8'h05, 32'd5);
          write_register(8'h02, 32'd30000);
          read_register(8'h05, 32'd5, 32'hFF);
          for (int k = 0; k < 8; k++) dones[k] = host_status[k].dones_from_lane;
          old_tag = host_knob[0].tag_base + (host_status[0].frames_made + 8) % 16;
          if (round == 0) pulse_core_reset();
          else stopped_core_reset();
          first_access_check();
          send_status(8'h05, 32'd16, 32'hFF);
          for (int k = 0; k < 8; k++) host_knob[k].tag_base = (host_knob[k].tag_base + 128) % 256;
          expect_progress(8'hFF, 6000.0, 1);
          for (int k = 0; k < 8; k++)
            require(host_status[k].dones_from_lane != dones[k],
                    $sformatf("lane %0d kept its connection through a core reset", k));
          read_register(8'h02, 32'd18750, 32'hFFFF);
          queue_stale_frame(old_tag);
          wait_sent();
          read_register(8'h06, 32'd1, 32'hFFFF);
        end
        "tx": begin
          int probes[8];
          int answers[8];
          for (int k = 0; k < 8; k++) begin
            probes[k] = host_status[k].probe_opens;
            answers[k] = host_status[k].probe_answers;
            host_knob[k].probe_taken = round == 1;
          end
          if (round == 0) pulse_tx_reset();
          else stopped_tx_reset();
          expect_progress(8'hFF, 6000.0, 1);
          for (int k = 0; k < 8; k++) begin
            require(host_status[k].probe_opens == probes[k] + 1,
                    $sformatf("host %0d sent no OPEN at the end of the lost window", k));
            if (round == 1)
              require(host_status[k].probe_answers == answers[k] + 1,
                      $sformatf("host %0d had no answer to the OPEN after the lost window", k));
          end
        end
        "rx": begin
          int probes = host_status[3].probe_opens;
          int answers = host_status[3].probe_answers;

          // reset while lane 3 sends a frame, which the lane must cut
          `WAIT_FOR(g_host[3].host.in_frame && g_host[3].host.received_words.size() >= 4, 6000.0,
                    "a frame from lane 3")
          host_knob[3].probe_taken = round == 1;
          if (round == 0) pulse_rx_reset(3);
          else stopped_rx_reset(3);
          expect_progress(8'hFF, 6000.0, 1);
          require(host_status[3].probe_opens == probes + 1, "host 3 sent no OPEN at the end of the lost window");
          if (round == 1)
            require(host_status[3].probe_answers == answers + 1, "host 3 had no answer to the OPEN after the lost window");
        end
        default: begin
          if (round == 0) pulse_dut_reset();
          else stopped_dut_reset();
          first_access_check();
          expect_progress(8'hFF, 6000.0, 1);
        end
      endcase
    end
    if (kind == "dut") void_frame_answered(3);
    finish_run(kind == "dut" ? 8'hFF : 8'h00, 1);
  endtask

  // End the run at its first error where the design does not recover by itself, so that a stuck port or
  // lane does not run on to the watchdog.
  task automatic stop_on_error();
    if (error_count == 0) return;
    $display("BENCH FAIL after %0d errors", error_count);
    $finish;
    forever #100.0;
  endtask

  // A bad host frame that the lane ends before its third data word, or drops whole, must give its receive credit
  // back. With RX_CAP at 5 the host holds one credit, so every bad frame must be followed by a new RRDY, and a
  // good frame on that RRDY must be ACKed and delivered.
  task automatic run_bad_frame_credit();
    localparam int SHAPES = 7;
    string names[SHAPES] = '{"one data word", "coding error in H0", "coding error in H1", "coding error in H2",
                             "undefined primitive after H0", "undefined primitive after H0, long frame",
                             "coding error in H0, long frame"};
    int flaws[SHAPES] = '{0, 1, 1, 1, 3, 3, 1};
    int flaw_words[SHAPES] = '{0, 0, 1, 2, 1, 1, 0};
    logic [7:0] controls[SHAPES] = '{8'h00, 8'h02, 8'h80, 8'hFF, 8'h01, 8'h01, 8'h41};
    int payloads[SHAPES] = '{0, 0, 40, 128, 0, 128, 128};
    hosts_setup(8'h00, 0);
    dut_defaults();
    dut_knob.respond = 0;
    dut_knob.status_interval = 0;
    write_register(8'h03, 32'd5);
    host_knob[0].connection_limit_ns = 0.0;
    connect_host(0, 8'h40, 40);

    for (int shape = 0; shape < SHAPES; shape++) begin
      tb_frame frame;
      int naked = host_status[0].frames_naked;
      int acked = host_status[0].frames_acked;
      real answer_time;
      note($sformatf("bad frame on host 0's one credit: %s", names[shape]));
      `WAIT_FOR(host_status[0].lane_credit == 1, 2000.0, "host 0's one credit")

      // the frame with one data word has no H0 for the egress to rewrite
      frame = make_frame(random_frame_type(), 40, 0, 0, payloads[shape]);
      frame.good = 0;
      frame.cut = 1;
      frame.flaw = flaws[shape];
      frame.flaw_word = flaw_words[shape];
      frame.flaw_ctrl = controls[shape];
      if (shape == 0) begin
        frame.words.delete();
        egress_rewrites_header = 0;
      end
      g_host[0].host.send_queue.push_back(frame);
      `WAIT_FOR(host_status[0].frames_naked > naked, 2000.0, $sformatf("the NAK of the %s frame", names[shape]))
      egress_rewrites_header = 1;
      answer_time = $realtime;

      // the credit comes back once the bad frame is over
      `WAIT_FOR(host_status[0].lane_credit == 1, 1000.0,
                $sformatf("lane 0's RRDY after the %s frame", names[shape]))
      stop_on_error();
      $display("RRDY %0.1f ns after the NAK of the %s frame", host_status[0].last_lane_rrdy_time - answer_time,
               names[shape]);

      g_host[0].host.send_queue.push_back(make_frame(random_frame_type(), 40, 0, 0, 2 + 21 * shape));
      `WAIT_FOR(host_status[0].frames_acked > acked, 2000.0, "the ACK of the good frame after the bad one")
      `WAIT_FOR(egress_outstanding() == 0, 2000.0, "the good frame after the bad one on dut_out")
      stop_on_error();
    end
    host_knob[0].active = 0;
    finish_run(8'h01, 1);
  endtask

  // On a connection that the lane opens for a DUT frame, the host sends DONE right after its OPEN_ACCEPT and its
  // first RRDY later. The lane must hold its DONE while the frame is pending and send the frame on that RRDY, on
  // the same connection. Each round moves the host's DONE and RRDY.
  task automatic run_lane_open_done();
    hosts_setup(8'h00, 0);
    dut_defaults();
    dut_knob.respond = 0;
    dut_knob.status_interval = 0;
    connect_host(0, 8'h40, 50);
    close_all();

    for (int round = 0; round < 6; round++) begin
      int done_words = round % 4;
      real rrdy_delay = 20.0 + 40.0 * round;
      int lane = -1;
      int opens[8];
      int dones[8];
      int received[8];
      real accept_time;
      real wait_end;
      note($sformatf("lane's OPEN, host's DONE %0d words and first RRDY %0.0f ns after its OPEN_ACCEPT", done_words,
                     rrdy_delay));
      for (int k = 0; k < 8; k++) begin
        host_knob[k].rrdy_window = 0;
        opens[k] = host_status[k].opens_from_lane;
        dones[k] = host_status[k].dones_from_lane;
        received[k] = host_status[k].frames_received;
      end
      void'(queue_response(50, 8 + 24 * round));

      // find the connection that the lane opened
      wait_end = $realtime + 2000.0;
      while (lane < 0 && $realtime < wait_end) begin
        #0.2;
        for (int k = 0; k < 8; k++)
          if (host_status[k].state == HOST_CONNECTED && host_status[k].lane_opened) lane = k;
      end
      if (lane < 0) begin
        fail("no lane opened a connection for the DUT frame");
        stop_on_error();
      end
      accept_time = host_status[lane].last_accept_time;

      #(done_words * tx_period);
      host_knob[lane].request_done = 1;
      while ($realtime < accept_time + rrdy_delay) #0.2;
      host_knob[lane].rrdy_window = 4;

      // the frame comes before the lane's DONE
      `WAIT_FOR(host_status[lane].frames_received != received[lane] ||
                host_status[lane].dones_from_lane != dones[lane], 3000.0, "the frame or the lane's DONE")
      if (host_status[lane].frames_received == received[lane])
        fail($sformatf("lane %0d sent DONE %0.1f ns after the host's OPEN_ACCEPT with its frame pending", lane,
                       host_status[lane].last_done_time - accept_time));
      stop_on_error();
      `WAIT_FOR(host_status[lane].state == HOST_IDLE, 3000.0, $sformatf("lane %0d's connection to end", lane))
      wait_delivered(2000.0, "the DUT frame");
      require(host_status[lane].opens_from_lane == opens[lane] + 1,
              $sformatf("lane %0d opened %0d times for one frame", lane, host_status[lane].opens_from_lane - opens[lane]));
      stop_on_error();
      #200.0;
    end
    for (int k = 0; k < 8; k++) host_knob[k].rrdy_window = 4;
    finish_run(8'h00, 1);
  endtask

  // Two lanes, each connected to its tag's initiator with host credit, take runs of 4 to 14 DUT frames of 3 or
  // 4 words back to back, for one tag or for the two in turn, and each run is delivered before the next. Every
  // frame from a lane must be whole with its CRC, which the hosts check.
  task automatic run_short_frame_runs();
    int lengths[10] = '{4, 8, 12, 14, 12, 13, 14, 10, 12, 14};
    hosts_setup(8'h00, 0);
    dut_defaults();
    dut_knob.respond = 0;
    dut_knob.status_interval = 0;
    for (int k = 0; k < 2; k++) begin
      host_knob[k].connection_limit_ns = 0.0;
      connect_host(k, 8'h40 + k, 60 + k);
    end

    for (int run = 0; run < 10; run++) begin
      note($sformatf("run of %0d short frames, %s", lengths[run], run % 2 ? "both tags in turn" : "one tag"));
      for (int i = 0; i < lengths[run]; i++)
        void'(queue_response(run % 2 ? 60 + i % 2 : 60 + run / 2 % 2, $urandom % 2));
      wait_delivered(3000.0, "a run of short frames");
      #(($urandom % 4) * 40.0);
      stop_on_error();
    end
    finish_run(8'h00, 1);
  endtask

  // Lane 0 holds a tag's connection without host credit, and is disabled while a DUT frame for the tag waits
  // there. The credit timeout ends the connection, and the emulator sends 8 maximum frames for the tag, enables
  // the lane again and reads a register. The port must go on taking packets. The bound lets nine maximum frames
  // leave at one lane's line rate (448 ns each) twice over, which is longer than the port needs to take them
  // (330 ns each). The frames may be delivered, in order, or be missing.
  task automatic run_disabled_lane_queue();
    real bound = 2.0 * 9 * 448.0;
    real start;
    int replies;
    hosts_setup(8'h00, 0);
    dut_defaults();
    dut_knob.respond = 0;
    dut_knob.status_interval = 0;
    write_register(8'h02, 32'd30);
    host_knob[0].connection_limit_ns = 0.0;
    host_knob[0].rrdy_window = 0;
    connect_host(0, 8'h40, 70);
    host_knob[0].timeout_expected = 1;
    host_knob[0].stay_closed = 1;

    note("lane 0 disabled with a frame waiting for credit");
    write_register(8'h01, 32'hFE);
    void'(queue_response(70, MAX_PAYLOAD));
    wait_sent();
    `WAIT_FOR(host_status[0].state == HOST_IDLE, 6000.0, "the credit timeout to end lane 0's connection")
    host_knob[0].rrdy_window = 4;
    host_knob[0].timeout_expected = 0;
    host_knob[0].stay_closed = 0;
    host_knob[0].active = 0;
    #300.0;

    note("8 maximum frames for the tag, the enabling write and a read");
    start = $realtime;
    replies = status_replies;
    for (int i = 0; i < 8; i++) void'(queue_response(70, MAX_PAYLOAD));
    lane_enabled[0] = 1;
    enable_change_time[0] = $realtime;
    send_config(8'h01, 32'hFF);
    send_status(8'h01, 32'hFF, 32'hFF);
    while (status_replies == replies && $realtime - start < bound) #10.0;
    if (status_replies == replies)
      fail($sformatf("no reply in %0.0f ns: the port stopped behind the frames queued on disabled lane 0", bound));
    else
      $display("register reply %0.1f ns after the first of the 8 frames", $realtime - start);
    stop_on_error();

    for (int i = 0; i < ingress_expected[70].size(); i++) ingress_expected[70][i].status = ST_MAYBE;
    dropped_slack = 9;
    finish_run(8'h00, 1);
  endtask

  // Legal input that the design's own assertions must accept. Lane 0 holds a tag's connection without host
  // credit, with TX_CAP at 64, and the emulator sends 17 frames of 8 to 20 words for the tag, and 40 on a second
  // connection, so that a lookup sees all 16 queue slots in use while the next frame waits at the ingress. Every
  // frame must arrive in order once the host gives credit.
  task automatic run_legal_assertions();
    int counts[2] = '{17, 40};
    hosts_setup(8'h00, 0);
    dut_defaults();
    dut_knob.respond = 0;
    dut_knob.status_interval = 0;
    dut_knob.tx_cap = 64;
    write_register(8'h04, 32'd64);
    host_knob[0].connection_limit_ns = 0.0;

    // each round on a new connection, which starts without credit
    for (int round = 0; round < 2; round++) begin
      note($sformatf("%0d frames for a tag on a lane without host credit", counts[round]));
      host_knob[0].rrdy_window = 0;
      connect_host(0, 8'h40, 80);
      for (int i = 0; i < counts[round]; i++) void'(queue_response(80, 5 + $urandom % 13));
      #1500.0;
      host_knob[0].rrdy_window = 4;
      wait_delivered(6000.0, "the frames for the tag");
      stop_on_error();
      close_all();
    end
    write_register(8'h04, 32'd20);
    dut_knob.tx_cap = 20;
    headers_at_link_reset();
    finish_run(8'h00, 1);
  endtask

  // A tx reset of 1 to 25 tx_clk cycles, then a short DUT frame for a tag whose connection has ended, so that its
  // header takes the fast path to an idle lane about when the agent takes LINK_RESET, 40 ns after the release. The
  // frame is offered 20, 25 or 30 ns after the release, and three reset lengths in a row move the release against
  // dut_clk by a third of a cycle each, so that on some round a header word is taken in the cycle of LINK_RESET.
  // Every frame must then be sent again from staging and delivered.
  task automatic headers_at_link_reset();
    int lengths[9] = '{1, 2, 3, 11, 12, 13, 23, 24, 25};
    host_knob[0].rrdy_window = 4;
    connect_host(0, 8'h40, 90);
    close_all();
    for (int round = 0; round < 9; round++) begin
      real offset = 20.0 + 5.0 * (round / 3);
      note($sformatf("tx reset of %0d cycles, DUT frame %0.0f ns after its release", lengths[round], offset));
      @(posedge tx_clk);
      #0.1;
      tx_rst_n = 0;
      tx_reset_asserted();
      repeat (lengths[round]) @(posedge tx_clk);
      #0.1;
      tx_rst_n = 1;
      tx_reset_released();
      #(offset - 5.0);
      void'(queue_response(90, $urandom % 2));
      wait_delivered(3000.0, "the frame sent as the lane's link reset is taken");
      stop_on_error();
      #300.0;
    end
  endtask

  // A core reset that falls 1 to 3.5 ns after a dut_clk edge, while the DUT port is open both ways, must reach
  // the running dut_clk domain through two synchronizing stages. dut_in_ready and dut_out_valid then change only
  // at dut_clk edges, and fall at the second edge after the assertion.
  bit port_watch;
  real dut_edge_time;

  always @(posedge dut_clk) dut_edge_time = $realtime;

  always @(dut_in_ready or dut_out_valid)
    if (port_watch && $realtime != dut_edge_time)
      fail($sformatf("dut_in_ready %b and dut_out_valid %b changed %0.3f ns after a dut_clk edge", dut_in_ready,
                     dut_out_valid, $realtime - dut_edge_time));

  task automatic run_core_reset_port();
    real offsets[5] = '{1.0, 2.2, 3.5, 1.6, 3.0};
    real widths[5] = '{2.0, 30.0, 11.0, 5.5, 24.0};
    hosts_setup(8'h00, 0);
    dut_defaults();
    dut_knob.status_interval = 0;

    for (int trial = 0; trial < 5; trial++) begin
      note($sformatf("core reset %0.1f ns after a dut_clk edge, %0.1f ns long", offsets[trial], widths[trial]));
      dut_knob.ready_percent = 0;
      send_status(8'h01, 32'hFF, 32'hFF);
      `WAIT_FOR(dut_out_valid === 1'b1 && dut_in_ready === 1'b1 && control_queue.size() == 0, 2000.0,
                "a status reply held on dut_out with dut_in open")
      #100.0;
      port_watch = 1;
      @(posedge dut_clk);
      #(offsets[trial]);
      core_rst_n = 0;
      core_reset_asserted();
      fork
        begin
          #(widths[trial]);
          core_rst_n = 1;
          reset_released();
        end
      join_none
      @(posedge dut_clk);
      #0.1;
      require(dut_in_ready === 1'b1 && dut_out_valid === 1'b1,
              "the DUT port closed by the first dut_clk edge after the core reset, ahead of its second stage");
      @(posedge dut_clk);
      #0.1;
      require(dut_in_ready === 1'b0 && dut_out_valid === 1'b0,
              "the DUT port still open after the second dut_clk edge after the core reset");
      #(widths[trial] + 20.0);
      dut_knob.ready_percent = 100;
      `WAIT_FOR(dut_in_ready === 1'b1, 2000.0, "dut_in_ready after the core reset")
      read_register(8'h00, 32'h5353_4108, 32'hFFFF_FFFF);
      port_watch = 0;
      stop_on_error();
    end
    finish_run(8'h00, 1);
  endtask

  // watchdog, restarted by each test
  initial begin
    real deadline = watchdog_ns;
    while ($realtime < deadline) begin
      #(deadline - $realtime);
      deadline = test_start_ns + watchdog_ns;
    end
    $display("ERROR at %0.3f ns: watchdog, the run did not finish", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // Each test of a run starts from fresh bench models, scoreboards and settings, with the clocks running, and
  // then from the power-on reset.
  event fresh_start;

  for (genvar k = 0; k < 8; k++) begin : g_fresh
    always @(fresh_start) begin
      g_host[k].host.restart();
      g_credit[k].monitor.restart();
    end
  end

  always @(fresh_start) dut_model.restart();

  task automatic bench_restart();
    bench_clear();
    for (int k = 0; k < 8; k++) begin
      host_knob[k].link_hold = 1;
      rx_run[k] = 1;
    end
    core_run = 1;
    tx_run = 1;
    dut_run = 1;
    port_watch = 0;
    -> fresh_start;
    #10.0;
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "dut_gaps": run_dut_gaps();
      "one_lane": run_few_lanes(8'h01, 17.8);
      "two_lanes": run_few_lanes(8'h21, 24.3);
      "credit_withheld": run_credit_withheld();
      "close_collision": run_close_collision();
      "nak_replay": run_nak_replay();
      "reset_core": run_reset("core");
      "reset_tx": run_reset("tx");
      "reset_rx": run_reset("rx");
      "reset_dut": run_reset("dut");
      "credit": run_credit();
      "bad_frame_credit": run_bad_frame_credit();
      "lane_open_done": run_lane_open_done();
      "short_frame_runs": run_short_frame_runs();
      "disabled_lane_queue": run_disabled_lane_queue();
      "legal_assertions": run_legal_assertions();
      "core_reset_port": run_core_reset_port();
    endcase
  endtask

  function automatic bit known_test(string name);
    return name inside {"workload", "dut_gaps", "one_lane", "two_lanes", "credit_withheld", "close_collision",
                        "nak_replay", "reset_core", "reset_tx", "reset_rx", "reset_dut", "credit", "bad_frame_credit",
                        "lane_open_done", "short_frame_runs", "disabled_lane_queue", "legal_assertions",
                        "core_reset_port"};
  endfunction

  // +test takes one test or a comma-separated list, run in turn
  initial begin
    real period;
    string list;
    string tests[$];
    string name = "";
    if (!$value$plusargs("test=%s", list)) list = "workload";
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    $display("test %s, core_clk period %0.3f ns", list, core_period);
    if (!crc32_self_test()) fail("the bench's CRC-32 gives wrong known answers");

    // split the list and refuse it whole if a name is unknown
    for (int i = 0; i <= list.len(); i++) begin
      if (i < list.len() && list[i] != ",") begin
        name = {name, list.substr(i, i)};
      end else begin
        tests.push_back(name);
        name = "";
      end
    end
    foreach (tests[i]) if (!known_test(tests[i])) fail($sformatf("unknown test %s", tests[i]));
    if (error_count > 0) begin
      $display("BENCH FAIL");
      $finish;
    end else begin
      foreach (tests[i]) begin
        test = tests[i];
        if (i > 0) bench_restart();
        test_start_ns = $realtime;
        note($sformatf("test %s starts", test));
        tags_forget();
        egress_rewrites_header = 1;
        bad_frames_delivered = 0;
        hosts_setup(8'h00, 0);
        dut_defaults();
        power_on_reset();
        run_test(test);
      end
      if (error_count == 0) $display("BENCH PASS");
      else $display("BENCH FAIL after %0d errors", error_count);
      $finish;
    end
  end

endmodule
