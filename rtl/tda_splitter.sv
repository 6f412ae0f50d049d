// ============================================================================
// tda_splitter.sv
// Bilinear split of a pixel over four banks
// ============================================================================

module tda_splitter
  import tda_pkg::*;
#(
  parameter int SHARE_BITS = 7
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        position_valid,
  input  logic                        position_tag,
  input  logic [PIXEL_BITS-1:0]       position_pixel,
  input  logic [5:0]                  position_cell_x,
  input  logic [4:0]                  position_cell_y,
  input  logic [2:0]                  position_fraction_x,
  input  logic [2:0]                  position_fraction_y,

  input  logic                        cancel,
  input  logic                        cancel_tag,

  // One update per bank, bank {row parity, column parity}
  output logic                        update_valid,
  output logic                        update_tag,
  output logic [PIXEL_BITS-1:0]       update_pixel,
  output logic [4*BANK_ADDR_BITS-1:0] update_address,
  output logic [4*SHARE_BITS-1:0]     update_weight
);

  // ==========================================================================
  // Neighbor per bank
  // ==========================================================================

  logic [4*BANK_ADDR_BITS-1:0] address;
  logic [4*SHARE_BITS-1:0]     weight;

  // The bank of the other column parity holds the cell to the right, and likewise for rows
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic                  right;
    logic                  down;
    logic [4:0]            address_column;
    logic [3:0]            address_row;
    logic [SHARE_BITS-1:0] weight_x;
    logic [SHARE_BITS-1:0] weight_y;

    assign right  = position_cell_x[0] ^ 1'(bank % 2);
    assign down   = position_cell_y[0] ^ 1'(bank / 2);
    assign address_column = 5'((position_cell_x + 6'(right)) >> 1);
    assign address_row    = 4'((position_cell_y + 5'(down)) >> 1);

    assign weight_x = right ? SHARE_BITS'(position_fraction_x) : SHARE_BITS'(8 - position_fraction_x);
    assign weight_y = down ? SHARE_BITS'(position_fraction_y) : SHARE_BITS'(8 - position_fraction_y);

    assign address[BANK_ADDR_BITS*bank +: BANK_ADDR_BITS] = {address_row, address_column};
    assign weight[SHARE_BITS*bank +: SHARE_BITS]          = weight_x * weight_y;
  end

  // ==========================================================================
  // Update register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid   <= 1'b0;
      update_tag     <= 1'b0;
      update_pixel   <= '0;
      update_address <= '0;
      update_weight  <= '0;
    end else begin
      update_valid   <= position_valid & ~(cancel & (position_tag == cancel_tag));
      update_tag     <= position_tag;
      update_pixel   <= position_pixel;
      update_address <= address;
      update_weight  <= weight;
    end
  end

endmodule
