// Scan capture testbench

`timescale 1ns/1ps

module plcrx_scan_capture_tb;
  localparam real PERIOD_NS = 40.0;
  localparam int MAX_CHAINS = 2;
  localparam int MAX_PATTERNS = 4;
  localparam int MAX_REPORTS = 8;
  localparam int MAX_UNKNOWN_REPORTS = 100;
  localparam real STROBE_NS = 30.0;

  logic clk = 1'b0;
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

  always #(PERIOD_NS / 2) clk = ~clk;

  int seed;
  int chains;
  int length [MAX_CHAINS];
  int invert [MAX_CHAINS];
  int longest;
  int patterns;
  real enable_after [MAX_PATTERNS];
  real input_after [MAX_PATTERNS];
  string flop [MAX_CHAINS][$];
  bit load [MAX_PATTERNS][MAX_CHAINS][$];
  logic unload [MAX_PATTERNS][MAX_CHAINS][$];
  logic expected [MAX_PATTERNS][MAX_CHAINS][$];
  bit have_expected;
  int checked [MAX_PATTERNS][MAX_CHAINS];
  int unknown [MAX_PATTERNS][MAX_CHAINS];
  int errors [MAX_PATTERNS][MAX_CHAINS];
  int changed [MAX_PATTERNS][MAX_CHAINS];

  // Read the chains found in the netlist and each flop's name, nearest scan_out first
  task automatic read_chains();
    if (!$value$plusargs("scan_chains=%d", chains) || chains < 1 || chains > MAX_CHAINS)
      $fatal(1, "SCAN FAIL: +scan_chains is missing or out of range");
    longest = 0;
    for (int c = 0; c < chains; c++) begin
      string name;
      string path;
      string line;
      int file;
      name = $sformatf("scan_length_%0d=%%d", c);
      if (!$value$plusargs(name, length[c]) || length[c] < 1)
        $fatal(1, "SCAN FAIL: no length for chain %0d", c);
      name = $sformatf("scan_invert_%0d=%%d", c);
      if (!$value$plusargs(name, invert[c]))
        $fatal(1, "SCAN FAIL: no polarity for chain %0d", c);
      name = $sformatf("scan_reset_%0d=%%s", c);
      if (!$value$plusargs(name, path))
        $fatal(1, "SCAN FAIL: no flop list for chain %0d", c);
      file = $fopen(path, "r");
      if (file == 0)
        $fatal(1, "SCAN FAIL: cannot read %s", path);
      while ($fgets(line, file) != 0) begin
        string load_bit;
        string reset_bit;
        string name_read;
        if ($sscanf(line, "%s %s %s", load_bit, reset_bit, name_read) != 3)
          $fatal(1, "SCAN FAIL: unreadable line in %s: %s", path, line);
        flop[c].push_back(name_read);
      end
      $fclose(file);
      if (flop[c].size() != length[c])
        $fatal(1, "SCAN FAIL: %s lists %0d flops for a chain of %0d", path, flop[c].size(), length[c]);
      if (length[c] > longest)
        longest = length[c];
      $display("chain %0d: %0d flops", c, length[c]);
    end
  endtask

  // Read the patterns' count and when scan_en and scan_in move after the clk edge in each
  task automatic read_patterns();
    if (!$value$plusargs("patterns=%d", patterns) || patterns < 1 || patterns > MAX_PATTERNS)
      $fatal(1, "SCAN FAIL: +patterns is missing or out of range");
    if (!$value$plusargs("seed=%d", seed))
      $fatal(1, "SCAN FAIL: +seed is missing");
    void'($urandom(seed));
    for (int p = 0; p < patterns; p++) begin
      string name;
      name = $sformatf("scan_en_after_%0d=%%f", p);
      if (!$value$plusargs(name, enable_after[p]) || enable_after[p] < 0.0)
        $fatal(1, "SCAN FAIL: no time for scan_en in pattern %0d", p);
      name = $sformatf("scan_in_after_%0d=%%f", p);
      if (!$value$plusargs(name, input_after[p]) || input_after[p] < 0.0 || input_after[p] > STROBE_NS)
        $fatal(1, "SCAN FAIL: no time for scan_in in pattern %0d, or one after the strobe", p);
      $display("pattern %0d: scan_en moves %0.1f ns and scan_in %0.1f ns after the clk edge", p, enable_after[p],
               input_after[p]);
    end

    // Draw one bit a shift for each chain and pattern
    for (int p = 0; p < patterns; p++)
      for (int c = 0; c < chains; c++)
        for (int s = 0; s < longest; s++)
          load[p][c].push_back(1'($urandom));
  endtask

  // Set the macro port registers so that the last load edge writes through every macro and
  // the capture edge leaves it idle, which makes every macro output known at the capture. Each
  // line gives a place in the loaded chain, its bit, and the register that this bit holds that
  // many edges before the load ends.
  task automatic read_preload();
    string path;
    string line;
    int file;
    int count;
    if (!$value$plusargs("scan_preload=%s", path))
      $fatal(1, "SCAN FAIL: +scan_preload is missing");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "SCAN FAIL: cannot read %s", path);
    while ($fgets(line, file) != 0) begin
      int c;
      int place;
      int bit_value;
      int edges;
      string name;
      if ($sscanf(line, "%d %d %d %d %s", c, place, bit_value, edges, name) != 5 || c >= chains || place < 0
          || place + edges >= length[c] || flop[c][place + edges] != name)
        $fatal(1, "SCAN FAIL: unreadable line in %s: %s", path, line);
      for (int p = 0; p < patterns; p++)
        load[p][c][place] = 1'(bit_value);
      count++;
    end
    $fclose(file);
    $display("%0d load bits set for the macros' write-through at the last load edge", count);
  endtask

  // Read the captured bits of a reference run: a header, then each pattern's chain as a string
  task automatic read_expected(string path);
    int file;
    int count;
    string line;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "SCAN FAIL: cannot read %s", path);
    if ($fgets(line, file) == 0 || line != $sformatf("seed %0d patterns %0d chains %0d\n", seed, patterns, chains))
      $fatal(1, "SCAN FAIL: %s was not made with seed %0d, %0d patterns and %0d chains", path, seed, patterns, chains);
    while ($fgets(line, file) != 0) begin
      int p;
      int c;
      string bits;
      if ($sscanf(line, "%d %d %s", p, c, bits) != 3 || p >= patterns || c >= chains || bits.len() != length[c])
        $fatal(1, "SCAN FAIL: unreadable line in %s", path);
      expected[p][c].delete();
      for (int i = 0; i < bits.len(); i++)
        case (bits[i])
          "0": expected[p][c].push_back(1'b0);
          "1": expected[p][c].push_back(1'b1);
          default: expected[p][c].push_back(1'bx);
        endcase
      count++;
    end
    $fclose(file);
    if (count != patterns * chains)
      $fatal(1, "SCAN FAIL: %s holds %0d chains for %0d", path, count, patterns * chains);
    have_expected = 1;
    $display("captured bits expected from %s", path);
  endtask

  // Lower scan_en after the last shift edge, raise it after the capture edge, and return just
  // after the capture edge
  task automatic capture(int p);
    $display("pattern %0d: last load edge at %0.1f ns, scan_en low for the next edge", p, $realtime);
    fork
      begin
        #(enable_after[p]) scan_en = 1'b0;
        #(PERIOD_NS) scan_en = 1'b1;
      end
    join_none
    @(posedge clk);
    $display("pattern %0d: capture edge at %0.1f ns", p, $realtime);
  endtask

  // Shift once through the longest chain, from just after a rising edge: unload pattern out and
  // load pattern in, -1 for none. In each period scan_in changes when the loaded pattern moves
  // it, and scan_out is strobed at STROBE_NS, where the outputs must have settled.
  task automatic shift(int out, int in);
    real drive_after;
    drive_after = in >= 0 ? input_after[in] : 0.0;
    for (int s = 0; s < longest; s++) begin
      #(drive_after);
      for (int c = 0; c < chains; c++) begin
        int position;
        position = s - (longest - length[c]);
        scan_in[c] = in >= 0 && position >= 0 ? load[in][c][position] : 1'b0;
      end
      #(STROBE_NS - drive_after);
      for (int c = 0; c < chains; c++)
        if (out >= 0 && s < length[c])
          strobe(out, c, s);
      @(posedge clk);
      if ((s + 1) % 500 == 0)
        $display("%0d of %0d shifts%s", s + 1, longest,
                 out >= 0 ? $sformatf(", %0d mismatches", total(errors)) : "");
    end
  endtask

  // Compare the bit of one flop with the reference run's, where that bit is known
  task automatic strobe(int p, int c, int position);
    logic value;
    logic kept;
    value = scan_out[c];
    unload[p][c].push_back(value);
    kept = load[p][c][position] ^ invert[c][0];
    if (value !== kept)
      changed[p][c]++;
    if (!have_expected)
      return;
    if ($isunknown(expected[p][c][position])) begin
      unknown[p][c]++;
      return;
    end
    checked[p][c]++;
    if (value !== expected[p][c][position]) begin
      errors[p][c]++;
      if (total(errors) <= MAX_REPORTS)
        $error("pattern %0d chain %0d: %s captured %b, expected %b", p, c, flop[c][position], value,
               expected[p][c][position]);
    end
  endtask

  function automatic int total(int counts [MAX_PATTERNS][MAX_CHAINS]);
    int sum;
    for (int p = 0; p < MAX_PATTERNS; p++)
      for (int c = 0; c < MAX_CHAINS; c++)
        sum += counts[p][c];
    return sum;
  endfunction

  // Write the captured bits in the form that read_expected takes
  task automatic write_unload(string path);
    int file;
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "SCAN FAIL: cannot write %s", path);
    $fwrite(file, "seed %0d patterns %0d chains %0d\n", seed, patterns, chains);
    for (int p = 0; p < patterns; p++)
      for (int c = 0; c < chains; c++) begin
        string bits;
        bits = "";
        for (int i = 0; i < unload[p][c].size(); i++)
          bits = {bits, $sformatf("%b", unload[p][c][i])};
        $fwrite(file, "%0d %0d %s\n", p, c, bits);
      end
    $fclose(file);
    $display("captured bits written to %s", path);
  endtask

  initial begin
    string path;
    bit failed;
    int unknown_bits;
    int all_bits;

    read_chains();
    read_patterns();
    read_preload();
    if ($value$plusargs("capture_expect=%s", path))
      read_expected(path);

    // Reset in test mode with scan_en high, released between clk edges
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    $display("  rst_n rises at %0.3f ns", $realtime);
    repeat (2) @(negedge clk);
    @(posedge clk);

    // Load, capture, and unload each pattern while the next one loads
    shift(-1, 0);
    capture(0);
    for (int p = 1; p <= patterns; p++) begin
      shift(p - 1, p < patterns ? p : -1);
      if (p < patterns)
        capture(p);
    end
    if ($value$plusargs("capture_dump=%s", path))
      write_unload(path);

    // List the unknown captured bits with their flops
    for (int p = 0; p < patterns; p++)
      for (int c = 0; c < chains; c++)
        for (int i = 0; i < unload[p][c].size(); i++)
          if ($isunknown(unload[p][c][i])) begin
            unknown_bits++;
            if (unknown_bits <= MAX_UNKNOWN_REPORTS)
              $display("pattern %0d chain %0d: %s captured %b", p, c, flop[c][i], unload[p][c][i]);
          end
    $display("%0d unknown captured bits", unknown_bits);

    // Require a change from every capture, and a known and matching bit for every flop
    failed = 0;
    all_bits = 0;
    for (int p = 0; p < patterns; p++)
      for (int c = 0; c < chains; c++) begin
        $display("pattern %0d, scan_en %0.1f ns and scan_in %0.1f ns after the edge, chain %0d: %0d bits changed by the capture, %0d checked, %0d unknown in the reference, %0d wrong",
                 p, enable_after[p], input_after[p], c, changed[p][c], checked[p][c], unknown[p][c], errors[p][c]);
        all_bits += length[c];
        if (changed[p][c] == 0)
          failed = 1;
        if (have_expected && (errors[p][c] != 0 || checked[p][c] != length[c]))
          failed = 1;
      end
    if (failed)
      $fatal(1, "SCAN FAIL: %0d mismatches, %0d of %0d bits checked", total(errors), total(checked), all_bits);
    $display("SCAN PASS");
    $finish;
  end
endmodule
