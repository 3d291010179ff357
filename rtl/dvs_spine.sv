// Operand spine register

module dvs_spine
  import dvs_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         enable,
  input  logic         scan_enable,
  // Of the index fields only lane A's word number is read
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  line_a,
  input  logic         valid_a,
  input  logic [63:0]  line_b,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         valid_b,
  input  logic         tile_write,
  input  logic [2:0]   tile_address,
  input  logic [31:0]  tile_data,
  output logic [127:0] op_data,
  output logic [1:0]   op_valid,
  output logic         op_first,
  output logic         op_cfg
);

  logic spine_clock;
  logic word_zero;

  logic [1:0][L_INDEX-1:0] operand_low;
  logic [1:0][1:0]         operand_class;

  // Load on the enable and once more after a configuration word, so that
  // op_cfg is a single-cycle strobe while the pipeline is held.
  dvs_clock_gate u_gate (
    .clk(clk),
    .enable(enable | tile_write | op_cfg | ~reset_n),
    .test_enable(scan_enable),
    .gated_clk(spine_clock)
  );

  // Mark word 0 of a crossing
  assign word_zero = (line_a[L_INDEX + 1 +: 3] == 3'd0);

  // Register every field but the index
  always_ff @(posedge spine_clock) begin
    if (tile_write) begin
      operand_low <= {L_INDEX'(0), L_INDEX'({tile_address, tile_data})};
      operand_class <= '0;
    end else begin
      operand_low <= {line_b[L_INDEX-1:0], line_a[L_INDEX-1:0]};
      operand_class <= {line_b[L_PTCLASS +: 2], line_a[L_PTCLASS +: 2]};
    end
  end

  // Drive the index fields low. No tile reads them, so they are tied at the
  // tile pins rather than registered and buffered along the spine.
  assign op_data = {operand_class[1], 4'd0, operand_low[1], operand_class[0], 4'd0, operand_low[0]};

  always_ff @(posedge spine_clock) begin
    if (!reset_n) begin
      op_valid <= 2'b00;
      op_first <= 1'b0;
      op_cfg <= 1'b0;
    end else begin
      op_valid <= {valid_b, valid_a} & {2{~tile_write}};
      op_first <= valid_a & word_zero & ~tile_write;
      op_cfg <= tile_write;
    end
  end

endmodule
