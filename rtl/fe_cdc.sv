// Sample crossing

module fe_cdc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pipe_clear,
  input  logic        rx_en,
  input  logic        bist_hold,
  input  logic        rx_ready,
  input  logic        pass_busy,
  input  logic [11:0] sample_word,
  input  logic        sample_flag,
  output logic        sample_start,
  output logic        sample_valid,
  output logic [11:0] sample_data,
  output logic        overrun
);

  logic flag_sync;
  logic flag_previous;
  logic flag_change;
  logic accept;

  // Only rst_n resets the synchronizer and the previous flag, to avoid taking a stale word.
  sync_2ff u_sync_flag (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sample_flag),
    .q     (flag_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_previous <= 1'b0;
    end else begin
      flag_previous <= flag_sync;
    end
  end

  assign flag_change = flag_sync ^ flag_previous;
  assign accept = flag_change && rx_en && !pipe_clear && !bist_hold;
  assign sample_start = accept && rx_ready;

  // Take the held word, or count a loss only while a pass runs: a word that meets the
  // zeroing of the sample slots after an enable or a core soft reset is dropped silently.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_data <= '0;
      overrun <= 1'b0;
    end else begin
      sample_valid <= sample_start;
      overrun <= accept && !rx_ready && pass_busy;
      if (sample_start) begin
        sample_data <= sample_word;
      end
    end
  end

endmodule
