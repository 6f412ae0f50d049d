// ============================================================================
// tda_cordic_tree.sv
// Carry-save adder tree of the CORDIC products
// ============================================================================

module tda_cordic_tree #(
  parameter int WIDTH    = 46,
  parameter int OPERANDS = 10
) (
  input  logic [OPERANDS*WIDTH-1:0] operands,
  output logic [WIDTH-1:0]          sum,
  output logic [WIDTH-1:0]          carry
);

  // Every compressor appends its sum and carry to the terms
  localparam int TERMS = 3 * OPERANDS - 4;

  logic [WIDTH-1:0] term [TERMS];

  for (genvar index = 0; index < OPERANDS; index++) begin : g_operand
    assign term[index] = operands[index*WIDTH +: WIDTH];
  end

  // The terms are compressed three at a time in the order in which they
  // appear, which gives the depth of a Wallace tree. Sums wrap at WIDTH bits.
  for (genvar stage = 0; stage < OPERANDS - 2; stage++) begin : g_compress
    logic [WIDTH-1:0] first;
    logic [WIDTH-1:0] second;
    logic [WIDTH-1:0] third;

    assign first  = term[3*stage];
    assign second = term[3*stage+1];
    assign third  = term[3*stage+2];

    assign term[OPERANDS+2*stage]   = first ^ second ^ third;
    assign term[OPERANDS+2*stage+1] = ((first & second) | (first & third) | (second & third)) << 1;
  end

  assign sum   = term[TERMS-2];
  assign carry = term[TERMS-1];

endmodule
