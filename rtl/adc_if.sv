// ADC capture

module adc_if (
  input  logic        adc_clk,
  input  logic        rst_n,
  input  logic [11:0] adc_data,
  input  logic        adc_reset,
  input  logic [3:0]  gain_word,
  input  logic        gain_request,
  output logic [11:0] sample_word,
  output logic        sample_flag,
  output logic [3:0]  afe_gain,
  output logic        gain_acknowledge
);

  logic adc_reset_sync;
  logic gain_request_sync;

  // synchronize the soft reset and the gain request
  sync_2ff u_sync_reset (
    .clk   (adc_clk),
    .rst_n (rst_n),
    .d     (adc_reset),
    .q     (adc_reset_sync)
  );

  sync_2ff u_sync_gain (
    .clk   (adc_clk),
    .rst_n (rst_n),
    .d     (gain_request),
    .q     (gain_request_sync)
  );

  // The soft reset only stops captures, so the word and the flag always change together.
  always_ff @(posedge adc_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_word <= '0;
      sample_flag <= 1'b0;
    end else if (!adc_reset_sync) begin
      sample_word <= adc_data;
      sample_flag <= ~sample_flag;
    end
  end

  // load all gain bits on one edge
  always_ff @(posedge adc_clk or negedge rst_n) begin
    if (!rst_n) begin
      afe_gain <= '0;
      gain_acknowledge <= 1'b0;
    end else if (gain_request_sync != gain_acknowledge) begin
      afe_gain <= gain_word;
      gain_acknowledge <= gain_request_sync;
    end
  end

endmodule
