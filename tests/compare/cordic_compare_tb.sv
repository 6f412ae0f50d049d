// ============================================================================
// cordic_compare_tb.sv
// Restructured CORDIC against the frozen one
// ============================================================================

module cordic_compare_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [10:0] pixel_step;
  logic [23:0] center_x;
  logic [23:0] center_y;
  logic [21:0] capture_angle;
  logic        sample_valid;
  logic [23:0] sample_radius;

  logic [138:0] frozen_result;
  logic [138:0] changed_result;

  frozen_cordic u_frozen (
    .clk, .rst_n, .pixel_step, .center_x, .center_y, .capture_angle, .sample_valid, .sample_radius,
    .result_valid  (frozen_result[138]),
    .result_bin    (frozen_result[137:127]),
    .result_pos_x  (frozen_result[126:103]),
    .result_pos_y  (frozen_result[102:79]),
    .result_step_x (frozen_result[78:67]),
    .result_step_y (frozen_result[66:55]),
    .result_unit_x (frozen_result[54:43]),
    .result_unit_y (frozen_result[42:31])
  );

  tda_cordic u_changed (
    .clk, .rst_n, .pixel_step, .center_x, .center_y, .capture_angle, .sample_valid, .sample_radius,
    .result_valid  (changed_result[138]),
    .result_bin    (changed_result[137:127]),
    .result_pos_x  (changed_result[126:103]),
    .result_pos_y  (changed_result[102:79]),
    .result_step_x (changed_result[78:67]),
    .result_step_y (changed_result[66:55]),
    .result_unit_x (changed_result[54:43]),
    .result_unit_y (changed_result[42:31])
  );

  assign frozen_result[30:0]  = '0;
  assign changed_result[30:0] = '0;

  // Random samples, a quarter of them next to an octant edge, and a reset
  // now and then in mid-computation
  int     mismatches = 0;
  longint cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 3000000;
    end
    for (longint cycle = 0; cycle < cycles; cycle++) begin
      capture_angle = 22'($urandom);
      sample_valid  = 1'($urandom);
      sample_radius = 24'($urandom);
      pixel_step    = 11'($urandom);
      center_x      = 24'($urandom);
      center_y      = 24'($urandom);
      if (($urandom & 3) == 0) begin
        capture_angle = 22'((($urandom & 7) << 19) + ($urandom % 9) - 4);
      end
      rst_n = !(cycle < 3 || ($urandom % 50000) == 0);
      #1 clk = 1'b1;
      #1 clk = 1'b0;
      if (frozen_result !== changed_result) begin
        mismatches++;
        if (mismatches < 10) begin
          $display("MISMATCH cycle %0d frozen %h changed %h", cycle, frozen_result, changed_result);
        end
      end
    end
    $display("cordic: %0d cycles, %0d mismatches", cycles, mismatches);
    if (mismatches == 0) begin
      $display("COMPARE PASS");
    end else begin
      $display("COMPARE FAIL");
    end
    $finish;
  end

endmodule
