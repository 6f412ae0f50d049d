// ============================================================================
// tda_cordic_first.sv
// CORDIC micro-rotations 0 to 2 from the x axis
// ============================================================================

module tda_cordic_first #(
  parameter int WIDTH = 34
) (
  input  logic [2:0]              positive,
  input  logic signed [WIDTH-1:0] in_x,
  output logic signed [WIDTH-1:0] out_x,
  output logic signed [WIDTH-1:0] out_y
);

  logic signed [WIDTH-1:0] half;
  logic signed [WIDTH-1:0] x_term;
  logic                    x_carry_in;
  logic signed [WIDTH-1:0] y_base;
  logic signed [WIDTH-1:0] y_term;
  logic [1:0]              y_carry_in;

  logic signed [WIDTH-1:0] x_quarter;
  logic signed [WIDTH-1:0] x_term_quarter;
  logic signed [WIDTH-1:0] y_base_quarter;
  logic signed [WIDTH-1:0] y_term_quarter;
  logic                    x_low_carry;
  logic [1:0]              y_low_carry;

  logic signed [WIDTH-1:0] x_second;
  logic signed [WIDTH-1:0] x_term_second;
  logic signed [WIDTH-1:0] y_second;
  logic signed [WIDTH-1:0] y_term_second;
  logic [2:0]              x_constant;
  logic [2:0]              y_constant;
  logic [WIDTH-1:0]        x_sum   [3];
  logic [WIDTH-1:0]        x_carry [3];
  logic [WIDTH-1:0]        y_sum   [3];
  logic [WIDTH-1:0]        y_carry [3];

  // ==========================================================================
  // Micro-rotations 0 and 1
  // ==========================================================================

  // The start vector is (x0, 0) with x0 >= 0, so rotation 0 gives (x0, +-x0)
  // exactly and rotation 1 folds into one sum per axis. (-x0) >>> 1 equals
  // -(x0 >> 1) - x0[0], which sets the carry of the x sum.
  assign half       = in_x >>> 1;
  assign x_term     = (positive[0] == positive[1]) ? ~half : half;
  assign x_carry_in = positive[0] ? positive[1] : (positive[1] ~^ in_x[0]);

  assign y_base     = positive[0] ? in_x : ~in_x;
  assign y_term     = positive[1] ? half : ~half;
  assign y_carry_in = 2'(!positive[0]) + 2'(!positive[1]);

  // ==========================================================================
  // Micro-rotation 2 on the unresolved sums
  // ==========================================================================

  // As in the later stages, x2 >>> 2 and y2 >>> 2 are the shifted terms plus
  // the carry out of their low two bits.
  assign x_quarter      = in_x >>> 2;
  assign x_term_quarter = x_term >>> 2;
  assign y_base_quarter = y_base >>> 2;
  assign y_term_quarter = y_term >>> 2;

  assign x_low_carry = 1'(({1'b0, in_x[1:0]} + {1'b0, x_term[1:0]} + 3'(x_carry_in)) >> 2);
  assign y_low_carry = 2'(({2'b00, y_base[1:0]} + {2'b00, y_term[1:0]} + {2'b00, y_carry_in}) >> 2);

  // x3 = x2 - (y2 >>> 2) when positive, else x2 + (y2 >>> 2)
  assign x_second      = positive[2] ? ~y_base_quarter : y_base_quarter;
  assign x_term_second = positive[2] ? ~y_term_quarter : y_term_quarter;
  assign x_constant    = 3'(x_carry_in) + (positive[2] ? 3'd2 - 3'(y_low_carry) : 3'(y_low_carry));

  // y3 = y2 + (x2 >>> 2) when positive, else y2 - (x2 >>> 2)
  assign y_second      = positive[2] ? x_quarter : ~x_quarter;
  assign y_term_second = positive[2] ? x_term_quarter : ~x_term_quarter;
  assign y_constant    = 3'(y_carry_in) + (positive[2] ? 3'(x_low_carry) : 3'd2 - 3'(x_low_carry));

  // ==========================================================================
  // Carry-save reduction and final add
  // ==========================================================================

  // Written out as 3:2 compressors, so that only the last add has a carry chain
  assign x_sum[0]   = in_x ^ x_term ^ x_second;
  assign x_carry[0] = ((in_x & x_term) | (in_x & x_second) | (x_term & x_second)) <<< 1;
  assign x_sum[1]   = x_sum[0] ^ x_carry[0] ^ x_term_second;
  assign x_carry[1] = ((x_sum[0] & x_carry[0]) | (x_sum[0] & x_term_second) | (x_carry[0] & x_term_second)) <<< 1;
  assign x_sum[2]   = x_sum[1] ^ x_carry[1] ^ WIDTH'(x_constant);
  assign x_carry[2] = ((x_sum[1] & x_carry[1]) | (x_sum[1] & WIDTH'(x_constant)) | (x_carry[1] & WIDTH'(x_constant))) <<< 1;

  assign y_sum[0]   = y_base ^ y_term ^ y_second;
  assign y_carry[0] = ((y_base & y_term) | (y_base & y_second) | (y_term & y_second)) <<< 1;
  assign y_sum[1]   = y_sum[0] ^ y_carry[0] ^ y_term_second;
  assign y_carry[1] = ((y_sum[0] & y_carry[0]) | (y_sum[0] & y_term_second) | (y_carry[0] & y_term_second)) <<< 1;
  assign y_sum[2]   = y_sum[1] ^ y_carry[1] ^ WIDTH'(y_constant);
  assign y_carry[2] = ((y_sum[1] & y_carry[1]) | (y_sum[1] & WIDTH'(y_constant)) | (y_carry[1] & WIDTH'(y_constant))) <<< 1;

  assign out_x = x_sum[2] + x_carry[2];
  assign out_y = y_sum[2] + y_carry[2];

endmodule
