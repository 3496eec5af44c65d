// SPI register and macro bridge

module spi_bridge
  import plcrx_pkg::*;
#(
  parameter int NUM_LANES = plcrx_part_pkg::NUM_LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_hold,
  output logic        bridge_idle,

  // holding registers of the SPI domain
  input  logic        request,
  input  logic        request_write,
  input  logic [14:0] request_address,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] read_data,

  // registers
  output logic        reg_request,
  output logic        reg_write,
  output logic [4:0]  reg_address,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,

  // macro host ports, shared write and data
  output logic        host_we,
  output logic [31:0] host_wdata,
  output logic        lane_host_req,
  output logic [9:0]  lane_host_addr,
  input  logic        lane_host_ack,
  input  logic [31:0] lane_host_rdata,
  output logic        mask_host_req,
  output logic [7:0]  mask_host_addr,
  input  logic        mask_host_ack,
  input  logic [31:0] mask_host_rdata,
  output logic        preamble_host_req,
  output logic [8:0]  preamble_host_addr,
  input  logic        preamble_host_ack,
  input  logic [31:0] preamble_host_rdata,
  output logic        combiner_host_req,
  output logic [8:0]  combiner_host_addr,
  input  logic        combiner_host_ack,
  input  logic [31:0] combiner_host_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    WAIT_REG,
    WAIT_MACRO,
    FINISH
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        request_seen;
  logic        command_write;
  logic [14:0] command_address;
  logic [31:0] result;
  logic [2:0]  region;
  logic        is_register;
  logic        is_lane;
  logic        is_mask;
  logic        is_preamble;
  logic        is_combiner;
  logic        macro_ack;
  logic [31:0] macro_rdata;

  // see a new request from the SPI domain
  sync_2ff u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // decode the address map
  assign region = command_address[14:12];
  assign is_register = command_address <= LAST_REGISTER;
  assign is_lane = region == REGION_LANE && 32'(command_address[11:6]) < NUM_LANES;
  assign is_mask = region == REGION_MASK && command_address[11:8] == 4'd0;
  assign is_preamble = region == REGION_PREAMBLE && command_address[11:9] == 3'd0;
  assign is_combiner = region == REGION_COMBINER && command_address[11:9] == 3'd0;

  assign macro_ack = lane_host_ack || mask_host_ack || preamble_host_ack || combiner_host_ack;

  always_comb begin
    if (lane_host_ack) begin
      macro_rdata = lane_host_rdata;
    end else if (mask_host_ack) begin
      macro_rdata = mask_host_rdata;
    end else if (preamble_host_ack) begin
      macro_rdata = preamble_host_rdata;
    end else begin
      macro_rdata = combiner_host_rdata;
    end
  end

  assign bridge_idle = !(lane_host_req || mask_host_req || preamble_host_req || combiner_host_req);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      request_seen <= 1'b0;
      command_write <= 1'b0;
      command_address <= '0;
      result <= '0;
      acknowledge <= 1'b0;
      read_data <= '0;
      reg_request <= 1'b0;
      reg_write <= 1'b0;
      reg_address <= '0;
      reg_wdata <= '0;
      host_we <= 1'b0;
      host_wdata <= '0;
      lane_host_req <= 1'b0;
      lane_host_addr <= '0;
      mask_host_req <= 1'b0;
      mask_host_addr <= '0;
      preamble_host_req <= 1'b0;
      preamble_host_addr <= '0;
      combiner_host_req <= 1'b0;
      combiner_host_addr <= '0;
    end else begin
      reg_request <= 1'b0;
      case (state)
        // The holding registers are stable once the toggle is seen, so they are copied here.
        IDLE: begin
          if (request_sync != request_seen) begin
            request_seen <= request_sync;
            command_write <= request_write;
            command_address <= request_address;
            reg_wdata <= request_wdata;
            host_wdata <= request_wdata;
            state <= DECODE;
          end
        end

        // route to registers or a macro; BIST drops macro accesses
        DECODE: begin
          result <= '0;
          reg_write <= command_write;
          reg_address <= command_address[4:0];
          host_we <= command_write;
          lane_host_addr <= command_address[9:0];
          mask_host_addr <= command_address[7:0];
          preamble_host_addr <= command_address[8:0];
          combiner_host_addr <= command_address[8:0];
          if (is_register) begin
            reg_request <= 1'b1;
            state <= WAIT_REG;
          end else if (!bist_hold && (is_lane || is_mask || is_preamble || is_combiner)) begin
            lane_host_req <= is_lane;
            mask_host_req <= is_mask;
            preamble_host_req <= is_preamble;
            combiner_host_req <= is_combiner;
            state <= WAIT_MACRO;
          end else begin
            state <= FINISH;
          end
        end

        WAIT_REG: begin
          if (reg_ack) begin
            result <= reg_rdata;
            state <= FINISH;
          end
        end

        WAIT_MACRO: begin
          if (macro_ack) begin
            result <= macro_rdata;
            lane_host_req <= 1'b0;
            mask_host_req <= 1'b0;
            preamble_host_req <= 1'b0;
            combiner_host_req <= 1'b0;
            state <= FINISH;
          end
        end

        // hand back read data, then free the holding registers
        default: begin
          if (!command_write) begin
            read_data <= result;
          end
          acknowledge <= request_seen;
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
