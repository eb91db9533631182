// Configuration and status registers

module ssa_registers
  import ssa_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,

  // configuration packets from the ingress, in packet order
  input  logic                            cfg_write_valid,
  input  logic                            cfg_read_valid,
  input  logic [7:0]                      cfg_address,
  input  logic [31:0]                     cfg_value,
  output logic                            cfg_read_ready,
  input  logic                            drop_valid,

  // status reply to the egress
  output logic                            reply_valid,
  output logic [127:0]                    reply_data,
  input  logic                            reply_ready,

  // status sources
  input  logic [NUM_LANES-1:0]            lane_connected,
  input  logic [NUM_LANES-1:0][7:0]       lane_initiator,
  input  logic [NUM_LANES-1:0][7:0]       lane_crc_errors,
  input  logic [NUM_LANES-1:0][6:0]       tx_held,

  // configuration outputs
  output logic [NUM_LANES-1:0]            lane_enable,
  output logic [15:0]                     credit_timeout,
  output logic [6:0]                      rx_cap,
  output logic [6:0]                      tx_cap,
  output logic [7:0]                      retry_delay
);

  logic [15:0]                     dropped;
  logic [NUM_LANES-1:0]            status_connected;
  logic [NUM_LANES-1:0][7:0]       status_initiator;
  logic [NUM_LANES-1:0][7:0]       status_crc_errors;
  logic [NUM_LANES-1:0][6:0]       status_held;
  logic [6:0]                      cap_value;
  logic [31:0]                     read_value;
  logic [2:0]                      status_lane;

  // register the status sources
  always_ff @(posedge clk) begin
    if (reset) begin
      status_connected <= '0;
      status_initiator <= '0;
      status_crc_errors <= '0;
      status_held <= '0;
    end
    else begin
      status_connected <= lane_connected;
      status_initiator <= lane_initiator;
      status_crc_errors <= lane_crc_errors;
      status_held <= tx_held;
    end
  end

  // clamp a cap to 5..64
  always_comb begin
    if (cfg_value[31:0] < 32'd5) begin
      cap_value = 7'd5;
    end
    else if (cfg_value[31:0] > 32'd64) begin
      cap_value = 7'd64;
    end
    else begin
      cap_value = cfg_value[6:0];
    end
  end

  // configuration writes
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_enable <= '1;
      credit_timeout <= CREDIT_TIMEOUT_RESET;
      rx_cap <= CAP_RESET;
      tx_cap <= CAP_RESET;
      retry_delay <= RETRY_DELAY_RESET;
    end
    else if (cfg_write_valid) begin
      case (cfg_address)
        REG_LANE_ENABLE: lane_enable <= cfg_value[NUM_LANES-1:0];
        REG_CREDIT_TIMEOUT: credit_timeout <= cfg_value[15:0];
        REG_RX_CAP: rx_cap <= cap_value;
        REG_TX_CAP: tx_cap <= cap_value;
        REG_RETRY_DELAY: retry_delay <= cfg_value[7:0];
        default: ;
      endcase
    end
  end

  // count dropped packets
  always_ff @(posedge clk) begin
    if (reset) begin
      dropped <= '0;
    end
    else if (drop_valid) begin
      dropped <= dropped + 16'd1;
    end
  end

  // select the value read
  assign status_lane = cfg_address[2:0];

  always_comb begin
    read_value = '0;
    case (cfg_address)
      REG_ID: read_value = ID_VALUE;
      REG_LANE_ENABLE: read_value[NUM_LANES-1:0] = lane_enable;
      REG_CREDIT_TIMEOUT: read_value[15:0] = credit_timeout;
      REG_RX_CAP: read_value[6:0] = rx_cap;
      REG_TX_CAP: read_value[6:0] = tx_cap;
      REG_RETRY_DELAY: read_value[7:0] = retry_delay;
      REG_DROPPED: read_value[15:0] = dropped;
      default: begin
        if (cfg_address[7:3] == REG_LANE_STATUS[7:3]) begin
          read_value[0] = status_connected[status_lane];
          read_value[15:8] = status_initiator[status_lane];
          read_value[23:16] = status_crc_errors[status_lane];
          read_value[30:24] = status_held[status_lane];
        end
      end
    endcase
  end

  // hold one status reply for the egress
  assign cfg_read_ready = !reply_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      reply_valid <= 1'b0;
    end
    else if (cfg_read_valid) begin
      reply_valid <= 1'b1;
    end
    else if (reply_ready) begin
      reply_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_read_valid) begin
      reply_data[63:0] <= {read_value, 16'h0, cfg_address, TYPE_STATUS_READ};
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        reply_data[64 + 8 * lane +: 8] <= {1'b0, status_held[lane]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(cfg_read_valid && reply_valid))
        else $error("registers: status request while a reply is held");
    end
  end

endmodule
