// Petrolia-DVS top level

module dvs_top
  import dvs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cand_valid,
  input  logic         cand_orbit,
  input  logic [95:0]  cand_data,
  output logic         pair_valid,
  output logic [127:0] pair_data,
  input  logic         l1a_valid,
  input  logic [7:0]   l1a_bx,
  output logic         ro_valid,
  output logic [127:0] ro_data,
  output logic [7:0]   ro_bx,
  input  logic         ro_ready,
  output logic [3:0]   sts_flags,
  input  logic         scan_en,
  // The top's own chains are not stitched yet
  // verilator lint_off UNUSEDSIGNAL
  input  logic [35:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [35:0]  scan_out
);

  logic enable_spine;
  logic reset_spine;

  logic enable_feeder_a;
  logic enable_feeder_b;
  logic enable_operand;
  logic enable_sorter;
  logic reset_west;
  logic reset_feeder;
  logic reset_centre;
  logic reset_east;

  logic       word_line;
  logic [2:0] word_number;
  logic       word_config;
  logic       config_window;
  logic       window_start;
  logic       zero_write;
  logic       cut_write;
  logic [7:0] cut_address;
  logic [7:0] window_address;
  logic [7:0] result_address;

  logic [95:0] stage_data;
  logic        stage_line;
  logic [2:0]  stage_number;
  logic        trig_write;
  logic        scale_write;
  logic        tile_write;
  logic        top_write;
  logic [7:0]  write_address;

  logic [63:0] line_a;
  logic        valid_a;
  logic [63:0] line_b;
  logic        valid_b;

  logic [127:0] op_data;
  logic [1:0]   op_valid;
  logic         op_first;
  logic         op_cfg;

  logic [TILES-1:0]       tile_valid;
  logic [TILES-1:0][31:0] tile_record;

  logic cand_flag;
  logic cfg_flag;
  logic orbit_flag;
  logic l1a_flag;

  // Capture the enable and reset by region. The copies are kept apart so
  // that each drives only its own region.
  (* keep *)
  always_ff @(posedge clk) reset_west <= reset_spine;
  (* keep *)
  always_ff @(posedge clk) reset_feeder <= reset_spine;
  (* keep *)
  always_ff @(posedge clk) reset_centre <= reset_spine;
  (* keep *)
  always_ff @(posedge clk) reset_east <= reset_spine;

  (* keep *)
  always_ff @(posedge clk) enable_feeder_a <= enable_spine & reset_feeder;
  (* keep *)
  always_ff @(posedge clk) enable_feeder_b <= enable_spine & reset_feeder;
  (* keep *)
  always_ff @(posedge clk) enable_operand <= enable_spine & reset_centre;
  (* keep *)
  always_ff @(posedge clk) enable_sorter <= enable_spine & reset_centre;

  // Sequence the crossings
  dvs_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .reset_n(reset_west),
    .cand_valid(cand_valid),
    .cand_orbit(cand_orbit),
    .top_write(top_write),
    .top_address(write_address[0]),
    .top_data(stage_data[11:0]),
    .result_valid(pair_valid),
    .enable_spine(enable_spine),
    .reset_spine(reset_spine),
    .word_line(word_line),
    .word_number(word_number),
    .word_config(word_config),
    .config_window(config_window),
    .window_start(window_start),
    .zero_write(zero_write),
    .cut_write(cut_write),
    .cut_address(cut_address),
    .window_address(window_address),
    .result_address(result_address),
    .cand_flag(cand_flag),
    .orbit_flag(orbit_flag)
  );

  // Register the candidate bus and parse configuration packets
  dvs_ingress u_ingress (
    .clk(clk),
    .reset_n(reset_west),
    .cand_data(cand_data),
    .word_line(word_line),
    .word_number(word_number),
    .word_config(word_config),
    .config_window(config_window),
    .stage_data(stage_data),
    .stage_line(stage_line),
    .stage_number(stage_number),
    .trig_write(trig_write),
    .scale_write(scale_write),
    .tile_write(tile_write),
    .top_write(top_write),
    .write_address(write_address),
    .cfg_flag(cfg_flag)
  );

  // Turn candidates into track lines
  dvs_feeder #(
    .LANE(1'b0)
  ) u_feeder_a (
    .clk(clk),
    .reset_n(reset_feeder),
    .enable(enable_feeder_a),
    .scan_enable(scan_en),
    .candidate(stage_data[47:0]),
    .candidate_valid(stage_line),
    .candidate_number(stage_number),
    .trig_write(trig_write),
    .scale_write(scale_write),
    .write_address(write_address),
    .write_data(stage_data[31:0]),
    .line(line_a),
    .line_valid(valid_a)
  );

  dvs_feeder #(
    .LANE(1'b1)
  ) u_feeder_b (
    .clk(clk),
    .reset_n(reset_feeder),
    .enable(enable_feeder_b),
    .scan_enable(scan_en),
    .candidate(stage_data[95:48]),
    .candidate_valid(stage_line),
    .candidate_number(stage_number),
    .trig_write(trig_write),
    .scale_write(scale_write),
    .write_address(write_address),
    .write_data(stage_data[31:0]),
    .line(line_b),
    .line_valid(valid_b)
  );

  // Drive the operand bus
  dvs_spine u_spine (
    .clk(clk),
    .reset_n(reset_centre),
    .enable(enable_operand),
    .scan_enable(scan_en),
    .line_a(line_a),
    .valid_a(valid_a),
    .line_b(line_b),
    .valid_b(valid_b),
    .tile_write(tile_write),
    .tile_address(write_address[2:0]),
    .tile_data(stage_data[31:0]),
    .op_data(op_data),
    .op_valid(op_valid),
    .op_first(op_first),
    .op_cfg(op_cfg)
  );

  // Evaluate the pairs
  dvs_tile u_tile_0 (
    .clk(clk),
    .rst_n(reset_spine),
    .pipe_en(enable_spine),
    .op_data(op_data),
    .op_valid(op_valid),
    .op_first(op_first),
    .op_cfg(op_cfg),
    .tile_id(3'd0),
    .res_valid(tile_valid[0]),
    .res_data(tile_record[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  dvs_tile u_tile_1 (
    .clk(clk),
    .rst_n(reset_spine),
    .pipe_en(enable_spine),
    .op_data(op_data),
    .op_valid(op_valid),
    .op_first(op_first),
    .op_cfg(op_cfg),
    .tile_id(3'd1),
    .res_valid(tile_valid[1]),
    .res_data(tile_record[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  dvs_tile u_tile_2 (
    .clk(clk),
    .rst_n(reset_spine),
    .pipe_en(enable_spine),
    .op_data(op_data),
    .op_valid(op_valid),
    .op_first(op_first),
    .op_cfg(op_cfg),
    .tile_id(3'd2),
    .res_valid(tile_valid[2]),
    .res_data(tile_record[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  dvs_tile u_tile_3 (
    .clk(clk),
    .rst_n(reset_spine),
    .pipe_en(enable_spine),
    .op_data(op_data),
    .op_valid(op_valid),
    .op_first(op_first),
    .op_cfg(op_cfg),
    .tile_id(3'd3),
    .res_valid(tile_valid[3]),
    .res_data(tile_record[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  dvs_tile u_tile_4 (
    .clk(clk),
    .rst_n(reset_spine),
    .pipe_en(enable_spine),
    .op_data(op_data),
    .op_valid(op_valid),
    .op_first(op_first),
    .op_cfg(op_cfg),
    .tile_id(3'd4),
    .res_valid(tile_valid[4]),
    .res_data(tile_record[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20])
  );

  dvs_tile u_tile_5 (
    .clk(clk),
    .rst_n(reset_spine),
    .pipe_en(enable_spine),
    .op_data(op_data),
    .op_valid(op_valid),
    .op_first(op_first),
    .op_cfg(op_cfg),
    .tile_id(3'd5),
    .res_valid(tile_valid[5]),
    .res_data(tile_record[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24])
  );

  dvs_tile u_tile_6 (
    .clk(clk),
    .rst_n(reset_spine),
    .pipe_en(enable_spine),
    .op_data(op_data),
    .op_valid(op_valid),
    .op_first(op_first),
    .op_cfg(op_cfg),
    .tile_id(3'd6),
    .res_valid(tile_valid[6]),
    .res_data(tile_record[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28])
  );

  dvs_tile u_tile_7 (
    .clk(clk),
    .rst_n(reset_spine),
    .pipe_en(enable_spine),
    .op_data(op_data),
    .op_valid(op_valid),
    .op_first(op_first),
    .op_cfg(op_cfg),
    .tile_id(3'd7),
    .res_valid(tile_valid[7]),
    .res_data(tile_record[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[35:32]),
    .scan_out(scan_out[35:32])
  );
  // Rank the tile results
  dvs_sorter u_sorter (
    .clk(clk),
    .reset_n(reset_centre),
    .enable(enable_sorter),
    .scan_enable(scan_en),
    .tile_valid(tile_valid),
    .tile_record(tile_record),
    .pair_valid(pair_valid),
    .pair_data(pair_data)
  );

  // Keep the results and serve the accepts
  dvs_ring u_ring (
    .clk(clk),
    .reset_n(reset_east),
    .scan_enable(scan_en),
    .pair_valid(pair_valid),
    .pair_data(pair_data),
    .result_address(result_address),
    .zero_write(zero_write),
    .cut_write(cut_write),
    .cut_address(cut_address),
    .zero_address(window_address),
    .window_start(window_start),
    .l1a_valid(l1a_valid),
    .l1a_bx(l1a_bx),
    .ro_ready(ro_ready),
    .ro_valid(ro_valid),
    .ro_data(ro_data),
    .ro_bx(ro_bx),
    .l1a_flag(l1a_flag)
  );

  assign sts_flags[FLAG_CAND] = cand_flag;
  assign sts_flags[FLAG_CFG] = cfg_flag;
  assign sts_flags[FLAG_ORBIT] = orbit_flag;
  assign sts_flags[FLAG_L1A] = l1a_flag;

  // Tie the top's own chains low until they are stitched
  assign scan_out[3:0] = 4'd0;

endmodule
