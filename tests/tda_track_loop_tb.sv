// ============================================================================
// tda_track_loop_tb.sv
// Closed-loop drift tracking unit testbench
// ============================================================================

// The bench drives tda_track with one complete strip every 5 cycles at the
// settings of the closed-loop run (Tiang-TDA Specification, section 4.4),
// 414 strips to a 2,100-cycle turn, of which the 112 after the peak window
// are correlated. Pixel k of the strip at scan angle f in turn T reads the
// radial texture of its bin at 2 T + 2 f + k + d(T) pixels, piecewise linear
// with knots at a phase drawn per bin. The tracked error, CORRECTION less the
// true offset d(T) - d(0), must stay within half a cell at the end of every
// turn. By default the knots lie 8 pixels apart, where linear interpolation
// is nearly exact, and the drift of 1/4 lag per turn runs steady and stops
// after 100 turns. +between runs the texture with knots 1 and 2 pixels apart,
// on which the measurement is not bounded (section 4.4.1).

`timescale 1ns/1ps

module tda_track_loop_tb;

  parameter  int    MAC_COLUMNS   = 4;
  localparam int    TURN_CYCLES   = 2100;
  localparam int    TURN_STRIPS   = 414;
  localparam int    STRIP_SPACING = 5;
  localparam int    STRIP_FIRST   = 30;
  localparam int    UPDATES       = 200;
  localparam real   BOUND_CELLS   = 0.5;
  localparam real   AMPLITUDE     = 94.0;
  localparam real   R0_CELLS      = 300.0;
  localparam real   PITCH_CELLS   = 2.0;

  // ==========================================================================
  // Clock and DUT
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        restart;
  logic        strip_valid;
  logic [31:0] strip_samples;
  logic [10:0] strip_bin;
  logic [10:0] strip_offset;
  logic        turn_end;
  logic        track_enable;
  logic [15:0] alpha;
  logic [15:0] beta;
  logic [10:0] pixel_step;
  logic [23:0] pitch;
  logic [23:0] radius;
  logic [15:0] track_radius;
  logic [39:0] correction;
  logic [39:0] rate;
  logic [10:0] peak;
  logic        tracking;

  initial begin
    clk = 1'b0;
    forever #4.255 clk = ~clk;
  end

  tda_track #(
    .MAC_COLUMNS (MAC_COLUMNS)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .restart       (restart),
    .strip_valid   (strip_valid),
    .strip_samples (strip_samples),
    .strip_bin     (strip_bin),
    .strip_offset  (strip_offset),
    .turn_end      (turn_end),
    .track_enable  (track_enable),
    .alpha         (alpha),
    .beta          (beta),
    .pixel_step    (pixel_step),
    .pitch         (pitch),
    .radius        (radius),
    .track_radius  (track_radius),
    .correction    (correction),
    .rate          (rate),
    .peak          (peak),
    .tracking      (tracking)
  );

  // ==========================================================================
  // Wafer
  // ==========================================================================

  int unsigned seed;
  int          probe_spacing;

  function automatic int unsigned mix(input int unsigned value);
    int unsigned x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Uniform in [0, 1) from a bin, an index and a stream
  function automatic real uniform(input int scenario, input int angle_bin, input int index,
                                  input int stream);
    int unsigned h;
    h = mix(seed ^ mix(32'(scenario) * 32'h9E3779B1 ^ mix(32'(angle_bin) * 32'h85EBCA77
            ^ mix(32'(index) * 32'hC2B2AE3D ^ 32'(stream)))));
    return real'(h) / 4294967296.0;
  endfunction

  // Texture of a bin at position u pixels: linear between knots spaced
  // `spacing` pixels apart at a phase drawn for the bin
  function automatic real texture(input int scenario, input int angle_bin, input real u,
                                  input int spacing);
    real phase;
    real t;
    real fraction;
    int  knot;
    phase    = real'(spacing) * (0.05 + 0.9 * uniform(scenario, angle_bin, 0, 1));
    t        = (u - phase) / real'(spacing);
    knot     = $rtoi($floor(t));
    fraction = t - real'(knot);
    return (1.0 - fraction) * (2.0 * uniform(scenario, angle_bin, knot, 2) - 1.0)
           + fraction * (2.0 * uniform(scenario, angle_bin, knot + 1, 2) - 1.0);
  endfunction

  function automatic logic [7:0] sample_of(input real level);
    int value;
    value = $rtoi($floor(AMPLITUDE * level + 0.5));
    if (value > 127) value = 127;
    if (value < -128) value = -128;
    return 8'(value);
  endfunction

  // Wafer drift in pixels (= cells) in turn T
  function automatic real drift(input int scenario, input int turn);
    int t;
    t = turn < 0 ? 0 : turn;
    if (scenario == 1 && t > 100) begin
      t = 100;
    end
    return real'(t) / 32.0;
  endfunction

  function automatic logic [21:0] strip_angle(input int strip);
    return 22'((longint'(strip) * 64'd4194304) / TURN_STRIPS + 37);
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  longint cycle;
  int     errors;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic idle_cycle();
    @(negedge clk);
    strip_valid = 1'b0;
    turn_end    = 1'b0;
  endtask

  real corrections [$];

  // One scenario: a partial turn, then full turns 0 to UPDATES + 1. The
  // update of turn T's wrap measures the shift from turn T - 2 to T - 1.
  task automatic run_scenario(input int scenario, input string name, input int spacing);
    real    c_cells;
    real    offset;
    real    error;
    real    worst;
    int     worst_turn;
    int     outside;
    int     first_outside;
    int     moved;
    bit     tracked;
    real    previous_c;
    real    f;
    real    u;
    logic [21:0] angle;
    logic [31:0] samples;

    // rst_n clears M, c, rate and the turn counts
    @(negedge clk);
    rst_n         = 1'b0;
    strip_valid   = 1'b0;
    turn_end      = 1'b0;
    restart       = 1'b0;
    track_enable  = 1'b1;
    alpha         = 16'h8000;
    beta          = 16'h2000;
    pixel_step    = 11'h400;
    pitch         = 24'h020000;
    track_radius  = 16'd64;
    radius        = 24'(300 << 8);
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);

    worst         = 0.0;
    worst_turn    = -1;
    outside       = 0;
    first_outside = -1;
    moved         = 0;
    tracked       = 1'b0;
    previous_c    = 0.0;

    for (int turn = -1; turn <= UPDATES + 1; turn++) begin
      for (int t = 0; t < TURN_CYCLES; t++) begin
        idle_cycle();
        if (t == 0 && turn >= 0) begin
          turn_end = 1'b1;
        end
        if (t >= STRIP_FIRST && (t - STRIP_FIRST) % STRIP_SPACING == 0
            && (t - STRIP_FIRST) / STRIP_SPACING < TURN_STRIPS) begin
          int strip;
          strip = (t - STRIP_FIRST) / STRIP_SPACING;
          angle = strip_angle(strip);
          f     = real'(angle) / 4194304.0;
          for (int k = 0; k < 4; k++) begin
            u = 2.0 * real'(turn) + PITCH_CELLS * f + real'(k) + drift(scenario, turn);
            samples[8*k +: 8] = sample_of(texture(scenario, int'(angle[21:11]), u, spacing));
          end
          strip_valid   = 1'b1;
          strip_samples = samples;
          strip_bin     = angle[21:11];
          strip_offset  = angle[10:0];
          // The radius of the strip's sample with the correction applied
          radius = 24'($rtoi((R0_CELLS + PITCH_CELLS * (real'(turn) + f)) * 256.0)
                        + ($signed(correction) >>> 8));
        end
        tracked |= tracking;
      end

      // End of the turn: the update of its wrap landed at cycle 1,897
      c_cells = real'($signed(correction)) / 65536.0;
      if (c_cells != previous_c) begin
        moved++;
      end
      previous_c = c_cells;
      if (turn >= 2) begin
        offset = drift(scenario, turn) - drift(scenario, 0);
        error  = c_cells - offset;
        if ((error < 0 ? -error : error) > worst) begin
          worst      = error < 0 ? -error : error;
          worst_turn = turn;
        end
        if (error > BOUND_CELLS || error < -BOUND_CELLS) begin
          outside++;
          if (first_outside < 0) begin
            first_outside = turn;
            $display("ERROR %s: turn %0d, CORRECTION %0.4f cells against the true offset %0.4f, error %0.4f beyond %0.1f cell",
                     name, turn, c_cells, offset, error, BOUND_CELLS);
          end
        end
        if (turn % 20 == 0 || turn == UPDATES + 1) begin
          $display("INFO %s turn %3d  offset %8.4f  CORRECTION %8.4f  error %8.4f  RATE %0.5f  PEAK V %0d E %0d",
                   name, turn, offset, c_cells, error, real'($signed(rate)) / 65536.0,
                   $signed(peak[9:0]), peak[10]);
        end
      end
    end

    if (!tracked) begin
      $display("ERROR %s: tracking was never allowed", name);
      errors++;
    end
    if (moved < UPDATES / 2) begin
      $display("ERROR %s: CORRECTION moved in %0d turns only", name, moved);
      errors++;
    end
    if (outside > 0) begin
      $display("ERROR %s: error beyond %0.1f cell in %0d of %0d turns, first at turn %0d, largest %0.4f cell at turn %0d",
               name, BOUND_CELLS, outside, UPDATES, first_outside, worst, worst_turn);
      errors++;
    end else begin
      $display("PASS  %s: largest error %0.4f cell at turn %0d over %0d updates", name, worst,
               worst_turn, UPDATES);
    end
  endtask

  initial begin
    cycle         = 0;
    errors        = 0;
    rst_n         = 1'b0;
    restart       = 1'b0;
    strip_valid   = 1'b0;
    turn_end      = 1'b0;
    strip_samples = '0;
    strip_bin     = '0;
    strip_offset  = '0;
    {track_enable, alpha, beta, pixel_step, pitch, radius, track_radius} = '0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    if ($test$plusargs("between")) begin
      run_scenario(0, "steady drift 1/4 lag per turn, knots 1 pixel apart", 1);
      run_scenario(1, "drift 1/4 lag per turn for 100 turns then none, knots 2 pixels apart", 2);
    end else begin
      if (!$value$plusargs("knots=%d", probe_spacing)) begin
        probe_spacing = 8;
      end
      run_scenario(0, $sformatf("steady drift 1/4 lag per turn, knots %0d pixels apart", probe_spacing),
                   probe_spacing);
      run_scenario(1, $sformatf("drift 1/4 lag per turn for 100 turns then none, knots %0d pixels apart",
                                probe_spacing), probe_spacing);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%0d scenario checks failed", errors);
      $display("BENCH FAIL");
      $fatal(1, "tda_track_loop_tb failed");
    end
  end

endmodule
