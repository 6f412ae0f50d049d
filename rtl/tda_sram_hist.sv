// ============================================================================
// tda_sram_hist.sv
// History SRAM wrapper, single-port 512x64
// ============================================================================

module tda_sram_hist (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        access_en,
  input  logic        write_en,
  input  logic [8:0]  addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  // Memory enable is held low during shift, so that shifting never writes the array
  logic men;

  assign men = access_en & ~scan_en;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (write_en),
    .A_REN       (~write_en),
    .A_ADDR      (addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
