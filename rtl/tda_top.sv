// ============================================================================
// tda_top.sv
// TDI aligner top level
// ============================================================================

module tda_top #(
  parameter int MAC_COLUMNS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Pixel streams, channel c in bits 12c+11 to 12c
  input  logic [3:0]   pix_valid,
  input  logic [3:0]   pix_first,
  input  logic [47:0]  pix_data,

  // Encoder
  input  logic         enc_valid,
  input  logic [21:0]  enc_angle,

  // Finished cells, channel c in its own slice of each bus
  output logic [3:0]   cell_valid,
  output logic [63:0]  cell_x,
  output logic [63:0]  cell_y,
  output logic [127:0] cell_data,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [6:0]   scan_in,
  output logic [6:0]   scan_out
);

endmodule
