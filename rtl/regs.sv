// Control and status registers

module regs
  import plcrx_pkg::*;
#(
  parameter int NUM_LANES = plcrx_part_pkg::NUM_LANES,
  parameter int NUM_MACROS = NUM_LANES + 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // bridge access
  input  logic                  reg_request,
  input  logic                  reg_write,
  input  logic [4:0]            reg_address,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,

  // configuration
  output logic                  rx_en,
  output logic                  blank_en,
  output logic                  afe_en,
  output logic [3:0]            dc_shift,
  output logic [3:0]            factor,
  output logic [3:0]            env_shift,
  output logic [7:0]            holdoff,
  output logic [11:0]           floor_level,
  output logic [7:0]            node,
  output logic [5:0]            energy_shift,
  output logic [4:0]            soft_shift,
  output logic [3:0]            pre_age,
  output logic [3:0]            pre_min,
  output logic [3:0]            sync_chirps,
  output logic [8:0]            symbols_m1,
  output logic [3:0]            repeats,
  output logic [2:0]            blank_weight,
  output logic [31:0]           lock_th,

  // soft resets
  output logic                  pipe_clear,
  output logic                  adc_reset,

  // gain handshake
  output logic [3:0]            gain_word,
  output logic                  gain_request,
  input  logic                  gain_acknowledge,

  // receiver status
  input  logic                  overrun,
  input  logic                  pass_start,
  input  logic                  locked,
  input  logic                  synced,
  input  logic                  lock_pulse,
  input  logic                  pkt_done_pulse,
  input  logic [8:0]            peak_offset,
  input  logic [15:0]           peak_energy_high,
  input  logic                  corr_busy,
  input  logic                  det_busy,
  input  logic                  sync_busy,
  input  logic                  comb_busy,

  // soft queue
  output logic                  soft_pop,
  input  logic                  soft_valid,
  input  logic [7:0]            soft_value,
  input  logic [8:0]            soft_symbol,
  input  logic [4:0]            soft_level,
  input  logic                  soft_overflow_pulse,

  // zero cross
  input  logic                  zc_in,

  // memory test
  input  logic                  bist_mode,
  input  logic                  bist_done,
  input  logic                  bist_fail,
  input  logic                  bist_running,
  input  logic [NUM_MACROS-1:0] bist_fail_bits,
  input  logic                  bist_soft_reset,

  // status pads
  output logic                  sts_irq,
  output logic                  sts_lock
);

  logic        write_strobe;
  logic        read_strobe;
  logic        config_write;
  logic        config_clk;
  logic        config_clock_enable;
  logic [3:0]  gain_value;
  logic [7:0]  irq_en;
  logic        gain_pending;
  logic        gain_acknowledge_sync;
  logic [1:0]  clear_count;
  logic [7:0]  adc_reset_count;
  logic        pkt_done_sticky;
  logic        soft_overflow_sticky;
  logic        overrun_sticky;
  logic [7:0]  status_flags;
  logic [12:0] status_word;
  logic [3:0]  busy;
  logic [7:0]  busy_count [4];
  logic [7:0]  sample_cycles;
  logic [7:0]  longest_count;
  logic [15:0] lost_count;
  logic        zc_sync;
  logic        zc_previous;
  logic        zc_seen;
  logic [15:0] zc_count;
  logic [15:0] zc_count_next;
  logic        next_pass_odd;
  logic [15:0] zc_odd_pass;
  logic [15:0] zc_at_lock;
  logic [31:0] read_value;

  assign write_strobe = reg_request && reg_write;
  assign read_strobe = reg_request && !reg_write;

  // configuration bank
  always_comb begin
    case (reg_address)
      ADDR_CTRL, ADDR_GAIN, ADDR_DC, ADDR_BLANK, ADDR_NODE,
      ADDR_SCALE, ADDR_FRAME, ADDR_LOCK_TH, ADDR_IRQ_EN: config_write = write_strobe;
      default: config_write = 1'b0;
    endcase
  end

  // The configuration bank changes only on host writes, so its clock is gated by the write.
  // The gate also opens during reset, so that the reset is seen even where rst_n never had an edge.
  assign config_clock_enable = config_write || !rst_n;

  clk_gate u_config_gate (
    .clk       (clk),
    .enable    (config_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_en <= 1'b0;
      blank_en <= 1'b0;
      afe_en <= 1'b0;
      gain_value <= '0;
      dc_shift <= DC_SHIFT_RESET;
      factor <= BLANK_RESET[3:0];
      env_shift <= BLANK_RESET[7:4];
      holdoff <= BLANK_RESET[15:8];
      floor_level <= BLANK_RESET[27:16];
      node <= '0;
      energy_shift <= SCALE_RESET[5:0];
      soft_shift <= SCALE_RESET[12:8];
      pre_age <= SCALE_RESET[19:16];
      pre_min <= FRAME_RESET[3:0];
      sync_chirps <= FRAME_RESET[7:4];
      symbols_m1 <= FRAME_RESET[16:8];
      repeats <= FRAME_RESET[23:20];
      blank_weight <= FRAME_RESET[26:24];
      lock_th <= LOCK_TH_RESET;
      irq_en <= '0;
    end else if (config_write) begin
      case (reg_address)
        ADDR_CTRL: begin
          rx_en <= reg_wdata[0];
          blank_en <= reg_wdata[1];
          afe_en <= reg_wdata[2];
        end
        ADDR_GAIN: begin
          gain_value <= reg_wdata[3:0];
        end
        ADDR_DC: begin
          dc_shift <= reg_wdata[3:0];
        end
        ADDR_BLANK: begin
          factor <= reg_wdata[3:0];
          env_shift <= reg_wdata[7:4];
          holdoff <= reg_wdata[15:8];
          floor_level <= reg_wdata[27:16];
        end
        ADDR_NODE: begin
          node <= reg_wdata[7:0];
        end
        ADDR_SCALE: begin
          energy_shift <= reg_wdata[5:0];
          soft_shift <= reg_wdata[12:8];
          pre_age <= reg_wdata[19:16];
        end
        ADDR_FRAME: begin
          pre_min <= reg_wdata[3:0];
          sync_chirps <= reg_wdata[7:4];
          symbols_m1 <= reg_wdata[16:8];
          repeats <= reg_wdata[23:20];
          blank_weight <= reg_wdata[26:24];
        end
        ADDR_LOCK_TH: begin
          lock_th <= reg_wdata;
        end
        ADDR_IRQ_EN: begin
          irq_en <= reg_wdata[7:0] & IRQ_EN_MASK;
        end
        default: begin
        end
      endcase
    end
  end

  // core soft reset, 4 cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_clear <= 1'b0;
      clear_count <= '0;
    end else if ((write_strobe && reg_address == ADDR_SRESET && reg_wdata[0]) || bist_soft_reset) begin
      pipe_clear <= 1'b1;
      clear_count <= 2'(PIPE_CLEAR_CYCLES - 1);
    end else if (clear_count != 2'd0) begin
      clear_count <= clear_count - 2'd1;
    end else begin
      pipe_clear <= 1'b0;
    end
  end

  // ADC soft reset, 256 cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_reset <= 1'b0;
      adc_reset_count <= '0;
    end else if (write_strobe && reg_address == ADDR_SRESET && reg_wdata[1]) begin
      adc_reset <= 1'b1;
      adc_reset_count <= 8'(ADC_RESET_CYCLES - 1);
    end else if (adc_reset_count != 8'd0) begin
      adc_reset_count <= adc_reset_count - 8'd1;
    end else begin
      adc_reset <= 1'b0;
    end
  end

  // send the gain to the ADC domain
  sync_2ff u_sync_gain (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (gain_acknowledge),
    .q     (gain_acknowledge_sync)
  );

  // A write during a transfer stays pending and is sent after the acknowledge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_pending <= 1'b0;
      gain_request <= 1'b0;
      gain_word <= '0;
    end else if (write_strobe && reg_address == ADDR_GAIN) begin
      gain_pending <= 1'b1;
    end else if (gain_pending && gain_request == gain_acknowledge_sync) begin
      gain_pending <= 1'b0;
      gain_request <= ~gain_request;
      gain_word <= gain_value;
    end
  end

  // sticky status bits, set wins over clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_done_sticky <= 1'b0;
      soft_overflow_sticky <= 1'b0;
      overrun_sticky <= 1'b0;
    end else begin
      pkt_done_sticky <= pkt_done_pulse || (pkt_done_sticky && !(write_strobe && reg_address == ADDR_STATUS && reg_wdata[2]));
      soft_overflow_sticky <= soft_overflow_pulse || (soft_overflow_sticky && !(write_strobe && reg_address == ADDR_STATUS && reg_wdata[4]));
      overrun_sticky <= overrun || (overrun_sticky && !(write_strobe && reg_address == ADDR_STATUS && reg_wdata[5]));
    end
  end

  assign status_flags = {bist_fail, bist_done, overrun_sticky, soft_overflow_sticky, soft_valid, pkt_done_sticky, synced, locked};
  assign status_word = {soft_level, status_flags};

  // status pads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_irq <= 1'b0;
      sts_lock <= 1'b0;
    end else if (bist_mode) begin
      sts_irq <= bist_done;
      sts_lock <= bist_fail;
    end else begin
      sts_irq <= |(status_flags & irq_en);
      sts_lock <= locked;
    end
  end

  // longest busy run of any stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= {comb_busy, sync_busy, det_busy, corr_busy};
    end
  end

  for (genvar stage = 0; stage < 4; stage++) begin : gen_busy
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy_count[stage] <= '0;
      end else if (!busy[stage]) begin
        busy_count[stage] <= '0;
      end else if (busy_count[stage] != 8'hFF) begin
        busy_count[stage] <= busy_count[stage] + 8'd1;
      end
    end
  end

  always_comb begin
    longest_count = sample_cycles;
    for (int stage = 0; stage < 4; stage++) begin
      if (busy_count[stage] > longest_count) begin
        longest_count = busy_count[stage];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_cycles <= '0;
    end else if (write_strobe && reg_address == ADDR_SAMPLE_CYCLES) begin
      sample_cycles <= '0;
    end else begin
      sample_cycles <= longest_count;
    end
  end

  // lost samples, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_count <= '0;
    end else if (write_strobe && reg_address == ADDR_LOST) begin
      lost_count <= {15'd0, overrun};
    end else if (overrun && lost_count != 16'hFFFF) begin
      lost_count <= lost_count + 16'd1;
    end
  end

  // zero-cross counter
  sync_2ff u_sync_zc (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (zc_in),
    .q     (zc_sync)
  );

  // count of the next pass
  always_comb begin
    if (zc_seen) begin
      zc_count_next = '0;
    end else if (zc_count != 16'hFFFF) begin
      zc_count_next = zc_count + 16'd1;
    end else begin
      zc_count_next = zc_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zc_previous <= 1'b0;
      zc_seen <= 1'b0;
      zc_count <= '0;
    end else begin
      zc_previous <= zc_sync;
      if (pass_start && rx_en) begin
        zc_seen <= 1'b0;
        zc_count <= zc_count_next;
      end
      if (zc_sync && !zc_previous) begin
        zc_seen <= 1'b1;
      end
    end
  end

  // A lock is decided only in a pass with o = L - 1, which is odd because L is even, and the
  // decision arrives after the next pass has been counted. Keep the count of the last odd
  // pass so that ZC gets the lock pass's own count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_pass_odd <= 1'b0;
      zc_odd_pass <= '0;
      zc_at_lock <= '0;
    end else begin
      if (pipe_clear || !rx_en) begin
        next_pass_odd <= 1'b0;
      end else if (pass_start) begin
        next_pass_odd <= !next_pass_odd;
      end
      if (pass_start && rx_en && next_pass_odd) begin
        zc_odd_pass <= zc_count_next;
      end
      if (lock_pulse) begin
        zc_at_lock <= zc_odd_pass;
      end
    end
  end

  // read multiplexer
  always_comb begin
    read_value = '0;
    case (reg_address)
      ADDR_ID: read_value = {ID_TAG, 8'(NUM_LANES), REVISION};
      ADDR_CTRL: read_value = {29'd0, afe_en, blank_en, rx_en};
      ADDR_GAIN: read_value = {28'd0, gain_value};
      ADDR_DC: read_value = {28'd0, dc_shift};
      ADDR_BLANK: read_value = {4'd0, floor_level, holdoff, env_shift, factor};
      ADDR_NODE: read_value = {24'd0, node};
      ADDR_SCALE: read_value = {12'd0, pre_age, 3'd0, soft_shift, 2'd0, energy_shift};
      ADDR_FRAME: read_value = {5'd0, blank_weight, repeats, 3'd0, symbols_m1, sync_chirps, pre_min};
      ADDR_LOCK_TH: read_value = lock_th;
      ADDR_STATUS: read_value = {19'd0, status_word};
      ADDR_IRQ_EN: read_value = {24'd0, irq_en};
      ADDR_SOFT: read_value = soft_valid ? {7'd0, soft_symbol, 7'd0, 1'b1, soft_value} : 32'd0;
      ADDR_SAMPLE_CYCLES: read_value = {24'd0, sample_cycles};
      ADDR_LOST: read_value = {16'd0, lost_count};
      ADDR_BIST: read_value = {13'd0, bist_running, bist_fail, bist_done, 16'(bist_fail_bits)};
      ADDR_PEAK: read_value = {peak_energy_high, 7'd0, peak_offset};
      ADDR_ZC: read_value = {16'd0, zc_at_lock};
      ADDR_ZC_COUNT: read_value = {16'd0, zc_count};
      default: read_value = '0;
    endcase
  end

  // answer the bridge one cycle later, popping a soft value that was read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      soft_pop <= 1'b0;
    end else begin
      reg_ack <= reg_request;
      soft_pop <= read_strobe && reg_address == ADDR_SOFT && soft_valid;
      if (read_strobe) begin
        reg_rdata <= read_value;
      end
    end
  end

endmodule
