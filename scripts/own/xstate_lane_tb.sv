// Four-state check of the lane

`timescale 1ns / 1ps

module own_xstate_lane_tb;

  localparam int CHECK_CYCLES = 2000;

  logic core_clk = 0;
  logic tx_clk = 0;
  logic rx_clk = 0;
  logic core_rst_n = 0;
  logic tx_rst_n = 0;
  logic rx_rst_n = 0;
  logic [63:0] phy_rx_data = '0;
  logic [7:0] phy_rx_ctrl = '0;
  logic [63:0] phy_tx_data;
  logic [7:0] phy_tx_ctrl;
  logic [71:0] rxq_data;
  logic rxq_valid;
  logic rxq_ready = 0;
  logic [71:0] txq_data = '0;
  logic txq_valid = 0;
  logic txq_ready;
  logic [5:0] rx_credit_count = '0;
  logic [5:0] tx_complete_count = '0;
  logic [4:0] tx_pending_count = '0;
  logic close_ack = 0;
  logic cfg_enable = 1;
  logic [15:0] cfg_credit_timeout = 16'd18750;
  logic [7:0] sts_crc_errors;
  logic scan_clk = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  bit checking = 0;

  // clocks, each asynchronous to the others
  always #0.41663 core_clk = ~core_clk;
  always #1.6665 tx_clk = ~tx_clk;
  always #1.6671 rx_clk = ~rx_clk;

  ssa_lane dut (.*);

  // random PHY words: data, or a primitive of any code
  always @(posedge rx_clk) begin
    phy_rx_ctrl <= ($urandom_range(3) == 0) ? 8'h01 : 8'h00;
    phy_rx_data <= {$urandom, $urandom};
  end

  // random handshakes on the word FIFOs; a word is held until it is taken
  // The counts and close_ack stay at their reset value, which is always legal.
  always @(posedge core_clk) begin
    rxq_ready <= $urandom_range(1);
    if (!txq_valid || txq_ready) begin
      txq_valid <= $urandom_range(1);
      txq_data <= {8'h00, $urandom, $urandom};
    end
    scan_in <= $urandom;
  end

  // control outputs must be known once reset has acted
  `include "own_xstate_check.svh"
  always @(negedge core_clk) begin
    if (checking) begin
      check("rxq_valid", $isunknown(rxq_valid));
      check("txq_ready", $isunknown(txq_ready));
      check("phy_tx_ctrl", $isunknown(phy_tx_ctrl));
      check("sts_crc_errors", $isunknown(sts_crc_errors));
      check("scan_out", $isunknown(scan_out));
    end
  end

  // reset every domain, release, and watch
  initial begin
    $display("xstate: lane reset");
    repeat (16) @(posedge tx_clk);
    core_rst_n = 1;
    tx_rst_n = 1;
    rx_rst_n = 1;
    checking = 1;
    $display("xstate: lane released, checking %0d core cycles", CHECK_CYCLES);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    report();
    $finish;
  end

endmodule
