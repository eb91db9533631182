// Sukkur-SSA receive credit depth probe

`timescale 1ns / 1ps

// The top bench's credit run, with the receive FIFO fill and the bank waits read from inside the design.
// The depth runs build it in place of the top bench; the sign-off bench runs the same test from the ports.
module ssa_top_credit_tb;

  ssa_top_tb bench ();

  localparam int DEPTH = ssa_pkg::WORD_FIFO_DEPTH;

  // receive FIFO fill as each lane's writer sees it
  logic [$clog2(2 * DEPTH)-1:0] fill[8];
  int worst_fill = 0;
  int full_cycles = 0;

  assign fill[0] = bench.dut.u_lane0.u_rx_fifo.write_level;
  assign fill[1] = bench.dut.u_lane1.u_rx_fifo.write_level;
  assign fill[2] = bench.dut.u_lane2.u_rx_fifo.write_level;
  assign fill[3] = bench.dut.u_lane3.u_rx_fifo.write_level;
  assign fill[4] = bench.dut.u_lane4.u_rx_fifo.write_level;
  assign fill[5] = bench.dut.u_lane5.u_rx_fifo.write_level;
  assign fill[6] = bench.dut.u_lane6.u_rx_fifo.write_level;
  assign fill[7] = bench.dut.u_lane7.u_rx_fifo.write_level;

  // The writer reads full from its reset until its first sample, so measure from the traffic on.
  localparam real TRAFFIC_NS = 1000.0;

  always @(posedge bench.tx_clk) begin
    if ($realtime > TRAFFIC_NS) begin
      for (int k = 0; k < 8; k++) begin
        if (int'(fill[k]) > worst_fill) worst_fill = int'(fill[k]);
        if (int'(fill[k]) >= DEPTH) full_cycles++;
      end
    end
  end

  // bank contention at the crossbar: cycles in which a lane write waits for its bank
  logic [7:0] write_waiting;
  int write_waits = 0;
  int worst_write_wait = 0;
  int write_wait_run[8] = '{default: 0};

  assign write_waiting = {bench.dut.u_agent7.xbar_wr_valid && !bench.dut.u_agent7.xbar_wr_ready,
                          bench.dut.u_agent6.xbar_wr_valid && !bench.dut.u_agent6.xbar_wr_ready,
                          bench.dut.u_agent5.xbar_wr_valid && !bench.dut.u_agent5.xbar_wr_ready,
                          bench.dut.u_agent4.xbar_wr_valid && !bench.dut.u_agent4.xbar_wr_ready,
                          bench.dut.u_agent3.xbar_wr_valid && !bench.dut.u_agent3.xbar_wr_ready,
                          bench.dut.u_agent2.xbar_wr_valid && !bench.dut.u_agent2.xbar_wr_ready,
                          bench.dut.u_agent1.xbar_wr_valid && !bench.dut.u_agent1.xbar_wr_ready,
                          bench.dut.u_agent0.xbar_wr_valid && !bench.dut.u_agent0.xbar_wr_ready};

  always @(posedge bench.core_clk) begin
    if ($realtime > TRAFFIC_NS) begin
      for (int k = 0; k < 8; k++) begin
        if (write_waiting[k]) begin
          write_waits++;
          write_wait_run[k]++;
          if (write_wait_run[k] > worst_write_wait) worst_write_wait = write_wait_run[k];
        end else begin
          write_wait_run[k] = 0;
        end
      end
    end
  end

  // printed after the bench's verdict, which the depth script reads past
  final begin
    $display("FIGURE credit_depth %0d", DEPTH);
    $display("FIGURE credit_worst_fifo_fill %0d", worst_fill);
    $display("FIGURE credit_fifo_full_cycles %0d", full_cycles);
    $display("FIGURE credit_lane_write_waits %0d", write_waits);
    $display("FIGURE credit_worst_lane_write_wait %0d", worst_write_wait);
  end

endmodule
