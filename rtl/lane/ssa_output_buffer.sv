// Receive word output buffer

module ssa_output_buffer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [71:0] in_word,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [71:0] out_word
);

  logic [1:0] stored;
  logic write_pointer;
  logic read_pointer;
  logic take;
  logic give;
  logic [1:0][71:0] entry;

  // Take a word while the next entry is free. Both ready terms come from
  // registers, so out_ready reaches only the pointer and the two flags.
  assign in_ready = ~stored[write_pointer];
  assign take = in_valid & in_ready;
  assign give = stored[read_pointer] & out_ready;

  // Close the port as soon as a reset asserts, ahead of the clock edge that
  // clears the flags
  assign out_valid = stored[read_pointer] & ~reset;
  assign out_word = read_pointer ? entry[1] : entry[0];

  // Entries, each behind its own clock gate
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic gated_clk;
    logic [71:0] word;

    ssa_clock_gate u_gate (
      .clk(clk),
      .enable(take && write_pointer == 1'(index)),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= in_word;
    end

    assign entry[index] = word;
  end

  // Occupancy and pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      stored <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (take) begin
        stored[write_pointer] <= 1'b1;
        write_pointer <= ~write_pointer;
      end
      if (give) begin
        stored[read_pointer] <= 1'b0;
        read_pointer <= ~read_pointer;
      end
    end
  end

endmodule
