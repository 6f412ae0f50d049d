// ============================================================================
// tda_cordic_final.sv
// Last two micro-rotations, rounding and quadrant
// ============================================================================

module tda_cordic_final #(
  parameter int RADIUS_BITS = 34,
  parameter int STEP_BITS   = 24
) (
  input  logic [23:0]                  center_x,
  input  logic [23:0]                  center_y,

  input  logic                         in_valid,
  input  logic                         in_positive,
  input  logic [1:0]                   in_quadrant,
  input  logic [10:0]                  in_bin,
  input  logic signed [RADIUS_BITS-1:0] in_radius_x,
  input  logic signed [RADIUS_BITS-1:0] in_radius_y,
  input  logic signed [STEP_BITS-1:0]  in_step_x,
  input  logic signed [STEP_BITS-1:0]  in_step_y,
  input  logic signed [STEP_BITS-1:0]  in_unit_x,
  input  logic signed [STEP_BITS-1:0]  in_unit_y,

  output logic                         result_valid,
  output logic [10:0]                  result_bin,
  output logic [23:0]                  result_pos_x,
  output logic [23:0]                  result_pos_y,
  output logic [11:0]                  result_step_x,
  output logic [11:0]                  result_step_y,
  output logic [11:0]                  result_unit_x,
  output logic [11:0]                  result_unit_y
);

  localparam int SHIFT = 21;

  // Half an output LSB of the step and unit vectors (22 fraction bits in, 10 out)
  localparam logic [23:0] STEP_HALF = 24'h000800;

  logic        negate_x;
  logic        negate_y;
  logic [31:0] position_offset_x;
  logic [31:0] position_offset_y;
  logic [23:0] step_offset_x;
  logic [23:0] step_offset_y;

  logic [31:0] radius_x_shifted;
  logic [31:0] radius_y_shifted;
  logic [23:0] step_x_shifted;
  logic [23:0] step_y_shifted;
  logic [23:0] unit_x_shifted;
  logic [23:0] unit_y_shifted;

  logic [23:0] position_x;
  logic [23:0] position_y;
  logic [11:0] step_x;
  logic [11:0] step_y;
  logic [11:0] unit_x;
  logic [11:0] unit_y;

  // ==========================================================================
  // Rounding offsets
  // ==========================================================================

  // The quadrant turn negates the x result in quadrants 2 and 3 and the y
  // result in quadrants 1 and 2. A negated output is formed as the complement
  // of (v + ~offset), so the rounding and center add stays one carry chain.
  assign negate_x = in_quadrant[1];
  assign negate_y = in_quadrant[1] ^ in_quadrant[0];

  assign position_offset_x = {(in_quadrant[0] ? center_y : center_x), 8'h80} ^ {32{negate_x}};
  assign position_offset_y = {(in_quadrant[0] ? center_x : center_y), 8'h80} ^ {32{negate_y}};
  assign step_offset_x     = STEP_HALF ^ {24{negate_x}};
  assign step_offset_y     = STEP_HALF ^ {24{negate_y}};

  // ==========================================================================
  // Micro-rotation 21 merged with the offsets
  // ==========================================================================

  // Only the low bits reach the outputs, which wrap at 24 bits
  assign radius_x_shifted = 32'(in_radius_x >>> SHIFT) ^ {32{!in_positive}};
  assign radius_y_shifted = 32'(in_radius_y >>> SHIFT) ^ {32{in_positive}};
  assign step_x_shifted   = 24'(in_step_x >>> SHIFT) ^ {24{!in_positive}};
  assign step_y_shifted   = 24'(in_step_y >>> SHIFT) ^ {24{in_positive}};
  assign unit_x_shifted   = 24'(in_unit_x >>> SHIFT) ^ {24{!in_positive}};
  assign unit_y_shifted   = 24'(in_unit_y >>> SHIFT) ^ {24{in_positive}};

  assign position_x = 24'((32'(in_radius_x) + radius_y_shifted + position_offset_x + 32'(in_positive)) >> 8);
  assign position_y = 24'((32'(in_radius_y) + radius_x_shifted + position_offset_y + 32'(!in_positive)) >> 8);
  assign step_x     = 12'((24'(in_step_x) + step_y_shifted + step_offset_x + 24'(in_positive)) >> 12);
  assign step_y     = 12'((24'(in_step_y) + step_x_shifted + step_offset_y + 24'(!in_positive)) >> 12);
  assign unit_x     = 12'((24'(in_unit_x) + unit_y_shifted + step_offset_x + 24'(in_positive)) >> 12);
  assign unit_y     = 12'((24'(in_unit_y) + unit_x_shifted + step_offset_y + 24'(!in_positive)) >> 12);

  // ==========================================================================
  // Quadrant turn
  // ==========================================================================

  assign result_valid  = in_valid;
  assign result_bin    = in_bin;
  assign result_pos_x  = in_quadrant[0] ? position_y ^ {24{negate_y}} : position_x ^ {24{negate_x}};
  assign result_pos_y  = in_quadrant[0] ? position_x ^ {24{negate_x}} : position_y ^ {24{negate_y}};
  assign result_step_x = in_quadrant[0] ? step_y ^ {12{negate_y}} : step_x ^ {12{negate_x}};
  assign result_step_y = in_quadrant[0] ? step_x ^ {12{negate_x}} : step_y ^ {12{negate_y}};
  assign result_unit_x = in_quadrant[0] ? unit_y ^ {12{negate_y}} : unit_x ^ {12{negate_x}};
  assign result_unit_y = in_quadrant[0] ? unit_x ^ {12{negate_x}} : unit_y ^ {12{negate_y}};

endmodule
