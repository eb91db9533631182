// Shadow of the link layer's discard flag under top mutant 100

module discard_shadow (
  input logic       clk,
  input logic       reset,
  input logic       discard,
  input logic       discard_void,
  input logic       void_open,
  input logic [5:0] void_words,
  input logic       take_head,
  input logic       head_is_restart,
  input logic       refuse,
  input logic       open_refused,
  input logic       naked,
  input logic       core_was_reset,
  input logic       rx_was_reset
);

  logic discard_mutant;
  logic started = 1'b0;

  // follow the design's rules for discard, with 1 at rx_was_reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (reset) begin
      discard_mutant <= 1'b0;
    end else begin
      if (discard_void && !void_open && void_words == '0) discard_mutant <= 1'b1;
      if (take_head && !discard_void && head_is_restart) discard_mutant <= 1'b0;
      if (refuse || open_refused || naked) discard_mutant <= 1'b1;
      if (core_was_reset) discard_mutant <= 1'b0;
      if (rx_was_reset) discard_mutant <= 1'b1;
    end
  end

  // start in reset; the two flags may differ only while discard_void is set
  always_comb begin
    if (!started) assume (reset);
    if (started) assert (discard_void || discard == discard_mutant);
  end

endmodule

bind ssa_link_layer discard_shadow u_discard_shadow (.*);
