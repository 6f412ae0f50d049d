// ============================================================================
// tda_lag_matrix.sv
// Interpolated old samples of the 16 lags
// ============================================================================

module tda_lag_matrix (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         load,
  input  logic [23:0]  old_samples,
  input  logic [7:0]   new_sample,

  // Entry of lag index i (lag i-8) at bits 9i+8:9i, signed half LSBs
  output logic [143:0] entries,
  output logic [7:0]   new_copy
);

  // --------------------------------------------------------------------------
  // Strip copy
  // --------------------------------------------------------------------------

  logic        copy_clk;
  logic [31:8] old_copy;

  // The differences b - a of the two sample pairs are formed from the
  // incoming samples and registered with them, so that their subtraction
  // lies ahead of the register and not in the correlator's cycle (top run 22
  // missed setup there by about 1 ns at global route). The difference of
  // zero samples is zero, so the registered differences follow the earlier
  // form cycle for cycle.
  logic signed [8:0] pair_difference [1:2];
  logic signed [8:0] difference_next [1:2];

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
      old_copy           <= '0;
      new_copy           <= '0;
      pair_difference[1] <= '0;
      pair_difference[2] <= '0;
    end else begin
      old_copy           <= old_samples;
      new_copy           <= new_sample;
      pair_difference[1] <= difference_next[1];
      pair_difference[2] <= difference_next[2];
    end
  end

  // --------------------------------------------------------------------------
  // Interpolation
  // --------------------------------------------------------------------------

  // Lag index i reads old position 8 + i in eighths of a pixel.
  // ((8-f)*a + f*b + 2) >>> 2 is formed as 2a + ((f*(b-a) + 2) >>> 2), which
  // is equal and shares b-a between the lags of one sample pair. The entry
  // lies within -256 to +254, so the sum is formed modulo 512.
  logic [31:8] old_view;

  assign old_view = old_samples;

  for (genvar b = 1; b <= 2; b++) begin : pair
    assign difference_next[b] = 9'(signed'(old_view[8*b+8 +: 8])) - 9'(signed'(old_view[8*b +: 8]));
  end

  for (genvar i = 0; i < 16; i++) begin : lag
    localparam int BASE     = (8 + i) / 8;
    localparam int FRACTION = (8 + i) % 8;

    logic [8:0] doubled;

    assign doubled = {old_copy[8*BASE +: 8], 1'b0};

    if (FRACTION == 0) begin : on_sample
      assign entries[9*i +: 9] = doubled;
    end else begin : between_samples
      logic signed [11:0] scaled;
      logic        [8:0]  offset;

      assign scaled = 12'(pair_difference[BASE]) * 12'(FRACTION) + 12'sd2;
      assign offset = 9'(scaled >>> 2);

      assign entries[9*i +: 9] = doubled + offset;
    end
  end

endmodule
