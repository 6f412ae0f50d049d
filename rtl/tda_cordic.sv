// ============================================================================
// tda_cordic.sv
// Time-shared CORDIC for grid position and step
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
  output logic        result_skipped,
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

  // atan(2^-i) in units of 2^-26 turn for i = 0 to 2
  localparam logic signed [26:0] ANGLE_0 = 27'sd8388608;
  localparam logic signed [26:0] ANGLE_1 = 27'sd4952084;
  localparam logic signed [26:0] ANGLE_2 = 27'sd2616545;

  // The radius vector stays below 2^32 in magnitude (x0 < 0.6073 x 2^32 before
  // the gain of 1.6468) and the step and unit vectors below 2^23 (PIXEL_STEP up
  // to 2047). No sum can wrap, so these widths give the same results as 42-
  // and 26-bit paths.
  localparam int RADIUS_BITS = 34;
  localparam int STEP_BITS   = 24;

  localparam logic signed [STEP_BITS-1:0] UNIT_X0 = STEP_BITS'(KINV >> 2);

  // An engine is busy for ten cycles, so three engines take any sample that
  // has at most two others in the nine cycles before it.
  localparam int ENGINES = 3;

  // Cycles from the claim to the result
  localparam int SKIP_DELAY = 10;

  logic signed [26:0]            angle_start;
  logic signed [26:0]            angle_middle;
  logic                          positive_start_first;
  logic                          positive_start_second;

  logic [1:0]                    quadrant;
  logic [10:0]                   bin;
  logic signed [26:0]            angle_residual;
  logic [1:0]                    direction_start;

  logic                          claim_valid;
  logic [1:0]                    claim_quadrant;
  logic [10:0]                   claim_bin;
  logic signed [26:0]            claim_angle;
  logic [2:0]                    claim_direction;
  logic [47:0]                   radius_wide;
  logic [47:0]                   radius_product;
  logic [31:0]                   radius_x0;
  logic signed [STEP_BITS-1:0]   step_x0;

  logic [ENGINES-1:0]            engine_free;
  logic [ENGINES-1:0]            engine_start;
  logic                          skip;
  logic [SKIP_DELAY-1:0]         skip_delay;

  logic signed [RADIUS_BITS-1:0] radius_x_first;
  logic signed [RADIUS_BITS-1:0] radius_y_first;
  logic signed [STEP_BITS-1:0]   step_x_first;
  logic signed [STEP_BITS-1:0]   step_y_first;
  logic signed [STEP_BITS-1:0]   unit_x_first;
  logic signed [STEP_BITS-1:0]   unit_y_first;

  logic                          engine_finish   [ENGINES];
  logic                          engine_positive [ENGINES];
  logic [1:0]                    engine_quadrant [ENGINES];
  logic [10:0]                   engine_bin      [ENGINES];
  logic signed [RADIUS_BITS-1:0] engine_radius_x [ENGINES];
  logic signed [RADIUS_BITS-1:0] engine_radius_y [ENGINES];
  logic signed [STEP_BITS-1:0]   engine_step_x   [ENGINES];
  logic signed [STEP_BITS-1:0]   engine_step_y   [ENGINES];
  logic signed [STEP_BITS-1:0]   engine_unit_x   [ENGINES];
  logic signed [STEP_BITS-1:0]   engine_unit_y   [ENGINES];

  logic                          last_valid;
  logic                          last_positive;
  logic [1:0]                    last_quadrant;
  logic [10:0]                   last_bin;
  logic signed [RADIUS_BITS-1:0] last_radius_x;
  logic signed [RADIUS_BITS-1:0] last_radius_y;
  logic signed [STEP_BITS-1:0]   last_step_x;
  logic signed [STEP_BITS-1:0]   last_step_y;
  logic signed [STEP_BITS-1:0]   last_unit_x;
  logic signed [STEP_BITS-1:0]   last_unit_y;

  // ==========================================================================
  // Quadrant and micro-rotations 0 and 1 of the angle
  // ==========================================================================

  // The quadrant is the nearest quarter turn, and the residual the low 20 bits as a signed value
  assign angle_start = {{3{capture_angle[19]}}, capture_angle[19:0], 4'd0};

  assign positive_start_first  = !angle_start[26];
  assign angle_middle          = positive_start_first ? angle_start - ANGLE_0 : angle_start + ANGLE_0;
  assign positive_start_second = !angle_middle[26];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quadrant        <= 2'd0;
      bin             <= 11'd0;
      angle_residual  <= 27'sd0;
      direction_start <= 2'd0;
    end else begin
      quadrant        <= capture_angle[21:20] + {1'b0, capture_angle[19]};
      bin             <= capture_angle[21:11];
      direction_start <= {positive_start_second, positive_start_first};
      angle_residual  <= positive_start_second ? angle_middle - ANGLE_1 : angle_middle + ANGLE_1;
    end
  end

  // ==========================================================================
  // Micro-rotation 2 of the angle and start vectors
  // ==========================================================================

  // KINV in signed digits, 2^23 + 2^21 - 2^18 - 2^15 - 2^12 + 2^10 + 2^8 - 2^4 - 2^2 + 1,
  // which needs ten partial products instead of fifteen
  assign radius_wide    = 48'(sample_radius);
  assign radius_product = (radius_wide << 23) + (radius_wide << 21) - (radius_wide << 18) - (radius_wide << 15)
                        - (radius_wide << 12) + (radius_wide << 10) + (radius_wide << 8) - (radius_wide << 4)
                        - (radius_wide << 2) + radius_wide;

  // Radius vector, 16 fraction bits, and step vector, 22 fraction bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_valid     <= 1'b0;
      claim_quadrant  <= 2'd0;
      claim_bin       <= 11'd0;
      claim_angle     <= 27'sd0;
      claim_direction <= 3'd0;
      radius_x0       <= 32'd0;
      step_x0         <= '0;
    end else begin
      claim_valid     <= sample_valid;
      claim_quadrant  <= quadrant;
      claim_bin       <= bin;
      claim_angle     <= angle_residual[26] ? angle_residual + ANGLE_2 : angle_residual - ANGLE_2;
      claim_direction <= {!angle_residual[26], direction_start};
      radius_x0       <= 32'(radius_product >> 16);
      step_x0         <= STEP_BITS'((35'(pixel_step) * 35'(KINV)) >> 12);
    end
  end

  // ==========================================================================
  // Engine claim
  // ==========================================================================

  // The lowest free engine takes the sample. A sample that finds every engine
  // busy still leaves at the normal time, marked as skipped, so that the
  // position queue ages and counts it like any other.
  always_comb begin
    engine_start = '0;
    skip         = claim_valid;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (skip && engine_free[engine]) begin
        engine_start[engine] = 1'b1;
        skip                 = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_delay <= '0;
    end else begin
      skip_delay <= {skip_delay[SKIP_DELAY-2:0], skip};
    end
  end

  // ==========================================================================
  // Micro-rotations 0 to 2
  // ==========================================================================

  tda_cordic_first #(
    .WIDTH (RADIUS_BITS)
  ) u_radius_first (
    .positive (claim_direction),
    .in_x     ({{(RADIUS_BITS - 32){1'b0}}, radius_x0}),
    .out_x    (radius_x_first),
    .out_y    (radius_y_first)
  );

  tda_cordic_first #(
    .WIDTH (STEP_BITS)
  ) u_step_first (
    .positive (claim_direction),
    .in_x     (step_x0),
    .out_x    (step_x_first),
    .out_y    (step_y_first)
  );

  tda_cordic_first #(
    .WIDTH (STEP_BITS)
  ) u_unit_first (
    .positive (claim_direction),
    .in_x     (UNIT_X0),
    .out_x    (unit_x_first),
    .out_y    (unit_y_first)
  );


  // ==========================================================================
  // Engines for micro-rotations 3 to 20
  // ==========================================================================

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    tda_cordic_engine #(
      .RADIUS_BITS (RADIUS_BITS),
      .STEP_BITS   (STEP_BITS)
    ) u_engine (
      .clk            (clk),
      .rst_n          (rst_n),
      .start          (engine_start[engine]),
      .start_angle    (claim_angle),
      .first_quadrant (claim_quadrant),
      .first_bin      (claim_bin),
      .first_radius_x (radius_x_first),
      .first_radius_y (radius_y_first),
      .first_step_x   (step_x_first),
      .first_step_y   (step_y_first),
      .first_unit_x   (unit_x_first),
      .first_unit_y   (unit_y_first),
      .free           (engine_free[engine]),
      .finish         (engine_finish[engine]),
      .positive_last  (engine_positive[engine]),
      .quadrant       (engine_quadrant[engine]),
      .bin            (engine_bin[engine]),
      .radius_x       (engine_radius_x[engine]),
      .radius_y       (engine_radius_y[engine]),
      .step_x         (engine_step_x[engine]),
      .step_y         (engine_step_y[engine]),
      .unit_x         (engine_unit_x[engine]),
      .unit_y         (engine_unit_y[engine])
    );
  end

  // ==========================================================================
  // Finished engine
  // ==========================================================================

  // Claims are at least a cycle apart, so at most one engine finishes per cycle
  always_comb begin
    last_valid    = skip_delay[SKIP_DELAY-1];
    last_positive = 1'b0;
    last_quadrant = 2'd0;
    last_bin      = 11'd0;
    last_radius_x = '0;
    last_radius_y = '0;
    last_step_x   = '0;
    last_step_y   = '0;
    last_unit_x   = '0;
    last_unit_y   = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (engine_finish[engine]) begin
        last_valid    = 1'b1;
        last_positive = last_positive | engine_positive[engine];
        last_quadrant = last_quadrant | engine_quadrant[engine];
        last_bin      = last_bin | engine_bin[engine];
        last_radius_x = last_radius_x | engine_radius_x[engine];
        last_radius_y = last_radius_y | engine_radius_y[engine];
        last_step_x   = last_step_x | engine_step_x[engine];
        last_step_y   = last_step_y | engine_step_y[engine];
        last_unit_x   = last_unit_x | engine_unit_x[engine];
        last_unit_y   = last_unit_y | engine_unit_y[engine];
      end
    end
  end

  assign result_skipped = skip_delay[SKIP_DELAY-1];

  // ==========================================================================
  // Micro-rotation 21 with rounding and quadrant
  // ==========================================================================

  tda_cordic_final #(
    .RADIUS_BITS (RADIUS_BITS),
    .STEP_BITS   (STEP_BITS)
  ) u_final (
    .center_x      (center_x),
    .center_y      (center_y),
    .in_valid      (last_valid),
    .in_positive   (last_positive),
    .in_quadrant   (last_quadrant),
    .in_bin        (last_bin),
    .in_radius_x   (last_radius_x),
    .in_radius_y   (last_radius_y),
    .in_step_x     (last_step_x),
    .in_step_y     (last_step_y),
    .in_unit_x     (last_unit_x),
    .in_unit_y     (last_unit_y),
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
