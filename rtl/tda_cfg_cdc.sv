// ============================================================================
// tda_cfg_cdc.sv
// Configuration copy from pclk to clk
// ============================================================================

module tda_cfg_cdc (
  // APB clock
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        config_write,
  input  logic        clear_overspeed_request,
  input  logic        clear_strip_error_request,
  input  logic        clear_saturated_request,
  input  logic        apb_enable,
  input  logic        apb_track_enable,
  input  logic [23:0] apb_r0,
  input  logic [23:0] apb_pitch,
  input  logic [23:0] apb_center_x,
  input  logic [23:0] apb_center_y,
  input  logic [10:0] apb_pixel_step,
  input  logic [9:0]  apb_drain_lag,
  input  logic [5:0]  apb_readout_delay,
  input  logic [15:0] apb_alpha,
  input  logic [15:0] apb_beta,
  input  logic [15:0] apb_track_radius,

  // Main clock
  input  logic        clk,
  input  logic        rst_n,
  output logic        config_valid,
  output logic        clear_overspeed,
  output logic        clear_strip_error,
  output logic        clear_saturated,
  output logic        enable,
  output logic        track_enable,
  output logic [23:0] r0,
  output logic [23:0] pitch,
  output logic [23:0] center_x,
  output logic [23:0] center_y,
  output logic [10:0] pixel_step,
  output logic [12:0] step_triple,
  output logic [9:0]  drain_lag,
  output logic [5:0]  readout_delay,
  output logic [15:0] alpha,
  output logic [15:0] beta,
  output logic [15:0] track_radius
);

  // Word layout, clears in the low bits
  localparam int WIDTH = 3 + 2 + 4 * 24 + 11 + 13 + 10 + 6 + 3 * 16;

  localparam logic [WIDTH-1:0] DEFAULTS = {
    16'd0,                 // track_radius
    16'd0,                 // beta
    16'd0,                 // alpha
    6'd16,                 // readout_delay
    10'd16,                // drain_lag
    13'd3072,              // step_triple
    11'd1024,              // pixel_step
    24'd0,                 // center_y
    24'd0,                 // center_x
    24'd0,                 // pitch
    24'd0,                 // r0
    1'b0,                  // track_enable
    1'b0,                  // enable
    3'b000                 // clears
  };

  logic             copy_pending;
  logic [2:0]       clear_pending;
  logic [2:0]       clear_request;
  logic             copy_wanted;
  logic             copy_free;
  logic             copy_start;
  logic [WIDTH-1:0] source_word;
  logic [WIDTH-1:0] dest_word;
  logic             dest_update;

  logic             copy_needed;
  logic             copy_needed_seen;
  logic [12:0]      apb_step_triple;

  // ==========================================================================
  // APB side
  // ==========================================================================

  assign clear_request = {clear_saturated_request, clear_strip_error_request, clear_overspeed_request};

  // Need from the main side after its reset
  tda_sync u_needed_sync (
    .clk      (pclk),
    .rst_n    (prst_n),
    .async_in (copy_needed),
    .sync_out (copy_needed_seen)
  );

  assign copy_wanted = copy_pending || copy_needed_seen || (|clear_pending);
  assign copy_start  = copy_wanted && copy_free;

  // Pending copy, set after reset so that the defaults are sent
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      copy_pending <= 1'b1;
    end else if (config_write) begin
      copy_pending <= 1'b1;
    end else if (copy_start) begin
      copy_pending <= 1'b0;
    end
  end

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      clear_pending <= 3'b000;
    end else if (copy_start) begin
      clear_pending <= clear_request;
    end else begin
      clear_pending <= clear_pending | clear_request;
    end
  end

  // The CORDIC's Booth digits select three times PIXEL_STEP. The triple is
  // formed here and copied in the same word, so that it changes in the same
  // clk cycle as PIXEL_STEP and its adder stays out of the product's cycle.
  assign apb_step_triple = {2'b00, apb_pixel_step} + {1'b0, apb_pixel_step, 1'b0};

  assign source_word = {
    apb_track_radius,
    apb_beta,
    apb_alpha,
    apb_readout_delay,
    apb_drain_lag,
    apb_step_triple,
    apb_pixel_step,
    apb_center_y,
    apb_center_x,
    apb_pitch,
    apb_r0,
    apb_track_enable,
    apb_enable,
    clear_pending
  };

  tda_copy_cdc #(
    .WIDTH       (WIDTH),
    .RESET_VALUE (DEFAULTS)
  ) u_copy (
    .source_clk   (pclk),
    .source_rst_n (prst_n),
    .source_start (copy_start),
    .source_data  (source_word),
    .source_free  (copy_free),
    .dest_clk     (clk),
    .dest_rst_n   (rst_n),
    .dest_data    (dest_word),
    .dest_update  (dest_update)
  );

  // ==========================================================================
  // Main side
  // ==========================================================================

  // Full copy requested after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_needed <= 1'b1;
    end else if (dest_update) begin
      copy_needed <= 1'b0;
    end
  end

  assign config_valid = !copy_needed;

  assign clear_overspeed   = dest_update && dest_word[0];
  assign clear_strip_error = dest_update && dest_word[1];
  assign clear_saturated   = dest_update && dest_word[2];

  assign {
    track_radius,
    beta,
    alpha,
    readout_delay,
    drain_lag,
    step_triple,
    pixel_step,
    center_y,
    center_x,
    pitch,
    r0,
    track_enable,
    enable
  } = dest_word[WIDTH-1:3];

endmodule
