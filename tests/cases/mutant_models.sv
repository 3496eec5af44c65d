// Macro and bridge models for the mutant proofs

// Preamble macro for the proofs. The memory is left out: both designs make the same writes,
// so a read returns the same word in both, which the proof takes from a free input. The
// write port is shown on seen_* for the miter to compare.
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK, A_MEN, A_WEN, A_REN, A_DLY, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  logic [8:0]  A_ADDR, A_BIST_ADDR,
  input  logic [31:0] A_DIN, A_BM, A_BIST_DIN, A_BIST_BM,
  output logic [31:0] A_DOUT
);

  (* keep *) logic [31:0] read_word;
  (* keep *) logic [31:0] seen_din, seen_bm;
  (* keep *) logic [8:0] seen_addr;
  (* keep *) logic seen_men, seen_wen, seen_bist_en;
  logic [31:0] din, bm, dout;
  logic [8:0] addr;
  logic men, wen, ren;

  // select the port as the macro does
  assign men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign ren = A_BIST_EN ? A_BIST_REN : A_REN;
  assign addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign bm = A_BIST_EN ? A_BIST_BM : A_BM;

  // show what changes the contents
  assign seen_bist_en = A_BIST_EN;
  assign seen_men = men;
  assign seen_wen = men & wen;
  assign seen_addr = men ? addr : 9'd0;
  assign seen_din = (men & wen) ? din & bm : 32'd0;
  assign seen_bm = (men & wen) ? bm : 32'd0;

  // read, or write through with the read enable
  always_ff @(posedge A_CLK) begin
    if (men && wen && ren) begin
      dout <= (read_word & ~bm) | (din & bm);
    end else if (men && !wen && ren) begin
      dout <= read_word;
    end
  end

  assign A_DOUT = dout;

  // The BIST holds every user of the macro while it owns the port, and no access may come in
  // the cycle before or after A_BIST_EN changes.
  logic last_bist_en = 1'b0;
  logic last_access = 1'b0;

  always_ff @(posedge A_CLK) begin
    last_bist_en <= A_BIST_EN;
    last_access <= A_MEN | A_BIST_MEN;
  end

  always_comb begin
    if (A_BIST_EN) assume (!A_MEN);
    if (A_BIST_EN != last_bist_en) assume (!A_MEN && !A_BIST_MEN && !last_access);
  end

endmodule

// The bridge holds a request and its direction until the acknowledge.
module mutant_host_rules (
  input logic clk, rst_n, host_req, host_we, host_ack
);

  logic request_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_open <= 1'b0;
    end else begin
      request_open <= host_req && !host_ack;
    end
  end

  logic last_we;

  always_ff @(posedge clk) begin
    last_we <= host_we;
  end

  always_comb begin
    if (rst_n && request_open) assume (host_req && host_we == last_we);
  end

endmodule

// BIST facts that the induction needs. The macros are enabled from SETTLE_IN to DISABLE, and
// the preamble port is used only in MARCH and in the cycle after it.
module mutant_bist_rules (
  input logic       rst_n, macro_enable, preamble_men,
  input logic [3:0] state
);

  always_comb begin
    if (rst_n) begin
      assert (macro_enable == (state >= 4'd4 && state <= 4'd9));
      assert (!preamble_men || state == 4'd5 || state == 4'd6);
    end
  end

endmodule

// Clock gate for the proofs, as the kit's cell: the enable is latched while the clock is low
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
