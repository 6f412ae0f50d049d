// ============================================================================
// tda_tracker.sv
// Bit-serial alpha-beta tracker of the measured offset
// ============================================================================

module tda_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        update,
  input  logic [15:0] vertex_fine,
  input  logic        vertex_edge,
  input  logic        vertex_rest,
  input  logic [12:0] advance,
  input  logic [15:0] alpha,
  input  logic [15:0] beta,
  input  logic [10:0] pixel_step,

  output logic [39:0] correction,
  output logic [39:0] rate
);

  // The update runs once per turn, so every 40-bit operation is done one bit
  // per cycle, least significant bit first, through one serial adder and one
  // serial-parallel multiplier.

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    IDLE,
    ADVANCE,
    OFFSET,
    PREDICT,
    RESIDUAL,
    ALPHA_TERM,
    BETA_TERM,
    DELTA,
    CLAMP,
    APPLY,
    COMMIT
  } state_t;

  state_t     state;
  logic [5:0] bit_count;
  logic       word_end;
  logic       advance_end;
  logic       product_end;
  logic       phase_end;

  assign word_end    = bit_count == 6'd39;
  assign advance_end = bit_count == 6'd42;
  assign product_end = bit_count == 6'd55;

  always_comb begin
    case (state)
      ADVANCE:                phase_end = advance_end;
      ALPHA_TERM, BETA_TERM:  phase_end = product_end;
      default:                phase_end = word_end;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      bit_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          bit_count <= '0;
          if (update) begin
            state <= ADVANCE;
          end
        end
        CLAMP: begin
          state <= APPLY;
        end
        COMMIT: begin
          state <= IDLE;
        end
        default: begin
          bit_count <= phase_end ? 6'd0 : bit_count + 6'd1;
          if (phase_end) begin
            state <= state_t'(state + 4'd1);
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Serial-parallel multiplier
  // --------------------------------------------------------------------------

  // The multiplicand enters one bit per cycle, sign-extended, and the product
  // leaves one bit per cycle. Bits 16 to 55 of gain * residual are
  // (gain * residual) >>> 16. PIXEL_STEP * Vf starts in the last 9 cycles of
  // ADVANCE, so that OFFSET adds bits 9 to 48, (Vf * PIXEL_STEP) >>> 9. A
  // vertex on its limit adds no product.
  logic [39:0] measured;
  logic [39:0] predicted;
  logic [39:0] residual;
  logic        residual_sign;
  logic [15:0] gain;
  logic [5:0]  fine_index;

  assign fine_index = (state == ADVANCE) ? bit_count - 6'd34 : bit_count + 6'd9;

  logic        multiplicand_bit;
  logic [15:0] partial;
  logic [16:0] partial_sum;
  logic        product_bit;

  always_comb begin
    case (state)
      ADVANCE, OFFSET: begin
        gain             = (vertex_edge | vertex_rest) ? 16'd0 : {5'd0, pixel_step};
        multiplicand_bit = vertex_fine[(fine_index < 6'd15) ? fine_index[3:0] : 4'd15];
      end
      ALPHA_TERM: begin
        gain             = alpha;
        multiplicand_bit = (bit_count < 6'd40) ? residual[0] : residual_sign;
      end
      default: begin
        gain             = beta;
        multiplicand_bit = (bit_count < 6'd40) ? residual[0] : residual_sign;
      end
    endcase
  end

  assign partial_sum = {1'b0, partial} + (multiplicand_bit ? {1'b0, gain} : 17'd0);
  assign product_bit = partial_sum[0];

  // --------------------------------------------------------------------------
  // Serial adder
  // --------------------------------------------------------------------------

  logic addend_a;
  logic addend_b;
  logic clamp_high;
  logic clamp_low;
  logic step_bit;
  logic carry;
  logic sum_bit;
  logic carry_next;
  logic correction_bit;
  logic rate_bit;
  logic advance_bit;
  logic rate_high;
  logic rate_low;
  logic rate_step_bit;
  logic [5:0] rate_index;

  always_comb begin
    case (state)
      ADVANCE:   rate_index = bit_count - 6'd3;
      BETA_TERM: rate_index = bit_count - 6'd16;
      default:   rate_index = bit_count;
    endcase
  end

  assign correction_bit = (bit_count < 6'd40) ? correction[bit_count] : 1'b0;
  assign rate_bit       = (rate_index < 6'd40) ? rate[rate_index] : 1'b0;
  assign advance_bit    = (rate_index < 6'd13) ? advance[rate_index[3:0]] : 1'b0;

  // Step of c, limited to +/- 1/4 cell (16384 with 16 fraction bits)
  always_comb begin
    if (clamp_high) begin
      step_bit = bit_count == 6'd14;
    end else if (clamp_low) begin
      step_bit = bit_count >= 6'd14;
    end else begin
      step_bit = predicted[0];
    end
  end

  // New rate, limited to the same 1/4 cell per turn
  always_comb begin
    if (rate_high) begin
      rate_step_bit = bit_count == 6'd14;
    end else if (rate_low) begin
      rate_step_bit = bit_count >= 6'd14;
    end else begin
      rate_step_bit = residual[0];
    end
  end

  always_comb begin
    case (state)
      OFFSET: begin
        addend_a = measured[0];
        addend_b = product_bit;
      end
      ADVANCE: begin
        addend_a = measured[0];
        addend_b = vertex_edge ? rate_bit : ~advance_bit & ~vertex_rest;
      end
      PREDICT: begin
        addend_a = correction_bit;
        addend_b = rate_bit;
      end
      RESIDUAL: begin
        addend_a = measured[0];
        addend_b = ~predicted[0];
      end
      ALPHA_TERM: begin
        addend_a = predicted[0];
        addend_b = product_bit;
      end
      BETA_TERM: begin
        addend_a = rate_bit;
        addend_b = product_bit;
      end
      DELTA: begin
        addend_a = predicted[0];
        addend_b = ~correction_bit;
      end
      default: begin
        addend_a = correction_bit;
        addend_b = step_bit;
      end
    endcase
  end

  assign sum_bit    = addend_a ^ addend_b ^ carry;
  assign carry_next = (addend_a & addend_b) | (addend_a & carry) | (addend_b & carry);

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  // The subtractions in ADVANCE, RESIDUAL and DELTA start with a carry of one,
  // the gain terms are added from product bit 16 on, and ADVANCE adds from
  // its fourth cycle, once PEAK holds E
  logic product_adding;
  logic advance_adding;
  logic multiplying;

  assign product_adding = ((state == ALPHA_TERM) | (state == BETA_TERM)) & (bit_count >= 6'd16);
  assign advance_adding = (state == ADVANCE) & (bit_count >= 6'd3);
  assign multiplying    = ((state == ADVANCE) & (bit_count >= 6'd34)) | (state == OFFSET)
                        | (state == ALPHA_TERM) | (state == BETA_TERM);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry         <= 1'b0;
      partial       <= '0;
      residual_sign <= 1'b0;
    end else begin
      if ((state == ADVANCE) & ~advance_adding) begin
        carry <= ~vertex_edge & ~vertex_rest;
      end else if (phase_end | (state == IDLE) | (state == CLAMP)) begin
        carry <= (state == PREDICT) | (state == BETA_TERM);
      end else if ((state == ADVANCE) ? advance_adding
                 : ((state == ALPHA_TERM) | (state == BETA_TERM)) ? product_adding
                 : (state != COMMIT)) begin
        carry <= carry_next;
      end

      if ((phase_end & (state != ADVANCE)) | ~multiplying) begin
        partial <= '0;
      end else begin
        partial <= partial_sum[16:1];
      end

      if (((state == ALPHA_TERM) | (state == BETA_TERM)) & word_end) begin
        residual_sign <= residual[0];
      end
    end
  end

  // The new c minus the old lies in predicted when DELTA ends, and the new
  // rate in residual since BETA_TERM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_high <= 1'b0;
      clamp_low  <= 1'b0;
      rate_high  <= 1'b0;
      rate_low   <= 1'b0;
    end else if (state == CLAMP) begin
      clamp_high <= ~predicted[39] & ((predicted[38:15] != '0) | (predicted[14] & (predicted[13:0] != '0)));
      clamp_low  <= predicted[39] & (predicted[38:14] != {25{1'b1}});
      rate_high  <= ~residual[39] & ((residual[38:15] != '0) | (residual[14] & (residual[13:0] != '0)));
      rate_low   <= residual[39] & (residual[38:14] != {25{1'b1}});
    end
  end

  // --------------------------------------------------------------------------
  // Word registers
  // --------------------------------------------------------------------------

  // The gates stay open during reset, so that a reset without a falling edge in
  // simulation still clears M, c and rate
  logic measured_clk;
  logic predicted_clk;
  logic residual_clk;
  logic output_clk;

  tda_clock_gate u_measured_gate (
    .clk       (clk),
    .enable    (advance_adding | (state == OFFSET) | (state == RESIDUAL) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (measured_clk)
  );

  tda_clock_gate u_predicted_gate (
    .clk       (clk),
    .enable    ((state == PREDICT) | (state == RESIDUAL) | ((state == ALPHA_TERM) & product_adding) | (state == DELTA) | (state == APPLY) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (predicted_clk)
  );

  tda_clock_gate u_residual_gate (
    .clk       (clk),
    .enable    ((state == RESIDUAL) | ((state == ALPHA_TERM) & (bit_count < 6'd40)) | (state == BETA_TERM)
                | (state == APPLY) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (residual_clk)
  );

  tda_clock_gate u_output_gate (
    .clk       (clk),
    .enable    ((state == COMMIT) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  // Measured offset: adds the vertex step and takes off the advance, or adds
  // the rate, then rotates once for the residual
  always_ff @(posedge measured_clk or negedge rst_n) begin
    if (!rst_n) begin
      measured <= '0;
    end else begin
      measured <= {(state == RESIDUAL) ? measured[0] : sum_bit, measured[39:1]};
    end
  end

  // Prediction c + rate, rotated for the residual, then the alpha term added,
  // the old c taken off and the limited step added to the old c
  always_ff @(posedge predicted_clk or negedge rst_n) begin
    if (!rst_n) begin
      predicted <= '0;
    end else begin
      predicted <= {(state == RESIDUAL) ? predicted[0] : sum_bit, predicted[39:1]};
    end
  end

  // Residual: rotates while it feeds the alpha term, then shifts out into the
  // beta term while the new rate shifts in behind it, and rotates through
  // the rate limit
  always_ff @(posedge residual_clk or negedge rst_n) begin
    if (!rst_n) begin
      residual <= '0;
    end else begin
      case (state)
        ALPHA_TERM: residual <= {residual[0], residual[39:1]};
        APPLY:      residual <= {rate_step_bit, residual[39:1]};
        default:    residual <= {sum_bit, residual[39:1]};
      endcase
    end
  end

  // Both outputs change on the same edge
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      correction <= '0;
      rate       <= '0;
    end else begin
      correction <= predicted;
      rate       <= residual;
    end
  end

endmodule
