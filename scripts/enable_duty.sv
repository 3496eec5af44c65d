// Enable duty of the register banks

`timescale 1ns / 1ps

`define CORE plcrx_tb.dut.u_core
`define LANE plcrx_tb.dut.u_core.gen_lane[l].u_lane

module enable_duty #(
  parameter int LANES = plcrx_part_pkg::NUM_LANES
);

  localparam int LANE_BANKS = 10;
  localparam int ENERGY_BANKS = 6;
  localparam int SYNC_BANKS = 7;
  localparam int COMB_BANKS = 6;
  localparam int ENERGY_FIRST = LANES * LANE_BANKS;
  localparam int SYNC_FIRST = ENERGY_FIRST + ENERGY_BANKS;
  localparam int COMB_FIRST = SYNC_FIRST + SYNC_BANKS;
  localparam int BANKS = COMB_FIRST + COMB_BANKS;

  string lane_bank_name [LANE_BANKS] = '{"oldest", "taps", "sample", "product", "acc", "segment_low", "segment_high",
                                         "rdata", "result", "port"};
  int lane_bank_registers [LANE_BANKS] = '{13, 24, 12, 72, 88, 88, 88, 32, 22, 39};
  string energy_bank_name [ENERGY_BANKS] = '{"sum_up", "sum_down", "energy", "mask", "host_rdata", "pipeline"};
  int energy_bank_registers [ENERGY_BANKS] = '{48, 48, 65, 32, 32, 89};
  string sync_bank_name [SYNC_BANKS] = '{"up_down", "old_value", "aged", "new_value", "search", "peak", "host_rdata"};
  int sync_bank_registers [SYNC_BANKS] = '{64, 32, 32, 32, 77, 41, 32};
  string comb_bank_name [COMB_BANKS] = '{"metric", "old_value", "total", "push", "queue", "host_rdata"};
  int comb_bank_registers [COMB_BANKS] = '{32, 32, 32, 17, 272, 32};

  string unit [BANKS];
  string bank [BANKS];
  int registers [BANKS];
  longint high_cycles [BANKS];
  longint unknown_cycles [BANKS];
  longint total_cycles;
  int from_ns;
  int to_ns;

  logic clk;
  logic [BANKS-1:0] enable;

  assign clk = `CORE.clk;

  // lane banks, with the result and port registers on the free clock
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    localparam int FIRST = l * LANE_BANKS;
    logic host_rd_last;

    always @(posedge clk) begin
      host_rd_last <= `LANE.host_rd_qq;
    end

    assign enable[FIRST + 0] = `LANE.load_oldest_q | `LANE.pipe_clear;
    assign enable[FIRST + 1] = `LANE.load_tap_q | `LANE.pipe_clear;
    assign enable[FIRST + 2] = `LANE.load_sample_q | `LANE.pipe_clear;
    assign enable[FIRST + 3] = `LANE.mul_en_q | `LANE.pipe_clear;
    assign enable[FIRST + 4] = `LANE.mac_en_q | `LANE.pipe_clear;
    assign enable[FIRST + 5] = (`LANE.close_en_q & ~`LANE.close_seg_q) | `LANE.pipe_clear;
    assign enable[FIRST + 6] = (`LANE.close_en_q & `LANE.close_seg_q) | `LANE.pipe_clear;
    assign enable[FIRST + 7] = `LANE.host_rd_qq | host_rd_last;
    assign enable[FIRST + 8] = 1'b1;
    assign enable[FIRST + 9] = 1'b1;
  end

  // segment energy
  assign enable[ENERGY_FIRST + 0] = `CORE.u_det_energy.pipe_clear | `CORE.u_det_energy.result_start
                                    | (`CORE.u_det_energy.valid_3 & `CORE.u_det_energy.used_3 & ~`CORE.u_det_energy.down_3);
  assign enable[ENERGY_FIRST + 1] = `CORE.u_det_energy.pipe_clear | `CORE.u_det_energy.result_start
                                    | (`CORE.u_det_energy.valid_3 & `CORE.u_det_energy.used_3 & `CORE.u_det_energy.down_3);
  assign enable[ENERGY_FIRST + 2] = `CORE.u_det_energy.pipe_clear | `CORE.u_det_energy.finish;
  assign enable[ENERGY_FIRST + 3] = `CORE.u_det_energy.mask_trail[1];
  assign enable[ENERGY_FIRST + 4] = `CORE.u_det_energy.host_drop | `CORE.u_det_energy.host_trail[1];
  assign enable[ENERGY_FIRST + 5] = `CORE.u_det_energy.valid_1 | `CORE.u_det_energy.valid_2;

  // preamble search
  assign enable[SYNC_FIRST + 0] = `CORE.u_det_sync.clear | `CORE.u_det_sync.energy_valid;
  assign enable[SYNC_FIRST + 1] = `CORE.u_det_sync.clear | `CORE.u_det_sync.trail[1];
  assign enable[SYNC_FIRST + 2] = `CORE.u_det_sync.clear | `CORE.u_det_sync.trail[2];
  assign enable[SYNC_FIRST + 3] = `CORE.u_det_sync.clear | `CORE.u_det_sync.trail[3];
  assign enable[SYNC_FIRST + 4] = `CORE.u_det_sync.clear | `CORE.u_det_sync.trail[4] | `CORE.u_det_sync.pkt_done;
  assign enable[SYNC_FIRST + 5] = `CORE.u_det_sync.trail[4];
  assign enable[SYNC_FIRST + 6] = `CORE.u_det_sync.host_drop | `CORE.u_det_sync.host_trail[1];

  // combiner
  assign enable[COMB_FIRST + 0] = `CORE.u_comb.pipe_clear | `CORE.u_comb.chirp_valid;
  assign enable[COMB_FIRST + 1] = `CORE.u_comb.pipe_clear | `CORE.u_comb.trail[1];
  assign enable[COMB_FIRST + 2] = `CORE.u_comb.pipe_clear | `CORE.u_comb.trail[2];
  assign enable[COMB_FIRST + 3] = `CORE.u_comb.pipe_clear | (`CORE.u_comb.synced & `CORE.u_comb.trail[3]);
  assign enable[COMB_FIRST + 4] = `CORE.u_comb.push_taken;
  assign enable[COMB_FIRST + 5] = `CORE.u_comb.host_drop | `CORE.u_comb.host_trail[1];

  // name the banks and take the window
  initial begin
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < LANE_BANKS; b++) begin
        unit[l * LANE_BANKS + b] = $sformatf("lane%0d", l);
        bank[l * LANE_BANKS + b] = lane_bank_name[b];
        registers[l * LANE_BANKS + b] = lane_bank_registers[b];
      end
    end
    for (int b = 0; b < ENERGY_BANKS; b++) begin
      unit[ENERGY_FIRST + b] = "det_energy";
      bank[ENERGY_FIRST + b] = energy_bank_name[b];
      registers[ENERGY_FIRST + b] = energy_bank_registers[b];
    end
    for (int b = 0; b < SYNC_BANKS; b++) begin
      unit[SYNC_FIRST + b] = "det_sync";
      bank[SYNC_FIRST + b] = sync_bank_name[b];
      registers[SYNC_FIRST + b] = sync_bank_registers[b];
    end
    for (int b = 0; b < COMB_BANKS; b++) begin
      unit[COMB_FIRST + b] = "comb";
      bank[COMB_FIRST + b] = comb_bank_name[b];
      registers[COMB_FIRST + b] = comb_bank_registers[b];
    end
    for (int b = 0; b < BANKS; b++) begin
      high_cycles[b] = 0;
      unknown_cycles[b] = 0;
    end
    total_cycles = 0;

    if (`CORE.u_regs.NUM_LANES != LANES) begin
      $fatal(1, "enable_duty: the ID register reports %0d lanes and the monitor watches %0d", `CORE.u_regs.NUM_LANES, LANES);
    end
    if (!$value$plusargs("duty_from_ns=%d", from_ns) || !$value$plusargs("duty_to_ns=%d", to_ns)) begin
      $fatal(1, "enable_duty: +duty_from_ns and +duty_to_ns are required");
    end
    if (to_ns <= from_ns) begin
      $fatal(1, "enable_duty: the window %0d to %0d ns is empty", from_ns, to_ns);
    end
    $display("enable_duty: counting %0d banks of %0d lanes from %0d to %0d ns", BANKS, LANES, from_ns, to_ns);
  end

  // Read the enables at the rising edge itself, before the registers behind them update, so
  // that each count is the value that the bank takes at that edge.
  always @(posedge clk) begin
    if ($realtime >= from_ns && $realtime < to_ns) begin
      total_cycles++;
      for (int b = 0; b < BANKS; b++) begin
        if ($isunknown(enable[b])) begin
          unknown_cycles[b]++;
        end else if (enable[b]) begin
          high_cycles[b]++;
        end
      end
    end
  end

  // report each bank after the testbench's $finish
  final begin
    for (int b = 0; b < BANKS; b++) begin
      $display("DUTY %s %s %0d %0d %0d", unit[b], bank[b], registers[b], high_cycles[b], total_cycles);
      if (unknown_cycles[b] != 0) begin
        $display("enable_duty: %s %s has an unknown enable in %0d cycles", unit[b], bank[b], unknown_cycles[b]);
      end
    end
  end

endmodule

`undef LANE
`undef CORE
