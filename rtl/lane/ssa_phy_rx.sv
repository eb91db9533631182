// PHY input registers

module ssa_phy_rx
  import ssa_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [63:0] phy_rx_data,
  input  logic [7:0]  phy_rx_ctrl,
  output logic [71:0] word
);

  // Capture every word; reset reads as IDLE
  always_ff @(posedge clk) begin
    word[63:8] <= phy_rx_data[63:8];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word[71:64] <= PHY_PRIMITIVE;
      word[7:0] <= PRIM_IDLE;
    end else begin
      word[71:64] <= phy_rx_ctrl;
      word[7:0] <= phy_rx_data[7:0];
    end
  end

endmodule
