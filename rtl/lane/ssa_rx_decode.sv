// Primitive decode and frame delineation

module ssa_rx_decode
  import ssa_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [71:0] word,
  input  logic        flush,

  output logic        primitive_valid,
  output logic [7:0]  primitive_code,
  output logic [7:0]  primitive_initiator,

  output logic        frame_open,
  output logic        frame_valid,
  output logic [63:0] frame_data,
  output logic        frame_first,
  output logic        frame_last,
  output logic        frame_bad,
  output logic        frame_empty_end,
  output logic [63:0] frame_crc_word
);

  logic [7:0] ctrl;
  logic [7:0] code;
  logic is_data;
  logic is_primitive;
  logic is_fill;
  logic is_known;
  logic in_frame;
  logic [1:0] held_count;
  logic [63:0] held_newer;
  logic [63:0] held_older;
  logic emitted;
  logic [7:0] data_count;
  logic end_good;
  logic end_bad;
  logic start;
  logic add_word;

  assign ctrl = word[71:64];
  assign code = word[7:0];
  assign is_data = ctrl == PHY_DATA;
  assign is_primitive = ctrl == PHY_PRIMITIVE;
  assign is_fill = is_primitive && (code == PRIM_IDLE || code == PRIM_ALIGN);

  always_comb begin
    case (code)
      PRIM_SOF, PRIM_EOF, PRIM_RRDY, PRIM_ACK, PRIM_NAK, PRIM_OPEN, PRIM_OPEN_ACCEPT,
      PRIM_OPEN_REJECT, PRIM_DONE, PRIM_CLOSE: is_known = 1'b1;
      default: is_known = 1'b0;
    endcase
  end

  // Classify the word against the frame state. The last two data words are
  // held back, because only EOF tells which of them is the CRC word.
  assign end_good = in_frame && is_primitive && code == PRIM_EOF && held_count == 2'd2;
  assign add_word = in_frame && is_data && data_count < 8'(MAX_FRAME_WORDS + 1);
  assign start = is_primitive && code == PRIM_SOF;
  always_comb begin
    end_bad = 1'b0;
    if (in_frame) begin
      if (flush) begin
        end_bad = 1'b1;
      end else if (is_data) begin
        end_bad = !add_word;
      end else if (!is_fill && !end_good) begin
        end_bad = 1'b1;
      end
    end
  end

  // Frame state
  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame <= 1'b0;
      held_count <= '0;
      emitted <= 1'b0;
      data_count <= '0;
    end else if (start && !flush) begin
      in_frame <= 1'b1;
      held_count <= '0;
      emitted <= 1'b0;
      data_count <= '0;
    end else if (end_good || end_bad) begin
      in_frame <= 1'b0;
      held_count <= '0;
      emitted <= 1'b0;
    end else if (add_word) begin
      data_count <= data_count + 8'd1;
      if (held_count == 2'd2) begin
        emitted <= 1'b1;
      end else begin
        held_count <= held_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (add_word && !flush) begin
      held_newer <= word[63:0];
      held_older <= held_newer;
    end
  end

  assign frame_open = in_frame;

  // Frame words towards the CRC check
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_valid <= 1'b0;
      frame_last <= 1'b0;
      frame_bad <= 1'b0;
      frame_empty_end <= 1'b0;
    end else begin
      frame_valid <= (add_word && !flush && held_count == 2'd2) || ((end_good || end_bad) && emitted);
      frame_last <= end_good || end_bad;
      frame_bad <= end_bad;
      frame_empty_end <= (end_good || end_bad) && !emitted;
    end
  end

  always_ff @(posedge clk) begin
    frame_data <= held_older;
    frame_first <= !emitted;
    frame_crc_word <= held_newer;
  end

  // Primitives towards the link layer
  always_ff @(posedge clk) begin
    if (reset) begin
      primitive_valid <= 1'b0;
    end else begin
      primitive_valid <= is_primitive && is_known && code != PRIM_SOF && code != PRIM_EOF;
    end
  end

  always_ff @(posedge clk) begin
    primitive_code <= code;
    primitive_initiator <= word[15:8];
  end

endmodule
