// Result capture and sorter

module dvs_sorter
  import dvs_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   enable,
  input  logic                   scan_enable,
  input  logic [TILES-1:0]       tile_valid,
  input  logic [TILES-1:0][31:0] tile_record,
  output logic                   pair_valid,
  output logic [127:0]           pair_data
);

  localparam int KEEP = 4;

  logic sort_clock;
  logic output_clock;

  logic [TILES-1:0]       capture_valid;
  logic [TILES-1:0][31:0] capture_record;
  logic [16:0]            capture_key [TILES];

  logic                   order_valid;
  logic [TILES-1:0][31:0] order_record;
  logic [TILES-1:0]       order_above [TILES];
  logic [TILES-1:0]       compare [TILES];

  logic                  select_valid;
  logic [KEEP-1:0][31:0] select_record;

  logic [TILES-1:0]      above [TILES];
  logic [2:0]            rank [TILES];
  logic [KEEP-1:0][31:0]       chosen;

  // Capture each tile's result on a clock gate of its own
  // The capture registers sit beside each tile's result pins. One gate for
  // all eight spread its clock along the spine and clocked the captures
  // 150 ps after the sorter stage.
  for (genvar t = 0; t < TILES; t++) begin : g_capture
    logic        capture_clock;
    logic        valid;
    logic [31:0] record;

    dvs_clock_gate u_capture_gate (
      .clk(clk),
      .enable(enable | ~reset_n),
      .test_enable(scan_enable),
      .gated_clk(capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      record <= tile_record[t];
    end

    always_ff @(posedge capture_clock) begin
      if (!reset_n) begin
        valid <= 1'b0;
      end else begin
        valid <= tile_valid[t];
      end
    end

    assign capture_record[t] = record;
    assign capture_key[t] = record[31:15];
    assign capture_valid[t] = valid;
  end

  // Gate the sorter stages on the captured enable
  dvs_clock_gate u_sort_gate (
    .clk(clk),
    .enable(enable | ~reset_n),
    .test_enable(scan_enable),
    .gated_clk(sort_clock)
  );

  // Change pair_data only with a result, because the tiles' records move on
  // to the next crossing in the enabled cycles between results
  dvs_clock_gate u_output_gate (
    .clk(clk),
    .enable((enable & select_valid) | ~reset_n),
    .test_enable(scan_enable),
    .gated_clk(output_clock)
  );

  // Compare every pair of records on valid and key, the lower tile winning a tie
  always_comb begin
    for (int i = 0; i < TILES; i++) begin
      for (int j = 0; j < TILES; j++) begin
        compare[i][j] = (i < j) && (capture_key[i] >= capture_key[j]);
      end
    end
  end

  always_ff @(posedge sort_clock) begin
    order_record <= capture_record;
    for (int i = 0; i < TILES; i++) begin
      order_above[i] <= compare[i];
    end
  end

  // Count the records ranked above each one
  always_comb begin
    for (int i = 0; i < TILES; i++) begin
      for (int j = 0; j < TILES; j++) begin
        if (j < i) begin
          above[i][j] = order_above[j][i];
        end else if (j > i) begin
          above[i][j] = ~order_above[i][j];
        end else begin
          above[i][j] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < TILES; i++) begin
      rank[i] = 3'd0;
      for (int j = 0; j < TILES; j++) begin
        rank[i] = rank[i] + 3'(above[i][j]);
      end
    end
  end

  // Pick the best four
  always_comb begin
    for (int r = 0; r < KEEP; r++) begin
      chosen[r] = 32'd0;
      for (int i = 0; i < TILES; i++) begin
        chosen[r] = chosen[r] | (order_record[i] & {32{rank[i] == 3'(r)}});
      end
    end
  end

  always_ff @(posedge sort_clock) begin
    select_record <= chosen;
  end

  always_ff @(posedge output_clock) begin
    if (!reset_n) begin
      pair_data <= '0;
    end else begin
      pair_data <= select_record;
    end
  end

  always_ff @(posedge sort_clock) begin
    if (!reset_n) begin
      order_valid <= 1'b0;
      select_valid <= 1'b0;
    end else begin
      order_valid <= &capture_valid;
      select_valid <= order_valid;
    end
  end

  // Load pair_valid in every cycle, so that it pulses once per crossing
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= enable & select_valid;
    end
  end

endmodule
