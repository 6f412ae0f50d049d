// ============================================================================
// tda_sram_bank.sv
// Bank SRAM wrapper, two-port 512x32
// ============================================================================

module tda_sram_bank (
  input  logic        clk,
  input  logic        scan_en,

  // Port A, read
  input  logic        read_en,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data,

  // Port B, write
  input  logic        write_en,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data
);

  // Memory enables are held low during shift, so that shifting never writes the array
  logic read_men;
  logic write_men;

  assign read_men  = read_en & ~scan_en;
  assign write_men = write_en & ~scan_en;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (read_men),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (read_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (32'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write_men),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
