// SPI target

module spi_target (
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
  output logic        spi_miso,
  output logic        spi_miso_enable,

  // holding registers towards the bridge
  output logic        request,
  output logic        request_write,
  output logic [14:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic        frame_rst_n;
  logic        frame_select_n;
  logic [6:0]  edge_count;
  logic [30:0] shift_in;
  logic        frame_write;
  logic [31:0] shift_out;
  logic        acknowledge_sync;

  // The domain is held in reset between frames and released by the falling edge of
  // spi_cs_n, because SCK runs only during frames and could not release a synchronizer.
  assign frame_select_n = rst_n && !spi_cs_n;

  // Keep the test bypass a kit mux so that synthesis does not fold it into the gate.
  sg13g2_mux2_2 u_reset_mux (
    .A0 (frame_select_n),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (frame_rst_n)
  );

  assign spi_miso_enable = rst_n && !spi_cs_n;
  assign spi_miso = shift_out[31];

  // count rising edges, holding after a complete frame
  always_ff @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      edge_count <= '0;
      shift_in <= '0;
    end else begin
      shift_in <= {shift_in[29:0], spi_mosi};
      if (edge_count != 7'd127) begin
        edge_count <= edge_count + 7'd1;
      end
    end
  end

  // command bit at edge 1
  always_ff @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      frame_write <= 1'b0;
    end else if (edge_count == 7'd0) begin
      frame_write <= spi_mosi;
    end
  end

  // Holding registers are cleared with the bridge by the clk domain's reset and never by
  // spi_cs_n, so a write survives spi_cs_n rising right after its last bit. That reset
  // follows rst_n at once and is released before the host may start a frame.
  always_ff @(posedge spi_sck or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_wdata <= '0;
    end else if (edge_count == 7'd15) begin
      request_write <= frame_write;
      request_address <= {shift_in[13:0], spi_mosi};
      if (!frame_write) begin
        request <= ~request;
      end
    end else if (edge_count == 7'd47 && frame_write) begin
      request_wdata <= {shift_in[30:0], spi_mosi};
      request <= ~request;
    end
  end

  // see the bridge's answer before edge 32
  sync_2ff u_sync_ack (
    .clk   (spi_sck),
    .rst_n (frame_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // Read data is launched from edge 32, once the acknowledge matches the request.
  always_ff @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      shift_out <= '0;
    end else if (edge_count == 7'd31 && !frame_write) begin
      shift_out <= (acknowledge_sync == request) ? read_data : 32'd0;
    end else begin
      shift_out <= {shift_out[30:0], 1'b0};
    end
  end

endmodule
