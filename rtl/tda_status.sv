// ============================================================================
// tda_status.sv
// Event counters, sticky flags and partition status
// ============================================================================

module tda_status (
  input  logic        clk,
  input  logic        rst_n,

  // Partition status lanes from u_chan0, {saturated, busy, ready} per lane
  input  logic [11:0] partition_status,
  output logic        partitions_ready,
  output logic [3:0]  partition_busy,
  output logic [3:0]  saturated,

  // Events
  input  logic        strip_done,
  input  logic [1:0]  dropped_count,
  input  logic        no_position_event,
  input  logic [3:0]  stale_count,
  input  logic        overflow_event,
  input  logic        strip_error_event,
  input  logic        overspeed_event,

  // Clears
  input  logic        clear_strip_error,
  input  logic        clear_overspeed,

  output logic [15:0] strips,
  output logic [15:0] dropped,
  output logic [15:0] no_position,
  output logic [15:0] stale,
  output logic [15:0] overflow,
  output logic        strip_error,
  output logic        overspeed
);

  logic [11:0] status_lanes;
  logic [16:0] dropped_sum;
  logic [16:0] stale_sum;

  // ==========================================================================
  // Partition status
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_lanes <= 12'd0;
    end else begin
      status_lanes <= partition_status;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      saturated[lane]      = status_lanes[3 * lane + 2];
      partition_busy[lane] = status_lanes[3 * lane + 1];
    end
  end

  assign partitions_ready = status_lanes[0] && status_lanes[3] && status_lanes[6] && status_lanes[9];

  // ==========================================================================
  // Saturating counters
  // ==========================================================================

  assign dropped_sum = {1'b0, dropped} + {15'd0, dropped_count};
  assign stale_sum   = {1'b0, stale} + {13'd0, stale_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strips      <= 16'd0;
      dropped     <= 16'd0;
      no_position <= 16'd0;
      stale       <= 16'd0;
      overflow    <= 16'd0;
    end else begin
      if (strip_done && !(&strips)) begin
        strips <= strips + 16'd1;
      end
      if (dropped_sum[16]) begin
        dropped <= 16'hFFFF;
      end else begin
        dropped <= dropped_sum[15:0];
      end
      if (no_position_event && !(&no_position)) begin
        no_position <= no_position + 16'd1;
      end
      if (stale_sum[16]) begin
        stale <= 16'hFFFF;
      end else begin
        stale <= stale_sum[15:0];
      end
      if (overflow_event && !(&overflow)) begin
        overflow <= overflow + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Sticky flags, a new event wins over a clear
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strip_error <= 1'b0;
      overspeed   <= 1'b0;
    end else begin
      if (strip_error_event) begin
        strip_error <= 1'b1;
      end else if (clear_strip_error) begin
        strip_error <= 1'b0;
      end
      if (overspeed_event) begin
        overspeed <= 1'b1;
      end else if (clear_overspeed) begin
        overspeed <= 1'b0;
      end
    end
  end

endmodule
