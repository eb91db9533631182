// Command tag table

module ssa_tag_table
  import ssa_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,

  // lookup from the ingress
  input  logic                            lookup_valid,
  input  logic [7:0]                      lookup_tag,
  output logic                            decision_valid,
  output logic                            decision_drop,
  output logic [2:0]                      decision_lane,
  output logic [7:0]                      decision_initiator,
  output logic                            decision_open,
  input  logic                            cancel_valid,
  input  logic [7:0]                      cancel_tag,

  // lane state from the agents and the registers
  input  logic [NUM_LANES-1:0]            lane_enable,
  input  logic [NUM_LANES-1:0]            lane_connected,
  input  logic [NUM_LANES-1:0][7:0]       lane_initiator,
  input  logic [NUM_LANES-1:0][7:0]       lane_connection,
  input  logic [NUM_LANES-1:0][4:0]       lane_queued,

  // receive updates and done reports from the agents
  input  logic [NUM_LANES-1:0]            update_valid,
  input  logic [NUM_LANES-1:0][7:0]       update_tag,
  input  logic [NUM_LANES-1:0]            done_valid,
  input  logic [NUM_LANES-1:0][7:0]       done_tag
);

  // SRAM entry, the rest of the word is zero. The moved bit marks an entry
  // whose lane was picked here, so that its connection number is not yet known.
  typedef struct packed {
    logic       moved;
    logic [7:0] initiator;
    logic [7:0] connection;
    logic [2:0] lane;
  } entry_t;

  localparam int ENTRY_BITS = $bits(entry_t);

  logic                            sram_ce;
  logic                            sram_we;
  logic [7:0]                      sram_addr;
  logic [63:0]                     sram_wdata;
  logic [63:0]                     sram_rdata;

  logic [NUM_TAGS-1:0]             tag_valid;
  logic [NUM_TAGS-1:0][4:0]        pending;
  logic [NUM_TAGS-1:0]             pending_nonzero;
  logic [NUM_TAGS-1:0]             increment;
  logic [NUM_TAGS-1:0]             decrement;

  logic [NUM_LANES-1:0]            state_connected;
  logic [NUM_LANES-1:0][7:0]       state_initiator;
  logic [NUM_LANES-1:0][7:0]       state_connection;
  logic [NUM_LANES-1:0][4:0]       state_queued;
  logic [NUM_LANES-1:0]            state_enable;
  logic [2:0]                      picked_lane;

  logic                            s1_valid;
  logic [7:0]                      s1_tag;
  logic                            s1_tag_valid;
  logic                            s1_busy;
  logic                            s1_previous_same;
  logic                            s1_writeback_hit;
  entry_t                          sram_entry;
  entry_t                          decided_entry;
  entry_t                          s1_entry;
  logic [NUM_LANES-1:0]            to_initiator;
  logic [NUM_LANES-1:0]            holds_connection;
  logic                            keep;
  logic [2:0]                      chosen_lane;
  logic                            chosen_open;

  logic                            writeback_valid;
  logic [7:0]                      writeback_tag;
  entry_t                          writeback_entry;
  logic                            writeback_load;
  logic                            writeback_write;

  logic [NUM_LANES-1:0]            lane_update_valid;
  logic [NUM_LANES-1:0][7:0]       lane_update_tag;
  logic [NUM_LANES-1:0][7:0]       lane_update_initiator;
  logic [NUM_LANES-1:0][7:0]       lane_update_connection;
  logic [NUM_LANES-1:0]            lane_update_taken;
  logic [NUM_LANES-1:0]            update_above;
  logic [NUM_LANES-1:0]            update_above_next;
  logic [NUM_LANES-1:0]            update_masked;
  logic [2:0]                      update_first;
  logic [2:0]                      update_first_masked;
  logic                            update_found;
  logic [2:0]                      update_pick;
  logic                            update_valid_q;
  logic [7:0]                      update_tag_q;
  entry_t                          update_entry_q;
  logic                            update_hazard;
  logic                            update_pending;
  logic                            update_go;
  logic                            update_read;
  logic                            update_write;
  logic                            update_reading;
  logic                            update_lane_known;
  logic [2:0]                      update_kept_lane;
  logic                            update_kept_moved;
  entry_t                          update_write_entry;

  logic [NUM_LANES-1:0]            done_held;
  logic [NUM_LANES-1:0][7:0]       done_held_tag;
  logic [NUM_LANES-1:0]            done_taken;
  logic [NUM_LANES-1:0]            done_above;
  logic [NUM_LANES-1:0]            done_above_next;
  logic [NUM_LANES-1:0]            done_masked;
  logic [2:0]                      done_first;
  logic [2:0]                      done_first_masked;
  logic                            done_found;
  logic [2:0]                      done_pick;
  logic                            done_valid_q;
  logic [7:0]                      done_tag_q;

  ssa_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  ssa_lane_picker u_picker (
    .clk            (clk),
    .reset          (reset),
    .lane_enable    (state_enable),
    .lane_connected (state_connected),
    .lane_queued    (state_queued),
    .picked_lane    (picked_lane)
  );

  // register the lane state near the table
  always_ff @(posedge clk) begin
    if (reset) begin
      state_connected <= '0;
      state_initiator <= '0;
      state_connection <= '0;
      state_queued <= '0;
      state_enable <= '0;
    end
    else begin
      state_connected <= lane_connected;
      state_initiator <= lane_initiator;
      state_connection <= lane_connection;
      state_queued <= lane_queued;
      state_enable <= lane_enable;
    end
  end

  // share the SRAM port, lookups first
  assign writeback_write = writeback_valid && !lookup_valid;

  always_comb begin
    sram_ce = lookup_valid || writeback_write || update_go;
    sram_we = !lookup_valid && !update_read;
    sram_addr = lookup_tag;
    sram_wdata = '0;
    if (!lookup_valid && writeback_valid) begin
      sram_addr = writeback_tag;
      sram_wdata[ENTRY_BITS-1:0] = writeback_entry;
    end
    else if (!lookup_valid) begin
      sram_addr = update_tag_q;
      sram_wdata[ENTRY_BITS-1:0] = update_write_entry;
    end
  end

  // flag tags with frames pending
  always_comb begin
    for (int tag = 0; tag < NUM_TAGS; tag++) begin
      pending_nonzero[tag] = |pending[tag];
    end
  end

  // Stage 0. The valid bit and pending flag are read beside the SRAM. A
  // lookup of the same tag one cycle ahead has not yet counted, so its
  // increment is forwarded here, and so is its decided entry. A writeback
  // still waiting for the port stands in for the SRAM word. Both selects
  // are registered here to keep the compares off the SRAM path.
  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s1_tag <= '0;
      s1_tag_valid <= 1'b0;
      s1_busy <= 1'b0;
      s1_previous_same <= 1'b0;
      s1_writeback_hit <= 1'b0;
    end
    else begin
      s1_valid <= lookup_valid;
      s1_tag <= lookup_tag;
      s1_tag_valid <= tag_valid[lookup_tag];
      s1_busy <= pending_nonzero[lookup_tag] || (s1_valid && s1_tag_valid && s1_tag == lookup_tag);
      s1_previous_same <= s1_valid && s1_tag_valid && s1_tag == lookup_tag;
      s1_writeback_hit <= writeback_valid && writeback_tag == lookup_tag;
    end
  end

  // Stage 1, the one-cycle path from the SRAM output to the decision
  assign sram_entry = entry_t'(sram_rdata[ENTRY_BITS-1:0]);

  always_comb begin
    if (s1_previous_same) begin
      s1_entry = decided_entry;
    end
    else if (s1_writeback_hit) begin
      s1_entry = writeback_entry;
    end
    else begin
      s1_entry = sram_entry;
    end
  end

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      to_initiator[lane] = state_connected[lane] && state_initiator[lane] == s1_entry.initiator;
      holds_connection[lane] = to_initiator[lane] && (s1_entry.moved || state_connection[lane] == s1_entry.connection);
    end
  end

  assign keep = s1_busy || holds_connection[s1_entry.lane];
  assign chosen_lane = keep ? s1_entry.lane : picked_lane;
  assign chosen_open = keep ? !to_initiator[s1_entry.lane] : !to_initiator[picked_lane];

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_valid <= 1'b0;
      decision_drop <= 1'b0;
      decision_lane <= '0;
      decision_initiator <= '0;
      decision_open <= 1'b0;
    end
    else begin
      decision_valid <= s1_valid;
      decision_drop <= !s1_tag_valid;
      decision_lane <= chosen_lane;
      decision_initiator <= s1_entry.initiator;
      decision_open <= chosen_open;
    end
  end

  always_ff @(posedge clk) begin
    decided_entry <= '{moved: s1_entry.moved || !keep, initiator: s1_entry.initiator, connection: s1_entry.connection, lane: chosen_lane};
  end

  // write a moved tag's new lane back
  assign writeback_load = s1_valid && s1_tag_valid && !keep;

  always_ff @(posedge clk) begin
    if (reset) begin
      writeback_valid <= 1'b0;
    end
    else if (writeback_load) begin
      writeback_valid <= 1'b1;
    end
    else if (writeback_write) begin
      writeback_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_load) begin
      writeback_tag <= s1_tag;
      writeback_entry <= '{moved: 1'b1, initiator: s1_entry.initiator, connection: s1_entry.connection, lane: picked_lane};
    end
  end

  // hold one receive update per lane
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_update_valid <= '0;
    end
    else begin
      lane_update_valid <= update_valid | (lane_update_valid & ~lane_update_taken);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (update_valid[lane]) begin
        lane_update_tag[lane] <= update_tag[lane];
        lane_update_initiator[lane] <= lane_initiator[lane];
        lane_update_connection[lane] <= lane_connection[lane];
      end
    end
  end

  // pick the next update round robin
  always_comb begin
    update_masked = lane_update_valid & update_above;
    update_first = '0;
    update_first_masked = '0;
    for (int lane = NUM_LANES - 1; lane >= 0; lane--) begin
      if (lane_update_valid[lane]) begin
        update_first = 3'(lane);
      end
      if (update_masked[lane]) begin
        update_first_masked = 3'(lane);
      end
    end
    update_found = |lane_update_valid;
    update_pick = |update_masked ? update_first_masked : update_first;
  end

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      update_above_next[lane] = 3'(lane) > update_pick;
    end
  end

  always_comb begin
    lane_update_taken = '0;
    if (update_found && (!update_valid_q || update_write)) begin
      lane_update_taken[update_pick] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid_q <= 1'b0;
      update_above <= '0;
    end
    else if (|lane_update_taken) begin
      update_valid_q <= 1'b1;
      update_above <= update_above_next;
    end
    else if (update_write) begin
      update_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (|lane_update_taken) begin
      update_tag_q <= lane_update_tag[update_pick];
      update_entry_q <= '{moved: 1'b0, initiator: lane_update_initiator[update_pick], connection: lane_update_connection[update_pick], lane: update_pick};
    end
  end

  // A lookup of the tag in stage 1 may still write its lane back with the
  // old initiator, so the update waits until that lookup has passed.
  assign update_hazard = s1_valid && s1_tag_valid && s1_tag == update_tag_q;
  assign update_pending = pending_nonzero[update_tag_q];
  assign update_go = update_valid_q && !lookup_valid && !writeback_valid && !update_hazard && !update_reading;
  assign update_read = update_go && update_pending && !update_lane_known;
  assign update_write = update_go && !update_read;

  // A tag with frames pending keeps its lane, so its entry is read first and
  // the update written a cycle or more later. Only a lookup of the tag can
  // move it in between, and that lookup makes the lane read unknown again.
  always_ff @(posedge clk) begin
    if (reset) begin
      update_reading <= 1'b0;
      update_lane_known <= 1'b0;
    end
    else begin
      update_reading <= update_read;
      if (update_hazard || |lane_update_taken) begin
        update_lane_known <= 1'b0;
      end
      else if (update_reading) begin
        update_lane_known <= 1'b1;
      end
    end
  end

  // The new connection number belongs to the updating lane, so when the kept
  // lane is another one the entry is marked moved and its number not compared.
  always_ff @(posedge clk) begin
    if (update_reading) begin
      update_kept_lane <= sram_entry.lane;
      update_kept_moved <= sram_entry.lane != update_entry_q.lane;
    end
  end

  always_comb begin
    update_write_entry = update_entry_q;
    if (update_lane_known) begin
      update_write_entry.lane = update_kept_lane;
      update_write_entry.moved = update_kept_moved;
    end
  end

  // Hold one done report per lane and pass one a cycle to the counts, with a
  // cancel from the ingress first. A lane reports at most one done per frame
  // on its link, far slower than this.
  always_ff @(posedge clk) begin
    if (reset) begin
      done_held <= '0;
    end
    else begin
      done_held <= done_valid | (done_held & ~done_taken);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (done_valid[lane]) begin
        done_held_tag[lane] <= done_tag[lane];
      end
    end
  end

  always_comb begin
    done_masked = done_held & done_above;
    done_first = '0;
    done_first_masked = '0;
    for (int lane = NUM_LANES - 1; lane >= 0; lane--) begin
      if (done_held[lane]) begin
        done_first = 3'(lane);
      end
      if (done_masked[lane]) begin
        done_first_masked = 3'(lane);
      end
    end
    done_found = |done_held;
    done_pick = |done_masked ? done_first_masked : done_first;
  end

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      done_above_next[lane] = 3'(lane) > done_pick;
    end
  end

  always_comb begin
    done_taken = '0;
    done_taken[done_pick] = done_found && !cancel_valid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid_q <= 1'b0;
      done_above <= '0;
    end
    else begin
      done_valid_q <= cancel_valid || done_found;
      if (done_found && !cancel_valid) begin
        done_above <= done_above_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cancel_valid) begin
      done_tag_q <= cancel_tag;
    end
    else if (done_found) begin
      done_tag_q <= done_held_tag[done_pick];
    end
  end

  // count pending frames per tag
  always_comb begin
    increment = '0;
    decrement = '0;
    if (s1_valid && s1_tag_valid) begin
      increment[s1_tag] = 1'b1;
    end
    if (done_valid_q) begin
      decrement[done_tag_q] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
    end
    else begin
      for (int tag = 0; tag < NUM_TAGS; tag++) begin
        pending[tag] <= pending[tag] + 5'(increment[tag]) - 5'(decrement[tag]);
      end
    end
  end

  // mark tags valid as updates land
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= '0;
    end
    else if (update_write) begin
      tag_valid[update_tag_q] <= 1'b1;
    end
  end

  // rules of the table
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(writeback_load && writeback_valid && !writeback_write))
        else $error("tag table: writeback overrun, lookups in three consecutive cycles");
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        assert (!(update_valid[lane] && lane_update_valid[lane] && !lane_update_taken[lane]))
          else $error("tag table: receive update of lane %0d overwritten", lane);
        assert (!(done_valid[lane] && done_held[lane] && !done_taken[lane]))
          else $error("tag table: done report of lane %0d overwritten", lane);
      end
      assert (!(update_write && update_pending && !update_lane_known))
        else $error("tag table: update of tag %0d with frames pending written without its lane", update_tag_q);
      assert (!(update_write && writeback_load && s1_tag == update_tag_q))
        else $error("tag table: update of tag %0d under a lane write-back of an earlier lookup", update_tag_q);
      assert (!(done_valid_q && pending[done_tag_q] == 5'd0 && !increment[done_tag_q]))
        else $error("tag table: done for tag %0d with no frame pending", done_tag_q);
      // A tag's pending frames fill at most its lane's queue at a lookup,
      // because the ingress looks up the next frame only once the one
      // before it is queued.
      if (s1_valid && s1_tag_valid) begin
        assert (pending[s1_tag] <= 5'(QUEUE_SLOTS))
          else $error("tag table: more than %0d frames pending for tag %0d", QUEUE_SLOTS, s1_tag);
      end
    end
  end

endmodule
