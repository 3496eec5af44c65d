// Scan shift testbench

`timescale 1ns/1ps

module plcrx_scan_tb;
  localparam real PERIOD_NS = 40.0;
  localparam int MAX_CHAINS = 2;
  localparam int MAX_REPORTS = 8;
  localparam int RESET_PERIODS = 4;

  logic clk = 1'b0;
  logic clock_running = 1'b1;
  logic rst_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [MAX_CHAINS-1:0] scan_in = '0;
  wire [MAX_CHAINS-1:0] scan_out;
  wire afe_en;
  wire spi_miso;
  wire sts_irq;
  wire sts_lock;
  wire [3:0] afe_gain;

  plcrx_chip dut (
    .adc_clk   (1'b0),
    .afe_en    (afe_en),
    .bist_en   (1'b0),
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .spi_cs_n  (1'b1),
    .spi_miso  (spi_miso),
    .spi_mosi  (1'b0),
    .spi_sck   (1'b0),
    .sts_irq   (sts_irq),
    .sts_lock  (sts_lock),
    .test_mode (test_mode),
    .zc_in     (1'b0),
    .adc_data  (12'd0),
    .afe_gain  (afe_gain),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk & clock_running;

  int chains;
  int length [MAX_CHAINS];
  int invert [MAX_CHAINS];
  int lockups [MAX_CHAINS];
  int longest;
  int errors [MAX_CHAINS];
  int checked [MAX_CHAINS];
  bit pattern [MAX_CHAINS][$];
  logic reset_load [MAX_CHAINS][$];
  logic reset_value [MAX_CHAINS][$];
  string reset_flop [MAX_CHAINS][$];
  int reset_checked [MAX_CHAINS];
  int reset_errors [MAX_CHAINS];

  // Read the chains found in the netlist
  task automatic read_chains();
    int seed = 1;
    if (!$value$plusargs("scan_chains=%d", chains) || chains < 1 || chains > MAX_CHAINS)
      $fatal(1, "SCAN FAIL: +scan_chains is missing or out of range");
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    longest = 0;
    for (int c = 0; c < chains; c++) begin
      string name;
      name = $sformatf("scan_length_%0d=%%d", c);
      if (!$value$plusargs(name, length[c]) || length[c] < 1)
        $fatal(1, "SCAN FAIL: no length for chain %0d", c);
      name = $sformatf("scan_invert_%0d=%%d", c);
      if (!$value$plusargs(name, invert[c]))
        $fatal(1, "SCAN FAIL: no polarity for chain %0d", c);
      name = $sformatf("scan_lockups_%0d=%%d", c);
      if (!$value$plusargs(name, lockups[c]))
        $fatal(1, "SCAN FAIL: no lockup count for chain %0d", c);
      if (length[c] > longest)
        longest = length[c];
      $display("chain %0d: %0d flops, %0d lockup latches", c, length[c], lockups[c]);
    end
  endtask

  // Read each flop's load bit, reset value at scan_out and name, nearest scan_out first
  task automatic read_reset_bits();
    for (int c = 0; c < chains; c++) begin
      string name;
      string path;
      string line;
      int file;
      name = $sformatf("scan_reset_%0d=%%s", c);
      if (!$value$plusargs(name, path))
        $fatal(1, "SCAN FAIL: no reset bits for chain %0d", c);
      file = $fopen(path, "r");
      if (file == 0)
        $fatal(1, "SCAN FAIL: cannot read %s", path);
      while ($fgets(line, file) != 0) begin
        logic load;
        logic value;
        string flop;
        if ($sscanf(line, "%b %b %s", load, value, flop) != 3)
          $fatal(1, "SCAN FAIL: unreadable line in %s: %s", path, line);
        reset_load[c].push_back(load);
        reset_value[c].push_back(value);
        reset_flop[c].push_back(flop);
      end
      $fclose(file);
      if (reset_flop[c].size() != length[c])
        $fatal(1, "SCAN FAIL: %s lists %0d flops for a chain of %0d", path, reset_flop[c].size(), length[c]);
    end
  endtask

  // Load every flop with the opposite of its reset value, pulse rst_n and shift the flops out
  task automatic test_reset();
    int checked_total;
    int errors_total;

    // Shift in the load bits, the flop nearest scan_out first
    for (int shift = 0; shift < longest; shift++) begin
      for (int c = 0; c < chains; c++) begin
        int position;
        position = shift - (longest - length[c]);
        scan_in[c] = position >= 0 ? reset_load[c][position] : 1'b0;
      end
      @(negedge clk);
      if ((shift + 1) % 500 == 0)
        $display("%0d of %0d load shifts", shift + 1, longest);
    end

    // Pulse rst_n with clk stopped low. A running clock would shift zeros from reset
    // neighbours into a flop that misses the reset and hide it.
    scan_in = '0;
    clock_running = 1'b0;
    #(PERIOD_NS / 4);
    rst_n = 1'b0;
    #(RESET_PERIODS * PERIOD_NS);
    rst_n = 1'b1;
    $display("chains loaded with the opposite of their reset values, rst_n low for %0.1f ns, released at %0t",
             RESET_PERIODS * PERIOD_NS, $time);
    #(PERIOD_NS / 4);
    clock_running = 1'b1;

    // Strobe each flop before the edge that shifts the next one out
    for (int shift = 0; shift < longest; shift++) begin
      for (int c = 0; c < chains; c++) begin
        if (shift < length[c] && !$isunknown(reset_value[c][shift])) begin
          reset_checked[c]++;
          if (scan_out[c] !== reset_value[c][shift]) begin
            reset_errors[c]++;
            if (reset_errors[c] <= MAX_REPORTS)
              $error("chain %0d: %s gave %b at scan_out after rst_n, expected %b",
                     c, reset_flop[c][shift], scan_out[c], reset_value[c][shift]);
          end
        end
      end
      @(negedge clk);
      if ((shift + 1) % 500 == 0)
        $display("%0d of %0d unload shifts, %0d mismatches", shift + 1, longest, reset_errors.sum());
    end

    // Every flop that the RTL resets must show its reset value
    for (int c = 0; c < chains; c++) begin
      $display("chain %0d: %0d flops checked after rst_n, %0d without a reset in the RTL not checked, %0d mismatches",
               c, reset_checked[c], length[c] - reset_checked[c], reset_errors[c]);
      checked_total += reset_checked[c];
      errors_total += reset_errors[c];
    end
    if (checked_total == 0)
      $fatal(1, "SCAN FAIL: no flop has a reset from rst_n");
    if (errors_total != 0)
      $fatal(1, "SCAN FAIL: %0d flops did not reset from rst_n in test mode", errors_total);
  endtask

  initial begin
    int total;
    bit failed;
    real start;

    read_chains();
    read_reset_bits();

    // Reset in test mode, which rst_n alone controls
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    $display("test mode, scan_en high, reset released at %0t", $time);

    // Draw a pattern of twice the longest chain for each chain
    total = 2 * longest;
    for (int c = 0; c < chains; c++)
      for (int i = 0; i < total; i++)
        pattern[c].push_back(1'($urandom));
    for (int c = 0; c < chains; c++)
      scan_in[c] = pattern[c][0];
    start = $realtime;

    // Strobe at each falling edge, then drive the next bit
    for (int shifts = 1; shifts < total; shifts++) begin
      @(negedge clk);
      for (int c = 0; c < chains; c++) begin
        if (shifts >= length[c] && shifts < length[c] + length[c]) begin
          logic expected;
          expected = pattern[c][shifts - length[c]] ^ invert[c][0];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            errors[c]++;
            if (errors[c] <= MAX_REPORTS)
              $error("chain %0d: shift %0d gave %b for bit %0d, expected %b",
                     c, shifts, scan_out[c], shifts - length[c], expected);
          end
        end
        scan_in[c] = pattern[c][shifts];
      end
      if (shifts % 500 == 0)
        $display("%0d of %0d shifts, %0d mismatches", shifts, total - 1, errors.sum());
    end

    // Every bit must come out, one chain length later
    failed = 0;
    for (int c = 0; c < chains; c++) begin
      $display("chain %0d: %0d bits checked through %0d flops and %0d lockup latches, %0d wrong",
               c, checked[c], length[c], lockups[c], errors[c]);
      if (errors[c] != 0 || checked[c] != length[c])
        failed = 1;
    end
    $display("%0d shifts at %0.1f ns in %0.1f us", total - 1, PERIOD_NS, ($realtime - start) / 1000.0);
    if (failed)
      $fatal(1, "SCAN FAIL");

    test_reset();
    $display("SCAN PASS");
    $finish;
  end
endmodule
