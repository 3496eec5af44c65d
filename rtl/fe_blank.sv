// Impulse blanker

module fe_blank (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pipe_clear,
  input  logic               sample_start,
  input  logic               blank_en,
  input  logic [3:0]         factor,
  input  logic [3:0]         env_shift,
  input  logic [7:0]         holdoff,
  input  logic [11:0]        floor_level,
  input  logic               in_valid,
  input  logic signed [11:0] in_data,
  output logic               out_valid,
  output logic signed [11:0] out_data,
  output logic               out_blank
);

  logic [27:0] envelope;
  logic [27:0] level;
  logic [30:0] threshold;
  logic [7:0]  hold_count;
  logic [11:0] magnitude;
  logic        hit;
  logic        blank;
  logic [27:0] envelope_next;
  logic        use_enable;
  logic [3:0]  use_factor;
  logic [3:0]  use_shift;
  logic [7:0]  use_holdoff;
  logic [11:0] use_floor;

  // Copy the settings as the sample crosses, three cycles ahead of its compare, so that a
  // register write during the threshold's two stages cannot split one sample's settings.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      use_enable <= 1'b0;
      use_factor <= '0;
      use_shift <= '0;
      use_holdoff <= '0;
      use_floor <= '0;
    end else if (sample_start) begin
      use_enable <= blank_en;
      use_factor <= factor;
      use_shift <= env_shift;
      use_holdoff <= holdoff;
      use_floor <= floor_level;
    end
  end

  // The envelope changes only at a sample, and the next one follows at least three cycles
  // later, so the threshold is ready by its compare.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
      threshold <= '0;
    end else begin
      level <= envelope >> use_shift;
      threshold <= 31'((32'(level) * 32'(use_factor)) >> 2) + 31'(use_floor);
    end
  end

  // compare and decide
  assign magnitude = in_data[11] ? 12'(-in_data) : 12'(in_data);
  assign hit = use_enable && (31'(magnitude) > threshold);
  assign blank = hit || (hold_count != 8'd0);
  assign envelope_next = envelope + 28'(magnitude) - level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      envelope <= '0;
      hold_count <= '0;
      out_valid <= 1'b0;
      out_data <= '0;
      out_blank <= 1'b0;
    end else if (pipe_clear) begin
      envelope <= '0;
      hold_count <= '0;
      out_valid <= 1'b0;
      out_data <= '0;
      out_blank <= 1'b0;
    end else begin
      out_valid <= in_valid;
      if (in_valid) begin
        out_data <= blank ? 12'sd0 : in_data;
        out_blank <= blank;
        if (hit) begin
          hold_count <= use_holdoff;
        end else if (hold_count != 8'd0) begin
          hold_count <= hold_count - 8'd1;
        end
        if (!blank) begin
          envelope <= envelope_next;
        end
      end
    end
  end

endmodule
