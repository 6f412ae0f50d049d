// ============================================================================
// tda_cordic_shift.sv
// Arithmetic right shift by BASE plus twice the index
// ============================================================================

module tda_cordic_shift #(
  parameter int WIDTH = 34,
  parameter int BASE  = 3
) (
  input  logic [3:0]              index,
  input  logic signed [WIDTH-1:0] in,
  output logic signed [WIDTH-1:0] out
);

  logic signed [WIDTH-1:0] level [5];

  assign level[0] = in >>> BASE;

  // One level per index bit, shifting by 2, 4, 8 and 16
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_level
    assign level[bit_index + 1] = index[bit_index] ? (level[bit_index] >>> (2 << bit_index)) : level[bit_index];
  end

  assign out = level[4];

endmodule
