// Sukkur-SSA package

package ssa_pkg;

  // word FIFO depth, any integer from 6 to 26
  parameter int WORD_FIFO_DEPTH = 26;

  // sizes
  parameter int NUM_LANES = 8;
  parameter int NUM_BANKS = 16;
  parameter int NUM_BLOCKS = 128;
  parameter int BLOCK_WORDS = 32;
  parameter int POOL_BLOCKS = 64;
  parameter int MAX_FRAME_WORDS = 131;
  parameter int MAX_PAYLOAD_WORDS = 128;
  parameter int HEADER_WORDS = 3;
  parameter int MAX_FRAME_BLOCKS = 5;
  parameter int QUEUE_SLOTS = 16;
  parameter int NUM_TAGS = 256;
  parameter int ELASTIC_DEPTH = 16;
  parameter int DUT_FIFO_DEPTH = 8;
  parameter int SKID_WORDS = 4;
  parameter int READ_AHEAD_WORDS = 8;

  // PHY control values
  parameter logic [7:0] PHY_DATA = 8'h00;
  parameter logic [7:0] PHY_PRIMITIVE = 8'h01;

  // primitive codes in data[7:0]
  parameter logic [7:0] PRIM_IDLE = 8'h00;
  parameter logic [7:0] PRIM_ALIGN = 8'h01;
  parameter logic [7:0] PRIM_SOF = 8'h02;
  parameter logic [7:0] PRIM_EOF = 8'h03;
  parameter logic [7:0] PRIM_RRDY = 8'h04;
  parameter logic [7:0] PRIM_ACK = 8'h05;
  parameter logic [7:0] PRIM_NAK = 8'h06;
  parameter logic [7:0] PRIM_OPEN = 8'h08;
  parameter logic [7:0] PRIM_OPEN_ACCEPT = 8'h09;
  parameter logic [7:0] PRIM_OPEN_REJECT = 8'h0A;
  parameter logic [7:0] PRIM_DONE = 8'h0B;
  parameter logic [7:0] PRIM_CLOSE = 8'h0C;

  // word FIFO kinds in ctrl[7:6]
  parameter logic [1:0] KIND_DATA = 2'b00;
  parameter logic [1:0] KIND_LAST = 2'b01;
  parameter logic [1:0] KIND_EVENT = 2'b10;

  // receive FIFO events in ctrl[5:0]
  parameter logic [5:0] EVENT_OPENED = 6'd1;
  parameter logic [5:0] EVENT_CLOSED = 6'd2;
  parameter logic [5:0] EVENT_ACKED = 6'd3;
  parameter logic [5:0] EVENT_NAKED = 6'd4;
  parameter logic [5:0] EVENT_REFUSED = 6'd5;
  parameter logic [5:0] EVENT_REJECTED = 6'd6;
  parameter logic [5:0] EVENT_LINK_RESET = 6'd7;

  // transmit FIFO requests in ctrl[5:0]
  parameter logic [5:0] REQUEST_FRAME = 6'd1;
  parameter logic [5:0] REQUEST_RESTART = 6'd2;

  // DUT packet types in word 0 [7:0]
  parameter logic [7:0] TYPE_FRAME_LAST = 8'hBF;
  parameter logic [7:0] TYPE_CONFIG_WRITE = 8'hC0;
  parameter logic [7:0] TYPE_STATUS_READ = 8'hC1;

  // register addresses
  parameter logic [7:0] REG_ID = 8'h00;
  parameter logic [7:0] REG_LANE_ENABLE = 8'h01;
  parameter logic [7:0] REG_CREDIT_TIMEOUT = 8'h02;
  parameter logic [7:0] REG_RX_CAP = 8'h03;
  parameter logic [7:0] REG_TX_CAP = 8'h04;
  parameter logic [7:0] REG_RETRY_DELAY = 8'h05;
  parameter logic [7:0] REG_DROPPED = 8'h06;
  parameter logic [7:0] REG_LANE_STATUS = 8'h08;

  // register reset values
  parameter logic [31:0] ID_VALUE = 32'h5353_4108;
  parameter logic [15:0] CREDIT_TIMEOUT_RESET = 16'd18750;
  parameter logic [6:0] CAP_RESET = 7'd20;
  parameter logic [7:0] RETRY_DELAY_RESET = 8'd16;

  // lane link timing
  parameter int ALIGN_INTERVAL = 256;
  parameter int ELASTIC_DELETE_LEVEL = 13;
  parameter int ELASTIC_INSERT_LEVEL = 4;
  parameter int ANSWER_QUEUE_DEPTH = 16;

  // CRC-32, reflected, data taken least significant bit first
  parameter logic [31:0] CRC_POLYNOMIAL = 32'hEDB8_8320;
  parameter logic [31:0] CRC_INITIAL = 32'hFFFF_FFFF;

  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [63:0] data);
    logic [31:0] state;
    state = crc;
    for (int i = 0; i < 64; i++) begin
      state = (state >> 1) ^ (CRC_POLYNOMIAL & {32{state[0] ^ data[i]}});
    end
    return state;
  endfunction

  // transmit FIFO last word of a void frame, in ctrl[5:0]
  parameter logic [5:0] LAST_VOID = 6'd1;

  // transmit descriptor status of a void frame, in [63:62]
  parameter logic [1:0] STATUS_VOID = 2'b10;

endpackage
