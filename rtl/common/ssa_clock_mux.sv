// Clock mux for scan shift

module ssa_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_mode;

  // Build the select from fixed cells, kept through synthesis. A behavioural
  // select was mapped to an OA222 in consensus form, in which no input is
  // constant with test_mode at 1, so timing kept the arc from clk live in
  // shift. Here test_mode at 1 holds A2 at 0 and disables that arc.
  INVx2_ASAP7_75t_R u_select_inverter (
    .Y(functional_mode),
    .A(test_mode)
  );

  AO22x2_ASAP7_75t_R u_select (
    .Y(clk_out),
    .A1(clk),
    .A2(functional_mode),
    .B1(scan_clk),
    .B2(test_mode)
  );

endmodule
