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

  // Direction of rotation 2s + 1, registered by the stage before. The first
  // stage has none before it and forms the direction from in_z.
  input  logic                                            in_second,

  output logic signed [tda_cordic_pkg::VECTOR_BITS-1:0]   out_x,
  output logic signed [tda_cordic_pkg::VECTOR_BITS-1:0]   out_y,
  output logic signed [OUT_BITS-1:0]                      out_z,

  // Direction of rotation 2s + 3, for the next stage
  output logic                                            out_second
);

  import tda_cordic_pkg::*;

  // Stage s applies rotations 2s and 2s + 1
  localparam int FIRST       = 2 * STAGE;
  localparam int SECOND      = FIRST + 1;
  localparam int MIDDLE_BITS = residual_bits(SECOND);
  localparam int NEXT_BITS   = residual_bits(SECOND + 2);
  localparam bit OWN_SECOND  = (STAGE == 2);
  localparam bit LAST        = (STAGE == STAGES);

  localparam logic signed [IN_BITS-1:0]     FIRST_UP    = IN_BITS'(angle_constant(FIRST));
  localparam logic signed [IN_BITS-1:0]     FIRST_DOWN  = IN_BITS'(-angle_constant(FIRST));

  // The residual after both rotations is in_z plus one of four constants, and
  // the residual after the next stage's first rotation one of eight.
  function automatic logic signed [IN_BITS-1:0] residual_step(input bit first_positive,
                                                               input bit second_positive,
                                                               input int next);
    int sum;
    sum = (first_positive ? -angle_constant(FIRST) : angle_constant(FIRST))
        + (second_positive ? -angle_constant(SECOND) : angle_constant(SECOND))
        + next;
    return IN_BITS'(sum);
  endfunction

  localparam int NEXT_ANGLE = angle_constant(SECOND + 1);

  logic                          first_positive;
  logic                          second_positive;
  logic signed [IN_BITS-1:0]     z_step;
  logic signed [IN_BITS-1:0]     z_sum;
  logic signed [OUT_BITS-1:0]    z_next;
  logic signed [IN_BITS-1:0]     next_down_step;
  logic signed [IN_BITS-1:0]     next_up_step;
  logic signed [IN_BITS-1:0]     next_down_sum;
  logic signed [IN_BITS-1:0]     next_up_sum;
  logic                          next_second;

  logic signed [VECTOR_BITS-1:0] x_first_shifted;
  logic signed [VECTOR_BITS-1:0] y_first_shifted;
  logic signed [VECTOR_BITS-1:0] x_first;
  logic signed [VECTOR_BITS-1:0] y_first;
  logic signed [VECTOR_BITS-1:0] in_y_shifted;
  logic signed [VECTOR_BITS-1:0] in_x_shifted;
  logic signed [VECTOR_BITS-1:0] y_first_second;
  logic signed [VECTOR_BITS-1:0] x_first_second;
  logic signed [VECTOR_BITS-1:0] x_second_in;
  logic signed [VECTOR_BITS-1:0] x_second_first;
  logic signed [VECTOR_BITS-1:0] y_second_in;
  logic signed [VECTOR_BITS-1:0] y_second_first;
  logic [SECOND:0]               x_low;
  logic [SECOND:0]               y_low;
  logic                          x_low_carry;
  logic                          y_low_carry;
  logic signed [VECTOR_BITS-1:0] x_next;
  logic signed [VECTOR_BITS-1:0] y_next;

  // ==========================================================================
  // Angle residual and directions
  // ==========================================================================

  // Rotation 2s turns by the sign of in_z. Rotation 2s + 1 turns by the sign
  // of the residual between the two, which the stage before has registered,
  // so that no addition of the residual lies ahead of the vector's.
  assign first_positive = !in_z[IN_BITS-1];

  if (OWN_SECOND) begin : g_own_second
    logic signed [IN_BITS-1:0]     first_angle;
    logic signed [MIDDLE_BITS-1:0] z_middle;

    assign first_angle     = first_positive ? FIRST_DOWN : FIRST_UP;
    assign z_middle        = MIDDLE_BITS'(in_z + first_angle);
    assign second_positive = !z_middle[MIDDLE_BITS-1];
  end else begin : g_registered_second
    assign second_positive = in_second;
  end

  // Each residual is a width cut of in_z plus a sum of angle constants, so
  // every sum below starts from in_z with one constant.
  assign z_step = residual_step(first_positive, second_positive, 0);
  assign z_sum  = in_z + z_step;
  assign z_next = OUT_BITS'(z_sum);

  // The next stage's rotation 2s + 3 turns by the sign of z_next - T or
  // z_next + T, whichever rotation 2s + 2 forms from the sign of z_next.
  if (LAST) begin : g_last
    assign next_down_step = '0;
    assign next_up_step   = '0;
    assign next_down_sum  = '0;
    assign next_up_sum    = '0;
    assign next_second    = 1'b0;
  end else begin : g_next
    assign next_down_step = residual_step(first_positive, second_positive, -NEXT_ANGLE);
    assign next_up_step   = residual_step(first_positive, second_positive, NEXT_ANGLE);
    assign next_down_sum  = in_z + next_down_step;
    assign next_up_sum    = in_z + next_up_step;
    assign next_second    = z_next[OUT_BITS-1] ? !next_up_sum[NEXT_BITS-1]
                                               : !next_down_sum[NEXT_BITS-1];
  end

  // ==========================================================================
  // Rotations
  // ==========================================================================

  // Rotation 2s gives x' = x + X1 + p and y' = y + Y1 + !p, with X1 the
  // shifted y complemented when p, Y1 the shifted x complemented when not p.
  // Rotation 2s + 1 adds or subtracts y' >>> (2s + 1), which is
  // (y >>> (2s + 1)) + (Y1 >>> (2s + 1)) + k, with k the carry out of the low
  // 2s + 1 bits of y + Y1 + !p (exact for integers in two's complement, and
  // the unit vector never overflows its 28 bits). A subtraction of that sum
  // is the sum of both complements plus 2 - k. Each axis is then one sum of
  // four vectors and three single bits: two rows of carry-save compressors
  // and one carry chain, in place of two chained carry chains.
  //
  // The shifts are taken on their own, because a shift inside an unsigned
  // expression would not extend the sign.
  assign x_first_shifted = in_y >>> FIRST;
  assign y_first_shifted = in_x >>> FIRST;
  assign x_first         = x_first_shifted ^ {VECTOR_BITS{first_positive}};
  assign y_first         = y_first_shifted ^ {VECTOR_BITS{!first_positive}};

  assign in_y_shifted    = in_y >>> SECOND;
  assign y_first_second  = y_first >>> SECOND;
  assign in_x_shifted    = in_x >>> SECOND;
  assign x_first_second  = x_first >>> SECOND;
  assign x_second_in     = in_y_shifted ^ {VECTOR_BITS{second_positive}};
  assign x_second_first  = y_first_second ^ {VECTOR_BITS{second_positive}};
  assign y_second_in     = in_x_shifted ^ {VECTOR_BITS{!second_positive}};
  assign y_second_first  = x_first_second ^ {VECTOR_BITS{!second_positive}};

  assign y_low          = {1'b0, in_y[SECOND-1:0]} + {1'b0, y_first[SECOND-1:0]}
                        + (SECOND+1)'(!first_positive);
  assign x_low          = {1'b0, in_x[SECOND-1:0]} + {1'b0, x_first[SECOND-1:0]}
                        + (SECOND+1)'(first_positive);
  assign y_low_carry    = y_low[SECOND];
  assign x_low_carry    = x_low[SECOND];

  tda_cordic_sum u_x_sum (
    .first      (in_x),
    .second     (x_first),
    .third      (x_second_in),
    .fourth     (x_second_first),
    .first_bit  (first_positive),
    .second_bit (second_positive),
    .carry_in   (second_positive ^ y_low_carry),
    .sum        (x_next)
  );

  tda_cordic_sum u_y_sum (
    .first      (in_y),
    .second     (y_first),
    .third      (y_second_in),
    .fourth     (y_second_first),
    .first_bit  (!first_positive),
    .second_bit (!second_positive),
    .carry_in   (!second_positive ^ x_low_carry),
    .sum        (y_next)
  );

  // ==========================================================================
  // Stage register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_x      <= '0;
      out_y      <= '0;
      out_z      <= '0;
      out_second <= 1'b0;
    end else begin
      out_x      <= x_next;
      out_y      <= y_next;
      out_z      <= z_next;
      out_second <= next_second;
    end
  end

endmodule
