// ============================================================================
// lag_retime_tb.sv
// Lag matrix with the sample pairs' differences registered beside the
// samples, against the same unit with the differences formed after the
// register
// ============================================================================

module lag_retime_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        load;
  logic [23:0] old_samples;
  logic [7:0]  new_sample;
  logic [151:0] prior_outputs;
  logic [151:0] changed_outputs;

  tda_lag_matrix_prior u_prior (
    .clk, .rst_n, .scan_en, .load, .old_samples, .new_sample,
    .entries  (prior_outputs[151:8]),
    .new_copy (prior_outputs[7:0])
  );

  tda_lag_matrix u_changed (
    .clk, .rst_n, .scan_en, .load, .old_samples, .new_sample,
    .entries  (changed_outputs[151:8]),
    .new_copy (changed_outputs[7:0])
  );

  // Random samples, extreme ones now and then, a load in about one cycle in
  // three, and a reset now and then
  int mismatches = 0;
  int loads = 0;
  int cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 1000000;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      load        = (($urandom % 3) == 0);
      old_samples = (($urandom % 8) == 0) ? {3{8'($urandom & 1 ? 8'h80 : 8'h7F)}} : 24'($urandom);
      new_sample  = 8'($urandom);
      rst_n       = !(cycle < 2 || ($urandom % 10007) == 0);
      #1 clk = 1'b1;
      #1 clk = 1'b0;
      if (load && rst_n) begin
        loads++;
      end
      if (prior_outputs !== changed_outputs) begin
        mismatches++;
        if (mismatches < 10) begin
          $display("MISMATCH cycle %0d prior %h changed %h", cycle, prior_outputs, changed_outputs);
        end
      end
    end
    $display("lag retime: %0d cycles, %0d loads, %0d mismatches", cycles, loads, mismatches);
    if (mismatches == 0 && loads > 1000) begin
      $display("COMPARE PASS");
    end else begin
      $display("COMPARE FAIL");
    end
    $finish;
  end

endmodule
