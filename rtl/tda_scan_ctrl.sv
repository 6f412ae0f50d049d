// ============================================================================
// tda_scan_ctrl.sv
// End-of-scan flush control
// ============================================================================

module tda_scan_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       enable,
  input  logic       partitions_ready,
  input  logic [3:0] partition_busy,

  output logic       flush,
  output logic       flush_busy
);

  // Strips in flight finish within 12 cycles of the last accepted start
  localparam logic [5:0] SETTLE_CYCLES = 6'd12;

  // The flush reaches u_chan3 and its busy flag returns within this many cycles
  localparam logic [5:0] ROUND_TRIP_CYCLES = 6'd32;

  // The last cell of u_chan0 crosses three partitions after its busy flag falls
  localparam logic [5:0] TAIL_CYCLES = 6'd4;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    START,
    SWEEP,
    TAIL
  } state_t;

  state_t     state;
  logic       enable_previous;
  logic       enable_fell;
  logic       fall_pending;
  logic       tail_done;
  logic [5:0] wait_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_previous <= 1'b0;
    end else begin
      enable_previous <= enable;
    end
  end

  assign enable_fell = enable_previous && !enable;

  assign tail_done = (state == TAIL) && (wait_count == 6'd0);

  // A fall during a running flush starts another one straight after it,
  // without a cycle in IDLE, so that flush_busy stays 1 in between
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fall_pending <= 1'b0;
    end else if ((state == IDLE) || tail_done) begin
      fall_pending <= 1'b0;
    end else if (enable_fell) begin
      fall_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= 6'd0;
    end else begin
      case (state)
        IDLE: begin
          if (enable_fell || fall_pending) begin
            state      <= SETTLE;
            wait_count <= SETTLE_CYCLES;
          end
        end
        SETTLE: begin
          if (wait_count != 6'd0) begin
            wait_count <= wait_count - 6'd1;
          end else if (partitions_ready) begin
            state <= START;
          end
        end
        START: begin
          state      <= SWEEP;
          wait_count <= ROUND_TRIP_CYCLES;
        end
        SWEEP: begin
          if (wait_count != 6'd0) begin
            wait_count <= wait_count - 6'd1;
          end else if (partition_busy == 4'd0) begin
            state      <= TAIL;
            wait_count <= TAIL_CYCLES;
          end
        end
        default: begin
          if (wait_count != 6'd0) begin
            wait_count <= wait_count - 6'd1;
          end else if (enable_fell || fall_pending) begin
            state      <= SETTLE;
            wait_count <= SETTLE_CYCLES;
          end else begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign flush      = (state == START);
  assign flush_busy = (state != IDLE);

endmodule
