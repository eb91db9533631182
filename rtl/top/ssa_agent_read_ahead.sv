// Lane agent read-ahead buffer

module ssa_agent_read_ahead
  import ssa_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // entry allocated when its read is issued
  input  logic        alloc,
  input  logic        alloc_first,
  input  logic        alloc_last,
  input  logic        alloc_void,

  // read data in request order
  input  logic        fill,
  input  logic [63:0] fill_data,

  // head of the buffer
  input  logic        pop,
  output logic        head_valid,
  output logic        head_first,
  output logic        head_last,
  output logic        head_void,
  output logic [63:0] head_data,

  // Entries still waiting for data are dropped by a flush, and so is the
  // data of every read that was in flight at the flush.
  input  logic        flush,

  output logic [3:0]  allocated,
  output logic [3:0]  filled,
  output logic        all_filled
);

  localparam int ENTRIES = READ_AHEAD_WORDS;

  logic [63:0] entry_data [ENTRIES];
  logic [ENTRIES-1:0] entry_first;
  logic [ENTRIES-1:0] entry_last;
  logic [ENTRIES-1:0] entry_void;

  logic [3:0] head;
  logic [3:0] fill_pointer;
  logic [3:0] tail;
  logic [3:0] drop;
  logic [3:0] in_flight;
  logic       fill_live;

  assign allocated = tail - head;
  assign filled = fill_pointer - head;
  assign in_flight = tail - fill_pointer;
  assign all_filled = fill_pointer == tail;

  assign head_valid = head != fill_pointer;
  assign head_first = entry_first[head[2:0]];
  assign head_last = entry_last[head[2:0]];
  assign head_void = entry_void[head[2:0]];
  assign head_data = entry_data[head[2:0]];

  // discard the data of reads issued before a flush
  assign fill_live = fill && drop == 4'd0 && !flush;

  // store flags and data
  always_ff @(posedge clk) begin
    if (alloc) begin
      entry_first[tail[2:0]] <= alloc_first;
      entry_last[tail[2:0]] <= alloc_last;
      entry_void[tail[2:0]] <= alloc_void;
    end
    if (fill_live) begin
      entry_data[fill_pointer[2:0]] <= fill_data;
    end
  end

  // move the pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      fill_pointer <= '0;
      tail <= '0;
      drop <= '0;
    end
    else if (flush) begin
      head <= tail;
      fill_pointer <= tail;
      drop <= drop + in_flight - 4'(fill);
    end
    else begin
      if (alloc) begin
        tail <= tail + 4'd1;
      end
      if (fill_live) begin
        fill_pointer <= fill_pointer + 4'd1;
      end
      if (fill && drop != 4'd0) begin
        drop <= drop - 4'd1;
      end
      if (pop) begin
        head <= head + 4'd1;
      end
    end
  end

  // buffer rules
  assert property (@(posedge clk) disable iff (reset) alloc |-> allocated < 4'(ENTRIES))
    else $error("read-ahead: allocated past its depth");
  assert property (@(posedge clk) disable iff (reset) fill |-> in_flight != 4'd0 || drop != 4'd0)
    else $error("read-ahead: read data with no read in flight");
  assert property (@(posedge clk) disable iff (reset) pop |-> head_valid)
    else $error("read-ahead: pop of an entry without data");
  assert property (@(posedge clk) disable iff (reset) flush |-> !alloc && !pop)
    else $error("read-ahead: allocation or pop during a flush");

endmodule
