// ============================================================================
// tda_cordic_scale.sv
// Position, step and unit output of one axis
// ============================================================================

module tda_cordic_scale (
  input  logic               clk,
  input  logic               rst_n,

  // Radius 16.8 with its triple, registered a stage ahead
  input  logic [23:0]        radius,
  input  logic [25:0]        radius_triple,

  // PIXEL_STEP 0.10 with its triple, and the center 16.8
  input  logic [10:0]        pixel_step,
  input  logic [12:0]        step_triple,
  input  logic [23:0]        center,

  // Rotated unit vector E, 22 fraction bits
  input  logic signed [23:0] unit,

  // Position 16.8 and step s1.10, formed after the carry-save register;
  // unit s1.10
  output logic [23:0]        position,
  output logic [11:0]        step,
  output logic [11:0]        unit_rounded
);

  // Radix-8 digits of E
  localparam int DIGITS = 8;

  // Each row is written unsigned with its sign bit inverted, which leaves
  // -2^(width - 1) per row for these constants to add back.
  function automatic logic [63:0] row_signs(input int width, input int row_bits);
    logic [63:0] sum;
    sum = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      sum = sum - (64'd1 << (row_bits - 1 + 3 * digit));
    end
    return sum & ((64'd1 << width) - 64'd1);
  endfunction

  localparam logic [45:0] POSITION_SIGNS = 46'(row_signs(46, 27));
  localparam logic [33:0] STEP_SIGNS     = 34'(row_signs(34, 14));

  logic [24:0]        window;
  logic [45:0]        position_row [DIGITS];
  logic [33:0]        step_row     [DIGITS];
  logic [45:0]        negate_bits;

  logic [45:0]        position_sum;
  logic [45:0]        position_carry;
  logic [33:0]        step_sum;
  logic [33:0]        step_carry;

  // Only the bits that reach a rounded result are kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0]        position_low;
  logic [23:0]        step_low;
  logic signed [23:0] unit_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [23:0]        position_sum_high;
  logic [23:0]        position_carry_high;
  logic [1:0]         position_round;
  logic [11:0]        step_sum_high;
  logic [11:0]        step_carry_high;
  logic [1:0]         step_round;

  // ==========================================================================
  // Booth rows
  // ==========================================================================

  // Digit j of E is -4 e[3j+2] + 2 e[3j+1] + e[3j] + e[3j-1], from -4 to 4.
  // A negative digit selects the complement of the multiple, and its +1
  // enters the sum at the digit's weight.
  assign window = {unit, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [3:0]  bits;
    logic        negative;
    logic [2:0]  magnitude_bits;
    logic [1:0]  magnitude_sum;
    logic        one;
    logic        two;
    logic        three;
    logic        four;
    logic [25:0] radius_multiple;
    logic [12:0] step_multiple;

    assign bits     = window[3*digit+3 -: 4];
    assign negative = bits[3];

    // The magnitude of a negative digit is that of the complemented bits
    assign magnitude_bits = bits[2:0] ^ {3{negative}};
    assign magnitude_sum  = 2'(magnitude_bits[1]) + 2'(magnitude_bits[0]);
    assign one            = !magnitude_bits[2] && (magnitude_sum == 2'd1);
    assign two            = magnitude_bits[2] ? (magnitude_sum == 2'd0) : (magnitude_sum == 2'd2);
    assign three          = magnitude_bits[2] && (magnitude_sum == 2'd1);
    assign four           = magnitude_bits[2] && (magnitude_sum == 2'd2);

    assign radius_multiple = ({26{one}} & {2'b00, radius})
                           | ({26{two}} & {1'b0, radius, 1'b0})
                           | ({26{three}} & radius_triple)
                           | ({26{four}} & {radius, 2'b00});
    assign step_multiple   = ({13{one}} & {2'b00, pixel_step})
                           | ({13{two}} & {1'b0, pixel_step, 1'b0})
                           | ({13{three}} & step_triple)
                           | ({13{four}} & {pixel_step, 2'b00});

    assign position_row[digit]       = 46'({!negative, radius_multiple ^ {26{negative}}}) << (3 * digit);
    assign step_row[digit]           = 34'({!negative, step_multiple ^ {13{negative}}}) << (3 * digit);
    assign negate_bits[3*digit +: 3] = {2'b00, negative};
  end

  assign negate_bits[45:3*DIGITS] = '0;

  // ==========================================================================
  // Carry-save products
  // ==========================================================================

  tda_cordic_tree #(
    .WIDTH    (46),
    .OPERANDS (DIGITS + 2)
  ) u_position_tree (
    .operands ({position_row[7], position_row[6], position_row[5], position_row[4],
                position_row[3], position_row[2], position_row[1], position_row[0],
                negate_bits, POSITION_SIGNS}),
    .sum      (position_sum),
    .carry    (position_carry)
  );

  tda_cordic_tree #(
    .WIDTH    (34),
    .OPERANDS (DIGITS + 2)
  ) u_step_tree (
    .operands ({step_row[7], step_row[6], step_row[5], step_row[4],
                step_row[3], step_row[2], step_row[1], step_row[0],
                negate_bits[33:0], STEP_SIGNS}),
    .sum      (step_sum),
    .carry    (step_carry)
  );

  // Both products have 22 fraction bits below the result. The low halves of
  // sum and carry are added with the rounding half here, and their carry of
  // 0 to 2 is kept with the high halves.
  assign position_low = {2'b00, position_sum[21:0]} + {2'b00, position_carry[21:0]} + 24'h200000;
  assign step_low     = {2'b00, step_sum[21:0]} + {2'b00, step_carry[21:0]} + 24'h200000;
  assign unit_sum     = unit + 24'sd2048;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_sum_high   <= '0;
      position_carry_high <= '0;
      position_round      <= '0;
      step_sum_high       <= '0;
      step_carry_high     <= '0;
      step_round          <= '0;
      unit_rounded        <= '0;
    end else begin
      position_sum_high   <= position_sum[45:22];
      position_carry_high <= position_carry[45:22];
      position_round      <= position_low[23:22];
      step_sum_high       <= step_sum[33:22];
      step_carry_high     <= step_carry[33:22];
      step_round          <= step_low[23:22];
      unit_rounded        <= unit_sum[23:12];
    end
  end

  // ==========================================================================
  // Sums and center
  // ==========================================================================

  assign position = position_sum_high + position_carry_high + {22'd0, position_round} + center;
  assign step     = step_sum_high + step_carry_high + {10'd0, step_round};

endmodule
