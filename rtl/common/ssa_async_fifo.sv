// Dual-clock word FIFO

module ssa_async_fifo #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 24
) (
  input  logic                           scan_en,

  input  logic                           write_clk,
  input  logic                           write_reset,
  input  logic                           write_valid,
  output logic                           write_ready,
  input  logic [WIDTH-1:0]               write_data,
  output logic [$clog2(2 * DEPTH)-1:0]   write_level,
  output logic                           write_hold,
  output logic                           write_far_reset,
  output logic                           write_far_request,

  input  logic                           read_clk,
  input  logic                           read_reset,
  output logic                           read_valid,
  input  logic                           read_ready,
  output logic [WIDTH-1:0]               read_data,
  output logic [$clog2(2 * DEPTH)-1:0]   read_level,
  output logic                           read_hold,
  output logic                           read_far_reset,
  output logic                           read_far_request
);

  localparam int STATES = 2 * DEPTH;
  localparam int POINTER_WIDTH = $clog2(STATES);
  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int GRAY_OFFSET = (1 << (POINTER_WIDTH - 1)) - DEPTH;

  typedef logic [POINTER_WIDTH-1:0] pointer_t;
  typedef logic [ADDRESS_WIDTH-1:0] address_t;

  // The code is the central stretch of the reflected Gray code, whose two
  // ends differ in the top bit alone, so it is cyclic for any depth. It is
  // inverted where count 0 has ones, so that every pointer resets to zero.
  localparam int GRAY_ZERO = GRAY_OFFSET ^ (GRAY_OFFSET >> 1);

  function automatic pointer_t to_gray(input pointer_t count);
    pointer_t shifted;
    shifted = count + pointer_t'(GRAY_OFFSET);
    return shifted ^ (shifted >> 1) ^ pointer_t'(GRAY_ZERO);
  endfunction

  function automatic pointer_t from_gray(input pointer_t code);
    pointer_t gray;
    pointer_t binary;
    gray = code ^ pointer_t'(GRAY_ZERO);
    binary[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary - pointer_t'(GRAY_OFFSET);
  endfunction

  function automatic pointer_t next_count(input pointer_t count);
    return (count == pointer_t'(STATES - 1)) ? '0 : count + 1'b1;
  endfunction

  function automatic address_t next_address(input address_t address);
    return (address == address_t'(DEPTH - 1)) ? '0 : address + 1'b1;
  endfunction

  function automatic pointer_t distance(input pointer_t ahead, input pointer_t behind);
    return (ahead >= behind) ? ahead - behind : ahead + pointer_t'(STATES) - behind;
  endfunction

  function automatic pointer_t add_depth(input pointer_t count);
    return (count < pointer_t'(DEPTH)) ? count + pointer_t'(DEPTH) : count - pointer_t'(DEPTH);
  endfunction

  logic write_closed;
  logic read_closed;

  logic push;
  logic write_room;
  pointer_t write_count;
  pointer_t write_count_ahead;
  pointer_t write_gray;
  pointer_t write_gray_ahead;
  address_t write_address;
  pointer_t read_mark_synced;

  logic head_taken;
  logic load;
  logic head_valid;
  pointer_t read_count;
  pointer_t read_count_next;
  pointer_t read_gray;
  pointer_t read_mark;
  address_t read_address;
  pointer_t write_gray_synced;

  logic [WIDTH-1:0] storage [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [WIDTH-1:0] selected;

  // Reset both sides together
  ssa_reset_handshake u_handshake (
    .clk_a(write_clk),
    .reset_a(write_reset),
    .hold_a(write_hold),
    .closed_a(write_closed),
    .far_reset_a(write_far_reset),
    .far_request_a(write_far_request),
    .clk_b(read_clk),
    .reset_b(read_reset),
    .hold_b(read_hold),
    .closed_b(read_closed),
    .far_reset_b(read_far_reset),
    .far_request_b(read_far_request)
  );

  // Write pointer, with the next code ready ahead
  assign write_ready = write_room & ~write_closed;
  assign push = write_valid & write_ready;

  always_ff @(posedge write_clk) begin
    if (write_closed) begin
      write_count <= '0;
      write_count_ahead <= pointer_t'(1);
      write_gray <= '0;
      write_gray_ahead <= to_gray(pointer_t'(1));
      write_address <= '0;
    end else if (push) begin
      write_count <= write_count_ahead;
      write_count_ahead <= next_count(write_count_ahead);
      write_gray <= write_gray_ahead;
      write_gray_ahead <= to_gray(next_count(write_count_ahead));
      write_address <= next_address(write_address);
    end
  end

  // The read side sends its count plus DEPTH, so that full is an equal
  // compare of two codes. Its reset value reads as full until the first sample.
  ssa_sync #(
    .WIDTH(POINTER_WIDTH)
  ) u_read_mark_sync (
    .clk(write_clk),
    .reset(write_closed),
    .data_in(read_mark),
    .data_out(read_mark_synced)
  );

  always_ff @(posedge write_clk) begin
    if (write_closed) begin
      write_room <= 1'b0;
    end else if (push) begin
      write_room <= write_gray_ahead != read_mark_synced;
    end else begin
      write_room <= write_gray != read_mark_synced;
    end
  end

  assign write_level = distance(write_count, add_depth(from_gray(read_mark_synced)));

  // Storage, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [WIDTH-1:0] word;

    ssa_clock_gate u_gate (
      .clk(write_clk),
      .enable(push && write_address == address_t'(entry)),
      .scan_en(scan_en),
      .gated_clk(entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      word <= write_data;
    end

    assign storage[entry] = word;
  end

  // Write pointer seen by the read side
  ssa_sync #(
    .WIDTH(POINTER_WIDTH)
  ) u_write_gray_sync (
    .clk(read_clk),
    .reset(read_closed),
    .data_in(write_gray),
    .data_out(write_gray_synced)
  );

  // Head register in front of the read port. The head and pointer registers
  // use head_taken, which leaves out read_closed. The close resets them in any
  // case, so the late reset net stays off the load term and its wide fanout.
  assign read_valid = head_valid & ~read_closed;
  assign head_taken = head_valid & read_ready;
  assign load = (write_gray_synced != read_gray) & (~head_valid | head_taken);
  assign read_count_next = next_count(read_count);

  always_ff @(posedge read_clk) begin
    if (read_closed) begin
      head_valid <= 1'b0;
      read_count <= '0;
      read_gray <= '0;
      read_mark <= to_gray(pointer_t'(DEPTH));
      read_address <= '0;
    end else begin
      if (load) begin
        head_valid <= 1'b1;
        read_count <= read_count_next;
        read_gray <= to_gray(read_count_next);
        read_mark <= to_gray(add_depth(read_count_next));
        read_address <= next_address(read_address);
      end else if (head_taken) begin
        head_valid <= 1'b0;
      end
    end
  end

  // Select the entry at the read address
  always_comb begin
    selected = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      selected |= storage[entry] & {WIDTH{read_address == address_t'(entry)}};
    end
  end

  always_ff @(posedge read_clk) begin
    if (load) begin
      read_data <= selected;
    end
  end

  assign read_level = distance(from_gray(write_gray_synced), read_count);

endmodule
