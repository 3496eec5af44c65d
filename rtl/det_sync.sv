// Preamble search and sync

module det_sync #(
  parameter int NUM_LANES = plcrx_part_pkg::NUM_LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic pipe_clear,
  input  logic rx_en,
  input  logic bist_hold,

  // configuration
  input  logic [3:0] pre_age,
  input  logic [3:0] pre_min,
  input  logic [3:0] sync_chirps,
  input  logic [31:0] lock_th,

  // from the detector
  input  logic energy_valid,
  input  logic [31:0] energy_up,
  input  logic [31:0] energy_down,

  // to and from the combiner
  output logic chirp_valid,
  input  logic pkt_done,

  // status
  output logic locked,
  output logic synced,
  output logic lock_pulse,
  output logic [8:0] peak_offset,
  output logic [31:0] peak_energy,
  output logic sync_busy,
  output logic sync_idle,

  // host access to the preamble macro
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

  localparam int CHIRP = 32 * NUM_LANES;

  typedef enum logic [1:0] {
    SEARCH,
    LOCKED,
    DATA
  } state_t;

  // The search state restarts whenever reception is off.
  logic clear;
  assign clear = pipe_clear | ~rx_en;

  // step through one pass: read, age, add, decide, write back
  logic [5:0] trail;
  logic [31:0] up;
  logic [31:0] down;
  logic [31:0] old_value;
  logic [31:0] aged;
  logic [32:0] sum;
  logic [31:0] new_value;
  logic [8:0] offset;
  logic [8:0] fresh_count;
  logic [31:0] mem_dout;

  assign sum = {1'b0, aged} + {1'b0, up};

  // gate each stage of the sum by its step
  logic up_down_clk;
  logic old_value_clk;
  logic aged_clk;
  logic new_value_clk;

  clk_gate u_up_down_gate (
    .clk       (clk),
    .enable    (clear | energy_valid),
    .scan_en   (scan_en),
    .gated_clk (up_down_clk)
  );

  clk_gate u_old_value_gate (
    .clk       (clk),
    .enable    (clear | trail[1]),
    .scan_en   (scan_en),
    .gated_clk (old_value_clk)
  );

  clk_gate u_aged_gate (
    .clk       (clk),
    .enable    (clear | trail[2]),
    .scan_en   (scan_en),
    .gated_clk (aged_clk)
  );

  clk_gate u_new_value_gate (
    .clk       (clk),
    .enable    (clear | trail[3]),
    .scan_en   (scan_en),
    .gated_clk (new_value_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trail <= '0;
    end else if (clear) begin
      trail <= '0;
    end else begin
      trail <= {trail[4:0], energy_valid};
    end
  end

  always_ff @(posedge up_down_clk or negedge rst_n) begin
    if (!rst_n) begin
      up <= '0;
      down <= '0;
    end else if (clear) begin
      up <= '0;
      down <= '0;
    end else begin
      up <= energy_up;
      down <= energy_down;
    end
  end

  always_ff @(posedge old_value_clk or negedge rst_n) begin
    if (!rst_n) begin
      old_value <= '0;
    end else if (clear) begin
      old_value <= '0;
    end else begin
      old_value <= (32'(fresh_count) < CHIRP) ? 32'd0 : mem_dout;
    end
  end

  always_ff @(posedge aged_clk or negedge rst_n) begin
    if (!rst_n) begin
      aged <= '0;
    end else if (clear) begin
      aged <= '0;
    end else begin
      aged <= old_value - (old_value >> pre_age);
    end
  end

  always_ff @(posedge new_value_clk or negedge rst_n) begin
    if (!rst_n) begin
      new_value <= '0;
    end else if (clear) begin
      new_value <= '0;
    end else begin
      new_value <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];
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

  assign pass_read = energy_valid & ~clear;
  assign pass_write = trail[4] & ~clear;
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
      addr_q <= offset;
      din_q <= new_value;
    end else begin
      addr_q <= host_addr;
      din_q <= host_wdata;
    end
  end

  sram_512x32 u_pre_sram (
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

  state_t state;
  logic [3:0] period;
  logic [3:0] period_next;
  logic [31:0] max_value;
  logic [31:0] max_next;
  logic [8:0] max_offset;
  logic [8:0] max_offset_next;
  logic [4:0] down_count;
  logic [4:0] down_target;
  logic [4:0] lock_count;
  logic decide;
  logic period_end;
  logic chirp_down;
  logic at_peak;
  logic restart;
  logic lock_found;

  assign decide = trail[4];
  assign period_end = 32'(offset) == CHIRP - 1;
  assign period_next = (period == 4'd15) ? period : period + 4'd1;
  assign max_next = (new_value > max_value) ? new_value : max_value;
  assign max_offset_next = (new_value > max_value) ? offset : max_offset;
  assign chirp_down = down > up;
  assign at_peak = offset == peak_offset;
  assign down_target = (sync_chirps == 4'd0) ? 5'd1 : {1'b0, sync_chirps};
  assign restart = pkt_done | (decide & (state == LOCKED) & at_peak & ~(chirp_down & (down_count + 5'd1 >= down_target)) & (lock_count == 5'd15));

  assign lock_found = (period_next >= pre_min) & (max_next > lock_th);

  // gate the search state by its decisions
  logic search_clk;
  logic peak_clk;

  clk_gate u_search_gate (
    .clk       (clk),
    .enable    (clear | decide | pkt_done),
    .scan_en   (scan_en),
    .gated_clk (search_clk)
  );

  clk_gate u_peak_gate (
    .clk       (clk),
    .enable    (decide),
    .scan_en   (scan_en),
    .gated_clk (peak_clk)
  );

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEARCH;
      offset <= '0;
      fresh_count <= '0;
      period <= '0;
      max_value <= '0;
      max_offset <= '0;
      down_count <= '0;
      lock_count <= '0;
      locked <= 1'b0;
      synced <= 1'b0;
    end else if (clear) begin
      state <= SEARCH;
      offset <= '0;
      fresh_count <= '0;
      period <= '0;
      max_value <= '0;
      max_offset <= '0;
      down_count <= '0;
      lock_count <= '0;
      locked <= 1'b0;
      synced <= 1'b0;
    end else begin
      if (decide) begin
        offset <= period_end ? 9'd0 : offset + 9'd1;
        if (32'(fresh_count) < CHIRP) begin
          fresh_count <= fresh_count + 9'd1;
        end
      end

      if (restart) begin
        state <= SEARCH;
        locked <= 1'b0;
        synced <= 1'b0;
        fresh_count <= '0;
        period <= '0;
        max_value <= '0;
      end else if (decide) begin
        case (state)
          SEARCH: begin
            if (period_end) begin
              period <= period_next;
              max_value <= '0;
              if (lock_found) begin
                state <= LOCKED;
                locked <= 1'b1;
                down_count <= '0;
                lock_count <= '0;
              end
            end else begin
              max_value <= max_next;
            end
            max_offset <= max_offset_next;
          end
          LOCKED: begin
            if (at_peak) begin
              lock_count <= lock_count + 5'd1;
              if (!chirp_down) begin
                down_count <= '0;
              end else if (down_count + 5'd1 >= down_target) begin
                state <= DATA;
                synced <= 1'b1;
              end else begin
                down_count <= down_count + 5'd1;
              end
            end
          end
          default: ;
        endcase
      end
    end
  end

  // pulse on a lock and on each chirp of the data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_pulse <= 1'b0;
      chirp_valid <= 1'b0;
    end else begin
      lock_pulse <= ~clear & ~restart & decide & (state == SEARCH) & period_end & lock_found;
      chirp_valid <= ~clear & ~restart & decide & (state != SEARCH) & (state != LOCKED) & at_peak;
    end
  end

  // keep the offset and energy of the last lock
  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_offset <= '0;
      peak_energy <= '0;
    end else if (!clear && state == SEARCH && period_end && lock_found && !pkt_done) begin
      peak_offset <= max_offset_next;
      peak_energy <= max_next;
    end
  end

  // report the stage busy and idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_busy <= 1'b0;
      sync_idle <= 1'b1;
    end else begin
      sync_busy <= energy_valid | (|trail[4:0]);
      sync_idle <= ~(energy_valid | (|trail) | chirp_valid | host_busy | host_issue | men_q);
    end
  end

endmodule
