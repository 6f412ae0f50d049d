// ============================================================================
// tda_cordic.sv
// Pipelined CORDIC for grid position and step
// ============================================================================

module tda_cordic (
  input  logic        clk,
  input  logic        rst_n,

  // Configuration; the triple of PIXEL_STEP is copied with it from the APB
  // side, so that no adder lies ahead of the products' Booth selection
  input  logic [10:0] pixel_step,
  input  logic [12:0] step_triple,
  input  logic [23:0] center_x,
  input  logic [23:0] center_y,

  // Sample from the spiral unit, valid one cycle and radius two cycles after
  // the angle
  input  logic [21:0] capture_angle,
  input  logic [10:0] capture_offset,
  input  logic        sample_valid,
  input  logic [23:0] sample_radius,

  // Result, written straight into the position queue
  output logic        result_valid,
  output logic [10:0] result_bin,
  output logic [10:0] result_offset,
  output logic [23:0] result_pos_x,
  output logic [23:0] result_pos_y,
  output logic [11:0] result_step_x,
  output logic [11:0] result_step_y,
  output logic [11:0] result_unit_x,
  output logic [11:0] result_unit_y
);

  import tda_cordic_pkg::*;

  // Residual widths before rotations 0, 2, 3 and 4
  localparam int CAPTURE_BITS = residual_bits(0);
  localparam int START_BITS   = residual_bits(2);
  localparam int MIDDLE_BITS  = residual_bits(3);
  localparam int FIRST_BITS   = residual_bits(4);

  localparam logic signed [CAPTURE_BITS-1:0] ANGLE_0 = CAPTURE_BITS'(angle_constant(0));
  localparam logic signed [CAPTURE_BITS-1:0] ANGLE_1 = CAPTURE_BITS'(angle_constant(1));
  localparam logic signed [MIDDLE_BITS-1:0]  ANGLE_2 = MIDDLE_BITS'(angle_constant(2));

  // Rotations 2 and 3 together: the residual after both is the start
  // residual plus one of four constants, TURN_<2><3>, where P marks a
  // rotation that subtracts its angle (positive residual) and N one that
  // adds it
  localparam logic signed [MIDDLE_BITS-1:0]  TURN_PP = MIDDLE_BITS'(-angle_constant(2) - angle_constant(3));
  localparam logic signed [MIDDLE_BITS-1:0]  TURN_PN = MIDDLE_BITS'(-angle_constant(2) + angle_constant(3));
  localparam logic signed [MIDDLE_BITS-1:0]  TURN_NP = MIDDLE_BITS'( angle_constant(2) - angle_constant(3));
  localparam logic signed [MIDDLE_BITS-1:0]  TURN_NN = MIDDLE_BITS'( angle_constant(2) + angle_constant(3));

  logic signed [CAPTURE_BITS-1:0] angle_start;
  logic                           positive_start;
  logic signed [CAPTURE_BITS-1:0] angle_first;
  logic signed [START_BITS-1:0]   angle_second;

  logic [1:0]                     start_quadrant;
  logic                           start_positive;
  logic signed [START_BITS-1:0]   start_residual;
  logic [10:0]                    start_bin;
  logic [10:0]                    start_offset;

  logic                           positive_third;
  logic signed [MIDDLE_BITS-1:0]  angle_third;
  logic                           positive_fourth;
  logic signed [FIRST_BITS-1:0]   fourth_against;
  logic signed [FIRST_BITS-1:0]   fourth_along;
  logic signed [FIRST_BITS-1:0]   angle_fourth;

  logic [4:0]                     first_index;
  logic signed [FIRST_BITS-1:0]   first_residual;
  logic [2*VECTOR_BITS-1:0]       first_table [32];

  logic [STAGES-1:0]              stage_valid;
  logic [10:0]                    stage_bin    [STAGES];
  logic [10:0]                    stage_offset [STAGES];
  logic [23:0]                    stage_radius [1:STAGES-1];
  logic signed [VECTOR_BITS-1:0]  stage_x      [1:STAGES];
  logic signed [VECTOR_BITS-1:0]  stage_y      [1:STAGES];
  logic signed [FIRST_BITS-1:0]   stage_z      [1:STAGES];
  logic                           stage_second [1:STAGES];

  logic [25:0]                    radius_triple;
  logic signed [UNIT_BITS-1:0]    unit_x;
  logic signed [UNIT_BITS-1:0]    unit_y;

  // ==========================================================================
  // Quadrant and rotations 0 and 1 of the angle
  // ==========================================================================

  // The quadrant is the nearest quarter turn, and the residual the low 20
  // bits as a signed value in units of 2^-26 turn.
  assign angle_start    = {capture_angle[19], capture_angle[19:0], 4'd0};
  assign positive_start = !angle_start[CAPTURE_BITS-1];
  assign angle_first    = positive_start ? angle_start - ANGLE_0 : angle_start + ANGLE_0;

  // Rotation 0 leaves the residual with the opposite sign, so rotation 1
  // always turns against rotation 0.
  assign angle_second   = START_BITS'(positive_start ? angle_first + ANGLE_1 : angle_first - ANGLE_1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_quadrant <= 2'd0;
      start_positive <= 1'b0;
      start_residual <= '0;
      start_bin      <= 11'd0;
      start_offset   <= 11'd0;
    end else begin
      start_quadrant <= capture_angle[21:20] + {1'b0, capture_angle[19]};
      start_positive <= positive_start;
      start_residual <= angle_second;
      start_bin      <= capture_angle[21:11];
      start_offset   <= capture_offset;
    end
  end

  // ==========================================================================
  // Rotations 2 and 3 of the angle
  // ==========================================================================

  // The direction of rotation 3 is the sign of the residual after rotation
  // 2. Both residuals after rotation 3 are formed beside it, each as one
  // addition of a constant, and the sign selects one (carry select), so the
  // two additions are not chained. The sums are taken modulo 2^MIDDLE_BITS
  // and cut to FIRST_BITS, as the truncations of the chained form were
  // (FIRST_BITS < MIDDLE_BITS), so every residual is the same bit for bit.
  // The three additions are written bit by bit: with one side constant but
  // for the direction of rotation 2, the mapper reduces them to a short
  // chain, where a parallel-prefix adder map would add about 130 cells.
  function automatic logic [MIDDLE_BITS-1:0] constant_sum(input logic [MIDDLE_BITS-1:0] value,
                                                          input logic [MIDDLE_BITS-1:0] addend);
    logic                   carry;
    logic [MIDDLE_BITS-1:0] sum;
    carry = 1'b0;
    for (int bit_index = 0; bit_index < MIDDLE_BITS; bit_index++) begin
      sum[bit_index] = value[bit_index] ^ addend[bit_index] ^ carry;
      carry          = (value[bit_index] & addend[bit_index]) | (carry & (value[bit_index] ^ addend[bit_index]));
    end
    return sum;
  endfunction

  assign positive_third  = !start_residual[START_BITS-1];
  assign angle_third     = constant_sum(MIDDLE_BITS'(start_residual), positive_third ? -ANGLE_2 : ANGLE_2);
  assign positive_fourth = !angle_third[MIDDLE_BITS-1];
  assign fourth_against  = FIRST_BITS'(constant_sum(MIDDLE_BITS'(start_residual), positive_third ? TURN_PP : TURN_NP));
  assign fourth_along    = FIRST_BITS'(constant_sum(MIDDLE_BITS'(start_residual), positive_third ? TURN_PN : TURN_NN));
  assign angle_fourth    = positive_fourth ? fourth_against : fourth_along;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_index    <= 5'd0;
      first_residual <= '0;
    end else begin
      first_index    <= {start_quadrant, start_positive, positive_third, positive_fourth};
      first_residual <= angle_fourth;
    end
  end

  // ==========================================================================
  // Vector after rotations 0 to 3, one of 32 constants
  // ==========================================================================

  // The vector starts on an axis and depends on the quadrant and on four
  // directions alone, so edges 2 and 3 register only these and no vector.
  for (genvar entry = 0; entry < 32; entry++) begin : g_first
    localparam logic [2*VECTOR_BITS-1:0] VECTOR = first_vector(entry / 8, 3'(entry % 8));
    assign first_table[entry] = VECTOR;
  end

  assign {stage_x[1], stage_y[1]} = first_table[first_index];
  assign stage_z[1]               = first_residual;

  // The first stage forms the direction of rotation 5 itself, and every
  // stage registers that of the next stage's second rotation.
  assign stage_second[1]          = 1'b0;

  // ==========================================================================
  // Rotations 4 to 21
  // ==========================================================================

  for (genvar stage = 2; stage <= STAGES; stage++) begin : g_stage
    localparam int IN_BITS  = residual_bits(2 * stage);
    localparam int OUT_BITS = residual_bits(2 * stage + 2);

    logic signed [OUT_BITS-1:0] residual;

    tda_cordic_stage #(
      .STAGE (stage)
    ) u_stage (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_x       (stage_x[stage-1]),
      .in_y       (stage_y[stage-1]),
      .in_z       (stage_z[stage-1][IN_BITS-1:0]),
      .in_second  (stage_second[stage-1]),
      .out_x      (stage_x[stage]),
      .out_y      (stage_y[stage]),
      .out_z      (residual),
      .out_second (stage_second[stage])
    );

    assign stage_z[stage] = FIRST_BITS'(residual);
  end

  // ==========================================================================
  // Valid, bin, angle offset and radius beside the rotations
  // ==========================================================================

  // The triple of the radius is formed a stage ahead of the products, to
  // keep its carry chain out of their cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid   <= '0;
      radius_triple <= 26'd0;
      for (int stage = 0; stage < STAGES; stage++) begin
        stage_bin[stage]    <= 11'd0;
        stage_offset[stage] <= 11'd0;
      end
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_radius[stage] <= 24'd0;
      end
    end else begin
      stage_valid     <= {stage_valid[STAGES-2:0], sample_valid};
      radius_triple   <= {2'b00, stage_radius[STAGES-2]} + {1'b0, stage_radius[STAGES-2], 1'b0};
      stage_bin[0]    <= start_bin;
      stage_offset[0] <= start_offset;
      stage_radius[1] <= sample_radius;
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_bin[stage]    <= stage_bin[stage-1];
        stage_offset[stage] <= stage_offset[stage-1];
      end
      for (int stage = 2; stage < STAGES; stage++) begin
        stage_radius[stage] <= stage_radius[stage-1];
      end
    end
  end

  // ==========================================================================
  // Products, rounding and center
  // ==========================================================================

  assign unit_x      = stage_x[STAGES][VECTOR_BITS-1:VECTOR_BITS-UNIT_BITS];
  assign unit_y      = stage_y[STAGES][VECTOR_BITS-1:VECTOR_BITS-UNIT_BITS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid  <= 1'b0;
      result_bin    <= 11'd0;
      result_offset <= 11'd0;
    end else begin
      result_valid  <= stage_valid[STAGES-1];
      result_bin    <= stage_bin[STAGES-1];
      result_offset <= stage_offset[STAGES-1];
    end
  end

  tda_cordic_scale u_scale_x (
    .clk           (clk),
    .rst_n         (rst_n),
    .radius        (stage_radius[STAGES-1]),
    .radius_triple (radius_triple),
    .pixel_step    (pixel_step),
    .step_triple   (step_triple),
    .center        (center_x),
    .unit          (unit_x),
    .position      (result_pos_x),
    .step          (result_step_x),
    .unit_rounded  (result_unit_x)
  );

  tda_cordic_scale u_scale_y (
    .clk           (clk),
    .rst_n         (rst_n),
    .radius        (stage_radius[STAGES-1]),
    .radius_triple (radius_triple),
    .pixel_step    (pixel_step),
    .step_triple   (step_triple),
    .center        (center_y),
    .unit          (unit_y),
    .position      (result_pos_y),
    .step          (result_step_y),
    .unit_rounded  (result_unit_y)
  );

endmodule
