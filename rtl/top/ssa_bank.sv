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
  logic [NUM_LANES-1:0] lane_last;
  logic [NUM_LANES-1:0] lane_above;
  logic [CLIENTS-1:0] lane_win;
  logic [CLIENTS-1:0] read_open;
  logic [CLIENTS-1:0] read_last;
  logic [CLIENTS-1:0] read_above;
  logic [CLIENTS-1:0] read_win;
  logic [CLIENTS-1:0] write_win;
  logic [CLIENTS-1:0] access_client;
  logic access_write;
  logic access_valid;
  logic [7:0] access_row;
  logic [63:0] access_data;
  logic [CLIENTS-1:0] read_access;
  logic [CLIENTS-1:0] read_capture;
  logic lane_any;
  logic dut_write;
  logic read_any;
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

  // mask the clients after the last winners
  // The pointers hold the winners rather than the masks, so that the masks
  // are ready before the requests arrive from across the cluster.
  always_comb begin
    lane_above = '0;
    for (int c = 1; c < NUM_LANES; c++) begin
      lane_above[c] = lane_above[c-1] | lane_last[c-1];
    end
    read_above = '0;
    for (int c = 1; c < CLIENTS; c++) begin
      read_above[c] = read_above[c-1] | read_last[c-1];
    end
  end

  // lowest set bit, each output a term of its own
  function automatic logic [CLIENTS-1:0] lowest(input logic [CLIENTS-1:0] bits);
    for (int c = 0; c < CLIENTS; c++) begin
      lowest[c] = bits[c] && !(|(bits & ((CLIENTS)'(1) << c) - (CLIENTS)'(1)));
    end
  endfunction

  // round robin: the lowest request after the last winner, else the lowest
  function automatic logic [CLIENTS-1:0] next_after(input logic [CLIENTS-1:0] bits, input logic [CLIENTS-1:0] above);
    next_after = (|(bits & above)) ? lowest(bits & above) : lowest(bits);
  endfunction

  // lane writes first, then the DUT write, so that it reaches the SRAM before any read taken after it
  assign lane_win = next_after({1'b0, lane_request}, {1'b0, lane_above});
  assign write_win = lane_win | {dut_write && !lane_any, {NUM_LANES{1'b0}}};
  assign read_win = (lane_any || dut_write) ? '0 : next_after(read_open, read_above);

  // move the round robin pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_last <= '0;
      read_last <= '0;
    end else begin
      if (lane_any) begin
        lane_last <= lane_win[NUM_LANES-1:0];
      end
      if (read_any && !lane_any && !dut_write) begin
        read_last <= read_win;
      end
    end
  end

  // register the grants and the access they make
  always_ff @(posedge clk) begin
    if (reset) begin
      write_grant <= '0;
      read_grant <= '0;
      access_client <= '0;
      access_write <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      write_grant <= write_win;
      read_grant <= read_win;
      access_client <= write_win | read_win;
      access_write <= lane_any || dut_write;
      access_valid <= lane_any || dut_write || read_any;
    end
  end

  // The granted request is taken from the port in the cycle after
  // arbitration, while the port still holds it, and registered beside the
  // SRAM. The request buses cross the cluster, and the SRAM clock is planned
  // early, so the SRAM pins see only these registers. The select has its own
  // register to keep its load off the grants.
  always_comb begin
    access_row = '0;
    access_data = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      access_row = access_row | ({8{access_client[c]}} & (access_write ? write_row[c] : read_row[c]));
      access_data = access_data | ({64{access_client[c]}} & write_data[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sram_write <= 1'b0;
      sram_enable <= 1'b0;
    end else begin
      sram_write <= access_write;
      sram_enable <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    sram_row <= access_row;
    sram_wdata <= access_data;
  end

  ssa_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (sram_write),
    .addr  (sram_row),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // follow each read to its data
  always_ff @(posedge clk) begin
    if (reset) begin
      read_access <= '0;
      read_capture <= '0;
      read_owner <= '0;
    end else begin
      read_access <= read_grant;
      read_capture <= read_access;
      read_owner <= read_capture;
    end
  end

  // register the SRAM output
  always_ff @(posedge clk) begin
    read_data <= sram_rdata;
  end

  // checks
  // The checks start at the first reset, before which the state is
  // arbitrary. Only the checks read the flag, so synthesis drops it.
  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_done <= 1'b1;
    end
  end

  one_winner: assert property (@(posedge clk) disable iff (reset || !reset_done) $onehot0({write_win, read_win}))
    else $error("more than one winner at a bank");

  for (genvar c = 0; c < CLIENTS; c++) begin : g_held
    write_held: assert property (@(posedge clk) disable iff (reset || !reset_done)
        write_grant[c] |-> write_request[c] && $stable(write_row[c]) && $stable(write_data[c]))
      else $error("client %0d changed its write before the bank took it", c);
    read_held: assert property (@(posedge clk) disable iff (reset || !reset_done)
        read_grant[c] |-> read_request[c] && $stable(read_row[c]))
      else $error("client %0d changed its read before the bank took it", c);
  end

  // a lane write loses at most 7 cycles in a row, so it is granted within 8
  logic [NUM_LANES-1:0] lane_waiting;
  assign lane_waiting = lane_request & ~lane_win[NUM_LANES-1:0];

  for (genvar c = 0; c < NUM_LANES; c++) begin : g_lane_wait
    lane_write_wait: assert property (@(posedge clk) disable iff (reset || !reset_done)
        !(lane_waiting[c] && $past(lane_waiting[c], 1) && $past(lane_waiting[c], 2)
          && $past(lane_waiting[c], 3) && $past(lane_waiting[c], 4) && $past(lane_waiting[c], 5)
          && $past(lane_waiting[c], 6) && $past(lane_waiting[c], 7)))
      else $error("lane %0d write waited more than 8 cycles", c);
  end

endmodule
