// Chip stand-in that leaves sts_irq unknown after reset

module plcrx_chip (
  input wire adc_clk,
  input wire [11:0] adc_data,
  output wire [3:0] afe_gain,
  output wire afe_en,
  input wire zc_in,
  input wire spi_sck,
  input wire spi_cs_n,
  input wire spi_mosi,
  output wire spi_miso,
  output wire sts_irq,
  output wire sts_lock,
  input wire clk,
  input wire rst_n,
  input wire test_mode,
  input wire scan_en,
  input wire bist_en,
  input wire [1:0] scan_in,
  output wire [1:0] scan_out
);
  logic irq;

  // Register the interrupt without a reset
  always_ff @(posedge clk) irq <= irq | adc_data[0];

  assign sts_irq = irq;
  assign sts_lock = 1'b0;
  assign afe_en = 1'b0;
  assign afe_gain = 4'd0;
  assign scan_out = 2'b00;
  assign spi_miso = spi_cs_n ? 1'bz : 1'b0;
endmodule
