// ============================================================================
// tda_correlator_tb.sv
// Correlator, peak fit and tracker unit testbench
// ============================================================================

`timescale 1ns/1ps

module tda_correlator_tb;

  localparam int MAC_COLUMNS = 4;

  // ==========================================================================
  // Clock and DUT
  // ==========================================================================

  real period_ns;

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
    period_ns = 8.51;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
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
  // Timeline
  // ==========================================================================

  // Inputs change at the falling edge, so a record of cycle n is sampled on
  // the rising edge that ends cycle n. Checks read the outputs at the same
  // falling edge, before the inputs of that cycle change.
  longint cycle;
  longint release_cycle;

  // A burst repeats one strip at a fixed spacing while later records of the
  // vectors, checks only, are replayed alongside it
  longint      burst_next;
  longint      burst_left;
  longint      burst_spacing;
  logic [31:0] burst_samples;
  logic [10:0] burst_bin;
  logic [10:0] burst_offset;

  task automatic drive_strip(input logic [31:0] samples, input logic [10:0] bin, input logic [10:0] offset);
    strip_valid   = 1'b1;
    strip_samples = samples;
    strip_bin     = bin;
    strip_offset  = offset;
  endtask

  task automatic drive_burst();
    if (burst_left > 0 && cycle == burst_next) begin
      drive_strip(burst_samples, burst_bin, burst_offset);
      burst_left--;
      burst_next += burst_spacing;
    end
  endtask

  task automatic advance_to(input longint target);
    while (cycle < target) begin
      @(negedge clk);
      cycle++;
      strip_valid = 1'b0;
      turn_end    = 1'b0;
      restart     = 1'b0;
      if (cycle == release_cycle) begin
        rst_n = 1'b1;
      end
      drive_burst();
    end
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  int checks;
  int errors;

  function automatic string peak_text(input logic [10:0] value);
    return $sformatf("V %0d E %0d", $signed(value[9:0]), value[10]);
  endfunction

  task automatic check_peak(input logic [10:0] expected, input string label, input string name);
    checks++;
    if (peak !== expected) begin
      errors++;
      $display("ERROR cycle %0d  %s  PEAK %s: %s, expected %s", cycle, name, label, peak_text(peak),
               peak_text(expected));
    end else begin
      $display("PASS  cycle %0d  %s  PEAK %s: %s", cycle, name, label, peak_text(peak));
    end
  endtask

  task automatic check_track(input logic [39:0] expected_correction, input logic [39:0] expected_rate,
                             input string label, input string name);
    checks++;
    if (correction !== expected_correction || rate !== expected_rate) begin
      errors++;
      $display("ERROR cycle %0d  %s  CORRECTION and RATE %s: c %0d rate %0d, expected c %0d rate %0d",
               cycle, name, label, $signed(correction), $signed(rate), $signed(expected_correction),
               $signed(expected_rate));
    end else begin
      $display("PASS  cycle %0d  %s  CORRECTION and RATE %s: c %0d rate %0d", cycle, name, label,
               $signed(correction), $signed(rate));
    end
  endtask

  task automatic check_tracking(input logic expected, input string label, input string name);
    checks++;
    if (tracking !== expected) begin
      errors++;
      $display("ERROR cycle %0d  %s  tracking %s: %b, expected %b", cycle, name, label, tracking, expected);
    end else begin
      $display("PASS  cycle %0d  %s  tracking %s: %b", cycle, name, label, tracking);
    end
  endtask

  task automatic finish(input string reason);
    $display("%0d checks, %0d errors", checks, errors);
    if (reason != "") begin
      $display("%s", reason);
    end
    if (reason == "" && errors == 0 && checks > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "tda_correlator_tb failed");
    end
  endtask

  // ==========================================================================
  // Vector replay
  // ==========================================================================

  string       path;
  string       line;
  string       record;
  string       label;
  string       name;
  int          file;
  int          fields;
  longint      stamp;
  logic [39:0] value_a;
  logic [39:0] value_b;
  logic [31:0] samples;
  logic [10:0] bin;
  logic [10:0] offset;
  logic        finished;

  initial begin
    cycle         = 0;
    release_cycle = -1;
    burst_left    = 0;
    checks        = 0;
    errors        = 0;
    finished      = 1'b0;
    rst_n         = 1'b0;
    restart       = 1'b0;
    strip_valid   = 1'b0;
    turn_end      = 1'b0;
    strip_samples = '0;
    strip_bin     = '0;
    strip_offset  = '0;
    {track_enable, alpha, beta, pixel_step, pitch, radius, track_radius} = '0;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/track_vectors.hex";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      finish($sformatf("cannot open %s", path));
    end
    @(negedge clk);

    while (!finished && $fgets(line, file) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      fields = $sscanf(line, "%h %s", stamp, record);
      if (fields != 2) begin
        finish($sformatf("unreadable record: %s", line));
      end
      if (stamp < cycle) begin
        finish($sformatf("record for cycle %0d reached at cycle %0d", stamp, cycle));
      end
      advance_to(stamp);

      case (record)
        "columns": begin
          void'($sscanf(line, "%h %s %h", stamp, record, value_a));
          if (value_a != MAC_COLUMNS) begin
            finish($sformatf("vectors for MAC_COLUMNS %0d, bench at %0d", value_a, MAC_COLUMNS));
          end
        end
        "rst": begin
          void'($sscanf(line, "%h %s %h", stamp, record, value_a));
          rst_n         = 1'b0;
          release_cycle = cycle + longint'(value_a);
        end
        "config": begin
          void'($sscanf(line, "%h %s %h %h %h %h %h %h %h", stamp, record, track_enable, alpha, beta,
                        pixel_step, pitch, radius, track_radius));
        end
        "restart": restart = 1'b1;
        "turn": turn_end = 1'b1;
        "strip": begin
          void'($sscanf(line, "%h %s %h %h %h", stamp, record, samples, bin, offset));
          drive_strip(samples, bin, offset);
        end
        "burst": begin
          void'($sscanf(line, "%h %s %h %h %h %h %h", stamp, record, burst_left, burst_spacing, burst_samples,
                        burst_bin, burst_offset));
          burst_next = cycle;
          drive_burst();
        end
        "peak": begin
          void'($sscanf(line, "%h %s %h %s %s", stamp, record, value_a, label, name));
          check_peak(value_a[10:0], label, name);
        end
        "track": begin
          void'($sscanf(line, "%h %s %h %h %s %s", stamp, record, value_a, value_b, label, name));
          check_track(value_a, value_b, label, name);
        end
        "tracking": begin
          void'($sscanf(line, "%h %s %h %s %s", stamp, record, value_a, label, name));
          check_tracking(value_a[0], label, name);
        end
        "end": begin
          void'($sscanf(line, "%h %s %h", stamp, record, value_a));
          if (value_a != longint'(checks)) begin
            finish($sformatf("%0d checks run, the vectors hold %0d", checks, value_a));
          end
          finished = 1'b1;
        end
        default: finish($sformatf("unknown record: %s", line));
      endcase
    end

    $fclose(file);
    if (burst_left > 0) begin
      finish($sformatf("%0d strips of a burst left at the end record", burst_left));
    end
    if (!finished) begin
      finish($sformatf("%s ends without its end record", path));
    end
    finish("");
  end

endmodule
