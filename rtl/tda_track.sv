// ============================================================================
// tda_track.sv
// Drift tracking subsystem of the top level
// ============================================================================

module tda_track #(
  parameter int MAC_COLUMNS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,

  // Accepted strips
  input  logic        strip_valid,
  input  logic [31:0] strip_samples,
  input  logic [10:0] strip_bin,
  input  logic        turn_end,

  // Configuration
  input  logic        track_enable,
  input  logic [15:0] alpha,
  input  logic [15:0] beta,
  input  logic [10:0] pixel_step,
  input  logic [23:0] radius,
  input  logic [15:0] track_radius,

  // Tracker state
  output logic [39:0] correction,
  output logic [39:0] rate,
  output logic [4:0]  peak_lag,
  output logic        tracking
);

  // --------------------------------------------------------------------------
  // Turn control
  // --------------------------------------------------------------------------

  // Correlation starts in the third scan turn, because the first turn end
  // closes a partial turn and the second a full turn of history. The turns
  // since reset are kept apart, because a restart does not stop the tracker.
  logic [1:0] scan_turns;
  logic [1:0] reset_turns;
  logic       window;
  logic       correlation_on;
  logic       radius_reached;
  logic       track_allowed;

  assign correlation_on = scan_turns[1];
  assign radius_reached = radius >= {track_radius, 8'd0};
  assign track_allowed  = track_enable & reset_turns[1] & radius_reached;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_turns <= '0;
    end else if (restart) begin
      scan_turns <= '0;
    end else if (turn_end & ~correlation_on) begin
      scan_turns <= scan_turns + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_turns <= '0;
      tracking    <= 1'b0;
    end else begin
      if (turn_end & ~reset_turns[1]) begin
        reset_turns <= reset_turns + 2'd1;
      end
      tracking <= track_allowed;
    end
  end

  // From a turn end until the accumulators are cleared, the row drains, the
  // peak search reads the accumulators and no strip is correlated. A turn end
  // inside this window closes a turn without correlated strips and starts
  // nothing. The window lasts 1,538 cycles, set by the peak search.
  localparam int DRAIN_CYCLES = 16;

  logic [4:0] drain_count;
  logic       peak_start;
  logic       peak_done;
  logic [4:0] best_lag;
  logic       peak_found;
  logic       energy_found;
  logic       peak_valid;

  assign peak_start = window & (drain_count == 5'(DRAIN_CYCLES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window      <= 1'b0;
      drain_count <= '0;
    end else if (restart) begin
      window      <= 1'b0;
      drain_count <= '0;
    end else if (window) begin
      window <= ~peak_done;
      if (drain_count != 5'(DRAIN_CYCLES)) begin
        drain_count <= drain_count + 5'd1;
      end
    end else if (turn_end) begin
      window      <= 1'b1;
      drain_count <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // History
  // --------------------------------------------------------------------------

  logic        strip_correlate;
  logic        hist_valid;
  logic        hist_correlate;
  logic [15:0] hist_new;
  logic [23:0] hist_old;

  assign strip_correlate = correlation_on & ~window & ~turn_end;

  tda_history u_history (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .restart         (restart),
    .strip_valid     (strip_valid),
    .strip_samples   (strip_samples),
    .strip_bin       (strip_bin),
    .strip_correlate (strip_correlate),
    .hist_valid      (hist_valid),
    .hist_correlate  (hist_correlate),
    .hist_new        (hist_new),
    .hist_old        (hist_old)
  );

  // --------------------------------------------------------------------------
  // Strip acceptance
  // --------------------------------------------------------------------------

  // A strip that finds the row busy is not correlated, and the count stops
  // at 65,535 strips so that no accumulator can wrap
  logic        row_ready;
  logic        accept;
  logic        row_clear;
  logic [15:0] correlated;

  assign accept    = hist_valid & hist_correlate & row_ready & (correlated != 16'hFFFF);
  assign row_clear = peak_done | restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correlated <= '0;
      peak_found <= 1'b0;
    end else begin
      if (row_clear) begin
        correlated <= '0;
      end else if (accept) begin
        correlated <= correlated + 16'd1;
      end
      if (peak_start) begin
        peak_found <= correlated != '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lag matrix and correlator
  // --------------------------------------------------------------------------

  logic [255:0] old_matrix;
  logic [255:0] new_matrix;
  logic [511:0] lag_sums;
  logic [511:0] lag_energies;

  tda_lag_matrix u_lag_matrix (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .load        (accept),
    .old_samples (hist_old),
    .new_samples (hist_new),
    .old_matrix  (old_matrix),
    .new_matrix  (new_matrix)
  );

  tda_correlator #(
    .MAC_COLUMNS (MAC_COLUMNS)
  ) u_correlator (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (accept),
    .clear        (row_clear),
    .old_matrix   (old_matrix),
    .new_matrix   (new_matrix),
    .ready        (row_ready),
    .lag_sums     (lag_sums),
    .lag_energies (lag_energies)
  );

  // --------------------------------------------------------------------------
  // Peak search
  // --------------------------------------------------------------------------

  tda_peak u_peak (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .restart      (restart),
    .start        (peak_start),
    .lag_sums     (lag_sums),
    .lag_energies (lag_energies),
    .done         (peak_done),
    .found        (energy_found),
    .best_lag     (best_lag)
  );

  // A peak needs a correlated strip and energy at some lag in the closed turn
  assign peak_valid = peak_done & peak_found & energy_found;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_lag <= '0;
    end else if (peak_valid) begin
      peak_lag <= best_lag;
    end
  end

  // --------------------------------------------------------------------------
  // Tracker
  // --------------------------------------------------------------------------

  tda_tracker u_tracker (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .update     (peak_valid & track_allowed),
    .lag        (best_lag),
    .alpha      (alpha),
    .beta       (beta),
    .pixel_step (pixel_step),
    .correction (correction),
    .rate       (rate)
  );

endmodule
