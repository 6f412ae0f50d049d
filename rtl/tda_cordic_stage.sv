// ============================================================================
// tda_cordic_stage.sv
// Two CORDIC micro-rotations with fixed shifts
// ============================================================================

module tda_cordic_stage #(
  parameter  int STAGE    = 2,
  localparam int IN_BITS  = tda_cordic_pkg::residual_bits(2 * STAGE),
  localparam int OUT_BITS = tda_cordic_pkg::residual_bits(2 * STAGE + 2)
) (
  input  logic                                            clk,
  input  logic                                            rst_n,

  input  logic signed [tda_cordic_pkg::VECTOR_BITS-1:0]   in_x,
  input  logic signed [tda_cordic_pkg::VECTOR_BITS-1:0]   in_y,
  input  logic signed [IN_BITS-1:0]                       in_z,

  output logic signed [tda_cordic_pkg::VECTOR_BITS-1:0]   out_x,
  output logic signed [tda_cordic_pkg::VECTOR_BITS-1:0]   out_y,
  output logic signed [OUT_BITS-1:0]                      out_z
);

  import tda_cordic_pkg::*;

  // Stage s applies rotations 2s and 2s + 1
  localparam int FIRST       = 2 * STAGE;
  localparam int SECOND      = FIRST + 1;
  localparam int MIDDLE_BITS = residual_bits(SECOND);

  localparam logic signed [IN_BITS-1:0]     FIRST_UP    = IN_BITS'(angle_constant(FIRST));
  localparam logic signed [IN_BITS-1:0]     FIRST_DOWN  = IN_BITS'(-angle_constant(FIRST));
  localparam logic signed [MIDDLE_BITS-1:0] SECOND_UP   = MIDDLE_BITS'(angle_constant(SECOND));
  localparam logic signed [MIDDLE_BITS-1:0] SECOND_DOWN = MIDDLE_BITS'(-angle_constant(SECOND));

  logic                          first_positive;
  logic signed [IN_BITS-1:0]     first_angle;
  logic signed [MIDDLE_BITS-1:0] z_middle;
  logic                          second_positive;
  logic signed [MIDDLE_BITS-1:0] second_angle;
  logic signed [OUT_BITS-1:0]    z_next;

  logic signed [VECTOR_BITS-1:0] first_x_shifted;
  logic signed [VECTOR_BITS-1:0] first_y_shifted;
  logic [VECTOR_BITS-1:0]        first_x_term;
  logic [VECTOR_BITS-1:0]        first_y_term;
  logic signed [VECTOR_BITS-1:0] x_middle;
  logic signed [VECTOR_BITS-1:0] y_middle;
  logic signed [VECTOR_BITS-1:0] second_x_shifted;
  logic signed [VECTOR_BITS-1:0] second_y_shifted;
  logic [VECTOR_BITS-1:0]        second_x_term;
  logic [VECTOR_BITS-1:0]        second_y_term;
  logic signed [VECTOR_BITS-1:0] x_next;
  logic signed [VECTOR_BITS-1:0] y_next;

  // ==========================================================================
  // Angle residual
  // ==========================================================================

  // The residual narrows, so each sum is formed at the width of its operand
  // and cut to the width of its bound.
  assign first_positive  = !in_z[IN_BITS-1];
  assign first_angle     = first_positive ? FIRST_DOWN : FIRST_UP;
  assign z_middle        = MIDDLE_BITS'(in_z + first_angle);

  assign second_positive = !z_middle[MIDDLE_BITS-1];
  assign second_angle    = second_positive ? SECOND_DOWN : SECOND_UP;
  assign z_next          = OUT_BITS'(z_middle + second_angle);

  // ==========================================================================
  // Rotations
  // ==========================================================================

  // The shifts are taken on their own, because a shift inside an unsigned
  // expression would not extend the sign. x - (y >>> i) is then formed as
  // x + ~(y >>> i) + 1, one carry chain with the direction on the operand and
  // the carry in.
  assign first_x_shifted  = in_y >>> FIRST;
  assign first_y_shifted  = in_x >>> FIRST;
  assign first_x_term     = first_x_shifted ^ {VECTOR_BITS{first_positive}};
  assign first_y_term     = first_y_shifted ^ {VECTOR_BITS{!first_positive}};
  assign x_middle         = in_x + first_x_term + VECTOR_BITS'(first_positive);
  assign y_middle         = in_y + first_y_term + VECTOR_BITS'(!first_positive);

  assign second_x_shifted = y_middle >>> SECOND;
  assign second_y_shifted = x_middle >>> SECOND;
  assign second_x_term    = second_x_shifted ^ {VECTOR_BITS{second_positive}};
  assign second_y_term    = second_y_shifted ^ {VECTOR_BITS{!second_positive}};
  assign x_next           = x_middle + second_x_term + VECTOR_BITS'(second_positive);
  assign y_next           = y_middle + second_y_term + VECTOR_BITS'(!second_positive);

  // ==========================================================================
  // Stage register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_x <= '0;
      out_y <= '0;
      out_z <= '0;
    end else begin
      out_x <= x_next;
      out_y <= y_next;
      out_z <= z_next;
    end
  end

endmodule
