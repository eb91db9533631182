// Sukkur-SSA receive credit testbench

`timescale 1ns / 1ps

module ssa_top_credit_tb;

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

  // receive FIFO fill as each lane's writer sees it
  localparam int DEPTH = ssa_pkg::WORD_FIFO_DEPTH;
  logic [$clog2(2 * DEPTH)-1:0] fill[8];
  int worst_fill[8];
  int full_cycles[8];

  assign fill[0] = dut.u_lane0.u_rx_fifo.write_level;
  assign fill[1] = dut.u_lane1.u_rx_fifo.write_level;
  assign fill[2] = dut.u_lane2.u_rx_fifo.write_level;
  assign fill[3] = dut.u_lane3.u_rx_fifo.write_level;
  assign fill[4] = dut.u_lane4.u_rx_fifo.write_level;
  assign fill[5] = dut.u_lane5.u_rx_fifo.write_level;
  assign fill[6] = dut.u_lane6.u_rx_fifo.write_level;
  assign fill[7] = dut.u_lane7.u_rx_fifo.write_level;

  // The writer reads full from its reset until its first sample, so measure from the traffic on.
  bit measuring;

  always @(posedge tx_clk) begin
    if (measuring) begin
      for (int k = 0; k < 8; k++) begin
        if (int'(fill[k]) > worst_fill[k]) worst_fill[k] = int'(fill[k]);
        if (int'(fill[k]) >= DEPTH) full_cycles[k]++;
      end
    end
  end

  // bank contention seen at the crossbar: cycles in which a lane write waits for its bank
  int write_waits;
  int worst_write_wait;
  int write_wait_run[8];
  logic [7:0] lane_write_waiting;

  assign lane_write_waiting = {dut.u_agent7.xbar_wr_valid && !dut.u_agent7.xbar_wr_ready,
                               dut.u_agent6.xbar_wr_valid && !dut.u_agent6.xbar_wr_ready,
                               dut.u_agent5.xbar_wr_valid && !dut.u_agent5.xbar_wr_ready,
                               dut.u_agent4.xbar_wr_valid && !dut.u_agent4.xbar_wr_ready,
                               dut.u_agent3.xbar_wr_valid && !dut.u_agent3.xbar_wr_ready,
                               dut.u_agent2.xbar_wr_valid && !dut.u_agent2.xbar_wr_ready,
                               dut.u_agent1.xbar_wr_valid && !dut.u_agent1.xbar_wr_ready,
                               dut.u_agent0.xbar_wr_valid && !dut.u_agent0.xbar_wr_ready};

  always @(posedge core_clk) begin
    if (measuring) begin
      for (int k = 0; k < 8; k++) begin
        if (lane_write_waiting[k]) begin
          write_waits++;
          write_wait_run[k]++;
          if (write_wait_run[k] > worst_write_wait) worst_write_wait = write_wait_run[k];
        end else begin
          write_wait_run[k] = 0;
        end
      end
    end
  end

  // frames that each lane's credit check saw arrive on credit and without it
  int on_credit[8];
  int without_credit[8];

  `define CREDIT_TALLY(k) \
    on_credit[k] = dut.u_lane``k.u_link.u_credit_check.frames_on_credit; \
    without_credit[k] = dut.u_lane``k.u_link.u_credit_check.frames_without_credit;

  function automatic void read_tallies();
    `CREDIT_TALLY(0)
    `CREDIT_TALLY(1)
    `CREDIT_TALLY(2)
    `CREDIT_TALLY(3)
    `CREDIT_TALLY(4)
    `CREDIT_TALLY(5)
    `CREDIT_TALLY(6)
    `CREDIT_TALLY(7)
  endfunction

  string test;
  real watchdog_ns = 200000.0;
  real contention_ns = 12000.0;
  real window_ns = 30000.0;
  int ready_percent = 20;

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

  // every host sends maximum frames back to back on one long connection
  function automatic void hosts_setup();
    for (int k = 0; k < 8; k++) begin
      host_defaults(k, 1);
      host_knob[k].tag_count = 16;
      host_knob[k].tag_base = 16 * k;
      host_knob[k].credit_bound = 4;
      host_knob[k].check_in_flight = 1;
    end
  endfunction

  // stop new frames and wait until every frame has reached the DUT and every response a host
  task automatic drain(real timeout);
    real start = $realtime;
    bit busy = 1;
    note("draining");
    for (int k = 0; k < 8; k++) host_knob[k].frame_limit = host_status[k].frames_made;
    dut_knob.respond = 0;
    dut_knob.ready_percent = 100;
    dut_knob.status_interval = 64;
    while (busy && $realtime - start < timeout) begin
      #100.0;
      busy = egress_outstanding() > 0 || ingress_outstanding() > 0 || dut_model.backlog > 0 ||
             control_queue.size() > 0;
      for (int k = 0; k < 8; k++) if (host_status[k].frames_queued > 0) busy = 1;
    end
    if (busy)
      fail($sformatf("traffic did not drain in %0.0f ns: %0d egress and %0d ingress frames outstanding, %0d DUT responses and %0d packets waiting, %0d frames queued at host 0",
                     timeout, egress_outstanding(), ingress_outstanding(), dut_model.backlog, control_queue.size(),
                     host_status[0].frames_queued));
    #300.0;
  endtask

  task automatic report();
    int frames = 0;
    int naked = 0;
    longint words = 0;
    int worst = 0;
    read_tallies();
    $display("lane  frames sent  on credit  ACKed  NAKed  data words  worst FIFO fill  cycles full");
    for (int k = 0; k < 8; k++) begin
      $display("%4d  %11d  %9d  %5d  %5d  %10d  %9d of %0d  %11d", k, host_status[k].frames_sent, on_credit[k],
               host_status[k].frames_acked, host_status[k].frames_naked, host_status[k].data_words_sent,
               worst_fill[k], DEPTH, full_cycles[k]);
      frames += host_status[k].frames_sent;
      naked += host_status[k].frames_naked;
      words += host_status[k].data_words_sent;
      if (worst_fill[k] > worst) worst = worst_fill[k];
    end
    $display("FIGURE credit_depth %0d", DEPTH);
    $display("FIGURE credit_frames %0d", frames);
    $display("FIGURE credit_words %0d", words);
    $display("FIGURE credit_naked %0d", naked);
    $display("FIGURE credit_worst_fifo_fill %0d", worst);
    $display("FIGURE credit_lane_write_waits %0d", write_waits);
    $display("FIGURE credit_worst_lane_write_wait %0d", worst_write_wait);
    $display("FIGURE credit_egress_beats %0d", egress_beats);

    // check that credit held
    for (int k = 0; k < 8; k++) begin
      if (host_status[k].frames_sent == 0) fail($sformatf("host %0d sent no frame", k));
      if (on_credit[k] != host_status[k].frames_sent || without_credit[k] != 0)
        fail($sformatf("lane %0d: %0d frames seen on credit and %0d without, of %0d sent", k, on_credit[k],
                       without_credit[k], host_status[k].frames_sent));
      if (host_status[k].frames_naked != 0)
        fail($sformatf("host %0d: %0d frames NAKed, so a word was dropped", k, host_status[k].frames_naked));
      if (full_cycles[k] != 0) note($sformatf("lane %0d: receive FIFO full for %0d tx_clk cycles", k, full_cycles[k]));
    end
  endtask

  // watchdog
  initial begin
    #(watchdog_ns);
    $display("ERROR at %0.3f ns: watchdog, the run did not finish", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    real period;
    if (!$value$plusargs("test=%s", test)) test = "credit";
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    void'($value$plusargs("contention_ns=%f", contention_ns));
    void'($value$plusargs("window_ns=%f", window_ns));
    void'($value$plusargs("ready_percent=%d", ready_percent));
    $display("test %s, core_clk period %0.3f ns, receive FIFO depth %0d", test, core_period, DEPTH);
    if (!crc32_self_test()) fail("the bench's CRC-32 gives wrong known answers");
    tags_forget();
    egress_rewrites_header = 1;
    bad_frames_delivered = 0;
    hosts_setup();
    for (int k = 0; k < 8; k++) host_knob[k].active = 0;
    dut_defaults();
    power_on_reset();

    // run all eight hosts at line rate, first against a full-rate egress and DUT responses
    note($sformatf("all eight hosts send maximum frames, egress at full rate for %0.0f ns", contention_ns));
    hosts_setup();
    dut_defaults();
    measuring = 1;
    #(contention_ns);

    // Stop status reads before the egress slows, because their replies wait behind the staged frames and
    // the DUT model's reply timeout is shorter than that wait.
    dut_knob.status_interval = 0;
    wait (dut_model.status_waits.size() == 0);
    note($sformatf("DUT egress ready %0d%% of cycles for %0.0f ns", ready_percent, window_ns));
    dut_knob.ready_percent = ready_percent;
    #(window_ns);
    measuring = 0;

    drain(40000.0);
    final_check();
    report();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL after %0d errors", error_count);
    $finish;
  end

endmodule
