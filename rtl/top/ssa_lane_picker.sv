// Lane picker

module ssa_lane_picker
  import ssa_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic [NUM_LANES-1:0]            lane_enable,
  input  logic [NUM_LANES-1:0]            lane_connected,
  input  logic [NUM_LANES-1:0][4:0]       lane_queued,
  output logic [2:0]                      picked_lane
);

  // A smaller key wins: enabled before disabled, idle before connected, then
  // fewer queued frames, then the lower lane number. With no lane enabled the
  // pick still falls on the least loaded lane.
  localparam int KEY_BITS = 7;

  logic [NUM_LANES-1:0][KEY_BITS-1:0] key;
  logic [3:0][KEY_BITS-1:0]           pair_key;
  logic [3:0][2:0]                    pair_lane;
  logic [1:0][KEY_BITS-1:0]           half_key;
  logic [1:0][2:0]                    half_lane;

  // form the keys
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      key[lane] = {~lane_enable[lane], lane_connected[lane], lane_queued[lane]};
    end
  end

  // compare neighbours
  always_ff @(posedge clk) begin
    if (reset) begin
      pair_key <= '0;
      pair_lane <= '0;
    end
    else begin
      for (int pair = 0; pair < 4; pair++) begin
        if (key[2 * pair + 1] < key[2 * pair]) begin
          pair_key[pair] <= key[2 * pair + 1];
          pair_lane[pair] <= 3'(2 * pair + 1);
        end
        else begin
          pair_key[pair] <= key[2 * pair];
          pair_lane[pair] <= 3'(2 * pair);
        end
      end
    end
  end

  // compare the pair winners
  always_ff @(posedge clk) begin
    if (reset) begin
      half_key <= '0;
      half_lane <= '0;
    end
    else begin
      for (int half = 0; half < 2; half++) begin
        if (pair_key[2 * half + 1] < pair_key[2 * half]) begin
          half_key[half] <= pair_key[2 * half + 1];
          half_lane[half] <= pair_lane[2 * half + 1];
        end
        else begin
          half_key[half] <= pair_key[2 * half];
          half_lane[half] <= pair_lane[2 * half];
        end
      end
    end
  end

  // register the pick
  always_ff @(posedge clk) begin
    if (reset) begin
      picked_lane <= '0;
    end
    else if (half_key[1] < half_key[0]) begin
      picked_lane <= half_lane[1];
    end
    else begin
      picked_lane <= half_lane[0];
    end
  end

endmodule
