// ============================================================================
// tda_lag_matrix.sv
// Interpolated lag matrix of held old samples
// ============================================================================

module tda_lag_matrix (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         load,
  input  logic [23:0]  old_samples,
  input  logic [15:0]  new_samples,

  // Entry for lag index i (lag i-8) and column j at bits 16i+8j+7:16i+8j
  output logic [255:0] old_matrix,
  output logic [255:0] new_matrix
);

  // --------------------------------------------------------------------------
  // Strip copy
  // --------------------------------------------------------------------------

  logic        copy_clk;
  logic [31:8] old_copy;
  logic [15:0] new_copy;

  // The gate stays open during reset, so that a reset without a falling edge
  // in simulation still clears the copy
  tda_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      old_copy <= '0;
      new_copy <= '0;
    end else begin
      old_copy <= old_samples;
      new_copy <= new_samples;
    end
  end

  // --------------------------------------------------------------------------
  // Interpolation
  // --------------------------------------------------------------------------

  // Entry (i, j) reads old position 8 + i + 8j in eighths of a pixel, so only
  // positions 8 to 24 are formed and old sample 0 is never used.
  // ((8-f)*a + f*b + 4) >>> 3 is formed as a + ((f*(b-a) + 4) >>> 3), which is
  // equal and shares b-a between the positions of one sample pair.
  logic signed [8:0] pair_difference [1:2];
  logic        [7:0] position_value [8:24];

  for (genvar b = 1; b <= 2; b++) begin : pair
    assign pair_difference[b] = 9'(signed'(old_copy[8*b+8 +: 8])) - 9'(signed'(old_copy[8*b +: 8]));
  end

  for (genvar p = 8; p <= 24; p++) begin : position
    localparam int BASE     = p / 8;
    localparam int FRACTION = p % 8;

    if (FRACTION == 0) begin : on_sample
      assign position_value[p] = old_copy[8*BASE +: 8];
    end else begin : between_samples
      logic signed [11:0] scaled;
      logic        [7:0]  offset;

      // The sum is in range, so it is formed modulo 256
      assign scaled = 12'(pair_difference[BASE]) * 12'(FRACTION) + 12'sd4;
      assign offset = 8'(scaled >>> 3);

      assign position_value[p] = old_copy[8*BASE +: 8] + offset;
    end
  end

  // --------------------------------------------------------------------------
  // Matrix
  // --------------------------------------------------------------------------

  // Positive lags have no old sample for column 1, so column 0 is repeated
  // with the first new sample to give every lag two products
  for (genvar i = 0; i < 16; i++) begin : lag
    for (genvar j = 0; j < 2; j++) begin : column
      localparam int POSITION = 8 + i + 8 * j;

      if (POSITION <= 24) begin : formed
        assign old_matrix[16*i+8*j +: 8] = position_value[POSITION];
        assign new_matrix[16*i+8*j +: 8] = new_copy[8*j +: 8];
      end else begin : repeated
        assign old_matrix[16*i+8*j +: 8] = position_value[8+i];
        assign new_matrix[16*i+8*j +: 8] = new_copy[7:0];
      end
    end
  end

endmodule
