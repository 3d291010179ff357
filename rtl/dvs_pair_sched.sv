// Pair slot scheduler

module dvs_pair_sched
  import dvs_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic rst_n,
  input  logic en,
  input  logic [2:0] tile_id,
  input  logic word_write,
  input  logic [2:0] word_number,
  input  logic [LINES-1:0][LINE_W-1:0] lines,
  input  logic [LINES-1:0] line_valid,
  output logic pair_valid,
  output logic pair_pass,
  output logic [3:0] pair_slot,
  output logic [3:0] pair_i,
  output logic [3:0] pair_j,
  output logic [LINE_W-1:0] line_i,
  output logic [LINE_W-1:0] line_j
);

  // Slot 0 reads lines 0 to 5, so it issues once word 2 is stored
  localparam logic [2:0] ISSUE_WORD = 3'd2;

  // Build the pair table, indexed by {slot, tile}
  // Pairs are numbered in order of the higher line, then the lower one, and
  // each entry holds {lower, higher}. The eight entries of slot 15 are
  // never issued.
  function automatic logic [8*128-1:0] build_pair_table();
    logic [8*128-1:0] entries;
    int number;
    entries = '0;
    number = 0;
    for (int high = 1; high < LINES; high++) begin
      for (int low = 0; low < high; low++) begin
        entries[8*number +: 8] = {4'(low), 4'(high)};
        number = number + 1;
      end
    end
    return entries;
  endfunction

  localparam logic [8*128-1:0] PAIR_TABLE = build_pair_table();

  // Look one slot ahead, so that the table is read from registers only
  localparam logic [8*128-1:0] NEXT_PAIR_TABLE = PAIR_TABLE >> (8 * TILES);

  // Each operand line is fetched in groups of GROUP_W bits, each group with
  // its own copy of the line numbers, so that no select register drives more
  // than one group's multiplexers (a single register for all 64 bits of a
  // line missed setup on the routed tile).
  localparam int GROUPS = 8;
  localparam int GROUP_W = LINE_W / GROUPS;

  // Take one group of a line
  // Icarus needs the select and the part-select in separate expressions.
  function automatic logic [GROUP_W-1:0] line_group(input logic [LINE_W-1:0] line, input int group);
    return line[GROUP_W*group +: GROUP_W];
  endfunction

  logic control_clk;
  logic operand_clk;
  logic issue_valid;
  logic [3:0] issue_slot;
  logic [3:0] issue_i;
  logic [3:0] issue_j;
  logic start;
  logic [3:0] next_slot;
  logic [7:0] next_pair;
  logic [GROUPS-1:0][3:0] select_i;
  logic [GROUPS-1:0][3:0] select_j;

  // Step through the slots
  assign start = word_write && word_number == ISSUE_WORD;
  assign next_slot = start ? 4'd0 : issue_slot + 4'd1;
  assign next_pair = start ? PAIR_TABLE[8*tile_id +: 8] : NEXT_PAIR_TABLE[8*{issue_slot, tile_id} +: 8];

  // Gate the scheduler clocks
  dvs_clock_gate u_control_gate (
    .clk(clk),
    .enable(en || !rst_n),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  dvs_clock_gate u_operand_gate (
    .clk(clk),
    .enable((en && issue_valid) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  // Issue one slot a cycle
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= start || (issue_valid && issue_slot != 4'(SLOTS - 1));
    end
  end

  always_ff @(posedge control_clk) begin
    issue_slot <= next_slot;
    {issue_i, issue_j} <= next_pair;
  end

  // Copies of the line numbers, which synthesis must not merge
  (* keep *)
  always_ff @(posedge control_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      {select_i[g], select_j[g]} <= next_pair;
    end
  end

  // Fetch the operand lines
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_pass <= 1'b0;
    end else begin
      pair_valid <= issue_valid;
      pair_pass <= issue_valid && line_valid[issue_i] && line_valid[issue_j];
    end
  end

  always_ff @(posedge control_clk) begin
    pair_slot <= issue_slot;
  end

  always_ff @(posedge operand_clk) begin
    pair_i <= issue_i;
    pair_j <= issue_j;
    for (int g = 0; g < GROUPS; g++) begin
      line_i[GROUP_W*g +: GROUP_W] <= line_group(lines[select_i[g]], g);
      line_j[GROUP_W*g +: GROUP_W] <= line_group(lines[select_j[g]], g);
    end
  end

endmodule
