// Receiver chip with its pad ring

module plcrx_chip #(
  parameter int NUM_LANES = plcrx_part_pkg::NUM_LANES
) (
  input  wire adc_clk,
  input  wire [11:0] adc_data,
  output wire [3:0] afe_gain,
  output wire afe_en,
  input  wire zc_in,
  input  wire spi_sck,
  input  wire spi_cs_n,
  input  wire spi_mosi,
  output wire spi_miso,
  output wire sts_irq,
  output wire sts_lock,
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  input  wire scan_en,
  input  wire bist_en,
  input  wire [1:0] scan_in,
  output wire [1:0] scan_out
);

  // core side of the pads
  logic core_adc_clk;
  logic [11:0] core_adc_data;
  logic [3:0] core_afe_gain;
  logic core_afe_en;
  logic core_zc_in;
  logic core_spi_sck;
  logic core_spi_cs_n;
  logic core_spi_mosi;
  logic core_spi_miso;
  logic core_sts_irq;
  logic core_sts_lock;
  logic core_clk;
  logic core_rst_n;
  logic core_test_mode;
  logic core_scan_en;
  logic core_bist_en;
  logic [1:0] core_scan_in;
  logic [1:0] core_scan_out;
  logic core_spi_miso_enable;

  // west edge signals
  pad_in u_pad_adc_clk (
    .pad  (adc_clk),
    .core (core_adc_clk)
  );

  for (genvar i = 0; i < 12; i++) begin : gen_pad_adc_data
    pad_in u_pad (
      .pad  (adc_data[i]),
      .core (core_adc_data[i])
    );
  end

  // north edge signals
  for (genvar i = 0; i < 4; i++) begin : gen_pad_afe_gain
    pad_out u_pad (
      .pad  (afe_gain[i]),
      .core (core_afe_gain[i])
    );
  end

  pad_out u_pad_afe_en (
    .pad  (afe_en),
    .core (core_afe_en)
  );

  pad_in u_pad_zc_in (
    .pad  (zc_in),
    .core (core_zc_in)
  );

  // east edge signals
  pad_in u_pad_spi_sck (
    .pad  (spi_sck),
    .core (core_spi_sck)
  );

  pad_in u_pad_spi_cs_n (
    .pad  (spi_cs_n),
    .core (core_spi_cs_n)
  );

  pad_in u_pad_spi_mosi (
    .pad  (spi_mosi),
    .core (core_spi_mosi)
  );

  pad_tri u_pad_spi_miso (
    .pad    (spi_miso),
    .core   (core_spi_miso),
    .enable (core_spi_miso_enable)
  );

  pad_out u_pad_sts_irq (
    .pad  (sts_irq),
    .core (core_sts_irq)
  );

  pad_out u_pad_sts_lock (
    .pad  (sts_lock),
    .core (core_sts_lock)
  );

  // south edge signals
  pad_in u_pad_clk (
    .pad  (clk),
    .core (core_clk)
  );

  pad_in u_pad_rst_n (
    .pad  (rst_n),
    .core (core_rst_n)
  );

  pad_in u_pad_test_mode (
    .pad  (test_mode),
    .core (core_test_mode)
  );

  pad_in u_pad_scan_en (
    .pad  (scan_en),
    .core (core_scan_en)
  );

  pad_in u_pad_bist_en (
    .pad  (bist_en),
    .core (core_bist_en)
  );

  for (genvar i = 0; i < 2; i++) begin : gen_pad_scan_in
    (* keep *) pad_in u_pad (
      .pad  (scan_in[i]),
      .core (core_scan_in[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : gen_pad_scan_out
    pad_out u_pad (
      .pad  (scan_out[i]),
      .core (core_scan_out[i])
    );
  end

  // Chains are stitched in the layout, so the scan outputs are low in the RTL.
  assign core_scan_out = 2'b00;

  // supply pads
  (* keep *) pad_supply #(.KIND("vdd")) u_pad_vdd_north0 ();
  (* keep *) pad_supply #(.KIND("vdd")) u_pad_vdd_north1 ();
  (* keep *) pad_supply #(.KIND("vss")) u_pad_vss_north0 ();
  (* keep *) pad_supply #(.KIND("vss")) u_pad_vss_north1 ();
  (* keep *) pad_supply #(.KIND("vdd")) u_pad_vdd_east0 ();
  (* keep *) pad_supply #(.KIND("vdd")) u_pad_vdd_east1 ();
  (* keep *) pad_supply #(.KIND("vss")) u_pad_vss_east0 ();
  (* keep *) pad_supply #(.KIND("vss")) u_pad_vss_east1 ();
  (* keep *) pad_supply #(.KIND("iovdd")) u_pad_iovdd_east ();
  (* keep *) pad_supply #(.KIND("iovss")) u_pad_iovss_east ();
  (* keep *) pad_supply #(.KIND("vdd")) u_pad_vdd_south0 ();
  (* keep *) pad_supply #(.KIND("vdd")) u_pad_vdd_south1 ();
  (* keep *) pad_supply #(.KIND("vss")) u_pad_vss_south0 ();
  (* keep *) pad_supply #(.KIND("vss")) u_pad_vss_south1 ();
  (* keep *) pad_supply #(.KIND("iovdd")) u_pad_iovdd_west ();
  (* keep *) pad_supply #(.KIND("iovss")) u_pad_iovss_west ();

  plcrx_core #(
    .NUM_LANES (NUM_LANES)
  ) u_core (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .test_mode       (core_test_mode),
    .scan_en         (core_scan_en),
    .bist_en         (core_bist_en),
    .adc_clk         (core_adc_clk),
    .adc_data        (core_adc_data),
    .afe_gain        (core_afe_gain),
    .afe_en          (core_afe_en),
    .zc_in           (core_zc_in),
    .spi_sck         (core_spi_sck),
    .spi_cs_n        (core_spi_cs_n),
    .spi_mosi        (core_spi_mosi),
    .spi_miso        (core_spi_miso),
    .spi_miso_enable (core_spi_miso_enable),
    .sts_irq         (core_sts_irq),
    .sts_lock        (core_sts_lock)
  );

  // The scan inputs are read only once the chains are stitched.
  logic unused_scan_in;
  assign unused_scan_in = ^core_scan_in;

endmodule
