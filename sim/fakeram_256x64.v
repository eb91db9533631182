// fakeram_256x64 behavioural model

module fakeram_256x64 (
  output reg [63:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [63:0] wd_in,
  input clk,
  input ce_in
);

  reg [63:0] mem [0:255];
  integer row;

  always @(posedge clk) begin
    if (ce_in) begin
      // corrupt every row on an unknown address or write enable
      if ((^{we_in, addr_in}) === 1'bx) begin
        for (row = 0; row < 256; row = row + 1)
          mem[row] <= 64'bx;
      end
      else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
    else begin
      // a cycle without access leaves the output unknown, as the kit's other models do
      rd_out <= 64'bx;
    end
  end

endmodule
