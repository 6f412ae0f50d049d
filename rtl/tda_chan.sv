// ============================================================================
// tda_chan.sv
// Channel partition, accumulates one channel onto the grid
// ============================================================================

module tda_chan
  import tda_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               test_mode,
  input  logic [3:0]                         scan_in,
  output logic [3:0]                         scan_out,

  // West edge
  input  logic [CHANNELS*PIXEL_BITS-1:0]     pix_in,
  input  logic [BC_BITS-1:0]                 bc_in,
  input  logic [3*CELL_LANE_BITS-1:0]        cell_in,
  output logic [CHANNELS*STAT_BITS-1:0]      stat_out,

  // East edge
  output logic [3*PIXEL_BITS-1:0]            pix_out,
  output logic [BC_BITS-1:0]                 bc_out,
  output logic [CHANNELS*CELL_LANE_BITS-1:0] cell_out,
  input  logic [3*STAT_BITS-1:0]             stat_in
);

endmodule
