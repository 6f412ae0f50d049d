// ============================================================================
// tda_pixel_position.sv
// Grid position of one pixel of a strip
// ============================================================================

module tda_pixel_position
  import tda_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  pixel_accept,
  input  logic                  strip_tag,
  input  logic [1:0]            pixel_index,
  input  logic [PIXEL_BITS-1:0] pixel,
  input  logic [POS_BITS-1:0]   pos_x,
  input  logic [POS_BITS-1:0]   pos_y,
  input  logic [STEP_BITS-1:0]  step_x,
  input  logic [STEP_BITS-1:0]  step_y,

  // Only the cell bits that select bank and address are kept, with three fraction bits
  output logic                  position_valid,
  output logic                  position_tag,
  output logic [PIXEL_BITS-1:0] position_pixel,
  output logic [5:0]            position_cell_x,
  output logic [4:0]            position_cell_y,
  output logic [2:0]            position_fraction_x,
  output logic [2:0]            position_fraction_y
);

  localparam int OFFSET_BITS = STEP_BITS + 2;
  localparam int STEP_SHIFT  = STEP_FRAC - POS_FRAC;
  localparam int KEEP_LOW    = POS_FRAC - 3;

  logic signed [2:0]             index;
  logic signed [STEP_BITS-1:0]   signed_step_x;
  logic signed [STEP_BITS-1:0]   signed_step_y;
  logic signed [OFFSET_BITS-1:0] offset_x;
  logic signed [OFFSET_BITS-1:0] offset_y;
  logic signed [OFFSET_BITS-1:0] scaled_x;
  logic signed [OFFSET_BITS-1:0] scaled_y;
  logic [POS_BITS-1:0]           delta_x;
  logic [POS_BITS-1:0]           delta_y;

  assign index         = {1'b0, pixel_index};
  assign signed_step_x = step_x;
  assign signed_step_y = step_y;

  // Offset k * step, then from 10 to 8 fraction bits, rounded toward minus infinity
  assign offset_x = index * signed_step_x;
  assign offset_y = index * signed_step_y;
  assign scaled_x = offset_x >>> STEP_SHIFT;
  assign scaled_y = offset_y >>> STEP_SHIFT;
  assign delta_x  = {{(POS_BITS-OFFSET_BITS){scaled_x[OFFSET_BITS-1]}}, scaled_x};
  assign delta_y  = {{(POS_BITS-OFFSET_BITS){scaled_y[OFFSET_BITS-1]}}, scaled_y};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_valid      <= 1'b0;
      position_tag        <= 1'b0;
      position_pixel      <= '0;
      position_cell_x     <= '0;
      position_cell_y     <= '0;
      position_fraction_x <= '0;
      position_fraction_y <= '0;
    end else begin
      position_valid <= pixel_accept;
      position_tag   <= strip_tag;
      position_pixel <= pixel;
      {position_cell_x, position_fraction_x} <= 9'((pos_x + delta_x) >> KEEP_LOW);
      {position_cell_y, position_fraction_y} <= 8'((pos_y + delta_y) >> KEEP_LOW);
    end
  end

endmodule
