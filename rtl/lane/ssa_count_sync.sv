// Count crossings between core_clk and tx_clk

module ssa_count_sync (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic [5:0]  rx_credit_count,
  input  logic [5:0]  tx_complete_count,
  input  logic [4:0]  tx_pending_count,
  input  logic        close_ack,
  input  logic        cfg_enable,
  input  logic [15:0] cfg_credit_timeout,
  output logic [7:0]  sts_crc_errors,

  input  logic        tx_clk,
  input  logic        tx_reset,
  input  logic [7:0]  crc_errors,
  output logic [5:0]  credit_count,
  output logic [5:0]  complete_count,
  output logic [4:0]  pending_count,
  output logic        close_ack_level,
  output logic        enable,
  output logic [15:0] credit_timeout
);

  function automatic logic [7:0] to_gray(input logic [7:0] count);
    return count ^ (count >> 1);
  endfunction

  function automatic logic [7:0] from_gray(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [5:0] credit_gray;
  logic [5:0] complete_gray;
  logic [4:0] pending_gray;
  logic close_ack_held;
  logic [5:0] credit_synced;
  logic [5:0] complete_synced;
  logic [4:0] pending_synced;
  logic [7:0] errors_gray;
  logic [7:0] errors_synced;
  logic [15:0] timeout_synced;
  logic [15:0] timeout_previous;

  // Gray codes of the core counts
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      credit_gray <= '0;
      complete_gray <= '0;
      pending_gray <= '0;
      close_ack_held <= 1'b0;
    end else begin
      credit_gray <= 6'(to_gray({2'b00, rx_credit_count}));
      complete_gray <= 6'(to_gray({2'b00, tx_complete_count}));
      pending_gray <= 5'(to_gray({3'b000, tx_pending_count}));
      close_ack_held <= close_ack;
    end
  end

  // The tx side keeps tracking through its own reset, so that the link layer
  // can take close_ack as its reference while it is held.
  ssa_sync #(
    .WIDTH(18)
  ) u_counts (
    .clk(tx_clk),
    .reset(1'b0),
    .data_in({credit_gray, complete_gray, pending_gray, close_ack_held}),
    .data_out({credit_synced, complete_synced, pending_synced, close_ack_level})
  );

  assign credit_count = 6'(from_gray({2'b00, credit_synced}));
  assign complete_count = 6'(from_gray({2'b00, complete_synced}));
  assign pending_count = 5'(from_gray({3'b000, pending_synced}));

  // Static configuration
  ssa_sync #(
    .WIDTH(17)
  ) u_configuration (
    .clk(tx_clk),
    .reset(tx_reset),
    .data_in({cfg_enable, cfg_credit_timeout}),
    .data_out({enable, timeout_synced})
  );

  // Take a new timeout only when two samples agree. A sample taken during a
  // register write can mix old and new bits, and the timer compares with it.
  always_ff @(posedge tx_clk) begin
    if (tx_reset) begin
      timeout_previous <= '0;
      credit_timeout <= '0;
    end else begin
      timeout_previous <= timeout_synced;
      if (timeout_synced == timeout_previous) begin
        credit_timeout <= timeout_synced;
      end
    end
  end

  // CRC error count back to the core
  always_ff @(posedge tx_clk) begin
    if (tx_reset) begin
      errors_gray <= '0;
    end else begin
      errors_gray <= to_gray(crc_errors);
    end
  end

  ssa_sync #(
    .WIDTH(8)
  ) u_errors (
    .clk(core_clk),
    .reset(core_reset),
    .data_in(errors_gray),
    .data_out(errors_synced)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sts_crc_errors <= '0;
    end else begin
      sts_crc_errors <= from_gray(errors_synced);
    end
  end

endmodule
