// Lane macro wrapper, 64 x 64 bits

module sram_64x64 (
  input  logic clk,
  // The reset is also sampled by the access assertion below.
  /* verilator lint_off SYNCASYNCNET */
  input  logic rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic men,
  input  logic wen,
  input  logic ren,
  input  logic [5:0] addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] dout,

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

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({64{bist_data}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // compare read data for the March test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_error <= 1'b0;
    end else begin
      bist_error <= bist_check & (dout != {64{bist_expect}});
    end
  end

  // The macro forbids any access in the cycle before and the cycle after
  // A_BIST_EN changes.
  logic access;
  assign access = men | bist_men;

  a_bist_idle: assert property (
    @(posedge clk) disable iff (!rst_n)
    $changed(bist_en) |-> !access && !$past(access)
  );

endmodule
