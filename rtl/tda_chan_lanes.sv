// ============================================================================
// tda_chan_lanes.sv
// West-edge lane registers and own status flags
// ============================================================================

module tda_chan_lanes
  import tda_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // Lanes in
  input  logic [CHANNELS*PIXEL_BITS-1:0]     pix_in,
  input  logic [BC_BITS-1:0]                 bc_in,
  input  logic [3*CELL_LANE_BITS-1:0]        cell_in,
  input  logic [3*STAT_BITS-1:0]             stat_in,

  // Own status
  input  logic                               saturate_event,
  input  logic                               busy,
  input  logic                               ready,

  // Registered lanes
  output logic [PIXEL_BITS-1:0]              pixel,
  output logic [BC_BITS-1:0]                 bc,
  output logic [3*PIXEL_BITS-1:0]            pix_out,
  output logic [3*CELL_LANE_BITS-1:0]        cell_out,
  output logic [CHANNELS*STAT_BITS-1:0]      stat_out
);

  // ==========================================================================
  // Eastbound lanes
  // ==========================================================================

  // Lane 0 carries this partition's channel and stops here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel    <= '0;
      pix_out  <= '0;
      bc       <= '0;
      cell_out <= '0;
    end else begin
      pixel    <= pix_in[PIXEL_BITS-1:0];
      pix_out  <= pix_in[CHANNELS*PIXEL_BITS-1:PIXEL_BITS];
      bc       <= bc_in;
      cell_out <= cell_in;
    end
  end

  // ==========================================================================
  // Westbound status
  // ==========================================================================

  logic saturated;

  assign saturated = stat_out[2];

  // Sticky saturation, a new event wins over a clear in the same cycle so that none is lost
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_out <= '0;
    end else begin
      stat_out[CHANNELS*STAT_BITS-1:STAT_BITS] <= stat_in;
      stat_out[2] <= saturate_event | (saturated & ~bc[BC_CLEAR]);
      stat_out[1] <= busy;
      stat_out[0] <= ready;
    end
  end

endmodule
