// Staging crossbar client port

module ssa_xbar_port
  import ssa_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  // client write port
  input  logic                 wr_valid,
  input  logic [11:0]          wr_addr,
  input  logic [63:0]          wr_data,
  output logic                 wr_ready,

  // client read port
  input  logic                 rd_valid,
  input  logic [11:0]          rd_addr,
  output logic                 rd_ready,
  output logic                 rsp_valid,
  output logic [63:0]          rsp_data,

  // request buses to the banks
  output logic [NUM_BANKS-1:0] write_request,
  output logic [7:0]           write_row,
  output logic [63:0]          write_data,
  output logic [NUM_BANKS-1:0] read_request,
  output logic [7:0]           read_row,

  // grants and read data from the banks
  input  logic                 write_grant,
  input  logic                 read_grant,
  input  logic                 return_valid,
  input  logic [63:0]          return_data
);

  logic write_pending;
  logic read_pending;
  logic write_take;
  logic read_take;
  logic [NUM_BANKS-1:0] write_bank;
  logic [NUM_BANKS-1:0] read_bank;

  // take a request when the slot is empty or its grant is returning
  assign wr_ready = !reset && (!write_pending || write_grant);
  assign rd_ready = !reset && (!read_pending || read_grant);
  assign write_take = wr_valid && wr_ready;
  assign read_take = rd_valid && rd_ready;

  // decode the bank before the register
  always_comb begin
    write_bank = '0;
    write_bank[wr_addr[3:0]] = 1'b1;
    read_bank = '0;
    read_bank[rd_addr[3:0]] = 1'b1;
  end

  // hold the write request until granted
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
      write_request <= '0;
    end else if (write_take) begin
      write_pending <= 1'b1;
      write_request <= write_bank;
    end else if (write_grant) begin
      write_pending <= 1'b0;
      write_request <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_take) begin
      write_row <= wr_addr[11:4];
      write_data <= wr_data;
    end
  end

  // hold the read request until granted
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      read_request <= '0;
    end else if (read_take) begin
      read_pending <= 1'b1;
      read_request <= read_bank;
    end else if (read_grant) begin
      read_pending <= 1'b0;
      read_request <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      read_row <= rd_addr[11:4];
    end
  end

  // register read data at the port
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data <= return_data;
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

  write_grant_held: assert property (@(posedge clk) disable iff (reset || !reset_done) write_grant |-> write_pending)
    else $error("write grant without a request");
  read_grant_held: assert property (@(posedge clk) disable iff (reset || !reset_done) read_grant |-> read_pending)
    else $error("read grant without a request");

endmodule
