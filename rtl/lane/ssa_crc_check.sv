// Receive CRC check

module ssa_crc_check
  import ssa_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        frame_valid,
  input  logic [63:0] frame_data,
  input  logic        frame_first,
  input  logic        frame_last,
  input  logic        frame_bad,
  input  logic        frame_empty_end,
  input  logic [63:0] frame_crc_word,

  output logic        word_valid,
  output logic [71:0] word,
  output logic        frame_ending,
  output logic        frame_done,
  output logic        frame_good,
  output logic [7:0]  crc_errors
);

  logic stage1_valid;
  logic stage1_first;
  logic stage1_last;
  logic stage1_bad;
  logic stage1_empty_end;
  logic [63:0] stage1_data;
  logic [31:0] stage1_term;
  logic [63:0] stage1_crc_word;

  logic stage2_valid;
  logic stage2_last;
  logic stage2_bad;
  logic stage2_empty_end;
  logic [63:0] stage2_data;
  logic [63:0] stage2_crc_word;
  logic [31:0] crc;

  logic type_good;
  logic [7:0] payload_words;
  logic [7:0] word_count;
  logic crc_match;
  logic length_good;
  logic good;
  logic [63:0] word_data;
  logic word_last;
  logic word_good;

  // Stage 1: the data's share of the CRC
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage1_empty_end <= 1'b0;
    end else begin
      stage1_valid <= frame_valid;
      stage1_empty_end <= frame_empty_end;
    end
  end

  always_ff @(posedge clk) begin
    stage1_first <= frame_first;
    stage1_last <= frame_last;
    stage1_bad <= frame_bad;
    stage1_data <= frame_data;
    stage1_term <= crc32_word(32'd0, frame_data);
    stage1_crc_word <= frame_crc_word;
  end

  // Stage 2: fold in the running CRC, take the header fields
  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
      stage2_empty_end <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_empty_end <= stage1_empty_end;
    end
  end

  always_ff @(posedge clk) begin
    stage2_last <= stage1_last;
    stage2_bad <= stage1_bad;
    stage2_data <= stage1_data;
    stage2_crc_word <= stage1_crc_word;
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      crc <= crc32_word(stage1_first ? CRC_INITIAL : crc, 64'd0) ^ stage1_term;
      if (stage1_first) begin
        type_good <= stage1_data[7:0] != 8'h00 && stage1_data[7:0] <= TYPE_FRAME_LAST;
        payload_words <= stage1_data[39:32];
        word_count <= 8'd1;
      end else begin
        word_count <= word_count + 8'd1;
      end
    end
  end

  // Flag a frame end on its way to frame_done
  assign frame_ending = (frame_valid && frame_last) || frame_empty_end ||
                        (stage1_valid && stage1_last) || stage1_empty_end ||
                        (stage2_valid && stage2_last) || stage2_empty_end;

  // Judge the frame at its last word
  assign crc_match = stage2_crc_word == {32'd0, ~crc};
  assign length_good = word_count == payload_words + 8'(HEADER_WORDS) && payload_words <= 8'(MAX_PAYLOAD_WORDS);
  assign good = crc_match && length_good && type_good && !stage2_bad;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      frame_done <= 1'b0;
      frame_good <= 1'b0;
      crc_errors <= '0;
    end else begin
      word_valid <= stage2_valid;
      frame_done <= (stage2_valid && stage2_last) || stage2_empty_end;
      frame_good <= stage2_valid && stage2_last && good;
      if (stage2_valid && stage2_last && !stage2_bad && !crc_match) begin
        crc_errors <= crc_errors + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    word_data <= stage2_data;
    word_last <= stage2_last;
    word_good <= stage2_last && good;
  end

  assign word = {word_last ? KIND_LAST : KIND_DATA, 5'd0, word_good, word_data};

endmodule
