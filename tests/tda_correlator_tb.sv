// ============================================================================
// tda_correlator_tb.sv
// Correlator accumulation stop and turn clear
// ============================================================================

`timescale 1ns/1ps

module tda_correlator_tb;

  localparam int LIMIT_STRIPS = 65535;
  localparam int STRIP_CYCLES = 5;
  localparam int WINDOW_WAIT  = 300;
  localparam logic [10:0] BIN = 11'd5;

  logic        clk;
  logic        rst_n;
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
    if (cycle > 400000) begin
      $display("ERROR watchdog expired");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Samples n0..n3, sample k in bits 8k+7:8k
  function automatic logic [31:0] samples(input int n0, input int n1, input int n2, input int n3);
    return {8'(n3), 8'(n2), 8'(n1), 8'(n0)};
  endfunction

  task automatic send_strips(input int count, input logic [31:0] value);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      strip_valid   = 1'b1;
      strip_samples = value;
      strip_bin     = BIN;
      @(negedge clk);
      strip_valid = 1'b0;
      repeat (STRIP_CYCLES - 2) @(negedge clk);
    end
  endtask

  task automatic end_turn();
    repeat (20) @(negedge clk);
    turn_end = 1'b1;
    @(negedge clk);
    turn_end = 1'b0;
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
    strip_valid   = 1'b0;
    strip_samples = 32'd0;
    strip_bin     = 11'd0;
    turn_end      = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);

    // Two turns of history before correlation starts
    send_strips(1, samples(30, -20, 10, 5));
    end_turn();
    send_strips(1, samples(0, 0, -128, -128));
    end_turn();

    // One strip past the limit. Lags 1..7 gain 32,768 per strip and win on
    // the tie rule; a 65,536th accumulation would wrap them negative and move
    // the peak to 0.
    send_strips(LIMIT_STRIPS + 1, samples(-128, 0, 20, 0));
    end_turn();
    expect_peak(1, "turn of 65,536 full-scale strips");

    // The next turn starts from cleared sums and peaks on its own data
    send_strips(100, samples(-120, -20, 0, 0));
    end_turn();
    expect_peak(-8, "turn after the limit");

    if (error_count > 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
