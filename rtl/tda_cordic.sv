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

  // Sample from the spiral unit, angle one cycle ahead of the radius
  input  logic [21:0] capture_angle,
  input  logic        sample_valid,
  input  logic [23:0] sample_radius,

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

  // Reciprocal CORDIC gain, 24 fraction bits, truncated
  localparam logic [23:0] KINV = 24'd10188013;

  // atan(2^-i) in units of 2^-26 turn
  localparam logic signed [26:0] ANGLE [22] = '{
    27'sd8388608, 27'sd4952084, 27'sd2616545, 27'sd1328199, 27'sd666677,
    27'sd333664,  27'sd166872,  27'sd83441,   27'sd41721,   27'sd20861,
    27'sd10430,   27'sd5215,    27'sd2608,    27'sd1304,    27'sd652,
    27'sd326,     27'sd163,     27'sd81,      27'sd41,      27'sd20,
    27'sd10,      27'sd5
  };

  // The radius vector stays below 2^32 in magnitude (x0 < 0.6073 x 2^32 before
  // the gain of 1.6468) and the step and unit vectors below 2^23 (PIXEL_STEP up
  // to 2047). No sum can wrap, so these widths give the same results as 42-
  // and 26-bit paths.
  localparam int RADIUS_BITS = 34;
  localparam int STEP_BITS   = 24;

  localparam logic signed [STEP_BITS-1:0] UNIT_X0 = STEP_BITS'(KINV >> 2);

  // Angle stages 0 to 10 find two directions each and run one stage ahead of
  // the vectors. Vector stage 0 is the start vector, stage 1 holds rotations
  // 0 to 2 and stage k rotations up to 2k. direction[j] is registered with
  // vector stage j - 2.
  localparam int ANGLE_STAGES  = 11;
  localparam int VECTOR_STAGES = 11;

  logic signed [26:0] angle_in       [ANGLE_STAGES];
  logic signed [26:0] angle_below    [ANGLE_STAGES];
  logic signed [26:0] angle_above    [ANGLE_STAGES];
  logic               positive_first [ANGLE_STAGES];
  logic               positive_second[ANGLE_STAGES];
  logic signed [26:0] angle_residual [ANGLE_STAGES-1];
  logic [21:0]        direction      [ANGLE_STAGES+2];

  logic [1:0]         quadrant;
  logic [10:0]        bin;

  logic [31:0]        radius_x0;
  logic signed [STEP_BITS-1:0] step_x0;

  logic               vector_valid    [VECTOR_STAGES];
  logic [1:0]         vector_quadrant [VECTOR_STAGES];
  logic [10:0]        vector_bin      [VECTOR_STAGES];
  logic signed [RADIUS_BITS-1:0] radius_x        [VECTOR_STAGES];
  logic signed [RADIUS_BITS-1:0] radius_y        [VECTOR_STAGES];
  logic signed [STEP_BITS-1:0] step_x          [VECTOR_STAGES];
  logic signed [STEP_BITS-1:0] step_y          [VECTOR_STAGES];
  logic signed [STEP_BITS-1:0] unit_x          [VECTOR_STAGES];
  logic signed [STEP_BITS-1:0] unit_y          [VECTOR_STAGES];

  logic signed [RADIUS_BITS-1:0] radius_x_next   [VECTOR_STAGES];
  logic signed [RADIUS_BITS-1:0] radius_y_next   [VECTOR_STAGES];
  logic signed [STEP_BITS-1:0] step_x_next     [VECTOR_STAGES];
  logic signed [STEP_BITS-1:0] step_y_next     [VECTOR_STAGES];
  logic signed [STEP_BITS-1:0] unit_x_next     [VECTOR_STAGES];
  logic signed [STEP_BITS-1:0] unit_y_next     [VECTOR_STAGES];

  // ==========================================================================
  // Quadrant and residual angle
  // ==========================================================================

  // Nearest multiple of a quarter turn; the residual is the low 20 bits as a signed value
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quadrant <= 2'd0;
      bin      <= 11'd0;
    end else begin
      quadrant <= capture_angle[21:20] + {1'b0, capture_angle[19]};
      bin      <= capture_angle[21:11];
    end
  end

  assign angle_in[0] = {{3{capture_angle[19]}}, capture_angle[19:0], 4'd0};

  // ==========================================================================
  // Angle path
  // ==========================================================================

  assign direction[0] = 22'd0;

  for (genvar stage = 0; stage < ANGLE_STAGES; stage++) begin : g_angle
    if (stage > 0) begin : g_input
      assign angle_in[stage] = angle_residual[stage - 1];
    end

    // Both signs of the first step and all four sums of the pair are formed
    // from the stage input, so one adder and a select lie in the cycle.
    assign positive_first[stage]  = !angle_in[stage][26];
    assign angle_below[stage]     = angle_in[stage] - ANGLE[2 * stage];
    assign angle_above[stage]     = angle_in[stage] + ANGLE[2 * stage];
    assign positive_second[stage] = positive_first[stage] ? !angle_below[stage][26] : !angle_above[stage][26];

    if (stage < ANGLE_STAGES - 1) begin : g_residual
      logic signed [26:0] residual_below_below;
      logic signed [26:0] residual_below_above;
      logic signed [26:0] residual_above_below;
      logic signed [26:0] residual_above_above;

      assign residual_below_below = angle_in[stage] - (ANGLE[2 * stage] + ANGLE[2 * stage + 1]);
      assign residual_below_above = angle_in[stage] - (ANGLE[2 * stage] - ANGLE[2 * stage + 1]);
      assign residual_above_below = angle_in[stage] + (ANGLE[2 * stage] - ANGLE[2 * stage + 1]);
      assign residual_above_above = angle_in[stage] + (ANGLE[2 * stage] + ANGLE[2 * stage + 1]);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          angle_residual[stage] <= 27'sd0;
        end else begin
          case ({positive_first[stage], positive_second[stage]})
            2'b11:   angle_residual[stage] <= residual_below_below;
            2'b10:   angle_residual[stage] <= residual_below_above;
            2'b01:   angle_residual[stage] <= residual_above_below;
            default: angle_residual[stage] <= residual_above_above;
          endcase
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        direction[stage + 1] <= 22'd0;
      end else begin
        direction[stage + 1]                <= direction[stage];
        direction[stage + 1][2 * stage]     <= positive_first[stage];
        direction[stage + 1][2 * stage + 1] <= positive_second[stage];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      direction[ANGLE_STAGES + 1] <= 22'd0;
    end else begin
      direction[ANGLE_STAGES + 1] <= direction[ANGLE_STAGES];
    end
  end

  // ==========================================================================
  // Start vectors
  // ==========================================================================

  // Radius vector, 16 fraction bits, and step vector, 22 fraction bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      radius_x0 <= 32'd0;
      step_x0   <= '0;
    end else begin
      radius_x0 <= 32'((48'(sample_radius) * 48'(KINV)) >> 16);
      step_x0   <= STEP_BITS'((35'(pixel_step) * 35'(KINV)) >> 12);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_valid[0]    <= 1'b0;
      vector_quadrant[0] <= 2'd0;
      vector_bin[0]      <= 11'd0;
    end else begin
      vector_valid[0]    <= sample_valid;
      vector_quadrant[0] <= quadrant;
      vector_bin[0]      <= bin;
    end
  end

  assign radius_x[0] = {{(RADIUS_BITS - 32){1'b0}}, radius_x0};
  assign radius_y[0] = '0;
  assign step_x[0]   = step_x0;
  assign step_y[0]   = '0;
  assign unit_x[0]   = UNIT_X0;
  assign unit_y[0]   = '0;

  // ==========================================================================
  // Micro-rotations 0 to 2
  // ==========================================================================

  tda_cordic_first #(
    .WIDTH (RADIUS_BITS)
  ) u_radius_first (
    .positive (direction[2][2:0]),
    .in_x     (radius_x[0]),
    .out_x    (radius_x_next[0]),
    .out_y    (radius_y_next[0])
  );

  tda_cordic_first #(
    .WIDTH (STEP_BITS)
  ) u_step_first (
    .positive (direction[2][2:0]),
    .in_x     (step_x[0]),
    .out_x    (step_x_next[0]),
    .out_y    (step_y_next[0])
  );

  tda_cordic_first #(
    .WIDTH (STEP_BITS)
  ) u_unit_first (
    .positive (direction[2][2:0]),
    .in_x     (unit_x[0]),
    .out_x    (unit_x_next[0]),
    .out_y    (unit_y_next[0])
  );

  // ==========================================================================
  // Micro-rotations 3 to 20, two per stage
  // ==========================================================================

  for (genvar stage = 1; stage < VECTOR_STAGES - 1; stage++) begin : g_vector
    tda_cordic_stage #(
      .WIDTH     (RADIUS_BITS),
      .ITERATION (2 * stage + 1)
    ) u_radius (
      .positive_first  (direction[stage + 2][2 * stage + 1]),
      .positive_second (direction[stage + 2][2 * stage + 2]),
      .in_x            (radius_x[stage]),
      .in_y            (radius_y[stage]),
      .out_x           (radius_x_next[stage]),
      .out_y           (radius_y_next[stage])
    );

    tda_cordic_stage #(
      .WIDTH     (STEP_BITS),
      .ITERATION (2 * stage + 1)
    ) u_step (
      .positive_first  (direction[stage + 2][2 * stage + 1]),
      .positive_second (direction[stage + 2][2 * stage + 2]),
      .in_x            (step_x[stage]),
      .in_y            (step_y[stage]),
      .out_x           (step_x_next[stage]),
      .out_y           (step_y_next[stage])
    );

    tda_cordic_stage #(
      .WIDTH     (STEP_BITS),
      .ITERATION (2 * stage + 1)
    ) u_unit (
      .positive_first  (direction[stage + 2][2 * stage + 1]),
      .positive_second (direction[stage + 2][2 * stage + 2]),
      .in_x            (unit_x[stage]),
      .in_y            (unit_y[stage]),
      .out_x           (unit_x_next[stage]),
      .out_y           (unit_y_next[stage])
    );
  end

  // ==========================================================================
  // Vector registers
  // ==========================================================================

  for (genvar stage = 1; stage < VECTOR_STAGES; stage++) begin : g_register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        vector_valid[stage]    <= 1'b0;
        vector_quadrant[stage] <= 2'd0;
        vector_bin[stage]      <= 11'd0;
        radius_x[stage]        <= '0;
        radius_y[stage]        <= '0;
        step_x[stage]          <= '0;
        step_y[stage]          <= '0;
        unit_x[stage]          <= '0;
        unit_y[stage]          <= '0;
      end else begin
        vector_valid[stage]    <= vector_valid[stage - 1];
        vector_quadrant[stage] <= vector_quadrant[stage - 1];
        vector_bin[stage]      <= vector_bin[stage - 1];
        radius_x[stage]        <= radius_x_next[stage - 1];
        radius_y[stage]        <= radius_y_next[stage - 1];
        step_x[stage]          <= step_x_next[stage - 1];
        step_y[stage]          <= step_y_next[stage - 1];
        unit_x[stage]          <= unit_x_next[stage - 1];
        unit_y[stage]          <= unit_y_next[stage - 1];
      end
    end
  end

  // ==========================================================================
  // Micro-rotation 21 with rounding and quadrant
  // ==========================================================================

  tda_cordic_final #(
    .RADIUS_BITS (RADIUS_BITS),
    .STEP_BITS   (STEP_BITS)
  ) u_final (
    .center_x      (center_x),
    .center_y      (center_y),
    .in_valid      (vector_valid[VECTOR_STAGES - 1]),
    .in_positive   (direction[ANGLE_STAGES + 1][21]),
    .in_quadrant   (vector_quadrant[VECTOR_STAGES - 1]),
    .in_bin        (vector_bin[VECTOR_STAGES - 1]),
    .in_radius_x   (radius_x[VECTOR_STAGES - 1]),
    .in_radius_y   (radius_y[VECTOR_STAGES - 1]),
    .in_step_x     (step_x[VECTOR_STAGES - 1]),
    .in_step_y     (step_y[VECTOR_STAGES - 1]),
    .in_unit_x     (unit_x[VECTOR_STAGES - 1]),
    .in_unit_y     (unit_y[VECTOR_STAGES - 1]),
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
