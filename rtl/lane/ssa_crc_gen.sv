// Transmit CRC generator

module ssa_crc_gen
  import ssa_pkg::*;
(
  input  logic        clk,
  input  logic        start,
  input  logic        valid,
  input  logic [63:0] data,
  output logic [31:0] crc
);

  // Restart at the frame's first word, fold in one word a cycle
  always_ff @(posedge clk) begin
    if (start) begin
      crc <= CRC_INITIAL;
    end else if (valid) begin
      crc <= crc32_word(crc, data);
    end
  end

endmodule
