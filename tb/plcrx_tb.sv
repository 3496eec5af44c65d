// Receiver chip testbench

`timescale 1ns / 1ps

module plcrx_tb;

  import plcrx_model_pkg::*;

  localparam real PI = 3.14159265358979;
  localparam real SCK_HALF = 25.0;
  localparam real ADC_PERIOD = 833.3;

  // Chip pins
  logic clk = 0;
  // Start rst_n high so that its first fall is an edge. Asynchronous resets act on the edge in
  // simulation, and a domain whose clock has not yet run would otherwise stay unknown.
  logic rst_n = 1;
  logic adc_clk = 0;
  logic [11:0] adc_data = 0;
  wire [3:0] afe_gain;
  wire afe_en;
  logic zc_in = 0;
  logic spi_sck = 0;
  logic spi_cs_n = 1;
  logic spi_mosi = 0;
  wire spi_miso;
  wire sts_irq;
  wire sts_lock;
  logic test_mode = 0;
  logic scan_en = 0;
  logic bist_en = 0;
  logic [1:0] scan_in = 0;
  wire [1:0] scan_out;

  // Pull spi_miso weakly, so a released pin reads the pull value
  logic miso_pull = 0;
  assign (weak0, weak1) spi_miso = miso_pull;

  plcrx_chip dut (
    .clk(clk),
    .rst_n(rst_n),
    .adc_clk(adc_clk),
    .adc_data(adc_data),
    .afe_gain(afe_gain),
    .afe_en(afe_en),
    .zc_in(zc_in),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .sts_irq(sts_irq),
    .sts_lock(sts_lock),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_en(bist_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "rx_frame";
  real period_ns = 8.68;
  int errors = 0;
  int checks = 0;
  bit reset_done = 0;
  plcrx_model model;

  // Error reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= 60) $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  // Core clock. clk_hold keeps it low, for a reset_write probe without edges.
  bit clk_hold = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.68;
    forever begin
      #(period_ns / 2.0);
      if (clk || !clk_hold) clk = ~clk;
    end
  end

  // ADC clock schedule, one entry per rising edge
  real adc_period = ADC_PERIOD;
  real adc_jitter = 0.0;
  real adc_times[$];
  int unsigned adc_random = 1;
  int adc_edges = 0;
  int adc_values[int];
  int sample_plan[$];
  int idle_mode = 0;
  int noise_amplitude = 60;
  int dc_level = 120;
  int square_level = 75;
  bit adc_running = 1;

  function automatic int unsigned next_random(ref int unsigned state);
    state = state * 1664525 + 1013904223;
    return state;
  endfunction

  function automatic real edge_time(int index);
    while (adc_times.size() <= index) begin
      real step = adc_period;
      if (adc_jitter > 0.0) step += adc_jitter * (real'(next_random(adc_random) % 2001) / 1000.0 - 1.0);
      adc_times.push_back(adc_times[adc_times.size() - 1] + step);
    end
    return adc_times[index];
  endfunction

  // Change the period from the edge after the next one on
  function automatic void set_adc_period(real period, real jitter);
    while (adc_times.size() > adc_edges + 1) void'(adc_times.pop_back());
    adc_period = period;
    adc_jitter = jitter;
  endfunction

  function automatic int clip12(real value);
    int rounded = $rtoi($floor(value + 0.5));
    if (rounded > 2047) return 2047;
    if (rounded < -2048) return -2048;
    return rounded;
  endfunction

  function automatic int noise();
    if (noise_amplitude == 0) return 0;
    return int'($urandom_range(2 * noise_amplitude, 0)) - noise_amplitude;
  endfunction

  // The virus's samples come from the bench's own generator, so that every simulator sends the same
  int unsigned sample_random = 32'h5EED_0001;

  function automatic int idle_sample();
    case (idle_mode)
      1: return int'($urandom_range(4095, 0)) - 2048;
      2: return int'(next_random(sample_random) >> 20) - 2048;
      3: return (adc_edges % 2 == 0) ? square_level : -square_level;
      default: return clip12(real'(dc_level + noise()));
    endcase
  endfunction

  // Accepted samples go to the model as they arrive
  int accept_from = -1;
  int accept_to = -1;
  bit zc_pending = 0;
  bit trace = 0;
  bit model_locked[$];
  bit [31:0] model_status[$];
  int status_edges[$];
  bit status_watch = 0;
  int status_follow_checks = 0;
  int lock_pin_rises = 0;
  bit lock_monitor = 0;
  event adc_rise;

  initial begin
    adc_random = 32'h1234_5678 ^ test_name.len();
    adc_times.push_back(400.0);
    forever begin
      real rise;
      real next_rise;
      int value;
      rise = edge_time(adc_edges);
      #(rise - $realtime);
      adc_clk = 1;
      value = $signed(adc_data);
      adc_values[adc_edges] = value;
      if (lock_monitor) check_lock_pin();
      if (accept_from >= 0 && adc_edges >= accept_from && (accept_to < 0 || adc_edges <= accept_to)) begin
        bit [31:0] status_before;
        status_before = model.status();
        model.pass(value, zc_pending);
        zc_pending = 0;
        if (trace) $display("pass %0d o %0d sample %0d U %0d D %0d P %0d state %0d blank %0d/%0d at %0.1f", model.pass_count - 1,
                            (model.pass_count - 1) % model.chirp_len, value, model.last_up, model.last_down,
                            model.preamble[(model.pass_count - 1) % model.chirp_len], model.state, model.last_blank, model.blank_en, $realtime);
        model_locked.push_back(model.state != SEARCH);
        model_status.push_back(model.status());
        if (status_watch && model.status() != status_before) status_edges.push_back(adc_edges);
      end
      -> adc_rise;
      adc_edges++;
      next_rise = edge_time(adc_edges);
      #((next_rise - rise) / 2.0);
      adc_clk = 0;
      value = (sample_plan.size() > 0) ? sample_plan.pop_front() : idle_sample();
      adc_data = 12'(value);
    end
  end

  // sts_lock at each sample edge shows every decision made two or more passes before
  function automatic void check_lock_pin();
    int size = model_locked.size();
    if (size < 2) return;
    if (model_locked[size - 1] == model_locked[size - 2]) begin
      checks++;
      if (sts_lock !== model_locked[size - 2])
        fail($sformatf("sts_lock %b two sample periods after the model %s (pass %0d)", sts_lock,
                       model_locked[size - 2] ? "locked" : "returned to search", size - 2));
    end
  endfunction

  always @(posedge sts_lock) if (reset_done && !bist_en) lock_pin_rises++;

  always @(sts_lock) if (trace) $display("sts_lock %b at pass %0d", sts_lock, model.pass_count);

  // Released spi_miso reads the pull in both directions. The probes take turns on the
  // pull, since a watcher that flips it inside another probe's window reads as a driven pin.
  bit miso_probe = 0;

  task automatic check_miso_released(string where);
    bit saved;
    wait (!miso_probe);
    miso_probe = 1;
    saved = miso_pull;
    miso_pull = 0;
    #0.5;
    checks++;
    if (spi_miso !== 1'b0) fail($sformatf("spi_miso driven (%b) %s, pull low", spi_miso, where));
    miso_pull = 1;
    #0.5;
    if (spi_miso !== 1'b1) fail($sformatf("spi_miso driven (%b) %s, pull high", spi_miso, where));
    miso_pull = saved;
    miso_probe = 0;
  endtask

  // The MISO pad must follow spi_cs_n within 30 ns, so that the next target can drive the
  // line one SCK period later. On a netlist with the layout's delays it takes 10.5 ns at slow.
  localparam real MISO_RELEASE = 30.0;
  realtime cs_high_since = 0.0;
  always @(posedge spi_cs_n) cs_high_since = $realtime;

  // Watch spi_miso between frames
  initial begin
    forever begin
      #997;
      if (reset_done && spi_cs_n && $realtime - cs_high_since >= MISO_RELEASE && !miso_probe) begin
        miso_probe = 1;
        miso_pull = ~miso_pull;
        #0.5;
        if (spi_cs_n && spi_miso !== miso_pull) fail($sformatf("spi_miso %b with spi_cs_n high", spi_miso));
        miso_probe = 0;
      end
    end
  end

  // SPI host, mode 0 at 20 MHz
  bit spi_busy = 0;
  real release_after = 30.0;
  real frame_start = 0.0;

  // Host frames go through a queue to one process. The helpers are class methods, so each exists once
  typedef struct {
    bit write;
    int address;
    bit [31:0] data;
    int edges;
  } spi_request_t;

  spi_request_t spi_requests[$];
  bit [31:0] spi_results[int];
  int spi_completed = 0;

  class host;
    static int issued = 0;

    static task frame(input bit write, input int address, input bit [31:0] data, output bit [31:0] read_data,
                      input int edges = 0);
      spi_request_t request;
      int ticket;
      ticket = issued;
      request.write = write;
      request.address = address;
      request.data = data;
      request.edges = (edges != 0) ? edges : (write ? 48 : 64);
      issued++;
      spi_requests.push_back(request);
      wait (spi_completed > ticket);
      read_data = spi_results[ticket];
      spi_results.delete(ticket);
    endtask

    static task write(int address, bit [31:0] data);
      bit [31:0] unused;
      frame(1, address, data, unused);
      if (address < 'h20) model.set_register(address, data);
      if (address == REG_SRESET && data[0]) model.soft_reset();
    endtask

    static task read(int address, output bit [31:0] data);
      frame(0, address, 0, data);
    endtask

    static function void check(string what, longint actual, longint expected);
      checks++;
      if (actual != expected) fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, actual, expected));
    endfunction

    static task expect_word(int address, bit [31:0] expected, string what, bit [31:0] mask = 32'hFFFF_FFFF);
      bit [31:0] data;
      read(address, data);
      check($sformatf("%s (0x%04h)", what, address), data & mask, expected & mask);
    endtask

    // Rising edge 48 of a write at a set time after an ADC edge
    static task write_at(int address, bit [31:0] data, int edge_index, real offset);
      real start;
      while (spi_busy || spi_requests.size() > 0) #10;
      start = edge_time(edge_index) + offset - (30.0 + 47.0 * 50.0 + SCK_HALF);
      if (start < $realtime) fail($sformatf("timed write to 0x%0h is late by %0.1f ns (edge %0d, now at edge %0d)", address, $realtime - start, edge_index, adc_edges));
      else #(start - $realtime);
      if (trace) $display("timed write 0x%0h starts at %0.1f for edge %0d at %0.1f", address, $realtime, edge_index,
                          edge_time(edge_index));
      write(address, data);
      if (trace) $display("timed write 0x%0h done at %0.1f", address, $realtime);
    endtask

    // Rising edge 16 of a read at a set time after an ADC edge
    static task read_at(int address, output bit [31:0] data, input int edge_index, input real offset);
      real start;
      while (spi_busy || spi_requests.size() > 0) #10;
      start = edge_time(edge_index) + offset - (30.0 + 15.0 * 50.0 + SCK_HALF);
      if (start < $realtime) fail($sformatf("timed read of 0x%0h is late by %0.1f ns (edge %0d, now at edge %0d)", address, $realtime - start, edge_index, adc_edges));
      else #(start - $realtime);
      read(address, data);
    endtask

    static task read_slots(int lane, output bit [31:0] slots[32]);
      for (int i = 0; i < 32; i++) read(LANE_BASE + 64 * lane + 32 + i, slots[i]);
    endtask
  endclass

  initial begin
    forever begin
      spi_request_t request;
      bit [63:0] frame_bits;
      bit [31:0] read_data;
      wait (spi_requests.size() > 0);
      request = spi_requests.pop_front();
      frame_bits = {request.write, 15'(request.address), request.write ? request.data : 32'h0, 16'h0};
      spi_busy = 1;
      read_data = 0;
      spi_cs_n = 0;
      frame_start = $realtime;
      #30;
      for (int edge_number = 1; edge_number <= request.edges; edge_number++) begin
        spi_mosi = (edge_number <= 64) ? frame_bits[64 - edge_number] : 1'b0;
        #24;
        if (!request.write && edge_number >= 33 && edge_number <= 64) read_data = {read_data[30:0], spi_miso === 1'b1};
        if (!request.write && edge_number <= 32 && reset_done && rst_n && spi_miso !== 1'b0)
          fail($sformatf("spi_miso %b before the data phase, edge %0d, address 0x%0h", spi_miso, edge_number,
                         request.address));
        #1;
        spi_sck = 1;
        if (edge_number == request.edges && release_after < SCK_HALF) begin
          #(release_after);
          spi_cs_n = 1;
          #(SCK_HALF - release_after);
          spi_sck = 0;
        end else begin
          #(SCK_HALF);
          spi_sck = 0;
        end
      end
      if (!spi_cs_n) begin
        #(release_after - SCK_HALF);
        spi_cs_n = 1;
      end
      spi_mosi = 0;
      #1;
      if (cs_high_since + MISO_RELEASE - 1.0 > $realtime) #(cs_high_since + MISO_RELEASE - 1.0 - $realtime);
      if (rst_n) check_miso_released($sformatf("30 ns after the frame to 0x%0h ended", request.address));
      #49;
      spi_results[spi_completed] = read_data;
      spi_completed++;
      spi_busy = 0;
    end
  end

  // First ADC edge that a timed write can still reach
  function automatic int write_edge();
    int index = adc_edges;
    while (edge_time(index) + 60.0 - (30.0 + 47.0 * 50.0 + SCK_HALF) < $realtime + 100.0) index++;
    return index;
  endfunction

  // Enable or stop reception at a known sample
  task automatic rx_enable_at(int edge_index, bit [31:0] ctrl);
    accept_from = edge_index + 1;
    accept_to = -1;
    model.enable();
    model_locked.delete();
    model_status.delete();
    status_edges.delete();
    host::write_at(REG_CTRL, ctrl, edge_index, 60.0);
  endtask

  task automatic rx_disable_at(int edge_index, bit [31:0] ctrl);
    accept_to = edge_index;
    host::write_at(REG_CTRL, ctrl, edge_index, 60.0);
    model.disable_receiver();
  endtask

  task automatic wait_edge(int edge_index);
    while (adc_edges <= edge_index) @(adc_rise);
  endtask

  // Chip reset, host waits one SCK period after it
  task automatic chip_reset(real length);
    rst_n = 0;
    #(length);
    rst_n = 1;
    #55;
  endtask

  task automatic check_reset_outputs(string where);
    checks++;
    if (sts_irq !== 1'b0) fail($sformatf("sts_irq %b %s", sts_irq, where));
    if (sts_lock !== 1'b0) fail($sformatf("sts_lock %b %s", sts_lock, where));
    if (afe_en !== 1'b0) fail($sformatf("afe_en %b %s", afe_en, where));
    if (afe_gain !== 4'd0) fail($sformatf("afe_gain %b %s", afe_gain, where));
    if (scan_out !== 2'b00) fail($sformatf("scan_out %b %s", scan_out, where));
  endtask

  // Chirp taps and samples
  real f_low = 0.05;
  real f_high = 0.22;

  function automatic real chirp_phase(bit down, int t);
    real start = down ? f_high : f_low;
    real slope = (down ? (f_low - f_high) : (f_high - f_low)) / real'(model.chirp_len);
    return 2.0 * PI * (start * t + 0.5 * slope * t * t);
  endfunction

  function automatic int round_real(real value);
    return $rtoi($floor(value + 0.5));
  endfunction

  function automatic bit [31:0] chirp_tap_word(int k, bit [7:0] spare);
    int t = model.chirp_len - 1 - k;
    int up_i = round_real(31.0 * $cos(chirp_phase(0, t)));
    int up_q = round_real(31.0 * $sin(chirp_phase(0, t)));
    int down_i = round_real(31.0 * $cos(chirp_phase(1, t)));
    int down_q = round_real(31.0 * $sin(chirp_phase(1, t)));
    return {spare[7:6], 6'(down_q), spare[5:4], 6'(down_i), spare[3:2], 6'(up_q), spare[1:0], 6'(up_i)};
  endfunction

  // Alternate the extreme tap values word by word for the most toggling
  function automatic bit [31:0] toggle_tap_word(int k);
    bit [15:0] up = (k % 2 == 0) ? 16'hE0E0 : 16'h1F1F;
    bit [15:0] down = (k % 2 == 0) ? 16'h1FE0 : 16'hE01F;
    return {down, up};
  endfunction

  task automatic load_taps(int kind);
    for (int lane = 0; lane < model.num_lanes; lane++) begin
      for (int word = 0; word < 32; word++) begin
        int k = 32 * lane + word;
        bit [31:0] value = (kind == 0) ? chirp_tap_word(k, 8'(k * 37)) : toggle_tap_word(k);
        host::write(LANE_BASE + 64 * lane + word, value);
        model.set_lane_word(lane, word, value);
      end
    end
  endtask

  task automatic load_mask(int node, bit [31:0] value);
    host::write(MASK_BASE + node, value);
    model.mask_words[node] = value;
  endtask

  // The preamble macro powers up unknown and the receiver writes only offsets below L, so
  // give every word that a run compares a known value first. Words at L and above must keep it.
  task automatic load_preamble(int offsets[$]);
    bit [31:0] value;
    foreach (offsets[i]) begin
      value = 32'hA5C3_0000 ^ (32'h0001_0307 * offsets[i]);
      host::write(PREAMBLE_BASE + offsets[i], value);
      model.preamble[offsets[i]] = value;
    end
  endtask

  // Add the offsets that a list of preamble words lacks. The lists were set at six lanes, so
  // offsets from the chirp length keep the same places of the period at every lane count.
  function automatic void add_preamble_words(ref int words[$], input int more[$]);
    foreach (more[i]) begin
      bit found = 0;
      foreach (words[j]) if (words[j] == more[i]) found = 1;
      if (!found) words.push_back(more[i]);
    end
  endfunction

  // Some combiner word of the frame at each saturation limit
  function automatic bit combiner_at_both_limits();
    bit high = 0;
    bit low = 0;
    for (int s = 0; s < model.symbols; s++) begin
      if (model.combiner[s] == 64'sd2147483647) high = 1;
      if (model.combiner[s] == -64'sd2147483648) low = 1;
    end
    return high && low;
  endfunction

  function automatic void add_chirp(bit down, real amplitude, real theta);
    for (int t = 0; t < model.chirp_len; t++)
      sample_plan.push_back(clip12(dc_level + amplitude * $cos(chirp_phase(down, t) + theta) + noise()));
  endfunction

  function automatic void add_noise(int count);
    for (int i = 0; i < count; i++) sample_plan.push_back(clip12(real'(dc_level + noise())));
  endfunction

  // Frame builder: preamble, sync and data chirps
  int frame_bits[$];

  function automatic void add_frame(int preamble, int sync_chirps, int symbols, int repeats, real amplitude);
    frame_bits.delete();
    for (int s = 0; s < symbols; s++) frame_bits.push_back($urandom_range(1, 0));
    add_frame_chirps(preamble, sync_chirps, repeats, amplitude);
  endfunction

  // Chirps of a frame whose symbols are already in frame_bits
  function automatic void add_frame_chirps(int preamble, int sync_chirps, int repeats, real amplitude);
    for (int i = 0; i < preamble; i++) add_chirp(0, amplitude, 0.3 * i);
    for (int i = 0; i < sync_chirps; i++) add_chirp(1, amplitude, 0.7 + 0.2 * i);
    for (int r = 0; r < repeats; r++)
      for (int s = 0; s < frame_bits.size(); s++) add_chirp(frame_bits[s] == 0, amplitude, 1.1 * s + 0.4 * r);
  endfunction

  // Wait until the planned samples have all been sent
  task automatic wait_plan_sent();
    while (sample_plan.size() > 0) @(adc_rise);
  endtask

  // Lane sample slots against the model window, at any rotation
  function automatic bit slots_match(bit [31:0] slots[32], plcrx_model reference, int lane);
    for (int rotation = 0; rotation < 32; rotation++) begin
      for (int direction = 0; direction < 2; direction++) begin
        bit same = 1;
        for (int j = 0; j < 32 && same; j++) begin
          int slot = direction ? (rotation - j + 32) % 32 : (rotation + j) % 32;
          if (slots[slot][12:0] != reference.window_word(32 * lane + j)[12:0]) same = 0;
        end
        if (same) return 1;
      end
    end
    return 0;
  endfunction

  // Front end replay of one candidate sample sequence
  function automatic plcrx_model replay(int first, int last, int gap_start, int gap_length);
    plcrx_model reference = new();
    reference.frontend_only = 1;
    reference.set_register(REG_CTRL, {30'd0, model.blank_en, 1'b1});
    reference.dc_shift = model.dc_shift;
    reference.factor = model.factor;
    reference.env_shift = model.env_shift;
    reference.holdoff = model.holdoff;
    reference.floor_level = model.floor_level;
    for (int i = first; i <= last; i++)
      if (i < gap_start || i >= gap_start + gap_length) reference.pass(adc_values[i]);
    return reference;
  endfunction

  // Test selection and top-level sequence. A run may name a second test with +then=NAME, which
  // starts from a fresh reset and model, so that two short tests share one run.
  string then_name = "";
  real watchdog_us = 4000.0;

  function automatic real watchdog_for(string name);
    case (name)
      "virus": return 5000.0;
      "resets": return 13000.0;
      "sync_timeout": return 16000.0;
      "frame_lower": return 24000.0;
`ifdef PLCRX_NETLIST
      "reset_write": return 12000.0;
