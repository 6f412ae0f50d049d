// ============================================================================
// tda_cordic_stage.sv
// Two CORDIC micro-rotations on three vectors
// ============================================================================

module tda_cordic_stage #(
  parameter int                 ITERATION    = 0,
  parameter logic signed [26:0] ANGLE_FIRST  = 27'sd0,
  parameter logic signed [26:0] ANGLE_SECOND = 27'sd0
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic [1:0]         in_quadrant,
  input  logic [10:0]        in_bin,
  input  logic signed [26:0] in_angle,
  input  logic signed [41:0] in_radius_x,
  input  logic signed [41:0] in_radius_y,
  input  logic signed [25:0] in_step_x,
  input  logic signed [25:0] in_step_y,
  input  logic signed [25:0] in_unit_x,
  input  logic signed [25:0] in_unit_y,

  output logic               out_valid,
  output logic [1:0]         out_quadrant,
  output logic [10:0]        out_bin,
  output logic signed [26:0] out_angle,
  output logic signed [41:0] out_radius_x,
  output logic signed [41:0] out_radius_y,
  output logic signed [25:0] out_step_x,
  output logic signed [25:0] out_step_y,
  output logic signed [25:0] out_unit_x,
  output logic signed [25:0] out_unit_y
);

  localparam int SHIFT_FIRST  = ITERATION;
  localparam int SHIFT_SECOND = ITERATION + 1;

  logic               positive_first;
  logic               positive_second;
  logic signed [26:0] angle_mid;
  logic signed [26:0] angle_next;
  logic signed [41:0] radius_x_mid;
  logic signed [41:0] radius_y_mid;
  logic signed [41:0] radius_x_next;
  logic signed [41:0] radius_y_next;
  logic signed [25:0] step_x_mid;
  logic signed [25:0] step_y_mid;
  logic signed [25:0] step_x_next;
  logic signed [25:0] step_y_next;
  logic signed [25:0] unit_x_mid;
  logic signed [25:0] unit_y_mid;
  logic signed [25:0] unit_x_next;
  logic signed [25:0] unit_y_next;

  // ==========================================================================
  // Angle residual
  // ==========================================================================

  assign positive_first  = !in_angle[26];
  assign angle_mid       = positive_first ? in_angle - ANGLE_FIRST : in_angle + ANGLE_FIRST;
  assign positive_second = !angle_mid[26];
  assign angle_next      = positive_second ? angle_mid - ANGLE_SECOND : angle_mid + ANGLE_SECOND;

  // ==========================================================================
  // First micro-rotation
  // ==========================================================================

  assign radius_x_mid = positive_first ? in_radius_x - (in_radius_y >>> SHIFT_FIRST)
                                       : in_radius_x + (in_radius_y >>> SHIFT_FIRST);
  assign radius_y_mid = positive_first ? in_radius_y + (in_radius_x >>> SHIFT_FIRST)
                                       : in_radius_y - (in_radius_x >>> SHIFT_FIRST);
  assign step_x_mid   = positive_first ? in_step_x - (in_step_y >>> SHIFT_FIRST)
                                       : in_step_x + (in_step_y >>> SHIFT_FIRST);
  assign step_y_mid   = positive_first ? in_step_y + (in_step_x >>> SHIFT_FIRST)
                                       : in_step_y - (in_step_x >>> SHIFT_FIRST);
  assign unit_x_mid   = positive_first ? in_unit_x - (in_unit_y >>> SHIFT_FIRST)
                                       : in_unit_x + (in_unit_y >>> SHIFT_FIRST);
  assign unit_y_mid   = positive_first ? in_unit_y + (in_unit_x >>> SHIFT_FIRST)
                                       : in_unit_y - (in_unit_x >>> SHIFT_FIRST);

  // ==========================================================================
  // Second micro-rotation
  // ==========================================================================

  assign radius_x_next = positive_second ? radius_x_mid - (radius_y_mid >>> SHIFT_SECOND)
                                         : radius_x_mid + (radius_y_mid >>> SHIFT_SECOND);
  assign radius_y_next = positive_second ? radius_y_mid + (radius_x_mid >>> SHIFT_SECOND)
                                         : radius_y_mid - (radius_x_mid >>> SHIFT_SECOND);
  assign step_x_next   = positive_second ? step_x_mid - (step_y_mid >>> SHIFT_SECOND)
                                         : step_x_mid + (step_y_mid >>> SHIFT_SECOND);
  assign step_y_next   = positive_second ? step_y_mid + (step_x_mid >>> SHIFT_SECOND)
                                         : step_y_mid - (step_x_mid >>> SHIFT_SECOND);
  assign unit_x_next   = positive_second ? unit_x_mid - (unit_y_mid >>> SHIFT_SECOND)
                                         : unit_x_mid + (unit_y_mid >>> SHIFT_SECOND);
  assign unit_y_next   = positive_second ? unit_y_mid + (unit_x_mid >>> SHIFT_SECOND)
                                         : unit_y_mid - (unit_x_mid >>> SHIFT_SECOND);

  // ==========================================================================
  // Stage register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      out_quadrant <= 2'd0;
      out_bin      <= 11'd0;
      out_angle    <= 27'sd0;
      out_radius_x <= 42'sd0;
      out_radius_y <= 42'sd0;
      out_step_x   <= 26'sd0;
      out_step_y   <= 26'sd0;
      out_unit_x   <= 26'sd0;
      out_unit_y   <= 26'sd0;
    end else begin
      out_valid    <= in_valid;
      out_quadrant <= in_quadrant;
      out_bin      <= in_bin;
      out_angle    <= angle_next;
      out_radius_x <= radius_x_next;
      out_radius_y <= radius_y_next;
      out_step_x   <= step_x_next;
      out_step_y   <= step_y_next;
      out_unit_x   <= unit_x_next;
      out_unit_y   <= unit_y_next;
    end
  end

endmodule
