// ============================================================================
// tda_copy_cdc_tb.sv
// Unit testbench of the copy under a one-sided reset
// ============================================================================

`timescale 1ns/1ps

module tda_copy_cdc_tb;

  localparam int               WIDTH        = 16;
  localparam int               HALF         = WIDTH / 2;
  localparam logic [WIDTH-1:0] CONFIG_RESET = 16'h0410;
  localparam logic [WIDTH-1:0] STATUS_RESET = 16'h0000;
  localparam logic [WIDTH-1:0] FIRST_WORD   = 16'h1234;
  localparam logic [WIDTH-1:0] SECOND_WORD  = 16'hFFFF;
  localparam realtime          CLK_PERIOD   = 8.51;
  localparam realtime          PCLK_PERIOD  = 20.0;
  localparam realtime          UPPER_DELAY  = 1.0;
  localparam realtime          RELEASE_Q    = 0.2;
  localparam realtime          WATCHDOG_NS  = 20000.0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // ==========================================================================
  // Configuration direction, pclk to clk, started on request
  // ==========================================================================

  logic             config_start;
  logic [WIDTH-1:0] config_data;
  logic             config_free;
  logic [WIDTH-1:0] config_dest_data;
  logic             config_update;

  tda_copy_cdc #(
    .WIDTH       (WIDTH),
    .RESET_VALUE (CONFIG_RESET)
  ) u_config (
    .source_clk   (pclk),
    .source_rst_n (presetn),
    .source_start (config_start),
    .source_data  (config_data),
    .source_free  (config_free),
    .dest_clk     (clk),
    .dest_rst_n   (rst_n),
    .dest_data    (config_dest_data),
    .dest_update  (config_update)
  );

  // ==========================================================================
  // Status direction, clk to pclk, copies back to back
  // ==========================================================================

  logic [WIDTH-1:0] status_data;
  logic             status_free;
  logic [WIDTH-1:0] status_dest_data;
  logic             status_update;

  tda_copy_cdc #(
    .WIDTH       (WIDTH),
    .RESET_VALUE (STATUS_RESET)
  ) u_status (
    .source_clk   (clk),
    .source_rst_n (rst_n),
    .source_start (1'b1),
    .source_data  (status_data),
    .source_free  (status_free),
    .dest_clk     (pclk),
    .dest_rst_n   (presetn),
    .dest_data    (status_dest_data),
    .dest_update  (status_update)
  );

  // ==========================================================================
  // Skewed held word
  // ==========================================================================

  // The upper half of each held word reaches the staged register 1 ns after
  // the lower half. RTL has no such delay, so the staged register of each
  // instance is forced from a copy that samples the held word through it.
  logic [HALF-1:0]  config_upper_late;
  logic [HALF-1:0]  status_upper_late;
  logic [WIDTH-1:0] config_staged;
  logic [WIDTH-1:0] status_staged;

  assign #(UPPER_DELAY) config_upper_late = u_config.held_data[WIDTH-1:HALF];
  assign #(UPPER_DELAY) status_upper_late = u_status.held_data[WIDTH-1:HALF];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_staged <= CONFIG_RESET;
    end else if (u_config.capture) begin
      config_staged <= {config_upper_late, u_config.held_data[HALF-1:0]};
    end
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      status_staged <= STATUS_RESET;
    end else if (u_status.capture) begin
      status_staged <= {status_upper_late, u_status.held_data[HALF-1:0]};
    end
  end

  // Forced again on every change, since Verilator evaluates the forced
  // expression only when the force is applied
  always @(config_staged) force u_config.staged_data = config_staged;
  always @(status_staged) force u_status.staged_data = status_staged;

  // ==========================================================================
  // Landed words
  // ==========================================================================

  int errors;
  int config_landings;
  int status_landings;
  bit config_after_reset;
  bit status_after_reset;
  bit config_staged_at_reset;
  bit status_staged_at_reset;

  function automatic bit whole_word(logic [WIDTH-1:0] word, logic [WIDTH-1:0] reset_word);
    return (word == reset_word) || (word == FIRST_WORD) || (word == SECOND_WORD);
  endfunction

  // After a source reset the first word to land is the reset word, or the
  // pending word when it was staged or committed before the reset
  function automatic bit first_after_reset(logic [WIDTH-1:0] word, logic [WIDTH-1:0] reset_word, bit staged);
    return (word == reset_word) || (staged && word == SECOND_WORD);
  endfunction

  always @(posedge clk) begin
    if (rst_n && config_update) begin
      config_landings++;
      $display("%0.2f ns  configuration lands %04h", $realtime, config_dest_data);
      if (!whole_word(config_dest_data, CONFIG_RESET)) begin
        $display("ERROR %0.2f ns  configuration landed %04h, mixed from two words", $realtime, config_dest_data);
        errors++;
      end else if (config_after_reset && !first_after_reset(config_dest_data, CONFIG_RESET, config_staged_at_reset)) begin
        $display("ERROR %0.2f ns  configuration landed %04h ahead of the defaults", $realtime, config_dest_data);
        errors++;
      end
      config_after_reset = 1'b0;
    end
  end

  always @(posedge pclk) begin
    if (presetn && status_update) begin
      status_landings++;
      if (status_after_reset) begin
        $display("%0.2f ns  status lands %04h", $realtime, status_dest_data);
      end
      if (!whole_word(status_dest_data, STATUS_RESET)) begin
        $display("ERROR %0.2f ns  status landed %04h, mixed from two words", $realtime, status_dest_data);
        errors++;
      end else if (status_after_reset && !first_after_reset(status_dest_data, STATUS_RESET, status_staged_at_reset)) begin
        $display("ERROR %0.2f ns  status landed %04h ahead of the reset word", $realtime, status_dest_data);
        errors++;
      end
      status_after_reset = 1'b0;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Free is a pclk register, so it is sampled between edges
  task automatic copy_config(input logic [WIDTH-1:0] word);
    bit accepted;
    #(RELEASE_Q);
    config_data  = word;
    config_start = 1'b1;
    do begin
      accepted = config_free;
      @(posedge pclk);
    end while (!accepted);
    #(RELEASE_Q);
    config_start = 1'b0;
  endtask

  task automatic expect_value(input string name, input logic [WIDTH-1:0] seen, input logic [WIDTH-1:0] wanted);
    if (seen !== wanted) begin
      $display("ERROR %0.2f ns  %s holds %04h, expected %04h", $realtime, name, seen, wanted);
      errors++;
    end
  endtask

  realtime capture_edge;
  realtime reset_lead;

  initial begin
    // Lead of each reset before the capturing edge, negative for after it
    reset_lead = 0.5;
    void'($value$plusargs("reset_lead_ns=%f", reset_lead));

    errors             = 0;
    config_after_reset = 1'b0;
    status_after_reset = 1'b0;
    rst_n              = 1'b0;
    presetn            = 1'b0;
    config_start       = 1'b0;
    config_data        = CONFIG_RESET;
    status_data        = STATUS_RESET;

    // Both resets
    #100;
    @(posedge pclk);
    #(RELEASE_Q);
    presetn = 1'b1;
    @(posedge clk);
    #(RELEASE_Q);
    rst_n = 1'b1;

    // Configuration: 0x1234, then 0xFFFF pending with the request at 0
    copy_config(FIRST_WORD);
    repeat (20) @(posedge pclk);
    expect_value("configuration", config_dest_data, FIRST_WORD);
    if (u_config.request !== 1'b1) begin
      $display("ERROR  the first configuration copy left the request at %b", u_config.request);
      errors++;
    end
    copy_config(SECOND_WORD);

    // presetn alone, 0.5 ns before the capturing clk edge
    do begin
      @(posedge clk);
      #(RELEASE_Q);
    end while (!u_config.capture);
    capture_edge = $realtime - RELEASE_Q;
    #(CLK_PERIOD - RELEASE_Q - reset_lead);
    $display("%0.2f ns  presetn asserted, capturing clk edge at %0.2f ns", $realtime, capture_edge + CLK_PERIOD);
    presetn                = 1'b0;
    config_after_reset     = 1'b1;
    config_staged_at_reset = u_config.staged || config_update;
    #(4 * PCLK_PERIOD);
    @(posedge pclk);
    #(RELEASE_Q);
    presetn = 1'b1;

    // Defaults sent after presetn
    copy_config(CONFIG_RESET);
    repeat (20) @(posedge pclk);
    expect_value("configuration", config_dest_data, CONFIG_RESET);

    // Status: 0x1234 copied, then 0xFFFF loaded with the request falling to 0
    status_data = FIRST_WORD;
    repeat (20) @(posedge pclk);
    expect_value("status", status_dest_data, FIRST_WORD);
    @(posedge u_status.request);
    #(RELEASE_Q);
    status_data = SECOND_WORD;
    @(negedge u_status.request);

    // rst_n alone, 0.5 ns before the capturing pclk edge
    do begin
      @(posedge pclk);
      #(RELEASE_Q);
    end while (!u_status.capture);
    capture_edge = $realtime - RELEASE_Q;
    #(PCLK_PERIOD - RELEASE_Q - reset_lead);
    $display("%0.2f ns  rst_n asserted, capturing pclk edge at %0.2f ns", $realtime, capture_edge + PCLK_PERIOD);
    rst_n                  = 1'b0;
    status_data            = STATUS_RESET;
    status_after_reset     = 1'b1;
    status_staged_at_reset = u_status.staged || status_update;
    #(16 * CLK_PERIOD);
    @(posedge clk);
    #(RELEASE_Q);
    rst_n = 1'b1;

    // Snapshots of the reset state after rst_n
    repeat (20) @(posedge pclk);
    expect_value("status", status_dest_data, STATUS_RESET);

    $display("configuration landings %0d, status landings %0d, errors %0d",
             config_landings, status_landings, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "copy testbench: %0d errors", errors);
    end
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("ERROR  watchdog at %0.2f ns", $realtime);
    $display("BENCH FAIL");
    $fatal(1, "copy testbench: watchdog");
  end

endmodule
