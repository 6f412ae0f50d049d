// ============================================================================
// tda_cordic_tb.sv
// CORDIC unit testbench against the reference model's trace
// ============================================================================

`timescale 1ns/1ps

module tda_cordic_tb;

  localparam int TRACE_WORDS     = 16384;
  localparam int WORD_BITS       = 216;
  localparam int HEADER_MAGIC    = 32'h000C0D1C;
  localparam int END_MARK        = 32'hFFFFFFFF;
  localparam int MAX_ERRORS      = 20;
  localparam int WATCHDOG_CYCLES = 40000;

  // ==========================================================================
  // Clock and DUT
  // ==========================================================================

  real period_ns;

  logic        clk;
  logic        rst_n;
  logic [10:0] pixel_step;
  logic [23:0] center_x;
  logic [23:0] center_y;
  logic [21:0] capture_angle;
  logic        sample_valid;
  logic [23:0] sample_radius;
  logic        result_valid;
  logic [10:0] result_bin;
  logic [23:0] result_pos_x;
  logic [23:0] result_pos_y;
  logic [11:0] result_step_x;
  logic [11:0] result_step_y;
  logic [11:0] result_unit_x;
  logic [11:0] result_unit_y;

  initial begin
    period_ns = 8.51;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  tda_cordic dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pixel_step    (pixel_step),
    // The configuration copy carries the triple with PIXEL_STEP
    .step_triple   (13'(3 * pixel_step)),
    .center_x      (center_x),
    .center_y      (center_y),
    .capture_angle (capture_angle),
    .sample_valid  (sample_valid),
    .sample_radius (sample_radius),
    .result_valid  (result_valid),
    .result_bin    (result_bin),
    .result_pos_x  (result_pos_x),
    .result_pos_y  (result_pos_y),
    .result_step_x (result_step_x),
    .result_step_y (result_step_y),
    .result_unit_x (result_unit_x),
    .result_unit_y (result_unit_y)
  );

  // ==========================================================================
  // Trace
  // ==========================================================================

  logic [WORD_BITS-1:0] trace [TRACE_WORDS];
  logic [WORD_BITS-1:0] word;
  logic [106:0]         stimulus;
  logic [107:0]         expected;
  logic [107:0]         observed;
  string                path;
  int                   cycles;
  int                   errors;
  int                   results;

  task automatic report(input int cycle, input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Inputs are applied at the falling edge, and the outputs of the same
  // cycle are compared a moment later, after the centers have settled.
  initial begin
    errors  = 0;
    results = 0;
    rst_n   = 1'b0;
    {capture_angle, sample_valid, sample_radius, pixel_step, center_x, center_y} = '0;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/cordic_vectors.hex";
    end
    for (int index = 0; index < TRACE_WORDS; index++) begin
      trace[index] = '0;
    end
    $readmemh(path, trace);
    if (trace[0][63:32] != HEADER_MAGIC) begin
      $display("no trace header in %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    cycles = int'(trace[0][31:0]);
    if (cycles < 1 || cycles + 1 >= TRACE_WORDS || trace[cycles + 1] != {HEADER_MAGIC, END_MARK}) begin
      $display("trace %s does not hold %0d cycles", path, cycles);
      $display("BENCH FAIL");
      $finish;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      word     = trace[cycle + 1];
      stimulus = word[214:108];
      expected = word[107:0];
      {rst_n, capture_angle, sample_valid, sample_radius, pixel_step, center_x, center_y} = stimulus;
      #(period_ns / 8.0);
      observed = {result_valid, result_bin, result_pos_x, result_pos_y,
                  result_step_x, result_step_y, result_unit_x, result_unit_y};
      if (result_valid !== expected[107]) begin
        report(cycle, $sformatf("result_valid %b, expected %b", result_valid, expected[107]));
      end else if (expected[107] && observed !== expected) begin
        report(cycle, $sformatf("result %h, expected %h", observed, expected));
      end
      if (expected[107]) begin
        results++;
      end
    end

    $display("cycles %0d, results %0d", cycles, results);
    if (errors == 0 && results > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    repeat (WATCHDOG_CYCLES) begin
      @(posedge clk);
    end
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
