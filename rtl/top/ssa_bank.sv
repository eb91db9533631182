// Staging bank arbiter and SRAM

module ssa_bank
  import ssa_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,

  // requests, clients 0 to 7 are lane agents and client 8 the DUT port
  input  logic [NUM_LANES:0]               write_request,
  input  logic [NUM_LANES:0][7:0]          write_row,
  input  logic [NUM_LANES:0][63:0]         write_data,
  input  logic [NUM_LANES:0]               read_request,
  input  logic [NUM_LANES:0][7:0]          read_row,

  // registered grants
  output logic [NUM_LANES:0]               write_grant,
  output logic [NUM_LANES:0]               read_grant,

  // registered read data and the client it belongs to
  output logic [NUM_LANES:0]               read_owner,
  output logic [63:0]                      read_data
);

  localparam int CLIENTS = NUM_LANES + 1;
  localparam int DUT = NUM_LANES;

  logic [NUM_LANES-1:0] lane_request;
  logic [NUM_LANES-1:0] lane_above;
  logic [NUM_LANES-1:0] lane_win;
  logic [NUM_LANES-1:0] lane_after;
  logic [CLIENTS-1:0] read_open;
  logic [CLIENTS-1:0] read_above;
  logic [CLIENTS-1:0] read_win;
  logic [CLIENTS-1:0] read_after;
  logic [CLIENTS-1:0] write_win;
  logic lane_any;
  logic dut_write;
  logic read_any;
  logic read_found;
  logic lane_found;
  logic sram_enable;
  logic sram_write;
  logic [7:0] sram_row;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;

  // mask the client granted last cycle, its request is still on the bus
  assign lane_request = write_request[NUM_LANES-1:0] & ~write_grant[NUM_LANES-1:0];
  assign dut_write = write_request[DUT] && !write_grant[DUT];
  assign read_open = read_request & ~read_grant;
  assign lane_any = |lane_request;
  assign read_any = |read_open;

  // lane writes first, round robin from the client after the last winner
  always_comb begin
    lane_win = '0;
    lane_found = 1'b0;
    for (int c = 0; c < NUM_LANES; c++) begin
      if (lane_request[c] && lane_above[c] && !lane_found) begin
        lane_win[c] = 1'b1;
        lane_found = 1'b1;
      end
    end
    for (int c = 0; c < NUM_LANES; c++) begin
      if (lane_request[c] && !lane_found) begin
        lane_win[c] = 1'b1;
        lane_found = 1'b1;
      end
    end
  end

  // then the DUT write, so that it reaches the SRAM before any read taken after it
  always_comb begin
    read_win = '0;
    read_found = 1'b0;
    if (!lane_any && !dut_write) begin
      for (int c = 0; c < CLIENTS; c++) begin
        if (read_open[c] && read_above[c] && !read_found) begin
          read_win[c] = 1'b1;
          read_found = 1'b1;
        end
      end
      for (int c = 0; c < CLIENTS; c++) begin
        if (read_open[c] && !read_found) begin
          read_win[c] = 1'b1;
          read_found = 1'b1;
        end
      end
    end
  end

  assign write_win = {dut_write && !lane_any, lane_win};

  // round robin pointers as masks of the clients after the winner
  always_comb begin
    lane_after = '0;
    for (int c = 1; c < NUM_LANES; c++) begin
      lane_after[c] = lane_after[c-1] | lane_win[c-1];
    end
    read_after = '0;
    for (int c = 1; c < CLIENTS; c++) begin
      read_after[c] = read_after[c-1] | read_win[c-1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_above <= '0;
      read_above <= '0;
    end else begin
      if (lane_any) begin
        lane_above <= lane_after;
      end
      if (read_any && !lane_any && !dut_write) begin
        read_above <= read_after;
      end
    end
  end

  // select the winner's row and data
  always_comb begin
    sram_row = '0;
    sram_wdata = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      sram_row = sram_row | ({8{write_win[c]}} & write_row[c]) | ({8{read_win[c]}} & read_row[c]);
      sram_wdata = sram_wdata | ({64{write_win[c]}} & write_data[c]);
    end
  end

  assign sram_write = lane_any || dut_write;
  assign sram_enable = sram_write || read_any;

  ssa_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (sram_write),
    .addr  (sram_row),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // register the grants
  always_ff @(posedge clk) begin
    if (reset) begin
      write_grant <= '0;
      read_grant <= '0;
      read_owner <= '0;
    end else begin
      write_grant <= write_win;
      read_grant <= read_win;
      read_owner <= read_grant;
    end
  end

  // register the SRAM output
  always_ff @(posedge clk) begin
    read_data <= sram_rdata;
  end

  // one access a cycle
  one_winner: assert property (@(posedge clk) disable iff (reset) $onehot0({write_win, read_win}))
    else $error("more than one winner at a bank");

  // a lane write loses at most 7 cycles in a row, so it is granted within 8
  logic [NUM_LANES-1:0] lane_waiting;
  assign lane_waiting = lane_request & ~lane_win;

  for (genvar c = 0; c < NUM_LANES; c++) begin : g_lane_wait
    lane_write_wait: assert property (@(posedge clk) disable iff (reset)
        !(lane_waiting[c] && $past(lane_waiting[c], 1) && $past(lane_waiting[c], 2)
          && $past(lane_waiting[c], 3) && $past(lane_waiting[c], 4) && $past(lane_waiting[c], 5)
          && $past(lane_waiting[c], 6) && $past(lane_waiting[c], 7)))
      else $error("lane %0d write waited more than 8 cycles", c);
  end

endmodule
