// ============================================================================
// tda_cordic_rotate.sv
// Two CORDIC micro-rotations with a selectable shift
// ============================================================================

module tda_cordic_rotate #(
  parameter int WIDTH = 34
) (
  input  logic [3:0]              index,
  input  logic                    positive_first,
  input  logic                    positive_second,
  input  logic signed [WIDTH-1:0] in_x,
  input  logic signed [WIDTH-1:0] in_y,
  output logic signed [WIDTH-1:0] out_x,
  output logic signed [WIDTH-1:0] out_y
);

  // Rotation pair k applies shifts 2k + 3 and 2k + 4
  localparam int BASE = 3;

  logic signed [WIDTH-1:0] x_shifted;
  logic signed [WIDTH-1:0] y_shifted;
  logic signed [WIDTH-1:0] x_middle;
  logic signed [WIDTH-1:0] y_middle;
  logic signed [WIDTH-1:0] x_middle_shifted;
  logic signed [WIDTH-1:0] y_middle_shifted;

  // ==========================================================================
  // First rotation
  // ==========================================================================

  tda_cordic_shift #(
    .WIDTH (WIDTH),
    .BASE  (BASE)
  ) u_shift_x (
    .index (index),
    .in    (in_x),
    .out   (x_shifted)
  );

  tda_cordic_shift #(
    .WIDTH (WIDTH),
    .BASE  (BASE)
  ) u_shift_y (
    .index (index),
    .in    (in_y),
    .out   (y_shifted)
  );

  // A positive residual turns the vector counterclockwise
  assign x_middle = in_x + (y_shifted ^ {WIDTH{positive_first}}) + WIDTH'(positive_first);
  assign y_middle = in_y + (x_shifted ^ {WIDTH{!positive_first}}) + WIDTH'(!positive_first);

  // ==========================================================================
  // Second rotation
  // ==========================================================================

  tda_cordic_shift #(
    .WIDTH (WIDTH),
    .BASE  (BASE + 1)
  ) u_shift_x_middle (
    .index (index),
    .in    (x_middle),
    .out   (x_middle_shifted)
  );

  tda_cordic_shift #(
    .WIDTH (WIDTH),
    .BASE  (BASE + 1)
  ) u_shift_y_middle (
    .index (index),
    .in    (y_middle),
    .out   (y_middle_shifted)
  );

  assign out_x = x_middle + (y_middle_shifted ^ {WIDTH{positive_second}}) + WIDTH'(positive_second);
  assign out_y = y_middle + (x_middle_shifted ^ {WIDTH{!positive_second}}) + WIDTH'(!positive_second);

endmodule
