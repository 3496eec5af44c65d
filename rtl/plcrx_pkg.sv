// Receiver constants

package plcrx_pkg;

  // identification
  localparam logic [15:0] ID_TAG = 16'h504C;
  localparam logic [7:0] REVISION = 8'd1;

  // register addresses
  localparam logic [4:0] ADDR_ID = 5'h00;
  localparam logic [4:0] ADDR_CTRL = 5'h01;
  localparam logic [4:0] ADDR_SRESET = 5'h02;
  localparam logic [4:0] ADDR_GAIN = 5'h03;
  localparam logic [4:0] ADDR_DC = 5'h04;
  localparam logic [4:0] ADDR_BLANK = 5'h05;
  localparam logic [4:0] ADDR_NODE = 5'h06;
  localparam logic [4:0] ADDR_SCALE = 5'h07;
  localparam logic [4:0] ADDR_FRAME = 5'h08;
  localparam logic [4:0] ADDR_LOCK_TH = 5'h09;
  localparam logic [4:0] ADDR_STATUS = 5'h0A;
  localparam logic [4:0] ADDR_IRQ_EN = 5'h0B;
  localparam logic [4:0] ADDR_SOFT = 5'h0C;
  localparam logic [4:0] ADDR_SAMPLE_CYCLES = 5'h0D;
  localparam logic [4:0] ADDR_LOST = 5'h0E;
  localparam logic [4:0] ADDR_BIST = 5'h0F;
  localparam logic [4:0] ADDR_PEAK = 5'h10;
  localparam logic [4:0] ADDR_ZC = 5'h11;
  localparam logic [4:0] ADDR_ZC_COUNT = 5'h12;

  // register reset values
  localparam logic [3:0] DC_SHIFT_RESET = 4'd6;
  localparam logic [31:0] BLANK_RESET = 32'h0064_0A48;
  localparam logic [31:0] SCALE_RESET = 32'h0003_0A10;
  localparam logic [31:0] FRAME_RESET = 32'h0020_0714;
  localparam logic [31:0] LOCK_TH_RESET = 32'hFFFF_FFFF;

  // STATUS bits that IRQ_EN can enable
  localparam logic [7:0] IRQ_EN_MASK = 8'b0011_1101;

  // address map regions, address bits 14:12
  localparam logic [2:0] REGION_LANE = 3'd1;
  localparam logic [2:0] REGION_MASK = 3'd2;
  localparam logic [2:0] REGION_PREAMBLE = 3'd3;
  localparam logic [2:0] REGION_COMBINER = 3'd4;
  localparam logic [14:0] LAST_REGISTER = 15'h0012;

  // soft reset lengths in core cycles
  localparam int unsigned PIPE_CLEAR_CYCLES = 4;
  localparam int unsigned ADC_RESET_CYCLES = 256;

endpackage
