// ============================================================================
// spiral_retime_tb.sv
// Spiral unit against its earlier carry-save form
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

  // The earlier unit took PITCH of cycle s - 1 for the turn term and of
  // s + 1 for the angle term, and gave a new turn count to samples three
  // cycles after the wrap. The two agree only when PITCH is steady from
  // s - 1 to s + 1 and no sample follows a wrap sample within two cycles,
  // so PITCH changes in the middle of a quiet gap of four cycles and the
  // two cycles after a wrap sample carry no sample.
  localparam int QUIET = 2;

  int          mismatches = 0;
  int          wraps_up = 0;
  int          wraps_down = 0;
  int          high_turns = 0;
  int          pitch_changes = 0;
  int          r0_changes = 0;
  int          correction_changes = 0;
  int          after_change = 0;
  int          after_wrap = 0;
  int          cycles;
  logic [21:0] angle = '0;
  logic [21:0] latest_angle = '0;
  logic        latest_seen = 1'b0;
  int          pitch_cycle = -1;
  int          quiet_until = -1;
  int          wrap_cycle = -10;
  int          step;
  logic        sample;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 3000000;
    end
    descending = 1'b0;
    r0         = 24'($urandom);
    pitch      = 24'($urandom);
    correction = $urandom;
    for (int cycle = 0; cycle < cycles; cycle++) begin

      // Angle steps, half of them by about half a turn
      if (($urandom & 1) == 0) begin
        angle = 22'(angle + 22'h200000 + 22'($urandom % 7) - 22'd3);
      end else begin
        angle = 22'(angle + 22'($urandom));
      end
      rst_n = !(cycle < 2 || ($urandom % 300007) == 0);

      // PITCH between two quiet gaps
      if (pitch_cycle < 0 && ($urandom % 40) == 0) begin
        pitch_cycle = cycle + QUIET;
        quiet_until = cycle + 2 * QUIET;
      end
      if (cycle == pitch_cycle) begin
        pitch       = 24'($urandom);
        pitch_cycle = -1;
        pitch_changes++;
      end

      // R0, correction and direction at any cycle
      if (($urandom % 300) == 0) begin
        r0 = 24'($urandom);
        r0_changes++;
      end
      if (($urandom % 30) == 0) begin
        correction = $urandom;
        correction_changes++;
      end
      descending = (($urandom % 100000) == 0) ? !descending : descending;

      // Samples outside the gaps and clear of a wrap
      sample = rst_n && cycle >= quiet_until && cycle - wrap_cycle > 2 && ($urandom % 2) == 0;
      enc_valid = sample;
      enc_angle = angle;
      if (!rst_n) begin
        latest_seen = 1'b0;
      end
      if (sample) begin
        if (cycle == quiet_until) begin
          after_change++;
        end
        if (cycle - wrap_cycle == 3) begin
          after_wrap++;
        end
        step = int'(angle) - int'(latest_angle);
        if (latest_seen && (step > 32'sh200000 || step < -32'sh200000)) begin
          wrap_cycle = cycle;
          if (step > 0) begin
            wraps_up++;
          end else begin
            wraps_down++;
          end
        end
        latest_angle = angle;
        latest_seen  = 1'b1;
      end

      #1 clk = 1'b1;
      #1 clk = 1'b0;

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

    $display("spiral retime: %0d cycles, %0d wraps up, %0d down, %0d samples above 255 turns",
             cycles, wraps_up, wraps_down, high_turns);
    $display("spiral retime: %0d PITCH, %0d R0, %0d correction changes, %0d samples right after a gap, %0d three cycles after a wrap, %0d mismatches",
             pitch_changes, r0_changes, correction_changes, after_change, after_wrap, mismatches);
    if (mismatches == 0 && high_turns > 10000 && wraps_up > 1000 && wraps_down > 1000
        && pitch_changes > 1000 && after_change > 1000 && after_wrap > 1000) begin
      $display("COMPARE PASS");
    end else begin
      $display("COMPARE FAIL");
    end
    $finish;
  end

endmodule
