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
  input  logic [31:0] correction,

  // Sample to the CORDIC, radius vector selected for its turn
  output logic        sample_valid,
  output logic [21:0] sample_angle,
  output logic [31:0] sample_x0,

  output logic        turn_end,
  output logic [23:0] radius,
  output logic [15:0] turns_status
);

  // Reciprocal CORDIC gain, 24 fraction bits
  localparam logic [23:0] KINV = 24'd10188013;

  logic [21:0] previous_angle;
  logic        wrap;
  logic [15:0] turns;
  logic        turns_overflowed;

  logic [31:0] pitch_low;
  logic [23:0] pitch_high;
  logic [31:0] radius_base;
  logic [23:0] radius_now;
  logic [23:0] radius_next;
  logic [31:0] x0_now;
  logic [31:0] x0_next;

  // ==========================================================================
  // Encoder input register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_angle <= 22'd0;
    end else begin
      sample_valid <= enc_valid;
      sample_angle <= enc_angle;
    end
  end

  // ==========================================================================
  // Turn count
  // ==========================================================================

  // The wrapping sample is the first of its turn and takes the new radius
  assign wrap = sample_valid && (sample_angle < previous_angle);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_angle <= 22'd0;
    end else if (sample_valid) begin
      previous_angle <= sample_angle;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turns            <= 16'd0;
      turns_overflowed <= 1'b0;
      turn_end         <= 1'b0;
    end else begin
      turn_end <= wrap;
      if (wrap) begin
        turns <= turns + 16'd1;
        if (&turns) begin
          turns_overflowed <= 1'b1;
        end
      end
    end
  end

  assign turns_status = turns_overflowed ? 16'hFFFF : turns;

  // ==========================================================================
  // Radius, r0 + pitch x turns + correction
  // ==========================================================================

  // Only bits 31:8 of the sum form the 16.8 radius, so the sums wrap at 32 bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pitch_low   <= 32'd0;
      pitch_high  <= 24'd0;
      radius_base <= 32'd0;
    end else begin
      pitch_low   <= pitch * turns[7:0];
      pitch_high  <= 24'(pitch * turns[15:8]);
      radius_base <= {r0, 8'd0} + correction;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      radius_now  <= 24'd0;
      radius_next <= 24'd0;
    end else begin
      radius_now  <= 24'((radius_base + pitch_low + {pitch_high, 8'd0}) >> 8);
      radius_next <= 24'((radius_base + pitch_low + {pitch_high, 8'd0} + {8'd0, pitch}) >> 8);
    end
  end

  assign radius = radius_now;

  // ==========================================================================
  // Radius vector before the rotation, 16 fraction bits
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x0_now  <= 32'd0;
      x0_next <= 32'd0;
    end else begin
      x0_now  <= 32'((48'(radius_now) * 48'(KINV)) >> 16);
      x0_next <= 32'((48'(radius_next) * 48'(KINV)) >> 16);
    end
  end

  assign sample_x0 = wrap ? x0_next : x0_now;

endmodule
