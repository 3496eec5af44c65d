// Memory BIST controller

module mbist #(
  parameter int NUM_LANES = plcrx_part_pkg::NUM_LANES,
  parameter int NUM_MACROS = NUM_LANES + 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  bist_en,

  // users of the macros
  input  logic                  corr_idle,
  input  logic                  det_idle,
  input  logic                  sync_idle,
  input  logic                  comb_idle,
  input  logic                  bridge_idle,
  output logic                  bist_hold,
  output logic                  bist_soft_reset,

  // results
  output logic                  bist_mode,
  output logic                  bist_done,
  output logic                  bist_fail,
  output logic                  bist_running,
  output logic [NUM_MACROS-1:0] bist_fail_bits,

  // lane macros
  output logic                  lane_bist_en,
  output logic                  lane_bist_men,
  output logic                  lane_bist_wen,
  output logic                  lane_bist_ren,
  output logic [5:0]            lane_bist_addr,
  output logic                  lane_bist_data,
  output logic                  lane_bist_check,
  output logic                  lane_bist_expect,
  input  logic [NUM_LANES-1:0]  lane_bist_error,

  // mask macro
  output logic                  mask_bist_en,
  output logic                  mask_bist_men,
  output logic                  mask_bist_wen,
  output logic                  mask_bist_ren,
  output logic [7:0]            mask_bist_addr,
  output logic                  mask_bist_data,
  output logic                  mask_bist_check,
  output logic                  mask_bist_expect,
  input  logic                  mask_bist_error,

  // preamble macro
  output logic                  preamble_bist_en,
  output logic                  preamble_bist_men,
  output logic                  preamble_bist_wen,
  output logic                  preamble_bist_ren,
  output logic [8:0]            preamble_bist_addr,
  output logic                  preamble_bist_data,
  output logic                  preamble_bist_check,
  output logic                  preamble_bist_expect,
  input  logic                  preamble_bist_error,

  // combiner macro
  output logic                  combiner_bist_en,
  output logic                  combiner_bist_men,
  output logic                  combiner_bist_wen,
  output logic                  combiner_bist_ren,
  output logic [8:0]            combiner_bist_addr,
  output logic                  combiner_bist_data,
  output logic                  combiner_bist_check,
  output logic                  combiner_bist_expect,
  input  logic                  combiner_bist_error
);

  typedef enum logic [3:0] {
    IDLE,
    HOLD,
    QUIET_IN,
    ENABLE,
    SETTLE_IN,
    MARCH,
    DRAIN,
    FINISHED,
    QUIET_OUT,
    DISABLE,
    SETTLE_OUT
  } state_t;

  state_t     state;
  logic       bist_en_sync;
  logic       request;
  logic       march_aborted;
  logic       all_idle;
  logic       hold_delayed;
  logic [1:0] drain_count;
  logic       macro_enable;
  logic [2:0] element;
  logic [8:0] address;
  logic       second_op;
  logic       two_ops;
  logic       descending;
  logic       op_read;
  logic       read_value;
  logic       write_value;
  logic       last_address;
  logic       last_step;
  logic       step;
  logic       lane_read;
  logic       mask_read;
  logic       wide_read;
  logic       expect_value;
  logic       lane_sample;
  logic       mask_sample;
  logic       wide_sample;

  // synchronize the request pin
  sync_2ff u_sync_bist (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_en),
    .q     (bist_en_sync)
  );

  assign request = bist_en_sync && !test_mode;

  // March C- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign two_ops = element != 3'd0 && element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign op_read = element != 3'd0 && !second_op;
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign last_address = descending ? (address == 9'd0) : (address == 9'd511);
  assign step = state == MARCH;
  assign last_step = element == 3'd5 && last_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bist_mode <= 1'b0;
      all_idle <= 1'b0;
      hold_delayed <= 1'b0;
      bist_hold <= 1'b0;
      bist_soft_reset <= 1'b0;
      macro_enable <= 1'b0;
      drain_count <= '0;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
      march_aborted <= 1'b0;
      bist_done <= 1'b0;
      bist_running <= 1'b0;
    end else begin
      bist_mode <= request;
      all_idle <= corr_idle && det_idle && sync_idle && comb_idle && bridge_idle;
      hold_delayed <= bist_hold;
      bist_soft_reset <= 1'b0;
      case (state)
        IDLE: begin
          if (request) begin
            bist_hold <= 1'b1;
            bist_done <= 1'b0;
            bist_running <= 1'b1;
            state <= HOLD;
          end
        end

        // Wait until every user has stopped. all_idle is one cycle late, so it counts only
        // once the hold has been seen for a cycle.
        HOLD: begin
          if (!request) begin
            state <= SETTLE_OUT;
          end else if (all_idle && hold_delayed) begin
            state <= QUIET_IN;
          end
        end

        QUIET_IN: begin
          state <= ENABLE;
        end

        ENABLE: begin
          macro_enable <= 1'b1;
          state <= SETTLE_IN;
        end

        SETTLE_IN: begin
          element <= '0;
          address <= '0;
          second_op <= 1'b0;
          march_aborted <= 1'b0;
          state <= MARCH;
        end

        MARCH: begin
          if (!request) begin
            drain_count <= '0;
            march_aborted <= 1'b1;
            state <= DRAIN;
          end else if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (last_step) begin
              drain_count <= '0;
              state <= DRAIN;
            end else if (last_address) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
            end else if (descending) begin
              address <= address - 9'd1;
            end else begin
              address <= address + 9'd1;
            end
          end
        end

        // Let the last read compare land. A request that dropped during the March ends the
        // run without DONE even if it has come back, so that it restarts from the soft reset.
        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd3) begin
            bist_done <= request && !march_aborted;
            bist_running <= 1'b0;
            state <= request && !march_aborted ? FINISHED : QUIET_OUT;
          end
        end

        FINISHED: begin
          if (!request) begin
            state <= QUIET_OUT;
          end
        end

        QUIET_OUT: begin
          state <= DISABLE;
        end

        DISABLE: begin
          macro_enable <= 1'b0;
          state <= SETTLE_OUT;
        end

        default: begin
          bist_hold <= 1'b0;
          bist_running <= 1'b0;
          bist_soft_reset <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  // registered macro ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_bist_men <= 1'b0;
      mask_bist_men <= 1'b0;
      preamble_bist_men <= 1'b0;
      lane_bist_wen <= 1'b0;
      lane_bist_ren <= 1'b0;
      lane_bist_addr <= '0;
      lane_bist_data <= 1'b0;
      mask_bist_addr <= '0;
      preamble_bist_addr <= '0;
      expect_value <= 1'b0;
    end else begin
      lane_bist_men <= step && address < 9'd64;
      mask_bist_men <= step && address < 9'd256;
      preamble_bist_men <= step;
      lane_bist_wen <= step && !op_read;
      lane_bist_ren <= step && op_read;
      lane_bist_addr <= address[5:0];
      lane_bist_data <= write_value;
      mask_bist_addr <= address[7:0];
      preamble_bist_addr <= address;
      expect_value <= read_value;
    end
  end

  assign lane_bist_en = macro_enable;
  assign mask_bist_en = macro_enable;
  assign preamble_bist_en = macro_enable;
  assign combiner_bist_en = macro_enable;
  assign mask_bist_wen = lane_bist_wen;
  assign mask_bist_ren = lane_bist_ren;
  assign mask_bist_data = lane_bist_data;
  assign preamble_bist_wen = lane_bist_wen;
  assign preamble_bist_ren = lane_bist_ren;
  assign preamble_bist_data = lane_bist_data;
  assign combiner_bist_men = preamble_bist_men;
  assign combiner_bist_wen = lane_bist_wen;
  assign combiner_bist_ren = lane_bist_ren;
  assign combiner_bist_addr = preamble_bist_addr;
  assign combiner_bist_data = lane_bist_data;

  // The wrappers compare in the cycle after a read and give the error one cycle later.
  assign lane_read = lane_bist_men && lane_bist_ren;
  assign mask_read = mask_bist_men && lane_bist_ren;
  assign wide_read = preamble_bist_men && lane_bist_ren;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_bist_check <= 1'b0;
      mask_bist_check <= 1'b0;
      preamble_bist_check <= 1'b0;
      lane_bist_expect <= 1'b0;
      lane_sample <= 1'b0;
      mask_sample <= 1'b0;
      wide_sample <= 1'b0;
    end else begin
      lane_bist_check <= lane_read;
      mask_bist_check <= mask_read;
      preamble_bist_check <= wide_read;
      lane_bist_expect <= expect_value;
      lane_sample <= lane_bist_check;
      mask_sample <= mask_bist_check;
      wide_sample <= preamble_bist_check;
    end
  end

  assign combiner_bist_check = preamble_bist_check;
  assign mask_bist_expect = lane_bist_expect;
  assign preamble_bist_expect = lane_bist_expect;
  assign combiner_bist_expect = lane_bist_expect;

  // sticky fail bits, cleared when a run starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail_bits <= '0;
    end else if (state == IDLE && request) begin
      bist_fail_bits <= '0;
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (lane_sample && lane_bist_error[lane]) begin
          bist_fail_bits[lane] <= 1'b1;
        end
      end
      if (mask_sample && mask_bist_error) begin
        bist_fail_bits[NUM_LANES] <= 1'b1;
      end
      if (wide_sample && preamble_bist_error) begin
        bist_fail_bits[NUM_LANES + 1] <= 1'b1;
      end
      if (wide_sample && combiner_bist_error) begin
        bist_fail_bits[NUM_LANES + 2] <= 1'b1;
      end
    end
  end

  assign bist_fail = bist_done && |bist_fail_bits;

endmodule
