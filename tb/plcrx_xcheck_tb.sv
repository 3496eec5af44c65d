// Four-state check of the control outputs after reset

`timescale 1ns / 1ps

module plcrx_xcheck_tb;

  logic clk = 0;
  // Power up with rst_n high and pull it low after 100 ns, as the board's reset does. An
  // asynchronous reset acts on its falling edge in simulation, so a rst_n that is low from time
  // zero leaves the ADC domain unknown when adc_clk does not rise before rst_n is released.
  logic rst_n = 1;
  logic adc_clk = 0;
  logic [11:0] adc_data = 0;
  wire [3:0] afe_gain;
  wire afe_en;
  logic spi_sck = 0;
  logic spi_cs_n = 1;
  logic spi_mosi = 0;
  wire spi_miso;
  wire sts_irq;
  wire sts_lock;
  wire [1:0] scan_out;
  int errors = 0;

  // Pull spi_miso low, so a released pin reads 0 and an unknown enable reads X
  assign (weak0, weak1) spi_miso = 1'b0;

  plcrx_chip dut (
    .clk(clk),
    .rst_n(rst_n),
    .adc_clk(adc_clk),
    .adc_data(adc_data),
    .afe_gain(afe_gain),
    .afe_en(afe_en),
    .zc_in(1'b0),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .sts_irq(sts_irq),
    .sts_lock(sts_lock),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .bist_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out)
  );

  always #4.34 clk = ~clk;
  always #416.65 adc_clk = ~adc_clk;
  always @(negedge adc_clk) adc_data <= 12'($urandom_range(4095, 0));

  // Check every control output for unknown bits
  task automatic check_outputs(string where);
    if ($isunknown({sts_irq, sts_lock, afe_en, afe_gain, spi_miso, scan_out})) begin
      errors++;
      $display("ERROR %0.1f ns %s: sts_irq %b sts_lock %b afe_en %b afe_gain %b spi_miso %b scan_out %b", $realtime, where,
               sts_irq, sts_lock, afe_en, afe_gain, spi_miso, scan_out);
    end
  endtask

  task automatic spi_write(bit [14:0] address, bit [31:0] data);
    bit [47:0] frame_bits = {1'b1, address, data};
    spi_cs_n = 0;
    #30;
    for (int i = 47; i >= 0; i--) begin
      spi_mosi = frame_bits[i];
      #25 spi_sck = 1;
      check_outputs("during a frame");
      #25 spi_sck = 0;
    end
    #30 spi_cs_n = 1;
    #100;
  endtask

  initial begin
    $display("Four-state check of the control outputs");
    #100;
    rst_n = 0;
    #200;
    rst_n = 1;
    #100;
    check_outputs("after reset");

    // Receive from power-up macro contents, then watch the outputs
    spi_write(15'h0B, 32'h3D);
    spi_write(15'h09, 32'h0);
    spi_write(15'h01, 32'h7);
    repeat (400) begin
      @(posedge adc_clk);
      #200 check_outputs("while receiving");
    end
    spi_write(15'h03, 32'hA);
    repeat (8) @(posedge adc_clk);
    #10 check_outputs("after a gain write");
    $display("%0d errors", errors);
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
