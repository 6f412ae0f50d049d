// ============================================================================
// tda_cordic.sv
// Pipelined CORDIC for grid position and step
// ============================================================================

module tda_cordic (
  input  logic        clk,
  input  logic        rst_n,

  // Configuration
  input  logic [10:0] pixel_step,
  input  logic [23:0] center_x,
  input  logic [23:0] center_y,

  // Sample from the spiral unit
  input  logic        sample_valid,
  input  logic [21:0] sample_angle,
  input  logic [31:0] sample_x0,

  // Result, written straight into the position queue
  output logic        result_valid,
  output logic [10:0] result_bin,
  output logic [23:0] result_pos_x,
  output logic [23:0] result_pos_y,
  output logic [11:0] result_step_x,
  output logic [11:0] result_step_y,
  output logic [11:0] result_unit_x,
  output logic [11:0] result_unit_y
);

  // Reciprocal CORDIC gain, 24 fraction bits
  localparam logic [23:0] KINV = 24'd10188013;

  // atan(2^-i) in units of 2^-26 turn
  localparam logic signed [26:0] ANGLE [22] = '{
    27'sd8388608, 27'sd4952084, 27'sd2616545, 27'sd1328199, 27'sd666677,
    27'sd333664,  27'sd166872,  27'sd83441,   27'sd41721,   27'sd20861,
    27'sd10430,   27'sd5215,    27'sd2608,    27'sd1304,    27'sd652,
    27'sd326,     27'sd163,     27'sd81,      27'sd41,      27'sd20,
    27'sd10,      27'sd5
  };

  localparam logic signed [25:0] UNIT_X0 = 26'(KINV >> 2);

  localparam int STAGES = 10;

  logic signed [25:0] step_x0;

  logic [1:0]         quadrant;
  logic signed [26:0] residual;

  logic               stage_valid    [STAGES+1];
  logic [1:0]         stage_quadrant [STAGES+1];
  logic [10:0]        stage_bin      [STAGES+1];
  logic signed [26:0] stage_angle    [STAGES+1];
  logic signed [41:0] stage_radius_x [STAGES+1];
  logic signed [41:0] stage_radius_y [STAGES+1];
  logic signed [25:0] stage_step_x   [STAGES+1];
  logic signed [25:0] stage_step_y   [STAGES+1];
  logic signed [25:0] stage_unit_x   [STAGES+1];
  logic signed [25:0] stage_unit_y   [STAGES+1];

  // ==========================================================================
  // Initial vectors
  // ==========================================================================

  // Step vector, 22 fraction bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_x0 <= 26'sd0;
    end else begin
      step_x0 <= 26'((35'(pixel_step) * 35'(KINV)) >> 12);
    end
  end

  // ==========================================================================
  // Quadrant and residual angle
  // ==========================================================================

  // Nearest multiple of a quarter turn; the residual is the low 20 bits as a signed value
  assign quadrant = sample_angle[21:20] + {1'b0, sample_angle[19]};
  assign residual = {{3{sample_angle[19]}}, sample_angle[19:0], 4'd0};

  assign stage_valid[0]    = sample_valid;
  assign stage_quadrant[0] = quadrant;
  assign stage_bin[0]      = sample_angle[21:11];
  assign stage_angle[0]    = residual;
  assign stage_radius_x[0] = {10'd0, sample_x0};
  assign stage_radius_y[0] = 42'sd0;
  assign stage_step_x[0]   = step_x0;
  assign stage_step_y[0]   = 26'sd0;
  assign stage_unit_x[0]   = UNIT_X0;
  assign stage_unit_y[0]   = 26'sd0;

  // ==========================================================================
  // Micro-rotations 0 to 19
  // ==========================================================================

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    tda_cordic_stage #(
      .ITERATION    (2 * stage),
      .ANGLE_FIRST  (ANGLE[2 * stage]),
      .ANGLE_SECOND (ANGLE[2 * stage + 1])
    ) u_stage (
      .clk          (clk),
      .rst_n        (rst_n),
      .in_valid     (stage_valid[stage]),
      .in_quadrant  (stage_quadrant[stage]),
      .in_bin       (stage_bin[stage]),
      .in_angle     (stage_angle[stage]),
      .in_radius_x  (stage_radius_x[stage]),
      .in_radius_y  (stage_radius_y[stage]),
      .in_step_x    (stage_step_x[stage]),
      .in_step_y    (stage_step_y[stage]),
      .in_unit_x    (stage_unit_x[stage]),
      .in_unit_y    (stage_unit_y[stage]),
      .out_valid    (stage_valid[stage + 1]),
      .out_quadrant (stage_quadrant[stage + 1]),
      .out_bin      (stage_bin[stage + 1]),
      .out_angle    (stage_angle[stage + 1]),
      .out_radius_x (stage_radius_x[stage + 1]),
      .out_radius_y (stage_radius_y[stage + 1]),
      .out_step_x   (stage_step_x[stage + 1]),
      .out_step_y   (stage_step_y[stage + 1]),
      .out_unit_x   (stage_unit_x[stage + 1]),
      .out_unit_y   (stage_unit_y[stage + 1])
    );
  end

  // ==========================================================================
  // Micro-rotations 20 and 21 with rounding and quadrant
  // ==========================================================================

  tda_cordic_final #(
    .ANGLE_FIRST (ANGLE[20])
  ) u_final (
    .center_x      (center_x),
    .center_y      (center_y),
    .in_valid      (stage_valid[STAGES]),
    .in_quadrant   (stage_quadrant[STAGES]),
    .in_bin        (stage_bin[STAGES]),
    .in_angle      (stage_angle[STAGES]),
    .in_radius_x   (stage_radius_x[STAGES]),
    .in_radius_y   (stage_radius_y[STAGES]),
    .in_step_x     (stage_step_x[STAGES]),
    .in_step_y     (stage_step_y[STAGES]),
    .in_unit_x     (stage_unit_x[STAGES]),
    .in_unit_y     (stage_unit_y[STAGES]),
    .result_valid  (result_valid),
    .result_bin    (result_bin),
    .result_pos_x  (result_pos_x),
    .result_pos_y  (result_pos_y),
    .result_step_x (result_step_x),
    .result_step_y (result_step_y),
    .result_unit_x (result_unit_x),
    .result_unit_y (result_unit_y)
  );

endmodule
