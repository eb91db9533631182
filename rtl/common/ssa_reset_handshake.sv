// Reset handshake between two clock domains

module ssa_reset_handshake (
  input  logic clk_a,
  input  logic reset_a,
  output logic hold_a,
  output logic closed_a,
  output logic far_reset_a,
  output logic far_request_a,
  input  logic clk_b,
  input  logic reset_b,
  output logic hold_b,
  output logic closed_b,
  output logic far_reset_b,
  output logic far_request_b
);

  logic request_a;
  logic request_b;
  logic pending_a;
  logic pending_b;
  logic far_request_a_delayed;
  logic far_request_b_delayed;
  logic acknowledge_a;
  logic acknowledge_b;
  logic ack_seen_a;
  logic ack_seen_b;
  logic [4:0] timer_a;
  logic [4:0] timer_b;

  // Requests assert with the reset itself, so they reach the far side even
  // while the resetting side has no clock.
  assign request_a = reset_a | pending_a;
  assign request_b = reset_b | pending_b;

  // Bring each request into the far domain through two stages of its clock,
  // on assertion too, so that a far reset closes a running side only at its
  // edges. The stages have no reset, so they follow the far side through
  // this side's own reset.
  ssa_sync u_far_request_a (
    .clk(clk_a),
    .reset(1'b0),
    .data_in(request_b),
    .data_out(far_request_a)
  );

  ssa_sync u_far_request_b (
    .clk(clk_b),
    .reset(1'b0),
    .data_in(request_a),
    .data_out(far_request_b)
  );

  // Acknowledge once the side has been reset on an edge
  always_ff @(posedge clk_a) begin
    acknowledge_a <= far_request_a;
  end

  always_ff @(posedge clk_b) begin
    acknowledge_b <= far_request_b;
  end

  ssa_sync u_ack_seen_a (
    .clk(clk_a),
    .reset(reset_a),
    .data_in(acknowledge_b),
    .data_out(ack_seen_a)
  );

  ssa_sync u_ack_seen_b (
    .clk(clk_b),
    .reset(reset_b),
    .data_in(acknowledge_a),
    .data_out(ack_seen_b)
  );

  // Side a request and timeout
  always_ff @(posedge clk_a) begin
    if (reset_a) begin
      pending_a <= 1'b1;
      timer_a <= '0;
    end else begin
      if (ack_seen_a) begin
        pending_a <= 1'b0;
      end
      if (pending_a && !timer_a[4]) begin
        timer_a <= timer_a + 5'd1;
      end
    end
  end

  // Side b request and timeout
  always_ff @(posedge clk_b) begin
    if (reset_b) begin
      pending_b <= 1'b1;
      timer_b <= '0;
    end else begin
      if (ack_seen_b) begin
        pending_b <= 1'b0;
      end
      if (pending_b && !timer_b[4]) begin
        timer_b <= timer_b + 5'd1;
      end
    end
  end

  // Flag the end of a far reset
  always_ff @(posedge clk_a) begin
    if (reset_a) begin
      far_request_a_delayed <= 1'b0;
      far_reset_a <= 1'b0;
    end else begin
      far_request_a_delayed <= far_request_a;
      far_reset_a <= far_request_a_delayed & ~far_request_a;
    end
  end

  always_ff @(posedge clk_b) begin
    if (reset_b) begin
      far_request_b_delayed <= 1'b0;
      far_reset_b <= 1'b0;
    end else begin
      far_request_b_delayed <= far_request_b;
      far_reset_b <= far_request_b_delayed & ~far_request_b;
    end
  end

  // A side stays closed while the far side still acknowledges, so it opens
  // only after the far side has opened. The resetting side's registers
  // change only after its request has asserted, and they cross through as
  // many stages, so a running side closes no later than the edge at which
  // the first of those changes reaches it.
  assign hold_a = reset_a | (pending_a & ~timer_a[4]);
  assign hold_b = reset_b | (pending_b & ~timer_b[4]);
  assign closed_a = reset_a | pending_a | ack_seen_a | far_request_a;
  assign closed_b = reset_b | pending_b | ack_seen_b | far_request_b;

endmodule
