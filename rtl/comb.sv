// Soft combiner and soft-value queue

module comb (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic pipe_clear,
  input  logic bist_hold,

  // configuration
  input  logic [2:0] blank_weight,
  input  logic [4:0] soft_shift,
  input  logic [8:0] symbols_m1,
  input  logic [3:0] repeats,

  // from the detector and the preamble search
  input  logic chirp_valid,
  input  logic synced,
  input  logic [31:0] energy_up,
  input  logic [31:0] energy_down,
  input  logic energy_blanked,
  output logic pkt_done_pulse,

  // soft-value queue
  input  logic soft_pop,
  output logic soft_valid,
  output logic [7:0] soft_value,
  output logic [8:0] soft_symbol,
  output logic [4:0] soft_level,
  output logic soft_overflow_pulse,

  // status
  output logic comb_busy,
  output logic comb_idle,

  // host access to the combiner macro
  input  logic host_req,
  input  logic host_we,
  input  logic [8:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic host_ack,
  output logic [31:0] host_rdata,

  // macro BIST port
  input  logic bist_en,
  input  logic bist_men,
  input  logic bist_wen,
  input  logic bist_ren,
  input  logic [8:0] bist_addr,
  input  logic bist_data,
  input  logic bist_check,
  input  logic bist_expect,
  output logic bist_error
);

  // weight the metric of the chirp
  logic signed [32:0] difference;
  logic signed [31:0] limited;
  logic signed [31:0] weighted;

  assign difference = $signed({1'b0, energy_up}) - $signed({1'b0, energy_down});

  always_comb begin
    if (difference > 33'sh0_7FFF_FFFF) begin
      limited = 32'sh7FFF_FFFF;
    end else if (difference < -33'sh0_8000_0000) begin
      limited = -32'sh8000_0000;
    end else begin
      limited = difference[31:0];
    end
    weighted = energy_blanked ? (limited >>> blank_weight) : limited;
  end

  // step through one chirp: read, add, write back and queue
  logic [4:0] trail;
  logic signed [31:0] metric;
  logic signed [31:0] old_value;
  logic signed [32:0] total_wide;
  logic signed [31:0] total;
  logic signed [31:0] soft_wide;
  logic [7:0] soft_next;
  logic [8:0] symbol;
  logic [3:0] round;
  logic first_round;
  logic last_round;
  logic last_symbol;
  logic push;
  logic [7:0] push_value;
  logic [8:0] push_symbol;
  logic [31:0] mem_dout;

  assign first_round = round == 4'd0;

  // Compare at or past the limits, since the host can lower FRAME while a packet runs.
  assign last_round = (repeats == 4'd0) || (round >= repeats - 4'd1);
  assign last_symbol = symbol >= symbols_m1;

  assign total_wide = 33'(old_value) + 33'(metric);
  assign soft_wide = total >>> soft_shift;

  always_comb begin
    if (soft_wide > 32'sd127) begin
      soft_next = 8'h7F;
    end else if (soft_wide < -32'sd128) begin
      soft_next = 8'h80;
    end else begin
      soft_next = soft_wide[7:0];
    end
  end

  // gate each stage of the sum by its step
  logic metric_clk;
  logic old_value_clk;
  logic total_clk;
  logic push_clk;

  clk_gate u_metric_gate (
    .clk       (clk),
    .enable    (pipe_clear | chirp_valid),
    .scan_en   (scan_en),
    .gated_clk (metric_clk)
  );

  clk_gate u_old_value_gate (
    .clk       (clk),
    .enable    (pipe_clear | trail[1]),
    .scan_en   (scan_en),
    .gated_clk (old_value_clk)
  );

  clk_gate u_total_gate (
    .clk       (clk),
    .enable    (pipe_clear | trail[2]),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  clk_gate u_push_gate (
    .clk       (clk),
    .enable    (pipe_clear | (synced & trail[3])),
    .scan_en   (scan_en),
    .gated_clk (push_clk)
  );

  always_ff @(posedge metric_clk or negedge rst_n) begin
    if (!rst_n) begin
      metric <= '0;
    end else if (pipe_clear) begin
      metric <= '0;
    end else begin
      metric <= weighted;
    end
  end

  always_ff @(posedge old_value_clk or negedge rst_n) begin
    if (!rst_n) begin
      old_value <= '0;
    end else if (pipe_clear) begin
      old_value <= '0;
    end else begin
      old_value <= first_round ? 32'sd0 : $signed(mem_dout);
    end
  end

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
    end else if (pipe_clear) begin
      total <= '0;
    end else if (total_wide > 33'sh0_7FFF_FFFF) begin
      total <= 32'sh7FFF_FFFF;
    end else if (total_wide < -33'sh0_8000_0000) begin
      total <= -32'sh8000_0000;
    end else begin
      total <= total_wide[31:0];
    end
  end

  always_ff @(posedge push_clk or negedge rst_n) begin
    if (!rst_n) begin
      push_value <= '0;
      push_symbol <= '0;
    end else if (pipe_clear) begin
      push_value <= '0;
      push_symbol <= '0;
    end else begin
      push_value <= soft_next;
      push_symbol <= symbol;
    end
  end

  // count symbols and rounds, push on the last round
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trail <= '0;
      push <= 1'b0;
      symbol <= '0;
      round <= '0;
      pkt_done_pulse <= 1'b0;
    end else if (pipe_clear) begin
      trail <= '0;
      push <= 1'b0;
      symbol <= '0;
      round <= '0;
      pkt_done_pulse <= 1'b0;
    end else begin
      trail <= {trail[3:0], chirp_valid};
      push <= 1'b0;
      pkt_done_pulse <= 1'b0;

      if (!synced) begin
        symbol <= '0;
        round <= '0;
      end else if (trail[3]) begin
        push <= last_round;
        if (last_symbol) begin
          symbol <= '0;
          if (last_round) begin
            pkt_done_pulse <= 1'b1;
          end else begin
            round <= round + 4'd1;
          end
        end else begin
          symbol <= symbol + 9'd1;
        end
      end
    end
  end

  logic pass_read;
  logic pass_write;
  logic host_busy;
  logic host_issue;
  logic host_drop;
  logic [1:0] host_trail;
  logic men_q;
  logic wen_q;
  logic ren_q;
  logic [8:0] addr_q;
  logic [31:0] din_q;

  assign pass_read = chirp_valid & ~pipe_clear;
  assign pass_write = trail[3] & ~pipe_clear;
  assign host_drop = host_req & ~host_busy & ~host_ack & bist_hold;
  assign host_issue = host_req & ~host_busy & ~host_ack & ~bist_hold & ~pass_read & ~pass_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      men_q <= pass_read | pass_write | host_issue;
      wen_q <= pass_write | (host_issue & host_we);
      ren_q <= pass_read | (host_issue & ~host_we);
    end
  end

  // Keep the word and bits of a write out of the reset. A cleared address or mask that
  // reached the macro ahead of the cleared enables would move a write in flight.
  always_ff @(posedge clk) begin
    if (pass_read || pass_write) begin
      addr_q <= symbol;
      din_q <= total;
    end else begin
      addr_q <= host_addr;
      din_q <= host_wdata;
    end
  end

  sram_512x32 u_comb_sram (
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
      host_trail <= '0;
      host_busy <= 1'b0;
      host_ack <= 1'b0;
    end else begin
      host_trail <= {host_trail[0], host_issue};
      host_ack <= host_drop | host_trail[1];
      if (host_issue) begin
        host_busy <= 1'b1;
      end else if (host_trail[1]) begin
        host_busy <= 1'b0;
      end
    end
  end

  // take the read data off the macro
  logic host_rdata_clk;

  clk_gate u_host_rdata_gate (
    .clk       (clk),
    .enable    (host_drop | host_trail[1]),
    .scan_en   (scan_en),
    .gated_clk (host_rdata_clk)
  );

  always_ff @(posedge host_rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_rdata <= '0;
    end else begin
      host_rdata <= host_drop ? 32'd0 : mem_dout;
    end
  end

  logic [16:0] queue [16];
  logic [3:0] write_ptr;
  logic [3:0] read_ptr;
  logic [4:0] count;
  logic pop;
  logic push_taken;

  assign pop = soft_pop & (count != 5'd0);
  assign push_taken = push & ((count != 5'd16) | pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      soft_overflow_pulse <= 1'b0;
    end else if (pipe_clear) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      soft_overflow_pulse <= 1'b0;
    end else begin
      soft_overflow_pulse <= push & ~push_taken;
      if (push_taken) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 4'd1;
      end
      count <= count + 5'(push_taken) - 5'(pop);
    end
  end

  // The queue words are not cleared by pipe_clear, so their gate opens only on a push.
  logic queue_clk;

  clk_gate u_queue_gate (
    .clk       (clk),
    .enable    (push_taken),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        queue[i] <= '0;
      end
    end else begin
      queue[write_ptr] <= {push_symbol, push_value};
    end
  end

  assign soft_valid = count != 5'd0;
  assign soft_level = count;
  assign soft_value = queue[read_ptr][7:0];
  assign soft_symbol = queue[read_ptr][16:8];

  // report the stage busy and idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_busy <= 1'b0;
      comb_idle <= 1'b1;
    end else begin
      comb_busy <= chirp_valid | (|trail[3:0]);
      comb_idle <= ~(chirp_valid | (|trail) | push | host_busy | host_issue | men_q);
    end
  end

endmodule
