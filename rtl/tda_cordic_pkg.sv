// ============================================================================
// tda_cordic_pkg.sv
// CORDIC constants and residual widths
// ============================================================================

package tda_cordic_pkg;

  // Unit vector, signed, 1 integer and 26 fraction bits
  localparam int VECTOR_BITS = 28;

  // Rounded unit vector E, signed, 1 integer and 22 fraction bits
  localparam int UNIT_BITS   = 24;

  // Stages of rotations 2 to 21, two per stage
  localparam int STAGES      = 10;

  // Gain over the 22 rotations, 26 fraction bits, rounded
  localparam int KU          = 40752055;

  // atan(2^-i) in units of 2^-26 turn
  function automatic int angle_constant(input int index);
    case (index)
      0:       return 8388608;
      1:       return 4952084;
      2:       return 2616545;
      3:       return 1328199;
      4:       return 666677;
      5:       return 333664;
      6:       return 166872;
      7:       return 83441;
      8:       return 41721;
      9:       return 20861;
      10:      return 10430;
      11:      return 5215;
      12:      return 2608;
      13:      return 1304;
      14:      return 652;
      15:      return 326;
      16:      return 163;
      17:      return 81;
      18:      return 41;
      19:      return 20;
      20:      return 10;
      21:      return 5;
      default: return 0;
    endcase
  endfunction

  // Signed width of the residual before rotation i, bounded by T_(i-1)
  function automatic int residual_bits(input int index);
    int bound;
    bound = angle_constant((index == 0) ? 0 : index - 1);
    return $clog2(bound + 1) + 1;
  endfunction

  // Vector after rotations 0 to 3 from the quadrant's axis, with the
  // directions of rotations 0, 2 and 3 in bits 2 to 0. Rotation 1 always
  // turns against rotation 0, because rotation 0 leaves the residual with
  // the opposite sign.
  function automatic logic [2*VECTOR_BITS-1:0] first_vector(input int quadrant, input logic [2:0] directions);
    int x;
    int y;
    int x_next;
    bit positive;
    x = (quadrant == 0) ? KU : ((quadrant == 2) ? -KU : 0);
    y = (quadrant == 1) ? KU : ((quadrant == 3) ? -KU : 0);
    for (int index = 0; index < 4; index++) begin
      case (index)
        0:       positive = directions[2];
        1:       positive = !directions[2];
        2:       positive = directions[1];
        default: positive = directions[0];
      endcase
      if (positive) begin
        x_next = x - (y >>> index);
        y      = y + (x >>> index);
      end else begin
        x_next = x + (y >>> index);
        y      = y - (x >>> index);
      end
      x = x_next;
    end
    return {VECTOR_BITS'(x), VECTOR_BITS'(y)};
  endfunction

endpackage
