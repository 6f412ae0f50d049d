// ============================================================================
// tda_cordic_engine.sv
// Iterative CORDIC engine for micro-rotations 3 to 20
// ============================================================================

module tda_cordic_engine #(
  parameter int RADIUS_BITS = 34,
  parameter int STEP_BITS   = 24
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // Claim, with the angle residual after micro-rotation 2
  input  logic                          start,
  input  logic signed [26:0]            start_angle,

  // Vectors after micro-rotation 2, in the cycle of the claim
  input  logic [1:0]                    first_quadrant,
  input  logic [10:0]                   first_bin,
  input  logic signed [RADIUS_BITS-1:0] first_radius_x,
  input  logic signed [RADIUS_BITS-1:0] first_radius_y,
  input  logic signed [STEP_BITS-1:0]   first_step_x,
  input  logic signed [STEP_BITS-1:0]   first_step_y,
  input  logic signed [STEP_BITS-1:0]   first_unit_x,
  input  logic signed [STEP_BITS-1:0]   first_unit_y,

  output logic                          free,
  output logic                          finish,
  output logic                          positive_last,
  output logic [1:0]                    quadrant,
  output logic [10:0]                   bin,
  output logic signed [RADIUS_BITS-1:0] radius_x,
  output logic signed [RADIUS_BITS-1:0] radius_y,
  output logic signed [STEP_BITS-1:0]   step_x,
  output logic signed [STEP_BITS-1:0]   step_y,
  output logic signed [STEP_BITS-1:0]   unit_x,
  output logic signed [STEP_BITS-1:0]   unit_y
);

  // The angle pairs run at the claim and in phases 1 to 8, the vector pairs
  // in phases 1 to 9
  localparam logic [3:0] LAST_PHASE = 4'd9;

  logic [3:0]                    phase;
  logic [3:0]                    angle_index;
  logic                          angle_update;
  logic signed [26:0]            angle_in;
  logic signed [26:0]            angle_first;
  logic signed [26:0]            angle_second;
  logic signed [26:0]            angle_middle;
  logic signed [26:0]            angle_next;
  logic                          next_positive_first;
  logic                          next_positive_second;
  logic signed [26:0]            angle;
  logic                          positive_first;
  logic                          positive_second;

  logic [3:0]                    vector_index;
  logic signed [RADIUS_BITS-1:0] radius_x_next;
  logic signed [RADIUS_BITS-1:0] radius_y_next;
  logic signed [STEP_BITS-1:0]   step_x_next;
  logic signed [STEP_BITS-1:0]   step_y_next;
  logic signed [STEP_BITS-1:0]   unit_x_next;
  logic signed [STEP_BITS-1:0]   unit_y_next;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  assign free = (phase == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 4'd0;
    end else if (start) begin
      phase <= 4'd1;
    end else if (phase == LAST_PHASE) begin
      phase <= 4'd0;
    end else if (phase != 4'd0) begin
      phase <= phase + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish        <= 1'b0;
      positive_last <= 1'b0;
    end else begin
      finish <= (phase == LAST_PHASE);
      if (phase == LAST_PHASE) begin
        positive_last <= !angle[26];
      end
    end
  end

  // ==========================================================================
  // Angle pairs, one cycle ahead of the vectors
  // ==========================================================================

  assign angle_index  = start ? 4'd0 : phase;
  assign angle_update = start || ((phase != 4'd0) && (phase < LAST_PHASE));
  assign angle_in     = start ? start_angle : angle;

  // atan(2^-i) in units of 2^-26 turn for i = 2k + 3 and 2k + 4
  always_comb begin
    case (angle_index)
      4'd0:    angle_first = 27'sd1328199;
      4'd1:    angle_first = 27'sd333664;
      4'd2:    angle_first = 27'sd83441;
      4'd3:    angle_first = 27'sd20861;
      4'd4:    angle_first = 27'sd5215;
      4'd5:    angle_first = 27'sd1304;
      4'd6:    angle_first = 27'sd326;
      4'd7:    angle_first = 27'sd81;
      default: angle_first = 27'sd20;
    endcase
  end

  always_comb begin
    case (angle_index)
      4'd0:    angle_second = 27'sd666677;
      4'd1:    angle_second = 27'sd166872;
      4'd2:    angle_second = 27'sd41721;
      4'd3:    angle_second = 27'sd10430;
      4'd4:    angle_second = 27'sd2608;
      4'd5:    angle_second = 27'sd652;
      4'd6:    angle_second = 27'sd163;
      4'd7:    angle_second = 27'sd41;
      default: angle_second = 27'sd10;
    endcase
  end

  assign next_positive_first  = !angle_in[26];
  assign angle_middle         = angle_in + (angle_first ^ {27{next_positive_first}}) + 27'(next_positive_first);
  assign next_positive_second = !angle_middle[26];
  assign angle_next           = angle_middle + (angle_second ^ {27{next_positive_second}}) + 27'(next_positive_second);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle           <= 27'sd0;
      positive_first  <= 1'b0;
      positive_second <= 1'b0;
    end else if (angle_update) begin
      angle           <= angle_next;
      positive_first  <= next_positive_first;
      positive_second <= next_positive_second;
    end
  end

  // ==========================================================================
  // Vector pairs
  // ==========================================================================

  assign vector_index = phase - 4'd1;

  tda_cordic_rotate #(
    .WIDTH (RADIUS_BITS)
  ) u_radius (
    .index           (vector_index),
    .positive_first  (positive_first),
    .positive_second (positive_second),
    .in_x            (radius_x),
    .in_y            (radius_y),
    .out_x           (radius_x_next),
    .out_y           (radius_y_next)
  );

  tda_cordic_rotate #(
    .WIDTH (STEP_BITS)
  ) u_step (
    .index           (vector_index),
    .positive_first  (positive_first),
    .positive_second (positive_second),
    .in_x            (step_x),
    .in_y            (step_y),
    .out_x           (step_x_next),
    .out_y           (step_y_next)
  );

  tda_cordic_rotate #(
    .WIDTH (STEP_BITS)
  ) u_unit (
    .index           (vector_index),
    .positive_first  (positive_first),
    .positive_second (positive_second),
    .in_x            (unit_x),
    .in_y            (unit_y),
    .out_x           (unit_x_next),
    .out_y           (unit_y_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quadrant <= 2'd0;
      bin      <= 11'd0;
    end else if (start) begin
      quadrant <= first_quadrant;
      bin      <= first_bin;
    end
  end

  // The vectors run on while the engine is idle, because a hold would cost a
  // multiplexer per bit. The index then shifts every term down to its sign.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      radius_x <= '0;
      radius_y <= '0;
      step_x   <= '0;
      step_y   <= '0;
      unit_x   <= '0;
      unit_y   <= '0;
    end else if (start) begin
      radius_x <= first_radius_x;
      radius_y <= first_radius_y;
      step_x   <= first_step_x;
      step_y   <= first_step_y;
      unit_x   <= first_unit_x;
      unit_y   <= first_unit_y;
    end else begin
      radius_x <= radius_x_next;
      radius_y <= radius_y_next;
      step_x   <= step_x_next;
      step_y   <= step_y_next;
      unit_x   <= unit_x_next;
      unit_y   <= unit_y_next;
    end
  end

endmodule
