// Four-state check of the top

`timescale 1ns / 1ps

module own_xstate_top_tb;

  localparam int CHECK_CYCLES = 2000;
  localparam int LANES = 8;

  logic core_clk = 0;
  logic tx_clk = 0;
  logic dut_clk = 0;
  logic [LANES-1:0] rx_clk = '0;
  logic core_rst_n = 0;
  logic tx_rst_n = 0;
  logic dut_rst_n = 0;
  logic [LANES-1:0] rx_rst_n = '0;
  logic [LANES-1:0][63:0] phy_rx_data = '0;
  logic [LANES-1:0][7:0] phy_rx_ctrl = '0;
  logic [LANES-1:0][63:0] phy_tx_data;
  logic [LANES-1:0][7:0] phy_tx_ctrl;
  logic [127:0] dut_in_data = '0;
  logic dut_in_valid = 0;
  logic dut_in_ready;
  logic [127:0] dut_out_data;
  logic dut_out_valid;
  logic dut_out_ready = 0;
  logic scan_clk = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;
  bit checking = 0;
  int beats_left = 0;

  // clocks, each asynchronous to the others
  always #0.41663 core_clk = ~core_clk;
  always #1.6665 tx_clk = ~tx_clk;
  always #2.5003 dut_clk = ~dut_clk;
  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx_clock
    always #(1.6660 + 0.0003 * lane) rx_clk[lane] = ~rx_clk[lane];

    // random PHY words: data, or a primitive of any code
    always @(posedge rx_clk[lane]) begin
      phy_rx_ctrl[lane] <= ($urandom_range(3) == 0) ? 8'h01 : 8'h00;
      phy_rx_data[lane] <= {$urandom, $urandom};
    end
  end

  ssa_top dut (
    .core_clk, .core_rst_n, .tx_clk, .tx_rst_n, .dut_clk, .dut_rst_n,
    .rx_clk_0(rx_clk[0]), .rx_rst_n_0(rx_rst_n[0]), .rx_clk_1(rx_clk[1]), .rx_rst_n_1(rx_rst_n[1]),
    .rx_clk_2(rx_clk[2]), .rx_rst_n_2(rx_rst_n[2]), .rx_clk_3(rx_clk[3]), .rx_rst_n_3(rx_rst_n[3]),
    .rx_clk_4(rx_clk[4]), .rx_rst_n_4(rx_rst_n[4]), .rx_clk_5(rx_clk[5]), .rx_rst_n_5(rx_rst_n[5]),
    .rx_clk_6(rx_clk[6]), .rx_rst_n_6(rx_rst_n[6]), .rx_clk_7(rx_clk[7]), .rx_rst_n_7(rx_rst_n[7]),
    .phy0_rx_data(phy_rx_data[0]), .phy0_rx_ctrl(phy_rx_ctrl[0]), .phy0_tx_data(phy_tx_data[0]), .phy0_tx_ctrl(phy_tx_ctrl[0]),
    .phy1_rx_data(phy_rx_data[1]), .phy1_rx_ctrl(phy_rx_ctrl[1]), .phy1_tx_data(phy_tx_data[1]), .phy1_tx_ctrl(phy_tx_ctrl[1]),
    .phy2_rx_data(phy_rx_data[2]), .phy2_rx_ctrl(phy_rx_ctrl[2]), .phy2_tx_data(phy_tx_data[2]), .phy2_tx_ctrl(phy_tx_ctrl[2]),
    .phy3_rx_data(phy_rx_data[3]), .phy3_rx_ctrl(phy_rx_ctrl[3]), .phy3_tx_data(phy_tx_data[3]), .phy3_tx_ctrl(phy_tx_ctrl[3]),
    .phy4_rx_data(phy_rx_data[4]), .phy4_rx_ctrl(phy_rx_ctrl[4]), .phy4_tx_data(phy_tx_data[4]), .phy4_tx_ctrl(phy_tx_ctrl[4]),
    .phy5_rx_data(phy_rx_data[5]), .phy5_rx_ctrl(phy_rx_ctrl[5]), .phy5_tx_data(phy_tx_data[5]), .phy5_tx_ctrl(phy_tx_ctrl[5]),
    .phy6_rx_data(phy_rx_data[6]), .phy6_rx_ctrl(phy_rx_ctrl[6]), .phy6_tx_data(phy_tx_data[6]), .phy6_tx_ctrl(phy_tx_ctrl[6]),
    .phy7_rx_data(phy_rx_data[7]), .phy7_rx_ctrl(phy_rx_ctrl[7]), .phy7_tx_data(phy_tx_data[7]), .phy7_tx_ctrl(phy_tx_ctrl[7]),
    .dut_in_data, .dut_in_valid, .dut_in_ready, .dut_out_data, .dut_out_valid, .dut_out_ready,
    .scan_clk, .scan_en, .test_mode, .scan_in, .scan_out
  );

  // random DUT packets: short frames of any tag and status requests
  // A beat is held until it is taken, and each packet has the beats that its
  // header gives.
  function automatic logic [127:0] first_beat(output int beats);
    logic [7:0] length;
    logic [7:0] kind;
    if ($urandom_range(7) == 0) begin
      beats = 1;
      return {64'h0, 32'h0, 16'h0, 8'($urandom_range(15)), 8'hC1};
    end
    length = 8'($urandom_range(8));
    kind = 8'($urandom_range(8'hBF, 8'h01));
    beats = (3 + length + 1) / 2;
    return {$urandom, $urandom, 24'h0, length, 16'($urandom), kind};
  endfunction

  always @(posedge dut_clk) begin
    dut_out_ready <= $urandom_range(1);
    if (!dut_in_valid || dut_in_ready) begin
      dut_in_valid <= 0;
      if (beats_left > 0) begin
        dut_in_valid <= 1;
        dut_in_data <= {$urandom, $urandom, $urandom, $urandom};
        beats_left <= beats_left - 1;
      end
      else if ($urandom_range(1)) begin
        int beats;
        dut_in_valid <= 1;
        dut_in_data <= first_beat(beats);
        beats_left <= beats - 1;
      end
    end
  end

  // control outputs, and the top's controls into each lane
  `include "own_xstate_check.svh"
  always @(negedge core_clk) begin
    if (checking) begin
      check("dut_in_ready", $isunknown(dut_in_ready));
      check("dut_out_valid", $isunknown(dut_out_valid));
      check("phy_tx_ctrl", $isunknown(phy_tx_ctrl));
      check("scan_out", $isunknown(scan_out));
      `include "own_xstate_lane_checks.svh"
    end
  end

  // reset every domain, release, and watch
  initial begin
    $display("xstate: top reset");
    repeat (16) @(posedge dut_clk);
    core_rst_n = 1;
    tx_rst_n = 1;
    dut_rst_n = 1;
    rx_rst_n = '1;
    checking = 1;
    $display("xstate: top released, checking %0d core cycles", CHECK_CYCLES);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    report();
    $finish;
  end

endmodule
