// ============================================================================
// tda_cordic_sum.sv
// Sum of four vectors and three bits for one CORDIC axis
// ============================================================================

module tda_cordic_sum (
  input  logic [tda_cordic_pkg::VECTOR_BITS-1:0] first,
  input  logic [tda_cordic_pkg::VECTOR_BITS-1:0] second,
  input  logic [tda_cordic_pkg::VECTOR_BITS-1:0] third,
  input  logic [tda_cordic_pkg::VECTOR_BITS-1:0] fourth,

  // Three bits of weight one
  input  logic                                   first_bit,
  input  logic                                   second_bit,
  input  logic                                   carry_in,

  // Sum modulo 2^VECTOR_BITS
  output logic [tda_cordic_pkg::VECTOR_BITS-1:0] sum
);

  import tda_cordic_pkg::*;

  logic [VECTOR_BITS-1:0] first_sum;
  logic [VECTOR_BITS-1:0] first_majority;
  logic [VECTOR_BITS-1:0] first_carry;
  logic [VECTOR_BITS-1:0] second_sum;
  logic [VECTOR_BITS-1:0] second_majority;
  logic [VECTOR_BITS-1:0] second_carry;

  // Two rows of 3:2 compressors. Each carry row moves up one place, its top
  // bit falls out of the modulus, and the place that it frees at weight one
  // takes one of the single bits.
  assign first_sum       = first ^ second ^ third;
  assign first_majority  = (first & second) | (first & third) | (second & third);
  assign first_carry     = {first_majority[VECTOR_BITS-2:0], first_bit};

  assign second_sum      = first_sum ^ first_carry ^ fourth;
  assign second_majority = (first_sum & first_carry) | (first_sum & fourth) | (first_carry & fourth);
  assign second_carry    = {second_majority[VECTOR_BITS-2:0], second_bit};

  // One carry chain with the third bit as its carry in
  assign sum = second_sum + second_carry + VECTOR_BITS'(carry_in);

endmodule
