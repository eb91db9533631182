// Elastic buffer from rx_clk to tx_clk

module ssa_elastic_buffer
  import ssa_pkg::*;
(
  input  logic        scan_en,

  input  logic        write_clk,
  input  logic        write_reset,
  input  logic [71:0] write_word,
  output logic        write_hold,

  input  logic        read_clk,
  input  logic        read_reset,
  output logic [71:0] read_word,
  output logic        read_hold,
  output logic        write_side_reset
);

  localparam int LEVEL_WIDTH = $clog2(2 * ELASTIC_DEPTH);
  localparam logic [71:0] IDLE_WORD = {PHY_PRIMITIVE, 56'd0, PRIM_IDLE};

  function automatic logic is_primitive(input logic [71:0] word, input logic [7:0] code);
    return word[71:64] == PHY_PRIMITIVE && word[7:0] == code;
  endfunction

  function automatic logic is_fill(input logic [71:0] word);
    return is_primitive(word, PRIM_IDLE) || is_primitive(word, PRIM_ALIGN);
  endfunction

  // A frame runs from SOF to the next word that is neither data nor fill
  function automatic logic frame_after(input logic in_frame, input logic [71:0] word);
    if (is_primitive(word, PRIM_SOF)) begin
      return 1'b1;
    end
    if (word[71:64] == PHY_DATA || is_fill(word)) begin
      return in_frame;
    end
    return 1'b0;
  endfunction

  logic write_valid;
  logic write_in_frame;
  logic [LEVEL_WIDTH-1:0] write_level;

  logic head_valid;
  logic head_ready;
  logic [71:0] head_word;
  logic [LEVEL_WIDTH-1:0] read_level;
  logic read_in_frame;
  logic insert;

  ssa_async_fifo #(
    .WIDTH(72),
    .DEPTH(ELASTIC_DEPTH)
  ) u_fifo (
    .scan_en(scan_en),
    .write_clk(write_clk),
    .write_reset(write_reset),
    .write_valid(write_valid),
    .write_ready(),
    .write_data(write_word),
    .write_level(write_level),
    .write_hold(write_hold),
    .write_far_reset(),
    .write_far_request(),
    .read_clk(read_clk),
    .read_reset(read_reset),
    .read_valid(head_valid),
    .read_ready(head_ready),
    .read_data(head_word),
    .read_level(read_level),
    .read_hold(read_hold),
    .read_far_reset(write_side_reset),
    .read_far_request()
  );

  // Delete a fill word outside frames when the buffer runs full
  assign write_valid = ~(is_fill(write_word) & ~write_in_frame & (write_level >= LEVEL_WIDTH'(ELASTIC_DELETE_LEVEL)));

  always_ff @(posedge write_clk) begin
    if (write_hold) begin
      write_in_frame <= 1'b0;
    end else begin
      write_in_frame <= frame_after(write_in_frame, write_word);
    end
  end

  // Insert IDLE outside frames when the buffer runs low
  assign insert = ~read_in_frame & (read_level < LEVEL_WIDTH'(ELASTIC_INSERT_LEVEL));
  assign head_ready = ~insert;

  always_ff @(posedge read_clk) begin
    if (read_hold) begin
      read_word <= IDLE_WORD;
      read_in_frame <= 1'b0;
    end else if (head_valid && !insert) begin
      read_word <= head_word;
      read_in_frame <= frame_after(read_in_frame, head_word);
    end else begin
      read_word <= IDLE_WORD;
    end
  end

endmodule
