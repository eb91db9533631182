// Transmit framer

module ssa_framer
  import ssa_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        send_valid,
  input  logic [7:0]  send_code,
  input  logic [7:0]  send_initiator,
  output logic        send_taken,

  input  logic        frame_go,
  input  logic        frame_cut,
  output logic        frame_started,
  output logic        frame_sent,
  output logic        in_frame,

  input  logic        head_valid,
  input  logic [71:0] head_word,
  output logic        head_pop,

  output logic [71:0] word
);

  typedef enum logic [1:0] {
    OUTSIDE,
    DATA,
    CRC,
    END
  } state_t;

  state_t state;
  logic [7:0] align_count;
  logic align_due;
  logic bad_crc;
  logic [31:0] crc;
  logic head_is_frame_word;
  logic head_is_void;
  logic sending_word;
  logic ending_void;
  logic cut_held;
  logic cut;

  assign align_due = align_count == 8'(ALIGN_INTERVAL - 1);
  assign head_is_frame_word = head_word[71:70] == KIND_DATA || head_word[71:70] == KIND_LAST;
  assign head_is_void = head_word[71:64] == {KIND_LAST, LAST_VOID};
  assign cut = frame_cut || cut_held;
  assign sending_word = state == DATA && !align_due && !cut && head_valid && head_is_frame_word && !head_is_void;
  assign ending_void = state == DATA && !align_due && !cut && head_valid && head_is_void;
  assign head_pop = sending_word || ending_void;
  assign in_frame = state != OUTSIDE;

  ssa_crc_gen u_crc (
    .clk(clk),
    .start(frame_started),
    .valid(sending_word),
    .data(head_word[63:0]),
    .crc(crc)
  );

  // Choose the word for this cycle
  always_comb begin
    word = {PHY_PRIMITIVE, 56'd0, PRIM_IDLE};
    send_taken = 1'b0;
    frame_started = 1'b0;
    frame_sent = 1'b0;
    if (align_due) begin
      word = {PHY_PRIMITIVE, 56'd0, PRIM_ALIGN};
    end else begin
      case (state)
        OUTSIDE: begin
          if (send_valid) begin
            word = {PHY_PRIMITIVE, 48'd0, send_initiator, send_code};
            send_taken = 1'b1;
          end else if (frame_go) begin
            word = {PHY_PRIMITIVE, 56'd0, PRIM_SOF};
            frame_started = 1'b1;
          end
        end
        DATA: begin
          if (sending_word) begin
            word = {PHY_DATA, head_word[63:0]};
          end else if (ending_void) begin
            word = {PHY_DATA, 32'd0, crc};
          end
        end
        CRC: begin
          word = {PHY_DATA, 32'd0, bad_crc ? crc : ~crc};
        end
        END: begin
          word = {PHY_PRIMITIVE, 56'd0, PRIM_EOF};
          frame_sent = 1'b1;
        end
        default: begin
          word = {PHY_PRIMITIVE, 56'd0, PRIM_IDLE};
        end
      endcase
    end
  end

  // Frame sequence. A frame cut short, or a word of the wrong kind, ends
  // with a CRC that cannot match, so the host answers NAK. A void word is
  // replaced by the CRC word, which then carries the inverse of the good CRC.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= OUTSIDE;
      bad_crc <= 1'b0;
    end else if (!align_due) begin
      case (state)
        OUTSIDE: begin
          if (frame_started) begin
            state <= DATA;
            bad_crc <= 1'b0;
          end
        end
        DATA: begin
          if (cut || (head_valid && !head_is_frame_word)) begin
            state <= CRC;
            bad_crc <= 1'b1;
          end else if (ending_void) begin
            state <= END;
          end else if (sending_word && head_word[71:70] == KIND_LAST) begin
            state <= CRC;
          end
        end
        CRC: begin
          state <= END;
        end
        default: begin
          state <= OUTSIDE;
        end
      endcase
    end
  end

  // Keep a cut until the frame can take it
  always_ff @(posedge clk) begin
    if (reset) begin
      cut_held <= 1'b0;
    end else begin
      cut_held <= state == DATA && cut && align_due;
    end
  end

  // ALIGN once in every 256 words
  always_ff @(posedge clk) begin
    if (reset) begin
      align_count <= '0;
    end else if (align_due) begin
      align_count <= '0;
    end else begin
      align_count <= align_count + 8'd1;
    end
  end

endmodule
