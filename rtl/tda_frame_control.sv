// ============================================================================
// tda_frame_control.sv
// Strip frame counter, strip tag and abort
// ============================================================================

module tda_frame_control
  import tda_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Broadcast fields from the lane register, whole cells only
  input  logic                  pixel_valid,
  input  logic                  pixel_first,
  input  logic                  abort,
  input  logic [COORD_BITS-1:0] pos_x,
  input  logic [COORD_BITS-1:0] pos_y,
  input  logic [COORD_BITS-1:0] drain_x,
  input  logic [COORD_BITS-1:0] drain_y,

  input  logic                  ready,
  input  logic                  busy,

  // Pixel admission and cancel, same cycle
  output logic                  pixel_accept,
  output logic                  strip_tag,
  output logic                  cancel,
  output logic                  cancel_tag,

  // Registered for the request stage
  output logic                  drain_slot,
  output logic [COORD_BITS-1:0] drain_point_x,
  output logic [COORD_BITS-1:0] drain_point_y,
  output logic [COORD_BITS-1:0] last_pos_x,
  output logic [COORD_BITS-1:0] last_pos_y
);

  // ==========================================================================
  // Strip tag and abort
  // ==========================================================================

  logic strip_start;
  logic tag_reg;
  logic aborted;

  assign strip_start = pixel_valid & pixel_first;
  assign strip_tag   = tag_reg ^ strip_start;

  // An abort cancels the strip of its own slot, so that a pixel broadcast beside it is dropped too
  assign cancel     = abort;
  assign cancel_tag = strip_tag;

  assign pixel_accept = pixel_valid & ready & ~busy & ~abort & ~(aborted & ~strip_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_reg <= 1'b0;
      aborted <= 1'b0;
    end else begin
      tag_reg <= strip_tag;
      aborted <= abort | (aborted & ~strip_start);
    end
  end

  // ==========================================================================
  // Frame counter
  // ==========================================================================

  localparam int DRAIN_PHASE = FRAME_CYCLES - 1;

  logic [2:0] phase_reg;
  logic [2:0] phase;

  always_comb begin
    if (strip_start || phase_reg == 3'(DRAIN_PHASE)) begin
      phase = 3'd0;
    end else begin
      phase = phase_reg + 3'd1;
    end
  end

  // A stray pixel in the drain phase keeps its read slot, the drain waits a frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_reg  <= 3'd0;
      drain_slot <= 1'b0;
    end else begin
      phase_reg  <= phase;
      drain_slot <= (phase == 3'(DRAIN_PHASE)) & ~pixel_valid;
    end
  end

  // ==========================================================================
  // Strip position and trailing point
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_point_x <= '0;
      drain_point_y <= '0;
      last_pos_x    <= '0;
      last_pos_y    <= '0;
    end else if (strip_start) begin
      drain_point_x <= drain_x;
      drain_point_y <= drain_y;
      last_pos_x    <= pos_x;
      last_pos_y    <= pos_y;
    end
  end

endmodule