`endif
      default: return 8000.0;
    endcase
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("then=%s", then_name));
    trace = $test$plusargs("trace");
    model = new();
    watchdog_us = watchdog_for(test_name);
    if (then_name != "") watchdog_us += watchdog_for(then_name);
    #(watchdog_us * 1000.0);
    $display("ERROR %0.1f ns: watchdog after %0.0f us", $realtime, watchdog_us);
    errors++;
    $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

  // Every edge of rst_n in the bist run, so that the timing checks of a netlist with delays can
  // be placed against the resets
  always @(rst_n)
    if (test_name == "bist") $display("  rst_n %s at %0.3f ns", rst_n ? "rises" : "falls", $realtime);

  // Print STATUS changes while tracing
  initial begin
    bit [31:0] status;
    bit [31:0] last_status;
    #1;
    if ($test$plusargs("trace_status")) begin
      last_status = 32'hFFFF_FFFF;
      forever begin
        wait (reset_done);
        #2000;
        if (!spi_busy && spi_requests.size() == 0 && accept_from >= 0 && accept_to < 0) begin
          host::read(REG_STATUS, status);
          if (status != last_status) $display("STATUS 0x%08h at pass %0d, model 0x%08h", status, model.pass_count,
                                              model.status());
          last_status = status;
        end
      end
    end
  end

  task automatic run_test(string name);
    case (name)
      "rx_frame": test_rx_frame(0);
      "full_scale": test_rx_frame(1);
      "blanking": test_blanking();
      "access": test_access();
      "resets": test_resets();
      "spi_edge": test_spi_edge();
      "gain": test_gain();
      "crossing": test_crossing();
      "preamble_age": test_preamble_age();
      "bist": begin
        test_bist();
        test_bist_abort();
      end
      "virus": test_virus();
      "sync_timeout": test_sync_timeout();
      "frame_lower": test_frame_lower();
      "blank_write": test_blank_write();
`ifdef PLCRX_NETLIST
      "reset_write": test_reset_write();
