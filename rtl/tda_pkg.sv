// ============================================================================
// tda_pkg.sv
// Shared widths and field layouts
// ============================================================================

package tda_pkg;

  // Channel and strip
  localparam int CHANNELS       = 4;
  localparam int PIXEL_BITS     = 12;
  localparam int STRIP_PIXELS   = 4;
  localparam int FRAME_CYCLES   = 5;

  // Grid position, 16 integer and 8 fraction bits
  localparam int POS_BITS       = 24;
  localparam int POS_FRAC       = 8;

  // Radial step, signed, 1 integer and 10 fraction bits
  localparam int STEP_BITS      = 12;
  localparam int STEP_FRAC      = 10;

  // Encoder angle, fraction of a turn
  localparam int ANGLE_BITS     = 22;

  // Cell lane: valid, x, y, data
  localparam int COORD_BITS     = 16;
  localparam int CELL_DATA_BITS = 32;
  localparam int INTENSITY_BITS = 20;
  localparam int WEIGHT_BITS    = 12;
  localparam int CELL_LANE_BITS = 1 + 2 * COORD_BITS + CELL_DATA_BITS;

  // Status lane: ready, busy, saturated
  localparam int STAT_BITS      = 3;

  // Broadcast word
  localparam int BC_PIX_VALID   = 0;
  localparam int BC_FIRST       = 1;
  localparam int BC_INDEX       = 2;
  localparam int BC_ABORT       = 4;
  localparam int BC_ENABLE      = 5;
  localparam int BC_FLUSH       = 6;
  localparam int BC_CLEAR       = 7;
  localparam int BC_POS_X       = 8;
  localparam int BC_POS_Y       = BC_POS_X + POS_BITS;
  localparam int BC_STEP_X      = BC_POS_Y + POS_BITS;
  localparam int BC_STEP_Y      = BC_STEP_X + STEP_BITS;
  localparam int BC_DRAIN_X     = BC_STEP_Y + STEP_BITS;
  localparam int BC_DRAIN_Y     = BC_DRAIN_X + POS_BITS;
  localparam int BC_BITS        = BC_DRAIN_Y + POS_BITS;

  // Bank SRAM
  localparam int BANK_ADDR_BITS = 9;
  localparam int BANK_WORDS     = 512;

  // History SRAM
  localparam int HIST_ADDR_BITS = 9;
  localparam int HIST_DATA_BITS = 64;

endpackage
