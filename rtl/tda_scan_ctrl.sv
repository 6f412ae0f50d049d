// ============================================================================
// tda_scan_ctrl.sv
// End-of-scan flush control
// ============================================================================

module tda_scan_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       enable,
  input  logic [3:0] partition_busy,

  output logic       flush,
  output logic       flush_busy
);

  // Strips in flight finish within 12 cycles of the last accepted start
  localparam logic [5:0] SETTLE_CYCLES = 6'd12;

  // The flush reaches u_chan3 and its busy flag returns within this many cycles
  localparam logic [5:0] ROUND_TRIP_CYCLES = 6'd32;

  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    START,
    SWEEP
  } state_t;

  state_t     state;
  logic       enable_previous;
  logic [5:0] wait_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_previous <= 1'b0;
    end else begin
      enable_previous <= enable;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= 6'd0;
    end else begin
      case (state)
        IDLE: begin
          if (enable_previous && !enable) begin
            state      <= SETTLE;
            wait_count <= SETTLE_CYCLES;
          end
        end
        SETTLE: begin
          if (wait_count == 6'd0) begin
            state <= START;
          end else begin
            wait_count <= wait_count - 6'd1;
          end
        end
        START: begin
          state      <= SWEEP;
          wait_count <= ROUND_TRIP_CYCLES;
        end
        default: begin
          if (wait_count != 6'd0) begin
            wait_count <= wait_count - 6'd1;
          end else if (partition_busy == 4'd0) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign flush      = (state == START);
  assign flush_busy = (state != IDLE);

endmodule
