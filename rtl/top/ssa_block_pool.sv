// Staging block pool

module ssa_block_pool
  import ssa_pkg::*;
#(
  parameter int BASE = 0
)(
  input  logic                          clk,
  input  logic                          reset,
  input  logic [6:0]                    cap,

  // reserve, take and release, per lane
  input  logic [NUM_LANES-1:0]          reserve_valid,
  input  logic [NUM_LANES-1:0][2:0]     reserve_count,
  output logic [NUM_LANES-1:0]          reserve_ready,
  input  logic [NUM_LANES-1:0]          take_valid,
  output logic [NUM_LANES-1:0][6:0]     take_block,
  input  logic [NUM_LANES-1:0]          release_valid,
  input  logic [NUM_LANES-1:0][2:0]     release_count,

  // free from lane l's own agent
  input  logic [NUM_LANES-1:0]          lane_free_valid,
  input  logic [NUM_LANES-1:0][6:0]     lane_free_block,
  output logic [NUM_LANES-1:0]          lane_free_ready,

  // free from one unit for any lane, always taken
  input  logic                          free_valid,
  input  logic [6:0]                    free_block,
  input  logic [2:0]                    free_lane,

  output logic [NUM_LANES-1:0][6:0]     held
);

  localparam int LANES = NUM_LANES;
  localparam int BLOCKS = POOL_BLOCKS;
  localparam logic [6:0] FIRST = 7'(BASE);

  logic [BLOCKS-1:0] free_map;
  logic low_valid;
  logic high_valid;
  logic [5:0] low_block;
  logic [5:0] high_block;
  logic [LANES-1:0][1:0] ready_count;
  logic [LANES-1:0][5:0] ready_first;
  logic [LANES-1:0][5:0] ready_second;
  logic [LANES-1:0][6:0] untaken;
  logic [LANES-1:0][2:0] room;
  logic [6:0] unreserved;
  logic [5:0] release_sum;
  logic [1:0] free_sum;
  logic [LANES-1:0] reserve_grant;
  logic [LANES-1:0] reserve_applied;
  logic [LANES-1:0] reserve_above;
  logic [2:0] grant_count;
  logic [LANES-1:0] free_grant;
  logic [LANES-1:0] free_above;

  // lowest set bit, and the bits above a one-hot value
  function automatic logic [LANES-1:0] lowest(input logic [LANES-1:0] bits);
    for (int l = 0; l < LANES; l++) begin
      lowest[l] = bits[l] && !(|(bits & ((LANES)'(1) << l) - (LANES)'(1)));
    end
  endfunction

  function automatic logic [LANES-1:0] above(input logic [LANES-1:0] one_hot);
    for (int l = 0; l < LANES; l++) begin
      above[l] = |(one_hot & ((LANES)'(1) << l) - (LANES)'(1));
    end
  endfunction

  // round robin: the lowest request above the pointer, else the lowest
  function automatic logic [LANES-1:0] next_after(input logic [LANES-1:0] bits, input logic [LANES-1:0] pointer);
    next_after = (|(bits & pointer)) ? lowest(bits & pointer) : lowest(bits);
  endfunction

  // ready blocks: fill while reserved blocks are not yet buffered
  logic [LANES-1:0] need;
  logic [LANES-1:0] excess;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      need[l] = (ready_count[l] == 2'd0 && untaken[l] != '0)
             || (ready_count[l] == 2'd1 && untaken[l][6:1] != '0);
      excess[l] = (ready_count[l] == 2'd1 && untaken[l] == '0)
               || (ready_count[l] == 2'd2 && untaken[l][6:1] == '0);
    end
  end

  // give back one surplus ready block a cycle after a release
  logic [LANES-1:0] return_lane;
  logic return_valid;
  logic [5:0] return_block;

  always_comb begin
    return_lane = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (excess[l]) begin
        return_lane = '0;
        return_lane[l] = 1'b1;
      end
    end
    return_valid = |excess;
    return_block = '0;
    for (int l = 0; l < LANES; l++) begin
      if (return_lane[l]) begin
        return_block = ready_count[l] == 2'd2 ? ready_second[l] : ready_first[l];
      end
    end
  end

  // reserve handshakes and takes
  logic [LANES-1:0] reserve_take;
  logic [LANES-1:0] grant_fill;
  logic [6:0] taken_count;

  assign reserve_ready = reset ? '0 : reserve_grant;
  assign reserve_take = reserve_valid & reserve_grant;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      grant_fill[l] = reserve_take[l]
                   && !need[l]
                   && (ready_count[l] == 2'd0 || (ready_count[l] == 2'd1 && return_lane[l]));
    end
  end

  assign taken_count = (|reserve_take) ? 7'(grant_count) : 7'd0;

  // fill two needy lanes a cycle, round robin, after a granted lane
  logic [LANES-1:0] fill_above;
  logic [LANES-1:0] fill_first;
  logic [LANES-1:0] fill_second;
  logic [LANES-1:0] first_after;
  logic [LANES-1:0] second_after;
  logic [LANES-1:0] fill;
  logic [LANES-1:0] fill_from_high;
  logic low_used;
  logic high_used;

  // A lane with no ready block goes first, as its next take may be two cycles away.
  logic [LANES-1:0] urgent;
  logic [LANES-1:0] first_set;
  logic [LANES-1:0] second_set;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      urgent[l] = ready_count[l] == 2'd0 && untaken[l] != '0;
    end
    first_set = (|urgent) ? urgent : need;
    fill_first = next_after(first_set, fill_above);
    first_after = above(fill_first);
    second_set = (|(urgent & ~fill_first)) ? (urgent & ~fill_first) : (need & ~fill_first);
    fill_second = next_after(second_set, first_after);
    second_after = above(fill_second);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_above <= '0;
    end else if (|(fill & fill_second)) begin
      fill_above <= second_after;
    end else if (|(fill & fill_first)) begin
      fill_above <= first_after;
    end
  end

  // A granted lane takes the low spare, the first needy lane the high one and
  // the second the low one, so that the late handshake only gates the low spare.
  logic grant_any;
  logic first_any;
  logic second_any;
  logic first_low;
  logic second_low;

  assign grant_any = low_valid && (|grant_fill);
  assign first_any = |fill_first;
  assign second_any = |fill_second;
  assign first_low = !high_valid && low_valid && !(|grant_fill);
  assign second_low = high_valid && low_valid && !(|grant_fill);
  assign high_used = first_any && high_valid;
  assign low_used = grant_any || (first_any && first_low) || (second_any && second_low);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      fill[l] = (grant_fill[l] && low_valid)
             || (fill_first[l] && (high_valid || first_low))
             || (fill_second[l] && second_low);
      fill_from_high[l] = fill_first[l] && high_valid;
    end
  end

  // a take shifts the buffer, a return drops its last block, a fill appends
  logic [LANES-1:0][1:0] kept_count;
  logic [5:0] fill_block [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      kept_count[l] = ready_count[l] - 2'(take_valid[l]) - 2'(return_lane[l]);
      fill_block[l] = fill_from_high[l] ? high_block : low_block;
    end
  end

  // ready block buffers
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_count <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        ready_count[l] <= kept_count[l] + 2'(fill[l]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (fill[l] && kept_count[l] == 2'd0) begin
        ready_first[l] <= fill_block[l];
      end else if (take_valid[l]) begin
        ready_first[l] <= ready_second[l];
      end
      if (fill[l] && kept_count[l] == 2'd1) begin
        ready_second[l] <= fill_block[l];
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_take
    assign take_block[l] = FIRST | {1'b0, ready_first[l]};
  end

  // lowest and highest free blocks
  logic [5:0] map_low;
  logic [5:0] map_high;
  logic map_any;
  logic [7:0] group_any;
  logic [7:0][2:0] group_low;
  logic [7:0][2:0] group_high;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |free_map[8*g +: 8];
      group_low[g] = '0;
      group_high[g] = '0;
      for (int i = 7; i >= 0; i--) begin
        if (free_map[8*g + i]) begin
          group_low[g] = 3'(i);
        end
      end
      for (int i = 0; i < 8; i++) begin
        if (free_map[8*g + i]) begin
          group_high[g] = 3'(i);
        end
      end
    end
    map_any = |group_any;
    map_low = '0;
    map_high = '0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        map_low = {3'(g), group_low[g]};
      end
    end
    for (int g = 0; g < 8; g++) begin
      if (group_any[g]) begin
        map_high = {3'(g), group_high[g]};
      end
    end
  end

  // refill the spare blocks from the map
  logic low_load;
  logic high_load;
  logic low_move;

  assign low_load = map_any && (!low_valid || low_used);
  assign high_load = map_any && (!high_valid || high_used) && !(low_load && map_low == map_high);

  // A reserve grant is served from the low spare alone, so the last free
  // block moves down from the high spare when the map is empty. Otherwise a
  // grant of the last block would find no ready block at its take.
  assign low_move = !map_any && high_valid && !high_used && (!low_valid || low_used);

  always_ff @(posedge clk) begin
    if (reset) begin
      low_valid <= 1'b0;
      high_valid <= 1'b0;
    end else begin
      low_valid <= low_load || low_move || (low_valid && !low_used);
      high_valid <= high_load || (high_valid && !high_used && !low_move);
    end
  end

  always_ff @(posedge clk) begin
    if (low_load) begin
      low_block <= map_low;
    end else if (low_move) begin
      low_block <= high_block;
    end
    if (high_load) begin
      high_block <= map_high;
    end
  end

  // free map
  logic [LANES-1:0] lane_free_take;
  logic lane_free_any;
  logic [5:0] lane_free_index;

  assign lane_free_ready = reset ? '0 : free_grant;
  assign lane_free_take = lane_free_valid & free_grant;
  assign lane_free_any = |lane_free_take;

  always_comb begin
    lane_free_index = '0;
    for (int l = 0; l < LANES; l++) begin
      if (free_grant[l]) begin
        lane_free_index = lane_free_block[l][5:0];
      end
    end
  end

  logic [BLOCKS-1:0] map_set;
  logic [BLOCKS-1:0] map_clear;

  always_comb begin
    map_set = '0;
    map_clear = '0;
    if (free_valid) begin
      map_set[free_block[5:0]] = 1'b1;
    end
    if (lane_free_any) begin
      map_set[lane_free_index] = 1'b1;
    end
    if (return_valid) begin
      map_set[return_block] = 1'b1;
    end
    if (low_load) begin
      map_clear[map_low] = 1'b1;
    end
    if (high_load) begin
      map_clear[map_high] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_map <= '1;
    end else begin
      free_map <= (free_map & ~map_clear) | map_set;
    end
  end

  // per-lane counts
  always_ff @(posedge clk) begin
    if (reset) begin
      untaken <= '0;
      held <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        untaken[l] <= untaken[l]
                    + (reserve_take[l] ? 7'(grant_count) : 7'd0)
                    - (release_valid[l] ? 7'(release_count[l]) : 7'd0)
                    - 7'(take_valid[l]);
        held[l] <= held[l]
                 + (reserve_take[l] ? 7'(grant_count) : 7'd0)
                 - (release_valid[l] ? 7'(release_count[l]) : 7'd0)
                 - 7'(lane_free_take[l])
                 - 7'(free_valid && free_lane == 3'(l));
      end
    end
  end

  // register the releases where they arrive from the agents
  logic [LANES-1:0][2:0] release_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_in <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        release_in[l] <= release_valid[l] ? release_count[l] : 3'd0;
      end
    end
  end

  logic [5:0] release_total;

  always_comb begin
    release_total = '0;
    for (int l = 0; l < LANES; l++) begin
      release_total = release_total + 6'(release_in[l]);
    end
  end

  // Returned blocks reach the unreserved count two cycles late, which only
  // delays a grant, and keeps the wires from the agents and the sum of eight
  // releases off the grant path.
  always_ff @(posedge clk) begin
    if (reset) begin
      unreserved <= 7'(BLOCKS);
      release_sum <= '0;
      free_sum <= '0;
    end else begin
      unreserved <= unreserved - taken_count + 7'(release_sum) + 7'(free_sum);
      release_sum <= release_total;
      free_sum <= 2'(lane_free_any) + 2'(free_valid);
    end
  end

  // room under the cap, a cycle behind the held count
  always_ff @(posedge clk) begin
    if (reset) begin
      room <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (held[l] >= cap) begin
          room[l] <= '0;
        end else if (cap - held[l] >= 7'd7) begin
          room[l] <= 3'd7;
        end else begin
          room[l] <= 3'(cap - held[l]);
        end
      end
    end
  end

  // pick the next reserve, round robin
  logic pending;
  logic [LANES-1:0] reserve_open;
  logic [LANES-1:0] reserve_pick;
  logic [LANES-1:0] reserve_after;
  logic [2:0] pick_count;
  logic reserve_found;

  // A grant on its way is not yet in the unreserved count, so assume it was 5.
  assign pending = |reserve_grant;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      reserve_open[l] = reserve_valid[l]
                     && !reserve_grant[l]
                     && !reserve_applied[l]
                     && reserve_count[l] != 3'd0
                     && room[l] >= reserve_count[l]
                     && unreserved >= 7'(reserve_count[l]) + (pending ? 7'(MAX_FRAME_BLOCKS) : 7'd0);
    end
    reserve_pick = next_after(reserve_open, reserve_above);
    reserve_found = |reserve_open;
    reserve_after = above(reserve_pick);
    pick_count = '0;
    for (int l = 0; l < LANES; l++) begin
      if (reserve_pick[l]) begin
        pick_count = reserve_count[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reserve_grant <= '0;
      reserve_applied <= '0;
      reserve_above <= '0;
      grant_count <= '0;
    end else begin
      reserve_grant <= reserve_pick;
      reserve_applied <= reserve_take;
      if (reserve_found) begin
        reserve_above <= reserve_after;
        grant_count <= pick_count;
      end
    end
  end

  // pick the next lane free, round robin
  logic [LANES-1:0] free_open;
  logic [LANES-1:0] free_pick;
  logic [LANES-1:0] free_after;
  logic free_found;

  always_comb begin
    free_open = lane_free_valid & ~free_grant;
    free_pick = next_after(free_open, free_above);
    free_found = |free_open;
    free_after = above(free_pick);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_grant <= '0;
      free_above <= '0;
    end else begin
      free_grant <= free_pick;
      if (free_found) begin
        free_above <= free_after;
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

  // The state goes in as arguments, so that the checks see sampled values.
  function automatic logic block_is_free(
    input logic [5:0] index,
    input logic [BLOCKS-1:0] map,
    input logic [1:0] spare_valid,
    input logic [1:0][5:0] spare,
    input logic [LANES-1:0][1:0] count,
    input logic [LANES-1:0][5:0] first,
    input logic [LANES-1:0][5:0] second
  );
    block_is_free = map[index]
                 || (spare_valid[0] && spare[0] == index)
                 || (spare_valid[1] && spare[1] == index);
    for (int l = 0; l < LANES; l++) begin
      if ((count[l] != 2'd0 && first[l] == index) || (count[l] == 2'd2 && second[l] == index)) begin
        block_is_free = 1'b1;
      end
    end
  endfunction

  function automatic int free_blocks(
    input logic [BLOCKS-1:0] map,
    input logic [1:0] spare_valid,
    input logic [LANES-1:0][1:0] count
  );
    free_blocks = int'(spare_valid[0]) + int'(spare_valid[1]);
    for (int i = 0; i < BLOCKS; i++) begin
      free_blocks = free_blocks + int'(map[i]);
    end
    for (int l = 0; l < LANES; l++) begin
      free_blocks = free_blocks + int'(count[l]);
    end
  endfunction

  function automatic int lane_sum(input logic [LANES-1:0][6:0] count);
    lane_sum = 0;
    for (int l = 0; l < LANES; l++) begin
      lane_sum = lane_sum + int'(count[l]);
    end
  endfunction

  free_once: assert property (@(posedge clk) disable iff (reset || !reset_done)
      free_valid |-> free_block[6] == FIRST[6]
        && !block_is_free(free_block[5:0], free_map, {high_valid, low_valid}, {high_block, low_block}, ready_count, ready_first, ready_second))
    else $error("block %0d freed twice or outside the pool", free_block);
  lane_free_once: assert property (@(posedge clk) disable iff (reset || !reset_done)
      lane_free_any |-> !(free_valid && free_block[5:0] == lane_free_index)
        && !block_is_free(lane_free_index, free_map, {high_valid, low_valid}, {high_block, low_block}, ready_count, ready_first, ready_second))
    else $error("block %0d freed twice", lane_free_index);
  counts_balance: assert property (@(posedge clk) disable iff (reset || !reset_done)
      int'(unreserved) + int'(release_sum) + int'(release_total) + int'(free_sum) + lane_sum(held) == BLOCKS)
    else $error("held and unreserved counts do not add up to the pool");
  blocks_balance: assert property (@(posedge clk) disable iff (reset || !reset_done)
      free_blocks(free_map, {high_valid, low_valid}, ready_count)
        == int'(unreserved) + int'(release_sum) + int'(release_total) + int'(free_sum) + lane_sum(untaken))
    else $error("free blocks do not match the reserved and unreserved counts");

  for (genvar l = 0; l < LANES; l++) begin : g_check
    take_ready: assert property (@(posedge clk) disable iff (reset || !reset_done)
        take_valid[l] |-> ready_count[l] != 2'd0 && untaken[l] != '0)
      else $error("lane %0d takes a block that it has not reserved or that is not ready", l);
    release_reserved: assert property (@(posedge clk) disable iff (reset || !reset_done)
        release_valid[l] |-> 7'(release_count[l]) + 7'(take_valid[l]) <= untaken[l])
      else $error("lane %0d releases more blocks than it has reserved", l);
    held_positive: assert property (@(posedge clk) disable iff (reset || !reset_done)
        (lane_free_take[l] || (free_valid && free_lane == 3'(l))) |-> held[l] != '0)
      else $error("lane %0d frees a block that it does not hold", l);
    held_capped: assert property (@(posedge clk) disable iff (reset || !reset_done)
        reserve_take[l] && $stable(cap) && $past($stable(cap)) |-> held[l] + 7'(grant_count) <= cap)
      else $error("lane %0d reserves past its cap", l);
    reserve_steady: assert property (@(posedge clk) disable iff (reset || !reset_done)
        reserve_take[l] |-> reserve_count[l] == grant_count)
      else $error("lane %0d changed its reserve count while waiting", l);
  end

endmodule
