// Petrolia-DVS top-level testbench

`timescale 1ns / 1ps

module dvs_tb;
  import dvs_model_pkg::*;

  localparam int HISTORY = 1 << 19;
  localparam int FLAG_DEADLINE = 4;
  localparam int FLAG_CHECK_DELAY = 3;
  localparam int ERRORS_SHOWN = 50;
  localparam int QUEUE_DEPTH = 8;
  localparam int WINDOW_LOG = 1024;
  localparam int ACCEPT_REACH = 128;
  localparam int REUSE_SPACING = 229;
  localparam real PI = 3.14159265358979;

  // Result timing
  localparam int LATENCY = 2 + 41 + QW / 2;
  localparam int RESULT_PHASE = LATENCY - 28;

  // Smallest quotient whose top two bits below the sign are not both zero
  localparam longint QUOTIENT_HIGH = longint'(1) << (QW - 3);

  typedef enum int {SEQ_UNKNOWN, SEQ_RESET, SEQ_WAIT, SEQ_CONFIG, SEQ_RUN} seq_state_t;
  typedef enum int {WINDOW_HELD, WINDOW_ACTIVE, WINDOW_DRAIN} window_kind_t;
  typedef enum int {READY_HIGH, READY_LOW, READY_FOLLOW, READY_EARLY, READY_RANDOM} ready_mode_t;
  typedef enum int {WORD_NONE, WORD_CANDIDATE, WORD_CONFIG, WORD_DROPPED, WORD_IGNORED} word_role_t;

  typedef struct {
    int                bx;
    int                start_cycle;
    int                due;
    logic [15:0][47:0] candidates;
    logic [7:0]        mask;
    logic [127:0]      expected;
    bit                follows_active;
    bit                lost;
    int                window;
    int                pair_cycle;
  } crossing_t;

  typedef struct {
    int         arrival;
    logic [7:0] address;
    int         window;
    int         reach;
  } accept_t;

  typedef struct {
    int           cycle;
    logic [7:0]   bx;
    logic [127:0] data;
  } readout_t;

  typedef struct {
    int           cycle;
    bit           clear_all;
    int           address;
    logic [127:0] data;
  } ring_write_t;

  typedef struct {
    logic [47:0] first;
    logic [47:0] second;
    tile_cfg_t   cut;
  } edge_case_t;

  typedef struct {
    logic [47:0] low;
    logic [47:0] high;
    int          entry_low;
    int          entry_high;
    int          field_low;
    int          field_high;
  } sweep_pair_t;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n;
  logic         cand_valid;
  logic         cand_orbit;
  logic [95:0]  cand_data;
  logic         pair_valid;
  logic [127:0] pair_data;
  logic         l1a_valid;
  logic [7:0]   l1a_bx;
  logic         ro_valid;
  logic [127:0] ro_data;
  logic [7:0]   ro_bx;
  logic         ro_ready;
  logic [3:0]   sts_flags;
  logic         scan_en;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;

  dvs_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .cand_valid(cand_valid),
    .cand_orbit(cand_orbit),
    .cand_data(cand_data),
    .pair_valid(pair_valid),
    .pair_data(pair_data),
    .l1a_valid(l1a_valid),
    .l1a_bx(l1a_bx),
    .ro_valid(ro_valid),
    .ro_data(ro_data),
    .ro_bx(ro_bx),
    .ro_ready(ro_ready),
    .sts_flags(sts_flags),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clock
  bit  started = 1'b0;
  event cycle_done;
  real period_ns;
  real high_ns;
  real low_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.891;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  class dvs_bench;

    // Run settings and results
    string test_name;
    int trace_from;
    int trace_to;
    int seed;
    int max_cycles;
    int wake_cycle;
    int errors;
    int bench_errors;

    // Random numbers
    longint unsigned rng_state;

    function longint unsigned random64();
      rng_state ^= rng_state >> 12;
      rng_state ^= rng_state << 25;
      rng_state ^= rng_state >> 27;
      return rng_state * 64'h2545F4914F6CDD1D;
    endfunction

    function int random_range(int low, int high);
      longint unsigned span;
      span = longint'(high) - longint'(low) + 1;
      return low + int'(random64() % span);
    endfunction

    function bit random_bit();
      return random64() >= 64'h8000_0000_0000_0000;
    endfunction

    function bit random_percent(int percent);
      return random_range(0, 99) < percent;
    endfunction

    function real random_real(real low, real high);
      return low + (high - low) * real'(random64() >> 11) / 9007199254740992.0;
    endfunction

    // Failure reporting
    function void fail(string message);
      errors++;
      if (errors == 1)
        $display("BENCH FAIL %s: cycle %0d: %s", test_name, cycle, message);
      if (errors <= ERRORS_SHOWN) begin
        $display("ERROR cycle %0d: %s", cycle, message);
        $error("%s", message);
      end
    endfunction

    function void bench_error(string message);
      bench_errors++;
      fail({"bench: ", message});
    endfunction

    // Port values of the current cycle
    logic        drive_rst_n;
    logic        drive_valid;
    logic        drive_orbit;
    logic [95:0] drive_data;
    logic        drive_l1a;
    logic [7:0]  drive_l1a_bx;
    logic        drive_ready;

    // Stimulus for the next cycle. These are public because Verilator 5.046 otherwise
    // drops a store that a task makes before it waits, when the task writes the
    // same variable again after the wait.
    logic        next_rst_n /*verilator public*/;
    logic        next_valid /*verilator public*/;
    logic        next_orbit /*verilator public*/;
    logic [95:0] next_data /*verilator public*/;
    logic        next_l1a /*verilator public*/;
    logic [7:0]  next_l1a_bx /*verilator public*/;
    ready_mode_t ready_mode /*verilator public*/;
    int          auto_accept_percent /*verilator public*/;
    int          auto_accept_depth /*verilator public*/;

    // Cycle history
    int         cycle;
    bit         checking;
    bit         hist_rst_n[HISTORY];
    bit         hist_in_reset[HISTORY];
    bit         hist_checking[HISTORY];
    bit         hist_phase0[HISTORY];
    int         hist_starts[HISTORY];
    bit         hist_window_enabled[HISTORY];
    int         hist_enabled_count[HISTORY];
    bit         hist_ring_write[HISTORY];
    bit         hist_ro_valid[HISTORY];
    bit         hist_ro_ready[HISTORY];
    bit         hist_read[HISTORY];
    bit         hist_l1a[HISTORY];
    logic [7:0] hist_l1a_bx[HISTORY];
    logic [3:0] hist_flags[HISTORY];
    int         hist_epoch[HISTORY];
    logic [127:0] last_ro_data;
    logic [7:0]   last_ro_bx;
    logic [127:0] last_pair_data;

    // Sequencer model
    seq_state_t   seq_state;
    int           phase;
    int           bx;
    window_kind_t kind;
    bit           config_window;
    bit           window_enabled;
    bit           owed_valid;
    int           owed_index;
    int           cand_open_from;
    int           l1a_open_from;
    int           clear_left;
    int           epoch;
    int           last_top_write_cycle;
    int           last_feeder_write_cycle;
    word_role_t   last_word_role;
    int           recent_windows[$];

    // Tables and registers
    logic [31:0] trig_table[256];
    logic [31:0] scale_table[256];
    tile_cfg_t   tile_cfg;
    logic [11:0] gap_start;
    logic [11:0] orbit_length;

    // Table entries whose momentum products end within 128 of a rounding step
    int near_px[$];
    int near_py[$];

    // Packet decoder
    bit packet_open;
    int packet_table;
    int packet_address;
    int packet_left;

    // Crossings, ring and accepts
    crossing_t    crossings[$];
    logic [15:0][47:0] current_candidates;
    logic [7:0]   current_mask;
    int           results_pending[$];
    int           scheduled_address[int];
    logic [127:0] scheduled_data[int];
    ring_write_t  ring_writes[$];
    logic [127:0] ring_model[256];
    accept_t      accept_queue[$];

    // Windows by a count that runs on through markers and resets, for the
    // readout check that does not use the ring model
    int           window_count;
    int           window_bx[WINDOW_LOG];
    int           window_start_cycle[WINDOW_LOG];
    int           window_epoch[WINDOW_LOG];
    bit           window_written[WINDOW_LOG];
    logic [127:0] window_data[WINDOW_LOG];
    int           own_checked;
    int           own_unchecked;

    // Readouts in order, and the state of the directed readout cases
    readout_t          readout_log[$];
    int                drain_first_readout;
    int                drain_expected[$];
    logic [15:0][47:0] upstream_pool[4];

    // Flags
    int flag_earliest[int];
    int flag_required[int];
    bit flag_reported[int];
    int flag_events[4];

    // Statistics
    int crossings_checked;
    int crossings_good;
    int latency_max;
    int last_result_cycle;
    int nonzero_results;
    int readouts;
    int transfers;
    int accepts_offered;
    int full_drops;
    int age_drops;
    int early_ready_ignored;
    int ready_with_first_valid;
    int headers_rejected;
    int packets_abandoned;
    int orbits_by_count;
    int markers_ignored;
    int windows_of_kind[3];

    function string flag_name(int index);
      case (index)
        FLAG_CAND: return "CAND";
        FLAG_CFG: return "CFG";
        FLAG_ORBIT: return "ORBIT";
        default: return "L1A";
      endcase
    endfunction

    // ------------------------------------------------------------------
    // Tables, candidates and lines
    // ------------------------------------------------------------------

    function int round_real(real value);
      if (value >= 0.0)
        return $rtoi($floor(value + 0.5));
      return -$rtoi($floor(-value + 0.5));
    endfunction

    function logic [31:0] standard_trig(int address);
      real angle;
      int sine;
      int cosine;
      logic [31:0] word;
      angle = 2.0 * PI * real'(address) / 256.0;
      sine = round_real(16384.0 * $sin(angle));
      cosine = round_real(16384.0 * $cos(angle));
      word[15:0] = sine[15:0];
      word[31:16] = cosine[15:0];
      return word;
    endfunction

    // Entries 0 to 239 cover 32 to 1705 line units, every third one half a unit
    // over, so that axis-aligned lines round a tie. Entries 240 and up are edge values.
    function logic [31:0] standard_scale(int address);
      int pt;
      logic [31:0] word;
      logic [31:0] filler;
      if (address < 240)
        pt = 16 * (32 + 7 * address) + (((address % 3) == 1) ? 8 : 0);
      else begin
        case (address)
          240: pt = 32760;
          241: pt = 65535;
          242: pt = 16;
          243: pt = 240;
          244: pt = 8;
          245: pt = 24;
          246: pt = 32776;
          247: pt = 32744;
          248: pt = 1;
          249: pt = 0;
          250: pt = 48;
          251: pt = 80;
          252: pt = 128;
          253: pt = 160;
          254: pt = 200;
          default: pt = 320;
        endcase
      end
      filler = 32'(address) * 32'h9E3779B1;
      word = '0;
      word[15:0] = pt[15:0];
      word[17:16] = (address < 240) ? 2'(address / 60) : 2'(address);
      word[31:18] = filler[31:18];
      return word;
    endfunction

    function int clamp(int value, int low, int high);
      if (value < low)
        return low;
      if (value > high)
        return high;
      return value;
    endfunction

    function logic [47:0] make_candidate(int phi, int ptc, int d0, int eta, bit qsign,
                                                   bit qvalid, int qual);
      logic [47:0] candidate;
      int d0_clamped;
      d0_clamped = clamp(d0, -32768, 32767);
      candidate[7:0] = phi[7:0];
      candidate[15:8] = ptc[7:0];
      candidate[31:16] = d0_clamped[15:0];
      candidate[41:32] = eta[9:0];
      candidate[42] = qsign;
      candidate[43] = qvalid;
      candidate[47:44] = qual[3:0];
      return candidate;
    endfunction

    function logic [63:0] line_of(logic [47:0] candidate, int index, int variant = VARIANT_EXACT);
      return feeder_line(candidate, trig_table[candidate[7:0]], scale_table[candidate[15:8]], index, variant);
    endfunction

    function logic [127:0] result_of(logic [15:0][47:0] candidates, logic [7:0] mask,
                                               tile_cfg_t cfg, int variant = VARIANT_EXACT);
      logic [15:0][63:0] lines;
      logic [15:0] valid;
      for (int k = 0; k < 16; k++) begin
        lines[k] = line_of(candidates[k], k, variant);
        valid[k] = mask[k / 2];
      end
      return crossing_result(lines, valid, cfg, variant);
    endfunction

    // Candidate whose line passes through (vx, vy)
    function logic [47:0] track_through(real vx, real vy, int phi, int ptc, bit qsign, int qual);
      real sine;
      real cosine;
      real norm;
      real d0;
      sine = real'($signed(trig_table[phi & 255][15:0]));
      cosine = real'($signed(trig_table[phi & 255][31:16]));
      norm = sine * sine + cosine * cosine;
      if (norm < 1.0)
        norm = 1.0;
      d0 = 16384.0 * (vx * sine - vy * cosine) / norm;
      return make_candidate(phi & 255, ptc, round_real(16.0 * d0), random_range(0, 1023), qsign, 1'b1, qual);
    endfunction

    function logic [47:0] noise_candidate();
      return make_candidate(random_range(0, 255),
                            random_percent(92) ? random_range(0, 239) : random_range(240, 255),
                            random_range(-28000, 28000), random_range(0, 1023), random_bit(),
                            random_percent(85), random_range(0, 15));
    endfunction

    // Quality 0 fails every quality minimum used in the directed groups
    function logic [47:0] filler_candidate();
      return make_candidate(random_range(0, 255), random_range(0, 239), random_range(-20000, 20000),
                            random_range(0, 1023), random_bit(), 1'b1, 0);
    endfunction

    function void plant_vertex(inout logic [15:0][47:0] candidates, input int a, input int b,
                                         input int phi_a = -1, input int ptc_fixed = -1);
      real radius;
      real angle;
      real vx;
      real vy;
      int theta;
      int spread;
      int ptc_a;
      int ptc_b;
      bit charge;
      radius = random_real(110.0, 1450.0);
      spread = random_range(2, 10);
      theta = (phi_a >= 0) ? phi_a - spread : random_range(0, 255);
      angle = 2.0 * PI * real'(theta) / 256.0;
      vx = radius * $cos(angle);
      vy = radius * $sin(angle);
      ptc_a = (ptc_fixed >= 0) ? ptc_fixed : random_range(20, 239);
      ptc_b = clamp(ptc_a + random_range(-40, 40), 10, 239);
      charge = random_bit();
      candidates[a] = track_through(vx, vy, theta + spread, ptc_a, charge, random_range(4, 15));
      candidates[b] = track_through(vx, vy, theta - spread + random_range(-2, 2), ptc_b, !charge,
                                    random_range(4, 15));
    endfunction

    function logic [15:0][47:0] physics_crossing(int vertices);
      logic [15:0][47:0] candidates;
      int order[16];
      int swap_index;
      int temp;
      for (int k = 0; k < 16; k++) begin
        candidates[k] = noise_candidate();
        order[k] = k;
      end
      for (int k = 15; k > 0; k--) begin
        swap_index = random_range(0, k);
        temp = order[k];
        order[k] = order[swap_index];
        order[swap_index] = temp;
      end
      for (int v = 0; v < vertices && v < 8; v++)
        plant_vertex(candidates, order[2 * v], order[2 * v + 1]);
      return candidates;
    endfunction

    // ------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------

    function void flag_event(int index, int at_cycle, int early = 0);
      int key;
      key = epoch * 4 + index;
      flag_events[index]++;
      if (!flag_earliest.exists(key) || (flag_earliest[key] > at_cycle - early))
        flag_earliest[key] = at_cycle - early;
      if (!flag_required.exists(key) || (flag_required[key] > at_cycle + FLAG_DEADLINE))
        flag_required[key] = at_cycle + FLAG_DEADLINE;
    endfunction

    function void ring_write(int at_cycle, int address, logic [127:0] data);
      ring_write_t entry;
      if (hist_ring_write[at_cycle])
        bench_error($sformatf("two ring writes in cycle %0d", at_cycle));
      hist_ring_write[at_cycle] = 1'b1;
      entry.cycle = at_cycle;
      entry.clear_all = 1'b0;
      entry.address = address & 255;
      entry.data = data;
      ring_writes.push_back(entry);
    endfunction

    function void apply_ring_writes(int through_cycle);
      while ((ring_writes.size() > 0) && (ring_writes[0].cycle <= through_cycle)) begin
        if (ring_writes[0].clear_all) begin
          for (int a = 0; a < 256; a++)
            ring_model[a] = '0;
        end else
          ring_model[ring_writes[0].address] = ring_writes[0].data;
        void'(ring_writes.pop_front());
      end
    endfunction

    function int age_high(int arrival, int at_cycle);
      return hist_starts[at_cycle] - hist_starts[arrival];
    endfunction

    function int age_low(int arrival, int at_cycle);
      return hist_starts[at_cycle - 1] - hist_starts[arrival];
    endfunction

    function string record_text(logic [127:0] value);
      string text;
      text = "";
      for (int rank = 0; rank < 4; rank++) begin
        logic [31:0] r;
        r = value[32 * rank +: 32];
        if (r[31])
          text = {text, $sformatf(" [key %h (%0d,%0d) tile %0d slot %0d]", r[30:15], r[14:11], r[10:7],
                                  r[6:4], r[3:0])};
        else
          text = {text, $sformatf(" [%h]", r)};
      end
      return text;
    endfunction

    // Enabled cycles up to and including cycle c, before c's own bookkeeping
    function int enabled_through(int c);
      return hist_enabled_count[c - 1] + (hist_window_enabled[c - 2] ? 1 : 0);
    endfunction

    function void check_pair(int c);
      int index;
      int latency;
      bit good;
      if (pair_valid === 1'bx || pair_valid === 1'bz) begin
        fail("pair_valid is unknown");
        return;
      end
      if (hist_in_reset[c - 1] && (pair_valid || (pair_data !== '0)))
        fail($sformatf("pair_valid %0b, pair_data %h after reset", pair_valid, pair_data));
      else if (!pair_valid && !hist_in_reset[c - 1] && (pair_data !== last_pair_data))
        fail($sformatf("pair_data changed without pair_valid: %h to %h", last_pair_data, pair_data));
      last_pair_data = pair_data;
      if (pair_valid) begin
        if (results_pending.size() == 0) begin
          fail($sformatf("pair_valid in phase %0d of bx %0d with no crossing due", (phase + 1) % 28, bx));
          return;
        end
        index = results_pending.pop_front();
        crossings[index].pair_cycle = c;
        record_window_data(crossings[index].window, pair_data);
        latency = 2 + enabled_through(c) - hist_enabled_count[crossings[index].start_cycle + 2];
        if (latency > latency_max)
          latency_max = latency;
        good = 1'b1;
        if (c != crossings[index].due) begin
          fail($sformatf("crossing bx %0d (word 0 in cycle %0d): pair_valid in cycle %0d, expected %0d",
                         crossings[index].bx, crossings[index].start_cycle, c, crossings[index].due));
          good = 1'b0;
        end
        if (pair_data !== crossings[index].expected) begin
          fail($sformatf("crossing bx %0d (word 0 in cycle %0d): pair_data %h, expected %h\n  got     %s\n  expected%s",
                         crossings[index].bx, crossings[index].start_cycle, pair_data,
                         crossings[index].expected, record_text(pair_data),
                         record_text(crossings[index].expected)));
          good = 1'b0;
        end
        if (crossings[index].follows_active && (last_result_cycle >= 0) &&
            (enabled_through(c) - hist_enabled_count[last_result_cycle] != 28))
          good = 1'b0;
        if (latency != LATENCY)
          good = 1'b0;
        crossings_checked++;
        if (good)
          crossings_good++;
        if (crossings[index].expected != '0)
          nonzero_results++;
        last_result_cycle = c;
      end else if ((results_pending.size() > 0) && (crossings[results_pending[0]].due == c)) begin
        index = results_pending.pop_front();
        fail($sformatf("crossing bx %0d (word 0 in cycle %0d): no pair_valid in cycle %0d",
                       crossings[index].bx, crossings[index].start_cycle, c));
        crossings_checked++;
        last_result_cycle = c;
      end
    endfunction

    function void check_readout(int c);
      bit previous_valid;
      bit previous_ready;
      if (ro_valid === 1'bx || ro_valid === 1'bz) begin
        fail("ro_valid is unknown");
        return;
      end
      previous_valid = hist_ro_valid[c - 1];
      previous_ready = hist_ro_ready[c - 1];
      if (hist_in_reset[c - 1]) begin
        if (ro_valid || (ro_data !== '0) || (ro_bx !== '0))
          fail($sformatf("ro_valid %0b, ro_data %h, ro_bx %h after reset", ro_valid, ro_data, ro_bx));
        last_ro_data = ro_data;
        last_ro_bx = ro_bx;
        return;
      end
      if (!(!previous_valid && ro_valid) && (ro_data !== last_ro_data))
        fail($sformatf("ro_data changed without a new entry: %h to %h", last_ro_data, ro_data));
      if (!(!previous_valid && ro_valid) && (ro_bx !== last_ro_bx))
        fail($sformatf("ro_bx changed without a new entry: %h to %h", last_ro_bx, ro_bx));
      if (previous_valid && !previous_ready) begin
        if (!ro_valid)
          fail("ro_valid fell without ro_ready");
        else if ((ro_data !== last_ro_data) || (ro_bx !== last_ro_bx))
          fail($sformatf("ro_data or ro_bx changed while waiting for ro_ready: %h, bx %0d to %h, bx %0d",
                         last_ro_data, last_ro_bx, ro_data, ro_bx));
      end
      if (previous_valid && previous_ready) begin
        transfers++;
        if (ro_valid)
          fail("ro_valid still high in the cycle after a transfer");
      end
      if (!previous_valid && ro_valid) begin
        hist_read[c - 2] = 1'b1;
        readout_log.push_back('{cycle: c, bx: ro_bx, data: ro_data});
        if (previous_ready)
          early_ready_ignored++;
      end
      last_ro_data = ro_data;
      last_ro_bx = ro_bx;
    endfunction

    // Note the data that a window leaves in its ring entry
    function void record_window_data(int window, logic [127:0] data);
      if ((window <= 0) || (window_count - window >= WINDOW_LOG))
        return;
      window_data[window % WINDOW_LOG] = data;
      window_written[window % WINDOW_LOG] = 1'b1;
    endfunction

    // Latest window of this reset that started by cycle a at the given address
    function int named_window(int a, logic [7:0] address);
      int slot;
      for (int w = window_count; (w >= 1) && (window_count - w < WINDOW_LOG - 8); w--) begin
        slot = w % WINDOW_LOG;
        if (window_epoch[slot] != epoch)
          return -1;
        if ((window_start_cycle[slot] <= a) && (8'(window_bx[slot]) == address))
          return w;
      end
      return -1;
    endfunction

    function int latest_window(int a);
      for (int w = window_count; (w >= 1) && (window_count - w < WINDOW_LOG - 8); w--)
        if (window_start_cycle[w % WINDOW_LOG] <= a)
          return w;
      return 0;
    endfunction

    // Compare a readout with what its accept's own window wrote, without the
    // ring model. A later window at the same address that started before the
    // read may have replaced the entry. The specification allows that only
    // when the two windows are fewer than 229 apart or the accept named a
    // crossing more than 128 windows old, and those readouts are not compared.
    function void check_own_readout(accept_t head, int d, logic [127:0] data);
      int reuse;
      int slot;
      logic [127:0] expected;
      reuse = -1;
      for (int w = window_count; (w > head.window) && (w >= 1) && (window_count - w < WINDOW_LOG - 8); w--) begin
        slot = w % WINDOW_LOG;
        if (window_epoch[slot] != epoch)
          break;
        if ((window_start_cycle[slot] < d) && (8'(window_bx[slot]) == head.address))
          reuse = w;
      end
      if (reuse >= 0) begin
        if ((head.window >= 0) && (head.reach <= ACCEPT_REACH) && (reuse - head.window >= REUSE_SPACING))
          fail($sformatf("readout of bx %0d (window %0d, accept in cycle %0d) read in cycle %0d, after window %0d reused the entry",
                         head.address, head.window, head.arrival, d, reuse));
        else
          own_unchecked++;
        return;
      end
      expected = '0;
      if (head.window >= 0) begin
        slot = head.window % WINDOW_LOG;
        if (!window_written[slot]) begin
          fail($sformatf("readout of bx %0d (window %0d) read in cycle %0d before its result was written", head.address,
                         head.window, d));
          return;
        end
        expected = window_data[slot];
      end
      if (data !== expected)
        fail($sformatf("readout of bx %0d (window %0d, accept in cycle %0d): ro_data %h, written %h", head.address,
                       head.window, head.arrival, data, expected));
      own_checked++;
    endfunction

    function void process_accepts(int d);
      accept_t head;
      bit full;
      bit arriving;
      bit eligible;
      int age;
      int named;
      logic [127:0] expected;
      if ((d < 3) || !hist_checking[d])
        return;
      if (!hist_rst_n[d] || !hist_rst_n[d - 1] || !hist_rst_n[d - 2]) begin
        apply_ring_writes(d);
        return;
      end

      // An accept on the port in d-1 reaches the queue in d
      arriving = hist_l1a[d - 1] && (d - 1 >= l1a_open_from);
      full = accept_queue.size() >= QUEUE_DEPTH;

      // Head leaves, read or dropped
      eligible = 1'b0;
      age = 0;
      if (accept_queue.size() > 0) begin
        head = accept_queue[0];
        age = hist_starts[d - 2] - hist_starts[head.arrival];
        if (age > 127)
          age = 127;
        eligible = (age >= 3) && !hist_ring_write[d] && !hist_ro_valid[d] && !hist_read[d - 1];
      end
      if (hist_read[d]) begin
        if (!eligible || (age >= 100))
          fail({$sformatf("ring read in cycle %0d: queue %0d, head age %0d, ", d, accept_queue.size(), age),
                $sformatf("ring write %0b, ro_valid %0b, read in %0d %0b", hist_ring_write[d], hist_ro_valid[d],
                          d - 1, hist_read[d - 1])});
        if (accept_queue.size() > 0) begin
          void'(accept_queue.pop_front());
          expected = ring_model[head.address];
          if (ro_data !== expected)
            fail($sformatf("readout of bx %0d (accept in cycle %0d, read in cycle %0d): ro_data %h, expected %h",
                           head.address, head.arrival, d, ro_data, expected));
          if (ro_bx !== head.address)
            fail($sformatf("readout of bx %0d (accept in cycle %0d, read in cycle %0d): ro_bx %0d", head.address,
                           head.arrival, d, ro_bx));
          check_own_readout(head, d, ro_data);
          readouts++;
        end
      end else if (eligible && (age >= 100)) begin
        void'(accept_queue.pop_front());
        flag_event(FLAG_L1A, d);
        age_drops++;
      end else if (eligible)
        fail($sformatf("accept for bx %0d from cycle %0d (age %0d) not served in cycle %0d", head.address,
                       head.arrival, age, d));

      // Join the tail, or drop at a full queue
      if (arriving) begin
        accepts_offered++;
        if (full) begin
          flag_event(FLAG_L1A, d);
          full_drops++;
        end else begin
          named = named_window(d - 1, hist_l1a_bx[d - 1]);
          accept_queue.push_back('{arrival: d - 1, address: hist_l1a_bx[d - 1], window: named,
                                   reach: (named < 0) ? 0 : latest_window(d - 1) - named});
        end
      end

      apply_ring_writes(d);
    endfunction

    function void check_flags(int e);
      int key;
      bit observed;
      bit allowed;
      bit required;
      if ((e < 3) || !hist_checking[e])
        return;
      if ($isunknown(hist_flags[e])) begin
        fail($sformatf("sts_flags unknown in cycle %0d", e));
        return;
      end
      if (hist_in_reset[e - 1]) begin
        if (hist_flags[e] != 4'b0)
          fail($sformatf("sts_flags %b in cycle %0d after reset", hist_flags[e], e));
        return;
      end
      if (!hist_rst_n[e] || !hist_rst_n[e - 1] || !hist_rst_n[e - 2])
        return;
      for (int b = 0; b < 4; b++) begin
        key = hist_epoch[e] * 4 + b;
        observed = hist_flags[e][b];
        allowed = flag_earliest.exists(key) && (e >= flag_earliest[key]);
        required = flag_required.exists(key) && (e >= flag_required[key]);
        // Report each kind of flag mismatch once per reset
        if (observed && !allowed && !flag_reported.exists(key * 4)) begin
            flag_reported[key * 4] = 1'b1;
            fail($sformatf("flag %s set in cycle %0d with no cause", flag_name(b), e));
          end
        if (!observed && required && !flag_reported.exists(key * 4 + 1)) begin
          flag_reported[key * 4 + 1] = 1'b1;
          fail($sformatf("flag %s not set in cycle %0d, cause in cycle %0d", flag_name(b), e,
                         flag_required[key] - FLAG_DEADLINE));
        end
        if (!observed && hist_flags[e - 1][b] && (hist_epoch[e - 1] == hist_epoch[e]) &&
            !flag_reported.exists(key * 4 + 2)) begin
          flag_reported[key * 4 + 2] = 1'b1;
          fail($sformatf("flag %s cleared in cycle %0d without reset", flag_name(b), e));
        end
      end
    endfunction

    function void observe(int c);
      hist_ro_valid[c] = (ro_valid === 1'b1);
      hist_flags[c] = sts_flags;
      hist_epoch[c] = epoch;
      hist_read[c] = 1'b0;
      if (!checking)
        return;
      check_pair(c);
      check_readout(c);
      process_accepts(c - 2);
      check_flags(c - FLAG_CHECK_DELAY);
    endfunction

    // ------------------------------------------------------------------
    // Sequencer, configuration and ring model
    // ------------------------------------------------------------------

    function void reset_model(int c);
      if (owed_valid)
        crossings[owed_index].lost = 1'b1;
      while ((results_pending.size() > 0) && (crossings[results_pending[$]].due > c)) begin
        crossings[results_pending[$]].lost = 1'b1;
        void'(results_pending.pop_back());
      end
      begin
        int later[$];
        foreach (scheduled_address[at])
          if (at > c)
            later.push_back(at);
        foreach (later[k]) begin
          scheduled_address.delete(later[k]);
          scheduled_data.delete(later[k]);
        end
      end
      seq_state = SEQ_RESET;
      phase = 0;
      bx = 0;
      kind = WINDOW_HELD;
      config_window = 1'b0;
      window_enabled = 1'b0;
      owed_valid = 1'b0;
      packet_open = 1'b0;
      tile_cfg = TILE_CFG_RESET;
      gap_start = GAP_START_RESET;
      orbit_length = ORBIT_LENGTH_RESET;
      accept_queue.delete();
      recent_windows.delete();
      ring_writes.push_back('{cycle: c, clear_all: 1'b1, address: 0, data: '0});
      clear_left = 256;
      cand_open_from = c + 257;
      l1a_open_from = c + 257;
      epoch++;
      checking = 1'b1;
    endfunction

    function void config_word(int c, logic [95:0] word);
      if (!packet_open) begin
        if (header_accepted(word)) begin
          packet_open = 1'b1;
          packet_table = int'(word[79:76]);
          packet_address = int'(word[75:68]);
          packet_left = int'(word[67:60]) + 1;
        end else begin
          flag_event(FLAG_CFG, c);
          headers_rejected++;
        end
        return;
      end
      case (packet_table)
        TABLE_TRIG: begin
          trig_table[packet_address] = word[31:0];
          last_feeder_write_cycle = c;
        end
        TABLE_SCALE: begin
          scale_table[packet_address] = word[31:0];
          last_feeder_write_cycle = c;
        end
        TABLE_TILE: tile_cfg = write_tile_register(tile_cfg, packet_address, word[31:0]);
        default: begin
          if (packet_address == 0)
            gap_start = word[11:0];
          else
            orbit_length = word[11:0];
          last_top_write_cycle = c;
        end
      endcase
      packet_address++;
      packet_left--;
      if (packet_left == 0)
        packet_open = 1'b0;
    endfunction

    function void compute_expected(int index);
      crossings[index].expected = result_of(crossings[index].candidates, crossings[index].mask, tile_cfg);
    endfunction

    function void finish_cycle(int c);
      hist_starts[c] = ((c > 0) ? hist_starts[c - 1] : 0) + int'(hist_phase0[c]);
      hist_enabled_count[c] = ((c > 0) ? hist_enabled_count[c - 1] : 0) +
                              (((c >= 2) && hist_window_enabled[c - 2]) ? 1 : 0);
      hist_checking[c] = checking;
    endfunction

    function void model_cycle(int c);
      bit in_reset;
      bit ignore;
      bit valid;
      bit marker;
      bit window_start;
      bit count_end;
      bit previous_config;
      bit take;
      bit new_config;
      window_kind_t new_kind;
      crossing_t fresh;
      logic [95:0] data;

      hist_rst_n[c] = (drive_rst_n === 1'b1);
      hist_l1a[c] = (drive_l1a === 1'b1);
      hist_l1a_bx[c] = drive_l1a_bx;
      hist_ro_ready[c] = (drive_ready === 1'b1);
      hist_ring_write[c] = 1'b0;
      hist_phase0[c] = 1'b0;
      hist_window_enabled[c] = 1'b0;
      last_word_role = WORD_NONE;
      in_reset = (c >= 2) && !hist_rst_n[c - 2];
      hist_in_reset[c] = in_reset;

      if (in_reset) begin
        reset_model(c);
        finish_cycle(c);
        return;
      end
      if (seq_state == SEQ_UNKNOWN) begin
        finish_cycle(c);
        return;
      end

      ignore = !hist_rst_n[c] || (c < cand_open_from);
      valid = (drive_valid === 1'b1) && !ignore;
      marker = (drive_orbit === 1'b1) && !ignore;
      data = drive_data;
      if ((drive_valid === 1'b1) && ignore)
        last_word_role = WORD_IGNORED;

      // Advance the phase
      window_start = 1'b0;
      count_end = 1'b0;
      previous_config = config_window;
      if (seq_state == SEQ_RESET) begin
        seq_state = SEQ_WAIT;
        phase = 0;
        bx = 0;
        window_start = 1'b1;
      end else if (phase == 27) begin
        phase = 0;
        window_start = 1'b1;
        if ((seq_state != SEQ_WAIT) && (bx >= ((int'(orbit_length) + 4095) % 4096)))
          count_end = 1'b1;
        else
          bx = (bx + 1) % 4096;
      end else
        phase++;

      // Orbit marker
      if (marker) begin
        if (seq_state == SEQ_WAIT)
          take = 1'b1;
        else if (window_start)
          take = previous_config || (((count_end ? 0 : bx) >= int'(gap_start)) && !owed_valid);
        else
          take = config_window;
        if (take) begin
          // Write zeros for a window that the marker ends before its phase 3
          // in the next cycle; one that reached phase 3 is written in this one
          if (!window_start && (phase <= 4) && (seq_state != SEQ_WAIT) && (kind != WINDOW_ACTIVE)) begin
            int when;
            when = (phase == 4) ? c : c + 1;
            scheduled_address[when] = bx & 255;
            scheduled_data[when] = '0;
          end
          count_end = 1'b0;
          phase = 0;
          bx = 0;
          window_start = 1'b1;
          if (seq_state == SEQ_WAIT)
            seq_state = SEQ_CONFIG;
          else if (seq_state == SEQ_CONFIG)
            seq_state = SEQ_RUN;
        end else begin
          flag_event(FLAG_ORBIT, c);
          markers_ignored++;
        end
      end
      if (count_end) begin
        bx = 0;
        flag_event(FLAG_ORBIT, c);
        orbits_by_count++;
        if (seq_state == SEQ_CONFIG)
          seq_state = SEQ_RUN;
      end

      // Decide the window
      if (window_start) begin
        if (c - last_top_write_cycle < 4)
          bench_error("window starts within four cycles of a top register write");
        case (seq_state)
          SEQ_WAIT: begin
            new_kind = WINDOW_HELD;
            new_config = 1'b0;
          end
          SEQ_CONFIG: begin
            new_kind = WINDOW_HELD;
            new_config = (bx >= int'(gap_start));
          end
          default: begin
            new_config = (bx >= int'(gap_start)) && !owed_valid;
            if ((bx < int'(gap_start)) && valid)
              new_kind = WINDOW_ACTIVE;
            else if (owed_valid && (kind == WINDOW_HELD))
              new_kind = WINDOW_DRAIN;
            else
              new_kind = WINDOW_HELD;
          end
        endcase
        if (previous_config && !new_config && packet_open) begin
          flag_event(FLAG_CFG, c);
          packet_open = 1'b0;
          packets_abandoned++;
        end
        if ((seq_state == SEQ_RUN) && (new_kind != WINDOW_HELD) && owed_valid) begin
          crossings[owed_index].due = c + RESULT_PHASE;
          results_pending.push_back(owed_index);
          scheduled_address[c + RESULT_PHASE] = crossings[owed_index].bx & 255;
          scheduled_data[c + RESULT_PHASE] = crossings[owed_index].expected;
          owed_valid = 1'b0;
        end
        if (seq_state != SEQ_WAIT) begin
          window_count++;
          window_bx[window_count % WINDOW_LOG] = bx;
          window_start_cycle[window_count % WINDOW_LOG] = c;
          window_epoch[window_count % WINDOW_LOG] = epoch;
          window_data[window_count % WINDOW_LOG] = '0;
          window_written[window_count % WINDOW_LOG] = (new_kind != WINDOW_ACTIVE);
        end
        if (new_kind == WINDOW_ACTIVE) begin
          fresh.bx = bx;
          fresh.window = window_count;
          fresh.pair_cycle = -1;
          fresh.start_cycle = c;
          fresh.due = -1;
          fresh.candidates = '0;
          fresh.mask = '0;
          fresh.expected = '0;
          fresh.follows_active = (kind == WINDOW_ACTIVE);
          fresh.lost = 1'b0;
          crossings.push_back(fresh);
          owed_valid = 1'b1;
          owed_index = crossings.size() - 1;
        end
        if (seq_state != SEQ_WAIT) begin
          recent_windows.push_front(bx & 255);
          if (recent_windows.size() > 64)
            void'(recent_windows.pop_back());
          if (seq_state == SEQ_RUN)
            windows_of_kind[new_kind]++;
        end
        kind = new_kind;
        config_window = new_config;
        window_enabled = (seq_state == SEQ_RUN) && (new_kind != WINDOW_HELD);
      end
      hist_phase0[c] = window_start;
      hist_window_enabled[c] = window_enabled;

      // Candidate and configuration words
      if (valid) begin
        case (seq_state)
          SEQ_WAIT: begin
            flag_event(FLAG_CAND, c);
            last_word_role = WORD_DROPPED;
          end
          default: begin
            if ((kind == WINDOW_ACTIVE) && (phase < 8))
              last_word_role = WORD_CANDIDATE;
            else if (config_window) begin
              config_word(c, data);
              last_word_role = WORD_CONFIG;
            end else begin
              flag_event(FLAG_CAND, c);
              last_word_role = WORD_DROPPED;
            end
          end
        endcase
      end
      if ((seq_state == SEQ_RUN) && (kind == WINDOW_ACTIVE) && (phase < 8)) begin
        if (valid && (c + 2 < last_feeder_write_cycle + 4))
          bench_error("crossing word read less than four cycles after a table write");
        current_candidates[2 * phase] = data[47:0];
        current_candidates[2 * phase + 1] = data[95:48];
        current_mask[phase] = valid;
        if (phase == 7) begin
          crossings[owed_index].candidates = current_candidates;
          crossings[owed_index].mask = current_mask;
          compute_expected(owed_index);
        end
      end

      // Ring writes
      if ((seq_state != SEQ_WAIT) && (phase == 4) && (kind != WINDOW_ACTIVE))
        ring_write(c, bx, '0);
      if (scheduled_address.exists(c)) begin
        ring_write(c, scheduled_address[c], scheduled_data[c]);
        scheduled_address.delete(c);
        scheduled_data.delete(c);
      end
      if ((clear_left > 0) && !hist_ring_write[c]) begin
        hist_ring_write[c] = 1'b1;
        clear_left--;
      end

      finish_cycle(c);
    endfunction

    // ------------------------------------------------------------------
    // Cycle driver
    // ------------------------------------------------------------------

    function logic [95:0] junk_word();
      logic [95:0] word;
      word = 96'({random64(), random64()});
      return word;
    endfunction

    function int upcoming_phase();
      if (seq_state == SEQ_RESET)
        return 0;
      return (phase + 1) % 28;
    endfunction

    function int upcoming_bx();
      if (seq_state == SEQ_RESET)
        return 0;
      if (phase != 27)
        return bx;
      if ((seq_state != SEQ_WAIT) && (bx >= ((int'(orbit_length) + 4095) % 4096)))
        return 0;
      return (bx + 1) % 4096;
    endfunction

    function void choose_ready(int c);
      bit ready;
      case (ready_mode)
        READY_HIGH: ready = 1'b1;
        READY_LOW: ready = 1'b0;
        READY_FOLLOW: ready = hist_ro_valid[c];
        READY_EARLY: ready = !hist_ro_valid[c] || hist_ro_valid[c - 1];
        default: ready = random_percent(50);
      endcase
      if (hist_ro_valid[c] && !hist_ro_valid[c - 1] && ready)
        ready_with_first_valid++;
      drive_ready = ready;
    endfunction

    function void plan_auto_accept();
      int depth;
      if ((auto_accept_percent == 0) || next_l1a || (upcoming_phase() != 1))
        return;
      if ((seq_state != SEQ_RUN) || (cycle + 1 < l1a_open_from) || (accept_queue.size() >= 5))
        return;
      if ((recent_windows.size() == 0) || !random_percent(auto_accept_percent))
        return;
      depth = (recent_windows.size() < auto_accept_depth) ? recent_windows.size() : auto_accept_depth;
      next_l1a = 1'b1;
      next_l1a_bx = 8'(recent_windows[random_range(0, depth - 1)]);
    endfunction

    function void trace_cycle();
      if ((cycle < trace_from) || (cycle > trace_to))
        return;
      $display("%s%s", $sformatf("TRACE %0d %s bx %0d ph %0d %s cfg %0b | ", cycle, seq_state.name(), bx, phase,
                                 kind.name(), config_window),
               $sformatf("in v%0b o%0b d %h l1a %0b/%0d rdy %0b rst %0b | out pv %0b ro %0b/%0d flags %b", drive_valid,
                         drive_orbit, drive_data, drive_l1a, drive_l1a_bx, drive_ready, drive_rst_n, pair_valid,
                         ro_valid, ro_bx, sts_flags));
    endfunction

    function void run_cycle();
      cycle++;
      if ((cycle >= max_cycles) || (cycle >= HISTORY - 8)) begin
        $display("BENCH FAIL %s: watchdog at cycle %0d", test_name, cycle);
        $error("watchdog");
        $finish;
      end
      observe(cycle);
      choose_ready(cycle);
      drive_rst_n = next_rst_n;
      drive_valid = next_valid;
      drive_orbit = next_orbit;
      drive_data = next_data;
      drive_l1a = next_l1a;
      drive_l1a_bx = next_l1a_bx;
      model_cycle(cycle);
      trace_cycle();
      next_valid = 1'b0;
      next_orbit = 1'b0;
      next_l1a = 1'b0;
      if (cycle + 1 < wake_cycle) begin
        next_l1a_bx = '0;
        next_data = '0;
      end else begin
        next_l1a_bx = 8'(random_range(0, 255));
        next_data = junk_word();
      end
      plan_auto_accept();
    endfunction

    task step();
      @(cycle_done);
    endtask

    task idle(int cycles);
      repeat (cycles) step();
    endtask

    // Sleep until the given cycle. The cycle driver models and checks every
    // cycle as usual but resumes the test only then, and holds cand_data and
    // l1a_bx at zero, which makes long idle stretches cheaper.
    task sleep_until(int target);
      if (target <= cycle + 1)
        return;
      wake_cycle = target;
      step();
      wake_cycle = 0;
    endtask

    task to_window_start();
      int guard;
      guard = 0;
      while (upcoming_phase() != 0) begin
        step();
        guard++;
        if (guard > 40)
          bench_error("phase lost");
      end
    endtask

    task to_orbit_end();
      int guard;
      guard = 0;
      while (!((upcoming_phase() == 0) && (upcoming_bx() == 0))) begin
        step();
        guard++;
        if (guard > 30000) begin
          bench_error("orbit end not reached");
          break;
        end
      end
    endtask

    task to_config_window();
      int guard;
      guard = 0;
      do begin
        to_window_start();
        step();
        guard++;
      end while (!config_window && (guard < 300));
      if (!config_window)
        bench_error("no configuration window reached");
    endtask

    // Wait for the first configuration window of the configuration orbit
    task to_config_gap();
      int guard;
      guard = 0;
      if (seq_state == SEQ_CONFIG)
        sleep_until(cycle + (int'(gap_start) - bx) * 28 - phase - 2);
      while (!config_window && (seq_state == SEQ_CONFIG) && (guard < 4096 * 28)) begin
        step();
        guard++;
      end
      if (!config_window)
        bench_error("configuration orbit reached no configuration window");
    endtask

    task send_word(logic [95:0] word, bit marker = 1'b0);
      next_valid = 1'b1;
      next_data = word;
      next_orbit = marker;
      step();
    endtask

    task send_config_word(logic [95:0] word);
      send_word(word);
      if (last_word_role != WORD_CONFIG)
        bench_error($sformatf("configuration word in phase %0d of bx %0d is not in a configuration window", phase, bx));
    endtask

    function logic [95:0] data_word(logic [31:0] value, bit junk_high);
      logic [95:0] word;
      word = '0;
      if (junk_high) begin
        word = junk_word();
        if (word[95:80] == HEADER_SIGNATURE)
          word[95] = !word[95];
      end
      word[31:0] = value;
      return word;
    endfunction

    task send_packet(int table_number, int start, logic [31:0] values[$], int idle_percent = 0,
                               bit junk_high = 1'b0);
      int words;
      words = values.size() + 1;
      if (table_number == TABLE_TOP)
        while (upcoming_phase() + words > 23)
          step();
      send_config_word(make_header(table_number, start, values.size() - 1));
      foreach (values[k]) begin
        if ((table_number != TABLE_TOP) && random_percent(idle_percent))
          step();
        send_config_word(data_word(values[k], junk_high));
      end
    endtask

    task load_feeder_tables(int idle_percent = 0, bit junk_high = 1'b0);
      logic [31:0] values[$];
      for (int a = 0; a < 256; a++)
        values.push_back(standard_trig(a));
      send_packet(TABLE_TRIG, 0, values, idle_percent, junk_high);
      values.delete();
      for (int a = 0; a < 256; a++)
        values.push_back(standard_scale(a));
      send_packet(TABLE_SCALE, 0, values, idle_percent, junk_high);
    endtask

    task load_tile_cfg(tile_cfg_t cfg);
      logic [31:0] values[$];
      for (int a = 0; a < 7; a++)
        values.push_back(tile_register_word(cfg, a));
      send_packet(TABLE_TILE, 0, values);
    endtask

    task load_top(int gap, int length);
      logic [31:0] values[$];
      values.push_back(32'(gap));
      values.push_back(32'(length));
      send_packet(TABLE_TOP, 0, values);
    endtask

    task apply_reset(int low_cycles = 4);
      next_rst_n = 1'b0;
      repeat (low_cycles) step();
      next_rst_n = 1'b1;
      step();
      step();
    endtask

    // Start the configuration orbit in R+258 and wait for its gap
    task begin_config_orbit();
      while (cycle + 1 < cand_open_from)
        step();
      next_orbit = 1'b1;
      step();
      if (seq_state != SEQ_CONFIG)
        bench_error("configuration orbit did not start");
      $display("[%0d] %s: configuration orbit started, waiting for its gap at bx %0d", cycle, test_name, gap_start);
      to_config_gap();
    endtask

    // Reset, then the cut registers and the feeder tables in the configuration orbit's gap
    task setup_tables(tile_cfg_t cfg, bit feeder = 1'b1);
      apply_reset(4);
      begin_config_orbit();
      load_tile_cfg(cfg);
      if (feeder)
        load_feeder_tables(5, 1'b1);
    endtask

    // Write the short orbit last. From bx 3444 on it ends the configuration orbit
    // after the current window, so the caller must send the first marker within
    // that window, four or more cycles after the write.
    task setup_top(int gap, int length);
      load_top(gap, length);
      idle(3);
      $display("[%0d] %s: configuration orbit loaded (gap_start %0d, orbit_length %0d)", cycle, test_name,
               gap, length);
    endtask

    task setup(tile_cfg_t cfg, int gap, int length, bit feeder = 1'b1);
      setup_tables(cfg, feeder);
      setup_top(gap, length);
    endtask

    task send_crossing(logic [15:0][47:0] candidates, logic [7:0] mask = 8'hff, bit marker = 1'b0);
      if (!marker && (upcoming_phase() != 0))
        bench_error("crossing not at a window start");
      for (int k = 0; k < 8; k++) begin
        next_valid = mask[k];
        next_data = {candidates[2 * k + 1], candidates[2 * k]};
        next_orbit = (k == 0) && marker;
        step();
        if ((k == 0) && (kind != WINDOW_ACTIVE))
          bench_error($sformatf("crossing sent at bx %0d is not ACTIVE", bx));
      end
    endtask

    task full_window(bit marker = 1'b0, int vertices = 3);
      if (!marker)
        to_window_start();
      send_crossing(physics_crossing(vertices), 8'hff, marker);
    endtask

    task empty_window();
      to_window_start();
      step();
    endtask

    // Full crossings from the current bx up to the gap
    task fill_to_gap(int vertices = 3);
      while (!((upcoming_phase() == 0) && (upcoming_bx() >= int'(gap_start)))) begin
        to_window_start();
        if (upcoming_bx() >= int'(gap_start))
          break;
        full_window(1'b0, vertices);
      end
    endtask

    task drain(int limit = 8000);
      int guard;
      guard = 0;
      while (((owed_valid || (results_pending.size() > 0) || (accept_queue.size() > 0) || hist_ro_valid[cycle] ||
               (cycle < cand_open_from + 4)) && (guard < limit)) || (guard < 40)) begin
        step();
        guard++;
      end
      if (owed_valid || (results_pending.size() > 0))
        fail("results still owed at the end of the run");
      if ((accept_queue.size() > 0) || hist_ro_valid[cycle])
        fail("accepts still queued at the end of the run");
    endtask

    task require(bit condition, string what);
      if (!condition)
        bench_error({"scenario not reached: ", what});
    endtask

    task report_and_finish();
      auto_accept_percent = 0;
      if (ready_mode == READY_LOW)
        ready_mode = READY_FOLLOW;
      drain();
      idle(FLAG_DEADLINE + 8);
      $display("[%0d] %s: %0d crossings checked (%0d with pairs), %0d readouts, %0d transfers", cycle,
               test_name, crossings_checked, nonzero_results, readouts, transfers);
      $display("[%0d] %s: accepts %0d, dropped full %0d, dropped by age %0d, windows active %0d held %0d drain %0d",
               cycle, test_name, accepts_offered, full_drops, age_drops, windows_of_kind[WINDOW_ACTIVE],
               windows_of_kind[WINDOW_HELD], windows_of_kind[WINDOW_DRAIN]);
      $display("[%0d] %s: flag causes CAND %0d CFG %0d ORBIT %0d L1A %0d, latency max %0d", cycle, test_name,
               flag_events[0], flag_events[1], flag_events[2], flag_events[3], latency_max);
      $display("[%0d] %s: readouts compared with their own window's data %0d, entry reused before the read %0d",
               cycle, test_name, own_checked, own_unchecked);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $finish;
    endtask

    // ------------------------------------------------------------------
    // Directed cases
    // ------------------------------------------------------------------

    // Tie signs of the four feeder products: bit 0 positive, bit 1 negative
    function int feeder_tie_signs(logic [47:0] candidate);
      longint d0;
      longint s;
      longint c;
      longint pt;
      longint products[4];
      int signs;
      d0 = longint'($signed(candidate[31:16]));
      s = longint'($signed(trig_table[candidate[7:0]][15:0]));
      c = longint'($signed(trig_table[candidate[7:0]][31:16]));
      pt = longint'(scale_table[candidate[15:8]][15:0]);
      products[0] = d0 * s;
      products[1] = d0 * c;
      products[2] = pt * c;
      products[3] = pt * s;
      signs = 0;
      foreach (products[k])
        if ((abs64(products[k]) & 64'h3ffff) == 64'h20000)
          signs |= (products[k] > 0) ? 1 : 2;
      return signs;
    endfunction

    function void pair_crossing(logic [47:0] first, logic [47:0] second, int a, int b,
                                          output logic [15:0][47:0] candidates, output logic [7:0] mask);
      for (int k = 0; k < 16; k++)
        candidates[k] = filler_candidate();
      candidates[a] = first;
      candidates[b] = second;
      mask = 8'h01 | (8'h01 << (a / 2)) | (8'h01 << (b / 2));
    endfunction

    function void random_slots(output int a, output int b);
      a = random_range(0, 14);
      b = random_range(a + 1, 15);
    endfunction

    // Ties in feeder products of one sign that change the crossing's result
    function bit search_feeder_tie(int sign, tile_cfg_t cfg, output logic [15:0][47:0] candidates,
                                             output logic [7:0] mask);
      logic [47:0] axis_track;
      logic [47:0] other;
      logic [63:0] axis_line;
      int axis_phi;
      int d0;
      int a;
      int b;
      real distance;
      real vx;
      real vy;
      for (int attempt = 0; attempt < 20000; attempt++) begin
        axis_phi = (sign > 0) ? 64 * random_range(0, 1) : 128 + 64 * random_range(0, 1);
        d0 = 16 * random_range(-100, 100) + 8;
        if (d0 < 0)
          d0 = -d0;
        axis_track = make_candidate(axis_phi, 3 * random_range(10, 79) + 1, d0, random_range(0, 1023),
                                    random_bit(), 1'b1, random_range(4, 15));
        axis_line = line_of(axis_track, 0);
        distance = random_real(150.0, 1300.0);
        vx = real'(line_x0(axis_line)) + distance * $cos(2.0 * PI * axis_phi / 256.0);
        vy = real'(line_y0(axis_line)) + distance * $sin(2.0 * PI * axis_phi / 256.0);
        other = track_through(vx, vy, axis_phi + (random_bit() ? 1 : -1) * random_range(2, 9),
                              random_range(10, 239), !axis_track[42], random_range(4, 15));
        if ((feeder_tie_signs(axis_track) != ((sign > 0) ? 1 : 2)) ||
            ((feeder_tie_signs(other) & ((sign > 0) ? 2 : 1)) != 0))
          continue;
        random_slots(a, b);
        if (random_bit())
          pair_crossing(axis_track, other, a, b, candidates, mask);
        else
          pair_crossing(other, axis_track, a, b, candidates, mask);
        if (result_of(candidates, mask, cfg) != result_of(candidates, mask, cfg, VARIANT_FEEDER_TIES))
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // Vertex product ties of one sign that change the crossing's result
    function bit search_vertex_tie(int sign, tile_cfg_t cfg, output logic [15:0][47:0] candidates,
                                             output logic [7:0] mask);
      logic [15:0][47:0] pair;
      pair_detail_t d;
      longint tie_x;
      longint tie_y;
      int a;
      int b;
      for (int attempt = 0; attempt < 40000; attempt++) begin
        pair = '0;
        plant_vertex(pair, 0, 1);
        random_slots(a, b);
        d = pair_evaluate(line_of(pair[0], a), 1'b1, line_of(pair[1], b), 1'b1, cfg);
        if ((d.verdict != PAIR_PASS) && (d.verdict != REJECT_RADIUS) && (d.verdict != REJECT_POINTING))
          continue;
        tie_x = d.t * line_px(line_of(pair[0], a));
        tie_y = d.t * line_py(line_of(pair[0], a));
        if (!(((abs64(tie_x) & 63) == 32) && ((tie_x > 0) == (sign > 0))) &&
            !(((abs64(tie_y) & 63) == 32) && ((tie_y > 0) == (sign > 0))))
          continue;
        if ((((abs64(tie_x) & 63) == 32) && ((tie_x > 0) != (sign > 0))) ||
            (((abs64(tie_y) & 63) == 32) && ((tie_y > 0) != (sign > 0))))
          continue;
        pair_crossing(pair[0], pair[1], a, b, candidates, mask);
        if (result_of(candidates, mask, cfg) != result_of(candidates, mask, cfg, VARIANT_VERTEX_TIES))
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // Vertex beyond VW bits whose wrapped value would pass every later cut
    function bit search_vertex_overflow(bit vertical, tile_cfg_t cfg,
                                                  output logic [15:0][47:0] candidates, output logic [7:0] mask);
      logic [15:0][47:0] pair;
      real far_coordinate;
      real side;
      real vx;
      real vy;
      int direction;
      int a;
      int b;
      int sign;
      pair_detail_t d;
      for (int attempt = 0; attempt < 40000; attempt++) begin
        sign = random_bit() ? 1 : -1;
        far_coordinate = real'(sign) * random_real(14984.0, 16084.0);
        side = random_real(-60.0, 60.0);
        vx = vertical ? side : far_coordinate;
        vy = vertical ? far_coordinate : side;
        direction = round_real($atan2(-vy, -vx) * 256.0 / (2.0 * PI));
        pair = '0;
        pair[0] = track_through(vx, vy, direction + random_range(-4, 4), random_range(60, 239), 1'b0,
                                random_range(4, 15));
        pair[1] = track_through(vx, vy, direction + random_range(-4, 4), random_range(60, 239), 1'b1,
                                random_range(4, 15));
        random_slots(a, b);
        d = pair_evaluate(line_of(pair[0], a), 1'b1, line_of(pair[1], b), 1'b1, cfg);
        if (d.verdict != REJECT_VERTEX)
          continue;
        d = pair_evaluate(line_of(pair[0], a), 1'b1, line_of(pair[1], b), 1'b1, cfg, VARIANT_VERTEX_WRAP);
        if (d.verdict != PAIR_PASS)
          continue;
        pair_crossing(pair[0], pair[1], a, b, candidates, mask);
        if (result_of(candidates, mask, cfg) != result_of(candidates, mask, cfg, VARIANT_VERTEX_WRAP))
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // Saturating line component that passes and would change when wrapped
    function bit search_saturation(int which, tile_cfg_t cfg, output logic [15:0][47:0] candidates,
                                             output logic [7:0] mask);
      logic [47:0] edge_track;
      logic [47:0] other;
      logic [63:0] edge_line;
      real vx;
      real vy;
      int a;
      int b;
      for (int attempt = 0; attempt < 20000; attempt++) begin
        case (which)
          0: edge_track = make_candidate(0, 240, -16 * random_range(-40, 40), 5, 1'b0, 1'b1, 9);
          1: edge_track = make_candidate(0, 241, -16 * random_range(-40, 40), 5, 1'b0, 1'b1, 9);
          2: edge_track = make_candidate(64, 242, 32760, 5, 1'b0, 1'b1, 9);
          default: edge_track = make_candidate(128, 246, 16 * random_range(-40, 40), 5, 1'b0, 1'b1, 9);
        endcase
        edge_line = line_of(edge_track, 0);
        case (which)
          0, 1: begin
            vx = random_real(300.0, 1400.0);
            vy = real'(line_y0(edge_line));
          end
          2: begin
            vx = real'(line_x0(edge_line));
            vy = random_real(-300.0, 300.0);
          end
          default: begin
            vx = -random_real(300.0, 1400.0);
            vy = real'(line_y0(edge_line));
          end
        endcase
        other = track_through(vx, vy, round_real($atan2(vy, vx) * 256.0 / (2.0 * PI)) + random_range(-6, 6),
                              random_range(20, 239), 1'b1, random_range(4, 15));
        random_slots(a, b);
        if (random_bit())
          pair_crossing(edge_track, other, a, b, candidates, mask);
        else
          pair_crossing(other, edge_track, a, b, candidates, mask);
        if ((result_of(candidates, mask, cfg) != '0) &&
            (result_of(candidates, mask, cfg) != result_of(candidates, mask, cfg, VARIANT_FEEDER_WRAP)))
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // Pointing limit product that ends in a tie exactly at the cut; sets the limit
    function bit search_limit_tie(tile_cfg_t cfg, output logic [15:0][47:0] candidates,
                                            output logic [7:0] mask, output logic [11:0] limit);
      logic [15:0][47:0] pair;
      tile_cfg_t trial;
      pair_detail_t d;
      real radius;
      real angle;
      int theta;
      int a;
      int b;
      longint m;
      longint target;
      for (int attempt = 0; attempt < 400000; attempt++) begin
        radius = random_real(110.0, 500.0);
        theta = random_range(0, 255);
        angle = 2.0 * PI * real'(theta) / 256.0;
        pair = '0;
        pair[0] = track_through(radius * $cos(angle), radius * $sin(angle), theta + random_range(2, 12),
                                random_range(250, 255), 1'b0, 8);
        pair[1] = track_through(radius * $cos(angle), radius * $sin(angle), theta - random_range(2, 12),
                                random_range(250, 255), 1'b1, 8);
        random_slots(a, b);
        trial = cfg;
        trial.point_limit = 12'd4095;
        d = pair_evaluate(line_of(pair[0], a), 1'b1, line_of(pair[1], b), 1'b1, trial);
        if ((d.verdict != PAIR_PASS) || ((d.dot_value % 4096) != 2048) || (d.cross_value == 0))
          continue;
        m = d.dot_value / 2048;
        target = 2 * abs64(d.cross_value) - 1;
        if (((target % m) != 0) || (target / m > 4095) || (target / m < 1))
          continue;
        limit = 12'(target / m);
        trial.point_limit = limit;
        pair_crossing(pair[0], pair[1], a, b, candidates, mask);
        if ((result_of(candidates, mask, trial) != '0) &&
            (result_of(candidates, mask, trial) != result_of(candidates, mask, trial, VARIANT_LIMIT_TIES)))
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // Five lines through one vertex, all ten pairs passing with one key. The line
    // numbered raised, if any, has one more quality, so its four pairs rank one
    // quality step higher and their keys have an odd quality sum.
    function bit search_equal_keys(tile_cfg_t cfg, int raised, output logic [15:0][47:0] candidates,
                                             output logic [7:0] mask);
      logic [15:0][63:0] lines;
      logic [15:0] valid;
      pair_detail_t d;
      logic [15:0] key;
      logic [15:0] step;
      real radius;
      real angle;
      int theta;
      int ptc;
      bit same;
      for (int attempt = 0; attempt < 5000; attempt++) begin
        radius = random_real(300.0, 1400.0);
        theta = random_range(0, 255);
        angle = 2.0 * PI * real'(theta) / 256.0;
        ptc = random_range(60, 200);
        for (int k = 0; k < 16; k++)
          candidates[k] = filler_candidate();
        for (int k = 0; k < 5; k++)
          candidates[k] = track_through(radius * $cos(angle), radius * $sin(angle), theta + 2 * k - 4, ptc,
                                        k[0], (k == raised) ? 10 : 9);
        mask = 8'h07;
        for (int k = 0; k < 16; k++) begin
          lines[k] = line_of(candidates[k], k);
          valid[k] = mask[k / 2];
        end
        same = 1'b1;
        for (int j = 1; j < 5 && same; j++)
          for (int i = 0; i < j && same; i++) begin
            d = pair_evaluate(lines[i], 1'b1, lines[j], 1'b1, cfg);
            step = ((i == raised) || (j == raised)) ? 16'h0100 : 16'h0000;
            if ((i == 0) && (j == 1))
              key = d.key - step;
            same = (d.verdict == PAIR_PASS) && (d.key == key + step);
          end
        if (same)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // ------------------------------------------------------------------
    // Cut edges
    // ------------------------------------------------------------------

    // Cuts that every geometry of the edge searches passes
    function tile_cfg_t open_cuts();
      tile_cfg_t cfg;
      cfg.det_floor = 24'd0;
      cfg.r2_min = 28'd0;
      cfg.r2_max = 28'hfffffff;
      cfg.point_limit = 12'd4095;
      cfg.qual_min_lo = 32'h11111111;
      cfg.qual_min_hi = 32'h11111111;
      cfg.charge_rule = 2'b11;
      return cfg;
    endfunction

    function void set_qual_min(ref tile_cfg_t cfg, input int region, input int value);
      if (region < 8)
        cfg.qual_min_lo[4 * region +: 4] = 4'(value);
      else
        cfg.qual_min_hi[4 * (region - 8) +: 4] = 4'(value);
    endfunction

    function longint pointing_limit(longint dot_value, longint limit);
      return (limit * dot_value + 2048) >>> 12;
    endfunction

    function int valid_records(logic [127:0] result);
      int count;
      count = 0;
      for (int rank = 0; rank < 4; rank++)
        count += int'(result[32 * rank + 31]);
      return count;
    endfunction

    function logic [63:0] nudged(logic [63:0] line, int field, int delta);
      int value;
      value = int'($signed(line[12 * field +: 12])) + delta;
      if ((value < -2048) || (value > 2047))
        return line;
      line[12 * field +: 12] = value[11:0];
      return line;
    endfunction

    // Put a passing pair on every edge it can sit on: a radius window of its own r2,
    // the floor at its |det|, the smallest point_limit that passes it and the
    // quality minima of its two regions at the lines' own qualities
    function bit tight_cuts(logic [47:0] first, logic [47:0] second, output tile_cfg_t cfg);
      logic [63:0] line_i;
      logic [63:0] line_j;
      pair_detail_t d;
      longint cross_size;
      longint limit;
      int region_i;
      int region_j;
      cfg = open_cuts();
      line_i = line_of(first, 0);
      line_j = line_of(second, 8);
      d = pair_evaluate(line_i, 1'b1, line_j, 1'b1, cfg);
      if ((d.verdict != PAIR_PASS) || (d.cross_value == 0) || (d.r2 == 0))
        return 1'b0;
      cross_size = abs64(d.cross_value);
      limit = (4096 * cross_size - 2048) / d.dot_value;
      if (limit < 1)
        limit = 1;
      while ((limit <= 4095) && (pointing_limit(d.dot_value, limit) < cross_size))
        limit++;
      while ((limit > 1) && (pointing_limit(d.dot_value, limit - 1) >= cross_size))
        limit--;
      if (limit > 4095)
        return 1'b0;
      cfg.det_floor = 24'(abs64(d.det));
      cfg.r2_min = 28'(d.r2);
      cfg.r2_max = 28'(d.r2);
      cfg.point_limit = 12'(limit);
      for (int e = 0; e < 8; e++) begin
        cfg.qual_min_lo[4 * e +: 4] = 4'(random_range(1, 15));
        cfg.qual_min_hi[4 * e +: 4] = 4'(random_range(1, 15));
      end
      region_i = int'(line_i[57:54]);
      region_j = int'(line_j[57:54]);
      set_qual_min(cfg, region_j, int'(line_j[51:48]));
      set_qual_min(cfg, region_i, int'(line_i[51:48]));
      if ((region_i == region_j) && (line_j[51:48] < line_i[51:48]))
        set_qual_min(cfg, region_i, int'(line_j[51:48]));
      d = pair_evaluate(line_i, 1'b1, line_j, 1'b1, cfg);
      return d.verdict == PAIR_PASS;
    endfunction

    // Configurations one step past each edge of the tight cuts
    function void failing_cuts(edge_case_t e, ref tile_cfg_t cuts[$], ref string names[$]);
      logic [63:0] line_i;
      tile_cfg_t cfg;
      line_i = line_of(e.first, 0);
      cuts.delete();
      names.delete();
      cfg = e.cut;
      cfg.point_limit = e.cut.point_limit - 12'd1;
      cuts.push_back(cfg);
      names.push_back("point_limit one below");
      cfg = e.cut;
      cfg.det_floor = e.cut.det_floor + 24'd1;
      cuts.push_back(cfg);
      names.push_back("det_floor one above |det|");
      cfg = e.cut;
      cfg.r2_min = e.cut.r2_min + 28'd1;
      cuts.push_back(cfg);
      names.push_back("r2_min one above r2");
      cfg = e.cut;
      cfg.r2_max = e.cut.r2_max - 28'd1;
      cuts.push_back(cfg);
      names.push_back("r2_max one below r2");
      if (line_i[51:48] != 4'hf) begin
        cfg = e.cut;
        set_qual_min(cfg, int'(line_i[57:54]), int'(line_i[51:48]) + 1);
        cuts.push_back(cfg);
        names.push_back("qual_min one above the lower line");
      end
    endfunction

    // Two copies of each line, placed so that the four crossed pairs fall in four
    // tiles and the copies of one line pair with a zero determinant
    function void edge_pass_crossing(edge_case_t e, int placement, output logic [15:0][47:0] candidates,
                                               output logic [7:0] mask);
      int places[4][4];
      places = '{'{0, 2, 8, 10}, '{4, 6, 8, 10}, '{1, 3, 9, 11}, '{5, 7, 9, 11}};
      for (int k = 0; k < 16; k++)
        candidates[k] = filler_candidate();
      mask = 8'h01;
      for (int k = 0; k < 4; k++) begin
        candidates[places[placement][k]] = (k < 2) ? e.first : e.second;
        mask |= 8'h01 << (places[placement][k] / 2);
      end
    endfunction

    // Eight copies of each line, so that every tile holds crossed pairs
    function void edge_fail_crossing(edge_case_t e, output logic [15:0][47:0] candidates);
      for (int k = 0; k < 8; k++) begin
        candidates[k] = e.first;
        candidates[k + 8] = e.second;
      end
    endfunction

    function void build_near_ties();
      longint pt;
      longint product;
      near_px.delete();
      near_py.delete();
      for (int phi = 0; phi < 256; phi++)
        for (int ptc = 0; ptc < 240; ptc++) begin
          pt = longint'(scale_table[ptc][15:0]);
          product = pt * longint'($signed(trig_table[phi][31:16]));
          if (near_step(product))
            near_px.push_back(phi + 256 * ptc);
          product = pt * longint'($signed(trig_table[phi][15:0]));
          if (near_step(product))
            near_py.push_back(phi + 256 * ptc);
        end
    endfunction

    function bit near_step(longint product);
      longint fraction;
      fraction = abs64(product) & 64'h3ffff;
      return (abs64(product) >= (64'd16 << 18)) && (fraction >= 64'h20000 - 128) && (fraction <= 64'h20000 + 128);
    endfunction

    function longint table_px(int phi, int ptc);
      longint cosine;
      cosine = longint'($signed(trig_table[(phi + 256) % 256][31:16]));
      return sat12(round_shift(longint'(scale_table[ptc][15:0]) * cosine, 18));
    endfunction

    function longint table_py(int phi, int ptc);
      longint sine;
      sine = longint'($signed(trig_table[(phi + 256) % 256][15:0]));
      return sat12(round_shift(longint'(scale_table[ptc][15:0]) * sine, 18));
    endfunction

    // Two lines through one vertex. Shapes: 0 random, 1 nearly parallel, 2 the largest
    // determinant with a long quotient, 3 and 4 momentum x or y products near a
    // rounding step in both lines, 5 a determinant of 1 to 4.
    function bit edge_pair(int shape, output logic [47:0] first, output logic [47:0] second);
      real radius;
      real angle;
      real vx;
      real vy;
      int phi_a;
      int phi_b;
      int ptc_a;
      int ptc_b;
      int d0;
      int delta;
      int entry_a;
      int entry_b;
      bit charge;
      charge = random_bit();
      first = '0;
      second = '0;
      case (shape)
        0: begin
          radius = random_real(110.0, 1450.0);
          phi_a = random_range(0, 255);
          angle = 2.0 * PI * real'(phi_a) / 256.0;
          delta = random_range(2, 16);
          first = track_through(radius * $cos(angle), radius * $sin(angle), phi_a + delta, random_range(20, 239),
                                charge, random_range(1, 15));
          second = track_through(radius * $cos(angle), radius * $sin(angle), phi_a - random_range(2, 16),
                                 random_range(20, 239), !charge, random_range(1, 15));
        end
        1: begin
          phi_a = random_range(0, 255);
          ptc_a = random_range(100, 239);
          ptc_b = random_range(100, 239);
          d0 = random_range(-16 * 400, 16 * 400);
          first = make_candidate(phi_a, ptc_a, d0, random_range(0, 1023), charge, 1'b1, random_range(1, 15));
          second = make_candidate(phi_a + random_range(0, 1), ptc_b, d0 + random_range(-24, 24),
                                  random_range(0, 1023), !charge, 1'b1, random_range(1, 15));
        end
        2: begin
          // A saturated diagonal momentum of 2047 in both components against a slow
          // line 14 to 21 degrees away, meeting 10000 units out
          phi_b = 32 + 64 * random_range(0, 3);
          delta = (random_bit() ? 1 : -1) * random_range(10, 15);
          phi_a = phi_b + delta;
          radius = random_real(9800.0, 11500.0);
          angle = 2.0 * PI * (real'(phi_b) + real'(delta) * random_real(0.25, 0.75)) / 256.0;
          vx = radius * $cos(angle);
          vy = radius * $sin(angle);
          if ((vx > 8150.0) || (vx < -8150.0) || (vy > 8150.0) || (vy < -8150.0))
            return 1'b0;
          first = track_through(vx, vy, phi_a, random_range(34, 47), charge, random_range(1, 15));
          second = track_through(vx, vy, phi_b, 241, !charge, random_range(1, 15));
        end
        5: begin
          // Line i through the origin, line j on the same or a neighbouring angle with
          // a momentum that makes |det| 1 to 4, offset by a few units
          phi_a = random_range(0, 253);
          ptc_a = random_range(20, 239);
          entry_b = -1;
          delta = 0;
          for (int phi = phi_a - 1; phi <= phi_a + 1; phi++)
            for (int ptc = 5; ptc < 240; ptc++) begin
              longint det;
              det = table_px(phi_a, ptc_a) * table_py(phi, ptc) - table_py(phi_a, ptc_a) * table_px(phi, ptc);
              if ((det != 0) && (abs64(det) <= 4)) begin
                delta++;
                if (random_range(1, delta) == 1)
                  entry_b = ((phi + 256) % 256) + 256 * ptc;
              end
            end
          if (entry_b < 0)
            return 1'b0;
          first = make_candidate(phi_a, ptc_a, 0, random_range(0, 1023), charge, 1'b1, random_range(1, 15));
          second = make_candidate(entry_b % 256, entry_b / 256, random_range(-16 * 8, 16 * 8), random_range(0, 1023),
                                  !charge, 1'b1, random_range(1, 15));
        end
        6: begin
          // Slow lines meeting near the origin, so that one step of point_limit moves
          // the pointing limit by a few units at most
          radius = random_real(20.0, 110.0);
          phi_a = random_range(0, 255);
          angle = 2.0 * PI * real'(phi_a) / 256.0;
          first = track_through(radius * $cos(angle), radius * $sin(angle), phi_a + random_range(2, 16),
                                random_range(0, 40), charge, random_range(1, 15));
          second = track_through(radius * $cos(angle), radius * $sin(angle), phi_a - random_range(2, 16),
                                 random_range(0, 40), !charge, random_range(1, 15));
        end
        default: begin
          if (shape == 3) begin
            if (near_px.size() < 2)
              return 1'b0;
            entry_a = near_px[random_range(0, near_px.size() - 1)];
          end else begin
            if (near_py.size() < 2)
              return 1'b0;
            entry_a = near_py[random_range(0, near_py.size() - 1)];
          end
          phi_a = entry_a % 256;
          entry_b = -1;
          for (int attempt = 0; attempt < 400 && entry_b < 0; attempt++) begin
            entry_b = (shape == 3) ? near_px[random_range(0, near_px.size() - 1)] :
                                     near_py[random_range(0, near_py.size() - 1)];
            delta = ((entry_b % 256) - phi_a + 384) % 256 - 128;
            if ((delta < -16) || (delta > 16) || ((delta > -2) && (delta < 2)))
              entry_b = -1;
          end
          if (entry_b < 0)
            return 1'b0;
          radius = random_real(150.0, 1400.0);
          angle = 2.0 * PI * (real'(phi_a) + real'(delta) * random_real(0.3, 0.7)) / 256.0;
          first = track_through(radius * $cos(angle), radius * $sin(angle), phi_a, entry_a / 256, charge,
                                random_range(1, 15));
          second = track_through(radius * $cos(angle), radius * $sin(angle), entry_b % 256, entry_b / 256,
                                 !charge, random_range(1, 15));
        end
      endcase
      return 1'b1;
    endfunction

    // Categories of edge cases
    localparam int EDGE_RANDOM = 0;
    localparam int EDGE_SMALL_DET = 1;
    localparam int EDGE_BELOW_INTEGER = 2;
    localparam int EDGE_EXACT_QUOTIENT = 3;
    localparam int EDGE_WIDE_LONG = 4;
    localparam int EDGE_WIDE = 5;
    localparam int EDGE_NEAR_PX = 6;
    localparam int EDGE_NEAR_PY = 7;
    localparam int EDGE_LIMIT_TIE = 8;
    localparam int EDGE_WIDE_FULL = 9;
    localparam int EDGE_LIMIT_STEP_LOW = 10;
    localparam int EDGE_LIMIT_STEP_HIGH = 11;

    function string edge_name(int category);
      case (category)
        EDGE_RANDOM: return "random geometry";
        EDGE_SMALL_DET: return "|det| of 1 to 4";
        EDGE_BELOW_INTEGER: return "quotient within 4/|det| below an integer";
        EDGE_EXACT_QUOTIENT: return "quotient an exact integer";
        EDGE_WIDE_LONG: return $sformatf("|det| over 2^18 with a quotient of %0d or more", QUOTIENT_HIGH);
        EDGE_WIDE: return "|det| over 2^20";
        EDGE_NEAR_PX: return "px products of both lines near a rounding step";
        EDGE_NEAR_PY: return "py products of both lines near a rounding step";
        EDGE_WIDE_FULL: return $sformatf("|det| over 2^18, quotient of %0d or more, %s", QUOTIENT_HIGH,
                                         "remainder after four quotient bits over 2^18");
        EDGE_LIMIT_STEP_LOW: return "|cross| one over the limit at point_limit one below, fraction under 1/2";
        EDGE_LIMIT_STEP_HIGH: return "|cross| one over the limit at point_limit one below, fraction 1/2 or over";
        default: return "|cross| exactly at the pointing limit, point_limit over 255";
      endcase
    endfunction

    function bit edge_search(int category, output edge_case_t found);
      logic [47:0] first;
      logic [47:0] second;
      logic [63:0] line_i;
      logic [63:0] line_j;
      tile_cfg_t cfg;
      pair_detail_t d;
      longint remainder;
      longint below;
      longint fraction;
      int shape;
      int field;
      bit good;
      found.first = '0;
      found.second = '0;
      found.cut = open_cuts();
      for (int attempt = 0; attempt < 60000; attempt++) begin
        case (category)
          EDGE_SMALL_DET: shape = 5;
          EDGE_BELOW_INTEGER, EDGE_EXACT_QUOTIENT: shape = 1;
          EDGE_WIDE_LONG: shape = 2;
          EDGE_NEAR_PX: shape = 3;
          EDGE_NEAR_PY: shape = 4;
          EDGE_LIMIT_STEP_LOW, EDGE_LIMIT_STEP_HIGH: shape = 6;
          default: shape = 0;
        endcase
        if (!edge_pair(shape, first, second))
          continue;
        if (!tight_cuts(first, second, cfg))
          continue;
        line_i = line_of(first, 0);
        line_j = line_of(second, 8);
        d = pair_evaluate(line_i, 1'b1, line_j, 1'b1, cfg);
        remainder = (abs64(d.num) <<< QF) % abs64(d.det);
        case (category)
          EDGE_SMALL_DET: good = abs64(d.det) <= 4;
          EDGE_BELOW_INTEGER: good = (abs64(d.det) >= 8) && (remainder >= abs64(d.det) - 4);
          EDGE_EXACT_QUOTIENT: good = (abs64(d.det) >= 8) && (remainder == 0) && (d.q > 0);
          EDGE_WIDE_LONG: good = (abs64(d.det) >= (64'd1 << 18)) && (d.q >= QUOTIENT_HIGH);
          EDGE_WIDE: good = abs64(d.det) >= (64'd1 << 20);
          EDGE_LIMIT_TIE: good = (pointing_limit(d.dot_value, longint'(cfg.point_limit)) == abs64(d.cross_value)) &&
                                 (cfg.point_limit >= 12'd256);
          // The failing cut "point_limit one below" then leaves |cross| one above the
          // limit, so a limit that rounds one or more too high passes the pair
          EDGE_LIMIT_STEP_LOW, EDGE_LIMIT_STEP_HIGH: begin
            below = longint'(cfg.point_limit) - 1;
            fraction = (below * d.dot_value) % 4096;
            good = (below >= 1) && (pointing_limit(d.dot_value, below) == abs64(d.cross_value) - 1) &&
                   ((category == EDGE_LIMIT_STEP_LOW) ? ((fraction > 0) && (fraction < 2048)) : (fraction >= 2048));
          end
          default: good = 1'b1;
        endcase
        if (!good)
          continue;

        // Keep only cases whose tight cuts see the error the category is about
        case (category)
          EDGE_NEAR_PX, EDGE_NEAR_PY: begin
            field = (category == EDGE_NEAR_PX) ? 2 : 3;
            for (int delta = -1; delta <= 1; delta += 2) begin
              if (pair_evaluate(nudged(line_i, field, delta), 1'b1, line_j, 1'b1, cfg).verdict == PAIR_PASS)
                good = 1'b0;
              if (pair_evaluate(line_i, 1'b1, nudged(line_j, field, delta), 1'b1, cfg).verdict == PAIR_PASS)
                good = 1'b0;
            end
          end
          EDGE_RANDOM, EDGE_LIMIT_TIE, EDGE_LIMIT_STEP_LOW, EDGE_LIMIT_STEP_HIGH: ;
          default: begin
            if (pair_evaluate(line_i, 1'b1, line_j, 1'b1, cfg, VARIANT_QUOTIENT_UP).verdict == PAIR_PASS)
              good = 1'b0;
            if (pair_evaluate(line_i, 1'b1, line_j, 1'b1, cfg, VARIANT_QUOTIENT_DOWN).verdict == PAIR_PASS)
              good = 1'b0;
          end
        endcase
        if (!good)
          continue;
        found.first = first;
        found.second = second;
        found.cut = cfg;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // The widest divisor with a high quotient and a large remainder needs origins at
    // the edge of the 12-bit range. Line j comes from trig entry 255 set to
    // (32767, 32767), which saturates both its origin and its momentum on the diagonal.
    // Line i comes from trig entry 254, tuned here, with its y origin saturated.
    function bit wide_full_search(output edge_case_t found);
      logic [47:0] first;
      logic [47:0] second;
      logic [63:0] line_i;
      logic [63:0] line_j;
      tile_cfg_t cfg;
      pair_detail_t d;
      longint partial;
      int sine;
      int cosine;
      bit charge;
      found.first = '0;
      found.second = '0;
      found.cut = open_cuts();
      trig_table[255] = {16'sd32767, 16'sd32767};
      for (int attempt = 0; attempt < 20000; attempt++) begin
        sine = random_range(0, 8000);
        cosine = random_range(28000, 32767);
        trig_table[254] = {cosine[15:0], sine[15:0]};
        charge = random_bit();
        first = make_candidate(254, random_range(0, 24), -random_range(30000, 32767), random_range(0, 1023), charge,
                               1'b1, random_range(1, 15));
        second = make_candidate(255, 241, random_range(30000, 32767), random_range(0, 1023), !charge, 1'b1,
                                random_range(1, 15));
        if (!tight_cuts(first, second, cfg))
          continue;
        line_i = line_of(first, 0);
        line_j = line_of(second, 8);
        d = pair_evaluate(line_i, 1'b1, line_j, 1'b1, cfg);
        partial = (abs64(d.num) <<< QF) >>> (QW - 4);
        if ((abs64(d.det) <= (64'd1 << 18)) || (d.q < QUOTIENT_HIGH) || ((partial % abs64(d.det)) < (64'd1 << 18)))
          continue;
        if ((pair_evaluate(line_i, 1'b1, line_j, 1'b1, cfg, VARIANT_QUOTIENT_UP).verdict == PAIR_PASS) ||
            (pair_evaluate(line_i, 1'b1, line_j, 1'b1, cfg, VARIANT_QUOTIENT_DOWN).verdict == PAIR_PASS))
          continue;
        found.first = first;
        found.second = second;
        found.cut = cfg;
        return 1'b1;
      end
      trig_table[254] = standard_trig(254);
      trig_table[255] = standard_trig(255);
      return 1'b0;
    endfunction

    // ------------------------------------------------------------------
    // Near-step sweep
    // ------------------------------------------------------------------

    // Direction in which a product error of at most 128 moves the rounded component
    // of a near-step table pair: toward zero when the product is just past half a
    // step, away from zero when it is just short of it
    function int near_step_delta(int entry, int field);
      longint product;
      longint fraction;
      int toward;
      product = longint'(scale_table[entry / 256][15:0]) *
                longint'($signed((field == 2) ? trig_table[entry % 256][31:16] : trig_table[entry % 256][15:0]));
      fraction = abs64(product) & 64'h3ffff;
      toward = (product > 0) ? -1 : 1;
      return (fraction >= 64'h20000) ? toward : -toward;
    endfunction

    // Does moving one field of the line at index by delta change the crossing's result?
    function bit result_sees(logic [15:0][63:0] lines, logic [15:0] valid, tile_cfg_t cfg, int index, int field,
                                       int delta);
      logic [15:0][63:0] changed;
      changed = lines;
      changed[index] = nudged(lines[index], field, delta);
      return (changed[index] != lines[index]) &&
             (crossing_result(changed, valid, cfg) != crossing_result(lines, valid, cfg));
    endfunction

    function bit pair_sees(logic [63:0] line_i, logic [63:0] line_j, tile_cfg_t cfg, bit upper, int field,
                                     int delta);
      pair_detail_t base;
      pair_detail_t moved;
      logic [63:0] changed;
      base = pair_evaluate(line_i, 1'b1, line_j, 1'b1, cfg);
      changed = nudged(upper ? line_j : line_i, field, delta);
      if (changed == (upper ? line_j : line_i))
        return 1'b0;
      moved = upper ? pair_evaluate(line_i, 1'b1, changed, 1'b1, cfg) : pair_evaluate(changed, 1'b1, line_j, 1'b1, cfg);
      return (moved.verdict != base.verdict) || ((base.verdict == PAIR_PASS) && (moved.key != base.key));
    endfunction

    // Crossing of up to four planted pairs at (0,1), (2,3), (4,5) and (6,7), in tiles
    // 0, 5, 6 and 3, with filler in word 0 when it holds no pair
    function void sweep_crossing(int members[4], ref sweep_pair_t planted[$],
                                           output logic [15:0][47:0] candidates, output logic [15:0] valid);
      for (int k = 0; k < 16; k++)
        candidates[k] = filler_candidate();
      valid = 16'h0003;
      for (int k = 0; k < 4; k++)
        if (members[k] >= 0) begin
          candidates[2 * k] = planted[members[k]].low;
          candidates[2 * k + 1] = planted[members[k]].high;
          valid[2 * k +: 2] = 2'b11;
        end
    endfunction

    // Does every planted near-step line of the crossing still change its result?
    function bit sweep_visible(int members[4], ref sweep_pair_t planted[$], input tile_cfg_t cfg);
      logic [15:0][47:0] candidates;
      logic [15:0][63:0] lines;
      logic [15:0] valid;
      sweep_pair_t p;
      sweep_crossing(members, planted, candidates, valid);
      for (int k = 0; k < 16; k++)
        lines[k] = line_of(candidates[k], k);
      for (int k = 0; k < 4; k++) begin
        if (members[k] < 0)
          continue;
        p = planted[members[k]];
        if ((p.field_low >= 0) &&
            !result_sees(lines, valid, cfg, 2 * k, p.field_low, near_step_delta(p.entry_low, p.field_low)))
          return 1'b0;
        if ((p.field_high >= 0) &&
            !result_sees(lines, valid, cfg, 2 * k + 1, p.field_high, near_step_delta(p.entry_high, p.field_high)))
          return 1'b0;
      end
      return 1'b1;
    endfunction

    // A passing pair at indices (2k, 2k+1) from two table entries (phi + 256 * ptc, or
    // -1 for a random line). Where field is not -1, moving that field by its
    // near-step delta must change the pair's record. The vertex direction is bisected
    // onto the pointing edge, where |cross| moves by about |V| for each unit of
    // momentum.
    function bit near_step_pair(int entry_low, int field_low, int entry_high, int field_high, tile_cfg_t cfg,
                                          ref sweep_pair_t planted[$]);
      logic [63:0] line_low;
      logic [63:0] line_high;
      int phi_low;
      int phi_high;
      int ptc_low;
      int ptc_high;
      int qual_low;
      int qual_high;
      real px;
      real py;
      real centre;
      real passing_angle;
      real failing_angle;
      real middle;
      real vx;
      real vy;
      real radius;
      real side;
      bit charge;
      logic [47:0] low;
      logic [47:0] high;
      for (int attempt = 0; attempt < (((entry_low < 0) || (entry_high < 0)) ? 300 : 60); attempt++) begin
        phi_low = (entry_low >= 0) ? entry_low % 256 : -1;
        phi_high = (entry_high >= 0) ? entry_high % 256 : -1;
        ptc_low = (entry_low >= 0) ? entry_low / 256 : random_range(20, 239);
        ptc_high = (entry_high >= 0) ? entry_high / 256 : random_range(20, 239);
        // Give a random partner a wide angle and a high pT, so that a change in the
        // magnitude of the near-step momentum still turns the pair momentum
        if (entry_low < 0) begin
          phi_low = (phi_high + (random_bit() ? 1 : -1) * random_range(6, 40) + 256) % 256;
          ptc_low = random_range(60, 239);
        end
        if (entry_high < 0) begin
          phi_high = (phi_low + (random_bit() ? 1 : -1) * random_range(6, 40) + 256) % 256;
          ptc_high = random_range(60, 239);
        end
        px = real'(scale_table[ptc_low][15:0]) * real'($signed(trig_table[phi_low][31:16])) +
             real'(scale_table[ptc_high][15:0]) * real'($signed(trig_table[phi_high][31:16]));
        py = real'(scale_table[ptc_low][15:0]) * real'($signed(trig_table[phi_low][15:0])) +
             real'(scale_table[ptc_high][15:0]) * real'($signed(trig_table[phi_high][15:0]));
        centre = $atan2(py, px);
        radius = random_real(120.0, 1450.0);
        side = random_bit() ? 1.0 : -1.0;
        charge = random_bit();
        qual_low = random_range(1, 15);
        qual_high = random_range(1, 15);
        passing_angle = 0.0;
        failing_angle = 0.25;
        for (int step = 0; step < 24; step++) begin
          middle = (passing_angle + failing_angle) / 2.0;
          vx = radius * $cos(centre + side * middle);
          vy = radius * $sin(centre + side * middle);
          low = track_through(vx, vy, phi_low, ptc_low, charge, qual_low);
          high = track_through(vx, vy, phi_high, ptc_high, !charge, qual_high);
          if (pair_evaluate(line_of(low, 0), 1'b1, line_of(high, 1), 1'b1, cfg).verdict == PAIR_PASS)
            passing_angle = middle;
          else
            failing_angle = middle;
        end
        vx = radius * $cos(centre + side * passing_angle);
        vy = radius * $sin(centre + side * passing_angle);
        low = track_through(vx, vy, phi_low, ptc_low, charge, qual_low);
        high = track_through(vx, vy, phi_high, ptc_high, !charge, qual_high);
        line_low = line_of(low, 0);
        line_high = line_of(high, 1);
        if (pair_evaluate(line_low, 1'b1, line_high, 1'b1, cfg).verdict != PAIR_PASS)
          continue;
        if ((field_low >= 0) &&
            !pair_sees(line_low, line_high, cfg, 1'b0, field_low, near_step_delta(entry_low, field_low)))
          continue;
        if ((field_high >= 0) &&
            !pair_sees(line_low, line_high, cfg, 1'b1, field_high, near_step_delta(entry_high, field_high)))
          continue;
        planted.push_back('{low: low, high: high, entry_low: entry_low, entry_high: entry_high, field_low: field_low,
                            field_high: field_high});
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // ------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------

    task to_orbit_phase(int target_phase);
      int guard;
      guard = 0;
      while (!((upcoming_bx() == ((int'(orbit_length) + 4095) % 4096)) && (upcoming_phase() == target_phase))) begin
        step();
        guard++;
        if (guard > 30000) begin
          bench_error("last window of the orbit not reached");
          break;
        end
      end
    endtask

    // Idle up to the start of a later window of this orbit, sleeping through
    // most of the wait
    task to_window_of(int target_bx);
      sleep_until(cycle + (target_bx - bx - 1) * 28 + (27 - phase) - 2);
      while (!((upcoming_phase() == 0) && (upcoming_bx() == target_bx)))
        step();
    endtask

    // Take the held readout in the cycle before the given phase
    task release_readout_before(int target_phase);
      while (upcoming_phase() != target_phase - 1)
        step();
      ready_mode = READY_HIGH;
      step();
      ready_mode = READY_LOW;
    endtask

    task accept_burst(int count, int first_bx);
      for (int k = 0; k < count; k++) begin
        next_l1a = 1'b1;
        next_l1a_bx = 8'((first_bx + k) & 255);
        step();
      end
    endtask

    task expect_flags(logic [3:0] expected, string where);
      int guard;
      // Let owed results and queued readouts come out first
      guard = 0;
      while ((owed_valid || (results_pending.size() > 0) || (accept_queue.size() > 0) || hist_ro_valid[cycle] ||
              (drive_l1a === 1'b1) || hist_l1a[cycle - 1]) && (guard < 400)) begin
        step();
        guard++;
      end
      idle(FLAG_DEADLINE + 4);
      if (sts_flags !== expected)
        fail($sformatf("%s: sts_flags %b, expected %b", where, sts_flags, expected));
    endtask

    function tile_cfg_t workload_cfg();
      tile_cfg_t cfg;
      cfg = TILE_CFG_RESET;
      cfg.det_floor = 24'd48;
      cfg.r2_max = 28'd2400000;
      cfg.point_limit = 12'd450;
      cfg.qual_min_lo = 32'h44443444;
      return cfg;
    endfunction

    task test_workload();
      tile_cfg_t cfg;
      logic [31:0] values[$];
      real ratio;
      cfg = workload_cfg();
      setup(cfg, 40, 46);
      ready_mode = READY_RANDOM;
      auto_accept_percent = 30;
      auto_accept_depth = 6;
      $display("FIGURE workload_start_ns %0.1f", $realtime);
      for (int orbit = 0; orbit < 4; orbit++) begin
        $display("[%0d] %s: orbit %0d, 40 full crossings back to back", cycle, test_name, orbit);
        full_window(1'b1);
        fill_to_gap();
        to_config_window();
        $display("[%0d] %s: orbit %0d gap, configuration at bx %0d", cycle, test_name, orbit, bx);
        cfg.point_limit = (orbit % 2 == 0) ? 12'd420 : 12'd450;
        load_tile_cfg(cfg);
        values.delete();
        for (int a = 100; a < 104; a++)
          values.push_back(standard_scale(a));
        send_packet(TABLE_SCALE, 100, values);
        if (orbit < 3)
          to_orbit_end();
      end
      drain();
      $display("FIGURE workload_end_ns %0.1f", $realtime);
      ratio = (crossings.size() > 0) ? real'(crossings_good) / real'(crossings.size()) : 0.0;
      require(crossings.size() == 160, "160 crossings sent");
      require(readouts > 20, "readouts during the workload");
      $display("FIGURE crossings_per_window %0.4f", ratio);
      $display("FIGURE latency_cycles %0d", latency_max);
      report_and_finish();
    endtask

    task test_partial();
      logic [15:0][47:0] full;
      logic [15:0][47:0] part;
      logic [15:0][63:0] lines;
      logic [15:0] valid;
      int discriminating;
      setup(TILE_CFG_RESET, 40, 46);
      ready_mode = READY_FOLLOW;
      auto_accept_percent = 20;
      auto_accept_depth = 4;
      discriminating = 0;
      $display("[%0d] %s: full crossings, each followed by one with words 0 to 3 only", cycle, test_name);
      full_window(1'b1);
      for (int n = 0; n < 8; n++) begin
        // Pick crossing n so that its lines 8 to 15, if left valid, would change n+1
        for (int attempt = 0; attempt < 60; attempt++) begin
          full = physics_crossing(6);
          part = full;
          for (int k = 8; k < 16; k++)
            part[k] = noise_candidate();
          for (int k = 0; k < 16; k++) begin
            lines[k] = line_of(full[k], k);
            valid[k] = 1'b1;
          end
          if (crossing_result(lines, valid, tile_cfg) != result_of(part, 8'h0f, tile_cfg))
            break;
        end
        if (crossing_result(lines, valid, tile_cfg) != result_of(part, 8'h0f, tile_cfg))
          discriminating++;
        to_window_start();
        send_crossing(full);
        to_window_start();
        send_crossing(part, 8'h0f);
        if (n % 3 == 2)
          empty_window();
      end
      require(discriminating >= 6, "partial crossings that stale lines would change");
      $display("[%0d] %s: single-word, random and empty windows", cycle, test_name);
      for (int n = 0; n < 4; n++) begin
        to_window_start();
        send_crossing(physics_crossing(1), 8'h01);
      end
      forever begin
        to_window_start();
        if (upcoming_bx() >= int'(gap_start))
          break;
        if (random_percent(25))
          empty_window();
        else
          send_crossing(physics_crossing(4), 8'h01 | 8'(random_range(0, 255)));
      end
      to_orbit_end();
      $display("[%0d] %s: second orbit with random fills", cycle, test_name);
      full_window(1'b1);
      forever begin
        to_window_start();
        if (upcoming_bx() >= int'(gap_start))
          break;
        case (random_range(0, 3))
          0: empty_window();
          1: send_crossing(physics_crossing(5), 8'h0f);
          2: send_crossing(physics_crossing(5), 8'h01 | 8'(random_range(0, 255)));
          default: send_crossing(physics_crossing(3));
        endcase
      end
      report_and_finish();
    endtask

    task test_sparse();
      int plan[3][$];
      bit active;
      setup(TILE_CFG_RESET, 40, 46);
      ready_mode = READY_FOLLOW;
      $display("[%0d] %s: orbit 0, every crossing full", cycle, test_name);
      full_window(1'b1, 5);
      fill_to_gap(5);
      to_orbit_end();
      plan[1] = '{0, 30, 31, 33, 37, 39};
      plan[2] = '{0, 39};
      for (int orbit = 1; orbit < 3; orbit++) begin
        $display("[%0d] %s: orbit %0d, sparse fill, an accept in every window for its own bx", cycle, test_name,
                 orbit);
        for (int w = 0; w < 46; w++) begin
          active = 1'b0;
          foreach (plan[orbit][k])
            if (plan[orbit][k] == w)
              active = 1'b1;
          to_window_start();
          if (upcoming_bx() != w)
            bench_error($sformatf("sparse plan out of step at bx %0d", upcoming_bx()));
          if (active)
            send_crossing(physics_crossing(5), 8'hff, w == 0);
          else
            step();
          next_l1a = 1'b1;
          next_l1a_bx = 8'(w);
          step();
        end
        to_orbit_end();
      end
      full_window(1'b1);
      require(windows_of_kind[WINDOW_DRAIN] >= 5, "drain windows");
      require(readouts >= 80, "readouts of every sparse window");
      report_and_finish();
    endtask

    task test_gap();
      tile_cfg_t cfg;
      logic [31:0] values[$];
      logic [15:0][47:0] first;
      setup(TILE_CFG_RESET, 40, 46);
      ready_mode = READY_EARLY;
      auto_accept_percent = 25;
      auto_accept_depth = 5;
      $display("[%0d] %s: orbit 0 with reset cut values", cycle, test_name);
      full_window(1'b1);
      fill_to_gap();
      to_config_window();
      $display("[%0d] %s: gap at bx %0d, gap_start 36, orbit_length 50, new cuts and table entries", cycle,
               test_name, bx);
      load_top(36, 50);
      cfg = TILE_CFG_RESET;
      cfg.det_floor = 24'd200;
      cfg.r2_min = 28'd40000;
      cfg.r2_max = 28'd1500000;
      cfg.point_limit = 12'd600;
      cfg.qual_min_lo = 32'h56565656;
      cfg.qual_min_hi = 32'h23232323;
      cfg.charge_rule = 2'b10;
      load_tile_cfg(cfg);
      values.delete();
      for (int a = 0; a < 48; a++)
        values.push_back(standard_trig((a + 3) % 256));
      send_packet(TABLE_TRIG, 0, values, 10);
      values.delete();
      for (int a = 0; a < 32; a++)
        values.push_back(standard_scale(239 - a));
      send_packet(TABLE_SCALE, 40, values, 10);
      to_orbit_end();
      $display("[%0d] %s: orbit 1 with the new values, last crossing at bx 34", cycle, test_name);
      full_window(1'b1);
      for (int w = 1; w < 34; w++)
        full_window();
      auto_accept_percent = 0;
      require((ring_model[35] != '0) && (ring_model[36] != '0), "entries 35 and 36 hold results of orbit 0");
      last_drain(34, 1'b1);
      $display("[%0d] %s: gap at bx %0d, cuts changed again, trig entries restored", cycle, test_name, bx);
      cfg.charge_rule = 2'b01;
      cfg.det_floor = 24'd20;
      cfg.qual_min_lo = 32'h44444444;
      load_tile_cfg(cfg);
      values.delete();
      for (int a = 0; a < 48; a++)
        values.push_back(standard_trig(a));
      send_packet(TABLE_TRIG, 0, values);
      while (upcoming_bx() < 41)
        step();
      drain_readouts(34);
      load_top(40, 46);
      // Write trig entry 9 four cycles before candidate 0 reads it
      to_orbit_phase(25);
      values.delete();
      values.push_back(standard_trig(200));
      send_packet(TABLE_TRIG, 9, values);
      to_orbit_end();
      $display("[%0d] %s: orbit 2, candidate 0 reads the entry written two cycles before its word", cycle,
               test_name);
      auto_accept_percent = 25;
      first = physics_crossing(2);
      plant_vertex(first, 0, 1, 9);
      send_crossing(first, 8'hff, 1'b1);
      for (int w = 1; w < 37; w++)
        full_window();
      last_drain(37, 1'b0);
      $display("[%0d] %s: gap at bx %0d, point_limit 700 for orbit 3", cycle, test_name, bx);
      cfg.point_limit = 12'd700;
      load_tile_cfg(cfg);
      to_orbit_end();
      full_window(1'b1);
      full_window();
      report_and_finish();
    endtask

    // Crossing N ACTIVE, N+1 HELD, N+2 a DRAIN window, then nothing. N's result
    // must leave in phase 21 of N+2, and the configuration period must open in
    // the first gap window that starts with no crossing owed. With accepts, the
    // readouts of N, N+1 and N+2 are started here and checked by drain_readouts.
    task last_drain(int n, bit accepts);
      int index;
      int drain_start;
      int config_bx;
      $display("[%0d] %s: last drain, crossing %0d ACTIVE, %0d HELD, %0d DRAIN", cycle, test_name, n, n + 1, n + 2);
      full_window();
      index = crossings.size() - 1;
      require(crossings[index].bx == n, "crossing N sent");
      empty_window();
      require((bx == n + 1) && (kind == WINDOW_HELD), "window N+1 HELD");
      to_window_start();
      step();
      drain_start = cycle;
      require((bx == n + 2) && (kind == WINDOW_DRAIN) && !config_window, "window N+2 DRAIN");
      while (cycle < drain_start + RESULT_PHASE + 2)
        step();
      if (crossings[index].pair_cycle != drain_start + RESULT_PHASE)
        fail($sformatf("last drain: crossing %0d's pair_valid in cycle %0d, expected phase %0d of DRAIN window %0d (cycle %0d)",
                       n, crossings[index].pair_cycle, RESULT_PHASE, n + 2, drain_start + RESULT_PHASE));
      else
        $display("[%0d] %s: last drain, crossing %0d's result in phase %0d of DRAIN window %0d", cycle, test_name, n,
                 RESULT_PHASE, n + 2);
      if (accepts) begin
        drain_first_readout = readout_log.size();
        drain_expected = '{};
        accept_burst(1, n);
        accept_burst(1, n + 1);
        drain_expected.push_back(n);
        drain_expected.push_back(n + 1);
      end
      config_bx = (n + 3 > int'(gap_start)) ? n + 3 : int'(gap_start);
      to_config_window();
      if (bx != config_bx)
        fail($sformatf("last drain: configuration period opens at bx %0d, expected %0d", bx, config_bx));
      else
        $display("[%0d] %s: last drain, configuration period opens at bx %0d with nothing owed", cycle, test_name,
                 bx);
    endtask

    // Accept N+2 well after its window, then one more, and check that every
    // readout names its accept and N+1 and N+2 read zeros
    task drain_readouts(int n);
      int guard;
      int index;
      logic [127:0] expected;
      $display("[%0d] %s: last drain, accept for DRAIN window %0d at bx %0d, then one for bx 20", cycle, test_name,
               n + 2, bx);
      accept_burst(1, n + 2);
      accept_burst(1, 20);
      drain_expected.push_back(n + 2);
      drain_expected.push_back(20);
      guard = 0;
      while (((accept_queue.size() > 0) || hist_ro_valid[cycle] || (readout_log.size() < drain_first_readout + 4)) &&
             (guard < 200)) begin
        step();
        guard++;
      end
      if (readout_log.size() != drain_first_readout + 4) begin
        fail($sformatf("last drain: %0d readouts for 4 accepts", readout_log.size() - drain_first_readout));
        return;
      end
      foreach (drain_expected[k]) begin
        readout_t r;
        r = readout_log[drain_first_readout + k];
        expected = '0;
        if ((drain_expected[k] == n) || (drain_expected[k] == 20)) begin
          index = crossings.size() - 1;
          while ((index > 0) && (crossings[index].bx != drain_expected[k]))
            index--;
          expected = crossings[index].expected;
        end
        if ((r.bx !== 8'(drain_expected[k])) || (r.data !== expected))
          fail($sformatf("last drain: readout %0d in cycle %0d has ro_bx %0d and %h, expected bx %0d and %h", k,
                         r.cycle, r.bx, r.data, drain_expected[k], expected));
      end
      $display("[%0d] %s: last drain, readouts of bx %0d, %0d, %0d and 20 in order, %0d and %0d zero", cycle,
               test_name, n, n + 1, n + 2, n + 1, n + 2);
    endtask

    // Crossings whose pairs use trig entries 0 to 23 and 255 and scale entries 10 to 14
    task run_check_crossings(int count, bit marker);
      logic [15:0][47:0] candidates;
      for (int n = 0; n < count; n++) begin
        candidates = physics_crossing(2);
        plant_vertex(candidates, 10, 11, (4 * n) % 24 + random_range(0, 3));
        plant_vertex(candidates, 12, 13, 255);
        plant_vertex(candidates, 14, 15, -1, 10 + (n % 5));
        if ((n == 0) && marker)
          send_crossing(candidates, 8'hff, 1'b1);
        else begin
          to_window_start();
          send_crossing(candidates);
        end
      end
    endtask

    task test_badcfg();
      tile_cfg_t cfg;
      logic [95:0] header;
      logic [31:0] values[$];
      ready_mode = READY_FOLLOW;
      setup(TILE_CFG_RESET, 12, 18);
      $display("[%0d] %s: good packets that end at the last address of tables 0 and 2", cycle, test_name);
      full_window(1'b1);
      fill_to_gap();
      to_config_window();
      values.delete();
      for (int a = 200; a < 256; a++)
        values.push_back(standard_trig((a + 7) % 256));
      send_packet(TABLE_TRIG, 200, values);
      cfg = TILE_CFG_RESET;
      cfg.r2_min = 28'd20000;
      load_tile_cfg(cfg);
      values.delete();
      values.push_back(32'd5);
      send_packet(TABLE_TILE, 6, values);
      to_orbit_end();
      run_check_crossings(6, 1'b1);
      expect_flags(4'b0000, "good packets");

      // The causes below share one reset, so each flag shows only its first cause.
      // A header that is dropped wrongly, or a word taken wrongly, still shows in
      // the results of the crossings that follow.
      $display("[%0d] %s: wrong signature, then a good packet", cycle, test_name);
      to_config_window();
      header = make_header(TABLE_TILE, 0, 0);
      header[95:80] = 16'hA5C2;
      send_word(header);
      send_word(data_word(32'hffffff, 1'b0));
      values.delete();
      values.push_back(32'd12000);
      send_packet(TABLE_TILE, 1, values);
      to_orbit_end();
      run_check_crossings(4, 1'b1);
      expect_flags(4'b0010, "wrong signature");

      $display("[%0d] %s: reserved bit 0 set", cycle, test_name);
      to_config_window();
      header = make_header(TABLE_TILE, 2, 0);
      header[0] = 1'b1;
      send_word(header);
      send_word(data_word(32'd0, 1'b0));
      to_orbit_end();
      run_check_crossings(3, 1'b1);
      expect_flags(4'b0010, "reserved bit 0");

      $display("[%0d] %s: reserved bit 59 set", cycle, test_name);
      to_config_window();
      header = make_header(TABLE_TILE, 3, 0);
      header[59] = 1'b1;
      send_word(header);
      send_word(data_word(32'd0, 1'b0));
      to_orbit_end();
      run_check_crossings(3, 1'b1);
      expect_flags(4'b0010, "reserved bit 59");

      $display("[%0d] %s: tables 4 and 15", cycle, test_name);
      to_config_window();
      send_word(make_header(4, 0, 3));
      for (int k = 0; k < 4; k++)
        send_word(data_word(32'h12345678, 1'b0));
      send_word(make_header(15, 10, 1));
      send_word(data_word(32'h00000003, 1'b0));
      send_word(data_word(32'h00000003, 1'b0));
      to_orbit_end();
      run_check_crossings(3, 1'b1);
      expect_flags(4'b0010, "tables 4 and 15");

      $display("[%0d] %s: start plus count past the end of tables 2, 3 and 0", cycle, test_name);
      to_config_window();
      send_word(make_header(TABLE_TILE, 6, 1));
      send_word(data_word(32'd0, 1'b0));
      send_word(data_word(32'd0, 1'b0));
      send_word(make_header(TABLE_TOP, 1, 1));
      send_word(data_word(32'd3, 1'b0));
      send_word(data_word(32'd3, 1'b0));
      send_word(make_header(TABLE_TRIG, 255, 1));
      send_word(data_word(32'h40000000, 1'b0));
      send_word(data_word(32'h40000000, 1'b0));
      to_orbit_end();
      run_check_crossings(6, 1'b1);
      expect_flags(4'b0010, "range");

      $display("[%0d] %s: packet abandoned by the marker, earlier words kept", cycle, test_name);
      to_config_window();
      send_word(make_header(TABLE_TILE, 0, 6));
      send_word(data_word(32'd300, 1'b0));
      send_word(data_word(32'd30000, 1'b0));
      step();
      send_word(data_word(32'd1800000, 1'b0));
      idle(5);
      run_check_crossings(4, 1'b1);
      expect_flags(4'b0010, "abandoned by marker");

      $display("[%0d] %s: packet abandoned when the orbit ends by count", cycle, test_name);
      to_config_window();
      load_top(4, 8);
      idle(4);
      run_check_crossings(4, 1'b1);
      to_config_window();
      send_word(make_header(TABLE_SCALE, 10, 9));
      for (int k = 0; k < 5; k++)
        send_word(data_word(standard_scale(200 + k), 1'b0));
      to_orbit_end();
      run_check_crossings(4, 1'b0);
      expect_flags(4'b0110, "abandoned by count");

      $display("[%0d] %s: packet in phases 8 and 9 of an ACTIVE window", cycle, test_name);
      to_config_window();
      run_check_crossings(1, 1'b1);
      send_word(make_header(TABLE_TILE, 2, 0));
      send_word(data_word(32'd0, 1'b0));
      run_check_crossings(3, 1'b0);
      expect_flags(4'b0111, "word after phase 7");

      $display("[%0d] %s: packets in a held window before the gap and in the first gap window", cycle,
               test_name);
      to_config_window();
      load_top(4, 20);
      idle(4);
      run_check_crossings(2, 1'b1);
      empty_window();
      idle(3);
      send_word(make_header(TABLE_TILE, 1, 0));
      send_word(data_word(32'd3000000, 1'b0));
      run_check_crossings(1, 1'b0);
      to_window_start();
      step();
      if ((bx != 4) || (kind != WINDOW_HELD) || config_window)
        bench_error("bx 4 is not a held gap window");
      idle(3);
      send_word(make_header(TABLE_TILE, 2, 0));
      send_word(data_word(32'd0, 1'b0));
      to_config_window();
      to_orbit_end();
      run_check_crossings(3, 1'b1);
      expect_flags(4'b0111, "words in held windows");
      require(headers_rejected >= 12, "rejected headers");
      require(packets_abandoned == 2, "abandoned packets");
      report_and_finish();
    endtask

    task test_orbit();
      int marker_cycle;
      ready_mode = READY_FOLLOW;
      setup(TILE_CFG_RESET, 12, 30);
      $display("[%0d] %s: marker in phase 13 of a configuration window", cycle, test_name);
      full_window(1'b1);
      fill_to_gap();
      to_config_window();
      to_window_start();
      step();
      idle(12);
      full_window(1'b1);
      if ((bx != 0) || (seq_state != SEQ_RUN))
        bench_error("marker in phase 13 was not taken");
      for (int w = 1; w < 12; w++)
        full_window();
      accept_burst(4, 0);
      idle(120);
      expect_flags(4'b0000, "marker in phase 13");

      // Markers that are taken come first, while ORBIT is still clear
      $display("[%0d] %s: marker in phase 2 of a configuration window that holds an older result", cycle,
               test_name);
      to_config_window();
      load_top(30, 40);
      to_orbit_end();
      run_check_crossings(30, 1'b1);
      to_config_window();
      load_top(12, 40);
      to_orbit_end();
      run_check_crossings(12, 1'b1);
      ready_mode = READY_LOW;
      accept_burst(1, 5);
      idle(40);
      accept_burst(1, 6);
      while (!((upcoming_bx() == 20) && (upcoming_phase() == 1)))
        step();
      // Hand over the held readout so that the queued accept is eligible in the marker's cycle
      release_readout_before(2);
      require(ring_model[20] != '0, "entry 20 holds crossing 20 of the previous orbit");
      marker_cycle = cycle + 1;
      send_crossing(physics_crossing(3), 8'hff, 1'b1);
      ready_mode = READY_FOLLOW;
      accept_burst(2, 19);
      require(hist_read[marker_cycle] || hist_read[marker_cycle + 1], "accept served next to the phase 2 marker");
      run_check_crossings(6, 1'b0);
      expect_flags(4'b0000, "marker in phase 2");

      $display("[%0d] %s: marker in phase 4 of a configuration window, accept eligible in its cycle", cycle,
               test_name);
      to_config_window();
      ready_mode = READY_LOW;
      accept_burst(1, 3);
      idle(4 * 28);
      accept_burst(1, 4);
      idle(4 * 28);
      release_readout_before(4);
      require(config_window && hist_ro_valid[cycle - 1] && (accept_queue.size() == 1),
              "held readout and a queued accept before the phase 4 marker");
      marker_cycle = cycle + 1;
      send_crossing(physics_crossing(3), 8'hff, 1'b1);
      ready_mode = READY_FOLLOW;
      require(hist_read[marker_cycle] || hist_read[marker_cycle + 1], "accept served next to the phase 4 marker");
      run_check_crossings(3, 1'b0);
      expect_flags(4'b0000, "marker in phase 4");

      // From here ORBIT stays set, and a marker that is wrongly taken shows in bx
      // and in the results
      $display("[%0d] %s: orbit ends by count, the sequencer starts the next one", cycle, test_name);
      to_config_window();
      load_top(12, 30);
      to_orbit_end();
      full_window();
      if (bx != 0)
        bench_error("orbit did not restart by count");
      for (int w = 1; w < 8; w++)
        full_window();
      accept_burst(4, 1);
      expect_flags(4'b0100, "orbit by count");

      $display("[%0d] %s: early marker in phase 0 of an ACTIVE window", cycle, test_name);
      to_config_window();
      run_check_crossings(6, 1'b1);
      to_window_start();
      send_crossing(physics_crossing(3), 8'hff, 1'b1);
      if (bx != 6)
        bench_error("early marker moved bx");
      run_check_crossings(3, 1'b0);
      expect_flags(4'b0100, "early marker in ACTIVE");

      $display("[%0d] %s: marker in phase 10 of a held gap window", cycle, test_name);
      to_config_window();
      load_top(6, 30);
      idle(4);
      run_check_crossings(6, 1'b1);
      to_window_start();
      idle(10);
      next_orbit = 1'b1;
      step();
      if ((bx != 6) || (kind != WINDOW_HELD) || config_window)
        bench_error("marker not in the held gap window");
      to_config_window();
      expect_flags(4'b0100, "marker in held window");

      $display("[%0d] %s: marker in phase 16 of an ACTIVE window", cycle, test_name);
      load_top(12, 30);
      idle(4);
      run_check_crossings(3, 1'b1);
      idle(8);
      next_orbit = 1'b1;
      step();
      run_check_crossings(3, 1'b0);
      expect_flags(4'b0100, "marker in ACTIVE phase 16");
      require((orbits_by_count >= 1) && (markers_ignored == 3), "orbit flag causes");
      report_and_finish();
    endtask

    // Words of the packet that the muon sorter could send by chance: a header
    // with the right signature, a legal table and count, then its data words
    function bit lookalike_word(int packet, int k, output logic [95:0] word);
      word = '0;
      case (packet)
        0: begin
          // r2_max to 0
          if (k == 0)
            word = make_header(TABLE_TILE, 2, 0);
          return k < 2;
        end
        1: begin
          // gap_start 5 and orbit_length 7
          if (k == 0)
            word = make_header(TABLE_TOP, 0, 1);
          else
            word[31:0] = (k == 1) ? 32'd5 : 32'd7;
          return k < 3;
        end
        2: begin
          // trig entries 0 to 5 to zero
          if (k == 0)
            word = make_header(TABLE_TRIG, 0, 5);
          return k < 7;
        end
        3: begin
          // scale entries 60 to 63 to pt 1
          if (k == 0)
            word = make_header(TABLE_SCALE, 60, 3);
          else
            word[31:0] = 32'd1;
          return k < 5;
        end
        default: begin
          // charge_rule to 0
          if (k == 0)
            word = make_header(TABLE_TILE, 6, 0);
          return k < 2;
        end
      endcase
    endfunction

    // Drive the next cycle as the muon sorter does, word k of a crossing in
    // phase k of its own windows, which a reset does not move. Every fourth
    // window carries a packet that looks like configuration instead. Returns
    // 1 when the next cycle is phase 0 of a sorter window.
    function bit upstream_drive(int origin, output bit header);
      int ahead;
      int ph;
      int w;
      logic [95:0] word;
      ahead = cycle + 1 - origin;
      ph = ahead % 28;
      w = ahead / 28;
      header = 1'b0;
      if (ph >= 8)
        return 1'b0;
      if (w % 4 == 1) begin
        next_valid = lookalike_word((w / 4) % 5, ph, word);
        next_data = word;
        header = (ph == 0);
      end else begin
        next_valid = 1'b1;
        next_data = {upstream_pool[w % 4][2 * ph + 1], upstream_pool[w % 4][2 * ph]};
      end
      return ph == 0;
    endfunction

    function logic [127:0] result_with_scale(logic [15:0][47:0] candidates, logic [31:0] entries[4]);
      logic [31:0] saved[4];
      logic [127:0] result;
      for (int k = 0; k < 4; k++) begin
        saved[k] = scale_table[100 + k];
        scale_table[100 + k] = entries[k];
      end
      result = result_of(candidates, 8'hff, tile_cfg);
      for (int k = 0; k < 4; k++)
        scale_table[100 + k] = saved[k];
      return result;
    endfunction

    task test_reset();
      tile_cfg_t cfg;
      logic [15:0][47:0] traffic;
      logic [15:0][47:0] candidates;
      logic [95:0] bad;
      logic [95:0] word;
      logic [31:0] values[$];
      logic [31:0] old_scale[4];
      int lost_bx;
      int readouts_before;
      int origin;
      int lookalikes;
      int marker_cycle;
      int visible;
      bit header;
      bit sorter_phase0;
      cfg = TILE_CFG_RESET;
      cfg.det_floor = 24'd16;
      cfg.r2_min = 28'd5000;
      cfg.r2_max = 28'd3000000;
      cfg.point_limit = 12'd600;
      cfg.qual_min_lo = 32'h33333333;
      cfg.qual_min_hi = 32'h55555555;
      cfg.charge_rule = 2'b10;

      apply_reset(4);
      $display("[%0d] %s: marker in R+257 ignored, word in R+258 dropped in WAIT", cycle, test_name);
      while (cycle + 1 < cand_open_from - 1)
        step();
      next_orbit = 1'b1;
      step();
      bad = make_header(TABLE_TILE, 0, 0);
      bad[95:80] = 16'h1234;
      send_word(bad);
      if (seq_state != SEQ_WAIT)
        bench_error("marker in R+257 was taken");
      idle(FLAG_DEADLINE + 1);
      if (sts_flags !== 4'b0001)
        fail($sformatf("word in WAIT: sts_flags %b, expected 0001", sts_flags));
      begin_config_orbit();
      load_tile_cfg(cfg);
      load_feeder_tables(5, 1'b1);
      while (upcoming_phase() > 12)
        step();
      $display("[%0d] %s: configuration orbit ends by count after orbit_length 46 is written at bx %0d, a packet open",
               cycle, test_name, bx);
      load_top(40, 46);
      send_config_word(make_header(TABLE_SCALE, 10, 9));
      for (int k = 0; k < 5; k++)
        send_config_word(data_word(standard_scale(200 + k), 1'b0));
      to_orbit_end();
      ready_mode = READY_FOLLOW;
      $display("[%0d] %s: orbit 0 with cut values other than the reset values", cycle, test_name);
      full_window(1'b0, 5);
      if ((seq_state != SEQ_RUN) || (bx != 0))
        bench_error("configuration orbit did not end by count");
      fill_to_gap(5);
      if (sts_flags !== 4'b0111)
        fail($sformatf("configuration orbit by count: sts_flags %b, expected 0111", sts_flags));
      to_orbit_end();
      $display("[%0d] %s: orbit 1, accepts queued behind a held readout", cycle, test_name);
      full_window(1'b1, 5);
      for (int w = 1; w < 14; w++) begin
        full_window(1'b0, 5);
        if (w == 4)
          ready_mode = READY_LOW;
        if ((w >= 5) && (w <= 9)) begin
          next_l1a = 1'b1;
          next_l1a_bx = 8'(w - 1);
        end
      end
      lost_bx = 14;
      require(crossings[lost_bx].expected != '0, "crossing 14 of orbit 0 has pairs");
      to_window_start();
      require((accept_queue.size() >= 3) && hist_ro_valid[cycle], "accepts queued and a readout pending");

      // The sorter goes on sending crossings through the reset and the whole
      // configuration orbit. Nothing before the gap may write a table or a
      // register, and every valid word there sets CAND.
      $display("[%0d] %s: reset from word 4 of crossing 14, crossings keep arriving", cycle, test_name);
      origin = cycle + 1;
      for (int k = 0; k < 4; k++)
        upstream_pool[k] = physics_crossing(3);
      traffic = upstream_pool[0];
      for (int k = 0; k < 8; k++) begin
        next_valid = 1'b1;
        next_data = {traffic[2 * k + 1], traffic[2 * k]};
        next_rst_n = !((k >= 4) && (k < 7));
        next_l1a = (k >= 4);
        step();
      end
      ready_mode = READY_FOLLOW;
      lookalikes = 0;
      while (cycle + 1 < cand_open_from - 1) begin
        void'(upstream_drive(origin, header));
        next_l1a = random_percent(5);
        step();
        lookalikes += int'(header);
      end
      $display("[%0d] %s: word, marker and accept in R+257 ignored; marker and accept in R+258 taken", cycle,
               test_name);
      readouts_before = readouts;
      next_valid = 1'b1;
      next_data = make_header(TABLE_TOP, 0, 1);
      next_orbit = 1'b1;
      accept_burst(1, lost_bx - 1);
      next_orbit = 1'b1;
      accept_burst(1, lost_bx);
      if (seq_state != SEQ_CONFIG)
        bench_error("marker in R+258 not taken");
      $display("[%0d] %s: %0d look-alike headers while in reset and WAIT; configuration orbit started", cycle,
               test_name, lookalikes);

      lookalikes = 0;
      marker_cycle = -1;
      while (!((upcoming_bx() == int'(gap_start) - 1) && (upcoming_phase() == 0))) begin
        // Let the sorter fall quiet from bx 300 to 100 windows before the gap, to save time
        if ((bx >= 300) && (bx < int'(gap_start) - 100)) begin
          $display("[%0d] %s: %0d look-alike headers dropped, sorter quiet from bx %0d to %0d", cycle, test_name,
                   lookalikes, bx, int'(gap_start) - 101);
          sleep_until(cycle + (int'(gap_start) - 100 - bx) * 28 - phase);
          continue;
        end
        sorter_phase0 = upstream_drive(origin, header);
        // Send the sorter's own orbit marker once, in a HELD window
        if (sorter_phase0 && (marker_cycle < 0) && (bx >= 100)) begin
          next_orbit = 1'b1;
          marker_cycle = cycle + 1;
        end
        step();
        if (header) begin
          lookalikes++;
          if (last_word_role != WORD_DROPPED)
            bench_error($sformatf("look-alike header at bx %0d of the configuration orbit not dropped", bx));
        end
        if ((marker_cycle >= 0) && (cycle == marker_cycle + FLAG_DEADLINE + 1)) begin
          if ((seq_state != SEQ_CONFIG) || (sts_flags !== 4'b0101))
            fail($sformatf("sorter marker in cycle %0d of the configuration orbit: sts_flags %b, expected 0101",
                           marker_cycle, sts_flags));
          else
            $display("[%0d] %s: sorter marker at bx %0d ignored, ORBIT set", cycle, test_name, bx);
        end
        if (cycle == cand_open_from + 120) begin
          require(readouts == readouts_before + 1, "exactly one readout for accepts in R+257 and R+258");
          if (sts_flags[FLAG_CAND] !== 1'b1)
            fail("candidate words in the configuration orbit did not set CAND");
          else
            $display("[%0d] %s: candidate words in the configuration orbit set CAND", cycle, test_name);
        end
      end
      require(marker_cycle >= 0, "sorter marker sent");
      $display("[%0d] %s: %0d look-alike headers dropped in the configuration orbit", cycle, test_name,
               lookalikes);

      // Look-alike packets in the last window before the gap
      idle(5);
      for (int p = 0; p < 2; p++)
        for (int k = 0; k < 3; k++)
          if (lookalike_word(p, k, word)) begin
            send_word(word);
            if (last_word_role != WORD_DROPPED)
              bench_error($sformatf("look-alike word in phase %0d of bx %0d not dropped", phase, bx));
          end
      to_config_window();
      if (bx != 3444)
        bench_error($sformatf("configuration period of the configuration orbit opens at bx %0d", bx));
      $display("[%0d] %s: configuration period opens at bx %0d, scale entries 100 to 103 written", cycle,
               test_name, bx);
      values.delete();
      for (int k = 0; k < 4; k++) begin
        old_scale[k] = scale_table[100 + k];
        values.push_back(standard_scale(150 + k));
      end
      send_packet(TABLE_SCALE, 100, values);
      to_orbit_phase(2);
      $display("[%0d] %s: last window bx %0d, gap_start 40 and orbit_length 46 written", cycle, test_name, bx);
      load_top(40, 46);
      to_orbit_end();

      $display("[%0d] %s: processing with reset cut values, the kept feeder tables and the new scale entries",
               cycle, test_name);
      auto_accept_percent = 40;
      auto_accept_depth = 4;
      visible = 0;
      for (int w = 0; w < 40; w++) begin
        candidates = physics_crossing(2);
        plant_vertex(candidates, 12, 13, -1, 100 + (w % 4));
        plant_vertex(candidates, 14, 15, -1, 100 + ((w + 2) % 4));
        if (result_of(candidates, 8'hff, tile_cfg) != result_with_scale(candidates, old_scale))
          visible++;
        if (w == 24)
          ready_mode = READY_EARLY;
        if (w == 0)
          send_crossing(candidates, 8'hff, 1'b1);
        else begin
          to_window_start();
          send_crossing(candidates);
        end
      end
      require(visible >= 5, "crossings whose results the new scale entries change");
      // A crossing at bx 40 falls in the gap that was written
      to_window_start();
      traffic = physics_crossing(3);
      for (int k = 0; k < 8; k++)
        send_word({traffic[2 * k + 1], traffic[2 * k]});
      require((bx == 40) && (kind != WINDOW_ACTIVE), "crossing at bx 40 dropped");
      to_orbit_end();
      full_window(1'b1);
      full_window();
      full_window();
      full_window();
      accept_burst(1, 0);
      ready_mode = READY_FOLLOW;
      auto_accept_percent = 0;
      idle(100);
      expect_flags(4'b0101, "after reset in mid-traffic");
      require((ready_with_first_valid > 5) && (early_ready_ignored > 5), "ready in the first cycle and one early");
      reset_in_held_window();
      report_and_finish();
    endtask

    // Reset in a held window with a crossing owed
    // The pipeline enable stays low from before the reset until the first
    // crossing after it, so only the reset opens the pipeline's clock gates.
    task reset_in_held_window();
      int held_index;
      int held_bx;
      int first;

      // Leave a crossing owed in a held window
      $display("[%0d] %s: crossing owed in a held window, reset from its phase 4", cycle, test_name);
      to_window_start();
      full_window(1'b0, 5);
      held_index = crossings.size() - 1;
      to_window_start();
      step();
      require((kind == WINDOW_HELD) && owed_valid && (owed_index == held_index), "crossing owed in a held window");
      require(crossings[held_index].expected != '0, "held crossing has pairs");
      held_bx = bx;

      // Reset from phase 4, which loses the held crossing
      idle(3);
      apply_reset(4);
      require(crossings[held_index].lost && (crossings[held_index].pair_cycle < 0), "held crossing lost to the reset");

      // Bring the block up again on the reset cut values
      begin_config_orbit();
      setup_top(40, 46);

      // Send crossings and read the first one back
      $display("[%0d] %s: first crossings after the reset in the held window of bx %0d", cycle, test_name, held_bx);
      first = crossings.size();
      full_window(1'b1, 5);
      full_window(1'b0, 5);
      full_window(1'b0, 5);
      require(crossings[first].expected != '0, "first crossing after the reset has pairs");
      accept_burst(1, 0);
      drain();
      expect_flags(4'b0000, "after reset in a held window");
      $display("[%0d] %s: %0d crossings after the reset in the held window, first one out in cycle %0d", cycle,
               test_name, crossings.size() - first, crossings[first].pair_cycle);
    endtask

    task test_l1a();
      int transfers_before;
      int boundary_arrival;
      setup(TILE_CFG_RESET, 220, 236);
      ready_mode = READY_RANDOM;
      $display("[%0d] %s: accepts with ro_ready toggling", cycle, test_name);
      full_window(1'b1);
      for (int w = 1; w < 30; w++) begin
        full_window();
        accept_burst(1, w - random_range(0, (w < 2) ? w : 2));
        if (w % 3 == 0)
          accept_burst(1, w - 3);
      end
      $display("[%0d] %s: crossings to the end of the orbit", cycle, test_name);
      forever begin
        to_window_start();
        if (upcoming_bx() >= 226)
          break;
        if ((upcoming_bx() < int'(gap_start)) && (upcoming_bx() % 3 != 2))
          full_window();
        else
          empty_window();
      end
      $display("[%0d] %s: accepts held across the orbit wrap", cycle, test_name);
      ready_mode = READY_LOW;
      transfers_before = transfers;
      empty_window();
      accept_burst(1, 218);
      for (int w = 0; w < 6; w++) begin
        empty_window();
        accept_burst(1, 214 + w);
      end
      to_orbit_end();
      full_window(1'b1);
      while (upcoming_bx() < 60) begin
        if (upcoming_bx() % 2 == 0)
          full_window();
        else
          empty_window();
        to_window_start();
      end
      require(transfers == transfers_before, "no transfer while ro_ready is low");
      ready_mode = READY_RANDOM;
      idle(60);
      require(transfers == transfers_before + 7, "seven transfers across the orbit wrap");
      expect_flags(4'b0000, "across the wrap");

      $display("[%0d] %s: accepts aged past 100 and 127 windows", cycle, test_name);
      ready_mode = READY_LOW;
      transfers_before = transfers;
      empty_window();
      accept_burst(1, 60);
      for (int w = 0; w < 4; w++) begin
        empty_window();
        accept_burst(1, 62 + w);
      end
      while (upcoming_bx() < 90)
        empty_window();
      accept_burst(2, 86);
      while (upcoming_bx() < 150) begin
        if (upcoming_bx() % 4 == 0)
          full_window();
        else
          empty_window();
        to_window_start();
      end
      accept_burst(1, 148);
      while (upcoming_bx() < 200)
        empty_window();
      ready_mode = READY_RANDOM;
      idle(80);
      require(age_drops == 6, "six accepts dropped by age");
      require(transfers == transfers_before + 2, "held readout and the young accept transferred");

      $display("[%0d] %s: head accept served at age exactly 100, then one at age 99", cycle, test_name);
      ready_mode = READY_LOW;
      empty_window();
      accept_burst(1, 200);
      for (int w = 0; w < 4; w++)
        empty_window();
      to_window_start();
      idle(5);
      boundary_arrival = cycle + 1;
      accept_burst(1, 202);
      idle(27);
      accept_burst(1, 203);
      // Hand over the held readout so that the head is next eligible at age 100
      while (hist_starts[cycle] - hist_starts[boundary_arrival] < 100) begin
        if (upcoming_phase() == 0 && upcoming_bx() == 0)
          send_crossing(physics_crossing(3), 8'hff, 1'b1);
        else
          step();
      end
      ready_mode = READY_HIGH;
      step();
      ready_mode = READY_LOW;
      idle(6);
      require(age_drops == 7, "accept at age 100 dropped");
      require(hist_ro_valid[cycle], "accept at age 99 served");
      ready_mode = READY_RANDOM;
      idle(20);

      $display("[%0d] %s: head accept eligible in a zero write and in a result write", cycle, test_name);
      ready_mode = READY_LOW;
      empty_window();
      accept_burst(3, 1);
      for (int w = 0; w < 4; w++)
        empty_window();
      release_readout_before(4);
      require(kind == WINDOW_HELD, "release in a held window");
      idle(6);
      require(hist_ring_write[cycle - 5] && hist_read[cycle - 4] && !hist_read[cycle - 5],
              "read moved past the zero write");
      full_window();
      full_window();
      release_readout_before(RESULT_PHASE);
      idle(6);
      require(hist_ring_write[cycle - 5] && hist_read[cycle - 4] && !hist_read[cycle - 5],
              "read moved past the result write");
      ready_mode = READY_RANDOM;
      idle(20);

      ring_reuse();

      $display("[%0d] %s: queue full", cycle, test_name);
      ready_mode = READY_LOW;
      for (int w = 0; w < 10; w++)
        full_window();
      accept_burst(1, bx - 4);
      for (int w = 0; w < 5; w++)
        full_window();
      accept_burst(11, bx - 14);
      for (int w = 0; w < 6; w++)
        full_window();
      ready_mode = READY_RANDOM;
      for (int w = 0; w < 4; w++)
        full_window();
      require(full_drops == 3, "three accepts dropped at a full queue");
      report_and_finish();
    endtask

    // Orbit of 492 windows (236 modulo 256, as 3564). Crossing 266 (entry 10)
    // is accepted twice 128 windows later behind a held readout. The first
    // accept is served at age 99 and must return crossing 266. The second waits
    // past crossing 10 of the next orbit, which rewrites entry 10, and must be
    // dropped for its age.
    task ring_reuse();
      int own;
      int next_own;
      int first_arrival;
      int first_readout;
      int drops_before;
      bit released;
      bit next_orbit_started;
      $display("[%0d] %s: ring reuse, gap_start 480 and orbit_length 492 from the next window", cycle, test_name);
      to_orbit_phase(2);
      load_top(480, 492);
      to_window_start();
      send_crossing(physics_crossing(3), 8'hff, 1'b1);
      to_window_of(266);
      send_crossing(physics_crossing(5));
      own = crossings.size() - 1;
      require(crossings[own].expected != '0, "crossing 266 has pairs");
      to_window_of(390);
      ready_mode = READY_LOW;
      step();
      accept_burst(1, 389);
      while (!((upcoming_phase() == 1) && (upcoming_bx() == 394)))
        step();
      require(hist_ro_valid[cycle], "readout of bx 389 held");
      $display("[%0d] %s: ring reuse, two accepts for crossing 266 at bx 394", cycle, test_name);
      first_arrival = cycle + 1;
      first_readout = readout_log.size();
      drops_before = age_drops;
      accept_burst(2, 266);

      // Serve the first accept at age 99, in window 1 of the next orbit
      released = 1'b0;
      next_orbit_started = 1'b0;
      next_own = -1;
      while (!next_orbit_started || (upcoming_bx() < 14)) begin
        if ((upcoming_phase() == 0) && (upcoming_bx() == 0)) begin
          send_crossing(physics_crossing(3), 8'hff, 1'b1);
          next_orbit_started = 1'b1;
        end else if (next_orbit_started && (upcoming_phase() == 0) && (upcoming_bx() == 10)) begin
          send_crossing(physics_crossing(5));
          next_own = crossings.size() - 1;
        end else if (!released && (hist_starts[cycle] - hist_starts[first_arrival] >= 99)) begin
          ready_mode = READY_HIGH;
          step();
          ready_mode = READY_LOW;
          released = 1'b1;
        end else
          step();
      end
      require(next_own >= 0, "crossing 10 of the next orbit sent");
      require(crossings[next_own].expected != crossings[own].expected, "crossing 10 differs from crossing 266");

      // Hand over the first readout long after entry 10 was rewritten
      $display("[%0d] %s: ring reuse, second accept released at bx %0d of the next orbit", cycle, test_name, bx);
      ready_mode = READY_RANDOM;
      idle(20);
      if (age_drops != drops_before + 1)
        fail($sformatf("ring reuse: %0d accepts dropped for age, expected 1", age_drops - drops_before));
      if (readout_log.size() != first_readout + 1)
        fail($sformatf("ring reuse: %0d readouts for two accepts of crossing 266, expected 1",
                       readout_log.size() - first_readout));
      if (readout_log.size() > first_readout)
        require(hist_starts[readout_log[first_readout].cycle - 4] - hist_starts[first_arrival] == 99,
                "first accept read at age 99");
      for (int k = first_readout; k < readout_log.size(); k++) begin
        if (readout_log[k].data === crossings[next_own].expected)
          fail($sformatf("ring reuse: readout in cycle %0d returned crossing 10 of the next orbit",
                         readout_log[k].cycle));
        else if ((readout_log[k].bx !== 8'd10) || (readout_log[k].data !== crossings[own].expected))
          fail($sformatf("ring reuse: readout in cycle %0d has ro_bx %0d and %h, expected bx 10 and %h",
                         readout_log[k].cycle, readout_log[k].bx, readout_log[k].data, crossings[own].expected));
      end
      $display("[%0d] %s: ring reuse, crossing 266 read at age 99, the later accept dropped", cycle, test_name);
    endtask

    function bit equal_key_tiles(logic [127:0] result, int t0, int t1, int t2, int t3);
      return result[31] && result[63] && result[95] && result[127] && (result[6:4] == 3'(t0)) &&
             (result[38:36] == 3'(t1)) && (result[70:68] == 3'(t2)) && (result[102:100] == 3'(t3)) &&
             (result[30:15] == result[62:47]) && (result[30:15] == result[94:79]) &&
             (result[30:15] == result[126:111]);
    endfunction

    task add_case(ref logic [15:0][47:0] cases[$], ref logic [7:0] masks[$], ref string names[$],
                            input logic [15:0][47:0] candidates, input logic [7:0] mask, input string name);
      cases.push_back(candidates);
      masks.push_back(mask);
      names.push_back(name);
    endtask

    task test_directed();
      logic [31:0] values[$];
      logic [47:0] first_line;
      logic [47:0] second_line;
      tile_cfg_t cfg_one;
      tile_cfg_t cfg_two;
      tile_cfg_t cfg_three;
      logic [15:0][47:0] cases[$];
      logic [7:0] masks[$];
      string names[$];
      logic [15:0][47:0] candidates;
      logic [7:0] mask;
      logic [11:0] limit;

      cfg_one = TILE_CFG_RESET;
      cfg_one.det_floor = 24'd0;
      cfg_one.r2_max = 28'd6000000;
      cfg_one.charge_rule = 2'b00;
      cfg_two = cfg_one;
      cfg_two.det_floor = 24'd3;
      cfg_three = cfg_one;
      cfg_three.det_floor = 24'd1;
      setup_tables(cfg_one);
      ready_mode = READY_FOLLOW;

      // Give trig and scale entries 200 and 201 the values that produce the lines
      // (-20, 198, -848, -84) and (-106, -1190, 1209, -108)
      values.delete();
      values.push_back({16'h8000, 16'hF34F});
      values.push_back({16'd9517, 16'hFCAF});
      send_packet(TABLE_TRIG, 200, values);
      values.delete();
      values.push_back(32'd6783);
      values.push_back(32'd33301);
      send_packet(TABLE_SCALE, 200, values);
      setup_top(24, 30);

      // Group one, floor 0
      for (int sign = -1; sign <= 1; sign += 2)
        for (int n = 0; n < 2; n++) begin
          require(search_feeder_tie(sign, cfg_one, candidates, mask), $sformatf("feeder tie of sign %0d", sign));
          add_case(cases, masks, names, candidates, mask, $sformatf("feeder product tie of sign %0d", sign));
          require(search_vertex_tie(sign, cfg_one, candidates, mask), $sformatf("vertex tie of sign %0d", sign));
          add_case(cases, masks, names, candidates, mask, $sformatf("vertex product tie of sign %0d", sign));
        end
      for (int n = 0; n < 3; n++) begin
        require(search_vertex_overflow(n == 1, cfg_one, candidates, mask), "vertex overflow");
        add_case(cases, masks, names, candidates, mask, "vertex outside VW bits, wrapped value would pass");
      end
      for (int which = 0; which < 4; which++) begin
        require(search_saturation(which, cfg_one, candidates, mask), $sformatf("saturation case %0d", which));
        add_case(cases, masks, names, candidates, mask, $sformatf("saturating line component, case %0d", which));
      end
      first_line = make_candidate(200, 200, 1580, 5, 0, 1, 9);
      second_line = make_candidate(201, 201, 32765, 5, 1, 1, 9);
      require((line_of(first_line, 0) & 64'hffff_ffff_ffff) == {12'(-84), 12'(-848), 12'(198), 12'(-20)},
              "first line of the far pair");
      require((line_of(second_line, 1) & 64'hffff_ffff_ffff) == {12'(-108), 12'(1209), 12'(-1190), 12'(-106)},
              "second line of the far pair");
      pair_crossing(first_line, second_line, 0, 1, candidates, mask);
      add_case(cases, masks, names, candidates, mask, "lines meeting near (-7427, -536), outside the radius window");
      pair_crossing(make_candidate(30, 100, 400, 5, 0, 1, 9), make_candidate(30, 100, -600, 5, 1, 1, 9), 0, 1,
                    candidates, mask);
      add_case(cases, masks, names, candidates, mask, "parallel lines, det 0 with floor 0");
      pair_crossing(make_candidate(70, 100, 400, 5, 0, 1, 9), make_candidate(70, 100, 400, 5, 1, 1, 9), 2, 3,
                    candidates, mask);
      add_case(cases, masks, names, candidates, mask, "coincident lines, det 0 and num 0");
      pair_crossing(make_candidate(0, 242, -1440, 5, 0, 1, 9), make_candidate(64, 242, 1600, 5, 1, 1, 9), 0, 1,
                    candidates, mask);
      require(result_of(candidates, mask, cfg_one) != '0, "det 1 passes at floor 0");
      add_case(cases, masks, names, candidates, mask, "det 1 with floor 0");
      pair_crossing(make_candidate(0, 243, 0, 5, 0, 1, 9), make_candidate(64, 242, 30704, 5, 1, 1, 9), 4, 9,
                    candidates, mask);
      require(result_of(candidates, mask, cfg_one) != '0, "num just below 128 det passes");
      add_case(cases, masks, names, candidates, mask, "num 1919 with det 15");
      pair_crossing(make_candidate(0, 243, 0, 5, 0, 1, 9), make_candidate(64, 242, 30720, 5, 1, 1, 9), 4, 9,
                    candidates, mask);
      add_case(cases, masks, names, candidates, mask, "num 1920 with det 15, out of range");
      require(search_equal_keys(cfg_one, -1, candidates, mask), "equal keys");
      require(equal_key_tiles(result_of(candidates, mask, cfg_one), 0, 1, 2, 3), "equal keys give tiles 0 to 3");
      add_case(cases, masks, names, candidates, mask, "equal keys in every tile and in slots 0 and 1");
      require(search_equal_keys(cfg_one, 4, candidates, mask), "raised keys");
      require(equal_key_tiles(result_of(candidates, mask, cfg_one), 0, 1, 6, 7), "raised keys give tiles 0, 1, 6, 7");
      add_case(cases, masks, names, candidates, mask, "equal raised keys in tiles 6 and 7 and slot 1 of tiles 0 and 1");
      require(search_equal_keys(cfg_one, 2, candidates, mask), "raised keys through line 2");
      require(equal_key_tiles(result_of(candidates, mask, cfg_one), 0, 1, 2, 5), "raised keys give tiles 0, 1, 2, 5");
      add_case(cases, masks, names, candidates, mask, "equal raised keys, odd quality sum, in tiles 0, 1, 2 and 5");

      $display("[%0d] %s: group 1, %0d cases, det_floor 0", cycle, test_name, cases.size());
      foreach (cases[k]) begin
        $display("[%0d] %s: case %0d, %s:%s", cycle, test_name, k, names[k],
                 record_text(result_of(cases[k], masks[k], cfg_one)));
        if (k == 0)
          send_crossing(cases[k], masks[k], 1'b1);
        else begin
          to_window_start();
          send_crossing(cases[k], masks[k]);
        end
      end
      to_config_window();
      load_tile_cfg(cfg_two);
      to_orbit_end();

      $display("[%0d] %s: group 2, det_floor 3", cycle, test_name);
      pair_crossing(make_candidate(0, 242, -1440, 5, 0, 1, 9), make_candidate(64, 242, 1600, 5, 1, 1, 9), 0, 1,
                    candidates, mask);
      send_crossing(candidates, mask, 1'b1);
      pair_crossing(make_candidate(0, 242, -4800, 5, 0, 1, 9), make_candidate(64, 250, 1600, 5, 1, 1, 9), 6, 13,
                    candidates, mask);
      require(result_of(candidates, mask, cfg_two) != '0, "det 3 passes at floor 3");
      to_window_start();
      send_crossing(candidates, mask);
      for (int n = 0; n < 6; n++) begin
        to_window_start();
        send_crossing(physics_crossing(4));
      end

      require(search_limit_tie(cfg_three, candidates, mask, limit), "pointing limit tie");
      cfg_three.point_limit = limit;
      to_config_window();
      load_tile_cfg(cfg_three);
      // Lengthen the last orbit for the dropped accept and start it early
      load_top(24, 64);
      idle(4);
      $display("[%0d] %s: group 3, point_limit %0d puts a tie exactly at the cut:%s", cycle, test_name, limit,
               record_text(result_of(candidates, mask, cfg_three)));
      send_crossing(candidates, mask, 1'b1);
      for (int n = 0; n < 4; n++) begin
        to_window_start();
        send_crossing(physics_crossing(4));
      end
      dropped_accept(cfg_one);
      report_and_finish();
    endtask

    // Fill the accept queue behind a held readout, drop one accept, then send
    // more. Every readout must name its own accept on ro_bx.
    task dropped_accept(tile_cfg_t cfg);
      int first_readout;
      int drops_before;
      int push_cycle;
      int expected[$];
      int index;
      logic [127:0] data[int];
      $display("[%0d] %s: dropped accept, crossings at bx 0 to 15 for distinct ring entries", cycle, test_name);
      to_config_window();
      load_tile_cfg(cfg);
      send_crossing(physics_crossing(4), 8'hff, 1'b1);
      for (int w = 1; w <= 15; w++)
        full_window();
      for (int k = crossings.size() - 16; k < crossings.size(); k++)
        data[crossings[k].bx] = crossings[k].expected;
      for (int a = 0; a <= 15; a++) begin
        require(data[a] != '0, "results with pairs at bx 0 to 15");
        for (int b = a + 1; b <= 15; b++)
          require(data[a] != data[b], "distinct results at bx 0 to 15");
      end
      ready_mode = READY_LOW;
      drops_before = full_drops;
      first_readout = readout_log.size();
      while (upcoming_bx() < 17)
        step();

      // Hold the readout of bx 15, queue eight accepts and drop a ninth
      accept_burst(1, 15);
      expected.push_back(15);
      while (!hist_ro_valid[cycle])
        step();
      accept_burst(8, 7);
      for (int k = 7; k < 15; k++)
        expected.push_back(k);
      idle(3);
      require((accept_queue.size() == QUEUE_DEPTH) && hist_ro_valid[cycle], "queue full behind a held readout");
      $display("[%0d] %s: dropped accept, queue full, accept for bx 0 dropped", cycle, test_name);
      accept_burst(1, 0);
      idle(FLAG_DEADLINE + 1);
      if (full_drops != drops_before + 1)
        fail($sformatf("dropped accept: %0d accepts dropped, expected 1", full_drops - drops_before));
      if (sts_flags[FLAG_L1A] !== 1'b1)
        fail("dropped accept: L1A not set");

      // Hand over the held readout, and offer an accept in the cycle in which the
      // head leaves, so that it refills the slot that ro_bx is loaded from
      idle(3 * 28);
      while (upcoming_phase() != 9)
        step();
      ready_mode = READY_HIGH;
      step();
      ready_mode = READY_LOW;
      push_cycle = cycle + 1;
      accept_burst(1, 1);
      expected.push_back(1);
      idle(4);
      require(hist_read[push_cycle], "head left the full queue in the cycle of the next accept");

      // Take the rest with ro_ready toggling, with two more accepts
      ready_mode = READY_RANDOM;
      while (accept_queue.size() > 6)
        step();
      accept_burst(1, 2);
      expected.push_back(2);
      idle(10);
      accept_burst(1, 3);
      expected.push_back(3);
      index = 0;
      while (((accept_queue.size() > 0) || hist_ro_valid[cycle]) && (index < 400)) begin
        step();
        index++;
      end
      if (readout_log.size() - first_readout != expected.size())
        fail($sformatf("dropped accept: %0d readouts for %0d accepts kept", readout_log.size() - first_readout,
                       expected.size()));
      foreach (expected[k]) begin
        readout_t r;
        if (first_readout + k >= readout_log.size())
          break;
        r = readout_log[first_readout + k];
        if ((r.bx !== 8'(expected[k])) || (r.data !== data[expected[k]]))
          fail($sformatf("dropped accept: readout %0d in cycle %0d has ro_bx %0d and %h, expected bx %0d and %h", k,
                         r.cycle, r.bx, r.data, expected[k], data[expected[k]]));
      end
      $display("[%0d] %s: dropped accept, %0d readouts in accept order, none for bx 0", cycle, test_name,
               expected.size());
    endtask

    // Send one edge case: four crossings on the tight cuts, then one crossing on each
    // failing configuration, each in an orbit of its own that a marker in the
    // configuration window starts. The tight cuts are loaded unless already in place.
    task run_edge_case(edge_case_t e, string name, bit loaded);
      logic [15:0][47:0] candidates;
      logic [7:0] mask;
      tile_cfg_t cuts[$];
      string cut_names[$];
      pair_detail_t d;
      d = pair_evaluate(line_of(e.first, 0), 1'b1, line_of(e.second, 8), 1'b1, e.cut);
      $display("[%0d] %s: %s: det %0d num %0d q %0d vertex (%0d, %0d) r2 %0d dot %0d cross %0d point_limit %0d",
               cycle, test_name, name, d.det, d.num, d.q, d.vx, d.vy, d.r2, d.dot_value, d.cross_value,
               e.cut.point_limit);
      if (!loaded)
        load_tile_cfg(e.cut);
      for (int placement = 0; placement < 4; placement++) begin
        edge_pass_crossing(e, placement, candidates, mask);
        require(valid_records(result_of(candidates, mask, e.cut)) == 4,
                $sformatf("%s: four tiles pass in placement %0d", name, placement));
        if (placement == 0)
          send_crossing(candidates, mask, 1'b1);
        else begin
          to_window_start();
          send_crossing(candidates, mask);
        end
      end
      to_config_window();
      failing_cuts(e, cuts, cut_names);
      edge_fail_crossing(e, candidates);
      foreach (cuts[k]) begin
        require(result_of(candidates, 8'hff, cuts[k]) == '0, $sformatf("%s: %s rejects", name, cut_names[k]));
        load_tile_cfg(cuts[k]);
        send_crossing(candidates, 8'hff, 1'b1);
        to_config_window();
      end
    endtask

    task test_edges();
      edge_case_t cases[$];
      edge_case_t found;
      string names[$];
      int plan[$];
      logic [31:0] custom[$];
      logic [47:0] first;
      logic [47:0] second;
      logic [15:0][47:0] candidates;
      pair_detail_t d;
      tile_cfg_t sweep_cfg;
      int sweep_entry[$];
      int sweep_field[$];
      bit sweep_paired[$];
      int pair_low[$];
      int pair_high[$];
      int field_low[$];
      int field_high[$];
      sweep_pair_t planted[$];
      logic [7:0] mask;
      int packing[$];
      int partner;
      int delta;
      int misses;
      int crossings_sent;

      // Search on the tables that the configuration orbit will load: the standard
      // ones with trig entries 254 and 255 set for the widest divisor
      for (int a = 0; a < 256; a++) begin
        trig_table[a] = standard_trig(a);
        scale_table[a] = standard_scale(a);
      end
      if (wide_full_search(found)) begin
        cases.push_back(found);
        names.push_back(edge_name(EDGE_WIDE_FULL));
      end else
        require(1'b0, edge_name(EDGE_WIDE_FULL));
      custom.push_back(trig_table[254]);
      custom.push_back(trig_table[255]);
      build_near_ties();
      $display("[%0d] %s: %0d px and %0d py table pairs end within 128 of a rounding step", cycle, test_name,
               near_px.size(), near_py.size());
      plan = '{EDGE_SMALL_DET, EDGE_BELOW_INTEGER, EDGE_BELOW_INTEGER, EDGE_EXACT_QUOTIENT, EDGE_WIDE_LONG,
               EDGE_WIDE_LONG, EDGE_WIDE, EDGE_NEAR_PY, EDGE_NEAR_PX, EDGE_LIMIT_TIE, EDGE_LIMIT_TIE, EDGE_RANDOM,
               EDGE_LIMIT_STEP_LOW, EDGE_LIMIT_STEP_HIGH};
      foreach (plan[k]) begin
        if (edge_search(plan[k], found)) begin
          cases.push_back(found);
          names.push_back(edge_name(plan[k]));
        end else
          require(1'b0, edge_name(plan[k]));
      end

      // Pair the near-step entries by angle, each pair placed twice so that every
      // entry is in lane A once and in lane B once. The planted lines' records must
      // change when the near-step component moves the way a small product error
      // would move it.
      sweep_cfg = TILE_CFG_RESET;
      sweep_cfg.qual_min_lo = 32'h11111111;
      sweep_cfg.qual_min_hi = 32'h11111111;
      foreach (near_py[k]) begin
        sweep_entry.push_back(near_py[k]);
        sweep_field.push_back(3);
        sweep_paired.push_back(1'b0);
      end
      foreach (near_px[k]) begin
        sweep_entry.push_back(near_px[k]);
        sweep_field.push_back(2);
        sweep_paired.push_back(1'b0);
      end
      foreach (sweep_entry[k]) begin
        if (sweep_paired[k])
          continue;
        sweep_paired[k] = 1'b1;
        partner = -1;
        for (int m = k + 1; m < sweep_entry.size() && partner < 0; m++) begin
          delta = ((sweep_entry[m] % 256) - (sweep_entry[k] % 256) + 384) % 256 - 128;
          if (!sweep_paired[m] && (delta >= -16) && (delta <= 16) && ((delta <= -2) || (delta >= 2)))
            partner = m;
        end
        if (partner >= 0)
          sweep_paired[partner] = 1'b1;
        for (int order = 0; order < 2; order++) begin
          pair_low.push_back((order == 0) ? sweep_entry[k] : ((partner >= 0) ? sweep_entry[partner] : -1));
          field_low.push_back((order == 0) ? sweep_field[k] : ((partner >= 0) ? sweep_field[partner] : -1));
          pair_high.push_back((order == 1) ? sweep_entry[k] : ((partner >= 0) ? sweep_entry[partner] : -1));
          field_high.push_back((order == 1) ? sweep_field[k] : ((partner >= 0) ? sweep_field[partner] : -1));
        end
      end
      // Split a pair that finds no sensitive geometry into two with random partners
      misses = 0;
      foreach (pair_low[k]) begin
        if (near_step_pair(pair_low[k], field_low[k], pair_high[k], field_high[k], sweep_cfg, planted))
          continue;
        if ((pair_low[k] < 0) || (pair_high[k] < 0)) begin
          misses++;
          continue;
        end
        if (!near_step_pair(pair_low[k], field_low[k], -1, -1, sweep_cfg, planted))
          misses++;
        if (!near_step_pair(-1, -1, pair_high[k], field_high[k], sweep_cfg, planted))
          misses++;
      end
      $display("[%0d] %s: near-step sweep, %0d placements of %0d table pairs, %0d not placed", cycle, test_name,
               planted.size(), sweep_entry.size(), misses);
      require(misses == 0, "every near-step table pair placed in both lanes");

      // Configuration orbit with the tight cuts of the first case and the custom trig entries
      apply_reset(4);
      begin_config_orbit();
      load_tile_cfg(cases[0].cut);
      load_feeder_tables(5, 1'b1);
      send_packet(TABLE_TRIG, 254, custom);
      load_top(4, 12);
      idle(3);
      $display("[%0d] %s: configuration orbit loaded (gap_start 4, orbit_length 12)", cycle, test_name);
      ready_mode = READY_FOLLOW;
      foreach (cases[k])
        run_edge_case(cases[k], names[k], k == 0);

      $display("[%0d] %s: vertex at the origin, dot 0 and cross 0", cycle, test_name);
      first = make_candidate(random_range(0, 253), random_range(40, 239), 0, random_range(0, 1023), 1'b0, 1'b1, 9);
      second = make_candidate((int'(first[7:0]) + random_range(8, 40)) % 254, random_range(40, 239), 0,
                              random_range(0, 1023), 1'b1, 1'b1, 9);
      d = pair_evaluate(line_of(first, 0), 1'b1, line_of(second, 8), 1'b1, open_cuts());
      require((d.verdict == REJECT_POINTING) && (d.r2 == 0), "origin vertex rejected by pointing alone");
      found.first = first;
      found.second = second;
      found.cut = open_cuts();
      edge_fail_crossing(found, candidates);
      load_tile_cfg(found.cut);
      send_crossing(candidates, 8'hff, 1'b1);
      to_config_window();

      // Send the sweep in one long orbit
      $display("[%0d] %s: near-step sweep, gap_start 1000, orbit_length 1010", cycle, test_name);
      load_tile_cfg(sweep_cfg);
      load_top(1000, 1010);
      idle(4);
      // Pack the placements four to a crossing where all of them stay visible, since a
      // pair across two planted ones can hide a record. The last six crossings stay
      // open for the ones that do not fit.
      packing.delete();
      foreach (planted[k]) begin
        int members[4];
        bit placed;
        placed = 1'b0;
        for (int c = (packing.size() > 24) ? packing.size() - 24 : 0; c < packing.size() && !placed; c += 4)
          for (int slot = 0; slot < 4 && !placed; slot++)
            if (packing[c + slot] < 0) begin
              for (int m = 0; m < 4; m++)
                members[m] = packing[c + m];
              members[slot] = k;
              if (sweep_visible(members, planted, sweep_cfg)) begin
                packing[c + slot] = k;
                placed = 1'b1;
              end
            end
        if (!placed) begin
          packing.push_back(k);
          repeat (3)
            packing.push_back(-1);
        end
      end
      crossings_sent = 0;
      for (int c = 0; c < packing.size(); c += 4) begin
        int members[4];
        logic [15:0] line_valid;
        for (int m = 0; m < 4; m++)
          members[m] = packing[c + m];
        sweep_crossing(members, planted, candidates, line_valid);
        for (int w = 0; w < 8; w++)
          mask[w] = line_valid[2 * w];
        if (crossings_sent == 0)
          send_crossing(candidates, mask, 1'b1);
        else begin
          to_window_start();
          send_crossing(candidates, mask);
        end
        crossings_sent++;
      end
      $display("[%0d] %s: near-step sweep, %0d placements in %0d crossings", cycle, test_name, planted.size(),
               crossings_sent);
      expect_flags(4'b0000, "edges");
      report_and_finish();
    endtask

    function tile_cfg_t random_cfg();
      tile_cfg_t cfg;
      cfg.det_floor = random_percent(20) ? 24'd0 : 24'(random_range(1, 3000));
      cfg.r2_min = 28'(random_range(0, 40000));
      cfg.r2_max = random_percent(15) ? 28'hfffffff : 28'(random_range(500000, 6000000));
      cfg.point_limit = 12'(random_range(100, 4095));
      for (int e = 0; e < 8; e++) begin
        cfg.qual_min_lo[4 * e +: 4] = 4'(random_range(0, 7));
        cfg.qual_min_hi[4 * e +: 4] = 4'(random_range(0, 7));
      end
      cfg.charge_rule = 2'(random_range(0, 3));
      return cfg;
    endfunction

    task test_random();
      logic [31:0] values[$];
      int gap;
      int length;
      int start;
      int remaining;
      gap = random_range(8, 24);
      length = gap + random_range(4, 9);
      setup(random_cfg(), gap, length);
      ready_mode = READY_RANDOM;
      auto_accept_percent = 35;
      auto_accept_depth = 8;
      for (int orbit = 0; orbit < 5; orbit++) begin
        $display("[%0d] %s: orbit %0d, gap_start %0d, orbit_length %0d", cycle, test_name, orbit, gap_start,
                 orbit_length);
        send_crossing(physics_crossing(random_range(1, 5)), 8'hff, 1'b1);
        forever begin
          to_window_start();
          if (upcoming_bx() >= int'(gap_start))
            break;
          case (random_range(0, 5))
            0: empty_window();
            1: send_crossing(physics_crossing(random_range(2, 6)), 8'h01 | 8'(random_range(0, 255)));
            default: send_crossing(physics_crossing(random_range(0, 6)));
          endcase
        end
        to_config_window();
        gap = random_range(6, 24);
        length = gap + random_range(4, 9);
        if (gap > bx)
          gap = bx;
        if (length <= bx + 2)
          length = bx + 3;
        load_top(gap, length);
        load_tile_cfg(random_cfg());
        values.delete();
        start = random_range(0, 250);
        for (int k = 0; k < random_range(1, 5); k++)
          values.push_back(standard_trig((start + k + random_range(-2, 2)) & 255));
        send_packet(TABLE_TRIG, start, values, 20, 1'b1);
        // End on time, or early at a random phase of a configuration window
        if (random_percent(50))
          to_orbit_end();
        else begin
          remaining = (int'(orbit_length) - 1 - bx) * 28 + (27 - phase);
          if (remaining < 2)
            to_orbit_end();
          else
            idle(random_range(2, (remaining > 20) ? 20 : remaining));
        end
      end
      report_and_finish();
    endtask

    // ------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------

    task main();
      drive_rst_n = 1'b0;
      drive_valid = 1'b0;
      drive_orbit = 1'b0;
      drive_data = '0;
      drive_l1a = 1'b0;
      drive_l1a_bx = '0;
      drive_ready = 1'b0;
      rst_n = 1'b0;
      cand_valid = 1'b0;
      cand_orbit = 1'b0;
      cand_data = '0;
      l1a_valid = 1'b0;
      l1a_bx = '0;
      ro_ready = 1'b0;
      scan_en = 1'b0;
      scan_in = '0;
      next_rst_n = 1'b0;
      next_valid = 1'b0;
      next_orbit = 1'b0;
      next_data = '0;
      next_l1a = 1'b0;
      next_l1a_bx = '0;
      ready_mode = READY_FOLLOW;
      auto_accept_percent = 0;
      auto_accept_depth = 4;
      cycle = -1;
      checking = 1'b0;
      errors = 0;
      bench_errors = 0;
      seq_state = SEQ_UNKNOWN;
      phase = 0;
      bx = 0;
      kind = WINDOW_HELD;
      config_window = 1'b0;
      window_enabled = 1'b0;
      owed_valid = 1'b0;
      owed_index = 0;
      cand_open_from = 0;
      l1a_open_from = 0;
      clear_left = 0;
      epoch = 0;
      last_top_write_cycle = -100;
      last_feeder_write_cycle = -100;
      last_word_role = WORD_NONE;
      packet_open = 1'b0;
      packet_table = 0;
      packet_address = 0;
      packet_left = 0;
      tile_cfg = TILE_CFG_RESET;
      gap_start = GAP_START_RESET;
      orbit_length = ORBIT_LENGTH_RESET;
      last_ro_data = '0;
      last_ro_bx = '0;
      last_pair_data = '0;
      window_count = 0;
      own_checked = 0;
      own_unchecked = 0;
      for (int w = 0; w < WINDOW_LOG; w++) begin
        window_bx[w] = 0;
        window_start_cycle[w] = 0;
        window_epoch[w] = -1;
        window_written[w] = 1'b0;
        window_data[w] = '0;
      end
      crossings_checked = 0;
      crossings_good = 0;
      latency_max = 0;
      last_result_cycle = -1;
      nonzero_results = 0;
      readouts = 0;
      transfers = 0;
      accepts_offered = 0;
      full_drops = 0;
      age_drops = 0;
      early_ready_ignored = 0;
      ready_with_first_valid = 0;
      headers_rejected = 0;
      packets_abandoned = 0;
      orbits_by_count = 0;
      markers_ignored = 0;
      for (int k = 0; k < 4; k++)
        flag_events[k] = 0;
      for (int k = 0; k < 3; k++)
        windows_of_kind[k] = 0;
      for (int a = 0; a < 256; a++) begin
        trig_table[a] = '0;
        scale_table[a] = '0;
        ring_model[a] = '0;
      end
      for (int c = 0; c < HISTORY; c++) begin
        hist_rst_n[c] = 1'b0;
        hist_in_reset[c] = 1'b0;
        hist_checking[c] = 1'b0;
        hist_phase0[c] = 1'b0;
        hist_starts[c] = 0;
        hist_window_enabled[c] = 1'b0;
        hist_enabled_count[c] = 0;
        hist_ring_write[c] = 1'b0;
        hist_ro_valid[c] = 1'b0;
        hist_ro_ready[c] = 1'b0;
        hist_read[c] = 1'b0;
        hist_l1a[c] = 1'b0;
        hist_l1a_bx[c] = '0;
        hist_flags[c] = '0;
        hist_epoch[c] = 0;
      end

      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      rng_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hD1B54A32D192ED03);
      if (rng_state == 0)
        rng_state = 1;
      max_cycles = 500000;
      wake_cycle = 0;
      if (!$value$plusargs("trace_from=%d", trace_from))
        trace_from = HISTORY;
      if (!$value$plusargs("trace_to=%d", trace_to))
        trace_to = HISTORY;
      $display("[0] %s: seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
      started = 1'b1;

      case (test_name)
        "workload": test_workload();
        "partial": test_partial();
        "sparse": test_sparse();
        "gap": test_gap();
        "badcfg": test_badcfg();
        "orbit": test_orbit();
        "reset": test_reset();
        "l1a": test_l1a();
        "directed": test_directed();
        "edges": test_edges();
        "random": test_random();
        default: begin
          $display("BENCH FAIL unknown test %s", test_name);
          $error("unknown test");
          $finish;
        end
      endcase
    endtask

  endclass

  dvs_bench bench;

  // Check and drive every cycle in one place; the tests wait on cycle_done. The
  // ports are written here and not inside the class, because Verilator 5.046 does
  // not settle the design's combinational logic after a class method writes them.
  always @(negedge clk) begin
    if (started) begin
      bench.run_cycle();
      rst_n = bench.drive_rst_n;
      cand_valid = bench.drive_valid;
      cand_orbit = bench.drive_orbit;
      cand_data = bench.drive_data;
      l1a_valid = bench.drive_l1a;
      l1a_bx = bench.drive_l1a_bx;
      ro_ready = bench.drive_ready;
      if (bench.cycle >= bench.wake_cycle)
        ->cycle_done;
    end
  end

  initial begin
    bench = new();
    bench.main();
  end

  // Watchdog on time, in case the clock stops
  initial begin
    #(1000000.0);
    $display("BENCH FAIL %s: time watchdog", bench.test_name);
    $error("time watchdog");
    $finish;
  end

endmodule
