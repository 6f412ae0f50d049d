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
  input  logic [10:0] strip_offset,
  input  logic        turn_end,

  // Configuration
  input  logic        track_enable,
  input  logic [15:0] alpha,
  input  logic [15:0] beta,
  input  logic [10:0] pixel_step,
  input  logic [23:0] pitch,
  input  logic [23:0] radius,
  input  logic [15:0] track_radius,

  // Tracker state and PEAK[10:0], {E, V}
  output logic [39:0] correction,
  output logic [39:0] rate,
  output logic [10:0] peak,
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

  // From a turn end the window runs for 1,538 cycles, in which the row
  // drains, the peak search reads the sums and no strip is correlated. A turn
  // end inside it closes a turn without correlated strips and starts nothing.
  // Its last cycle takes the result, also in the cycle of a restart.
  localparam logic [10:0] SEARCH_START = 11'd15;
  localparam logic [10:0] WINDOW_LAST  = 11'd1536;

  logic [10:0] window_count;
  logic        window_end;
  logic        search_start;

  assign window_end   = window & (window_count == WINDOW_LAST);
  assign search_start = window & (window_count == SEARCH_START);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window       <= 1'b0;
      window_count <= '0;
    end else if (restart) begin
      window       <= 1'b0;
      window_count <= '0;
    end else if (window) begin
      window       <= ~window_end;
      window_count <= window_count + 11'd1;
    end else if (turn_end) begin
      window       <= 1'b1;
      window_count <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // History
  // --------------------------------------------------------------------------

  logic        strip_correlate;
  logic        hist_valid;
  logic        hist_correlate;
  logic [7:0]  hist_new;
  logic [23:0] hist_old;
  logic [10:0] hist_advance;

  assign strip_correlate = correlation_on & ~window & ~turn_end;

  tda_history u_history (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .restart         (restart),
    .strip_valid     (strip_valid),
    .strip_samples   (strip_samples),
    .strip_bin       (strip_bin),
    .strip_offset    (strip_offset),
    .strip_correlate (strip_correlate),
    .hist_valid      (hist_valid),
    .hist_correlate  (hist_correlate),
    .hist_new        (hist_new),
    .hist_old        (hist_old),
    .hist_advance    (hist_advance)
  );

  // --------------------------------------------------------------------------
  // Strip acceptance
  // --------------------------------------------------------------------------

  // The count stops at 65,535 strips so that no sum can wrap
  logic        accept;
  logic        row_clear;
  logic        count_clk;
  logic [15:0] correlated;
  logic [26:0] advance_sum;

  assign accept    = hist_valid & hist_correlate & (correlated != 16'hFFFF);
  assign row_clear = window_end | restart;

  // The gate stays open during reset, so that a reset without a falling edge
  // in simulation still clears the count
  tda_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (accept | row_clear | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      correlated  <= '0;
      advance_sum <= '0;
    end else if (row_clear) begin
      correlated  <= '0;
      advance_sum <= '0;
    end else begin
      correlated  <= correlated + 16'd1;
      advance_sum <= advance_sum + 27'(hist_advance);
    end
  end

  // --------------------------------------------------------------------------
  // Lag matrix and correlator
  // --------------------------------------------------------------------------

  logic [143:0] entries;
  logic [7:0]   new_sample;
  logic         read_enable;
  logic [3:0]   read_lag;
  logic [34:0]  read_sum;

  tda_lag_matrix u_lag_matrix (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .load        (accept),
    .old_samples (hist_old),
    .new_sample  (hist_new),
    .entries     (entries),
    .new_copy    (new_sample)
  );

  tda_correlator #(
    .MAC_COLUMNS (MAC_COLUMNS)
  ) u_correlator (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (accept),
    .clear       (row_clear),
    .entries     (entries),
    .new_sample  (new_sample),
    .read_enable (read_enable),
    .read_lag    (read_lag),
    .read_sum    (read_sum)
  );

  // --------------------------------------------------------------------------
  // Peak search
  // --------------------------------------------------------------------------

  logic [9:0]  vertex;
  logic [15:0] vertex_fine;
  logic        vertex_edge;
  logic        vertex_rest;
  logic        peak_rest;
  logic [12:0] advance;
  logic        peak_valid;

  tda_peak u_peak (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .restart     (restart),
    .start       (search_start),
    .read_enable (read_enable),
    .read_lag    (read_lag),
    .read_sum    (read_sum),
    .strips      (correlated),
    .advance_sum (advance_sum),
    .pitch       (pitch),
    .vertex      (vertex),
    .vertex_fine (vertex_fine),
    .vertex_edge (vertex_edge),
    .vertex_rest (vertex_rest),
    .advance     (advance)
  );

  // A peak needs a correlated strip in the closed turn. The tracker reads the
  // fine vertex straight from the search, which holds it until its next rise
  // pass, long after the update.
  assign peak_valid = window_end & (correlated != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak      <= '0;
      peak_rest <= 1'b0;
    end else if (peak_valid) begin
      peak      <= {vertex_edge, vertex};
      peak_rest <= vertex_rest;
    end
  end

  // --------------------------------------------------------------------------
  // Tracker
  // --------------------------------------------------------------------------

  tda_tracker u_tracker (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .update      (peak_valid & track_allowed),
    .vertex_fine (vertex_fine),
    .vertex_edge (peak[10]),
    .vertex_rest (peak_rest),
    .advance     (advance),
    .alpha       (alpha),
    .beta        (beta),
    .pixel_step  (pixel_step),
    .correction  (correction),
    .rate        (rate)
  );

endmodule
