// ============================================================================
// tda_spiral.sv
// Encoder capture, turn count and spiral radius
// ============================================================================

module tda_spiral (
  input  logic        clk,
  input  logic        rst_n,

  // Encoder port
  input  logic        enc_valid,
  input  logic [21:0] enc_angle,

  // Configuration and tracker correction (16 fraction bits)
  input  logic [23:0] r0,
  input  logic [23:0] pitch,
  input  logic        descending,
  input  logic [31:0] correction,

  // Captured angle, and bits 10:0 of the turn fraction f
  output logic [21:0] capture_angle,
  output logic [10:0] capture_offset,

  // Valid of the latest sample one cycle after capture, its radius two
  output logic        sample_valid,
  output logic [23:0] sample_radius,

  output logic        turn_end,
  output logic [15:0] turns_status
);

  logic               capture_valid;
  logic [21:0]        capture_fraction;
  logic [21:0]        previous_angle;
  logic               angle_seen;
  logic [21:0]        latest_angle;
  logic               latest_seen;
  logic               next_wrap;
  logic               capture_wrap;
  logic               wrap_before;
  logic               step_up;
  logic               step_down;
  logic               wrap;
  logic [15:0]        turns;
  logic               turns_overflowed;

  logic [31:0]        pitch_low_rows [8];
  logic [23:0]        pitch_high_rows [8];
  logic [31:0]        pitch_low_sum_next;
  logic [31:0]        pitch_low_carry_next;
  logic [23:0]        pitch_high_sum_next;
  logic [23:0]        pitch_high_carry_next;
  logic [31:0]        pitch_low_sum;
  logic [31:0]        pitch_low_carry;
  logic [23:0]        pitch_high_sum;
  logic [23:0]        pitch_high_carry;
  logic [23:0]        capture_r0;
  logic [23:0]        capture_pitch;
  logic [31:0]        capture_correction;
  logic [23:0]        wrap_pitch;
  logic [23:0]        wrap_before_pitch;
  logic [31:0]        base_sum;
  logic [31:0]        base_carry;
  logic               product_valid;
  logic [29:0]        product_0;
  logic [29:0]        product_1;
  logic [28:0]        product_2;
  logic [28:0]        product_3;
  logic [31:0]        product_base;

  // ==========================================================================
  // Turn count, a wrap is a step of more than half a turn from the previous
  // sample; the first sample after reset has none
  // ==========================================================================

  // The wrap is decided in the input cycle against the latest captured angle
  // and registered with the sample, so that the base's cycle only adds PITCH
  // once more for it.
  // A step of more than half a turn upward needs the latest angle below half
  // a turn and the new one above it with larger low bits, and a downward one
  // the reverse, so one comparison of the low 21 bits decides it without a
  // subtraction. The encoder's input budget leaves this cycle little time.
  assign latest_angle = capture_valid ? capture_angle : previous_angle;
  assign latest_seen  = capture_valid || angle_seen;
  assign step_up      = !latest_angle[21] && enc_angle[21] && (enc_angle[20:0] > latest_angle[20:0]);
  assign step_down    = latest_angle[21] && !enc_angle[21] && (enc_angle[20:0] < latest_angle[20:0]);
  assign next_wrap    = enc_valid && latest_seen && (step_up || step_down);
  assign wrap         = capture_wrap;

  // ==========================================================================
  // Encoder input register
  // ==========================================================================

  // The turn fraction f is also registered here, complemented for a
  // descending scan, to keep the inversion out of the multiplier's cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid    <= 1'b0;
      capture_angle    <= 22'd0;
      capture_fraction <= 22'd0;
      capture_wrap     <= 1'b0;
    end else begin
      capture_valid    <= enc_valid;
      capture_angle    <= enc_angle;
      capture_fraction <= enc_angle ^ {22{descending}};
      capture_wrap     <= next_wrap;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_angle <= 22'd0;
      angle_seen     <= 1'b0;
    end else if (capture_valid) begin
      previous_angle <= capture_angle;
      angle_seen     <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turns            <= 16'd0;
      turns_overflowed <= 1'b0;
      turn_end         <= 1'b0;
      wrap_before      <= 1'b0;
    end else begin
      turn_end    <= wrap;
      wrap_before <= wrap;
      if (wrap) begin
        turns <= turns + 16'd1;
        if (&turns) begin
          turns_overflowed <= 1'b1;
        end
      end
    end
  end

  assign turns_status = turns_overflowed ? 16'hFFFF : turns;

  assign capture_offset = capture_fraction[10:0];

  // ==========================================================================
  // Radius base, (r0 << 8) + pitch x turns + correction
  // ==========================================================================

  // A sample takes R0, PITCH and the correction of its cycle on the encoder
  // port. The products pitch x turns[7:0] and pitch x turns[15:8] (its low
  // 24 bits) are formed in that cycle and registered in carry-save form,
  // and R0, PITCH and the correction are registered beside them, so that the
  // base and the angle term of the next cycle take one PITCH.
  // A new turn count reaches the products two edges after the wrap sample's
  // cycle. The products of the wrap sample and of a sample in the next cycle
  // still hold the count before the wrap, so each of them adds PITCH once
  // more in its base cycle (a sample that is itself a wrap and follows a
  // wrap sample adds it twice). Every sample thus takes the turn count of its
  // own cycle on the encoder port.
  // Only bits 31:8 of the sum form the 16.8 radius, so the sums wrap at 32 bits.
  // Every sum is taken modulo its register's width, which leaves the base
  // the same bit for bit.
  for (genvar row = 0; row < 8; row++) begin : g_pitch_row
    assign pitch_low_rows[row]  = 32'(pitch & {24{turns[row]}}) << row;
    assign pitch_high_rows[row] = 24'(pitch & {24{turns[8+row]}}) << row;
  end

  tda_cordic_tree #(
    .WIDTH    (32),
    .OPERANDS (8)
  ) u_pitch_low_tree (
    .operands ({pitch_low_rows[7], pitch_low_rows[6], pitch_low_rows[5], pitch_low_rows[4],
                pitch_low_rows[3], pitch_low_rows[2], pitch_low_rows[1], pitch_low_rows[0]}),
    .sum      (pitch_low_sum_next),
    .carry    (pitch_low_carry_next)
  );

  tda_cordic_tree #(
    .WIDTH    (24),
    .OPERANDS (8)
  ) u_pitch_high_tree (
    .operands ({pitch_high_rows[7], pitch_high_rows[6], pitch_high_rows[5], pitch_high_rows[4],
                pitch_high_rows[3], pitch_high_rows[2], pitch_high_rows[1], pitch_high_rows[0]}),
    .sum      (pitch_high_sum_next),
    .carry    (pitch_high_carry_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pitch_low_sum      <= 32'd0;
      pitch_low_carry    <= 32'd0;
      pitch_high_sum     <= 24'd0;
      pitch_high_carry   <= 24'd0;
      capture_r0         <= 24'd0;
      capture_pitch      <= 24'd0;
      capture_correction <= 32'd0;
    end else begin
      pitch_low_sum      <= pitch_low_sum_next;
      pitch_low_carry    <= pitch_low_carry_next;
      pitch_high_sum     <= pitch_high_sum_next;
      pitch_high_carry   <= pitch_high_carry_next;
      capture_r0         <= r0;
      capture_pitch      <= pitch;
      capture_correction <= correction;
    end
  end

  // The base is a carry-save sum with one carry chain, registered for the
  // sample in the cycle after its capture
  // wrap is the captured sample's own wrap, and wrap_before that of the
  // sample captured one cycle earlier, whose count the products do not hold
  // yet
  assign wrap_pitch        = capture_pitch & {24{wrap}};
  assign wrap_before_pitch = capture_pitch & {24{wrap_before}};

  tda_cordic_tree #(
    .WIDTH    (32),
    .OPERANDS (8)
  ) u_base_tree (
    .operands ({{capture_r0, 8'd0}, pitch_low_sum, pitch_low_carry, {pitch_high_sum, 8'd0},
                {pitch_high_carry, 8'd0}, capture_correction, {8'd0, wrap_pitch},
                {8'd0, wrap_before_pitch}}),
    .sum      (base_sum),
    .carry    (base_carry)
  );

  // ==========================================================================
  // Sample radius, base + ((pitch x f) >> 22), over two edges
  // ==========================================================================

  // The CORDIC needs the radius only for its products, so the product is
  // formed in four slices of f (bits 5:0, 11:6, 16:12 and 21:17) and summed
  // one edge later. The base is an integer,
  // so it joins the product above the 22 fraction bits and one carry chain
  // gives the floored sum.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid  <= 1'b0;
      product_valid <= 1'b0;
      product_0     <= 30'd0;
      product_1     <= 30'd0;
      product_2     <= 29'd0;
      product_3     <= 29'd0;
      product_base  <= 32'd0;
    end else begin
      sample_valid  <= capture_valid;
      product_valid <= capture_valid;
      if (capture_valid) begin
        product_0    <= capture_pitch * capture_fraction[5:0];
        product_1    <= capture_pitch * capture_fraction[11:6];
        product_2    <= capture_pitch * capture_fraction[16:12];
        product_3    <= capture_pitch * capture_fraction[21:17];
      end
      // Loaded in every cycle, to keep a load enable off the base's carry chain
      product_base  <= base_sum + base_carry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_radius <= 24'd0;
    end else if (product_valid) begin
      sample_radius <= 24'(((54'(product_3) << 17) + (54'(product_2) << 12) + (54'(product_1) << 6)
                            + 54'(product_0) + {product_base, 22'd0}) >> 30);
    end
  end

endmodule
