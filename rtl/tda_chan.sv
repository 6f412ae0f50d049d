// ============================================================================
// tda_chan.sv
// Channel partition, accumulates one channel onto the grid
// ============================================================================

module tda_chan
  import tda_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               test_mode,
  input  logic [3:0]                         scan_in,
  output logic [3:0]                         scan_out,

  // West edge
  input  logic [CHANNELS*PIXEL_BITS-1:0]     pix_in,
  input  logic [BC_BITS-1:0]                 bc_in,
  input  logic [3*CELL_LANE_BITS-1:0]        cell_in,
  output logic [CHANNELS*STAT_BITS-1:0]      stat_out,

  // East edge
  output logic [3*PIXEL_BITS-1:0]            pix_out,
  output logic [BC_BITS-1:0]                 bc_out,
  output logic [CHANNELS*CELL_LANE_BITS-1:0] cell_out,
  input  logic [3*STAT_BITS-1:0]             stat_in
);

  // ==========================================================================
  // Lane registers
  // ==========================================================================

  logic [PIXEL_BITS-1:0]      pixel;
  logic [BC_BITS-1:0]         bc;
  logic [CELL_LANE_BITS-1:0]  own_cell;
  logic [3:0]                 saturate_event;
  logic                       ready;
  logic                       busy;

  tda_chan_lanes u_lanes (
    .clk            (clk),
    .rst_n          (rst_n),
    .pix_in         (pix_in),
    .bc_in          (bc_in),
    .cell_in        (cell_in),
    .stat_in        (stat_in),
    .saturate_event (|saturate_event),
    .busy           (busy),
    .ready          (ready),
    .pixel          (pixel),
    .bc             (bc),
    .pix_out        (pix_out),
    .cell_out       (cell_out[3*CELL_LANE_BITS-1:0]),
    .stat_out       (stat_out)
  );

  assign bc_out = bc;

  assign cell_out[CHANNELS*CELL_LANE_BITS-1:3*CELL_LANE_BITS] = own_cell;

  // ==========================================================================
  // Strip frame
  // ==========================================================================

  logic                  pixel_accept;
  logic                  strip_tag;
  logic                  cancel;
  logic                  cancel_tag;
  logic                  drain_slot;
  logic [COORD_BITS-1:0] drain_point_x;
  logic [COORD_BITS-1:0] drain_point_y;
  logic [COORD_BITS-1:0] last_pos_x;
  logic [COORD_BITS-1:0] last_pos_y;

  tda_frame_control u_frame (
    .clk           (clk),
    .rst_n         (rst_n),
    .pixel_valid   (bc[BC_PIX_VALID]),
    .pixel_first   (bc[BC_FIRST]),
    .abort         (bc[BC_ABORT]),
    .pos_x         (bc[BC_POS_X+POS_FRAC +: COORD_BITS]),
    .pos_y         (bc[BC_POS_Y+POS_FRAC +: COORD_BITS]),
    .drain_x       (bc[BC_DRAIN_X+POS_FRAC +: COORD_BITS]),
    .drain_y       (bc[BC_DRAIN_Y+POS_FRAC +: COORD_BITS]),
    .ready         (ready),
    .busy          (busy),
    .pixel_accept  (pixel_accept),
    .strip_tag     (strip_tag),
    .cancel        (cancel),
    .cancel_tag    (cancel_tag),
    .drain_slot    (drain_slot),
    .drain_point_x (drain_point_x),
    .drain_point_y (drain_point_y),
    .last_pos_x    (last_pos_x),
    .last_pos_y    (last_pos_y)
  );

  // ==========================================================================
  // Pixel position and split
  // ==========================================================================

  logic                  position_valid;
  logic                  position_tag;
  logic [PIXEL_BITS-1:0] position_pixel;
  logic [5:0]            position_cell_x;
  logic [4:0]            position_cell_y;
  logic [2:0]            position_fraction_x;
  logic [2:0]            position_fraction_y;

  tda_pixel_position u_position (
    .clk            (clk),
    .rst_n          (rst_n),
    .pixel_accept   (pixel_accept),
    .strip_tag      (strip_tag),
    .pixel_index    (bc[BC_INDEX +: 2]),
    .pixel          (pixel),
    .pos_x          (bc[BC_POS_X +: POS_BITS]),
    .pos_y          (bc[BC_POS_Y +: POS_BITS]),
    .step_x         (bc[BC_STEP_X +: STEP_BITS]),
    .step_y         (bc[BC_STEP_Y +: STEP_BITS]),
    .position_valid (position_valid),
    .position_tag   (position_tag),
    .position_pixel (position_pixel),
    .position_cell_x     (position_cell_x),
    .position_cell_y     (position_cell_y),
    .position_fraction_x (position_fraction_x),
    .position_fraction_y (position_fraction_y)
  );

  localparam int SHARE_BITS = 7;

  logic                        update_valid;
  logic                        update_tag;
  logic [PIXEL_BITS-1:0]       update_pixel;
  logic [4*BANK_ADDR_BITS-1:0] update_address;
  logic [4*SHARE_BITS-1:0]     update_weight;

  tda_splitter #(
    .SHARE_BITS (SHARE_BITS)
  ) u_splitter (
    .clk            (clk),
    .rst_n          (rst_n),
    .position_valid (position_valid),
    .position_tag   (position_tag),
    .position_pixel (position_pixel),
    .position_cell_x     (position_cell_x),
    .position_cell_y     (position_cell_y),
    .position_fraction_x (position_fraction_x),
    .position_fraction_y (position_fraction_y),
    .cancel         (cancel),
    .cancel_tag     (cancel_tag),
    .update_valid   (update_valid),
    .update_tag     (update_tag),
    .update_pixel   (update_pixel),
    .update_address (update_address),
    .update_weight  (update_weight)
  );

  // ==========================================================================
  // Clear requests
  // ==========================================================================

  logic [3:0]                  clear_valid;
  logic [4*BANK_ADDR_BITS-1:0] clear_address;
  logic                        clear_emit;
  logic [COORD_BITS-1:0]       origin_x;
  logic [COORD_BITS-1:0]       origin_y;
  logic                        queue_empty;

  tda_drain u_drain (
    .clk           (clk),
    .rst_n         (rst_n),
    .drain_slot    (drain_slot),
    .drain_point_x (drain_point_x),
    .drain_point_y (drain_point_y),
    .last_pos_x    (last_pos_x),
    .last_pos_y    (last_pos_y),
    .flush         (bc[BC_FLUSH]),
    .queue_empty   (queue_empty),
    .clear_valid   (clear_valid),
    .clear_address (clear_address),
    .clear_emit    (clear_emit),
    .origin_x      (origin_x),
    .origin_y      (origin_y),
    .ready         (ready),
    .busy          (busy)
  );

  // ==========================================================================
  // Bank engines
  // ==========================================================================

  logic [3:0]                  emit_valid;
  logic [4*CELL_DATA_BITS-1:0] emit_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    tda_bank_engine #(
      .SHARE_BITS (SHARE_BITS)
    ) u_engine (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .update_valid   (update_valid),
      .update_tag     (update_tag),
      .update_address (update_address[BANK_ADDR_BITS*bank +: BANK_ADDR_BITS]),
      .update_pixel   (update_pixel),
      .update_weight  (update_weight[SHARE_BITS*bank +: SHARE_BITS]),
      .clear_valid    (clear_valid[bank]),
      .clear_address  (clear_address[BANK_ADDR_BITS*bank +: BANK_ADDR_BITS]),
      .clear_emit     (clear_emit),
      .cancel         (cancel),
      .cancel_tag     (cancel_tag),
      .emit_valid     (emit_valid[bank]),
      .emit_data      (emit_data[CELL_DATA_BITS*bank +: CELL_DATA_BITS]),
      .saturate_event (saturate_event[bank])
    );
  end

  // ==========================================================================
  // Output queue
  // ==========================================================================

  tda_cell_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .emit_valid (emit_valid),
    .emit_data  (emit_data),
    .origin_x   (origin_x),
    .origin_y   (origin_y),
    .empty      (queue_empty),
    .cell_lane  (own_cell)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched by the flow after placement, and test_mode has no use inside the partition
  logic unused_scan;

  assign unused_scan = ^{scan_in, test_mode};
  assign scan_out    = '0;

endmodule
