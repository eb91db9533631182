// Staging crossbar

module ssa_xbar
  import ssa_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  // client ports, clients 0 to 7 are lane agents and client 8 the DUT port
  input  logic [NUM_LANES:0]        wr_valid,
  input  logic [NUM_LANES:0][11:0]  wr_addr,
  input  logic [NUM_LANES:0][63:0]  wr_data,
  output logic [NUM_LANES:0]        wr_ready,
  input  logic [NUM_LANES:0]        rd_valid,
  input  logic [NUM_LANES:0][11:0]  rd_addr,
  output logic [NUM_LANES:0]        rd_ready,
  output logic [NUM_LANES:0]        rsp_valid,
  output logic [NUM_LANES:0][63:0]  rsp_data
);

  localparam int CLIENTS = NUM_LANES + 1;

  logic [CLIENTS-1:0][NUM_BANKS-1:0] write_request;
  logic [CLIENTS-1:0][7:0] write_row;
  logic [CLIENTS-1:0][63:0] write_data;
  logic [CLIENTS-1:0][NUM_BANKS-1:0] read_request;
  logic [CLIENTS-1:0][7:0] read_row;
  logic [NUM_BANKS-1:0][CLIENTS-1:0] bank_write_request;
  logic [NUM_BANKS-1:0][CLIENTS-1:0] bank_read_request;
  logic [NUM_BANKS-1:0][CLIENTS-1:0] bank_write_grant;
  logic [NUM_BANKS-1:0][CLIENTS-1:0] bank_read_grant;
  logic [NUM_BANKS-1:0][CLIENTS-1:0] bank_read_owner;
  logic [NUM_BANKS-1:0][63:0] bank_read_data;
  logic [CLIENTS-1:0] write_grant;
  logic [CLIENTS-1:0] read_grant;
  logic [CLIENTS-1:0] select_valid;
  logic [CLIENTS-1:0][63:0] select_data;
  logic [CLIENTS-1:0] return_valid;
  logic [CLIENTS-1:0][63:0] return_data;

  // request and read data registers at each client
  for (genvar c = 0; c < CLIENTS; c++) begin : g_port
    ssa_xbar_port u_port (
      .clk           (clk),
      .reset         (reset),
      .wr_valid      (wr_valid[c]),
      .wr_addr       (wr_addr[c]),
      .wr_data       (wr_data[c]),
      .wr_ready      (wr_ready[c]),
      .rd_valid      (rd_valid[c]),
      .rd_addr       (rd_addr[c]),
      .rd_ready      (rd_ready[c]),
      .rsp_valid     (rsp_valid[c]),
      .rsp_data      (rsp_data[c]),
      .write_request (write_request[c]),
      .write_row     (write_row[c]),
      .write_data    (write_data[c]),
      .read_request  (read_request[c]),
      .read_row      (read_row[c]),
      .write_grant   (write_grant[c]),
      .read_grant    (read_grant[c]),
      .return_valid  (return_valid[c]),
      .return_data   (return_data[c])
    );
  end

  // arbitration, SRAM and read data register at each bank
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    for (genvar c = 0; c < CLIENTS; c++) begin : g_client
      assign bank_write_request[b][c] = write_request[c][b];
      assign bank_read_request[b][c] = read_request[c][b];
    end

    ssa_bank u_bank (
      .clk           (clk),
      .reset         (reset),
      .write_request (bank_write_request[b]),
      .write_row     (write_row),
      .write_data    (write_data),
      .read_request  (bank_read_request[b]),
      .read_row      (read_row),
      .write_grant   (bank_write_grant[b]),
      .read_grant    (bank_read_grant[b]),
      .read_owner    (bank_read_owner[b]),
      .read_data     (bank_read_data[b])
    );
  end

  // gather each client's grants, only its own bank can grant it
  always_comb begin
    write_grant = '0;
    read_grant = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      write_grant = write_grant | bank_write_grant[b];
      read_grant = read_grant | bank_read_grant[b];
    end
  end

  // read select
  always_comb begin
    select_valid = '0;
    select_data = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        select_valid[c] = select_valid[c] | bank_read_owner[b][c];
        select_data[c] = select_data[c] | ({64{bank_read_owner[b][c]}} & bank_read_data[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= '0;
    end else begin
      return_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_data <= select_data;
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

  // One grant at a time and a fixed latency keep read data in request order.
  // A reset inside the five cycles clears the read on its way.
  for (genvar c = 0; c < CLIENTS; c++) begin : g_order
    read_returns: assert property (@(posedge clk) disable iff (reset || !reset_done)
        $past(read_grant[c], 5) && !$past(reset, 1) && !$past(reset, 2) && !$past(reset, 3) && !$past(reset, 4)
          && !$past(reset, 5)
          |-> rsp_valid[c])
      else $error("client %0d read data late", c);
    read_requested: assert property (@(posedge clk) disable iff (reset || !reset_done)
        rsp_valid[c] |-> $past(read_grant[c], 5))
      else $error("client %0d read data without a grant", c);
  end

endmodule
