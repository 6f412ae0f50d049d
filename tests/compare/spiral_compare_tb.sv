// ============================================================================
// spiral_compare_tb.sv
// Restructured spiral unit against the frozen one
// ============================================================================

module spiral_compare_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        enc_valid;
  logic [21:0] enc_angle;
  logic [23:0] r0;
  logic [23:0] pitch;
  logic        descending;
  logic [31:0] correction;
  logic [80:0] frozen_outputs;
  logic [80:0] changed_outputs;

  frozen_spiral u_frozen (
    .clk, .rst_n, .enc_valid, .enc_angle, .r0, .pitch, .descending, .correction,
    .capture_angle (frozen_outputs[80:59]),
    .sample_valid  (frozen_outputs[58]),
    .sample_radius (frozen_outputs[57:34]),
    .turn_end      (frozen_outputs[33]),
    .turns_status  (frozen_outputs[32:17])
  );

  tda_spiral u_changed (
    .clk, .rst_n, .enc_valid, .enc_angle, .r0, .pitch, .descending, .correction,
    .capture_angle (changed_outputs[80:59]),
    .sample_valid  (changed_outputs[58]),
    .sample_radius (changed_outputs[57:34]),
    .turn_end      (changed_outputs[33]),
    .turns_status  (changed_outputs[32:17])
  );

  assign frozen_outputs[16:0]  = '0;
  assign changed_outputs[16:0] = '0;

  // Angles that step by a random amount, half of them near half a turn,
  // with gaps, direction changes and resets
  int          mismatches = 0;
  int          cycles = 3000000;
  logic [21:0] angle = '0;

  initial begin
    descending = 1'b0;
    r0         = 24'($urandom);
    pitch      = 24'($urandom);
    correction = $urandom;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (($urandom & 1) == 0) begin
        angle = 22'(angle + 22'h200000 + 22'($urandom % 7) - 22'd3);
      end else begin
        angle = 22'(angle + 22'($urandom));
      end
      enc_valid  = (($urandom % 5) == 0);
      enc_angle  = angle;
      descending = (($urandom % 100000) == 0) ? !descending : descending;
      if (($urandom % 1000) == 0) begin
        correction = $urandom;
      end
      rst_n = !(cycle < 2 || ($urandom % 30011) == 0);
      #1 clk = 1'b1;
      #1 clk = 1'b0;
      if (frozen_outputs !== changed_outputs) begin
        mismatches++;
        if (mismatches < 10) begin
          $display("MISMATCH cycle %0d frozen %h changed %h", cycle, frozen_outputs, changed_outputs);
        end
      end
    end
    $display("spiral: %0d cycles, %0d mismatches", cycles, mismatches);
    if (mismatches == 0) begin
      $display("COMPARE PASS");
    end else begin
      $display("COMPARE FAIL");
    end
    $finish;
  end

endmodule
