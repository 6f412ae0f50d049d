// ============================================================================
// spiral_retime_tb.sv
// Spiral unit with the pitch products in carry-save form, against the same
// unit with them summed before their registers
// ============================================================================

module spiral_retime_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        enc_valid;
  logic [21:0] enc_angle;
  logic [23:0] r0;
  logic [23:0] pitch;
  logic        descending;
  logic [31:0] correction;
  logic [91:0] prior_outputs;
  logic [91:0] changed_outputs;

  tda_spiral_prior u_prior (
    .clk, .rst_n, .enc_valid, .enc_angle, .r0, .pitch, .descending, .correction,
    .capture_angle  (prior_outputs[91:70]),
    .capture_offset (prior_outputs[69:59]),
    .sample_valid   (prior_outputs[58]),
    .sample_radius  (prior_outputs[57:34]),
    .turn_end       (prior_outputs[33]),
    .turns_status   (prior_outputs[32:17])
  );

  tda_spiral u_changed (
    .clk, .rst_n, .enc_valid, .enc_angle, .r0, .pitch, .descending, .correction,
    .capture_angle  (changed_outputs[91:70]),
    .capture_offset (changed_outputs[69:59]),
    .sample_valid   (changed_outputs[58]),
    .sample_radius  (changed_outputs[57:34]),
    .turn_end       (changed_outputs[33]),
    .turns_status   (changed_outputs[32:17])
  );

  assign prior_outputs[16:0]   = '0;
  assign changed_outputs[16:0] = '0;

  // Angles that step by a random amount, half of them by about half a turn
  // so that the turn count passes 255 and reaches the high product, with
  // samples in any cycle, PITCH, R0 and the correction changed at random
  // (also in the cycles beside a wrap), direction changes and resets
  int          mismatches = 0;
  int          wraps = 0;
  int          high_turns = 0;
  int          cycles;
  logic [21:0] angle = '0;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 3000000;
    end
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
      enc_valid  = (($urandom % 3) == 0);
      enc_angle  = angle;
      descending = (($urandom % 100000) == 0) ? !descending : descending;
      if (($urandom % 500) == 0) begin
        pitch = 24'($urandom);
      end
      if (($urandom % 3000) == 0) begin
        r0 = 24'($urandom);
      end
      if (($urandom % 300) == 0) begin
        correction = $urandom;
      end
      rst_n = !(cycle < 2 || ($urandom % 300007) == 0);
      #1 clk = 1'b1;
      #1 clk = 1'b0;
      if (changed_outputs[33]) begin
        wraps++;
      end
      if (changed_outputs[58] && changed_outputs[32:25] != 8'd0) begin
        high_turns++;
      end
      if (prior_outputs !== changed_outputs) begin
        mismatches++;
        if (mismatches < 10) begin
          $display("MISMATCH cycle %0d prior %h changed %h", cycle, prior_outputs, changed_outputs);
        end
      end
    end
    $display("spiral retime: %0d cycles, %0d wraps, %0d samples above 255 turns, %0d mismatches",
             cycles, wraps, high_turns, mismatches);
    if (mismatches == 0 && high_turns > 10000) begin
      $display("COMPARE PASS");
    end else begin
      $display("COMPARE FAIL");
    end
    $finish;
  end

endmodule
