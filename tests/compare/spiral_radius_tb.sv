// ============================================================================
// spiral_radius_tb.sv
// Spiral radius against the formula of its capture cycle
// ============================================================================

module spiral_radius_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        enc_valid;
  logic [21:0] enc_angle;
  logic [23:0] r0;
  logic [23:0] pitch;
  logic        descending;
  logic [31:0] correction;
  logic [21:0] capture_angle;
  logic [10:0] capture_offset;
  logic        sample_valid;
  logic [23:0] sample_radius;
  logic        turn_end;
  logic [15:0] turns_status;

  tda_spiral u_spiral (
    .clk, .rst_n, .enc_valid, .enc_angle, .r0, .pitch, .descending, .correction,
    .capture_angle, .capture_offset, .sample_valid, .sample_radius, .turn_end, .turns_status
  );

  // Expected radius of the sample in each of the last four cycles
  logic [23:0] expected [4];
  logic        issued [4];

  int          mismatches = 0;
  int          samples = 0;
  int          pitch_moved = 0;
  int          pitch_moved_after = 0;
  int          after_wrap = 0;
  int          next_to_wrap = 0;
  int          wrap_after_wrap = 0;
  int          wraps = 0;
  int          cycles;
  logic [21:0] angle = '0;
  logic [21:0] latest_angle = '0;
  logic        latest_seen = 1'b0;
  logic [15:0] turns = '0;
  logic [23:0] pitch_before = '0;
  int          sample_cycle = -10;
  int          wrap_cycle = -10;
  int          step;
  logic        sample;
  logic        wrap;
  logic [21:0] fraction;
  logic [63:0] r16;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 1000000;
    end
    descending = 1'b0;
    r0         = 24'($urandom);
    pitch      = 24'($urandom);
    correction = $urandom;
    for (int slot = 0; slot < 4; slot++) begin
      issued[slot] = 1'b0;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      angle = (($urandom & 1) == 0) ? 22'(angle + 22'h200000 + 22'($urandom % 7) - 22'd3)
                                    : 22'(angle + 22'($urandom));
      rst_n = !(cycle < 2 || ($urandom % 100003) == 0);

      // PITCH, R0 and the correction every few cycles
      pitch_before = pitch;
      if (($urandom % 3) == 0) begin
        pitch = 24'($urandom);
      end
      if (sample_cycle == cycle - 1 && pitch != pitch_before) begin
        pitch_moved_after++;
      end
      if (($urandom % 5) == 0) begin
        r0 = 24'($urandom);
      end
      if (($urandom % 5) == 0) begin
        correction = $urandom;
      end
      descending = (($urandom % 50) == 0) ? !descending : descending;

      // Samples in any cycle, so that some follow a wrap sample in the next
      // cycle, and some of those are wraps themselves
      sample = rst_n && ($urandom % 2) == 0;
      enc_valid = sample;
      enc_angle = angle;
      issued[cycle % 4] = sample;

      // Reference of Tiang-TDA Interface, section 13.2
      if (!rst_n) begin
        latest_seen = 1'b0;
        turns       = '0;
        for (int slot = 0; slot < 4; slot++) begin
          issued[slot] = 1'b0;
        end
      end
      if (sample) begin
        step = int'(angle) - int'(latest_angle);
        wrap = latest_seen && (step > 32'sh200000 || step < -32'sh200000);
        if (wrap) begin
          turns = turns + 16'd1;
          wraps++;
        end
        if (cycle - wrap_cycle == 2) begin
          after_wrap++;
        end
        if (cycle - wrap_cycle == 1) begin
          next_to_wrap++;
          if (wrap) begin
            wrap_after_wrap++;
          end
        end
        if (wrap) begin
          wrap_cycle = cycle;
        end
        if (pitch != pitch_before) begin
          pitch_moved++;
        end
        fraction = descending ? ~angle : angle;
        r16 = ({40'd0, r0} << 8) + 64'(pitch) * 64'(turns) + ((64'(pitch) * 64'(fraction)) >> 22)
              + {{32{correction[31]}}, correction};
        expected[cycle % 4] = r16[31:8];
        latest_angle = angle;
        latest_seen  = 1'b1;
        sample_cycle = cycle;
        samples++;
      end

      #1 clk = 1'b1;
      #1 clk = 1'b0;

      // The radius of a sample at cycle s shows three edges later
      if (cycle >= 2 && issued[(cycle - 2) % 4] && sample_radius !== expected[(cycle - 2) % 4]) begin
        mismatches++;
        if (mismatches < 10) begin
          $display("MISMATCH sample of cycle %0d radius %h expected %h", cycle - 2, sample_radius,
                   expected[(cycle - 2) % 4]);
        end
      end
      if (cycle >= 1 && sample_valid !== issued[(cycle - 1) % 4]) begin
        mismatches++;
        if (mismatches < 10) begin
          $display("MISMATCH cycle %0d sample_valid %b", cycle, sample_valid);
        end
      end
    end

    $display("spiral radius: %0d cycles, %0d samples, %0d wraps, %0d two cycles after a wrap",
             cycles, samples, wraps, after_wrap);
    $display("spiral radius: %0d samples one cycle after a wrap, %0d of them wraps",
             next_to_wrap, wrap_after_wrap);
    $display("spiral radius: %0d samples with PITCH new in their cycle, %0d in the next, %0d mismatches",
             pitch_moved, pitch_moved_after, mismatches);
    if (mismatches == 0 && pitch_moved > 10000 && pitch_moved_after > 10000 && after_wrap > 1000
        && next_to_wrap > 1000 && wrap_after_wrap > 1000) begin
      $display("COMPARE PASS");
    end else begin
      $display("COMPARE FAIL");
    end
    $finish;
  end

endmodule
