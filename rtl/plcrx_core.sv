// Receiver core

module plcrx_core #(
  parameter int NUM_LANES = plcrx_part_pkg::NUM_LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        bist_en,
  input  logic        adc_clk,
  input  logic [11:0] adc_data,
  output logic [3:0]  afe_gain,
  output logic        afe_en,
  input  logic        zc_in,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_enable,
  output logic        sts_irq,
  output logic        sts_lock
);

  localparam int NUM_MACROS = NUM_LANES + 3;

  // clocks and resets
  logic adc_clock;
  logic spi_clock;
  logic core_rst_n;
  logic adc_rst_n;

  // ADC domain
  logic [11:0] sample_word;
  logic        sample_flag;
  logic [3:0]  gain_word;
  logic        gain_request;
  logic        gain_acknowledge;

  // front end
  logic               cdc_start;
  logic               cdc_valid;
  logic signed [11:0] cdc_data;
  logic               overrun;
  logic               dc_valid;
  logic signed [11:0] dc_data;
  logic               sample_valid;
  logic signed [11:0] sample_data;
  logic               sample_blank;
  logic               rx_ready;

  // configuration
  logic        rx_en;
  logic        blank_en;
  logic [3:0]  dc_shift;
  logic [3:0]  factor;
  logic [3:0]  env_shift;
  logic [7:0]  holdoff;
  logic [11:0] floor_level;
  logic [7:0]  node;
  logic [5:0]  energy_shift;
  logic [4:0]  soft_shift;
  logic [3:0]  pre_age;
  logic [3:0]  pre_min;
  logic [3:0]  sync_chirps;
  logic [8:0]  symbols_m1;
  logic [3:0]  repeats;
  logic [2:0]  blank_weight;
  logic [31:0] lock_th;
  logic        pipe_clear;
  logic        adc_reset;

  // receiver status
  logic        pass_start;
  logic        locked;
  logic        synced;
  logic        lock_pulse;
  logic        pkt_done_pulse;
  logic [8:0]  peak_offset;
  // PEAK shows only the upper half of the lock energy.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] peak_energy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        corr_busy;
  logic        det_busy;
  logic        sync_busy;
  logic        comb_busy;
  logic        soft_pop;
  logic        soft_valid;
  logic [7:0]  soft_value;
  logic [8:0]  soft_symbol;
  logic [4:0]  soft_level;
  logic        soft_overflow_pulse;

  // correlator and detector
  logic [NUM_LANES-1:0]    lane_men;
  logic                    lane_wen;
  logic                    lane_ren;
  logic [5:0]              lane_addr;
  logic                    lane_wr_sample;
  logic [31:0]             lane_wdata;
  logic                    lane_host_rd;
  logic                    load_oldest;
  logic                    load_tap;
  logic                    load_sample;
  logic                    mul_en;
  logic                    mac_en;
  logic                    mac_first;
  logic                    close_en;
  logic                    close_seg;
  logic [12:0]             chain [NUM_LANES + 1];
  logic [NUM_LANES*32-1:0] lane_rdata;
  logic                    result_start;
  logic                    window_blanked;
  logic [2:0]              result_sel;
  logic [NUM_LANES*22-1:0] lane_result;
  logic                    energy_valid;
  logic [31:0]             energy_up;
  logic [31:0]             energy_down;
  logic                    energy_blanked;
  logic                    chirp_valid;

  // SPI
  logic        spi_request;
  logic        spi_request_write;
  logic [14:0] spi_request_address;
  logic [31:0] spi_request_wdata;
  logic        spi_acknowledge;
  logic [31:0] spi_read_data;
  logic        reg_request;
  logic        reg_write;
  logic [4:0]  reg_address;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        host_we;
  logic [31:0] host_wdata;
  logic        lane_host_req;
  logic [9:0]  lane_host_addr;
  logic        lane_host_ack;
  logic [31:0] lane_host_rdata;
  logic        mask_host_req;
  logic [7:0]  mask_host_addr;
  logic        mask_host_ack;
  logic [31:0] mask_host_rdata;
  logic        preamble_host_req;
  logic [8:0]  preamble_host_addr;
  logic        preamble_host_ack;
  logic [31:0] preamble_host_rdata;
  logic        combiner_host_req;
  logic [8:0]  combiner_host_addr;
  logic        combiner_host_ack;
  logic [31:0] combiner_host_rdata;

  // memory test
  logic                  bist_hold;
  logic                  bist_soft_reset;
  logic                  bist_mode;
  logic                  bist_done;
  logic                  bist_fail;
  logic                  bist_running;
  logic [NUM_MACROS-1:0] bist_fail_bits;
  logic                  bridge_idle;
  logic                  corr_idle;
  logic                  det_idle;
  logic                  sync_idle;
  logic                  comb_idle;
  logic                  lane_bist_en;
  logic                  lane_bist_men;
  logic                  lane_bist_wen;
  logic                  lane_bist_ren;
  logic [5:0]            lane_bist_addr;
  logic                  lane_bist_data;
  logic                  lane_bist_check;
  logic                  lane_bist_expect;
  logic [NUM_LANES-1:0]  lane_bist_error;
  logic                  mask_bist_en;
  logic                  mask_bist_men;
  logic                  mask_bist_wen;
  logic                  mask_bist_ren;
  logic [7:0]            mask_bist_addr;
  logic                  mask_bist_data;
  logic                  mask_bist_check;
  logic                  mask_bist_expect;
  logic                  mask_bist_error;
  logic                  preamble_bist_en;
  logic                  preamble_bist_men;
  logic                  preamble_bist_wen;
  logic                  preamble_bist_ren;
  logic [8:0]            preamble_bist_addr;
  logic                  preamble_bist_data;
  logic                  preamble_bist_check;
  logic                  preamble_bist_expect;
  logic                  preamble_bist_error;
  logic                  combiner_bist_en;
  logic                  combiner_bist_men;
  logic                  combiner_bist_wen;
  logic                  combiner_bist_ren;
  logic [8:0]            combiner_bist_addr;
  logic                  combiner_bist_data;
  logic                  combiner_bist_check;
  logic                  combiner_bist_expect;
  logic                  combiner_bist_error;

  // test clock muxes
  clk_mux u_clk_mux_adc (
    .clk_func (adc_clk),
    .clk_test (clk),
    .select   (test_mode),
    .clk_out  (adc_clock)
  );

  clk_mux u_clk_mux_spi (
    .clk_func (spi_sck),
    .clk_test (clk),
    .select   (test_mode),
    .clk_out  (spi_clock)
  );

  // reset release per domain
  rst_sync u_rst_sync_clk (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // Assert the ADC domain's reset from the clk domain's, which falls on the first clk edge
  // of a reset. adc_clk may not rise during a short rst_n, and a rst_n that is low from
  // power-up has no falling edge, so a four-state simulation would otherwise leave the
  // domain unknown.
  rst_sync u_rst_sync_adc (
    .clk       (adc_clock),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (adc_rst_n)
  );

  // ADC capture
  adc_if u_adc_if (
    .adc_clk          (adc_clock),
    .rst_n            (adc_rst_n),
    .adc_data         (adc_data),
    .adc_reset        (adc_reset),
    .gain_word        (gain_word),
    .gain_request     (gain_request),
    .sample_word      (sample_word),
    .sample_flag      (sample_flag),
    .afe_gain         (afe_gain),
    .gain_acknowledge (gain_acknowledge)
  );

  // front end
  fe_cdc u_fe_cdc (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .pipe_clear   (pipe_clear),
    .rx_en        (rx_en),
    .bist_hold    (bist_hold),
    .rx_ready     (rx_ready),
    .pass_busy    (corr_busy),
    .sample_word  (sample_word),
    .sample_flag  (sample_flag),
    .sample_start (cdc_start),
    .sample_valid (cdc_valid),
    .sample_data  (cdc_data),
    .overrun      (overrun)
  );

  fe_dc u_fe_dc (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .pipe_clear (pipe_clear),
    .dc_shift   (dc_shift),
    .in_valid   (cdc_valid),
    .in_data    (cdc_data),
    .out_valid  (dc_valid),
    .out_data   (dc_data)
  );

  fe_blank u_fe_blank (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .pipe_clear   (pipe_clear),
    .sample_start (cdc_start),
    .blank_en     (blank_en),
    .factor       (factor),
    .env_shift    (env_shift),
    .holdoff      (holdoff),
    .floor_level  (floor_level),
    .in_valid     (dc_valid),
    .in_data      (dc_data),
    .out_valid    (sample_valid),
    .out_data     (sample_data),
    .out_blank    (sample_blank)
  );

  // lane sequencer and lanes
  corr_seq #(
    .NUM_LANES (NUM_LANES)
  ) u_corr_seq (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pipe_clear     (pipe_clear),
    .rx_en          (rx_en),
    .bist_hold      (bist_hold),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .sample_blank   (sample_blank),
    .rx_ready       (rx_ready),
    .lane_men       (lane_men),
    .lane_wen       (lane_wen),
    .lane_ren       (lane_ren),
    .lane_addr      (lane_addr),
    .lane_wr_sample (lane_wr_sample),
    .lane_wdata     (lane_wdata),
    .lane_host_rd   (lane_host_rd),
    .load_oldest    (load_oldest),
    .load_tap       (load_tap),
    .load_sample    (load_sample),
    .mul_en         (mul_en),
    .mac_en         (mac_en),
    .mac_first      (mac_first),
    .close_en       (close_en),
    .close_seg      (close_seg),
    .chain_first    (chain[0]),
    .last_blank     (chain[NUM_LANES][12]),
    .lane_rdata     (lane_rdata),
    .result_start   (result_start),
    .window_blanked (window_blanked),
    .pass_start     (pass_start),
    .corr_busy      (corr_busy),
    .corr_idle      (corr_idle),
    .host_req       (lane_host_req),
    .host_we        (host_we),
    .host_addr      (lane_host_addr),
    .host_wdata     (host_wdata),
    .host_ack       (lane_host_ack),
    .host_rdata     (lane_host_rdata)
  );

  // Lane l takes its samples from the oldest slot of lane l - 1.
  for (genvar l = 0; l < NUM_LANES; l++) begin : gen_lane
    corr_lane u_lane (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .pipe_clear  (pipe_clear),
      .men         (lane_men[l]),
      .wen         (lane_wen),
      .ren         (lane_ren),
      .addr        (lane_addr),
      .wr_sample   (lane_wr_sample),
      .wdata       (lane_wdata),
      .host_rd     (lane_host_rd),
      .load_oldest (load_oldest),
      .load_tap    (load_tap),
      .load_sample (load_sample),
      .mul_en      (mul_en),
      .mac_en      (mac_en),
      .mac_first   (mac_first),
      .close_en    (close_en),
      .close_seg   (close_seg),
      .chain_in    (chain[l]),
      .chain_out   (chain[l + 1]),
      .rdata       (lane_rdata[l*32 +: 32]),
      .result_sel  (result_sel),
      .result      (lane_result[l*22 +: 22]),
      .bist_en     (lane_bist_en),
      .bist_men    (lane_bist_men),
      .bist_wen    (lane_bist_wen),
      .bist_ren    (lane_bist_ren),
      .bist_addr   (lane_bist_addr),
      .bist_data   (lane_bist_data),
      .bist_check  (lane_bist_check),
      .bist_expect (lane_bist_expect),
      .bist_error  (lane_bist_error[l])
    );
  end

  // energy, mask, preamble search and combiner
  det_energy #(
    .NUM_LANES (NUM_LANES)
  ) u_det_energy (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst_n          (core_rst_n),
    .pipe_clear     (pipe_clear),
    .bist_hold      (bist_hold),
    .node           (node),
    .energy_shift   (energy_shift),
    .result_start   (result_start),
    .window_blanked (window_blanked),
    .result_sel     (result_sel),
    .lane_result    (lane_result),
    .energy_valid   (energy_valid),
    .energy_up      (energy_up),
    .energy_down    (energy_down),
    .energy_blanked (energy_blanked),
    .det_busy       (det_busy),
    .det_idle       (det_idle),
    .host_req       (mask_host_req),
    .host_we        (host_we),
    .host_addr      (mask_host_addr),
    .host_wdata     (host_wdata),
    .host_ack       (mask_host_ack),
    .host_rdata     (mask_host_rdata),
    .bist_en        (mask_bist_en),
    .bist_men       (mask_bist_men),
    .bist_wen       (mask_bist_wen),
    .bist_ren       (mask_bist_ren),
    .bist_addr      (mask_bist_addr),
    .bist_data      (mask_bist_data),
    .bist_check     (mask_bist_check),
    .bist_expect    (mask_bist_expect),
    .bist_error     (mask_bist_error)
  );

  det_sync #(
    .NUM_LANES (NUM_LANES)
  ) u_det_sync (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_n        (core_rst_n),
    .pipe_clear   (pipe_clear),
    .rx_en        (rx_en),
    .bist_hold    (bist_hold),
    .pre_age      (pre_age),
    .pre_min      (pre_min),
    .sync_chirps  (sync_chirps),
    .lock_th      (lock_th),
    .energy_valid (energy_valid),
    .energy_up    (energy_up),
    .energy_down  (energy_down),
    .chirp_valid  (chirp_valid),
    .pkt_done     (pkt_done_pulse),
    .locked       (locked),
    .synced       (synced),
    .lock_pulse   (lock_pulse),
    .peak_offset  (peak_offset),
    .peak_energy  (peak_energy),
    .sync_busy    (sync_busy),
    .sync_idle    (sync_idle),
    .host_req     (preamble_host_req),
    .host_we      (host_we),
    .host_addr    (preamble_host_addr),
    .host_wdata   (host_wdata),
    .host_ack     (preamble_host_ack),
    .host_rdata   (preamble_host_rdata),
    .bist_en      (preamble_bist_en),
    .bist_men     (preamble_bist_men),
    .bist_wen     (preamble_bist_wen),
    .bist_ren     (preamble_bist_ren),
    .bist_addr    (preamble_bist_addr),
    .bist_data    (preamble_bist_data),
    .bist_check   (preamble_bist_check),
    .bist_expect  (preamble_bist_expect),
    .bist_error   (preamble_bist_error)
  );

  comb u_comb (
    .clk                 (clk),
    .scan_en             (scan_en),
    .rst_n               (core_rst_n),
    .pipe_clear          (pipe_clear),
    .bist_hold           (bist_hold),
    .blank_weight        (blank_weight),
    .soft_shift          (soft_shift),
    .symbols_m1          (symbols_m1),
    .repeats             (repeats),
    .chirp_valid         (chirp_valid),
    .synced              (synced),
    .energy_up           (energy_up),
    .energy_down         (energy_down),
    .energy_blanked      (energy_blanked),
    .pkt_done_pulse      (pkt_done_pulse),
    .soft_pop            (soft_pop),
    .soft_valid          (soft_valid),
    .soft_value          (soft_value),
    .soft_symbol         (soft_symbol),
    .soft_level          (soft_level),
    .soft_overflow_pulse (soft_overflow_pulse),
    .comb_busy           (comb_busy),
    .comb_idle           (comb_idle),
    .host_req            (combiner_host_req),
    .host_we             (host_we),
    .host_addr           (combiner_host_addr),
    .host_wdata          (host_wdata),
    .host_ack            (combiner_host_ack),
    .host_rdata          (combiner_host_rdata),
    .bist_en             (combiner_bist_en),
    .bist_men            (combiner_bist_men),
    .bist_wen            (combiner_bist_wen),
    .bist_ren            (combiner_bist_ren),
    .bist_addr           (combiner_bist_addr),
    .bist_data           (combiner_bist_data),
    .bist_check          (combiner_bist_check),
    .bist_expect         (combiner_bist_expect),
    .bist_error          (combiner_bist_error)
  );

  // host interface
  spi_target u_spi_target (
    .spi_sck         (spi_clock),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .rst_n           (rst_n),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .spi_miso        (spi_miso),
    .spi_miso_enable (spi_miso_enable),
    .request         (spi_request),
    .request_write   (spi_request_write),
    .request_address (spi_request_address),
    .request_wdata   (spi_request_wdata),
    .acknowledge     (spi_acknowledge),
    .read_data       (spi_read_data)
  );

  spi_bridge #(
    .NUM_LANES (NUM_LANES)
  ) u_spi_bridge (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .bist_hold           (bist_hold),
    .bridge_idle         (bridge_idle),
    .request             (spi_request),
    .request_write       (spi_request_write),
    .request_address     (spi_request_address),
    .request_wdata       (spi_request_wdata),
    .acknowledge         (spi_acknowledge),
    .read_data           (spi_read_data),
    .reg_request         (reg_request),
    .reg_write           (reg_write),
    .reg_address         (reg_address),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .host_we             (host_we),
    .host_wdata          (host_wdata),
    .lane_host_req       (lane_host_req),
    .lane_host_addr      (lane_host_addr),
    .lane_host_ack       (lane_host_ack),
    .lane_host_rdata     (lane_host_rdata),
    .mask_host_req       (mask_host_req),
    .mask_host_addr      (mask_host_addr),
    .mask_host_ack       (mask_host_ack),
    .mask_host_rdata     (mask_host_rdata),
    .preamble_host_req   (preamble_host_req),
    .preamble_host_addr  (preamble_host_addr),
    .preamble_host_ack   (preamble_host_ack),
    .preamble_host_rdata (preamble_host_rdata),
    .combiner_host_req   (combiner_host_req),
    .combiner_host_addr  (combiner_host_addr),
    .combiner_host_ack   (combiner_host_ack),
    .combiner_host_rdata (combiner_host_rdata)
  );

  regs #(
    .NUM_LANES (NUM_LANES)
  ) u_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .reg_request         (reg_request),
    .reg_write           (reg_write),
    .reg_address         (reg_address),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .rx_en               (rx_en),
    .blank_en            (blank_en),
    .afe_en              (afe_en),
    .dc_shift            (dc_shift),
    .factor              (factor),
    .env_shift           (env_shift),
    .holdoff             (holdoff),
    .floor_level         (floor_level),
    .node                (node),
    .energy_shift        (energy_shift),
    .soft_shift          (soft_shift),
    .pre_age             (pre_age),
    .pre_min             (pre_min),
    .sync_chirps         (sync_chirps),
    .symbols_m1          (symbols_m1),
    .repeats             (repeats),
    .blank_weight        (blank_weight),
    .lock_th             (lock_th),
    .pipe_clear          (pipe_clear),
    .adc_reset           (adc_reset),
    .gain_word           (gain_word),
    .gain_request        (gain_request),
    .gain_acknowledge    (gain_acknowledge),
    .overrun             (overrun),
    .pass_start          (pass_start),
    .locked              (locked),
    .synced              (synced),
    .lock_pulse          (lock_pulse),
    .pkt_done_pulse      (pkt_done_pulse),
    .peak_offset         (peak_offset),
    .peak_energy_high    (peak_energy[31:16]),
    .corr_busy           (corr_busy),
    .det_busy            (det_busy),
    .sync_busy           (sync_busy),
    .comb_busy           (comb_busy),
    .soft_pop            (soft_pop),
    .soft_valid          (soft_valid),
    .soft_value          (soft_value),
    .soft_symbol         (soft_symbol),
    .soft_level          (soft_level),
    .soft_overflow_pulse (soft_overflow_pulse),
    .zc_in               (zc_in),
    .bist_mode           (bist_mode),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .bist_running        (bist_running),
    .bist_fail_bits      (bist_fail_bits),
    .bist_soft_reset     (bist_soft_reset),
    .sts_irq             (sts_irq),
    .sts_lock            (sts_lock)
  );

  // memory test
  mbist #(
    .NUM_LANES (NUM_LANES)
  ) u_mbist (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_mode            (test_mode),
    .bist_en              (bist_en),
    .corr_idle            (corr_idle),
    .det_idle             (det_idle),
    .sync_idle            (sync_idle),
    .comb_idle            (comb_idle),
    .bridge_idle          (bridge_idle),
    .bist_hold            (bist_hold),
    .bist_soft_reset      (bist_soft_reset),
    .bist_mode            (bist_mode),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail),
    .bist_running         (bist_running),
    .bist_fail_bits       (bist_fail_bits),
    .lane_bist_en         (lane_bist_en),
    .lane_bist_men        (lane_bist_men),
    .lane_bist_wen        (lane_bist_wen),
    .lane_bist_ren        (lane_bist_ren),
    .lane_bist_addr       (lane_bist_addr),
    .lane_bist_data       (lane_bist_data),
    .lane_bist_check      (lane_bist_check),
    .lane_bist_expect     (lane_bist_expect),
    .lane_bist_error      (lane_bist_error),
    .mask_bist_en         (mask_bist_en),
    .mask_bist_men        (mask_bist_men),
    .mask_bist_wen        (mask_bist_wen),
    .mask_bist_ren        (mask_bist_ren),
    .mask_bist_addr       (mask_bist_addr),
    .mask_bist_data       (mask_bist_data),
    .mask_bist_check      (mask_bist_check),
    .mask_bist_expect     (mask_bist_expect),
    .mask_bist_error      (mask_bist_error),
    .preamble_bist_en     (preamble_bist_en),
    .preamble_bist_men    (preamble_bist_men),
    .preamble_bist_wen    (preamble_bist_wen),
    .preamble_bist_ren    (preamble_bist_ren),
    .preamble_bist_addr   (preamble_bist_addr),
    .preamble_bist_data   (preamble_bist_data),
    .preamble_bist_check  (preamble_bist_check),
    .preamble_bist_expect (preamble_bist_expect),
    .preamble_bist_error  (preamble_bist_error),
    .combiner_bist_en     (combiner_bist_en),
    .combiner_bist_men    (combiner_bist_men),
    .combiner_bist_wen    (combiner_bist_wen),
    .combiner_bist_ren    (combiner_bist_ren),
    .combiner_bist_addr   (combiner_bist_addr),
    .combiner_bist_data   (combiner_bist_data),
    .combiner_bist_check  (combiner_bist_check),
    .combiner_bist_expect (combiner_bist_expect),
    .combiner_bist_error  (combiner_bist_error)
  );

endmodule
