// Equivalence harnesses for surviving mutants

// Preamble search with the BIST that drives its macro port. Host read data counts only when a
// read is acknowledged, since the bridge drops it for a write.
module det_sync_seen (
  input  logic        clk, rst_n, pipe_clear, rx_en, energy_valid, pkt_done, host_req, host_we,
  input  logic [3:0]  pre_age, pre_min, sync_chirps,
  input  logic [31:0] lock_th, energy_up, energy_down, host_wdata,
  input  logic [8:0]  host_addr,
  input  logic        test_mode, bist_en, corr_idle, det_idle, comb_idle, bridge_idle,
  input  logic [plcrx_part_pkg::NUM_LANES-1:0] lane_bist_error,
  input  logic        mask_bist_error, combiner_bist_error,
  output logic        chirp_valid, locked, synced, lock_pulse, sync_busy, sync_idle, host_ack,
  output logic [8:0]  peak_offset, max_offset_seen,
  output logic [plcrx_part_pkg::NUM_LANES+2:0] bist_fail_bits,
  output logic [31:0] peak_energy, host_read_data,
  output logic        bist_hold, bist_soft_reset, bist_done, bist_fail, bist_running
);

  logic [31:0] host_rdata;
  logic [8:0] preamble_bist_addr;
  logic preamble_bist_en, preamble_bist_men, preamble_bist_wen, preamble_bist_ren;
  logic preamble_bist_data, preamble_bist_check, preamble_bist_expect, preamble_bist_error;

  det_sync u_sync (
    .clk, .rst_n, .scan_en (1'b0), .pipe_clear, .rx_en, .bist_hold, .pre_age, .pre_min, .sync_chirps, .lock_th,
    .energy_valid, .energy_up, .energy_down, .chirp_valid, .pkt_done, .locked, .synced, .lock_pulse,
    .peak_offset, .peak_energy, .sync_busy, .sync_idle, .host_req, .host_we, .host_addr, .host_wdata,
    .host_ack, .host_rdata,
    .bist_en (preamble_bist_en), .bist_men (preamble_bist_men), .bist_wen (preamble_bist_wen),
    .bist_ren (preamble_bist_ren), .bist_addr (preamble_bist_addr), .bist_data (preamble_bist_data),
    .bist_check (preamble_bist_check), .bist_expect (preamble_bist_expect), .bist_error (preamble_bist_error)
  );

  // Only the preamble port of the BIST is connected.
  mbist u_mbist (
    .clk, .rst_n, .test_mode, .bist_en, .corr_idle, .det_idle, .sync_idle, .comb_idle, .bridge_idle,
    .bist_hold, .bist_soft_reset, .bist_mode (), .bist_done, .bist_fail, .bist_running, .bist_fail_bits,
    .lane_bist_en (), .lane_bist_men (), .lane_bist_wen (), .lane_bist_ren (), .lane_bist_addr (),
    .lane_bist_data (), .lane_bist_check (), .lane_bist_expect (), .lane_bist_error,
    .mask_bist_en (), .mask_bist_men (), .mask_bist_wen (), .mask_bist_ren (), .mask_bist_addr (),
    .mask_bist_data (), .mask_bist_check (), .mask_bist_expect (), .mask_bist_error,
    .preamble_bist_en, .preamble_bist_men, .preamble_bist_wen, .preamble_bist_ren, .preamble_bist_addr,
    .preamble_bist_data, .preamble_bist_check, .preamble_bist_expect, .preamble_bist_error,
    .combiner_bist_en (), .combiner_bist_men (), .combiner_bist_wen (), .combiner_bist_ren (),
    .combiner_bist_addr (), .combiner_bist_data (), .combiner_bist_check (), .combiner_bist_expect (),
    .combiner_bist_error
  );

  assign host_read_data = (host_ack && !host_we) ? host_rdata : 32'd0;

  mutant_host_rules u_rules (.clk, .rst_n, .host_req, .host_we, .host_ack);

  mutant_bist_rules u_bist_rules (
    .rst_n, .state (u_mbist.state), .macro_enable (u_mbist.macro_enable), .preamble_men (preamble_bist_men)
  );

  // Where the search holds a maximum, both designs must know its offset.
  assign max_offset_seen = (u_sync.state == 2'd0 && u_sync.max_value != 32'd0) ? u_sync.max_offset : 9'd0;

endmodule

// Memory BIST controller as its macros see it. A macro takes the data bit only on a BIST
// write, and a wrapper compares with the expected bit only when its check is high. The four
// macro ports are packed in the order lane, mask, preamble, combiner.
module mbist_seen (
  input  logic       clk, rst_n, test_mode, bist_en, corr_idle, det_idle, sync_idle, comb_idle, bridge_idle,
  input  logic [plcrx_part_pkg::NUM_LANES-1:0] lane_bist_error,
  input  logic       mask_bist_error, preamble_bist_error, combiner_bist_error,
  output logic       bist_hold, bist_soft_reset, bist_mode, bist_done, bist_fail, bist_running,
  output logic [plcrx_part_pkg::NUM_LANES+2:0] bist_fail_bits,
  output logic [3:0] macro_en, macro_men, macro_wen, macro_ren, macro_data, macro_check, macro_expect,
  output logic [5:0] lane_addr,
  output logic [7:0] mask_addr,
  output logic [8:0] preamble_addr, combiner_addr
);

  logic [3:0] data;
  logic [3:0] expect_value;

  mbist u_mbist (
    .clk, .rst_n, .test_mode, .bist_en, .corr_idle, .det_idle, .sync_idle, .comb_idle, .bridge_idle,
    .bist_hold, .bist_soft_reset, .bist_mode, .bist_done, .bist_fail, .bist_running, .bist_fail_bits,
    .lane_bist_en (macro_en[0]), .lane_bist_men (macro_men[0]), .lane_bist_wen (macro_wen[0]),
    .lane_bist_ren (macro_ren[0]), .lane_bist_addr (lane_addr), .lane_bist_data (data[0]),
    .lane_bist_check (macro_check[0]), .lane_bist_expect (expect_value[0]), .lane_bist_error,
    .mask_bist_en (macro_en[1]), .mask_bist_men (macro_men[1]), .mask_bist_wen (macro_wen[1]),
    .mask_bist_ren (macro_ren[1]), .mask_bist_addr (mask_addr), .mask_bist_data (data[1]),
    .mask_bist_check (macro_check[1]), .mask_bist_expect (expect_value[1]), .mask_bist_error,
    .preamble_bist_en (macro_en[2]), .preamble_bist_men (macro_men[2]), .preamble_bist_wen (macro_wen[2]),
    .preamble_bist_ren (macro_ren[2]), .preamble_bist_addr (preamble_addr), .preamble_bist_data (data[2]),
    .preamble_bist_check (macro_check[2]), .preamble_bist_expect (expect_value[2]), .preamble_bist_error,
    .combiner_bist_en (macro_en[3]), .combiner_bist_men (macro_men[3]), .combiner_bist_wen (macro_wen[3]),
    .combiner_bist_ren (macro_ren[3]), .combiner_bist_addr (combiner_addr), .combiner_bist_data (data[3]),
    .combiner_bist_check (macro_check[3]), .combiner_bist_expect (expect_value[3]), .combiner_bist_error
  );

  assign macro_data = macro_en & macro_men & macro_wen & data;
  assign macro_expect = macro_check & expect_value;

endmodule

// Soft combiner with its macro's BIST port left free, since the macro model already holds
// that port to the macro's rules. Host read data counts only when a read is acknowledged.
module comb_seen (
  input  logic        clk, rst_n, pipe_clear, bist_hold, chirp_valid, synced, energy_blanked, soft_pop,
  input  logic [2:0]  blank_weight,
  input  logic [4:0]  soft_shift,
  input  logic [8:0]  symbols_m1,
  input  logic [3:0]  repeats,
  input  logic [31:0] energy_up, energy_down, host_wdata,
  input  logic        host_req, host_we,
  input  logic [8:0]  host_addr, bist_addr,
  input  logic        bist_en, bist_men, bist_wen, bist_ren, bist_data, bist_check, bist_expect,
  output logic        pkt_done_pulse, soft_valid, soft_overflow_pulse, comb_busy, comb_idle, host_ack, bist_error,
  output logic [7:0]  soft_value,
  output logic [8:0]  soft_symbol,
  output logic [4:0]  soft_level,
  output logic [31:0] host_read_data
);

  logic [31:0] host_rdata;

  comb u_comb (
    .clk, .rst_n, .scan_en (1'b0), .pipe_clear, .bist_hold, .blank_weight, .soft_shift, .symbols_m1, .repeats,
    .chirp_valid, .synced, .energy_up, .energy_down, .energy_blanked, .pkt_done_pulse, .soft_pop, .soft_valid,
    .soft_value, .soft_symbol, .soft_level, .soft_overflow_pulse, .comb_busy, .comb_idle, .host_req, .host_we,
    .host_addr, .host_wdata, .host_ack, .host_rdata, .bist_en, .bist_men, .bist_wen, .bist_ren, .bist_addr,
    .bist_data, .bist_check, .bist_expect, .bist_error
  );

  assign host_read_data = (host_ack && !host_we) ? host_rdata : 32'd0;

  mutant_host_rules u_rules (.clk, .rst_n, .host_req, .host_we, .host_ack);

endmodule
