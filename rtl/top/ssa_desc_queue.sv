// Descriptor queue

module ssa_desc_queue
  import ssa_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,

  // write ports, one per lane
  input  logic [NUM_LANES-1:0]          write_valid,
  input  logic [NUM_LANES-1:0][3:0]     write_slot,
  input  logic [NUM_LANES-1:0][63:0]    write_data,
  output logic [NUM_LANES-1:0]          write_ready,

  // read ports, one per lane, and the shared read data
  input  logic [NUM_LANES-1:0]          read_valid,
  input  logic [NUM_LANES-1:0][3:0]     read_slot,
  output logic [NUM_LANES-1:0]          read_ready,
  output logic [NUM_LANES-1:0]          read_data_valid,
  output logic [63:0]                   read_data,

  // the reader frees the oldest slot
  input  logic [NUM_LANES-1:0]          advance,

  // pointers counted modulo 32
  output logic [NUM_LANES-1:0][4:0]     write_pointer,
  output logic [NUM_LANES-1:0][4:0]     read_pointer,
  output logic [NUM_LANES-1:0][4:0]     count
);

  localparam int LANES = NUM_LANES;

  logic [LANES-1:0] write_grant;
  logic [LANES-1:0] read_grant;
  logic [LANES-1:0] write_above;
  logic [LANES-1:0] read_above;
  logic [LANES-1:0] write_take;
  logic [LANES-1:0] read_take;

  // ready comes from a register, so no port waits on another's valid
  assign write_ready = reset ? '0 : write_grant;
  assign read_ready = reset ? '0 : read_grant;
  assign write_take = write_valid & write_ready;
  assign read_take = read_valid & read_ready;

  // pick the next access, writes first, round robin in each class
  logic [LANES-1:0] write_open;
  logic [LANES-1:0] read_open;
  logic [LANES-1:0] write_pick;
  logic [LANES-1:0] read_pick;
  logic [LANES-1:0] write_after;
  logic [LANES-1:0] read_after;
  logic write_found;
  logic read_found;

  // Reads are taken at most every other cycle, so that read data holds for
  // two cycles and a reader may register it in either.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      write_open[l] = write_valid[l] && !write_grant[l] && count[l] != 5'(QUEUE_SLOTS);
    end
    read_open = (|read_grant) ? '0 : read_valid;

    write_pick = '0;
    write_found = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (write_open[l] && write_above[l] && !write_found) begin
        write_pick[l] = 1'b1;
        write_found = 1'b1;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (write_open[l] && !write_found) begin
        write_pick[l] = 1'b1;
        write_found = 1'b1;
      end
    end

    read_pick = '0;
    read_found = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (read_open[l] && read_above[l] && !read_found && !write_found) begin
        read_pick[l] = 1'b1;
        read_found = 1'b1;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (read_open[l] && !read_found && !write_found) begin
        read_pick[l] = 1'b1;
        read_found = 1'b1;
      end
    end

    write_after = '0;
    read_after = '0;
    for (int l = 1; l < LANES; l++) begin
      write_after[l] = write_after[l-1] | write_pick[l-1];
      read_after[l] = read_after[l-1] | read_pick[l-1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_grant <= '0;
      read_grant <= '0;
      write_above <= '0;
      read_above <= '0;
    end else begin
      write_grant <= write_pick;
      read_grant <= read_pick;
      if (write_found) begin
        write_above <= write_after;
      end
      if (read_found) begin
        read_above <= read_after;
      end
    end
  end

  // address and data of the granted port
  logic sram_enable;
  logic sram_write;
  logic [6:0] sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;

  // select the granted port, the grants being one-hot
  always_comb begin
    sram_addr = '0;
    sram_wdata = '0;
    for (int l = 0; l < LANES; l++) begin
      sram_addr = sram_addr
                | ({7{write_grant[l]}} & {3'(l), write_slot[l]})
                | ({7{read_grant[l]}} & {3'(l), read_slot[l]});
      sram_wdata = sram_wdata | ({64{write_grant[l]}} & write_data[l]);
    end
  end

  assign sram_write = |write_take;
  assign sram_enable = sram_write || (|read_take);

  ssa_sram_128x64 u_sram (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (sram_write),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // register read data in the cycle it arrives
  always_ff @(posedge clk) begin
    if (reset) begin
      read_data_valid <= '0;
    end else begin
      read_data_valid <= read_take;
    end
  end

  always_ff @(posedge clk) begin
    if (|read_data_valid) begin
      read_data <= sram_rdata;
    end
  end

  // pointers and counts
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        write_pointer[l] <= write_pointer[l] + 5'(write_take[l]);
        read_pointer[l] <= read_pointer[l] + 5'(advance[l]);
        count[l] <= count[l] + 5'(write_take[l]) - 5'(advance[l]);
      end
    end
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
  one_access: assert property (@(posedge clk) disable iff (reset || !reset_done) $onehot0({write_grant, read_grant}))
    else $error("more than one descriptor access granted");

  for (genvar l = 0; l < LANES; l++) begin : g_check
    write_in_order: assert property (@(posedge clk) disable iff (reset || !reset_done)
        write_take[l] |-> write_slot[l] == write_pointer[l][3:0])
      else $error("lane %0d writes slot %0d out of order", l, write_slot[l]);
    read_written: assert property (@(posedge clk) disable iff (reset || !reset_done)
        read_take[l] |-> 5'(4'(read_slot[l] - read_pointer[l][3:0])) < count[l])
      else $error("lane %0d reads slot %0d, which holds no descriptor", l, read_slot[l]);
    advance_written: assert property (@(posedge clk) disable iff (reset || !reset_done)
        advance[l] |-> count[l] != '0)
      else $error("lane %0d advances past its write pointer", l);
  end

endmodule
