// Range check of the intersect unit with bit 24 cleared

module range_below_bit24 (
  input  logic signed [12:0] dx,
  input  logic signed [12:0] dy,
  input  logic signed [11:0] px_j,
  input  logic signed [11:0] py_j,
  input  logic [22:0]        det_magnitude,
  output logic               below_kept,
  output logic               below_cleared
);

  localparam int SPLIT = 6;
  localparam int HALF_W = 20;
  localparam int SUM_W = 28;
  localparam int RANGE_W = 32;

  logic signed [HALF_W-1:0] left_high;
  logic signed [HALF_W-1:0] left_low;
  logic signed [HALF_W-1:0] right_high;
  logic signed [HALF_W-1:0] right_low;
  logic signed [SUM_W-1:0] difference;
  logic signed [SUM_W-1:0] cleared;
  logic signed [RANGE_W-1:0] range_kept;
  logic signed [RANGE_W-1:0] range_cleared;

  // Form the numerator halves as the product stage does
  assign left_high = HALF_W'(dx) * HALF_W'($signed(py_j[11:SPLIT]));
  assign left_low = HALF_W'(dx) * HALF_W'($signed({1'b0, py_j[SPLIT-1:0]}));
  assign right_high = HALF_W'(dy) * HALF_W'($signed(px_j[11:SPLIT]));
  assign right_low = HALF_W'(dy) * HALF_W'($signed({1'b0, px_j[SPLIT-1:0]}));

  // Negate the numerator in the 28 bits that synthesis keeps, and clear bit 24 in a copy
  assign difference = (SUM_W'(right_high) <<< SPLIT) + SUM_W'(right_low)
                    - (SUM_W'(left_high) <<< SPLIT) - SUM_W'(left_low);
  assign cleared = {difference[27:25], 1'b0, difference[23:0]};

  // Compare both with 128 times the determinant
  assign range_kept = RANGE_W'(difference) - RANGE_W'({det_magnitude, 7'b0});
  assign range_cleared = RANGE_W'(cleared) - RANGE_W'({det_magnitude, 7'b0});
  assign below_kept = range_kept[RANGE_W-1];
  assign below_cleared = range_cleared[RANGE_W-1];

endmodule
