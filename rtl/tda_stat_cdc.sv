// ============================================================================
// tda_stat_cdc.sv
// Status copy from clk to pclk
// ============================================================================

module tda_stat_cdc (
  // Main clock
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready,
  input  logic        flush_busy,
  input  logic        overspeed,
  input  logic        strip_error,
  input  logic [3:0]  saturated,
  input  logic        tracking,
  input  logic [15:0] strips,
  input  logic [15:0] dropped,
  input  logic [15:0] no_position,
  input  logic [15:0] stale,
  input  logic [15:0] overflow,
  input  logic [23:0] correction,
  input  logic [23:0] rate,
  input  logic [10:0] peak,
  input  logic [15:0] turns,

  // APB clock
  input  logic        pclk,
  input  logic        prst_n,
  output logic        apb_ready,
  output logic        apb_flush_busy,
  output logic        apb_overspeed,
  output logic        apb_strip_error,
  output logic [3:0]  apb_saturated,
  output logic        apb_tracking,
  output logic [15:0] apb_strips,
  output logic [15:0] apb_dropped,
  output logic [15:0] apb_no_position,
  output logic [15:0] apb_stale,
  output logic [15:0] apb_overflow,
  output logic [23:0] apb_correction,
  output logic [23:0] apb_rate,
  output logic [10:0] apb_peak,
  output logic [15:0] apb_turns
);

  localparam int WIDTH = 9 + 5 * 16 + 2 * 24 + 11 + 16;

  logic [WIDTH-1:0] source_word;
  logic [WIDTH-1:0] dest_word;

  assign source_word = {
    turns,
    peak,
    rate,
    correction,
    overflow,
    stale,
    no_position,
    dropped,
    strips,
    tracking,
    saturated,
    strip_error,
    overspeed,
    flush_busy,
    ready
  };

  // Copies run back to back
  /* verilator lint_off PINCONNECTEMPTY */
  tda_copy_cdc #(
    .WIDTH (WIDTH)
  ) u_copy (
    .source_clk   (clk),
    .source_rst_n (rst_n),
    .source_start (1'b1),
    .source_data  (source_word),
    .source_free  (),
    .dest_clk     (pclk),
    .dest_rst_n   (prst_n),
    .dest_data    (dest_word),
    .dest_update  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign {
    apb_turns,
    apb_peak,
    apb_rate,
    apb_correction,
    apb_overflow,
    apb_stale,
    apb_no_position,
    apb_dropped,
    apb_strips,
    apb_tracking,
    apb_saturated,
    apb_strip_error,
    apb_overspeed,
    apb_flush_busy,
    apb_ready
  } = dest_word;

endmodule
