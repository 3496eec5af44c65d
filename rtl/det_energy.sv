// Segment energy and subband mask

module det_energy #(
  parameter int NUM_LANES = plcrx_part_pkg::NUM_LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic pipe_clear,
  input  logic bist_hold,

  // configuration
  input  logic [7:0] node,
  input  logic [5:0] energy_shift,

  // from the sequencer and the lanes
  input  logic result_start,
  input  logic window_blanked,
  output logic [2:0] result_sel,
  input  logic [NUM_LANES*22-1:0] lane_result,

  // to the preamble search
  output logic energy_valid,
  output logic [31:0] energy_up,
  output logic [31:0] energy_down,
  output logic energy_blanked,

  // status
  output logic det_busy,
  output logic det_idle,

  // host access to the mask macro
  input  logic host_req,
  input  logic host_we,
  input  logic [7:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic host_ack,
  output logic [31:0] host_rdata,

  // macro BIST port
  input  logic bist_en,
  input  logic bist_men,
  input  logic bist_wen,
  input  logic bist_ren,
  input  logic [7:0] bist_addr,
  input  logic bist_data,
  input  logic bist_check,
  input  logic bist_expect,
  output logic bist_error
);

  localparam int LANE_BITS = $clog2(NUM_LANES);
  localparam int SUBBANDS = 2 * NUM_LANES;

  // walk segment 1 then segment 0, lane by lane, four values per lane
  logic reading;
  logic segment;
  logic [LANE_BITS-1:0] lane;
  logic [1:0] part;
  logic last_read;

  assign last_read = ~segment & (32'(lane) == NUM_LANES - 1) & (part == 2'd3);
  assign result_sel = {segment, part};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      segment <= 1'b1;
      lane <= '0;
      part <= '0;
    end else if (pipe_clear) begin
      reading <= 1'b0;
      segment <= 1'b1;
      lane <= '0;
      part <= '0;
    end else if (result_start) begin
      reading <= 1'b1;
      segment <= 1'b1;
      lane <= '0;
      part <= '0;
    end else if (reading) begin
      part <= part + 2'd1;
      if (part == 2'd3) begin
        if (32'(lane) == NUM_LANES - 1) begin
          lane <= '0;
          segment <= 1'b0;
        end else begin
          lane <= lane + 1'b1;
        end
      end
      if (last_read) begin
        reading <= 1'b0;
      end
    end
  end

  // read the mask word once per pass, host accesses in other cycles
  logic men_q;
  logic wen_q;
  logic ren_q;
  logic [7:0] addr_q;
  logic [31:0] din_q;
  logic [31:0] mem_dout;
  logic mask_read;
  logic host_busy;
  logic host_issue;
  logic host_drop;
  logic [1:0] mask_trail;
  logic [1:0] host_trail;
  logic [31:0] mask;

  assign mask_read = result_start & ~pipe_clear;
  assign host_drop = host_req & ~host_busy & ~host_ack & bist_hold;
  assign host_issue = host_req & ~host_busy & ~host_ack & ~bist_hold & ~mask_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      men_q <= mask_read | host_issue;
      wen_q <= host_issue & host_we;
      ren_q <= mask_read | (host_issue & ~host_we);
    end
  end

  // Keep the word and bits of a write out of the reset. A cleared address or mask that
  // reached the macro ahead of the cleared enables would move a write in flight.
  always_ff @(posedge clk) begin
    addr_q <= mask_read ? node : host_addr;
    din_q <= host_wdata;
  end

  sram_256x32 u_mask_sram (
    .clk         (clk),
    .rst_n       (rst_n),
    .men         (men_q),
    .wen         (wen_q),
    .ren         (ren_q),
    .addr        (addr_q),
    .din         (din_q),
    .bm          (32'hFFFF_FFFF),
    .dout        (mem_dout),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_error  (bist_error)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_trail <= '0;
      host_trail <= '0;
      host_busy <= 1'b0;
      host_ack <= 1'b0;
    end else begin
      mask_trail <= {mask_trail[0], mask_read};
      host_trail <= {host_trail[0], host_issue};
      host_ack <= host_drop | host_trail[1];
      if (host_issue) begin
        host_busy <= 1'b1;
      end else if (host_trail[1]) begin
        host_busy <= 1'b0;
      end
    end
  end

  // take the read data and the mask word off the macro
  logic host_rdata_clk;
  logic mask_clk;

  clk_gate u_host_rdata_gate (
    .clk       (clk),
    .enable    (host_drop | host_trail[1]),
    .scan_en   (scan_en),
    .gated_clk (host_rdata_clk)
  );

  clk_gate u_mask_gate (
    .clk       (clk),
    .enable    (mask_trail[1]),
    .scan_en   (scan_en),
    .gated_clk (mask_clk)
  );

  always_ff @(posedge host_rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_rdata <= '0;
    end else begin
      host_rdata <= host_drop ? 32'd0 : mem_dout;
    end
  end

  always_ff @(posedge mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask <= '0;
    end else begin
      mask <= mem_dout;
    end
  end

  logic valid_1;
  logic segment_1;
  logic down_1;
  logic [LANE_BITS-1:0] lane_1;
  logic [LANE_BITS-1:0] lane_2;
  logic valid_2;
  logic segment_2;
  logic down_2;
  logic signed [21:0] value;
  logic [4:0] subband;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      segment_1 <= 1'b0;
      down_1 <= 1'b0;
      lane_1 <= '0;
      valid_2 <= 1'b0;
      segment_2 <= 1'b0;
      down_2 <= 1'b0;
      lane_2 <= '0;
      value <= '0;
    end else begin
      valid_1 <= reading & ~pipe_clear;
      segment_1 <= segment;
      down_1 <= part[1];
      lane_1 <= lane;
      valid_2 <= valid_1 & ~pipe_clear;
      segment_2 <= segment_1;
      down_2 <= down_1;
      lane_2 <= lane_1;
      value <= lane_result[32'(lane_1) * 22 +: 22];
    end
  end

  // Up-chirp segment (l, g) is subband 2l+g, down-chirp 2N-1-(2l+g).
  always_comb begin
    if (down_2) begin
      subband = 5'(SUBBANDS - 1) - 5'({lane_2, segment_2});
    end else begin
      subband = 5'({lane_2, segment_2});
    end
  end

  // square in three partial products: value = high * 2^11 + low
  logic signed [10:0] high;
  logic [10:0] low;
  logic signed [21:0] high_high;
  logic signed [22:0] high_low;
  logic [21:0] low_low;
  logic valid_3;
  logic down_3;
  logic used_3;

  assign high = value[21:11];
  assign low = value[10:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_high <= '0;
      high_low <= '0;
      low_low <= '0;
      valid_3 <= 1'b0;
      down_3 <= 1'b0;
      used_3 <= 1'b0;
    end else begin
      high_high <= high * high;
      high_low <= high * $signed({1'b0, low});
      low_low <= low * low;
      valid_3 <= valid_2 & ~pipe_clear;
      down_3 <= down_2;
      used_3 <= mask[subband];
    end
  end

  // sum the used squares per chirp
  logic [47:0] square;
  logic [47:0] sum_up;
  logic [47:0] sum_down;
  logic last_3;
  logic finish;

  assign square = (48'(high_high) << 22) + (48'(high_low) << 12) + 48'(low_low);

  // accumulate the squares of each direction
  logic sum_start;
  logic sum_up_clk;
  logic sum_down_clk;

  assign sum_start = pipe_clear | result_start;

  clk_gate u_sum_up_gate (
    .clk       (clk),
    .enable    (sum_start | (valid_3 & used_3 & ~down_3)),
    .scan_en   (scan_en),
    .gated_clk (sum_up_clk)
  );

  clk_gate u_sum_down_gate (
    .clk       (clk),
    .enable    (sum_start | (valid_3 & used_3 & down_3)),
    .scan_en   (scan_en),
    .gated_clk (sum_down_clk)
  );

  always_ff @(posedge sum_up_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_up <= '0;
    end else if (sum_start) begin
      sum_up <= '0;
    end else begin
      sum_up <= sum_up + square;
    end
  end

  always_ff @(posedge sum_down_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_down <= '0;
    end else if (sum_start) begin
      sum_down <= '0;
    end else begin
      sum_down <= sum_down + square;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_3 <= 1'b0;
      finish <= 1'b0;
    end else if (sum_start) begin
      last_3 <= 1'b0;
      finish <= 1'b0;
    end else begin
      last_3 <= valid_2 & ~valid_1;
      finish <= last_3;
    end
  end

  logic [47:0] shifted_up;
  logic [47:0] shifted_down;
  logic blanked;

  assign shifted_up = sum_up >> energy_shift;
  assign shifted_down = sum_down >> energy_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blanked <= 1'b0;
      energy_valid <= 1'b0;
    end else if (pipe_clear) begin
      blanked <= 1'b0;
      energy_valid <= 1'b0;
    end else begin
      if (result_start) begin
        blanked <= window_blanked;
      end
      energy_valid <= finish;
    end
  end

  // hold the energies of the window
  logic energy_clk;

  clk_gate u_energy_gate (
    .clk       (clk),
    .enable    (pipe_clear | finish),
    .scan_en   (scan_en),
    .gated_clk (energy_clk)
  );

  always_ff @(posedge energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_up <= '0;
      energy_down <= '0;
      energy_blanked <= 1'b0;
    end else if (pipe_clear) begin
      energy_up <= '0;
      energy_down <= '0;
      energy_blanked <= 1'b0;
    end else begin
      energy_up <= (|shifted_up[47:32]) ? 32'hFFFF_FFFF : shifted_up[31:0];
      energy_down <= (|shifted_down[47:32]) ? 32'hFFFF_FFFF : shifted_down[31:0];
      energy_blanked <= blanked;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_busy <= 1'b0;
      det_idle <= 1'b1;
    end else begin
      det_busy <= reading | valid_1 | valid_2 | valid_3 | last_3 | finish;
      det_idle <= ~(result_start | reading | valid_1 | valid_2 | valid_3 | last_3 | finish | energy_valid | host_busy | host_issue | men_q | (|mask_trail));
    end
  end

endmodule
