// Lane agent model on the lane's core side

`timescale 1ns / 1ps

module ssa_tb_lane_agent (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        tx_rst_n,
  input  logic [71:0] rxq_data,
  input  logic        rxq_valid,
  output logic        rxq_ready,
  output logic [71:0] txq_data,
  output logic        txq_valid,
  input  logic        txq_ready,
  output logic [5:0]  rx_credit_count,
  output logic [5:0]  tx_complete_count,
  output logic [4:0]  tx_pending_count,
  output logic        close_ack
);

  import ssa_tb_pkg::*;

  // settings
  int ready_percent = 100;
  int credit_window = 4;
  bit push_ahead = 1;
  int complete_delay = 4;
  bit hold_complete;
  int extra_grants_at_close = 2;
  int ack_extra_delay;
  int extra_left;
  int retry_delay = 40;
  int stall_period;
  int stall_cycles;
  bit stall;

  // link state seen through events
  bit connected;
  int connection_initiator = -1;
  int next_connection;
  bit check_connection_number = 1;
  int opened_events;
  int closed_events;
  int link_reset_events;
  int refused_events;
  int rejected_events;
  int acked_events;
  int naked_events;
  int void_naked;
  int grants;
  int grants_this_connection;
  int frames_this_connection;
  int credit_changes_at;
  int ack_toggle_at = -1;
  int cycle;
  bit counts_frozen;
  real ack_toggle_time = -1.0e9;
  real rejected_time;
  real closed_time;
  bit wait_closed;
  bit prev_rxq_valid;
  bit prev_rxq_ready;
  bit prev_txq_ready;
  bit prev_txq_valid;
  int reset_cycle;

  // transmit frames, oldest unanswered first
  typedef struct {
    tb_frame frame;
    int initiator;
    int slot;
    bit void_frame;
  } tx_entry_t;
  tx_entry_t tx_frames[$];
  int next_push;
  int next_slot;
  bit restart_due;
  int resend_at;
  logic [71:0] push_words[$];
  int complete_due[$];

  // receive frame being collected
  logic [63:0] rx_words[$];

  function automatic void queue_frame(tb_frame frame, int initiator);
    tx_entry_t entry;
    entry.frame = frame;
    entry.initiator = initiator;
    entry.slot = next_slot;
    next_slot = (next_slot + 1) % 16;
    tag_initiator[frame.tag()] = initiator;
    ingress_expect(frame);
    tx_frames.push_back(entry);
  endfunction

  // a frame that the top cannot complete ends with a void word, and the host must NAK it
  function automatic void queue_void_frame(tb_frame frame, int initiator);
    tx_entry_t entry;
    entry.frame = frame;
    entry.initiator = initiator;
    entry.slot = next_slot;
    entry.void_frame = 1;
    next_slot = (next_slot + 1) % 16;
    void_candidates.push_back(frame);
    tx_frames.push_back(entry);
  endfunction

  // unanswered frames for the connected initiator, up to the first frame for another
  function automatic int pending_for_connection();
    int count = 0;
    if (!connected) return 0;
    foreach (tx_frames[i]) begin
      if (tx_frames[i].initiator != connection_initiator) break;
      count++;
    end
    return count > 31 ? 31 : count;
  endfunction

  // resend from the oldest unanswered frame after a restart word
  function automatic void rewind(int delay, bit until_closed);
    next_push = 0;
    restart_due = 1;
    resend_at = cycle + delay;
    wait_closed = until_closed;
    push_words.delete();
  endfunction

  function automatic void answered(string name, int slot);
    if (tx_frames.size() == 0) begin
      fail($sformatf("lane event %s for slot %0d with no frame unanswered", name, slot));
      return;
    end
    if (slot != tx_frames[0].slot)
      fail($sformatf("lane event %s for slot %0d, the oldest unanswered is slot %0d", name, slot, tx_frames[0].slot));
  endfunction

  function automatic void reset_state();
    connected = 0;
    connection_initiator = -1;
    grants = 0;
    grants_this_connection = 0;
    frames_this_connection = 0;
    tx_frames.delete();
    push_words.delete();
    complete_due.delete();
    rx_words.delete();
    next_push = 0;
    restart_due = 0;
    wait_closed = 0;
    ack_toggle_at = -1;
    counts_frozen = 0;
  endfunction

  function automatic void event_word(logic [5:0] code, logic [63:0] data);
    if ($test$plusargs("trace")) $display("%0.1f ns: agent event %0d %h", $realtime, code, data[15:0]);
    case (code)
      6'd1: begin
        opened_events++;
        if (connected) fail("OPENED while connected");
        if (check_connection_number && data[15:8] != 8'(next_connection))
          fail($sformatf("OPENED with connection number %0d, expected %0d", data[15:8], next_connection));
        next_connection = (data[15:8] + 1) % 256;
        connected = 1;
        connection_initiator = data[7:0];
        frames_this_connection = 0;
      end
      6'd2: begin
        closed_events++;
        closed_time = $realtime;
        if (!connected && !recently_disturbed()) fail("CLOSED without a connection");
        connected = 0;
        wait_closed = 0;
        ack_toggle_at = -2;
        extra_left = extra_grants_at_close;
      end
      6'd3: begin
        acked_events++;
        if (tx_frames.size() > 0 && tx_frames[0].void_frame) fail("ACKED for a void frame");
        answered("ACKED", data[3:0]);
        if (tx_frames.size() > 0) begin
          void'(tx_frames.pop_front());
          if (next_push > 0) next_push--;
        end
      end
      6'd4, 6'd5, 6'd6: begin
        string name = code == 6'd4 ? "NAKED" : (code == 6'd5 ? "REFUSED" : "REJECTED");
        if (code == 6'd4) naked_events++;
        if (code == 6'd5) refused_events++;
        if (code == 6'd6) begin
          rejected_events++;
          rejected_time = $realtime;
        end
        answered(name, data[3:0]);
        if (code == 6'd4 && tx_frames.size() > 0 && tx_frames[0].void_frame) begin
          void_naked++;
          void'(tx_frames.pop_front());
          if (next_push > 0) next_push--;
        end
        rewind(code == 6'd6 ? retry_delay : 2, code == 6'd5 && connected);
      end
      6'd7: begin
        link_reset_events++;
        rx_words.delete();
        connected = 0;
        counts_frozen = 1;
        ack_toggle_at = cycle + 12;
        next_connection = 0;
        complete_due.delete();
        rewind(14, 0);
      end
      default: fail($sformatf("unknown event code %0d", code));
    endcase
  endfunction

  // a reset between two edges of a stopped core_clk still excuses the ports that it closed
  bit reset_between_edges;

  always @(negedge core_rst_n or negedge tx_rst_n) reset_between_edges = 1;

  // the reset acts at once, even with core_clk stopped
  always @(negedge core_rst_n) begin
    reset_state();
    rx_credit_count <= '0;
    tx_complete_count <= '0;
    tx_pending_count <= '0;
    close_ack <= 1'b0;
    rxq_ready <= 1'b0;
    txq_valid <= 1'b0;
  end

  always @(posedge core_clk) begin
    logic [7:0] ctrl;
    cycle++;

    // port rules
    if (armed && !core_rst_n && (rxq_valid || txq_ready))
      fail($sformatf("lane port open in a core reset: rxq_valid %b txq_ready %b", rxq_valid, txq_ready));
    if (armed && core_rst_n && $isunknown({rxq_valid, txq_ready})) fail("rxq_valid or txq_ready unknown");
    // a port may close for as long as a reset handshake with a stopped clock lasts
    if (!core_rst_n || !tx_rst_n || reset_between_edges) reset_cycle = cycle;
    reset_between_edges = 0;
    if (armed && cycle - reset_cycle > 128) begin
      if (prev_rxq_valid && !prev_rxq_ready && !rxq_valid) fail("rxq_valid fell without a pop or a reset");
      if (prev_txq_ready && !prev_txq_valid && !txq_ready) fail("txq_ready fell without a push or a reset");
    end
    prev_rxq_valid = rxq_valid;
    prev_rxq_ready = rxq_ready;
    prev_txq_ready = txq_ready;
    prev_txq_valid = txq_valid;

    if (!core_rst_n) begin
      reset_state();
      rx_credit_count <= '0;
      tx_complete_count <= '0;
      tx_pending_count <= '0;
      close_ack <= 1'b0;
      rxq_ready <= 1'b0;
      txq_valid <= 1'b0;
    end else if (armed) begin

      // receive FIFO
      if (rxq_valid && rxq_ready) begin
        ctrl = rxq_data[71:64];
        if ($isunknown(rxq_data)) fail("unknown word from the receive FIFO");
        case (ctrl[7:6])
          2'b00: begin
            if (ctrl[5:0] != 0) fail($sformatf("receive data word with control %h", ctrl));
            rx_words.push_back(rxq_data[63:0]);
          end
          2'b01: begin
            tb_frame frame;
            frame = new();
            rx_words.push_back(rxq_data[63:0]);
            frame.words = rx_words;
            frame.good = ctrl[0];
            rx_words.delete();
            frames_this_connection++;
            egress_frame_words += frame.words.size();
            egress_received(0, frame);
          end
          2'b10: begin
            // only a tx or rx reset cuts a frame, and it ends at LINK_RESET
            if (rx_words.size() > 0 && ctrl[5:0] != 6'd7)
              fail("event inside a receive frame");
            event_word(ctrl[5:0], rxq_data[63:0]);
          end
          default: fail($sformatf("receive word of kind 11, control %h", ctrl));
        endcase
      end

      // close acknowledge, at least 12 cycles after the last credit change
      if (ack_toggle_at == -2) begin
        if (extra_left > 0) begin
          extra_left--;
          grants++;
          rx_credit_count <= rx_credit_count + 1;
          credit_changes_at = cycle;
        end else begin
          ack_toggle_at = credit_changes_at + 12 + ($urandom % 4) + ack_extra_delay;
        end
      end else if (ack_toggle_at >= 0 && cycle >= ack_toggle_at) begin
        close_ack <= ~close_ack;
        ack_toggle_time = $realtime;
        ack_toggle_at = -1;
        if (counts_frozen) begin
          counts_frozen = 0;
          grants = 0;
        end
        grants_this_connection = grants;
      end else if (counts_frozen) begin
        rx_credit_count <= '0;
        tx_complete_count <= '0;
        tx_pending_count <= '0;
      end else if (connected && ack_toggle_at == -1 &&
                   (grants - grants_this_connection) - frames_this_connection < credit_window) begin
        grants++;
        rx_credit_count <= rx_credit_count + 1;
        credit_changes_at = cycle;
      end

      // transmit FIFO: request word, then the frame
      if (txq_valid && txq_ready) void'(push_words.pop_front());
      if (!counts_frozen && push_words.size() == 0) begin
        if (restart_due && !wait_closed && cycle >= resend_at) begin
          push_words.push_back({8'b10_000010, 64'h0});
          restart_due = 0;
        end else if (!restart_due && next_push < tx_frames.size() && (push_ahead || next_push == 0)) begin
          tx_entry_t entry;
          entry = tx_frames[next_push];
          push_words.push_back({8'b10_000001, 52'h0, 4'(entry.slot), 8'(entry.initiator)});
          foreach (entry.frame.words[i])
            push_words.push_back({(i == entry.frame.words.size() - 1 && !entry.void_frame) ? 8'b01_000000 :
                                  8'b00_000000, entry.frame.words[i]});
          if (entry.void_frame) push_words.push_back({8'b01_000001, {$urandom, $urandom}});
          complete_due.push_back(cycle + complete_delay + entry.frame.words.size() / 4);
          if ($test$plusargs("trace"))
            $display("%0.1f ns: agent pushes slot %0d, tx_complete_count %0d", $realtime, entry.slot, tx_complete_count);
          next_push++;
        end
      end
      txq_valid <= push_words.size() > 0;
      txq_data <= push_words.size() > 0 ? push_words[0] : {$urandom, $urandom, 8'h0};

      // counts
      if (!counts_frozen) begin
        if (complete_due.size() > 0 && cycle >= complete_due[0] && !hold_complete) begin
          void'(complete_due.pop_front());
          tx_complete_count <= tx_complete_count + 1;
        end
        if (tx_pending_count < pending_for_connection()) tx_pending_count <= tx_pending_count + 1;
        else if (tx_pending_count > pending_for_connection()) tx_pending_count <= tx_pending_count - 1;
      end
      // a stall lets the receive FIFO fill, short of its depth
      rxq_ready <= ((ready_percent >= 100) || (($urandom % 100) < ready_percent)) &&
                   !(stall_period > 0 && cycle % stall_period < stall_cycles) && !stall;
    end
  end

  initial begin
    rxq_ready = 0;
    txq_valid = 0;
    txq_data = '0;
    rx_credit_count = 0;
    tx_complete_count = 0;
    tx_pending_count = 0;
    close_ack = 0;
  end

endmodule
