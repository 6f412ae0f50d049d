// ============================================================================
// tda_peak.sv
// Normalised correlation peak by sequential cross multiplication
// ============================================================================

module tda_peak (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         restart,
  input  logic         start,
  input  logic [511:0] lag_sums,
  input  logic [511:0] lag_energies,

  output logic         done,
  output logic         found,
  output logic [4:0]   best_lag
);

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    ABSOLUTE,
    SQUARE,
    INIT,
    COMPARE,
    DECIDE
  } state_t;

  state_t     state;
  logic [3:0] candidate;
  logic [4:0] bit_count;
  logic       high_half;
  logic       last_bit;
  logic       last_candidate;

  assign last_bit       = bit_count == 5'd31;
  assign last_candidate = candidate == 4'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      candidate <= '0;
      bit_count <= '0;
      high_half <= 1'b0;
    end else if (restart) begin
      state     <= IDLE;
      candidate <= '0;
      bit_count <= '0;
      high_half <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state     <= LOAD;
            candidate <= '0;
          end
        end
        LOAD: begin
          state <= ABSOLUTE;
        end
        ABSOLUTE: begin
          state     <= SQUARE;
          bit_count <= '0;
        end
        SQUARE: begin
          bit_count <= bit_count + 5'd1;
          if (last_bit) begin
            state <= (candidate == 4'd0) ? INIT : COMPARE;
          end
        end
        INIT: begin
          state     <= LOAD;
          candidate <= 4'd1;
        end
        COMPARE: begin
          high_half <= ~high_half;
          if (high_half) begin
            bit_count <= bit_count + 5'd1;
            if (last_bit) begin
              state <= DECIDE;
            end
          end
        end
        DECIDE: begin
          state     <= last_candidate ? IDLE : LOAD;
          candidate <= candidate + 4'd1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Candidates in order of preference, so that a tie keeps the earlier lag:
  // 0, -1, +1, -2, +2, ... +7, -8
  logic [3:0] candidate_index;

  assign candidate_index = candidate[0] ? 4'd7 - {1'b0, candidate[3:1]} : 4'd8 + {1'b0, candidate[3:1]};

  // --------------------------------------------------------------------------
  // Candidate
  // --------------------------------------------------------------------------

  // The sum is read in LOAD and made positive in ABSOLUTE, because the read
  // multiplexer and the negation do not fit one cycle together
  logic [31:0] read_sum;
  logic [31:0] read_energy;
  logic [31:0] absolute_sum;
  logic        candidate_clk;
  logic [31:0] magnitude;
  logic        candidate_negative;
  logic        candidate_zero;
  logic        candidate_energy_zero;

  assign read_sum     = lag_sums[32*candidate_index +: 32];
  assign read_energy  = lag_energies[32*candidate_index +: 32];
  assign absolute_sum = magnitude[31] ? -magnitude : magnitude;

  // Every clock gate of the search stays open during reset, so that a reset
  // without a falling edge in simulation still reaches the gated registers
  tda_clock_gate u_candidate_gate (
    .clk       (clk),
    .enable    ((state == LOAD) | (state == ABSOLUTE) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (candidate_clk)
  );

  always_ff @(posedge candidate_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude             <= '0;
      candidate_negative    <= 1'b0;
      candidate_zero        <= 1'b0;
      candidate_energy_zero <= 1'b0;
    end else if (state == LOAD) begin
      magnitude             <= read_sum;
      candidate_negative    <= read_sum[31];
      candidate_zero        <= read_sum == '0;
      candidate_energy_zero <= read_energy == '0;
    end else begin
      magnitude <= absolute_sum;
    end
  end

  // --------------------------------------------------------------------------
  // Square
  // --------------------------------------------------------------------------

  // Shift-add, one multiplier bit per cycle
  logic        square_clk;
  logic [63:0] square;
  logic [32:0] square_sum;

  assign square_sum = {1'b0, square[63:32]} + (square[0] ? {1'b0, magnitude} : 33'd0);

  tda_clock_gate u_square_gate (
    .clk       (clk),
    .enable    ((state == ABSOLUTE) | (state == SQUARE) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (square_clk)
  );

  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      square <= '0;
    end else if (state == ABSOLUTE) begin
      square <= {32'd0, absolute_sum};
    end else begin
      square <= {square_sum, square[31:1]};
    end
  end

  // --------------------------------------------------------------------------
  // Cross products
  // --------------------------------------------------------------------------

  // difference = candidate square * best energy - best square * candidate
  // energy, one energy bit per two cycles: a carry-save stage, then the carry
  // propagate add split at bit 33 over the two cycles, because a 66-bit ripple
  // does not fit one cycle. The bits shifted out below the accumulator only
  // matter for equality.
  logic        best_clk;
  logic        best_energy_clk;
  logic        compare_clk;
  logic [63:0] best_square;
  logic [31:0] best_energy;
  logic        best_negative;
  logic        best_zero;
  logic        best_energy_zero;
  logic [3:0]  best_index;
  logic [31:0] candidate_energy;

  logic signed [65:0] difference;
  logic               difference_low;
  logic        [65:0] add_term;
  logic        [65:0] subtract_term;
  logic        [65:0] partial_sum;
  logic        [65:0] partial_carry;
  logic signed [65:0] next_difference;
  logic        [33:0] low_result;
  logic        [32:0] high_result;
  logic        [32:0] low_sum;
  logic               low_carry;
  logic               low_clk;

  assign add_term      = best_energy[0] ? {2'b00, square} : 66'd0;
  assign subtract_term = candidate_energy[0] ? ~{2'b00, best_square} : {66{1'b1}};
  assign partial_sum   = difference ^ add_term ^ subtract_term;
  assign partial_carry = {(difference[64:0] & add_term[64:0]) | (difference[64:0] & subtract_term[64:0]) | (add_term[64:0] & subtract_term[64:0]), 1'b1};

  assign low_result      = {1'b0, partial_sum[32:0]} + {1'b0, partial_carry[32:0]};
  assign high_result     = partial_sum[65:33] + partial_carry[65:33] + {32'd0, low_carry};
  assign next_difference = {high_result, low_sum};

  tda_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (((state == COMPARE) & ~high_half) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_sum   <= '0;
      low_carry <= 1'b0;
    end else begin
      low_sum   <= low_result[32:0];
      low_carry <= low_result[33];
    end
  end

  tda_clock_gate u_compare_gate (
    .clk       (clk),
    .enable    ((state == LOAD) | ((state == COMPARE) & high_half) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (compare_clk)
  );

  // Both energies rotate once per bit and are back in place after 32
  always_ff @(posedge compare_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_energy <= '0;
      difference       <= '0;
      difference_low   <= 1'b0;
    end else if (state == LOAD) begin
      candidate_energy <= read_energy;
      difference       <= '0;
      difference_low   <= 1'b0;
    end else begin
      candidate_energy <= {candidate_energy[0], candidate_energy[31:1]};
      difference       <= next_difference >>> 1;
      difference_low   <= difference_low | next_difference[0];
    end
  end

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  logic difference_positive;
  logic difference_negative;
  logic candidate_positive;
  logic best_positive;
  logic greater;
  logic wins;
  logic take;

  assign difference_negative = difference[65];
  assign difference_positive = ~difference[65] & ((difference != '0) | difference_low);
  assign candidate_positive  = ~candidate_negative & ~candidate_zero;
  assign best_positive       = ~best_negative & ~best_zero;

  assign greater = (candidate_positive & ~best_positive)
                 | (candidate_zero & best_negative)
                 | (candidate_positive & best_positive & difference_positive)
                 | (candidate_negative & best_negative & difference_negative);

  // A lag without energy never wins, and any lag with energy beats it
  assign wins = ~candidate_energy_zero & (best_energy_zero | greater);
  assign take = (state == INIT) | ((state == DECIDE) & wins);

  tda_clock_gate u_best_gate (
    .clk       (clk),
    .enable    (take | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (best_clk)
  );

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_square      <= '0;
      best_negative    <= 1'b0;
      best_zero        <= 1'b0;
      best_energy_zero <= 1'b0;
      best_index       <= '0;
    end else begin
      best_square      <= square;
      best_negative    <= candidate_negative;
      best_zero        <= candidate_zero;
      best_energy_zero <= candidate_energy_zero;
      best_index       <= candidate_index;
    end
  end

  tda_clock_gate u_best_energy_gate (
    .clk       (clk),
    .enable    (take | ((state == COMPARE) & high_half) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (best_energy_clk)
  );

  always_ff @(posedge best_energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_energy <= '0;
    end else if (state == COMPARE) begin
      best_energy <= {best_energy[0], best_energy[31:1]};
    end else begin
      best_energy <= candidate_energy;
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  // Without energy at any lag there is no peak
  logic [3:0] final_index;
  logic       finish;

  assign final_index = wins ? candidate_index : best_index;
  assign finish      = (state == DECIDE) & last_candidate & ~restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done     <= 1'b0;
      found    <= 1'b0;
      best_lag <= '0;
    end else begin
      done <= finish;
      if (finish) begin
        found    <= wins | ~best_energy_zero;
        best_lag <= {~final_index[3], ~final_index[3], final_index[2:0]};
      end
    end
  end

endmodule
