// Receiver reference model

`timescale 1ns / 1ps

package plcrx_model_pkg;

  localparam int MAX_LANES = 9;
  localparam int MAX_LEN = 32 * MAX_LANES;
  localparam int QUEUE_DEPTH = 16;
  localparam int SYNC_TIMEOUT = 16;
  localparam int PREAMBLE_WORDS = 512;
  localparam int COMBINER_WORDS = 512;

  // Register addresses
  localparam int REG_ID = 'h00;
  localparam int REG_CTRL = 'h01;
  localparam int REG_SRESET = 'h02;
  localparam int REG_GAIN = 'h03;
  localparam int REG_DC = 'h04;
  localparam int REG_BLANK = 'h05;
  localparam int REG_NODE = 'h06;
  localparam int REG_SCALE = 'h07;
  localparam int REG_FRAME = 'h08;
  localparam int REG_LOCK_TH = 'h09;
  localparam int REG_STATUS = 'h0A;
  localparam int REG_IRQ_EN = 'h0B;
  localparam int REG_SOFT = 'h0C;
  localparam int REG_SAMPLE_CYCLES = 'h0D;
  localparam int REG_LOST = 'h0E;
  localparam int REG_BIST = 'h0F;
  localparam int REG_PEAK = 'h10;
  localparam int REG_ZC = 'h11;
  localparam int REG_ZC_COUNT = 'h12;

  localparam int LANE_BASE = 'h1000;
  localparam int MASK_BASE = 'h2000;
  localparam int PREAMBLE_BASE = 'h3000;
  localparam int COMBINER_BASE = 'h4000;

  typedef enum int {SEARCH, LOCKED, DATA} rx_state_t;

  typedef struct {
    int value;
    int symbol;
    int pass;
  } soft_entry_t;

  // Saturation helpers
  function automatic longint sat_signed(longint value, int width);
    longint high = (longint'(1) <<< (width - 1)) - 1;
    longint low = -(longint'(1) <<< (width - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint sat_unsigned(longint value, int width);
    longint high = (longint'(1) <<< width) - 1;
    if (value > high) return high;
    if (value < 0) return 0;
    return value;
  endfunction

  function automatic int sign_extend(int value, int width);
    int shift = 32 - width;
    return (value <<< shift) >>> shift;
  endfunction

  class plcrx_model;

    // Lane count as the ID register gives it
    int num_lanes = 8;
    int chirp_len = 256;
    int subbands = 16;

    // Settings as the register fields
    bit blank_en;
    int dc_shift;
    int factor;
    int env_shift;
    int holdoff;
    int floor_level;
    int node;
    int energy_shift;
    int soft_shift;
    int pre_age;
    int pre_min;
    int sync_chirps;
    int symbols;
    int repeats;
    int blank_weight;
    longint lock_threshold;

    // Taps by chirp (0 up, 1 down), part (0 I, 1 Q) and index
    int taps[2][2][MAX_LEN];
    bit [31:0] mask_words[256];

    // Front end
    longint dc_acc;
    longint env;
    int hold;

    // Window, index 0 newest
    int window[MAX_LEN];
    bit window_blank[MAX_LEN];
    int blank_count;

    // Detector and search
    int pass_count;
    int search_passes;
    int periods;
    longint max_value;
    int max_offset;
    rx_state_t state;
    int lock_offset;
    int locked_passes;
    int down_count;
    int symbol;
    int round;
    bit search_restart;

    // Running counts of memory work, never cleared
    int preamble_updates;
    int combiner_passes;

    // Memories and outputs
    longint preamble[PREAMBLE_WORDS];
    longint preamble_before[PREAMBLE_WORDS];
    bit preamble_written[PREAMBLE_WORDS];
    longint combiner[COMBINER_WORDS];
    bit combiner_written[COMBINER_WORDS];
    soft_entry_t queue[$];
    soft_entry_t pushed[$];
    bit pkt_done;
    bit soft_ovf;
    int peak_offset;
    longint peak_energy;
    int zc;
    int zc_count;
    int lock_passes[$];
    int sync_passes[$];
    int end_passes[$];
    int timeout_passes[$];

    // Last pass, for tracing
    longint last_up;
    longint last_down;
    int last_output;
    bit last_blank;
    bit frontend_only;

    function new();
      set_register(REG_CTRL, 0);
      set_register(REG_DC, 'h6);
      set_register(REG_BLANK, 'h0064_0A48);
      set_register(REG_NODE, 0);
      set_register(REG_SCALE, 'h0003_0A10);
      set_register(REG_FRAME, 'h0020_0714);
      set_register(REG_LOCK_TH, 'hFFFF_FFFF);
      foreach (mask_words[i]) mask_words[i] = 0;
      foreach (taps[c, p, k]) taps[c][p][k] = 0;
      foreach (preamble[i]) begin
        preamble[i] = 0;
        preamble_before[i] = 0;
        preamble_written[i] = 0;
      end
      foreach (combiner[i]) begin
        combiner[i] = 0;
        combiner_written[i] = 0;
      end
      zc_count = 0;
      zc = 0;
      peak_offset = 0;
      peak_energy = 0;
      pkt_done = 0;
      soft_ovf = 0;
      frontend_only = 0;
      lock_offset = 0;
      soft_reset();
    endfunction

    function void set_lanes(int lanes);
      num_lanes = lanes;
      chirp_len = 32 * lanes;
      subbands = 2 * lanes;
    endfunction

    // Decode a register write
    function void set_register(int address, bit [31:0] value);
      case (address)
        REG_CTRL: blank_en = value[1];
        REG_DC: dc_shift = value[3:0];
        REG_BLANK: begin
          factor = value[3:0];
          env_shift = value[7:4];
          holdoff = value[15:8];
          floor_level = value[27:16];
        end
        REG_NODE: node = value[7:0];
        REG_SCALE: begin
          energy_shift = value[5:0];
          soft_shift = value[12:8];
          pre_age = value[19:16];
        end
        REG_FRAME: begin
          pre_min = value[3:0];
          sync_chirps = value[7:4];
          symbols = int'(value[16:8]) + 1;
          repeats = value[23:20];
          blank_weight = value[26:24];
        end
        REG_LOCK_TH: lock_threshold = longint'(value);
        default: ;
      endcase
    endfunction

    // Load one lane word as the host writes it
    function void set_lane_word(int lane, int word, bit [31:0] value);
      int k = 32 * lane + word;
      if (word >= 32) return;
      taps[0][0][k] = sign_extend(int'(value[5:0]), 6);
      taps[0][1][k] = sign_extend(int'(value[13:8]), 6);
      taps[1][0][k] = sign_extend(int'(value[21:16]), 6);
      taps[1][1][k] = sign_extend(int'(value[29:24]), 6);
    endfunction

    // Setting RX_EN zeroes the sample words and restarts the search, with the DC tracker and blanker kept
    function void enable();
      foreach (window[i]) begin
        window[i] = 0;
        window_blank[i] = 0;
      end
      blank_count = 0;
      pass_count = 0;
      locked_passes = 0;
      down_count = 0;
      symbol = 0;
      round = 0;
      start_search();
    endfunction

    // Clearing RX_EN returns to search and keeps the queue and the sticky bits
    function void disable_receiver();
      locked_passes = 0;
      down_count = 0;
      start_search();
    endfunction

    // Core soft reset, which also starts the front end from zero and empties the queue
    function void soft_reset();
      dc_acc = 0;
      env = 0;
      hold = 0;
      queue.delete();
      enable();
    endfunction

    function void start_search();
      search_passes = 0;
      periods = 0;
      max_value = 0;
      max_offset = 0;
      search_restart = 0;
      state = SEARCH;
    endfunction

    // DC removal and blanker for one sample
    function void frontend(int sample, output int result, output bit blank);
      longint dc;
      longint difference;
      longint y;
      longint magnitude;
      longint level;
      longint threshold;
      bit hit;

      dc = dc_acc >>> dc_shift;
      difference = longint'(sample) - dc;
      y = sat_signed(difference, 12);
      dc_acc = wrap_signed(dc_acc + difference, 28);

      magnitude = (y < 0) ? -y : y;
      level = env >> env_shift;
      threshold = ((level * factor) >> 2) + floor_level;
      hit = blank_en && (magnitude > threshold);
      if (hit) begin
        blank = 1;
        hold = holdoff;
      end else if (hold > 0) begin
        blank = 1;
        hold = hold - 1;
      end else begin
        blank = 0;
      end
      if (!blank) env = (env + magnitude - (env >> env_shift)) & ((longint'(1) <<< 28) - 1);
      result = blank ? 0 : int'(y);
    endfunction

    // Wrap to a signed width
    function longint wrap_signed(longint value, int width);
      longint modulus = longint'(1) <<< width;
      longint wrapped = value & (modulus - 1);
      if (wrapped >= (modulus >>> 1)) wrapped = wrapped - modulus;
      return wrapped;
    endfunction

    // Segment correlations and masked energies
    function void correlate(output longint up, output longint down);
      longint sums[2];
      bit [31:0] mask = mask_words[node];
      sums[0] = 0;
      sums[1] = 0;
      for (int lane = 0; lane < num_lanes; lane++) begin
        for (int segment = 0; segment < 2; segment++) begin
          int band = 2 * lane + segment;
          for (int chirp = 0; chirp < 2; chirp++) begin
            longint part_i = 0;
            longint part_q = 0;
            int subband = (chirp == 0) ? band : subbands - 1 - band;
            for (int j = 16 * segment; j < 16 * segment + 16; j++) begin
              int k = 32 * lane + j;
              part_i += longint'(taps[chirp][0][k]) * longint'(window[k]);
              part_q += longint'(taps[chirp][1][k]) * longint'(window[k]);
            end
            if (mask[subband]) sums[chirp] += part_i * part_i + part_q * part_q;
          end
        end
      end
      up = sat_unsigned(sums[0] >> energy_shift, 32);
      down = sat_unsigned(sums[1] >> energy_shift, 32);
    endfunction

    // Queue a soft value
    function void push_soft(int value, int symbol_number);
      soft_entry_t entry;
      entry.value = value;
      entry.symbol = symbol_number;
      entry.pass = pass_count;
      pushed.push_back(entry);
      if (queue.size() >= QUEUE_DEPTH) soft_ovf = 1;
      else queue.push_back(entry);
    endfunction

    // Host read of SOFT
    function bit [31:0] pop_soft();
      soft_entry_t entry;
      if (queue.size() == 0) return 0;
      entry = queue.pop_front();
      return {7'd0, 9'(entry.symbol), 7'd0, 1'b1, 8'(entry.value)};
    endfunction

    // One pass for one accepted sample
    function void pass(int sample, bit zc_edge = 0);
      int output_sample;
      bit blank;
      int offset;
      longint up;
      longint down;
      longint old;
      longint written;
      int repeats_used;
      int sync_needed;

      if (zc_edge) zc_count = 0;
      else if (zc_count < 'hFFFF) zc_count++;

      if (search_restart) start_search();

      frontend(sample, output_sample, blank);
      last_output = output_sample;
      last_blank = blank;
      if (window_blank[chirp_len - 1]) blank_count--;
      for (int k = chirp_len - 1; k > 0; k--) begin
        window[k] = window[k - 1];
        window_blank[k] = window_blank[k - 1];
      end
      window[0] = output_sample;
      window_blank[0] = blank;
      if (blank) blank_count++;

      if (frontend_only) begin
        pass_count++;
        return;
      end

      correlate(up, down);
      last_up = up;
      last_down = down;
      offset = pass_count % chirp_len;

      // Preamble word
      old = (search_passes < chirp_len) ? 0 : preamble[offset];
      written = sat_unsigned(old - (old >> pre_age) + up, 32);
      preamble_before[offset] = preamble[offset];
      preamble[offset] = written;
      preamble_written[offset] = 1;
      preamble_updates++;
      search_passes++;

      case (state)
        SEARCH: begin
          if (written > max_value) begin
            max_value = written;
            max_offset = offset;
          end
          if (offset == chirp_len - 1) begin
            periods++;
            if (periods >= pre_min && max_value > lock_threshold) begin
              state = LOCKED;
              lock_offset = max_offset;
              peak_offset = max_offset;
              peak_energy = max_value;
              // ZC_COUNT has already counted this pass
              zc = zc_count;
              locked_passes = 0;
              down_count = 0;
              lock_passes.push_back(pass_count);
            end
            max_value = 0;
            max_offset = 0;
          end
        end
        LOCKED: begin
          if (offset == lock_offset) begin
            sync_needed = (sync_chirps == 0) ? 1 : sync_chirps;
            locked_passes++;
            if (down > up) down_count++;
            else down_count = 0;
            if (down_count >= sync_needed) begin
              state = DATA;
              symbol = 0;
              round = 0;
              sync_passes.push_back(pass_count);
            end else if (locked_passes >= SYNC_TIMEOUT) begin
              search_restart = 1;
              state = SEARCH;
              timeout_passes.push_back(pass_count);
            end
          end
        end
        DATA: begin
          if (offset == lock_offset) begin
            longint metric = sat_signed(up - down, 32);
            longint sum;
            if (blank_count > 0) metric = metric >>> blank_weight;
            old = (round == 0) ? 0 : combiner[symbol];
            sum = sat_signed(old + metric, 32);
            combiner[symbol] = sum;
            combiner_written[symbol] = 1;
            combiner_passes++;
            // Compare at or past the limits, since the host can lower FRAME during a packet
            repeats_used = (repeats == 0) ? 1 : repeats;
            if (round >= repeats_used - 1) push_soft(int'(sat_signed(sum >>> soft_shift, 8)), symbol);
            if (symbol < symbols - 1) begin
              symbol++;
            end else if (round < repeats_used - 1) begin
              symbol = 0;
              round++;
            end else begin
              symbol = 0;
              pkt_done = 1;
              search_restart = 1;
              state = SEARCH;
              end_passes.push_back(pass_count);
            end
          end
        end
      endcase

      pass_count++;
    endfunction

    // STATUS as the host reads it
    function bit [31:0] status();
      bit [31:0] value = 0;
      value[0] = (state == LOCKED) || (state == DATA);
      value[1] = (state == DATA);
      value[2] = pkt_done;
      value[3] = queue.size() > 0;
      value[4] = soft_ovf;
      value[12:8] = 5'(queue.size());
      return value;
    endfunction

    function bit [31:0] peak();
      return {16'(peak_energy >> 16), 7'd0, 9'(peak_offset)};
    endfunction

    function bit [31:0] preamble_word(int offset);
      return 32'(preamble[offset]);
    endfunction

    function bit [31:0] combiner_word(int index);
      return 32'(combiner[index]);
    endfunction

    // Window word as a lane sample slot holds it
    function bit [31:0] window_word(int k);
      return {19'd0, window_blank[k], 12'(window[k])};
    endfunction

  endclass

endpackage
