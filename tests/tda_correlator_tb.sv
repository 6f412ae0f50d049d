// ============================================================================
// tda_correlator_tb.sv
// Correlator accumulation limit, turn clear and restart
// ============================================================================

`timescale 1ns/1ps

module tda_correlator_tb;

  localparam int LIMIT_STRIPS    = 65535;
  localparam int STRIP_CYCLES    = 8;
  localparam int WINDOW_WAIT     = 1600;
  localparam int RESTART_DELAY   = 100;
  localparam int WATCHDOG_CYCLES = 700000;

  // Bins 20 and 21 share one history word
  localparam logic [10:0] BIN_FIRST = 11'd10;
  localparam logic [10:0] BIN_LOW   = 11'd20;
  localparam logic [10:0] BIN_HIGH  = 11'd21;

  logic        clk;
  logic        rst_n;
  logic        restart;
  logic        strip_valid;
  logic [31:0] strip_samples;
  logic [10:0] strip_bin;
  logic        turn_end;
  logic [39:0] correction;
  logic [39:0] rate;
  logic [4:0]  peak_lag;
  logic        tracking;

  real    period_ns;
  int     error_count;
  longint cycle;

  tda_track dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .restart       (restart),
    .strip_valid   (strip_valid),
    .strip_samples (strip_samples),
    .strip_bin     (strip_bin),
    .turn_end      (turn_end),
    .track_enable  (1'b0),
    .alpha         (16'd0),
    .beta          (16'd0),
    .pixel_step    (11'd1024),
    .radius        (24'd64 << 8),
    .track_radius  (16'd0),
    .correction    (correction),
    .rate          (rate),
    .peak_lag      (peak_lag),
    .tracking      (tracking)
  );

  initial begin
    period_ns = 8.51;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.51;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("ERROR watchdog expired");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Samples n0..n3, sample k in bits 8k+7:8k
  function automatic logic [31:0] samples(input int n0, input int n1, input int n2, input int n3);
    return {8'(n3), 8'(n2), 8'(n1), 8'(n0)};
  endfunction

  // Strips STRIP_CYCLES apart, so that the MAC row is free for every one
  task automatic send_strips(input int count, input logic [10:0] bin, input logic [31:0] value);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      strip_valid   = 1'b1;
      strip_samples = value;
      strip_bin     = bin;
      @(negedge clk);
      strip_valid = 1'b0;
      repeat (STRIP_CYCLES - 2) @(negedge clk);
    end
  endtask

  task automatic pulse_turn_end();
    repeat (20) @(negedge clk);
    turn_end = 1'b1;
    @(negedge clk);
    turn_end = 1'b0;
  endtask

  // The window runs for 1,538 cycles from the turn end, and the peak lands 2 cycles later
  task automatic end_turn();
    pulse_turn_end();
    repeat (WINDOW_WAIT) @(negedge clk);
  endtask

  task automatic end_turn_with_restart();
    pulse_turn_end();
    repeat (RESTART_DELAY) @(negedge clk);
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
    repeat (WINDOW_WAIT) @(negedge clk);
  endtask

  task automatic expect_peak(input int lag, input string label);
    if ($signed(peak_lag) !== lag) begin
      error_count++;
      $display("ERROR %s: peak lag %0d, expected %0d", label, $signed(peak_lag), lag);
    end else begin
      $display("INFO %s: peak lag %0d", label, lag);
    end
  endtask

  initial begin
    error_count   = 0;
    cycle         = 0;
    rst_n         = 1'b0;
    restart       = 1'b0;
    strip_valid   = 1'b0;
    strip_samples = 32'd0;
    strip_bin     = 11'd0;
    turn_end      = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);

    // Two turns of history before correlation starts
    send_strips(1, BIN_FIRST, samples(30, -20, 10, 5));
    end_turn();
    send_strips(1, BIN_LOW, samples(0, 0, -128, -128));
    send_strips(1, BIN_HIGH, samples(-120, -20, 0, 0));
    end_turn();

    // One strip past the limit. Lags 1..7 gain 32,768 per strip and win on
    // the tie rule. A 65,536th accumulation would wrap them negative and move
    // the peak to 0.
    send_strips(LIMIT_STRIPS + 1, BIN_LOW, samples(-128, 0, 20, 0));
    end_turn();
    expect_peak(1, "turn of 65,536 full-scale strips");

    // Cleared sums, and the other half of the word read afresh. The held
    // half of bin 20 would give -8 here.
    send_strips(100, BIN_HIGH, samples(30, -20, 10, 5));
    end_turn();
    expect_peak(-1, "turn after the limit");

    // A restart inside the window cancels the peak search, which would give -8
    send_strips(100, BIN_LOW, samples(-128, 0, 20, 0));
    end_turn_with_restart();
    expect_peak(-1, "restart inside the peak window");

    // No correlation in the two turns after the restart, which would give 1 and 0
    send_strips(20, BIN_FIRST, samples(30, -20, 10, 5));
    end_turn();
    expect_peak(-1, "first turn after the restart");
    send_strips(20, BIN_HIGH, samples(0, 0, -128, -128));
    end_turn();
    expect_peak(-1, "second turn after the restart");

    // Correlation resumes on sums cleared by the restart
    send_strips(20, BIN_FIRST, samples(0, -128, -128, 0));
    end_turn();
    expect_peak(1, "third turn after the restart");

    if (error_count > 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