`endif
      default: fail({"unknown test ", name});
    endcase
  endtask

  // Clear what one test leaves behind in the bench and the model, ahead of the next test's reset
  task automatic fresh_bench();
    quiet_host();
    lock_monitor = 0;
    accept_from = -1;
    accept_to = -1;
    zc_pending = 0;
    model_locked.delete();
    model_status.delete();
    status_edges.delete();
    sample_plan.delete();
    idle_mode = 0;
    noise_amplitude = 60;
    dc_level = 120;
    set_adc_period(ADC_PERIOD, 0.0);
    irq_enable = 0;
    reset_done = 0;
    lock_pin_rises = 0;
    model = new();
  endtask

  initial begin
    $display("Run %s, core clock %0.3f ns", test_name, period_ns);
    #1;
    run_test(test_name);
    if (then_name != "") begin
      $display("Run %s: %0d checks so far, %0d errors; then %s", test_name, checks, errors, then_name);
      fresh_bench();
      run_test(then_name);
    end
    $display("Run %s: %0d checks (%0d STATUS reads after decisions), %0d errors", test_name, checks,
             status_follow_checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

  // Reset from power-up and check the outputs
  task automatic power_up();
    rst_n = 0;
    #150;
    check_reset_outputs("in reset");
    check_miso_released("in reset");
    rst_n = 1;
    #55;
    reset_done = 1;
    check_reset_outputs("after reset");
    read_lanes();
  endtask

  function automatic bit [31:0] id_value();
    return {16'h504C, 8'(model.num_lanes), 8'h01};
  endfunction

  // Lane count from ID
  task automatic read_lanes();
    bit [31:0] id;
    host::read(REG_ID, id);
    checks++;
    if (id[31:16] != 16'h504C || id[7:0] != 8'h01 || id[15:8] < 6 || id[15:8] > 9) fail($sformatf("ID 0x%08h", id));
    else model.set_lanes(id[15:8]);
  endtask

  // Register words from their fields
  function automatic bit [31:0] frame_word(int pre_min, int sync_chirps, int symbols, int repeats, int blank_weight);
    return {5'd0, 3'(blank_weight), 4'(repeats), 3'd0, 9'(symbols - 1), 4'(sync_chirps), 4'(pre_min)};
  endfunction

  function automatic bit [31:0] scale_word(int energy_shift, int soft_shift, int pre_age);
    return {12'd0, 4'(pre_age), 3'd0, 5'(soft_shift), 2'd0, 6'(energy_shift)};
  endfunction

  function automatic bit [31:0] blank_word(int factor, int env_shift, int holdoff, int floor_level);
    return {4'd0, 12'(floor_level), 8'(holdoff), 4'(env_shift), 4'(factor)};
  endfunction

  // Registers as a receive run sets them
  task automatic configure_receiver(bit [31:0] frame, bit [31:0] scale, bit [31:0] lock_threshold, bit [31:0] blank);
    host::write(REG_DC, 32'd5);
    host::write(REG_BLANK, blank);
    host::write(REG_NODE, 32'd77);
    host::write(REG_SCALE, scale);
    host::write(REG_FRAME, frame);
    host::write(REG_LOCK_TH, lock_threshold);
  endtask

  // Status, peak and zero-cross registers and the pins with RX_EN clear
  task automatic check_reception_registers(string what);
    host::expect_word(REG_STATUS, model.status(), {what, " STATUS"});
    checks++;
    if (sts_lock !== 1'b0) fail($sformatf("%s sts_lock %b with RX_EN clear", what, sts_lock));
    host::expect_word(REG_PEAK, model.peak(), {what, " PEAK"});
    host::expect_word(REG_ZC, model.zc, {what, " ZC"});
    host::expect_word(REG_ZC_COUNT, model.zc_count, {what, " ZC_COUNT"});
    checks++;
    if (sts_irq !== |(model.status() & model_irq_enable()))
      fail($sformatf("%s sts_irq %b, STATUS 0x%0h, IRQ_EN 0x%0h", what, sts_irq, model.status(), model_irq_enable()));
  endtask

  // Results of a finished reception against the model
  task automatic check_reception(string what, int preamble_words[$]);
    bit [31:0] data;
    int expected_count = model.queue.size();

    check_reception_registers(what);

    // Pop every soft value
    for (int i = 0; i < expected_count + 1; i++) begin
      bit [31:0] expected = model.pop_soft();
      host::read(REG_SOFT, data);
      host::check($sformatf("%s SOFT read %0d", what, i), data, expected);
    end
    host::expect_word(REG_STATUS, model.status(), {what, " STATUS after the reads"});

    // Compare the combiner and preamble words
    for (int s = 0; s < COMBINER_WORDS; s++)
      if (model.combiner_written[s] && (s < 20 || s % 64 == 0))
        host::expect_word(COMBINER_BASE + s, model.combiner_word(s), $sformatf("%s combiner word %0d", what, s));
    foreach (preamble_words[i])
      host::expect_word(PREAMBLE_BASE + preamble_words[i], model.preamble_word(preamble_words[i]),
                  $sformatf("%s preamble word %0d", what, preamble_words[i]));
  endtask

  bit [31:0] irq_enable = 0;
  function automatic bit [31:0] model_irq_enable();
    return irq_enable;
  endfunction

  // STATUS while passes run, read away from any pass that can change it
  task automatic check_status_live(string what);
    bit [31:0] status;
    bit [31:0] expected;
    int offset;
    forever begin
      offset = model.pass_count % model.chirp_len;
      if ((model.state == SEARCH || (offset + model.chirp_len - model.lock_offset) % model.chirp_len > 4) &&
          (offset + model.chirp_len - model.lock_offset) % model.chirp_len < model.chirp_len - 4 &&
          offset > 3 && offset < model.chirp_len - 6 && !model.search_restart)
        break;
      @(adc_rise);
    end
    host::read(REG_STATUS, status);
    expected = model.status();
    host::check({what, " STATUS while receiving"}, status, expected);
    checks++;
    if (sts_lock !== expected[0]) fail($sformatf("%s sts_lock %b while receiving", what, sts_lock));
  endtask

  // Read STATUS with edge 16 two sample periods after each pass that changed it
  initial begin
    forever begin
      int edge_index;
      int pass_index;
      real start;
      bit [31:0] status;
      wait (status_edges.size() > 0);
      edge_index = status_edges.pop_front();
      pass_index = edge_index - accept_from;
      start = edge_time(edge_index + 2) - (30.0 + 15.0 * 50.0 + SCK_HALF);
      if (spi_busy || spi_requests.size() > 0 || start < $realtime) continue;
      #(start - $realtime);
      if (!status_watch || spi_busy || spi_requests.size() > 0) continue;
      host::read(REG_STATUS, status);

      // Skip the comparison when other traffic delayed the frame
      if (frame_start > start + 1.0 || model_status.size() <= pass_index + 2) continue;
      checks++;
      status_follow_checks++;
      if (status != model_status[pass_index] && status != model_status[pass_index + 1] &&
          status != model_status[pass_index + 2])
        fail($sformatf("STATUS 0x%08h two sample periods after pass %0d, model 0x%08h before and 0x%08h after",
                       status, pass_index, pass_index > 0 ? model_status[pass_index - 1] : 0,
                       model_status[pass_index]));
    end
  end

  // Lane 0 and last lane slots against the model window
  task automatic check_window(string what, int lanes[$]);
    bit [31:0] slots[32];
    foreach (lanes[i]) begin
      host::read_slots(lanes[i], slots);
      checks++;
      if (!slots_match(slots, model, lanes[i])) begin
        fail($sformatf("%s: lane %0d sample slots differ from the model window", what, lanes[i]));
        for (int j = 0; j < 4; j++)
          $display("  slot %0d 0x%04h, window k=%0d 0x%04h", j, slots[j], 32 * lanes[i] + j,
                   model.window_word(32 * lanes[i] + j));
      end
    end
  endtask

  // Normal reception
  task automatic test_rx_frame(bit full_scale);
    bit [31:0] data;
    int start_edge;
    int stop_edge;
    int preamble_words[$] = '{0, 1, 100, 200, 254, 255};
    real amplitude = full_scale ? 1950.0 : 500.0;
    int full_shift;

    power_up();
    add_preamble_words(preamble_words, '{model.chirp_len + 8, model.chirp_len + 62, model.chirp_len + 63});
    load_taps(0);
    load_mask(77, full_scale ? 32'hFFFF_FFFF : 32'hFFFF_7FDF);
    load_preamble(preamble_words);
    // At full scale U and D saturate, so two rounds drive the combiner sums to both limits.
    // The energies grow with the lane count, and above six lanes the mismatched chirp would
    // saturate as well, so the shift gains a bit for each doubling of the lanes above six.
    full_shift = 8 + $clog2((model.num_lanes + 5) / 6);
    if (full_scale) configure_receiver(frame_word(2, 1, 4, 2, 2), scale_word(full_shift, 18, 2), 32'h0100_0000, 32'h0064_0A48);
    else configure_receiver(frame_word(2, 2, 5, 2, 2), scale_word(16, 19, 3), 32'h0004_0000, 32'h0064_0A48);
    irq_enable = 32'h0D;
    host::write(REG_IRQ_EN, irq_enable);
    host::expect_word(REG_FRAME, model.pre_min | (model.sync_chirps << 4) | ((model.symbols - 1) << 8) |
                (model.repeats << 20) | (model.blank_weight << 24), "FRAME");

    // Enable at a known sample and send one frame
    start_edge = write_edge();
    rx_enable_at(start_edge, 32'h5);
    wait_edge(start_edge);
    sample_plan.delete();
    add_noise(37);
    // Fix the symbols at full scale, because the combiner reaches both limits only when a
    // down-chirp and an up-chirp fall at the symbols whose phases give the widest metrics
    if (full_scale) begin
      frame_bits = '{0, 0, 0, 1};
      add_frame_chirps(model.pre_min + 1, model.sync_chirps, model.repeats, amplitude);
    end else begin
      add_frame(model.pre_min + 1, model.sync_chirps, model.symbols, model.repeats, amplitude);
    end
    add_noise(300);
    lock_monitor = 1;
    status_watch = 1;

    // Zero-cross edge half way between two samples
    wait_edge(start_edge + 150);
    #400 zc_in = 1;
    zc_pending = 1;
    #2000 zc_in = 0;
    $display("Sending %0d samples from edge %0d", sample_plan.size(), adc_edges);
    wait_plan_sent();
    lock_monitor = 0;
    status_watch = 0;

    $display("Model: locks at passes %p, sync %p, ends %p, %0d soft values, PEAK 0x%08h",
             model.lock_passes, model.sync_passes, model.end_passes, model.pushed.size(), model.peak());
    checks++;
    if (model.end_passes.size() != 1) fail("the model did not receive the frame; the stimulus is wrong");
    if (full_scale) begin
      checks++;
      if (!combiner_at_both_limits()) fail("the combiner sums did not reach both limits; the stimulus is wrong");
    end
    checks++;
    if (lock_pin_rises != model.lock_passes.size())
      fail($sformatf("sts_lock rose %0d times, the model locked %0d times", lock_pin_rises, model.lock_passes.size()));

    // Freeze the preamble words and compare
    check_status_live("frame");
    stop_edge = write_edge();
    rx_disable_at(stop_edge, 32'h4);
    wait_edge(stop_edge + 2);
    check_reception(full_scale ? "full scale" : "frame", preamble_words);
    check_window("window after the frame", '{0, model.num_lanes - 1});
    checks++;
    if (afe_en !== 1'b1) fail("afe_en low with CTRL.AFE_EN set");
    host::expect_word(REG_LOST, 0, "LOST");
    host::read(REG_SAMPLE_CYCLES, data);
    checks++;
    if (data[7:0] < 66 || data[7:0] > 80 || data[31:8] != 0) fail($sformatf("SAMPLE_CYCLES 0x%0h", data));
    host::write(REG_STATUS, 32'h0000_0004);
    model.pkt_done = 0;
    host::expect_word(REG_STATUS, model.status(), "STATUS after clearing PKT_DONE", 32'h0000_1F1F);
    checks++;
    if (sts_irq !== 1'b0) fail("sts_irq still high with every enabled condition clear");
  endtask

  // Impulse blanking and blank weighting
  task automatic test_blanking();
    int start_edge;
    int stop_edge;
    int preamble_words[$] = '{3, 128, 255};
    int base;

    power_up();
    add_preamble_words(preamble_words, '{model.chirp_len + 63});
    load_taps(0);
    load_mask(77, 32'hFFFF_FFFF);
    load_preamble(preamble_words);
    configure_receiver(frame_word(1, 1, 4, 2, 3), scale_word(16, 20, 2), 32'h0004_0000, blank_word(6, 3, 7, 900));
    irq_enable = 32'h04;
    host::write(REG_IRQ_EN, irq_enable);

    start_edge = write_edge();
    rx_enable_at(start_edge, 32'h3);
    wait_edge(start_edge);
    sample_plan.delete();
    add_noise(21);
    add_frame(model.pre_min + 1, model.sync_chirps, model.symbols, model.repeats, 700.0);
    add_noise(280);

    // Impulses in the preamble, in some data chirps and near the end
    base = 21 + model.chirp_len / 2;
    sample_plan[base] = 2000;
    sample_plan[base + 1] = -1900;
    base = 21 + (model.pre_min + 1 + model.sync_chirps) * model.chirp_len + 40;
    sample_plan[base] = -2048;
    sample_plan[base + 3 * model.chirp_len + 90] = 2047;
    sample_plan[sample_plan.size() - 12] = 1800;
    sample_plan[sample_plan.size() - 30] = -1700;
    lock_monitor = 1;
    status_watch = 1;
    wait_plan_sent();
    lock_monitor = 0;
    status_watch = 0;
    $display("Model: locks at %p, sync %p, ends %p, soft %0d", model.lock_passes, model.sync_passes, model.end_passes,
             model.pushed.size());
    checks++;
    if (model.end_passes.size() != 1) fail("the model did not receive the frame; the stimulus is wrong");

    check_status_live("blanking");
    stop_edge = write_edge();
    rx_disable_at(stop_edge, 32'h2);
    wait_edge(stop_edge + 2);
    check_reception("blanking", preamble_words);
    check_window("window with impulses", '{0, 1});
  endtask

  // Every register and a few words of every macro
  task automatic test_access();
    bit [31:0] data;
    int words[$];
    int unmapped[$] = '{'h0013, 'h001F, 'h0FFF, 'h1FFF, 'h2100, 'h2FFF, 'h3200, 'h3FFF, 'h4200, 'h5000, 'h7FFF};
    bit [31:0] masks[19] = '{32'h0, 32'h7, 32'h0, 32'hF, 32'hF, 32'h0FFF_FFFF, 32'hFF, 32'h000F_1F3F, 32'h07F1_FFFF,
                             32'hFFFF_FFFF, 32'h0, 32'h3D, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    bit [31:0] resets[19] = '{id_value(), 0, 0, 0, 6, 32'h0064_0A48, 0, 32'h0003_0A10, 32'h0020_0714, 32'hFFFF_FFFF,
                              0, 0, 0, 0, 0, 0, 0, 0, 0};

    power_up();
    unmapped.push_back(LANE_BASE + 64 * model.num_lanes);
    unmapped.push_back(LANE_BASE + 64 * model.num_lanes + 63);
    resets[REG_ID] = id_value();

    // Check reset values
    for (int address = 0; address < 19; address++) host::expect_word(address, resets[address], "reset value");

    // Write ones, zeros and a pattern to every register
    for (int address = 0; address < 19; address++) begin
      if (address == REG_CTRL || address == REG_SRESET || address == REG_STATUS || address == REG_SAMPLE_CYCLES ||
          address == REG_LOST)
        continue;
      host::write(address, 32'hFFFF_FFFF);
      host::expect_word(address, masks[address] == 0 ? resets[address] : masks[address], "all ones");
      host::write(address, 32'h0);
      host::expect_word(address, masks[address] == 0 ? resets[address] : 32'h0, "all zeros");
      host::write(address, 32'hA5C3_5A3C);
      host::expect_word(address, masks[address] == 0 ? resets[address] : (32'hA5C3_5A3C & masks[address]), "pattern");
    end
    host::write(REG_CTRL, 32'hFFFF_FFFA);
    host::expect_word(REG_CTRL, 32'h2, "CTRL without RX_EN");
    #100;
    checks++;
    if (afe_en !== 1'b0) fail("afe_en high with AFE_EN clear");
    host::write(REG_CTRL, 32'h4);
    host::expect_word(REG_CTRL, 32'h4, "CTRL AFE_EN");
    #100;
    checks++;
    if (afe_en !== 1'b1) fail("afe_en low with AFE_EN set");
    host::expect_word(REG_SRESET, 0, "SRESET reads 0");
    host::write(REG_STATUS, 32'hFFFF_FFFF);
    host::expect_word(REG_STATUS, 0, "STATUS after W1C of all ones");
    host::expect_word(REG_SOFT, 0, "SOFT with the queue empty");

    // Every lane macro: first, last and middle words
    words = '{0, 1, 17, 31, 32, 45, 62, 63};
    for (int lane = 0; lane < model.num_lanes; lane++)
      foreach (words[i]) host::write(LANE_BASE + 64 * lane + words[i], 32'h0101_0101 * (lane + 1) ^ (words[i] << 20) ^ 32'h8000_0005);
    for (int lane = 0; lane < model.num_lanes; lane++)
      foreach (words[i])
        host::expect_word(LANE_BASE + 64 * lane + words[i], 32'h0101_0101 * (lane + 1) ^ (words[i] << 20) ^ 32'h8000_0005,
                    $sformatf("lane %0d word %0d", lane, words[i]));

    // Write word 45 of every lane again, from the last lane down. The writes above went from
    // lane 0 up, so a lane macro that also takes other lanes' writes is caught wherever it is.
    for (int lane = model.num_lanes - 1; lane >= 0; lane--)
      host::write(LANE_BASE + 64 * lane + 45, 32'h5A00_0000 ^ (32'h0001_0203 * (lane + 1)));
    for (int lane = 0; lane < model.num_lanes; lane++)
      host::expect_word(LANE_BASE + 64 * lane + 45, 32'h5A00_0000 ^ (32'h0001_0203 * (lane + 1)),
                        $sformatf("lane %0d word 45 written from the last lane down", lane));

    // Mask, preamble and combiner macros
    words = '{0, 1, 85, 170, 254, 255};
    foreach (words[i]) host::write(MASK_BASE + words[i], ~(32'h1357_9BDF + words[i]));
    foreach (words[i]) host::expect_word(MASK_BASE + words[i], ~(32'h1357_9BDF + words[i]), $sformatf("mask word %0d", words[i]));
    words = '{0, 1, 170, 255, 256, 341, 510, 511};
    foreach (words[i]) begin
      host::write(PREAMBLE_BASE + words[i], 32'hC001_0000 + 3 * words[i]);
      host::write(COMBINER_BASE + words[i], 32'h0FED_0000 - 5 * words[i]);
    end
    foreach (words[i]) begin
      host::expect_word(PREAMBLE_BASE + words[i], 32'hC001_0000 + 3 * words[i], $sformatf("preamble word %0d", words[i]));
      host::expect_word(COMBINER_BASE + words[i], 32'h0FED_0000 - 5 * words[i], $sformatf("combiner word %0d", words[i]));
    end

    // Unmapped addresses read 0 and writes to them change nothing
    foreach (unmapped[i]) begin
      host::write(unmapped[i], 32'hDEAD_BEEF);
      host::expect_word(unmapped[i], 0, "unmapped address");
    end
    host::expect_word(LANE_BASE, 32'h0101_0101 ^ 32'h8000_0005, "lane 0 word 0 after unmapped writes");
    host::expect_word(LANE_BASE + 63, 32'h0101_0101 ^ (63 << 20) ^ 32'h8000_0005, "lane 0 word 63 after unmapped writes");
    host::expect_word(MASK_BASE, ~32'h1357_9BDF, "mask word 0 after unmapped writes");
    host::expect_word(PREAMBLE_BASE, 32'hC001_0000, "preamble word 0 after unmapped writes");
    host::expect_word(COMBINER_BASE, 32'h0FED_0000, "combiner word 0 after unmapped writes");
    host::expect_word(REG_ID, id_value(), "ID after unmapped writes");
    for (int address = 0; address < 19; address++)
      if (masks[address] != 0) host::expect_word(address, address == REG_CTRL ? 32'h4 : (32'hA5C3_5A3C & masks[address]),
                                           "register after unmapped writes");

    // Reset returns registers but leaves macros
    chip_reset(100.0);
    for (int address = 0; address < 19; address++) host::expect_word(address, resets[address], "reset value after rst_n");
    host::expect_word(LANE_BASE + 64 * (model.num_lanes - 1) + 63, 32'h0101_0101 * model.num_lanes ^ (63 << 20) ^ 32'h8000_0005,
                      "last lane word 63 after rst_n");
    host::expect_word(COMBINER_BASE + 511, 32'h0FED_0000 - 5 * 511, "combiner word 511 after rst_n");
  endtask

  // Window check for one reset case, trying each boundary the timing allows
  task automatic check_candidates(string what, int first, int last, int boundary[$], int gap_lengths[$], bit core);
    bit [31:0] slots[2][32];
    int match_count = 0;
    string found = "";
    host::read_slots(0, slots[0]);
    host::read_slots(1, slots[1]);
    foreach (boundary[b]) begin
      foreach (gap_lengths[g]) begin
        // A core reset restarts the sequence, and an ADC reset in the same write can still leave a gap after it
        for (int gap_start = boundary[b]; gap_start <= boundary[b] + (core ? 4 : 0); gap_start++) begin
          plcrx_model reference;
          if (core) reference = replay(boundary[b], last, gap_start, gap_lengths[g]);
          else reference = replay(first, last, boundary[b], gap_lengths[g]);
          if (slots_match(slots[0], reference, 0) && slots_match(slots[1], reference, 1)) begin
            match_count++;
            found = {found, $sformatf(" %0d/%0d", boundary[b], gap_lengths[g])};
          end
          if (gap_lengths[g] == 0) break;
        end
      end
    end
    checks++;
    if (match_count == 0) begin
      fail($sformatf("%s: sample slots match no sequence without a duplicated or lost sample", what));

      if (trace) begin
        plcrx_model reference = replay(boundary[0], last, 0, 0);
        for (int j = 0; j < 32; j++) $display("  slot %0d 0x%04h   window %0d 0x%04h", j, slots[0][j], j,
                                              reference.window_word(j));
      end

      // Say which gap would have matched
      if (!core)
        for (int gap_start = first; gap_start <= last; gap_start++)
          for (int gap_length = 0; gap_length <= 10; gap_length++) begin
            plcrx_model reference = replay(first, last, gap_start, gap_length);
            if (slots_match(slots[0], reference, 0) && slots_match(slots[1], reference, 1))
              $display("  a gap of %0d samples from edge %0d would match (first %0d, last %0d)", gap_length, gap_start,
                       first, last);
          end

      // Say which nearby boundaries would have matched, to tell timing from corruption
      for (int start_shift = -3; start_shift <= 3; start_shift++)
        for (int end_shift = -3; end_shift <= 3; end_shift++) begin
          plcrx_model reference = replay(boundary[0] + start_shift, last + end_shift, 0, 0);
          if (slots_match(slots[0], reference, 0) && slots_match(slots[1], reference, 1))
            $display("  a run from edge %0d to %0d would match", boundary[0] + start_shift, last + end_shift);
        end
      for (int j = 0; j < 6; j++) $display("  lane 0 slot %0d 0x%04h", j, slots[0][j]);
      for (int i = last - 5; i <= last; i++) $display("  edge %0d sample 0x%03h", i, adc_values[i] & 'hFFF);
    end else $display("  %s: samples consistent (start/gap%s)", what, found);
    host::expect_word(REG_LOST, 0, {what, " LOST"});
    host::expect_word(REG_STATUS, 0, {what, " STATUS.OVERRUN"}, 32'h20);

    // Clear both so that the next case stands alone
    host::write(REG_LOST, 0);
    host::write(REG_STATUS, 32'h20);
  endtask

  // Each reset alone and together in mid-traffic
  task automatic test_resets();
    int last;
    int edge_index;
    int first;
    int boundary[$];
    real offsets[$] = '{-25.0, -12.0, -4.3, 0.0, 4.3, 8.7, 13.0, 17.4, 21.7, 26.0, 30.4, 300.0};
    real write_offsets[$] = '{-700.0, -300.0, -60.0, -30.0, -10.0, 0.0, 10.0, 25.0, 60.0, 420.0};
    bit [31:0] data;

    power_up();
    idle_mode = 1;

    // rst_n of 100 ns at each cycle of the sample crossing
    foreach (offsets[i]) begin
      first = write_edge() + 1;
      rx_enable_at(first - 1, 32'h1);
      edge_index = first + 20 + (i % 2);
      wait_edge(edge_index - 1);
      #(edge_time(edge_index) + offsets[i] - $realtime);
      rst_n = 0;
      #1;
      check_reset_outputs("during rst_n");
      #99;
      rst_n = 1;
      #50;

      // First frame after reset: a write and a read
      host::write(REG_NODE, 32'h5A + i);
      host::expect_word(REG_NODE, 32'h5A + i, "NODE in the first frames after rst_n");
      host::expect_word(REG_CTRL, 0, "CTRL after rst_n");
      host::expect_word(REG_DC, 6, "DC after rst_n");
      host::expect_word(REG_LOST, 0, "LOST after rst_n");
      model.set_register(REG_DC, 6);
      model.set_register(REG_CTRL, 0);

      // Samples restart cleanly
      first = write_edge() + 1;
      rx_enable_at(first - 1, 32'h1);
      wait_edge(first + 40 - 4);
      last = write_edge();
      rx_disable_at(last, 32'h0);
      wait_edge(last + 1);
      boundary = '{first};
      check_candidates($sformatf("rst_n at %0.1f ns", offsets[i]), first, last, boundary, '{0}, 1);
    end

    // Core soft reset at varied phase of the crossing and of the flag
    host::write(REG_DC, 32'h3);
    foreach (write_offsets[i]) begin
      first = write_edge() + 1;
      rx_enable_at(first - 1, 32'h1);
      edge_index = first + 12 + (i % 2);
      host::write_at(REG_SRESET, 32'h1, edge_index, write_offsets[i]);
      boundary.delete();
      for (int e = edge_index - 1; e <= edge_index + 2; e++)
        if (edge_time(e) + 40.0 > edge_time(edge_index) + write_offsets[i] &&
            edge_time(e) < edge_time(edge_index) + write_offsets[i] + 800.0)
          boundary.push_back(e);
      if (boundary.size() == 0) boundary.push_back(edge_index + 1);
      boundary.push_back(boundary[boundary.size() - 1] + 1);
      wait_edge(edge_index + 20 - 4);
      last = write_edge();
      rx_disable_at(last, 32'h0);
      wait_edge(last + 1);
      check_candidates($sformatf("core soft reset at %0.1f ns", write_offsets[i]), first, last,
                       boundary, '{0}, 1);
    end

    // RX_EN set at each phase of the crossing; a sample that meets the zeroing is dropped uncounted
    foreach (write_offsets[i]) begin
      real write_time;
      host::write(REG_SRESET, 32'h1);
      edge_index = write_edge() + 1;
      write_time = edge_time(edge_index) + write_offsets[i];
      accept_from = edge_index;
      accept_to = -1;
      host::write_at(REG_CTRL, 32'h1, edge_index, write_offsets[i]);
      boundary.delete();
      for (int e = edge_index - 1; e <= edge_index + 3; e++)
        if (edge_time(e) + 40.0 > write_time && edge_time(e) < write_time + 700.0 + 64.0 * period_ns + 100.0)
          boundary.push_back(e);
      wait_edge(edge_index + 40 - 4);
      last = write_edge();
      rx_disable_at(last, 32'h0);
      wait_edge(last + 1);
      check_candidates($sformatf("RX_EN set at %0.1f ns", write_offsets[i]), boundary[0], last, boundary, '{0}, 1);
    end

    // ADC soft reset, samples continue around a gap
    foreach (write_offsets[i]) begin
      if (i % 2 == 1) continue;

      // Start from a cleared front end, because RX_EN alone is not specified to clear it
      host::write(REG_SRESET, 32'h1);
      first = write_edge() + 1;
      rx_enable_at(first - 1, 32'h1);
      edge_index = first + 8 + (i % 4) / 2;
      host::write_at(REG_SRESET, 32'h2, edge_index, write_offsets[i]);

      // The request is served within 700 ns and crosses a two-stage synchronizer on adc_clk
      boundary.delete();
      for (int e = edge_index - 1; e <= edge_index + 5; e++)
        if (edge_time(e) + 40.0 > edge_time(edge_index) + write_offsets[i] &&
            edge_time(e) < edge_time(edge_index) + write_offsets[i] + 700.0 + 3.0 * ADC_PERIOD + 100.0)
          boundary.push_back(e);
      wait_edge(edge_index + 20 - 4);
      last = write_edge();
      rx_disable_at(last, 32'h0);
      wait_edge(last + 1);
      check_candidates($sformatf("ADC soft reset at %0.1f ns", write_offsets[i]), first, last,
                       boundary, '{2, 3, 4, 5, 6}, 0);
      host::expect_word(REG_SRESET, 0, "SRESET after the ADC reset");
    end

    // Both soft resets in one write
    for (int i = 0; i < 2; i++) begin
      first = write_edge() + 1;
      rx_enable_at(first - 1, 32'h1);
      edge_index = first + 10 + i;
      host::write_at(REG_SRESET, 32'h3, edge_index, 200.0 * i - 20.0);
      boundary.delete();
      for (int e = edge_index; e <= edge_index + 8; e++) boundary.push_back(e);
      wait_edge(edge_index + 24 - 4);
      last = write_edge();
      rx_disable_at(last, 32'h0);
      wait_edge(last + 1);
      check_candidates($sformatf("both soft resets, case %0d", i), first, last, boundary, '{0, 1, 2, 3, 4, 5}, 1);
    end

    // rst_n during an ADC soft reset
    first = write_edge() + 1;
    rx_enable_at(first - 1, 32'h1);
    host::write_at(REG_SRESET, 32'h2, first + 6, 30.0);
    #600;
    rst_n = 0;
    #100;
    rst_n = 1;
    #50;
    host::expect_word(REG_SRESET, 0, "SRESET after rst_n during an ADC reset");
    host::expect_word(REG_CTRL, 0, "CTRL after rst_n during an ADC reset");
    model.set_register(REG_DC, 6);
    first = write_edge() + 1;
    rx_enable_at(first - 1, 32'h1);
    wait_edge(first + 40 - 4);
    last = write_edge();
    rx_disable_at(last, 32'h0);
    wait_edge(last + 1);
    check_candidates("rst_n during an ADC soft reset", first, last, '{first}, '{0}, 1);
    check_reset_outputs("at the end");
  endtask

  // SPI frames at the edges of resets and of the lane schedule
  task automatic test_spi_edge();
    bit [31:0] data;
    bit [31:0] unused;

    // A frame while rst_n is low is ignored and leaves spi_miso released
    rst_n = 0;
    #150;
    fork
      host::frame(1, REG_NODE, 32'h33, unused);
      begin
        #40;
        repeat (40) begin
          #53;
          checks++;
          if (spi_miso !== miso_pull) fail($sformatf("spi_miso %b during a frame in reset", spi_miso));
          miso_pull = ~miso_pull;
        end
      end
    join
    rst_n = 1;
    #50;
    reset_done = 1;

    // First frame after rst_n
    host::write(REG_NODE, 32'hC6);
    host::expect_word(REG_NODE, 32'hC6, "NODE written in the first frame after rst_n");
    read_lanes();
    host::expect_word(REG_ID, id_value(), "ID");

    // First frames after each soft reset
    host::write(REG_SRESET, 32'h1);
    host::write(REG_GAIN, 32'h9);
    host::expect_word(REG_GAIN, 32'h9, "GAIN after a core soft reset");
    host::write(REG_SRESET, 32'h2);
    host::write(REG_NODE, 32'h3C);
    host::expect_word(REG_NODE, 32'h3C, "NODE after an ADC soft reset");
    host::write(REG_SRESET, 32'h3);
    host::expect_word(REG_NODE, 32'h3C, "NODE read first after both soft resets");

    // Lane writes while passes run, chip select raised 5 ns after the last edge
    rx_enable_at(write_edge(), 32'h1);
    wait_edge(adc_edges + 3);
    for (int i = 0; i < 24; i++) begin
      int lane = i % model.num_lanes;
      int word = (i * 7) % 32;
      bit [31:0] value = 32'h9E37_79B9 * (i + 1);
      release_after = 5.0;
      host::write_at(LANE_BASE + 64 * lane + word, value, write_edge() + 1, 25.0 * i + 13.0 * (i % 3));
      release_after = 30.0;
      host::expect_word(LANE_BASE + 64 * lane + word, value, $sformatf("lane %0d word %0d written while busy", lane, word));
    end

    // Back-to-back write and read of one mask word
    release_after = 5.0;
    host::write(MASK_BASE + 9, 32'h1111_2222);
    host::write(MASK_BASE + 9, 32'h3333_4444);
    release_after = 30.0;
    host::expect_word(MASK_BASE + 9, 32'h3333_4444, "mask word written twice back to back");
    release_after = 5.0;
    host::write(PREAMBLE_BASE + 300, 32'h7777_0001);
    host::expect_word(PREAMBLE_BASE + 300, 32'h7777_0001, "unused preamble word read right after its write");
    release_after = 30.0;

    // A cut-short frame changes nothing and extra edges are ignored
    host::frame(1, REG_NODE, 32'h11, unused, 40);
    host::expect_word(REG_NODE, 32'h3C, "NODE after a cut-short write");
    host::frame(0, REG_ID, 0, data, 30);
    host::expect_word(REG_NODE, 32'h3C, "NODE after a cut-short read");
    host::frame(1, REG_NODE, 32'h22, unused, 56);
    host::expect_word(REG_NODE, 32'h22, "NODE after a write with 8 extra edges");
    host::frame(0, REG_NODE, 0, data, 72);
    host::check("read with 8 extra edges", data, 32'h22);
    host::expect_word(REG_NODE, 32'h22, "NODE after a read with extra edges");
    host::frame(1, REG_NODE, 32'h2B, unused, 150);
    host::expect_word(REG_NODE, 32'h2B, "NODE after a write with 102 extra edges");

    // Frames with chip select low only just long enough before the first edge
    host::write(REG_CTRL, 32'h0);
    check_miso_released("at the end");
  endtask

  // PGA gain across the ADC domain
  logic [3:0] gain_seen[$];
  bit gain_watch = 0;
  realtime last_adc_rise = 0;

  always @(posedge adc_clk) last_adc_rise = $realtime;

  always @(afe_gain) begin
    if (gain_watch) begin
      checks++;
      if ($realtime != last_adc_rise) fail($sformatf("afe_gain changed to %b away from a rising adc_clk edge", afe_gain));
    end
  end

  always @(posedge adc_clk) begin
    #1;
    if (gain_watch && (gain_seen.size() == 0 || gain_seen[gain_seen.size() - 1] != afe_gain)) gain_seen.push_back(afe_gain);
  end

  // Seen values must be the written ones, in order, ending at the last
  task automatic check_gain_sequence(string what, logic [3:0] written[$]);
    int position = 0;
    foreach (gain_seen[i]) begin
      while (position < written.size() && written[position] !== gain_seen[i]) position++;
      checks++;
      if (position == written.size()) begin
        fail($sformatf("%s: afe_gain showed %b, which was not written in this order (seen %p, written %p)", what,
                       gain_seen[i], gain_seen, written));
        break;
      end
    end
    host::check({what, " final afe_gain"}, afe_gain, written[written.size() - 1]);
    host::expect_word(REG_GAIN, written[written.size() - 1], {what, " GAIN"});
  endtask

  task automatic test_gain();
    bit [31:0] passes_before;
    bit [31:0] passes_after;
    logic [3:0] written[$];
    logic [3:0] values[$] = '{4'h0, 4'h1, 4'h2, 4'h3, 4'h4, 4'h7, 4'h8, 4'hF, 4'h0, 4'hE, 4'h1, 4'hC, 4'h3, 4'h9,
                              4'h6, 4'hB, 4'h4, 4'h5, 4'hA, 4'h7, 4'h8};

    power_up();
    gain_watch = 1;

    // Every bit boundary, one write at a time
    gain_seen.delete();
    written = '{4'h0};
    foreach (values[i]) begin
      host::write(REG_GAIN, values[i]);
      written.push_back(values[i]);
      wait_edge(adc_edges + 4);
      host::check($sformatf("afe_gain after writing %0h", values[i]), afe_gain, values[i]);
    end
    check_gain_sequence("single writes", written);

    // Back-to-back writes land during a transfer
    gain_seen.delete();
    written = '{afe_gain};
    for (int i = 0; i < 16; i++) begin
      host::write(REG_GAIN, 4'(i ^ 4'h5));
      written.push_back(4'(i ^ 4'h5));
    end
    wait_edge(adc_edges + 5);
    check_gain_sequence("back-to-back writes", written);

    // Two writes within one slow adc_clk period
    set_adc_period(7000.0, 0.0);
    wait_edge(adc_edges + 2);
    gain_seen.delete();
    written = '{afe_gain};
    #(edge_time(adc_edges) - $realtime + 200.0);
    host::write(REG_GAIN, 4'h7);
    host::write(REG_GAIN, 4'h8);
    written.push_back(4'h7);
    written.push_back(4'h8);
    checks++;
    if ($realtime > edge_time(adc_edges)) fail("the two gain writes did not fit in one adc_clk period");
    wait_edge(adc_edges + 4);
    wait_edge(adc_edges + 4);
    check_gain_sequence("two writes in one period", written);
    host::check("afe_gain after two writes in one period", afe_gain, 4'h8);

    // Gain holds through an ADC soft reset and a write during it is kept
    set_adc_period(ADC_PERIOD, 1.0);
    wait_edge(adc_edges + 3);
    gain_seen.delete();
    written = '{afe_gain};
    host::write(REG_SRESET, 32'h2);
    wait_edge(adc_edges + 6);
    host::check("afe_gain through an ADC soft reset", afe_gain, 4'h8);
    release_after = 5.0;
    host::write(REG_SRESET, 32'h2);
    host::write(REG_GAIN, 32'h3);
    release_after = 30.0;
    written.push_back(4'h3);
    wait_edge(adc_edges + 6);
    check_gain_sequence("write during an ADC soft reset", written);
    for (int i = 0; i < 6; i++) begin
      host::write(REG_SRESET, 32'h2);
      host::write(REG_GAIN, 4'(i * 5 + 1));
      written.push_back(4'(i * 5 + 1));
      wait_edge(adc_edges + i);
    end
    wait_edge(adc_edges + 6);
    check_gain_sequence("writes around ADC soft resets", written);

    // rst_n returns the gain to 0
    gain_watch = 0;
    chip_reset(100.0);
    host::check("afe_gain after rst_n", afe_gain, 0);
    host::expect_word(REG_GAIN, 0, "GAIN after rst_n");
    gain_watch = 1;
    gain_seen.delete();
    host::write(REG_GAIN, 32'hF);
    wait_edge(adc_edges + 4);
    check_gain_sequence("first write after rst_n", '{4'h0, 4'hF});

    // Samples flow again after an ADC soft reset
    host::write(REG_SRESET, 32'h2);
    #(256.0 * period_ns + 3.0 * ADC_PERIOD);
    host::read(REG_ZC_COUNT, passes_before);
    host::write(REG_CTRL, 32'h1);
    wait_edge(adc_edges + 12);
    host::write(REG_CTRL, 32'h0);
    host::read(REG_ZC_COUNT, passes_after);
    checks++;
    if (passes_after - passes_before < 9)
      fail($sformatf("%0d passes in 12 sample periods after an ADC soft reset", passes_after - passes_before));
    host::expect_word(REG_LOST, 0, "LOST after an ADC soft reset");
  endtask

  // Pause and resume reception and compare the slots with a front end that ran through the pause
  task automatic check_resume();
    int first;
    int pause;
    int second;
    int last;
    bit [31:0] slots[2][32];
    plcrx_model kept;
    plcrx_model fresh;

    host::write(REG_BLANK, blank_word(6, 4, 2, 100));
    host::write(REG_SRESET, 32'h1);
    first = write_edge() + 1;
    rx_enable_at(first - 1, 32'h1);
    wait_edge(first + 40 - 4);
    pause = write_edge();
    rx_disable_at(pause, 32'h0);
    second = write_edge() + 2;
    rx_enable_at(second - 1, 32'h3);
    wait_edge(second + 45 - 4);
    last = write_edge();
    rx_disable_at(last, 32'h0);
    wait_edge(last + 1);

    // Replay with the front end carried over the pause, and from zero
    kept = replay(first, pause, 0, 0);
    kept.set_register(REG_CTRL, 32'h3);
    kept.enable();
    for (int i = second; i <= last; i++) kept.pass(adc_values[i]);
    fresh = replay(1, 0, 0, 0);
    fresh.set_register(REG_CTRL, 32'h3);
    fresh.soft_reset();
    for (int i = second; i <= last; i++) fresh.pass(adc_values[i]);

    host::read_slots(0, slots[0]);
    host::read_slots(1, slots[1]);
    checks++;
    if (!slots_match(slots[0], kept, 0) || !slots_match(slots[1], kept, 1))
      fail("sample slots after setting RX_EN again differ from a front end kept through the pause");
    checks++;
    if (slots_match(slots[0], fresh, 0) && slots_match(slots[1], fresh, 1))
      fail("a front end started from zero gives the same slots; the pause check has no power");
    $display("  resume: %0d samples, pause after edge %0d, resumed at edge %0d", last - first + 1, pause, second);
    host::expect_word(REG_LOST, 0, "LOST after resuming");
    host::write(REG_BLANK, 32'h0064_0A48);
  endtask

  // ADC clock phase and period, and the overrun counter
  task automatic test_crossing();
    real periods[$] = '{ADC_PERIOD, ADC_PERIOD * 0.95, ADC_PERIOD * 1.05, ADC_PERIOD * 0.97, ADC_PERIOD * 1.02};
    int first;
    int last;
    int burst_start;
    bit [31:0] passes_before;
    bit [31:0] passes_after;
    bit [31:0] lost;
    bit [31:0] data;

    power_up();
    idle_mode = 1;
    host::write(REG_DC, 32'h4);
    irq_enable = 32'h20;
    host::write(REG_IRQ_EN, irq_enable);

    // Samples cross intact at each period, with jitter
    foreach (periods[i]) begin
      set_adc_period(periods[i], 2.0 + i);
      host::write(REG_SRESET, 32'h1);
      wait_edge(adc_edges + 2);
      first = write_edge() + 1;
      rx_enable_at(first - 1, 32'h1);
      wait_edge(first + 45 - 4);
      last = write_edge();
      rx_disable_at(last, 32'h0);
      wait_edge(last + 1);
      check_candidates($sformatf("period %0.1f ns", periods[i]), first, last, '{first}, '{0}, 1);
      checks++;
      if (sts_irq !== 1'b0) fail("sts_irq with no overrun");
    end

    // Sample cycles stay within the stage budget
    host::read(REG_SAMPLE_CYCLES, data);
    checks++;
    if (data[7:0] < 66 || data[7:0] > 80 || data[31:8] != 0) fail($sformatf("SAMPLE_CYCLES 0x%0h", data));
    host::write(REG_SAMPLE_CYCLES, 32'h1234);
    host::expect_word(REG_SAMPLE_CYCLES, 0, "SAMPLE_CYCLES after a clearing write");

    // A burst of fast samples overruns; every edge is a pass or a lost sample
    set_adc_period(ADC_PERIOD, 0.0);
    wait_edge(adc_edges + 2);
    host::read(REG_ZC_COUNT, passes_before);
    first = write_edge() + 1;
    rx_enable_at(first - 1, 32'h1);
    wait_edge(first + 5);
    set_adc_period(300.0, 0.0);
    burst_start = adc_edges;
    wait_edge(burst_start + 40);
    set_adc_period(ADC_PERIOD, 0.0);
    wait_edge(adc_edges + 4);
    last = write_edge();
    rx_disable_at(last, 32'h0);
    wait_edge(last + 1);
    host::read(REG_ZC_COUNT, passes_after);
    host::read(REG_LOST, lost);
    $display("  burst: %0d edges, %0d passes, %0d lost", last - first + 1, passes_after - passes_before, lost);
    checks++;
    if (lost == 0) fail("no sample lost in a burst at 300 ns");
    host::check("passes plus lost samples", (passes_after - passes_before) + lost, last - first + 1);
    host::expect_word(REG_STATUS, 32'h20, "STATUS.OVERRUN", 32'h20);
    checks++;
    if (sts_irq !== 1'b1) fail("sts_irq low with OVERRUN set and enabled");

    // A core soft reset keeps the overrun flag and the count
    host::write(REG_SRESET, 32'h1);
    host::expect_word(REG_STATUS, 32'h20, "STATUS after a core soft reset with OVERRUN set");
    host::expect_word(REG_LOST, lost, "LOST after a core soft reset");
    host::write(REG_STATUS, 32'h20);
    host::expect_word(REG_STATUS, 0, "STATUS.OVERRUN after W1C", 32'h20);
    #20;
    checks++;
    if (sts_irq !== 1'b0) fail("sts_irq high after clearing OVERRUN");
    host::write(REG_LOST, 32'h0);
    host::expect_word(REG_LOST, 0, "LOST after a clearing write");
    host::read(REG_SAMPLE_CYCLES, data);
    checks++;
    if (data[7:0] < 66 || data[7:0] > 80) fail($sformatf("SAMPLE_CYCLES 0x%0h after the burst", data));

    // Setting RX_EN again keeps the DC estimate and the envelope
    check_resume();

    // Without RX_EN no sample counts as lost
    set_adc_period(300.0, 0.0);
    wait_edge(adc_edges + 30);
    set_adc_period(ADC_PERIOD, 0.0);
    wait_edge(adc_edges + 2);
    host::expect_word(REG_LOST, 0, "LOST with the receiver off");
  endtask

  // Two packets at different timing offsets
  task automatic test_preamble_age();
    int start_edge;
    int stop_edge;
    int first_peak;
    int preamble_words[$] = '{0, 77, 200, 255};

    power_up();
    add_preamble_words(preamble_words, '{model.chirp_len + 8, model.chirp_len + 63});
    load_taps(0);
    load_mask(77, 32'hFFFF_FFFF);
    load_preamble(preamble_words);
    // Lock after three periods, so that the peak comes from a whole chirp wherever the search starts
    configure_receiver(frame_word(3, 1, 2, 1, 0), scale_word(16, 19, 4), 32'h0004_0000, 32'h0064_0A48);
    irq_enable = 32'h01;
    host::write(REG_IRQ_EN, irq_enable);

    start_edge = write_edge();
    rx_enable_at(start_edge, 32'h1);
    wait_edge(start_edge);
    sample_plan.delete();
    // Gaps scale with the chirp so that the packets fall at the same offsets at any lane count.
    // The second packet is the louder one. The first pass of the new search still sees the end of
    // the first packet, and when that is an up-chirp its energy ages too slowly to lose to a weaker
    // preamble, so the lock would depend on the random data bits.
    add_noise(model.chirp_len * 60 / 192);
    add_frame(model.pre_min + 1, model.sync_chirps, model.symbols, model.repeats, 600.0);
    add_noise(model.chirp_len * 150 / 192);
    add_frame(model.pre_min + 2, model.sync_chirps, model.symbols, model.repeats, 900.0);
    add_noise(model.chirp_len * 260 / 192);
    lock_monitor = 1;
    status_watch = 1;
    wait_plan_sent();
    lock_monitor = 0;
    status_watch = 0;
    $display("Model: locks at %p, sync %p, ends %p, PEAK 0x%08h", model.lock_passes, model.sync_passes,
             model.end_passes, model.peak());
    checks++;
    if (model.end_passes.size() != 2) fail("the model did not receive both packets; the stimulus is wrong");
    checks++;
    if (lock_pin_rises != model.lock_passes.size())
      fail($sformatf("sts_lock rose %0d times, the model locked %0d times", lock_pin_rises, model.lock_passes.size()));
    check_status_live("second packet");
    stop_edge = write_edge();
    rx_disable_at(stop_edge, 32'h0);
    wait_edge(stop_edge + 2);
    check_reception("second packet", preamble_words);
  endtask

  // Wait for the host port to go idle, with the STATUS reads after decisions stopped
  task automatic quiet_host();
    status_watch = 0;
    while (spi_busy || spi_requests.size() > 0) #10;
  endtask

  // A packet that overfills the queue, a preamble left without sync until the timeout,
  // a pause while locked and a core soft reset with the results held
  task automatic test_sync_timeout();
    int start_edge;
    int stop_edge;
    int decided;
    int all_offsets[$];
    bit [31:0] kept_peak;
    bit [31:0] kept_zc;
    bit [31:0] kept_count;
    bit [31:0] data;

    power_up();
    load_taps(0);
    load_mask(77, 32'hFFFF_FFFF);
    configure_receiver(frame_word(2, 2, 17, 1, 0), scale_word(16, 19, 3), 32'h0004_0000, 32'h0064_0A48);
    irq_enable = 32'h15;
    host::write(REG_IRQ_EN, irq_enable);

    // Send the packet, then up-chirps past the timeout
    start_edge = write_edge();
    rx_enable_at(start_edge, 32'h1);
    wait_edge(start_edge);
    sample_plan.delete();
    add_noise(50);
    add_frame(model.pre_min + 1, model.sync_chirps, model.symbols, model.repeats, 600.0);
    add_noise(100);
    for (int i = 0; i < SYNC_TIMEOUT + model.pre_min + 3; i++) add_chirp(0, 600.0, 0.3 * i);
    lock_monitor = 1;
    status_watch = 1;
    wait_edge(start_edge + 80);
    #300 zc_in = 1;
    zc_pending = 1;
    #2000 zc_in = 0;
    while (model.timeout_passes.size() == 0 && sample_plan.size() > 0) @(adc_rise);
    $display("Model: locks at %p, sync %p, ends %p, timeouts %p, %0d soft values", model.lock_passes,
             model.sync_passes, model.end_passes, model.timeout_passes, model.pushed.size());
    checks++;
    if (model.end_passes.size() != 1 || model.timeout_passes.size() != 1 || model.lock_passes.size() != 2)
      fail("the model did not end the packet and then time out; the stimulus is wrong");

    // Stop a few passes after the timeout, inside the first chirp period of the new search
    decided = adc_edges - 1;
    wait_edge(decided + 3);
    quiet_host();
    stop_edge = write_edge();
    rx_disable_at(stop_edge, 32'h0);
    lock_monitor = 0;
    sample_plan.delete();
    wait_edge(stop_edge + 2);
    $display("  timeout decided at edge %0d, receiver stopped after edge %0d", decided, stop_edge);
    checks++;
    if (lock_pin_rises != model.lock_passes.size())
      fail($sformatf("sts_lock rose %0d times, the model locked %0d times", lock_pin_rises, model.lock_passes.size()));

    // Every preamble word shows where the new search started
    for (int o = 0; o < model.chirp_len; o++) all_offsets.push_back(o);
    check_reception_registers("after the timeout");
    // Updates of the last two passes may still be in flight when RX_EN clears and may be dropped
    foreach (all_offsets[i]) begin
      int offset = all_offsets[i];
      if ((stop_edge - accept_from - offset) % model.chirp_len < 2) begin
        host::read(PREAMBLE_BASE + offset, data);
        checks++;
        if (data != model.preamble_word(offset) && data != 32'(model.preamble_before[offset]))
          fail($sformatf("preamble word %0d, updated just before RX_EN was cleared: got 0x%0h, expected 0x%0h or 0x%0h",
                         offset, data, model.preamble_word(offset), 32'(model.preamble_before[offset])));
      end else begin
        host::expect_word(PREAMBLE_BASE + offset, model.preamble_word(offset),
                          $sformatf("preamble word %0d after the timeout", offset));
      end
    end

    // Search longer than 15 periods with PRE_MIN at 15, lock, then clear RX_EN while locked
    host::write(REG_FRAME, frame_word(15, 2, 17, 1, 0));
    start_edge = write_edge();
    rx_enable_at(start_edge, 32'h1);
    wait_edge(start_edge);
    sample_plan.delete();
    add_noise(17 * model.chirp_len + 30);
    for (int i = 0; i < 3; i++) add_chirp(0, 600.0, 0.3 * i);
    lock_monitor = 1;
    status_watch = 1;
    while (model.state == SEARCH && sample_plan.size() > 0) @(adc_rise);
    checks++;
    if (model.state != LOCKED) fail("the model did not lock after RX_EN was set again; the stimulus is wrong");
    wait_edge(adc_edges + 3);
    quiet_host();
    stop_edge = write_edge();
    checks++;
    if (model.state != LOCKED) fail("the model left the lock before RX_EN was cleared; the stimulus is wrong");
    lock_monitor = 0;
    rx_disable_at(stop_edge, 32'h0);
    sample_plan.delete();
    wait_edge(stop_edge + 2);
    #60;
    checks++;
    if (sts_lock !== 1'b0) fail("sts_lock still high two sample periods after RX_EN was cleared");
    check_reception_registers("after clearing RX_EN while locked");

    // Read part of the queue, which clearing RX_EN kept
    for (int i = 0; i < 6; i++) begin
      bit [31:0] expected = model.pop_soft();
      host::read(REG_SOFT, data);
      host::check($sformatf("SOFT read %0d after the pause", i), data, expected);
    end
    host::expect_word(REG_STATUS, model.status(), "STATUS after reading part of the queue");

    // A core soft reset empties the queue and keeps PEAK, ZC, ZC_COUNT and the sticky bits
    host::read(REG_PEAK, kept_peak);
    host::read(REG_ZC, kept_zc);
    host::read(REG_ZC_COUNT, kept_count);
    host::write(REG_SRESET, 32'h1);
    #500;
    host::expect_word(REG_STATUS, model.status(), "STATUS after a core soft reset");
    checks++;
    if ((model.status() & 32'h14) != 32'h14) fail("the model has no PKT_DONE or SOFT_OVF to keep; the stimulus is wrong");
    host::expect_word(REG_PEAK, kept_peak, "PEAK after a core soft reset");
    host::expect_word(REG_ZC, kept_zc, "ZC after a core soft reset");
    host::expect_word(REG_ZC_COUNT, kept_count, "ZC_COUNT after a core soft reset");
    host::expect_word(REG_SOFT, 0, "SOFT after a core soft reset");
    checks++;
    if (sts_irq !== 1'b1) fail("sts_irq low with PKT_DONE and SOFT_OVF kept and enabled");

    // Clear the sticky bits
    host::write(REG_STATUS, 32'h14);
    model.pkt_done = 0;
    model.soft_ovf = 0;
    host::expect_word(REG_STATUS, 0, "STATUS after clearing PKT_DONE and SOFT_OVF");
    #20;
    checks++;
    if (sts_irq !== 1'b0) fail("sts_irq high with every status bit clear");
  endtask

  // Three packets, each with FRAME lowered at symbol 6 of its last round
  task automatic test_frame_lower();
    bit [31:0] lowered[3] = '{32'h0010_0314, 32'h0020_0314, 32'h0010_0714};
    int last_symbol[3] = '{6, 6, 7};
    int preamble_words[$];
    int start_edge;
    int stop_edge;
    bit [31:0] data;

    power_up();
    load_taps(0);
    load_mask(77, 32'hFFFF_FFFF);
    configure_receiver(32'h0020_0714, scale_word(16, 19, 3), 32'h0004_0000, 32'h0064_0A48);
    irq_enable = 32'h04;
    host::write(REG_IRQ_EN, irq_enable);
    preamble_words = '{0, 1, model.chirp_len / 2, model.chirp_len - 1};

    // Send three packets of 5 up-chirps, 1 down-chirp and 8 symbols in 2 rounds
    start_edge = write_edge();
    rx_enable_at(start_edge, 32'h1);
    wait_edge(start_edge);
    sample_plan.delete();
    add_noise(40);
    for (int p = 0; p < 3; p++) begin
      add_frame(5, 1, 8, 2, 600.0);
      add_noise(model.chirp_len / 2);
    end
    add_noise(100);
    lock_monitor = 1;
    status_watch = 1;

    foreach (lowered[p]) begin
      int ends = model.end_passes.size();
      int pushed = model.pushed.size();
      int lower_edge;
      int end_edge;
      int count;
      string what = $sformatf("packet %0d, FRAME 0x%08h", p, lowered[p]);

      // Lower FRAME half a chirp after symbol 5 of round 1 was combined
      while (!(model.state == DATA && model.round == 1 && model.symbol == 6) && sample_plan.size() > 0) @(adc_rise);
      checks++;
      if (model.state != DATA) begin
        fail($sformatf("%s: the model never reached symbol 6 of round 1; the stimulus is wrong", what));
        return;
      end
      lower_edge = adc_edges + model.chirp_len / 2;
      $display("  %s: written at edge %0d, symbol 6 of round 1", what, lower_edge);
      host::write_at(REG_FRAME, lowered[p], lower_edge, 300.0);

      // The model ends the packet within the two chirps left
      while (model.end_passes.size() == ends && sample_plan.size() > 0) @(adc_rise);
      end_edge = adc_edges - 1;
      checks++;
      if (model.end_passes.size() == ends || end_edge - lower_edge > 2 * model.chirp_len) begin
        fail($sformatf("%s: the model did not end the packet within two chirps; the stimulus is wrong", what));
        return;
      end
      count = model.pushed.size() - pushed;
      checks++;
      if (count != last_symbol[p] + 1 || model.pushed[pushed].symbol != 0 ||
          model.pushed[model.pushed.size() - 1].symbol != last_symbol[p])
        fail($sformatf("%s: the model queued %0d soft values, expected symbols 0 to %0d of round 1", what, count,
                       last_symbol[p]));
      $display("  %s: model ends at edge %0d with %0d soft values", what, end_edge, count);

      // STATUS, pins and soft values once the end has taken effect
      wait_edge(end_edge + 3);
      host::read(REG_STATUS, data);
      $display("  %s: STATUS 0x%08h after the end, model 0x%08h", what, data, model.status());
      host::check({what, ": STATUS after the end"}, data, model.status());
      checks++;
      if (sts_lock !== 1'b0) fail($sformatf("%s: sts_lock %b after the end", what, sts_lock));
      checks++;
      if (sts_irq !== 1'b1) fail($sformatf("%s: sts_irq %b with PKT_DONE enabled", what, sts_irq));
      for (int i = 0; i <= count; i++) begin
        bit [31:0] expected = model.pop_soft();
        host::read(REG_SOFT, data);
        host::check($sformatf("%s: SOFT read %0d", what, i), data, expected);
      end
      for (int s = 0; s < 8; s++)
        host::expect_word(COMBINER_BASE + s, model.combiner_word(s), $sformatf("%s: combiner word %0d", what, s));

      // Clear PKT_DONE and restore FRAME before the next packet's data
      host::write(REG_STATUS, 32'h04);
      model.pkt_done = 0;
      host::write(REG_FRAME, 32'h0020_0714);
      host::expect_word(REG_STATUS, model.status(), {what, ": STATUS after the soft reads"});
    end

    wait_plan_sent();
    lock_monitor = 0;
    status_watch = 0;
    $display("Model: locks at %p, sync %p, ends %p, %0d soft values", model.lock_passes, model.sync_passes,
             model.end_passes, model.pushed.size());
    checks++;
    if (model.end_passes.size() != 3 || model.lock_passes.size() < 3)
      fail("the model did not receive three packets; the stimulus is wrong");
    checks++;
    if (lock_pin_rises != model.lock_passes.size())
      fail($sformatf("sts_lock rose %0d times, the model locked %0d times", lock_pin_rises, model.lock_passes.size()));

    check_status_live("after the third packet");
    stop_edge = write_edge();
    rx_disable_at(stop_edge, 32'h0);
    wait_edge(stop_edge + 2);
    check_reception("frame_lower", preamble_words);
    host::expect_word(REG_LOST, 0, "LOST");
  endtask

  // Front end reference in which a BLANK write takes effect from sample switch_edge on
  function automatic plcrx_model blank_reference(int first, int switch_edge, int last, bit [31:0] old_setting,
                                                 bit [31:0] new_setting);
    plcrx_model reference = new();
    reference.frontend_only = 1;
    reference.set_register(REG_CTRL, 32'h3);
    reference.set_register(REG_DC, 32'hF);
    reference.set_register(REG_BLANK, old_setting);
    for (int i = first; i <= last; i++) begin
      if (i == switch_edge) reference.set_register(REG_BLANK, new_setting);
      reference.pass(adc_values[i]);
    end
    return reference;
  endfunction

  localparam bit [31:0] BLANK_BEFORE = 32'h0128_00C0;
  localparam bit [31:0] BLANK_AFTER = 32'h001E_7814;

  // One BLANK write, with edge 48 offset ns after the edge settle samples after a core soft reset.
  // An impulse goes in impulse_after samples after that edge when it is above 0.
  task automatic blank_write_case(int settle, real offset, int impulse_after, int impulse, output int blanked,
                                  output int expected_blanked);
    bit [31:0] slots[32];
    int reset_edge;
    int switch_edge;
    int last;
    int firsts[$];
    int switches[$];
    real write_time;
    bit matched = 0;
    string what = $sformatf("BLANK written %0.1f ns after the edge %0d samples after the reset", offset, settle);

    // Old setting, then a core soft reset so that the envelope starts at 0
    host::write(REG_BLANK, BLANK_BEFORE);
    host::write(REG_CTRL, 32'h3);
    reset_edge = write_edge();
    host::write_at(REG_SRESET, 32'h1, reset_edge, 60.0);
    write_time = edge_time(reset_edge) + 60.0;
    for (int e = reset_edge - 1; e <= reset_edge + 2; e++)
      if (edge_time(e) + 40.0 > write_time && edge_time(e) < write_time + 800.0) firsts.push_back(e);
    firsts.push_back(firsts[firsts.size() - 1] + 1);

    // New setting, served within 700 ns of edge 48, so one of two samples is the first to use it
    switch_edge = reset_edge + settle;
    host::write_at(REG_BLANK, BLANK_AFTER, switch_edge, offset);
    write_time = edge_time(switch_edge) + offset;
    for (int e = switch_edge; e <= switch_edge + 3; e++)
      if (edge_time(e) + 200.0 > write_time && edge_time(e - 1) < write_time + 700.0) switches.push_back(e);

    // Impulse, then stop so that the slots hold still for the reads
    if (impulse_after > 0) begin
      wait_edge(switch_edge + impulse_after - 1);
      sample_plan.push_back(impulse);
    end
    wait_edge(switch_edge + 25);
    last = write_edge();
    host::write_at(REG_CTRL, 32'h2, last, 60.0);
    wait_edge(last + 1);
    host::read_slots(0, slots);

    blanked = 0;
    foreach (slots[i]) if (slots[i][12]) blanked++;
    expected_blanked = -1;
    foreach (firsts[f]) begin
      foreach (switches[w]) begin
        plcrx_model reference = blank_reference(firsts[f], switches[w], last, BLANK_BEFORE, BLANK_AFTER);
        int count = 0;
        for (int j = 0; j < 32; j++) if (reference.window_blank[j]) count++;
        checks++;
        if (expected_blanked >= 0 && count != expected_blanked)
          fail($sformatf("%s: the references blank %0d and %0d samples; the stimulus is wrong", what, expected_blanked,
                         count));
        expected_blanked = count;
        if (slots_match(slots, reference, 0)) matched = 1;
      end
    end

    checks++;
    if (blanked != expected_blanked)
      fail($sformatf("%s: %0d of 32 slots of lane 0 carry the blank flag, expected %0d", what, blanked,
                     expected_blanked));
    checks++;
    if (!matched)
      fail($sformatf("%s: lane 0 slots match no front end that changes setting at edge %0d or %0d", what, switches[0],
                     switches[switches.size() - 1]));
    $display("  %s: %0d of 32 slots blanked, first sample %0d to %0d, new setting from %0d to %0d", what, blanked,
             firsts[0], firsts[firsts.size() - 1], switches[0], switches[switches.size() - 1]);
  endtask

  // BLANK written across the compare of one sample, with both settings passing every sample
  task automatic test_blank_write();
    int blanked;
    int expected;

    power_up();
    idle_mode = 3;
    host::write(REG_DC, 32'hF);

    // Sweep edge 48 over some ten clk cycles around the compare of the sample after the edge
    for (int i = 0; i < 22; i++) begin
      blank_write_case(15 + i % 11, 770.0 + 0.5 * period_ns * i, 0, 0, blanked, expected);
      checks++;
      if (expected != 0) fail("a reference blanks a sample of the sweep; the stimulus is wrong");
    end

    // Control: a write away from the compare, then an impulse that the new setting holds off
    blank_write_case(20, 400.0, 14, 600, blanked, expected);
    checks++;
    if (expected < 10) fail($sformatf("the reference blanks %0d samples after the impulse; the stimulus is wrong", expected));
    host::expect_word(REG_LOST, 0, "LOST");
    host::write(REG_CTRL, 32'h0);
  endtask

  // Count clk cycles until sts_irq rises
  task automatic cycles_to_irq(output int cycles);
    cycles = 0;
    do begin
      @(posedge clk);
      #1;
      cycles++;
    end while (sts_irq !== 1'b1 && cycles < 20000);
  endtask

  // Race a host access against a 250 ns BIST request raised a whole number of cycles after its
  // request edge (16 or 48), which comes 3 ns after a clk edge. The March cannot reach the last
  // word of any macro in that time.
  task automatic race_bist(bit write, int address, bit [31:0] value, int shift, output bit [31:0] read_data);
    real lead = write ? 55.0 + 47.0 * 50.0 : 55.0 + 15.0 * 50.0;
    real request_edge;

    quiet_host();
    @(posedge clk);
    request_edge = $realtime + $ceil((lead + 20.0) / period_ns) * period_ns + 3.0;
    #(request_edge - lead - $realtime);
    read_data = 0;
    fork
      begin
        if (write) host::write(address, value);
        else host::read(address, read_data);
      end
      begin
        #(request_edge + shift * period_ns - $realtime);
        bist_en = 1;
        #250;
        bist_en = 0;
      end
    join
    #300;
  endtask

  // Reads and writes that meet the start of a BIST. The start is not given to the cycle, but a
  // read and a write whose requests reach the chip at the same time must see the same start:
  // a write lands exactly when a read at that time returns the word instead of 0.
  task automatic check_bist_start(string name, int address);
    bit [31:0] data;
    bit [31:0] original;
    bit served[int];
    bit landed[int];
    int served_count = 0;

    for (int shift = -3; shift <= 5; shift++) begin
      original = 32'hC3A5_0000 ^ (address << 4) ^ (shift & 32'hF);

      // Read a known word as the BIST starts
      host::write(address, original);
      race_bist(0, address, 0, shift, data);
      checks++;
      if (data != original && data != 0)
        fail($sformatf("%s read with the BIST started %0d cycles after the request: got 0x%0h, expected 0x%0h or 0", name,
                       shift, data, original));
      served[shift] = data == original;

      // Write its complement at the same time, then read it back
      race_bist(1, address, ~original, shift, data);
      host::read(address, data);
      checks++;
      if (data != original && data != ~original)
        fail($sformatf("%s written with the BIST started %0d cycles after the request: got 0x%0h, expected 0x%0h or 0x%0h",
                       name, shift, data, original, ~original));
      landed[shift] = data == ~original;
      checks++;
      if (landed[shift] != served[shift])
        fail($sformatf("%s with the BIST started %0d cycles after the request: the read was %0s but the write %0s", name,
                       shift, served[shift] ? "served" : "dropped", landed[shift] ? "landed" : "was dropped"));
      if (served[shift]) served_count++;
    end

    // Expect one step from dropped to served
    for (int shift = -3; shift < 5; shift++) begin
      checks++;
      if (served[shift] && !served[shift + 1])
        fail($sformatf("%s read served with the BIST %0d cycles after it but dropped at %0d", name, shift, shift + 1));
    end
    checks++;
    if (served_count == 0 || served_count == 9)
      fail($sformatf("%s: %0d of 9 reads served, so the sweep misses the BIST start; the stimulus is wrong", name,
                     served_count));
    $display("  %s: %0d of 9 requests served around the BIST start", name, served_count);
  endtask

  // Memory BIST entered in mid-traffic, against host accesses and through rst_n
  task automatic test_bist();
    bit [31:0] data;
    realtime start;
    int start_edge;
    int request_cycles;
    int reset_cycles;

    power_up();
    load_mask(0, 32'hFFFF_FFFF);
    host::write(LANE_BASE + 5, 32'h1234_5678);
    host::write(REG_LOCK_TH, 32'h0);
    host::write(REG_FRAME, frame_word(1, 1, 1, 2, 0));
    irq_enable = 32'h01;
    host::write(REG_IRQ_EN, irq_enable);
    idle_mode = 1;
    start_edge = write_edge();
    rx_enable_at(start_edge, 32'h1);
    wait_edge(start_edge + 5);

    // Raise bist_en in the middle of a lane pass
    #(edge_time(adc_edges) - $realtime + 270.0);
    start = $realtime;
    bist_en = 1;
    #100;
    checks++;
    if (sts_irq !== 1'b0 || sts_lock !== 1'b0) fail($sformatf("sts_irq %b sts_lock %b at the start of BIST", sts_irq, sts_lock));
    host::read(REG_BIST, data);
    checks++;
    if (data[18] !== 1'b1 || data[16] !== 1'b0) fail($sformatf("BIST 0x%0h while running", data));
    host::read(LANE_BASE + 5, data);
    host::check("lane word read during BIST", data, 0);
    host::read(MASK_BASE, data);
    host::check("mask word read during BIST", data, 0);
    host::read(PREAMBLE_BASE + 17, data);
    host::check("preamble word read during BIST", data, 0);
    host::read(COMBINER_BASE + 17, data);
    host::check("combiner word read during BIST", data, 0);
    host::write(COMBINER_BASE + 3, 32'hFFFF_0000);
    host::expect_word(REG_ID, id_value(), "ID during BIST");
    fork
      wait (sts_irq === 1'b1);
      #100000;
    join_any
    disable fork;
    $display("  BIST done after %0.1f us", ($realtime - start) / 1000.0);
    checks++;
    if (sts_irq !== 1'b1) fail("BIST not done within 100 us");
    checks++;
    if (sts_lock !== 1'b0) fail("BIST failed on sts_lock");
    host::read(REG_BIST, data);
    host::check("BIST register when done", data, 32'h0001_0000);
    host::expect_word(REG_STATUS, 32'h40, "STATUS with BIST done", 32'hC0);

    // Leave BIST and find every macro zero
    bist_en = 0;
    #200;
    host::read(REG_BIST, data);
    host::check("BIST register after the run", data, 32'h0001_0000);
    for (int lane = 0; lane < model.num_lanes; lane++) begin
      host::expect_word(LANE_BASE + 64 * lane, 0, $sformatf("lane %0d word 0 after BIST", lane));
      host::expect_word(LANE_BASE + 64 * lane + 63, 0, $sformatf("lane %0d word 63 after BIST", lane));
    end
    host::expect_word(MASK_BASE, 0, "mask word 0 after BIST");
    host::expect_word(MASK_BASE + 255, 0, "mask word 255 after BIST");
    host::expect_word(PREAMBLE_BASE + 511, 0, "preamble word 511 after BIST");
    host::expect_word(COMBINER_BASE + 3, 0, "combiner word 3 after BIST");
    host::expect_word(COMBINER_BASE + 511, 0, "combiner word 511 after BIST");

    // Macros serve the host again, and the receiver runs
    host::write(MASK_BASE + 200, 32'hCAFE_F00D);
    host::expect_word(MASK_BASE + 200, 32'hCAFE_F00D, "mask word after BIST");
    host::write(LANE_BASE + 64 * 3 + 7, 32'h0BAD_CAFE);
    host::expect_word(LANE_BASE + 64 * 3 + 7, 32'h0BAD_CAFE, "lane word after BIST");
    host::expect_word(REG_CTRL, 32'h1, "CTRL after BIST");
    host::expect_word(REG_LOST, 0, "LOST after BIST");

    // A second run ends with the same result
    bist_en = 1;
    fork
      wait (sts_irq === 1'b1);
      #100000;
    join_any
    disable fork;
    checks++;
    if (sts_irq !== 1'b1 || sts_lock !== 1'b0) fail("second BIST run did not pass");
    bist_en = 0;
    #200;
    host::expect_word(MASK_BASE + 200, 0, "mask word after the second BIST");

    // A run cut short returns the macros, and the next full run passes
    bist_en = 1;
    #10000;
    bist_en = 0;
    #200;
    host::write(MASK_BASE + 201, 32'h1357_2468);
    host::expect_word(MASK_BASE + 201, 32'h1357_2468, "mask word after a cut-short BIST");
    bist_en = 1;
    #1000;
    fork
      wait (sts_irq === 1'b1);
      #100000;
    join_any
    disable fork;
    checks++;
    if (sts_irq !== 1'b1 || sts_lock !== 1'b0) fail("BIST after a cut-short run did not pass");
    host::read(REG_BIST, data);
    host::check("BIST register after a cut-short run and a full one", data, 32'h0001_0000);
    bist_en = 0;
    #200;
    host::expect_word(MASK_BASE + 201, 0, "mask word after the full BIST");

    // Stop the receiver so that only the BIST start decides the host accesses
    host::write(REG_CTRL, 32'h0);
    host::write(REG_IRQ_EN, 32'h0);
    irq_enable = 0;
    check_bist_start("lane 2 word 63", LANE_BASE + 64 * 2 + 63);
    check_bist_start("mask word 255", MASK_BASE + 255);
    check_bist_start("preamble word 511", PREAMBLE_BASE + 511);
    check_bist_start("combiner word 511", COMBINER_BASE + 511);

    // Time a run from bist_en. March C- makes 10 accesses to each word of the 512-word
    // macros, one a cycle, after the two waiting cycles.
    quiet_host();
    #1000;
    @(negedge clk);
    #1;
    bist_en = 1;
    cycles_to_irq(request_cycles);
    $display("  BIST done %0d cycles after bist_en rose", request_cycles);
    checks++;
    if (request_cycles < 5122 || request_cycles > 5400)
      fail($sformatf("BIST done %0d cycles after bist_en rose, expected 5122 to 5400", request_cycles));
    bist_en = 0;
    #200;

    // Hold the request through rst_n. The clk domain leaves reset on the second clk edge after
    // rst_n rises, so the run ends exactly two cycles later than one from bist_en.
    $display("  rst_n falls at %0.3f us, with bist_en held high through it", $realtime / 1000.0);
    rst_n = 0;
    bist_en = 1;
    #100;
    @(negedge clk);
    #1;
    rst_n = 1;
    cycles_to_irq(reset_cycles);
    $display("  BIST done %0d cycles after rst_n rose", reset_cycles);
    checks++;
    if (reset_cycles != request_cycles + 2)
      fail($sformatf("BIST held through rst_n done %0d cycles after rst_n rose, expected %0d", reset_cycles,
                     request_cycles + 2));
    checks++;
    if (sts_lock !== 1'b0) fail("BIST held through rst_n failed on sts_lock");
    host::read(REG_BIST, data);
    host::check("BIST register after a run held through rst_n", data, 32'h0001_0000);
    bist_en = 0;
    #200;
    host::expect_word(REG_CTRL, 0, "CTRL after a BIST held through rst_n");
  endtask

  // Last word of every macro, which a March cut short can leave unwritten or all ones
  function automatic void last_macro_words(ref int addresses[$], ref string names[$]);
    addresses.delete();
    names.delete();
    for (int lane = 0; lane < model.num_lanes; lane++) begin
      addresses.push_back(LANE_BASE + 64 * lane + 63);
      names.push_back($sformatf("lane %0d word 63", lane));
    end
    addresses.push_back(MASK_BASE + 255);
    names.push_back("mask word 255");
    addresses.push_back(PREAMBLE_BASE + 511);
    names.push_back("preamble word 511");
    addresses.push_back(COMBINER_BASE + 511);
    names.push_back("combiner word 511");
  endfunction

  // Drop bist_en once during a March and raise it again. The drop ends 1 ns after a falling
  // clk edge, as bist_en rises in the timed run of the bist test, so the new run is counted
  // the same way.
  task automatic check_bist_drop(string where, int drop_cycle, real drop_length);
    bit [31:0] data;
    bit [31:0] running_word;
    bit [31:0] running_status;
    int addresses[$];
    string names[$];
    string what;
    int span_cycles;
    int restart_cycles;
    bit done_in_drop;
    realtime drop_end;

    what = $sformatf("%0.1f ns drop %s", drop_length, where);
    $display("  %s, %0d cycles into the run", what, drop_cycle);

    // Fill the last words so that a short March shows in them
    last_macro_words(addresses, names);
    foreach (addresses[i]) host::write(addresses[i], 32'h5A5A_0000 | addresses[i]);
    quiet_host();
    #1000;

    // Start a run and wait for the drop point
    @(negedge clk);
    #1;
    bist_en = 1;
    repeat (drop_cycle) @(posedge clk);
    #1;
    checks++;
    if (sts_irq !== 1'b0) fail($sformatf("%s: BIST done before the drop", what));

    // Drop the request
    span_cycles = $rtoi($ceil(drop_length / period_ns)) + 1;
    @(negedge clk);
    drop_end = $realtime + span_cycles * period_ns + 1.0;
    #(drop_end - drop_length - $realtime);
    bist_en = 0;
    done_in_drop = 0;
    fork
      begin
        wait (sts_irq === 1'b1);
        done_in_drop = 1;
      end
    join_none
    #(drop_end - $realtime);
    disable fork;
    bist_en = 1;
    checks++;
    if (done_in_drop) fail($sformatf("%s: sts_irq rose while bist_en was low", what));

    // Time the new run and look at the registers while it runs
    fork
      cycles_to_irq(restart_cycles);
      begin
        host::read(REG_BIST, running_word);
        host::read(REG_STATUS, running_status);
      end
    join
    $display("  %s: BIST done %0d cycles after bist_en rose again", what, restart_cycles);
    checks++;
    if (restart_cycles < 5122 || restart_cycles > 5400)
      fail($sformatf("%s: BIST done %0d cycles after bist_en rose again, expected 5122 to 5400", what,
                     restart_cycles));
    host::check($sformatf("%s: BIST register in the new run", what), running_word, 32'h0004_0000);
    host::check($sformatf("%s: STATUS BIST bits in the new run", what), running_status & 32'hC0, 0);

    // The new run passes like a whole one
    checks++;
    if (sts_lock !== 1'b0) fail($sformatf("%s: BIST failed on sts_lock", what));
    host::read(REG_BIST, data);
    host::check($sformatf("%s: BIST register when done", what), data, 32'h0001_0000);
    host::expect_word(REG_STATUS, 32'h40, $sformatf("%s: STATUS with BIST done", what), 32'hC0);

    // Leave BIST, find the March's zeros and a macro that serves the host
    bist_en = 0;
    #200;
    checks++;
    if (sts_irq !== 1'b0 || sts_lock !== 1'b0)
      fail($sformatf("%s: sts_irq %b sts_lock %b after BIST", what, sts_irq, sts_lock));
    foreach (addresses[i]) host::expect_word(addresses[i], 0, $sformatf("%s: %s after BIST", what, names[i]));
    host::write(MASK_BASE + 100, 32'h2468_ACE0 ^ drop_cycle);
    host::expect_word(MASK_BASE + 100, 32'h2468_ACE0 ^ drop_cycle, $sformatf("%s: mask word after BIST", what));
  endtask

  // bist_en dropped in mid-March and raised again
  task automatic test_bist_abort();
    // The pin reaches clk through a two-stage synchronizer, so a low shorter than one clk
    // period may pass unseen. Both drops last over two clk periods, so the chip must see
    // them, and the short one is about 20 ns at 115.2 MHz.
    real short_drop = 2.0 * period_ns + 3.0;
    real long_drop = 8.0 * period_ns;

    power_up();
    host::write(REG_IRQ_EN, 32'h0);
    irq_enable = 0;

    check_bist_drop("early", 300, short_drop);
    check_bist_drop("early", 300, long_drop);
    check_bist_drop("in the middle", 3000, short_drop);
    check_bist_drop("in the middle", 3000, long_drop);
    check_bist_drop("near the end", 5080, short_drop);
    check_bist_drop("near the end", 5080, long_drop);
  endtask

  // Power workload: everything at its highest rate
  bit virus_done = 0;
  bit virus_reads_paused = 0;

  // Read every macro kind in turn, back to back, until the workload ends
  task automatic virus_reads();
    bit [31:0] data;
    int i = 0;
    while (!virus_done) begin
      wait (!virus_reads_paused);
      case (i % 4)
        0: host::read(LANE_BASE + 64 * ((i / 4) % model.num_lanes) + (i / 4) % 64, data);
        1: host::read(PREAMBLE_BASE + ((i / 4) * 37) % 256, data);
        2: host::read(COMBINER_BASE + (i / 4) % 16, data);
        default: host::read(MASK_BASE + (i / 4) % 4, data);
      endcase
      i++;
    end
  endtask

  // Counts of one phase of the workload against the least that the phase must hold
  typedef struct {
    int passes;
    int preamble_updates;
    int combiner_passes;
  } virus_counts_t;

  function automatic virus_counts_t virus_counts();
    virus_counts_t counts;
    counts.passes = model.pass_count;
    counts.preamble_updates = model.preamble_updates;
    counts.combiner_passes = model.combiner_passes;
    return counts;
  endfunction

  function automatic void check_virus_phase(string phase, virus_counts_t first, virus_counts_t last, int combiner_least);
    int passes = last.passes - first.passes;
    int preamble_updates = last.preamble_updates - first.preamble_updates;
    int combiner_passes = last.combiner_passes - first.combiner_passes;
    $display("Virus %s phase: %0d lane passes, %0d preamble word updates, %0d combiner passes", phase, passes,
             preamble_updates, combiner_passes);
    checks++;
    if (passes < model.chirp_len) fail($sformatf("virus %s phase: %0d lane passes, at least %0d expected", phase, passes, model.chirp_len));
    checks++;
    if (preamble_updates < model.chirp_len)
      fail($sformatf("virus %s phase: %0d preamble word updates, at least %0d expected", phase, preamble_updates, model.chirp_len));
    checks++;
    if (combiner_passes < combiner_least)
      fail($sformatf("virus %s phase: %0d combiner passes, at least %0d expected", phase, combiner_passes, combiner_least));
  endfunction

  // PEAK is read this long after the ADC edge of the locking pass, in the sample period before that pass decides
  localparam real PEAK_PROBE_NS = 400.0;

  task automatic test_virus();
    bit [31:0] data;
    bit [31:0] peak_before;
    int start_edge;
    int search_edge;
    int lock_edge;
    int window_edge;
    int stop_edge;
    int bist_cycles;
    realtime probe_start;
    virus_counts_t search_first;
    virus_counts_t search_last;
    virus_counts_t data_first;
    virus_counts_t data_last;
    int preamble_words[$] = '{0, 1, 63, 64, 127, 128, 190, 191};

    // Run the BIST and reset, so that every macro word is known and the window's power counts
    // no unknown read
    power_up();
    bist_en = 1;
    cycles_to_irq(bist_cycles);
    checks++;
    if (sts_irq !== 1'b1 || sts_lock !== 1'b0) fail("the BIST before the virus window did not pass");
    bist_en = 0;
    #200;
    power_up();
    load_taps(1);
    for (int node = 0; node < 4; node++) load_mask(node, 32'hFFFF_FFFF);
    host::write(REG_NODE, 32'h0);
    host::write(REG_LOCK_TH, 32'h0);

    // Search for two periods, so that the second reads back the preamble words that the first
    // wrote, and queue a soft value at every data chirp
    host::write(REG_FRAME, frame_word(2, 1, 512, 1, 5));
    host::write(REG_SCALE, scale_word(14, 20, 3));

    // Keep the blanker computing without blanking, because a blanked sample freezes its envelope
    host::write(REG_BLANK, blank_word(15, 3, 15, 4095));
    host::write(REG_IRQ_EN, 32'h3D);
    irq_enable = 32'h3D;
    host::write(REG_GAIN, 32'h5);
    idle_mode = 2;
    start_edge = write_edge();
    rx_enable_at(start_edge, 32'h7);
    lock_monitor = 1;
    status_watch = 1;
    wait_edge(start_edge + 3);
    if (trace) $display("model blank_en %0d factor %0d floor %0d env_shift %0d holdoff %0d", model.blank_en, model.factor,
                        model.floor_level, model.env_shift, model.holdoff);
    search_edge = accept_from + model.chirp_len;
    lock_edge = accept_from + 2 * model.chirp_len - 1;
    probe_start = edge_time(lock_edge) + PEAK_PROBE_NS - (30.0 + 15.0 * 50.0 + SCK_HALF);
    $display("FIGURE virus_search_start_ns %0d", int'(edge_time(search_edge)));
    $display("FIGURE virus_search_end_ns %0d", int'(edge_time(search_edge + model.chirp_len)));

    fork
      virus_reads();

      // Search phase: the second search period, which ends in the pass that locks
      begin
        wait_edge(search_edge - 1);
        search_first = virus_counts();
        checks++;
        if (model.state != SEARCH || model.periods != 1) fail("the model left the search before the virus's search phase");
        wait_edge(search_edge + model.chirp_len - 1);
        search_last = virus_counts();
        checks++;
        if (model.state != LOCKED || model.lock_passes.size() != 1)
          fail("the model did not lock at the end of the virus's search phase; the stimulus is wrong");
        check_virus_phase("search", search_first, search_last, 0);
      end

      // PEAK holds the last lock's value until the locking pass decides
      begin
        #(probe_start - 8000.0 - $realtime);
        virus_reads_paused = 1;
        status_watch = 0;
        wait_edge(lock_edge - 1);
        checks++;
        if (model.state != SEARCH || model.periods + 1 < model.pre_min || model.max_value <= model.lock_threshold)
          fail("the search will not lock in the pass that the PEAK read is timed against; the stimulus is wrong");
        peak_before = model.peak();
        host::read_at(REG_PEAK, data, lock_edge, PEAK_PROBE_NS);
        host::check("PEAK read before the locking pass decides", data, peak_before);
        checks++;
        if (model.peak() == peak_before) fail("the lock leaves PEAK as it was, so the early PEAK read tells nothing");
        virus_reads_paused = 0;
        status_watch = 1;

        // Data phase: one whole chirp, which holds one combiner pass
        while (model.state != DATA && adc_edges < start_edge + 20 * model.chirp_len) @(adc_rise);
        checks++;
        if (model.state != DATA) fail("the model never reached data; the stimulus is wrong");
        window_edge = adc_edges + 8;
        $display("FIGURE virus_start_ns %0d", int'(edge_time(window_edge)));
        $display("FIGURE virus_end_ns %0d", int'(edge_time(window_edge + model.chirp_len)));
        wait_edge(window_edge - 1);
        data_first = virus_counts();
        wait_edge(window_edge + model.chirp_len - 1);
        data_last = virus_counts();
        checks++;
        if (model.state != DATA) fail("the model left data in the virus's data phase");
        check_virus_phase("data", data_first, data_last, 1);
        virus_done = 1;
      end
    join

    host::read(REG_SAMPLE_CYCLES, data);
    $display("FIGURE sample_cycles %0d", data[7:0]);
    checks++;
    if (data[7:0] > 80 || data[7:0] < 66) fail($sformatf("SAMPLE_CYCLES %0d outside 66 to 80", data[7:0]));
    host::read(REG_LOST, data);
    $display("FIGURE lost_samples %0d", data[15:0]);
    host::check("LOST in the virus run", data, 0);
    host::read(REG_STATUS, data);
    host::check("STATUS.LOCKED in the virus run", data[0], 1);
    checks++;
    if (sts_lock !== 1'b1) fail("sts_lock low while the model is in data");

    // Stop and compare the soft values, combiner and preamble words with the model
    lock_monitor = 0;
    status_watch = 0;
    stop_edge = write_edge();
    rx_disable_at(stop_edge, 32'h6);
    wait_edge(stop_edge + 2);
    add_preamble_words(preamble_words, '{model.chirp_len - 2, model.chirp_len - 1});
    check_reception("virus", preamble_words);
  endtask

  // Macro ports for the reset_write test, which reaches the macros' pins and arrays. It is
  // built only for runs on the routed netlist (PLCRX_NETLIST), which keeps the RTL's instance
  // names as escaped identifiers; the bench of the RTL and of sign-off's runs stays outside dut.
`ifdef PLCRX_NETLIST
  localparam int RW_MEN = 0;
  localparam int RW_WEN = 1;
  localparam int RW_ADDR = 2;
  localparam int RW_DIN = 11;
  localparam int RW_BM = 43;
  localparam int RW_PINS = 75;
  localparam int RW_KINDS = 4;
  localparam int RW_LANE = 0;
  localparam int RW_MASK = 1;
  localparam int RW_PREAMBLE = 2;
  localparam int RW_COMBINER = 3;
  localparam int RW_GROUPS = 4;
  localparam real RW_STEP_MAX = 0.020;

  // Watch list of the netlist's macros: RW_LANES and RW_MACROS, each macro's A_CLK in rw_clk,
  // its functional port in rw_pins (BM, DIN, ADDR zero-extended to 9 bits, WEN, MEN), and
  // rw_word and rw_set_word on its array. The netlist's names are flat, so no generate loop
  // can reach them: scripts/reset_write_watch.py writes the list for the part's lane count.
  `include "reset_write_watch.svh"

  // Macro numbers after the lanes, with the combiner's last
  localparam int RW_MASK_MACRO = RW_LANES;
  localparam int RW_PREAMBLE_MACRO = RW_LANES + 1;

  function automatic int rw_words(int macro);
    return (macro < RW_LANES) ? 64 : (macro == RW_MASK_MACRO) ? 256 : 512;
  endfunction

  function automatic string rw_macro_name(int macro);
    if (macro < RW_LANES) return $sformatf("lane %0d", macro);
    if (macro == RW_MASK_MACRO) return "mask";
    if (macro == RW_PREAMBLE_MACRO) return "preamble";
    return "combiner";
  endfunction

  function automatic string rw_kind_name(int kind);
    case (kind)
      RW_LANE: return "lane";
      RW_MASK: return "mask";
      RW_PREAMBLE: return "preamble";
      default: return "combiner";
    endcase
  endfunction

  function automatic int rw_kind_of(int macro);
    return (macro < RW_LANES) ? RW_LANE : macro - RW_LANES + 1;
  endfunction

  // Reference macro of a kind: lane 0 for the lanes, the port's own macro for the others
  function automatic int rw_reference(int kind);
    return (kind == RW_LANE) ? 0 : RW_LANES + kind - 1;
  endfunction

  // Pin group of a bit of rw_pins: address, data, mask, enable
  function automatic int rw_group(int pin);
    if (pin < RW_ADDR) return 3;
    if (pin < RW_DIN) return 0;
    if (pin < RW_BM) return 1;
    return 2;
  endfunction

  function automatic string rw_group_name(int group);
    case (group)
      0: return "A_ADDR";
      1: return "A_DIN";
      2: return "A_BM";
      default: return "A_MEN/A_WEN";
    endcase
  endfunction

  // Time of the last change of every pin and of the last A_CLK rise, and the pins at the last
  // A_CLK fall, which show the command that the next rise takes before any clear reaches them
  realtime rw_change [RW_MACROS][RW_PINS];
  realtime rw_clock_rise [RW_MACROS];
  logic [RW_PINS-1:0] rw_middle [RW_MACROS];
  bit rw_watch = 0;
  bit rw_collect = 0;
  int rw_allowed [RW_MACROS][$];

  for (genvar m = 0; m < RW_MACROS; m++) begin : g_rw_watch
    logic [RW_PINS-1:0] previous = '0;
    always @(rw_pins[m]) begin
      if (rw_watch)
        for (int b = 0; b < RW_PINS; b++) if (rw_pins[m][b] !== previous[b]) rw_change[m][b] = $realtime;
      previous = rw_pins[m];
    end
    always @(negedge rw_clk[m]) rw_middle[m] = rw_pins[m];
    always @(posedge rw_clk[m]) begin
      rw_clock_rise[m] = $realtime;
      if (rw_collect && rw_middle[m][RW_MEN] === 1'b1 && rw_middle[m][RW_WEN] === 1'b1)
        rw_allowed[m].push_back(int'(rw_middle[m][RW_DIN-1:RW_ADDR]));
    end
  end

  // Results per kind: arrivals of the clears at each pin group, relative to the fall of rst_n,
  // and the earliest and latest arrival against the kind's reference A_CLK edge
  string rw_corner = "rtl";
  real rw_window [RW_KINDS];
  real rw_enable_setup [RW_MACROS][2];
  real rw_address_hold [RW_MACROS][9];
  real rw_clock_offset [RW_MACROS];
  real rw_arrival_min [RW_KINDS][RW_GROUPS];
  real rw_arrival_max [RW_KINDS][RW_GROUPS];
  real rw_effective_min [RW_KINDS];
  real rw_effective_max [RW_KINDS];
  real rw_macro_first [RW_MACROS][RW_GROUPS];
  int rw_edge_offset [RW_KINDS];
  int rw_changed_lines = 0;
  logic [63:0] rw_saved [RW_MACROS][512];

  function automatic void rw_clear_arrivals();
    for (int k = 0; k < RW_KINDS; k++) begin
      rw_effective_min[k] = 1.0e9;
      rw_effective_max[k] = -1.0e9;
      rw_edge_offset[k] = -1;
      for (int m = 0; m < RW_MACROS; m++)
        if (rw_kind_of(m) == k)
          for (int g = 0; g < RW_GROUPS; g++) rw_macro_first[m][g] = 1.0e9;
      for (int g = 0; g < RW_GROUPS; g++) begin
        rw_arrival_min[k][g] = 1.0e9;
        rw_arrival_max[k][g] = -1.0e9;
      end
    end
  endfunction

  function automatic string rw_time_text(real value);
    return (value > 1.0e8) ? "none" : $sformatf("%0.3f", value);
  endfunction

  function automatic string rw_signed_text(real value);
    return $sformatf("%s%0.3f", (value < 0.0) ? "" : "+", value);
  endfunction

  // Clock offset of every macro against its kind's reference, lane 0 for the lanes
  task automatic rw_measure_clocks();
    @(posedge rw_clk[0]);
    #(period_ns / 2.0);
    for (int m = 0; m < RW_MACROS; m++) begin
      int reference = rw_reference(rw_kind_of(m));
      real offset = rw_clock_rise[m] - rw_clock_rise[reference];
      while (offset > period_ns / 2.0) offset -= period_ns;
      while (offset <= -period_ns / 2.0) offset += period_ns;
      rw_clock_offset[m] = offset;
    end
  endtask

  // The write that a step waits for: a sample write in a lane (byte mask bits 31:13 low), or a
  // host write of all ones to the trigger word
  function automatic bit rw_awaited(logic [RW_PINS-1:0] pins, int word);
    if (pins[RW_MEN] !== 1'b1 || pins[RW_WEN] !== 1'b1) return 0;
    if (word < 0) return pins[RW_BM + 13] === 1'b0;
    return pins[RW_DIN-1:RW_ADDR] === 9'(word) && pins[RW_BM-1:RW_DIN] === 32'hFFFF_FFFF;
  endfunction

  function automatic void rw_save_words();
    for (int m = 0; m < RW_MACROS; m++)
      for (int w = 0; w < rw_words(m); w++) rw_saved[m][w] = rw_word(m, w);
  endfunction

  // Start the traffic of a step and return the reference A_CLK rise from which its write edge
  // is counted: the first command of a lane pass, or the edge before a host frame that starts
  // 1 ns after a clk edge, so that the frame crosses into clk with the same latency each time
  task automatic rw_start(int reference, int trigger, int trigger_address, output realtime start, output bit started);
    realtime give_up;
    bit men_before;
    started = 0;
    start = 0.0;
    if (trigger_address < 0) begin
      host::write(REG_CTRL, 32'h1);
      give_up = $realtime + 5000.0;
      men_before = 1'b1;
      while ($realtime < give_up) begin
        @(rw_pins[reference] or posedge clk);
        if (!men_before && rw_pins[reference][RW_MEN] === 1'b1 && rw_pins[reference][RW_WEN] === 1'b0) begin
          started = 1;
          start = rw_clock_rise[reference];
          break;
        end
        men_before = rw_pins[reference][RW_MEN] === 1'b1;
      end
    end else begin
      @(posedge clk);
      #1.0;
      start = rw_clock_rise[reference];
      started = 1;
      fork
        host::write(trigger_address, 32'hFFFF_FFFF);
      join_none
    end
  endtask

  // Compare every macro word with its content before the fall, allowing each word that a macro
  // took a write command for after it, then restore the words and end the reset
  task automatic rw_finish(int kind, real lead, realtime fall_time, output int changed);
    changed = 0;
    if ($realtime < fall_time + 120.0) #(fall_time + 120.0 - $realtime);
    rw_collect = 0;
    for (int m = 0; m < RW_MACROS; m++) begin
      for (int w = 0; w < rw_words(m); w++) begin
        logic [63:0] now = rw_word(m, w);
        checks++;
        if (now !== rw_saved[m][w]) begin
          bit allowed = 0;
          foreach (rw_allowed[m][i]) if (rw_allowed[m][i] == w) allowed = 1;
          if (!allowed) begin
            changed++;
            errors++;
            rw_changed_lines++;
            if (rw_changed_lines <= 2000)
              $display("ERROR %0.1f ns: reset_write %s %s lead %0.3f ns: %s word %0d changed from 0x%0h to 0x%0h", $realtime,
                       rw_corner, rw_kind_name(kind), lead, rw_macro_name(m), w, rw_saved[m][w], now);
          end
          rw_set_word(m, w, rw_saved[m][w]);
        end
      end
      rw_allowed[m].delete();
    end
    wait (!spi_busy && spi_requests.size() == 0);
    rst_n = 1;
    #55.0;
  endtask

  // Probe fall with clk held low after the awaited write reached the pins, so that no edge
  // follows and every pin change after the fall is a clear. It also counts the edges from the
  // start of the traffic to the write.
  task automatic rw_probe(int kind, int reference, int trigger, int trigger_address, output bit found);
    realtime start;
    realtime give_up;
    realtime fall_time;
    logic [RW_PINS-1:0] pins_before [RW_MACROS];
    bit started;
    int changed;
    int offset;

    found = 0;
    rw_start(reference, trigger, trigger_address, start, started);
    give_up = $realtime + 5000.0;
    while (started && !rw_awaited(rw_pins[reference], trigger) && $realtime < give_up) @(rw_pins[reference] or posedge clk);
    if (started && rw_awaited(rw_pins[reference], trigger)) begin
      clk_hold = 1;
      found = 1;
      offset = $rtoi((rw_clock_rise[reference] + period_ns - start) / period_ns + 0.5);
      if (kind != RW_LANE || trigger == -1) begin
        if (rw_edge_offset[kind] >= 0 && rw_edge_offset[kind] != offset)
          fail($sformatf("reset_write %s: the write came %0d edges after its start, before %0d", rw_kind_name(kind),
                         offset, rw_edge_offset[kind]));
        rw_edge_offset[kind] = offset;
      end
      #(2.0 * period_ns);
    end
    rw_save_words();
    for (int m = 0; m < RW_MACROS; m++) pins_before[m] = rw_pins[m];
    rw_collect = 1;
    rw_watch = 1;
    rst_n = 0;
    fall_time = $realtime;
    #40.0;
    rw_watch = 0;
    clk_hold = 0;

    // Arrivals at the pins that changed
    for (int m = 0; m < RW_MACROS; m++) begin
      int k = rw_kind_of(m);
      for (int b = 0; b < RW_PINS; b++) begin
        if (found && rw_pins[m][b] !== pins_before[m][b]) begin
          real arrival = rw_change[m][b] - fall_time;
          real effective = arrival - rw_clock_offset[m];
          int g = rw_group(b);
          if (arrival < rw_arrival_min[k][g]) rw_arrival_min[k][g] = arrival;
          if (arrival > rw_arrival_max[k][g]) rw_arrival_max[k][g] = arrival;
          if (effective < rw_effective_min[k]) rw_effective_min[k] = effective;
          if (effective > rw_effective_max[k]) rw_effective_max[k] = effective;
          if (arrival < rw_macro_first[m][g]) rw_macro_first[m][g] = arrival;
        end
      end
    end
    rw_finish(kind, 0.0, fall_time, changed);
  endtask

  // One fall of rst_n, lead ns before the reference A_CLK edge that takes the awaited write. The
  // edge is counted from the start of the traffic with the probe's count, so the fall can also
  // come before the write reaches the pins.
  task automatic rw_step(int kind, int reference, int trigger, int trigger_address, real lead, output int changed,
                         output bit missed, output int window_hits);
    realtime start;
    realtime clock_edge;
    realtime fall_time;
    logic [RW_PINS-1:0] registered [RW_MACROS];
    bit started;

    missed = 1;
    changed = 0;
    window_hits = 0;
    rw_start(reference, trigger, trigger_address, start, started);
    clock_edge = start + rw_edge_offset[kind] * period_ns;
    if (!started || clock_edge - lead <= $realtime) begin
      rw_save_words();
      rst_n = 0;
      fall_time = $realtime;
      rw_finish(kind, lead, fall_time, changed);
      return;
    end
    #(clock_edge - lead - $realtime);
    rw_save_words();
    rw_collect = 1;
    rw_watch = 1;
    rst_n = 0;
    fall_time = $realtime;

    // The command at the A_CLK fall before the edge must be the awaited write. The fall at the
    // macro pin comes later than half a period after the rise, since the tree's rise and fall
    // delays differ, so the command is read just before the edge.
    if ($realtime < clock_edge - 0.5) #(clock_edge - 0.5 - $realtime);
    missed = !rw_awaited(rw_middle[reference], trigger);
    for (int m = 0; m < RW_MACROS; m++) registered[m] = rw_middle[m];
    if ($realtime < clock_edge + 0.001) #(clock_edge + 0.001 - $realtime);
    checks++;
    if (rw_clock_rise[reference] < clock_edge - 0.001 || rw_clock_rise[reference] > clock_edge + 0.001 + period_ns)
      fail($sformatf("reset_write %s: the A_CLK edge of %s came at %0.3f ns, expected %0.3f ns", rw_kind_name(kind),
                     rw_macro_name(reference), rw_clock_rise[reference], clock_edge));
    if (trace) $display("reset_write step: %s lead %0.3f ns, fall at %0.3f ns, edge at %0.3f ns, missed %b",
                        rw_kind_name(kind), lead, fall_time, clock_edge, missed);

    // The macro model takes its pins at the edge itself. Against the delay file's limits an
    // address clear before the end of its hold time, at an edge that the enables' clears
    // reach only after their setup time, leaves the written word undefined.
    if ($realtime < clock_edge + 20.0) #(clock_edge + 20.0 - $realtime);
    rw_watch = 0;
    for (int m = 0; m < RW_MACROS; m++) begin
      realtime macro_edge = clock_edge + rw_clock_offset[m];
      realtime enable_clear = 1.0e12;
      realtime address_clear = 1.0e12;
      bit enabled = 1;
      int address_pin = -1;
      if (rw_kind_of(m) != kind || registered[m][RW_MEN] !== 1'b1 || registered[m][RW_WEN] !== 1'b1) continue;
      for (int b = RW_MEN; b <= RW_WEN; b++)
        if (rw_pins[m][b] !== 1'b1 && rw_change[m][b] >= fall_time) begin
          if (rw_change[m][b] <= macro_edge - rw_enable_setup[m][b]) enabled = 0;
          if (rw_change[m][b] < enable_clear) enable_clear = rw_change[m][b];
        end
      for (int b = RW_ADDR; b < RW_DIN; b++)
        if (rw_pins[m][b] !== registered[m][b] && rw_change[m][b] >= fall_time &&
            rw_change[m][b] < macro_edge + rw_address_hold[m][b - RW_ADDR] && rw_change[m][b] < address_clear) begin
          address_clear = rw_change[m][b];
          address_pin = b - RW_ADDR;
        end
      checks++;
      if (enabled && address_pin >= 0) begin
        window_hits++;
        errors++;
        rw_changed_lines++;
        if (rw_changed_lines <= 2000)
          $display("ERROR %0.1f ns: reset_write %s %s lead %0.3f ns: %s A_ADDR[%0d] clears at %s ns from the edge and the first enable %s, so the write to word %0d may land on another word",
                   $realtime, rw_corner, rw_kind_name(kind), lead, rw_macro_name(m), address_pin,
                   rw_signed_text(address_clear - macro_edge),
                   (enable_clear > 1.0e11) ? "never" : $sformatf("at %s ns", rw_signed_text(enable_clear - macro_edge)),
                   int'(registered[m][RW_DIN-1:RW_ADDR]));
      end
    end
    rw_finish(kind, lead, fall_time, changed);
  endtask

  // Fall of rst_n swept across every write edge of each kind of macro port
  task automatic test_reset_write();
    int steps [RW_KINDS];
    int missed_steps [RW_KINDS];
    int changed_steps [RW_KINDS];
    int changed_words [RW_KINDS];
    int window_steps [RW_KINDS];
    real window_low [RW_KINDS];
    real window_high [RW_KINDS];
    int window_hits;
    real span_low [RW_KINDS];
    real span_high [RW_KINDS];
    int changed;
    bit missed;
    bit found;
    int delay_file_lanes;

    // Hold the watch list and the delay file to the lane count in ID
    void'($value$plusargs("corner=%s", rw_corner));
    power_up();
    if (!$value$plusargs("delay_file_lanes=%d", delay_file_lanes)) begin
      fail("reset_write: no lane count of the delay file given (+delay_file_lanes)");
      return;
    end
    $display("  reset_write %s: %0d lanes in ID, %0d lane macros in the watch list and %0d in the delay file", rw_corner,
             model.num_lanes, RW_LANES, delay_file_lanes);
    checks++;
    if (RW_LANES != model.num_lanes) begin
      fail($sformatf("reset_write: the watch list has %0d lane macros and the ID register reports %0d lanes", RW_LANES,
                     model.num_lanes));
      return;
    end
    checks++;
    if (delay_file_lanes != model.num_lanes) begin
      fail($sformatf("reset_write: the delay file has %0d lane macros and the ID register reports %0d lanes",
                     delay_file_lanes, model.num_lanes));
      return;
    end

    // Limits from the delay file
    for (int k = 0; k < RW_KINDS; k++) begin
      if (!$value$plusargs({"window_", rw_kind_name(k), "=%f"}, rw_window[k])) begin
        fail($sformatf("no setup and hold window given for the %s port (+window_%s)", rw_kind_name(k), rw_kind_name(k)));
        return;
      end
    end
    for (int m = 0; m < RW_MACROS; m++) begin
      int bits = (m < RW_LANES) ? 6 : (m == RW_MASK_MACRO) ? 8 : 9;
      bit given = $value$plusargs($sformatf("enable_setup_%0d_men=%%f", m), rw_enable_setup[m][0]) &&
                  $value$plusargs($sformatf("enable_setup_%0d_wen=%%f", m), rw_enable_setup[m][1]);
      for (int b = 0; b < 9; b++) begin
        rw_address_hold[m][b] = 0.0;
        if (b < bits && !$value$plusargs($sformatf("address_hold_%0d_%0d=%%f", m, b), rw_address_hold[m][b])) given = 0;
      end
      if (!given) begin
        fail($sformatf("no enable setup or address hold limits given for %s (+enable_setup_%0d_men, +address_hold_%0d_0 and on)",
                       rw_macro_name(m), m, m));
        return;
      end
    end

    // Load taps and masks over SPI, and give every other word a value of its own
    $display("  reset_write %s: loading taps and masks", rw_corner);
    load_taps(0);
    for (int node = 0; node < 256; node += 15) load_mask(node, 32'h8421_0000 ^ (32'h0001_0203 * node));
    for (int m = 0; m < RW_MACROS; m++)
      for (int w = 0; w < rw_words(m); w++)
        if (m > RW_MASK_MACRO || (m < RW_LANES && w >= 32) || (m == RW_MASK_MACRO && w % 15 != 0))
          rw_set_word(m, w, {32'h0F1E_2D3C ^ (32'h0101_0101 * w), 32'h3C00_0000 ^ (32'h0010_0001 * w) ^ (32'h0111_0000 * m)});
    rw_measure_clocks();
    for (int m = 0; m < RW_MACROS; m++) $display("  reset_write %s: %s A_CLK %0.3f ns from its reference", rw_corner,
                                                   rw_macro_name(m), rw_clock_offset[m]);

    // Probe falls with clk held low, one for each kind and one for a host write to each lane
    rw_clear_arrivals();
    rw_probe(RW_LANE, 0, -1, -1, found);
    if (!found) fail("reset_write: the probe found no lane sample write");
    for (int lane = 0; lane < model.num_lanes; lane++) begin
      rw_probe(RW_LANE, lane, 63, LANE_BASE + 64 * lane + 63, found);
      if (!found) fail($sformatf("reset_write: the probe found no host write to lane %0d", lane));
    end
    rw_probe(RW_MASK, rw_reference(RW_MASK), 255, MASK_BASE + 255, found);
    if (!found) fail("reset_write: the probe found no mask write");
    rw_probe(RW_PREAMBLE, rw_reference(RW_PREAMBLE), 511, PREAMBLE_BASE + 511, found);
    if (!found) fail("reset_write: the probe found no preamble write");
    rw_probe(RW_COMBINER, rw_reference(RW_COMBINER), 511, COMBINER_BASE + 511, found);
    if (!found) fail("reset_write: the probe found no combiner write");
    for (int m = 0; m < RW_MACROS; m++) begin
      real data_first = rw_macro_first[m][0];
      if (rw_macro_first[m][1] < data_first) data_first = rw_macro_first[m][1];
      if (rw_macro_first[m][2] < data_first) data_first = rw_macro_first[m][2];
      $display("  reset_write %s %s: first clear at A_ADDR %s, A_DIN %s, A_BM %s, A_MEN/A_WEN %s ns, %s", rw_corner,
               rw_macro_name(m), rw_time_text(rw_macro_first[m][0]), rw_time_text(rw_macro_first[m][1]),
               rw_time_text(rw_macro_first[m][2]), rw_time_text(rw_macro_first[m][3]),
               (data_first > 1.0e8 || rw_macro_first[m][3] > 1.0e8) ? "no order to hold" :
               $sformatf("data pins %0.3f ns after the enables", data_first - rw_macro_first[m][3]));
    end
    for (int k = 0; k < RW_KINDS; k++) begin
      for (int g = 0; g < RW_GROUPS; g++)
        if (rw_arrival_min[k][g] < 1.0e8)
          $display("  reset_write %s %s: clear at %s %0.3f to %0.3f ns after rst_n falls", rw_corner, rw_kind_name(k),
                   rw_group_name(g), rw_arrival_min[k][g], rw_arrival_max[k][g]);
      if (rw_effective_min[k] > 1.0e8 || rw_edge_offset[k] < 0) begin
        fail($sformatf("reset_write: no clear of a %s pin or no write edge was seen", rw_kind_name(k)));
        return;
      end
      span_low[k] = rw_effective_min[k] - rw_window[k];
      span_high[k] = rw_effective_max[k] + rw_window[k];
      $display("  reset_write %s %s: write %0d edges after its start, clears %0.3f to %0.3f ns after the fall against the reference A_CLK, window %0.3f ns, lead %0.3f to %0.3f ns",
               rw_corner, rw_kind_name(k), rw_edge_offset[k], rw_effective_min[k], rw_effective_max[k], rw_window[k],
               span_low[k], span_high[k]);
    end

    // Sweep each kind's span in equal steps of at most 20 ps
    for (int k = 0; k < RW_KINDS; k++) begin
      int reference = rw_reference(k);
      int trigger = (k == RW_LANE) ? -1 : (k == RW_MASK) ? 255 : 511;
      int trigger_address = (k == RW_LANE) ? -1 : (k == RW_MASK) ? MASK_BASE + 255 :
                            (k == RW_PREAMBLE) ? PREAMBLE_BASE + 511 : COMBINER_BASE + 511;
      int count = $rtoi($ceil((span_high[k] - span_low[k]) / RW_STEP_MAX - 1.0e-6)) + 1;
      real step = (span_high[k] - span_low[k]) / real'(count - 1);
      steps[k] = 0;
      missed_steps[k] = 0;
      changed_steps[k] = 0;
      changed_words[k] = 0;
      window_steps[k] = 0;
      window_low[k] = 1.0e9;
      window_high[k] = -1.0e9;
      $display("  reset_write %s %s: %0d steps of %0.4f ns", rw_corner, rw_kind_name(k), count, step);
      for (int i = 0; i < count; i++) begin
        real lead = span_high[k] - step * i;
        rw_step(k, reference, trigger, trigger_address, lead, changed, missed, window_hits);
        steps[k]++;
        if (window_hits > 0) begin
          window_steps[k]++;
          if (lead < window_low[k]) window_low[k] = lead;
          if (lead > window_high[k]) window_high[k] = lead;
        end
        if (missed) begin
          missed_steps[k]++;
          fail($sformatf("reset_write %s: no write in flight at the edge for lead %0.3f ns", rw_kind_name(k), lead));
        end
        if (changed > 0) begin
          changed_steps[k]++;
          changed_words[k] += changed;
        end
        if (i % 25 == 24) $display("  reset_write %s %s: %0d of %0d steps, %0d changed words, %0d steps with the address in its hold time",
                                   rw_corner, rw_kind_name(k), i + 1, count, changed_words[k], window_steps[k]);
      end
    end

    // One line per kind
    for (int k = 0; k < RW_KINDS; k++)
      $display("RESET_WRITE %s %s: %0d steps, lead %0.3f to %0.3f ns, %0d missed, %0d steps with %0d changed words, %0d steps with the address in its hold time%s",
               rw_corner, rw_kind_name(k), steps[k], span_high[k], span_low[k], missed_steps[k], changed_steps[k],
               changed_words[k], window_steps[k],
               (window_steps[k] > 0) ? $sformatf(" (lead %0.3f to %0.3f ns)", window_high[k], window_low[k]) : "");
  endtask

`endif

endmodule
