// ============================================================================
// tda_peak.sv
// Bit-serial parabola fit and mean advance of a turn
// ============================================================================

module tda_peak (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        restart,
  input  logic        start,

  // Lag sums through the correlator, one cycle after the index
  output logic        read_enable,
  output logic [3:0]  read_lag,
  input  logic [34:0] read_sum,

  // Closed turn
  input  logic [15:0] strips,
  input  logic [26:0] advance_sum,
  input  logic [23:0] pitch,

  // Held until the next search
  output logic [9:0]  vertex,
  output logic [15:0] vertex_fine,
  output logic        vertex_edge,
  output logic        vertex_rest,
  output logic [12:0] advance
);

  // Both sides are fitted at once, least significant bit first. Every pass
  // has a setup cycle and then one cycle per bit. The sums D and C are held
  // in 39 bits, the remainder in 42 and the rise doubled in 57.

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    IDLE,
    FIT,
    NUMERATOR,
    SCALE,
    DIVIDE,
    RISE,
    QUOTIENT,
    PRODUCT
  } phase_t;

  phase_t     phase;
  logic [3:0] pass;
  logic [5:0] bit_count;
  logic [5:0] bit_index;
  logic       bit_cycle;
  logic       setup;
  logic [5:0] pass_bits;
  logic       last_bit;
  logic       last_pass;

  assign bit_index = bit_count - 6'd1;
  assign bit_cycle = (phase != IDLE) & (bit_count != 6'd0);
  assign setup     = (phase != IDLE) & (bit_count == 6'd0);
  assign last_bit  = bit_count == pass_bits;

  always_comb begin
    case (phase)
      FIT:       pass_bits = 6'd39;
      NUMERATOR: pass_bits = 6'd42;
      SCALE:     pass_bits = 6'd42;
      DIVIDE:    pass_bits = 6'd42;
      RISE:      pass_bits = 6'd57;
      QUOTIENT:  pass_bits = 6'd19;
      default:   pass_bits = 6'd43;
    endcase
  end

  // Lag indices 1 to 15 in the fit, 16 quotient bits in the division
  always_comb begin
    case (phase)
      FIT:     last_pass = pass == 4'd15;
      DIVIDE:  last_pass = pass == 4'd15;
      default: last_pass = 1'b1;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= IDLE;
      pass      <= '0;
      bit_count <= '0;
    end else if (restart) begin
      phase     <= IDLE;
      pass      <= '0;
      bit_count <= '0;
    end else if (phase == IDLE) begin
      if (start) begin
        phase <= FIT;
        pass  <= 4'd1;
      end
    end else if (!last_bit) begin
      bit_count <= bit_count + 6'd1;
    end else begin
      bit_count <= '0;
      pass      <= pass + 4'd1;
      if (last_pass) begin
        phase <= (phase == PRODUCT) ? IDLE : phase_t'(phase + 4'd1);
        pass  <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lag sum stream
  // --------------------------------------------------------------------------

  // The setup cycle of each lag lets the correlator's select settle. Y, 2Y,
  // 4Y and 8Y leave the delay line together.
  logic       y_bit;
  logic [2:0] y_delay;
  logic [3:0] y_terms;

  assign read_enable = phase == FIT;
  assign read_lag    = pass;
  assign y_bit       = (bit_index < 6'd35) ? read_sum[bit_index] : read_sum[34];
  assign y_terms     = {y_delay, y_bit};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_delay <= '0;
    end else if (setup) begin
      y_delay <= '0;
    end else begin
      y_delay <= {y_delay[1:0], y_bit};
    end
  end

  // Weight of Y_k in D (2k - 7) or C (7, 1, -3, -5, -5, -3, 1, 7) as
  // {negative, second negative, second term, shift}: 2^shift Y plus a
  // second term Y, so 1, 3 = 2 + 1, 5 = 4 + 1 and 7 = 8 - 1.
  function automatic logic [4:0] weight_terms(input logic [2:0] k, input logic curvature);
    logic signed [4:0] weight;
    logic              negative;
    logic [2:0]        magnitude;
    logic [1:0]        shift;
    logic              second;
    logic              second_negative;

    if (curvature) begin
      case (k)
        3'd0, 3'd7: weight = 5'sd7;
        3'd1, 3'd6: weight = 5'sd1;
        3'd2, 3'd5: weight = -5'sd3;
        default:    weight = -5'sd5;
      endcase
    end else begin
      weight = 5'({2'b00, k, 1'b0}) - 5'sd7;
    end

    negative  = weight[4];
    magnitude = 3'(negative ? -weight : weight);
    case (magnitude)
      3'd1: begin
        shift           = 2'd0;
        second          = 1'b0;
        second_negative = 1'b0;
      end
      3'd3: begin
        shift           = 2'd1;
        second          = 1'b1;
        second_negative = negative;
      end
      3'd5: begin
        shift           = 2'd2;
        second          = 1'b1;
        second_negative = negative;
      end
      default: begin
        shift           = 2'd3;
        second          = 1'b1;
        second_negative = ~negative;
      end
    endcase
    return {negative, second_negative, second, shift};
  endfunction

  // --------------------------------------------------------------------------
  // Register clocks
  // --------------------------------------------------------------------------

  // D and C rotate once per pass, and hold their sign for the longer passes.
  // Every gate stays open during reset, so that a reset without a falling
  // edge in simulation still reaches the gated registers.
  logic sums_clk;
  logic remainder_clk;
  logic sums_shift;
  logic remainder_shift;

  assign sums_shift      = bit_cycle & (bit_index < 6'd39) & (phase != QUOTIENT) & (phase != PRODUCT);
  assign remainder_shift = bit_cycle & ((phase == NUMERATOR) | (phase == SCALE) | (phase == DIVIDE));

  tda_clock_gate u_sums_gate (
    .clk       (clk),
    .enable    (sums_shift | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (sums_clk)
  );

  tda_clock_gate u_remainder_gate (
    .clk       (clk),
    .enable    (remainder_shift | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (remainder_clk)
  );

  // --------------------------------------------------------------------------
  // Sides
  // --------------------------------------------------------------------------

  logic signed [9:0]  side_vertex  [2];
  logic signed [15:0] side_fine    [2];
  logic               side_concave [2];
  logic               rise_bit     [2];

  for (genvar side = 0; side < 2; side++) begin : fit_side
    // Vertex 32h + quotient, its limits and the origin term 64o, 1/64 lag
    localparam logic signed [10:0] HALF   = side ? 11'sd224 : -11'sd224;
    localparam logic signed [9:0]  ORIGIN = side ? -10'sd448 : 10'sd448;
    localparam logic signed [10:0] LOW    = side ? 11'sd0 : -11'sd448;
    localparam logic signed [10:0] HIGH   = side ? 11'sd448 : 11'sd0;
    localparam logic [3:0]         FIRST  = side ? 4'd8 : 4'd1;

    logic [38:0] slope;
    logic [38:0] curvature;
    logic [41:0] remainder;

    // ------------------------------------------------------------------------
    // Fit, D and C over lags -7 to 0 (left) or 0 to 7 (right)
    // ------------------------------------------------------------------------

    logic       lag_used;
    logic [2:0] k;
    logic [4:0] slope_terms;
    logic [4:0] curvature_terms;
    logic [1:0] slope_carry;
    logic [1:0] curvature_carry;
    logic       slope_base;
    logic       curvature_base;
    logic       slope_first;
    logic       curvature_first;
    logic       slope_second;
    logic       curvature_second;
    logic [2:0] slope_total;
    logic [2:0] curvature_total;

    assign lag_used        = side ? (pass >= 4'd8) : (pass <= 4'd8);
    assign k               = 3'(pass - FIRST);
    assign slope_terms     = weight_terms(k, 1'b0);
    assign curvature_terms = weight_terms(k, 1'b1);

    // The side's first lag starts the sums from 0
    assign slope_base     = (pass != FIRST) & slope[0];
    assign curvature_base = (pass != FIRST) & curvature[0];

    assign slope_first      = y_terms[slope_terms[1:0]] ^ slope_terms[4];
    assign curvature_first  = y_terms[curvature_terms[1:0]] ^ curvature_terms[4];
    assign slope_second     = slope_terms[2] & (y_bit ^ slope_terms[3]);
    assign curvature_second = curvature_terms[2] & (y_bit ^ curvature_terms[3]);

    assign slope_total     = {2'd0, slope_base} + {2'd0, slope_first} + {2'd0, slope_second}
                           + {1'b0, slope_carry};
    assign curvature_total = {2'd0, curvature_base} + {2'd0, curvature_first} + {2'd0, curvature_second}
                           + {1'b0, curvature_carry};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slope_carry     <= '0;
        curvature_carry <= '0;
      end else if (setup) begin
        slope_carry     <= 2'(slope_terms[4]) + 2'(slope_terms[2] & slope_terms[3]);
        curvature_carry <= 2'(curvature_terms[4]) + 2'(curvature_terms[2] & curvature_terms[3]);
      end else begin
        slope_carry     <= slope_total[2:1];
        curvature_carry <= curvature_total[2:1];
      end
    end

    always_ff @(posedge sums_clk or negedge rst_n) begin
      if (!rst_n) begin
        slope     <= '0;
        curvature <= '0;
      end else if ((phase == FIT) & lag_used) begin
        slope     <= {slope_total[0], slope[38:1]};
        curvature <= {curvature_total[0], curvature[38:1]};
      end else begin
        slope     <= {slope[0], slope[38:1]};
        curvature <= {curvature[0], curvature[38:1]};
      end
    end

    // ------------------------------------------------------------------------
    // Streams of D, C, 128 D and 4 C, sign-extended
    // ------------------------------------------------------------------------

    logic       slope_bit;
    logic       curvature_bit;
    logic [6:0] slope_delay;
    logic [1:0] curvature_delay;
    logic       slope_scaled;
    logic       curvature_scaled;

    assign slope_bit        = (bit_index < 6'd39) ? slope[0] : slope[38];
    assign curvature_bit    = (bit_index < 6'd39) ? curvature[0] : curvature[38];
    assign slope_scaled     = slope_delay[6];
    assign curvature_scaled = curvature_delay[1];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slope_delay     <= '0;
        curvature_delay <= '0;
      end else if (setup) begin
        slope_delay     <= '0;
        curvature_delay <= '0;
      end else begin
        slope_delay     <= {slope_delay[5:0], slope_bit};
        curvature_delay <= {curvature_delay[0], curvature_bit};
      end
    end

    // ------------------------------------------------------------------------
    // Division, F = floor(8192 D / (-C)) + 2^15 in 16 bits
    // ------------------------------------------------------------------------

    // Long division of X = 2^13 (D - 4C) by -C, which is F + 2^15 with the
    // quotient offset: G = D - 4C < 0 clamps to the low limit, and the first
    // remainder (G >>> 3) + C >= 0 to the high one. The remainder stays
    // non-restoring, and G[2:0] enter as the first three dividend bits.
    logic [1:0] numerator_total;
    logic [1:0] scale_total;
    logic [1:0] step_total;
    logic       scaled_bit;
    logic       divisor_bit;
    logic       remainder_bit;
    logic       remainder_carry;
    logic       remainder_delay;
    logic       remainder_negative;
    logic       below_low;
    logic       above_high;
    logic [2:0] dividend_low;
    logic       dividend_next;
    logic [15:0] quotient;

    assign scaled_bit      = (bit_index < 6'd39) ? remainder[3] : below_low;
    assign divisor_bit     = curvature_bit ^ remainder_negative;
    assign numerator_total = {1'b0, slope_bit} + {1'b0, ~curvature_scaled} + {1'b0, remainder_carry};
    assign scale_total     = {1'b0, scaled_bit} + {1'b0, curvature_bit} + {1'b0, remainder_carry};
    assign step_total      = {1'b0, remainder_delay} + {1'b0, divisor_bit} + {1'b0, remainder_carry};
    assign dividend_next   = (phase == DIVIDE) && (pass < 4'd3) ? dividend_low[2 - pass[1:0]] : 1'b0;

    always_comb begin
      case (phase)
        NUMERATOR: remainder_bit = numerator_total[0];
        SCALE:     remainder_bit = scale_total[0];
        default:   remainder_bit = step_total[0];
      endcase
    end

    always_ff @(posedge remainder_clk or negedge rst_n) begin
      if (!rst_n) begin
        remainder <= '0;
      end else begin
        remainder <= {remainder_bit, remainder[41:1]};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        remainder_carry <= 1'b0;
        remainder_delay <= 1'b0;
      end else if (setup) begin
        remainder_carry <= (phase == NUMERATOR) | ((phase == DIVIDE) & remainder_negative);
        remainder_delay <= dividend_next;
      end else begin
        case (phase)
          NUMERATOR: remainder_carry <= numerator_total[1];
          SCALE:     remainder_carry <= scale_total[1];
          default:   remainder_carry <= step_total[1];
        endcase
        remainder_delay <= remainder[0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        remainder_negative <= 1'b0;
        below_low          <= 1'b0;
        above_high         <= 1'b0;
        dividend_low       <= '0;
        quotient           <= '0;
      end else if (remainder_shift) begin
        if ((phase == NUMERATOR) & (bit_index < 6'd3)) begin
          dividend_low <= {remainder_bit, dividend_low[2:1]};
        end
        if (last_bit) begin
          remainder_negative <= remainder_bit;
          case (phase)
            NUMERATOR: below_low  <= remainder_bit;
            SCALE:     above_high <= ~remainder_bit;
            default:   quotient   <= {quotient[14:0], ~remainder_bit};
          endcase
        end
      end
    end

    // ------------------------------------------------------------------------
    // Vertex, taken in the setup cycle of the rise
    // ------------------------------------------------------------------------

    // With F the quotient, V = 32h + ((F >>> 1) + 32) >>> 6 and Vf = 2048h +
    // (F + 1) >>> 1, each clamped to its limits
    logic signed [15:0] fraction;
    logic signed [10:0] candidate;
    logic signed [16:0] fine_candidate;
    logic signed [9:0]  vertex_next;
    logic signed [15:0] fine_next;

    assign fraction       = {~quotient[15], quotient[14:0]};
    assign candidate      = 11'(((fraction >>> 1) + 16'sd32) >>> 6) + HALF;
    assign fine_candidate = ((17'(fraction) + 17'sd1) >>> 1) + 17'(HALF) * 17'sd64;

    always_comb begin
      if (!curvature[38]) begin
        vertex_next = '0;
        fine_next   = '0;
      end else if (below_low) begin
        vertex_next = 10'(LOW);
        fine_next   = 16'(LOW) * 16'sd64;
      end else if (above_high) begin
        vertex_next = 10'(HIGH);
        fine_next   = 16'(HIGH) * 16'sd64;
      end else begin
        if (candidate < LOW) begin
          vertex_next = 10'(LOW);
        end else if (candidate > HIGH) begin
          vertex_next = 10'(HIGH);
        end else begin
          vertex_next = 10'(candidate);
        end
        if (fine_candidate < 17'(LOW) * 17'sd64) begin
          fine_next = 16'(LOW) * 16'sd64;
        end else if (fine_candidate > 17'(HIGH) * 17'sd64) begin
          fine_next = 16'(HIGH) * 16'sd64;
        end else begin
          fine_next = 16'(fine_candidate);
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        side_vertex[side]  <= '0;
        side_fine[side]    <= '0;
        side_concave[side] <= 1'b0;
      end else if (setup & (phase == RISE)) begin
        side_vertex[side]  <= vertex_next;
        side_fine[side]    <= fine_next;
        side_concave[side] <= curvature[38];
      end
    end

    // ------------------------------------------------------------------------
    // Rise, 2 V (C (V + 64 o) + 128 D)
    // ------------------------------------------------------------------------

    // Two serial-parallel multipliers in a row, the first over C with
    // V + 64o and the second over its sum with 128 D, with V. The register
    // between them doubles the rise.
    logic signed [9:0]  origin_gain;
    logic signed [9:0]  first_partial;
    logic signed [10:0] first_sum;
    logic signed [9:0]  second_partial;
    logic signed [10:0] second_sum;
    logic [1:0]         inner_total;
    logic               inner_carry;
    logic               inner_bit;

    assign origin_gain = side_vertex[side] + ORIGIN;
    assign first_sum   = 11'(first_partial) + (curvature_bit ? 11'(origin_gain) : 11'sd0);
    assign inner_total = {1'b0, first_sum[0]} + {1'b0, slope_scaled} + {1'b0, inner_carry};
    assign second_sum  = 11'(second_partial) + (inner_bit ? 11'(side_vertex[side]) : 11'sd0);

    assign rise_bit[side] = second_sum[0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_partial  <= '0;
        second_partial <= '0;
        inner_carry    <= 1'b0;
        inner_bit      <= 1'b0;
      end else if (setup) begin
        first_partial  <= '0;
        second_partial <= '0;
        inner_carry    <= 1'b0;
        inner_bit      <= 1'b0;
      end else begin
        first_partial  <= first_sum[10:1];
        second_partial <= second_sum[10:1];
        inner_carry    <= inner_total[1];
        inner_bit      <= inner_total[0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Side choice
  // --------------------------------------------------------------------------

  // The rises are never negative, so their difference alone decides
  logic [1:0] compare_total;
  logic       compare_carry;
  logic       rise_differs;
  logic       rise_zero;
  logic       right_higher;
  logic       at_rest;

  assign compare_total = {1'b0, rise_bit[0]} + {1'b0, ~rise_bit[1]} + {1'b0, compare_carry};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_carry <= 1'b0;
      rise_differs  <= 1'b0;
      rise_zero     <= 1'b0;
      right_higher  <= 1'b0;
    end else if (phase == RISE) begin
      if (setup) begin
        compare_carry <= 1'b1;
        rise_differs  <= 1'b0;
        rise_zero     <= 1'b1;
      end else begin
        compare_carry <= compare_total[1];
        rise_differs  <= rise_differs | compare_total[0];
        rise_zero     <= rise_zero & ~rise_bit[0];
        if (last_bit) begin
          right_higher <= compare_total[0];
        end
      end
    end
  end

  // Two concave sides with no rise hold the vertex at lag 0, and any other
  // equal rises carry no peak
  assign at_rest = ~rise_differs & rise_zero & side_concave[0] & side_concave[1];

  always_comb begin
    vertex_rest = at_rest;
    if (at_rest) begin
      vertex      = '0;
      vertex_fine = '0;
      vertex_edge = 1'b0;
    end else if (!rise_differs) begin
      vertex      = '0;
      vertex_fine = '0;
      vertex_edge = 1'b1;
    end else if (right_higher) begin
      vertex      = side_vertex[1];
      vertex_fine = side_fine[1];
      vertex_edge = side_vertex[1] == 10'sd448;
    end else begin
      vertex      = side_vertex[0];
      vertex_fine = side_fine[0];
      vertex_edge = side_vertex[0] == -10'sd448;
    end
  end

  // --------------------------------------------------------------------------
  // Mean advance, (PITCH x floor((A << 8) / N) + 2^29) >> 30
  // --------------------------------------------------------------------------

  // A gains at most 2,047 per strip, so the quotient is below 2^19 and the
  // division starts from A >> 11. The product then takes PITCH one bit at a
  // time against the quotient. Both run on one 20-bit adder after the fit,
  // so that the advance of the previous turn holds while the tracker reads
  // it, even when the next window opens at once.
  logic        work_clk;
  logic        quotient_clk;
  logic        advance_clk;
  logic [18:0] work;
  logic [18:0] mean;
  logic        dividend_bit;
  logic        pitch_bit;
  logic [19:0] adder_a;
  logic [19:0] adder_b;
  logic [19:0] adder_sum;
  logic        fits;
  logic [1:0]  round_total;
  logic        round_carry;

  assign dividend_bit = (bit_index < 6'd11) ? advance_sum[5'd10 - bit_index[4:0]] : 1'b0;
  assign pitch_bit    = (bit_index < 6'd24) ? pitch[bit_index[4:0]] : 1'b0;

  always_comb begin
    if (phase == QUOTIENT) begin
      adder_a = {3'd0, work[15:0], dividend_bit};
      adder_b = ~{4'd0, strips};
    end else begin
      adder_a = {1'b0, work};
      adder_b = pitch_bit ? {1'b0, mean} : 20'd0;
    end
  end

  assign adder_sum   = adder_a + adder_b + {19'd0, phase == QUOTIENT};
  assign fits        = ~adder_sum[19];
  assign round_total = {1'b0, adder_sum[0]} + {1'b0, bit_index == 6'd29} + {1'b0, round_carry};

  tda_clock_gate u_work_gate (
    .clk       (clk),
    .enable    ((phase == QUOTIENT) | (phase == PRODUCT) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (work_clk)
  );

  tda_clock_gate u_quotient_gate (
    .clk       (clk),
    .enable    ((bit_cycle & (phase == QUOTIENT)) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (quotient_clk)
  );

  tda_clock_gate u_advance_gate (
    .clk       (clk),
    .enable    ((bit_cycle & (phase == PRODUCT) & (bit_index >= 6'd30)) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (advance_clk)
  );

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      work        <= '0;
      round_carry <= 1'b0;
    end else if (phase == QUOTIENT) begin
      if (setup) begin
        work <= {3'd0, advance_sum[26:11]};
      end else begin
        work <= {3'd0, fits ? adder_sum[15:0] : adder_a[15:0]};
      end
    end else if (setup) begin
      work        <= '0;
      round_carry <= 1'b0;
    end else begin
      work        <= adder_sum[19:1];
      round_carry <= round_total[1];
    end
  end

  always_ff @(posedge quotient_clk or negedge rst_n) begin
    if (!rst_n) begin
      mean <= '0;
    end else begin
      mean <= {mean[17:0], fits};
    end
  end

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= '0;
    end else begin
      advance <= {round_total[0], advance[12:1]};
    end
  end

endmodule
