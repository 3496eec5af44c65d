// Lane sequencer

module corr_seq #(
  parameter int NUM_LANES = plcrx_part_pkg::NUM_LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic pipe_clear,
  input  logic rx_en,
  input  logic bist_hold,

  // samples from the blanker
  input  logic sample_valid,
  input  logic [11:0] sample_data,
  input  logic sample_blank,
  output logic rx_ready,

  // macro command to the lanes
  output logic [NUM_LANES-1:0] lane_men,
  output logic lane_wen,
  output logic lane_ren,
  output logic [5:0] lane_addr,
  output logic lane_wr_sample,
  output logic [31:0] lane_wdata,
  output logic lane_host_rd,

  // datapath steps to the lanes
  output logic load_oldest,
  output logic load_tap,
  output logic load_sample,
  output logic mul_en,
  output logic mac_en,
  output logic mac_first,
  output logic close_en,
  output logic close_seg,

  // sample chain ends and host read data from the lanes
  output logic [12:0] chain_first,
  input  logic last_blank,
  input  logic [NUM_LANES*32-1:0] lane_rdata,

  // to the detector
  output logic result_start,
  output logic window_blanked,

  // status
  output logic pass_start,
  output logic corr_busy,
  output logic corr_idle,

  // host access
  input  logic host_req,
  input  logic host_we,
  input  logic [9:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic host_ack,
  output logic [31:0] host_rdata
);

  // Segment 1 closes at step 37 and segment 0 at step 70. The detector reads
  // segment 1 first, so it starts when segment 0 will be closed by the time
  // it gets there, but never before segment 1 is closed.
  localparam int RESULT_STEP = (71 - 4 * NUM_LANES > 38) ? 71 - 4 * NUM_LANES : 38;
  localparam int LAST_STEP = 71;

  logic pass_active;
  logic [6:0] step;
  logic [4:0] ptr;
  logic pending;
  logic zero_done;
  logic zeroing;
  logic [4:0] zero_count;
  logic [2:0] hold_count;
  logic hold_settled;
  logic pass_slot;
  logic start_pass;
  logic start_zero;
  logic accept;

  // Samples are taken up to five cycles into a BIST hold, because the front
  // end may deliver a word up to four cycles after it saw rx_ready.
  assign hold_settled = hold_count == 3'd5;
  assign accept = sample_valid & rx_en & ~pipe_clear & zero_done & ~pending & ~pass_active & ~hold_settled;
  assign rx_ready = rx_en & ~pipe_clear & zero_done & ~pending & ~pass_active & ~bist_hold;

  // The pass owns the command slots in steps 0 to 65.
  assign pass_slot = pass_active & (step <= 7'd65);
  assign start_pass = pending & ~pass_active & ~zeroing;
  assign start_zero = rx_en & ~pipe_clear & ~zero_done & ~zeroing & ~pass_active & ~bist_hold;

  // count cycles of a BIST hold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (!bist_hold) begin
      hold_count <= '0;
    end else if (!hold_settled) begin
      hold_count <= hold_count + 3'd1;
    end
  end

  // take the sample and run the pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      chain_first <= '0;
      pass_active <= 1'b0;
      step <= '0;
      ptr <= '0;
    end else if (pipe_clear) begin
      pending <= 1'b0;
      chain_first <= '0;
      pass_active <= 1'b0;
      step <= '0;
      ptr <= '0;
    end else begin
      if (accept) begin
        pending <= 1'b1;
        chain_first <= {sample_blank, sample_data};
      end else if (start_pass) begin
        pending <= 1'b0;
      end
      if (start_pass) begin
        pass_active <= 1'b1;
        step <= '0;
      end else if (pass_active) begin
        if (step == 7'(LAST_STEP)) begin
          pass_active <= 1'b0;
          ptr <= ptr + 5'd1;
        end
        step <= step + 7'd1;
      end
      if (start_zero) begin
        ptr <= '0;
      end
    end
  end

  // zero the sample words when reception is enabled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_done <= 1'b0;
      zeroing <= 1'b0;
      zero_count <= '0;
    end else begin
      if (pipe_clear || !rx_en) begin
        zero_done <= 1'b0;
        zeroing <= 1'b0;
        zero_count <= '0;
      end else if (start_zero) begin
        zeroing <= 1'b1;
        zero_count <= '0;
      end else if (zeroing) begin
        zero_count <= zero_count + 5'd1;
        if (zero_count == 5'd31) begin
          zeroing <= 1'b0;
          zero_done <= 1'b1;
        end
      end
    end
  end

  // host access
  logic host_busy;
  logic host_issue;
  logic host_drop;
  logic host_lane_ok;
  logic [2:0] host_wait;
  logic [31:0] rdata_or;

  assign host_lane_ok = 32'(host_addr[9:6]) < NUM_LANES;
  assign host_drop = host_req & ~host_busy & ~host_ack & (bist_hold | ~host_lane_ok);
  assign host_issue = host_req & ~host_busy & ~host_ack & ~bist_hold & host_lane_ok & ~pass_slot & ~zeroing & ~start_pass & ~start_zero;

  always_comb begin
    rdata_or = '0;
    for (int l = 0; l < NUM_LANES; l++) begin
      rdata_or = rdata_or | lane_rdata[l*32 +: 32];
    end
  end

  // Read data leaves the lanes four cycles after the command is issued.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_busy <= 1'b0;
      host_wait <= '0;
      host_ack <= 1'b0;
      host_rdata <= '0;
    end else begin
      host_ack <= 1'b0;
      if (host_drop) begin
        host_ack <= 1'b1;
        host_rdata <= '0;
      end else if (host_issue) begin
        host_busy <= 1'b1;
        host_wait <= '0;
      end else if (host_busy) begin
        host_wait <= host_wait + 3'd1;
        if (host_wait == 3'd3) begin
          host_busy <= 1'b0;
          host_ack <= 1'b1;
          host_rdata <= rdata_or;
        end
      end
    end
  end

  // decode the pass step into the lane command
  logic [NUM_LANES-1:0] men_next;
  logic wen_next;
  logic ren_next;
  logic [5:0] addr_next;
  logic wr_sample_next;
  logic [31:0] wdata_next;
  logic host_rd_next;
  logic [3:0] tap_index;
  logic tap_phase;
  logic [4:0] slot;

  always_comb begin
    men_next = '0;
    wen_next = 1'b0;
    ren_next = 1'b0;
    addr_next = '0;
    wr_sample_next = 1'b0;
    wdata_next = '0;
    host_rd_next = 1'b0;
    tap_index = '0;
    tap_phase = 1'b0;
    slot = '0;

    if (pass_slot) begin
      men_next = '1;
      if (step == 7'd0) begin
        ren_next = 1'b1;
        addr_next = {1'b1, ptr};
      end else if (step <= 7'd32) begin
        tap_index = 4'((step - 7'd1) >> 1);
        tap_phase = ~step[0];
        slot = ptr - 5'd16 - 5'(tap_index);
        ren_next = 1'b1;
        addr_next = tap_phase ? {1'b1, slot} : {2'b01, tap_index};
      end else if (step == 7'd33) begin
        wen_next = 1'b1;
        wr_sample_next = 1'b1;
        addr_next = {1'b1, ptr};
      end else begin
        tap_index = 4'((step - 7'd34) >> 1);
        tap_phase = step[0];
        slot = ptr - 5'(tap_index);
        ren_next = 1'b1;
        addr_next = tap_phase ? {1'b1, slot} : {2'b00, tap_index};
      end
    end else if (zeroing) begin
      men_next = '1;
      wen_next = 1'b1;
      addr_next = {1'b1, zero_count};
    end else if (host_issue) begin
      for (int l = 0; l < NUM_LANES; l++) begin
        men_next[l] = 4'(l) == host_addr[9:6];
      end
      wen_next = host_we;
      ren_next = ~host_we;
      addr_next = host_addr[5:0];
      wdata_next = host_wdata;
      host_rd_next = ~host_we;
    end
  end

  // Decode the datapath steps one step early, because the lanes register
  // them once more next to the MACs.
  logic [6:0] dp_step;
  logic in_first;
  logic in_second;
  logic load_oldest_next;
  logic load_tap_next;
  logic load_sample_next;
  logic mul_next;
  logic mac_next;
  logic mac_first_next;
  logic close_next;
  logic close_seg_next;

  assign dp_step = step + 7'd1;
  assign in_first = pass_active & (dp_step >= 7'd3) & (dp_step <= 7'd36);
  assign in_second = pass_active & (dp_step >= 7'd36) & (dp_step <= 7'd69);
  assign load_oldest_next = pass_active & (dp_step == 7'd2);
  assign load_tap_next = (in_first & dp_step[0] & (dp_step <= 7'd33)) | (in_second & ~dp_step[0] & (dp_step <= 7'd66));
  assign load_sample_next = (in_first & ~dp_step[0] & (dp_step >= 7'd4) & (dp_step <= 7'd34)) | (in_second & dp_step[0] & (dp_step >= 7'd37) & (dp_step <= 7'd67));
  assign mul_next = (in_first & dp_step[0] & (dp_step >= 7'd5) & (dp_step <= 7'd35)) | (in_second & ~dp_step[0] & (dp_step >= 7'd38) & (dp_step <= 7'd68));
  assign mac_next = (in_first & ~dp_step[0] & (dp_step >= 7'd6)) | (in_second & dp_step[0] & (dp_step >= 7'd39));
  assign mac_first_next = pass_active & ((dp_step == 7'd6) | (dp_step == 7'd39));
  assign close_next = pass_active & ((dp_step == 7'd37) | (dp_step == 7'd70));
  assign close_seg_next = dp_step == 7'd37;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_men <= '0;
      lane_wen <= 1'b0;
      lane_ren <= 1'b0;
      lane_addr <= '0;
      lane_wr_sample <= 1'b0;
      lane_wdata <= '0;
      lane_host_rd <= 1'b0;
      load_oldest <= 1'b0;
      load_tap <= 1'b0;
      load_sample <= 1'b0;
      mul_en <= 1'b0;
      mac_en <= 1'b0;
      mac_first <= 1'b0;
      close_en <= 1'b0;
      close_seg <= 1'b0;
      result_start <= 1'b0;
      pass_start <= 1'b0;
    end else begin
      lane_men <= men_next;
      lane_wen <= wen_next;
      lane_ren <= ren_next;
      lane_addr <= addr_next;
      lane_wr_sample <= wr_sample_next;
      lane_wdata <= wdata_next;
      lane_host_rd <= host_rd_next;
      load_oldest <= load_oldest_next;
      load_tap <= load_tap_next;
      load_sample <= load_sample_next;
      mul_en <= mul_next;
      mac_en <= mac_next;
      mac_first <= mac_first_next;
      close_en <= close_next;
      close_seg <= close_seg_next;
      result_start <= pass_active & (step == 7'(RESULT_STEP));
      pass_start <= start_pass;
    end
  end

  // count blanked samples in the window
  logic [8:0] blank_count;
  logic [8:0] count_up;

  assign count_up = blank_count + 9'(chain_first[12]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blank_count <= '0;
      window_blanked <= 1'b0;
    end else if (pipe_clear || start_zero) begin
      blank_count <= '0;
      window_blanked <= 1'b0;
    end else begin
      if (pass_active && step == 7'd5) begin
        if (last_blank && count_up != 9'd0) begin
          blank_count <= count_up - 9'd1;
        end else begin
          blank_count <= count_up;
        end
      end
      window_blanked <= blank_count != 9'd0;
    end
  end

  // report the stage busy and idle
  logic [2:0] access_trail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_busy <= 1'b0;
      access_trail <= '0;
      corr_idle <= 1'b0;
    end else begin
      corr_busy <= pass_active;
      access_trail <= {access_trail[1:0], |men_next | host_busy};
      corr_idle <= hold_settled & ~pass_active & ~pending & ~zeroing & ~host_busy & ~(|men_next) & ~(|access_trail);
    end
  end

endmodule
