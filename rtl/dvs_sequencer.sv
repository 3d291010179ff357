// Crossing sequencer

module dvs_sequencer
  import dvs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_n,
  input  logic        cand_valid,
  input  logic        cand_orbit,
  input  logic        top_write,
  input  logic        top_address,
  input  logic [11:0] top_data,
  input  logic        result_valid,
  output logic        enable_spine,
  output logic        reset_spine,
  output logic        word_line,
  output logic [2:0]  word_number,
  output logic        word_config,
  output logic        config_window,
  output logic        window_start,
  output logic        zero_write,
  output logic        cut_write,
  output logic [7:0]  cut_address,
  output logic [7:0]  window_address,
  output logic [7:0]  result_address,
  output logic        cand_flag,
  output logic        orbit_flag
);

  typedef enum logic [1:0] {
    STATE_WAIT = 2'd0,
    STATE_CONFIG = 2'd1,
    STATE_RUN = 2'd2
  } state_t;

  state_t      state;
  logic [4:0]  phase;
  logic [11:0] bx;
  logic [11:0] gap_start;
  logic [11:0] orbit_length;
  logic [8:0]  open_count;

  logic port_open;
  logic marker;
  logic state_wait;
  logic state_config;
  logic state_run;
  logic phase_zero;
  logic phase_low;
  logic phase_three;
  logic phase_last;
  logic phase_cut;
  logic cut_ready;

  logic window_active;
  logic window_config;
  logic window_zero;

  logic       owed;
  logic       owed_second;
  logic [7:0] bx_head;
  logic [7:0] second_address;

  logic count_active;
  logic count_gap;
  logic gap_seen;
  logic orbit_active;
  logic orbit_config;
  logic orbit_restart;
  logic orbit_fault;
  logic word_valid;

  logic        last_window;
  logic        count_end;
  logic [11:0] bx_after;
  logic        after_run;
  logic        after_below_gap;
  logic        count_config;
  logic        orbit_open;
  logic        orbit_take;
  logic        window_begin;
  logic        active_now;
  logic        drain_now;
  logic        config_now;
  logic        zero_now;
  logic        current_active;
  logic        current_config;
  logic        line_slot;
  logic        word_slot;
  logic        active_begun;
  logic        misplaced;
  logic        gap_zero;

  // Open the candidate port in the cycle after the ring's clear
  assign port_open = open_count[8];
  assign marker = cand_orbit & port_open;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open_count <= 9'd0;
    end else if (!port_open) begin
      open_count <= open_count + 9'd1;
    end
  end

  // Decode the state and phase
  assign state_wait = (state == STATE_WAIT);
  assign state_config = (state == STATE_CONFIG);
  assign state_run = (state == STATE_RUN);
  assign phase_zero = (phase == 5'd0);
  assign phase_low = (phase < 5'd8);
  assign phase_three = (phase == 5'd3);
  assign phase_last = (phase == 5'(PHASES - 1));
  assign phase_cut = (phase != 5'd0) & (phase < 5'd4);
  assign gap_zero = (gap_start == 12'd0);

  // End the orbit by count, also when orbit_length has dropped below bx
  assign last_window = ({1'b0, bx} + 13'd1 >= {1'b0, orbit_length});

  // Prepare the next window by count
  assign count_end = last_window & ~state_wait;
  assign after_run = state_run | (state_config & last_window);
  assign after_below_gap = (bx_after < gap_start);

  always_comb begin
    bx_after = bx + 12'd1;
    if (last_window | state_wait) begin
      bx_after = 12'd0;
    end
  end

  // Accept a marker in WAIT, a configuration window and the first cycle after
  // one. In phase 0 window_config still holds the previous window.
  assign count_config = count_gap & ~owed;
  assign orbit_open = state_wait | window_config | (phase_zero & count_config);
  assign orbit_take = marker & orbit_open;
  assign window_begin = phase_zero | orbit_take;

  // Decide the window kind
  assign active_now = cand_valid & ((orbit_take & orbit_active) | (~orbit_take & phase_zero & count_active));
  assign drain_now = phase_zero & ~orbit_take & ~active_now & owed & ~enable_spine;
  assign config_now = (orbit_take & orbit_config) | (~orbit_take & count_config);
  assign zero_now = ~active_now & (orbit_take | ~state_wait);

  // Place the word on the port
  assign current_active = active_now | (~window_begin & window_active);
  assign current_config = (window_begin & config_now) | (~window_begin & window_config);
  assign line_slot = orbit_take | phase_low;

  assign word_line = cand_valid & current_active & line_slot;
  assign word_number = phase[2:0] & {3{~orbit_take}};
  assign word_config = cand_valid & current_config;
  assign config_window = current_config;
  assign window_address = bx[7:0];
  assign result_address = bx_head;

  // Step the phase, crossing number and state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_WAIT;
      phase <= 5'd0;
      bx <= 12'd0;
    end else if (orbit_take) begin
      if (state_wait) begin
        state <= STATE_CONFIG;
      end else begin
        state <= STATE_RUN;
      end
      phase <= 5'd1;
      bx <= 12'd0;
    end else if (phase_last) begin
      if (after_run) begin
        state <= STATE_RUN;
      end
      phase <= 5'd0;
      bx <= bx_after;
    end else begin
      phase <= phase + 5'd1;
    end
  end

  // Precompute the conditions read in phase 0, so that cand_valid and
  // cand_orbit pass through only a few gates to the spine register. The
  // configuration orbit has its gap like a processing orbit but no ACTIVE
  // window.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_active <= 1'b0;
      count_gap <= 1'b0;
    end else begin
      count_active <= after_run & after_below_gap;
      count_gap <= ~state_wait & ~after_below_gap;
    end
  end

  always_ff @(posedge clk) begin
    gap_seen <= gap_zero;
  end

  // Decode the marker's window kind from registers, so that the marker
  // itself loads none of these conditions. A marker in WAIT starts the
  // configuration orbit, whose window 0 is never ACTIVE.
  assign orbit_active = ~state_wait & ~gap_seen;
  assign orbit_config = gap_seen;

  // Hold the window decision
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_spine <= 1'b0;
      window_active <= 1'b0;
      window_config <= 1'b0;
      window_zero <= 1'b0;
    end else if (window_begin) begin
      enable_spine <= active_now | drain_now;
      window_active <= active_now;
      window_config <= config_now;
      window_zero <= zero_now;
    end
  end

  // Pass the port reset to the reset spine register
  always_ff @(posedge clk) begin
    reset_spine <= rst_n;
  end

  // Mark window starts and zero writes for the ring
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_start <= 1'b0;
      zero_write <= 1'b0;
    end else begin
      window_start <= window_begin;
      zero_write <= phase_three & ~orbit_take & window_zero;
    end
  end

  // Write zeros for a window that a marker cuts before its phase 3 in the
  // cycle after the marker, which no other write uses. A window that reached
  // phase 3 already has its zero write armed. Registering the write keeps
  // cand_orbit off the path to the ring on the far edge.
  assign cut_ready = port_open & window_config & window_zero & phase_cut;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cut_write <= 1'b0;
    end else begin
      cut_write <= cand_orbit & cut_ready;
    end
  end

  always_ff @(posedge clk) begin
    cut_address <= bx[7:0];
  end

  // Track the crossings owed by the pipeline, never more than two. They
  // follow the registered decision in phase 1 to keep the port off their
  // paths. Nothing reads them in phase 1, because results leave in phase 21
  // and the next decision comes in phase 0. A marker has already cleared bx.
  assign active_begun = window_start & window_active;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      owed <= 1'b0;
      owed_second <= 1'b0;
    end else if (result_valid) begin
      owed <= owed_second;
      owed_second <= 1'b0;
    end else if (active_begun) begin
      owed <= 1'b1;
      owed_second <= owed;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      bx_head <= second_address;
    end else if (active_begun & ~owed) begin
      bx_head <= bx[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (active_begun) begin
      second_address <= bx[7:0];
    end
  end

  // Load the top registers of table 3
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gap_start <= GAP_START_RESET;
      orbit_length <= ORBIT_LENGTH_RESET;
    end else if (top_write) begin
      if (top_address) begin
        orbit_length <= top_data;
      end else begin
        gap_start <= top_data;
      end
    end
  end

  // Note an orbit ended by count, which a marker in the next cycle makes on
  // time. A marker taken in phase 27 itself raises window_start in the next
  // cycle, which masks the note.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      orbit_restart <= 1'b0;
    end else begin
      orbit_restart <= phase_last & count_end;
    end
  end

  // Check each valid word one cycle late, against the window registers that
  // then hold the kind its cycle used. This keeps the port off the flag
  // register, and the flag still rises within its four cycles.
  assign word_slot = (phase != 5'd0) & (phase <= 5'd8);
  assign misplaced = word_valid & ~(window_active & word_slot) & ~window_config;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= cand_valid & port_open;
    end
  end

  // Note an orbit fault a cycle before the flag
  // The flag register sits beside its pin on the far edge of the die, and
  // the extra cycle keeps cand_orbit off that wire.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      orbit_fault <= 1'b0;
    end else begin
      orbit_fault <= (marker & ~orbit_open) | (orbit_restart & ~window_start & ~orbit_take);
    end
  end

  // Raise the sticky flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cand_flag <= 1'b0;
      orbit_flag <= 1'b0;
    end else begin
      if (misplaced) begin
        cand_flag <= 1'b1;
      end
      if (orbit_fault) begin
        orbit_flag <= 1'b1;
      end
    end
  end

endmodule
