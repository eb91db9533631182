// Lane stand-in whose receive valid has no reset

module ssa_lane (
  input rx_clk, input rx_rst_n, input tx_clk, input tx_rst_n,
  input [63:0] phy_rx_data, input [7:0] phy_rx_ctrl, output [63:0] phy_tx_data, output [7:0] phy_tx_ctrl,
  input core_clk, input core_rst_n, output [71:0] rxq_data, output rxq_valid, input rxq_ready,
  input [71:0] txq_data, input txq_valid, output txq_ready,
  input [5:0] rx_credit_count, input [5:0] tx_complete_count, input [4:0] tx_pending_count, input close_ack,
  input cfg_enable, input [15:0] cfg_credit_timeout, output [7:0] sts_crc_errors,
  input scan_clk, input scan_en, input test_mode, input [3:0] scan_in, output [3:0] scan_out
);
  reg valid;
  always @(posedge core_clk) valid <= ~valid;
  assign rxq_valid = valid;
  assign rxq_data = 72'h0;
  assign txq_ready = core_rst_n;
  assign phy_tx_data = 64'h0;
  assign phy_tx_ctrl = 8'h01;
  assign sts_crc_errors = 8'h0;
  assign scan_out = 4'h0;
endmodule
