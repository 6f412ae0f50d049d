// ============================================================================
// tda_cordic_stage.sv
// Two CORDIC micro-rotations of one vector
// ============================================================================

module tda_cordic_stage #(
  parameter int WIDTH     = 34,
  parameter int ITERATION = 1
) (
  input  logic                    positive_first,
  input  logic                    positive_second,
  input  logic signed [WIDTH-1:0] in_x,
  input  logic signed [WIDTH-1:0] in_y,
  output logic signed [WIDTH-1:0] out_x,
  output logic signed [WIDTH-1:0] out_y
);

  localparam int SHIFT = ITERATION;
  localparam int NEXT  = ITERATION + 1;

  // The second rotation needs x' >>> NEXT and y' >>> NEXT of the first one.
  // Each is the sum of the shifted operands plus the carry out of their low
  // NEXT bits, so both rotations reduce to one multi-operand add per axis
  // instead of two chained carry chains. A positive residual turns the vector
  // counterclockwise, and a subtraction adds the complement and a carry.

  logic signed [WIDTH-1:0] x_term;
  logic signed [WIDTH-1:0] y_term;
  logic                    x_carry_in;
  logic                    y_carry_in;

  logic signed [WIDTH-1:0] x_high;
  logic signed [WIDTH-1:0] y_high;
  logic signed [WIDTH-1:0] x_term_high;
  logic signed [WIDTH-1:0] y_term_high;
  logic                    x_low_carry;
  logic                    y_low_carry;

  logic signed [WIDTH-1:0] x_second;
  logic signed [WIDTH-1:0] x_term_second;
  logic signed [WIDTH-1:0] y_second;
  logic signed [WIDTH-1:0] y_term_second;
  logic [1:0]              x_constant;
  logic [1:0]              y_constant;
  logic [WIDTH-1:0]        x_sum   [3];
  logic [WIDTH-1:0]        x_carry [3];
  logic [WIDTH-1:0]        y_sum   [3];
  logic [WIDTH-1:0]        y_carry [3];

  // ==========================================================================
  // First rotation, x' = x + x_term + x_carry_in, y' = y + y_term + y_carry_in
  // ==========================================================================

  assign x_term     = positive_first ? ~(in_y >>> SHIFT) : (in_y >>> SHIFT);
  assign y_term     = positive_first ? (in_x >>> SHIFT) : ~(in_x >>> SHIFT);
  assign x_carry_in = positive_first;
  assign y_carry_in = !positive_first;

  // ==========================================================================
  // First results shifted for the second rotation
  // ==========================================================================

  assign x_high      = in_x >>> NEXT;
  assign y_high      = in_y >>> NEXT;
  assign x_term_high = x_term >>> NEXT;
  assign y_term_high = y_term >>> NEXT;

  assign x_low_carry = 1'(({1'b0, in_x[NEXT-1:0]} + {1'b0, x_term[NEXT-1:0]} + (NEXT + 1)'(x_carry_in)) >> NEXT);
  assign y_low_carry = 1'(({1'b0, in_y[NEXT-1:0]} + {1'b0, y_term[NEXT-1:0]} + (NEXT + 1)'(y_carry_in)) >> NEXT);

  // ==========================================================================
  // Second rotation, one sum per axis
  // ==========================================================================

  // x'' = x' - (y' >>> NEXT) when positive, else x' + (y' >>> NEXT)
  assign x_second      = positive_second ? ~y_high : y_high;
  assign x_term_second = positive_second ? ~y_term_high : y_term_high;
  assign x_constant    = 2'(x_carry_in) + (positive_second ? 2'd2 - 2'(y_low_carry) : 2'(y_low_carry));

  // y'' = y' + (x' >>> NEXT) when positive, else y' - (x' >>> NEXT)
  assign y_second      = positive_second ? x_high : ~x_high;
  assign y_term_second = positive_second ? x_term_high : ~x_term_high;
  assign y_constant    = 2'(y_carry_in) + (positive_second ? 2'(x_low_carry) : 2'd2 - 2'(x_low_carry));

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

  assign y_sum[0]   = in_y ^ y_term ^ y_second;
  assign y_carry[0] = ((in_y & y_term) | (in_y & y_second) | (y_term & y_second)) <<< 1;
  assign y_sum[1]   = y_sum[0] ^ y_carry[0] ^ y_term_second;
  assign y_carry[1] = ((y_sum[0] & y_carry[0]) | (y_sum[0] & y_term_second) | (y_carry[0] & y_term_second)) <<< 1;
  assign y_sum[2]   = y_sum[1] ^ y_carry[1] ^ WIDTH'(y_constant);
  assign y_carry[2] = ((y_sum[1] & y_carry[1]) | (y_sum[1] & WIDTH'(y_constant)) | (y_carry[1] & WIDTH'(y_constant))) <<< 1;

  assign out_x = x_sum[2] + x_carry[2];
  assign out_y = y_sum[2] + y_carry[2];

endmodule
