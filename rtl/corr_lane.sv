// Correlator lane

module corr_lane (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic pipe_clear,

  // macro command from the sequencer
  input  logic men,
  input  logic wen,
  input  logic ren,
  input  logic [5:0] addr,
  input  logic wr_sample,
  input  logic [31:0] wdata,
  input  logic host_rd,

  // datapath steps from the sequencer
  input  logic load_oldest,
  input  logic load_tap,
  input  logic load_sample,
  input  logic mul_en,
  input  logic mac_en,
  input  logic mac_first,
  input  logic close_en,
  input  logic close_seg,

  // sample chain
  input  logic [12:0] chain_in,
  output logic [12:0] chain_out,

  // host read data, zero unless this lane served a read
  output logic [31:0] rdata,

  // result bus to the detector
  input  logic [2:0] result_sel,
  output logic [21:0] result,

  // macro BIST port
  input  logic bist_en,
  input  logic bist_men,
  input  logic bist_wen,
  input  logic bist_ren,
  input  logic [5:0] bist_addr,
  input  logic bist_data,
  input  logic bist_check,
  input  logic bist_expect,
  output logic bist_error
);

  // register the macro command next to the macro
  logic men_q;
  logic wen_q;
  logic ren_q;
  logic [5:0] addr_q;
  logic [31:0] din_q;
  logic wr_sample_q;
  // The upper half of the word is used by the BIST only.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] mem_dout;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] mem_din;
  logic [63:0] mem_bm;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      men_q <= men;
      wen_q <= wen;
      ren_q <= ren;
    end
  end

  // Keep the word and bits of a write out of the reset. A cleared address or mask that
  // reached the macro ahead of the cleared enables would move a write in flight.
  always_ff @(posedge clk) begin
    addr_q <= addr;
    din_q <= wr_sample ? {19'd0, chain_in} : wdata;
    wr_sample_q <= wr_sample;
  end

  // Sample writes touch only the sample and flag bits, host writes bits 31:0.
  assign mem_din = {32'd0, din_q};
  assign mem_bm = {32'd0, {19{~wr_sample_q}}, 13'h1FFF};

  sram_64x64 u_sram (
    .clk         (clk),
    .rst_n       (rst_n),
    .men         (men_q),
    .wen         (wen_q),
    .ren         (ren_q),
    .addr        (addr_q),
    .din         (mem_din),
    .bm          (mem_bm),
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

  // capture host read data two cycles after the command
  logic host_rd_q;
  logic host_rd_qq;
  logic host_rd_last;
  logic rdata_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_rd_q <= 1'b0;
      host_rd_qq <= 1'b0;
      host_rd_last <= 1'b0;
    end else begin
      host_rd_q <= men & host_rd;
      host_rd_qq <= host_rd_q;
      host_rd_last <= host_rd_qq;
    end
  end

  // The read data is cleared in the cycle after it was driven, so its gate stays open then too.
  clk_gate u_rdata_gate (
    .clk       (clk),
    .enable    (host_rd_qq | host_rd_last),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= host_rd_qq ? mem_dout[31:0] : 32'd0;
    end
  end

  // register the datapath steps next to the MACs
  logic load_oldest_q;
  logic load_tap_q;
  logic load_sample_q;
  logic mul_en_q;
  logic mac_en_q;
  logic mac_first_q;
  logic close_en_q;
  logic close_seg_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_oldest_q <= 1'b0;
      load_tap_q <= 1'b0;
      load_sample_q <= 1'b0;
      mul_en_q <= 1'b0;
      mac_en_q <= 1'b0;
      mac_first_q <= 1'b0;
      close_en_q <= 1'b0;
      close_seg_q <= 1'b0;
    end else begin
      load_oldest_q <= load_oldest;
      load_tap_q <= load_tap;
      load_sample_q <= load_sample;
      mul_en_q <= mul_en;
      mac_en_q <= mac_en;
      mac_first_q <= mac_first;
      close_en_q <= close_en;
      close_seg_q <= close_seg;
    end
  end

  // gate the clock of each bank by its step
  logic oldest_clk;
  logic tap_clk;
  logic sample_clk;
  logic product_clk;
  logic acc_clk;
  logic segment_low_clk;
  logic segment_high_clk;

  clk_gate u_oldest_gate (
    .clk       (clk),
    .enable    (load_oldest_q | pipe_clear),
    .scan_en   (scan_en),
    .gated_clk (oldest_clk)
  );

  clk_gate u_tap_gate (
    .clk       (clk),
    .enable    (load_tap_q | pipe_clear),
    .scan_en   (scan_en),
    .gated_clk (tap_clk)
  );

  clk_gate u_sample_gate (
    .clk       (clk),
    .enable    (load_sample_q | pipe_clear),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  clk_gate u_product_gate (
    .clk       (clk),
    .enable    (mul_en_q | pipe_clear),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  clk_gate u_acc_gate (
    .clk       (clk),
    .enable    (mac_en_q | pipe_clear),
    .scan_en   (scan_en),
    .gated_clk (acc_clk)
  );

  clk_gate u_segment_low_gate (
    .clk       (clk),
    .enable    ((close_en_q & ~close_seg_q) | pipe_clear),
    .scan_en   (scan_en),
    .gated_clk (segment_low_clk)
  );

  clk_gate u_segment_high_gate (
    .clk       (clk),
    .enable    ((close_en_q & close_seg_q) | pipe_clear),
    .scan_en   (scan_en),
    .gated_clk (segment_high_clk)
  );

  // register the oldest sample, taps and sample off the macro
  logic signed [5:0] tap_up_i;
  logic signed [5:0] tap_up_q;
  logic signed [5:0] tap_down_i;
  logic signed [5:0] tap_down_q;
  logic signed [11:0] sample;

  always_ff @(posedge oldest_clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_out <= '0;
    end else if (pipe_clear) begin
      chain_out <= '0;
    end else begin
      chain_out <= mem_dout[12:0];
    end
  end

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_up_i <= '0;
      tap_up_q <= '0;
      tap_down_i <= '0;
      tap_down_q <= '0;
    end else if (pipe_clear) begin
      tap_up_i <= '0;
      tap_up_q <= '0;
      tap_down_i <= '0;
      tap_down_q <= '0;
    end else begin
      tap_up_i <= mem_dout[5:0];
      tap_up_q <= mem_dout[13:8];
      tap_down_i <= mem_dout[21:16];
      tap_down_q <= mem_dout[29:24];
    end
  end

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
    end else if (pipe_clear) begin
      sample <= '0;
    end else begin
      sample <= mem_dout[11:0];
    end
  end

  // multiply into 18-bit products
  logic signed [17:0] product [4];

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        product[i] <= '0;
      end
    end else if (pipe_clear) begin
      for (int i = 0; i < 4; i++) begin
        product[i] <= '0;
      end
    end else begin
      product[0] <= tap_up_i * sample;
      product[1] <= tap_up_q * sample;
      product[2] <= tap_down_i * sample;
      product[3] <= tap_down_q * sample;
    end
  end

  // accumulate 16 products of a segment
  logic signed [21:0] acc [4];

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        acc[i] <= '0;
      end
    end else if (pipe_clear) begin
      for (int i = 0; i < 4; i++) begin
        acc[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        acc[i] <= (mac_first_q ? 22'sd0 : acc[i]) + 22'(product[i]);
      end
    end
  end

  // hold each segment until it closes again in the next pass
  logic signed [21:0] segment [8];

  always_ff @(posedge segment_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        segment[i] <= '0;
      end
    end else if (pipe_clear) begin
      for (int i = 0; i < 4; i++) begin
        segment[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        segment[i] <= acc[i];
      end
    end
  end

  always_ff @(posedge segment_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 4; i < 8; i++) begin
        segment[i] <= '0;
      end
    end else if (pipe_clear) begin
      for (int i = 4; i < 8; i++) begin
        segment[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        segment[i + 4] <= acc[i];
      end
    end
  end

  // drive one result per cycle to the detector
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result <= segment[result_sel];
    end
  end

endmodule
