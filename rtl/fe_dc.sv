// DC removal

module fe_dc (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pipe_clear,
  input  logic [3:0]         dc_shift,
  input  logic               in_valid,
  input  logic signed [11:0] in_data,
  output logic               out_valid,
  output logic signed [11:0] out_data
);

  logic signed [27:0] accumulator;
  logic signed [27:0] dc_level;
  logic signed [28:0] difference;
  logic               difference_valid;

  // track the DC level between samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dc_level <= '0;
    end else begin
      dc_level <= accumulator >>> dc_shift;
    end
  end

  // subtract the level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      difference <= '0;
    end else begin
      difference_valid <= in_valid && !pipe_clear;
      if (in_valid) begin
        difference <= 29'(in_data) - 29'(dc_level);
      end
    end
  end

  // saturate the output and update the accumulator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      accumulator <= '0;
    end else if (pipe_clear) begin
      out_valid <= 1'b0;
      out_data <= '0;
      accumulator <= '0;
    end else begin
      out_valid <= difference_valid;
      if (difference_valid) begin
        out_data <= saturate_12(difference);
        accumulator <= accumulator + difference[27:0];
      end
    end
  end

  function automatic logic signed [11:0] saturate_12(input logic signed [28:0] value);
    if (value > 29'sd2047) begin
      return 12'sd2047;
    end else if (value < -29'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

endmodule
