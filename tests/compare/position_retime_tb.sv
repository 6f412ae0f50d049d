// ============================================================================
// position_retime_tb.sv
// Configuration copy and CORDIC with the step triple copied from the APB
// side, against the same units with the triple formed beside the products
// ============================================================================

module position_retime_tb;

  logic        pclk = 1'b0;
  logic        clk = 1'b0;
  logic        prst_n = 1'b0;
  logic        rst_n = 1'b0;

  // APB side, the same for both copies
  logic        config_write;
  logic [2:0]  clear_request;
  logic        apb_enable;
  logic        apb_track_enable;
  logic [23:0] apb_r0;
  logic [23:0] apb_pitch;
  logic [23:0] apb_center_x;
  logic [23:0] apb_center_y;
  logic [10:0] apb_pixel_step;
  logic [9:0]  apb_drain_lag;
  logic [5:0]  apb_readout_delay;
  logic [15:0] apb_alpha;
  logic [15:0] apb_beta;
  logic [15:0] apb_track_radius;

  // Samples into both CORDICs
  logic [21:0] capture_angle;
  logic [10:0] capture_offset;
  logic        sample_valid;
  logic [23:0] sample_radius;

  // Configuration outputs (valid, clears, enables and every register) and
  // CORDIC results of each side
  logic [182:0] prior_config;
  logic [182:0] changed_config;
  logic [160:0] prior_result;
  logic [160:0] changed_result;
  logic [12:0]  step_triple;

  tda_cfg_cdc_prior u_prior_cfg (
    .pclk, .prst_n, .config_write,
    .clear_overspeed_request   (clear_request[0]),
    .clear_strip_error_request (clear_request[1]),
    .clear_saturated_request   (clear_request[2]),
    .apb_enable, .apb_track_enable, .apb_r0, .apb_pitch, .apb_center_x, .apb_center_y,
    .apb_pixel_step, .apb_drain_lag, .apb_readout_delay, .apb_alpha, .apb_beta, .apb_track_radius,
    .clk, .rst_n,
    .config_valid      (prior_config[182]),
    .clear_overspeed   (prior_config[181]),
    .clear_strip_error (prior_config[180]),
    .clear_saturated   (prior_config[179]),
    .enable            (prior_config[178]),
    .track_enable      (prior_config[177]),
    .r0                (prior_config[176:153]),
    .pitch             (prior_config[152:129]),
    .center_x          (prior_config[128:105]),
    .center_y          (prior_config[104:81]),
    .pixel_step        (prior_config[80:70]),
    .drain_lag         (prior_config[69:60]),
    .readout_delay     (prior_config[59:54]),
    .alpha             (prior_config[53:38]),
    .beta              (prior_config[37:22]),
    .track_radius      (prior_config[21:6])
  );

  tda_cfg_cdc u_changed_cfg (
    .pclk, .prst_n, .config_write,
    .clear_overspeed_request   (clear_request[0]),
    .clear_strip_error_request (clear_request[1]),
    .clear_saturated_request   (clear_request[2]),
    .apb_enable, .apb_track_enable, .apb_r0, .apb_pitch, .apb_center_x, .apb_center_y,
    .apb_pixel_step, .apb_drain_lag, .apb_readout_delay, .apb_alpha, .apb_beta, .apb_track_radius,
    .clk, .rst_n,
    .config_valid      (changed_config[182]),
    .clear_overspeed   (changed_config[181]),
    .clear_strip_error (changed_config[180]),
    .clear_saturated   (changed_config[179]),
    .enable            (changed_config[178]),
    .track_enable      (changed_config[177]),
    .r0                (changed_config[176:153]),
    .pitch             (changed_config[152:129]),
    .center_x          (changed_config[128:105]),
    .center_y          (changed_config[104:81]),
    .pixel_step        (changed_config[80:70]),
    .step_triple       (step_triple),
    .drain_lag         (changed_config[69:60]),
    .readout_delay     (changed_config[59:54]),
    .alpha             (changed_config[53:38]),
    .beta              (changed_config[37:22]),
    .track_radius      (changed_config[21:6])
  );

  assign prior_config[5:0]   = '0;
  assign changed_config[5:0] = '0;

  tda_cordic_prior u_prior_cordic (
    .clk, .rst_n,
    .pixel_step     (prior_config[80:70]),
    .center_x       (prior_config[128:105]),
    .center_y       (prior_config[104:81]),
    .capture_angle, .capture_offset, .sample_valid, .sample_radius,
    .result_valid   (prior_result[160]),
    .result_bin     (prior_result[159:149]),
    .result_offset  (prior_result[148:138]),
    .result_pos_x   (prior_result[137:114]),
    .result_pos_y   (prior_result[113:90]),
    .result_step_x  (prior_result[89:78]),
    .result_step_y  (prior_result[77:66]),
    .result_unit_x  (prior_result[65:54]),
    .result_unit_y  (prior_result[53:42])
  );

  tda_cordic u_changed_cordic (
    .clk, .rst_n,
    .pixel_step     (changed_config[80:70]),
    .step_triple    (step_triple),
    .center_x       (changed_config[128:105]),
    .center_y       (changed_config[104:81]),
    .capture_angle, .capture_offset, .sample_valid, .sample_radius,
    .result_valid   (changed_result[160]),
    .result_bin     (changed_result[159:149]),
    .result_offset  (changed_result[148:138]),
    .result_pos_x   (changed_result[137:114]),
    .result_pos_y   (changed_result[113:90]),
    .result_step_x  (changed_result[89:78]),
    .result_step_y  (changed_result[77:66]),
    .result_unit_x  (changed_result[65:54]),
    .result_unit_y  (changed_result[53:42])
  );

  assign prior_result[41:0]   = '0;
  assign changed_result[41:0] = '0;

  // pclk of 20 ns and clk of 8.51 ns, as the constraints give them
  always #10.0 pclk = !pclk;
  always #4.255 clk = !clk;

  // APB side: a write every few pclk cycles, most of them to PIXEL_STEP,
  // every register random, clears now and then, and a reset of either side
  // now and then
  longint pclk_cycles;
  longint writes = 0;
  bit     done = 1'b0;

  initial begin
    if (!$value$plusargs("pclk_cycles=%d", pclk_cycles)) begin
      pclk_cycles = 400000;
    end
    {config_write, clear_request, apb_enable, apb_track_enable, apb_r0, apb_pitch, apb_center_x,
     apb_center_y, apb_drain_lag, apb_readout_delay, apb_alpha, apb_beta, apb_track_radius} = '0;
    apb_pixel_step = 11'd1024;
    for (longint cycle = 0; cycle < pclk_cycles; cycle++) begin
      @(negedge pclk);
      prst_n = !(cycle < 3 || ($urandom % 20011) == 0);
      config_write  = (($urandom % 4) == 0);
      clear_request = (($urandom % 50) == 0) ? 3'($urandom) : 3'b000;
      if (config_write) begin
        writes++;
        apb_pixel_step = 11'($urandom);
        if (($urandom % 4) == 0) begin
          {apb_enable, apb_track_enable} = 2'($urandom);
          {apb_r0, apb_pitch} = 48'({$urandom, $urandom});
          {apb_center_x, apb_center_y} = 48'({$urandom, $urandom});
          {apb_drain_lag, apb_readout_delay, apb_alpha} = 32'($urandom);
          {apb_beta, apb_track_radius} = $urandom;
        end
      end
    end
    done = 1'b1;
  end

  // Main side: a random sample every cycle, a sample valid one cycle in
  // three, and a reset now and then in mid-computation
  int     mismatches = 0;
  longint clk_cycles = 0;
  longint updates = 0;
  logic [12:0] last_triple = '0;

  initial begin
    {capture_angle, capture_offset, sample_valid, sample_radius} = '0;
    while (!done) begin
      @(negedge clk);
      clk_cycles++;
      rst_n = !(clk_cycles < 3 || ($urandom % 30011) == 0);
      capture_angle  = 22'($urandom);
      capture_offset = 11'($urandom);
      sample_valid   = (($urandom % 3) == 0);
      sample_radius  = 24'($urandom);
    end
    $display("position retime: %0d clk cycles, %0d writes, %0d triple changes, %0d mismatches",
             clk_cycles, writes, updates, mismatches);
    if (mismatches == 0 && updates > 1000) begin
      $display("COMPARE PASS");
    end else begin
      $display("COMPARE FAIL");
    end
    $finish;
  end

  always @(posedge clk) begin
    #1;
    if (step_triple != last_triple) begin
      updates++;
      last_triple = step_triple;
    end
    if (prior_config !== changed_config || prior_result !== changed_result) begin
      mismatches++;
      if (mismatches < 10) begin
        $display("MISMATCH at %0t config %h %h result %h %h", $time, prior_config, changed_config,
                 prior_result, changed_result);
      end
    end
  end

endmodule
