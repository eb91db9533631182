// PHY output registers

module ssa_phy_tx
  import ssa_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [71:0] word,
  output logic [63:0] phy_tx_data,
  output logic [7:0]  phy_tx_ctrl
);

  always_ff @(posedge clk) begin
    phy_tx_data[63:8] <= word[63:8];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phy_tx_ctrl <= PHY_PRIMITIVE;
      phy_tx_data[7:0] <= PRIM_IDLE;
    end else begin
      phy_tx_ctrl <= word[71:64];
      phy_tx_data[7:0] <= word[7:0];
    end
  end

endmodule
