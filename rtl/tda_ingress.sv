// ============================================================================
// tda_ingress.sv
// Pixel capture, strip checks and broadcast
// ============================================================================

module tda_ingress
  import tda_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // Pixel ports
  input  logic [CHANNELS-1:0]            pix_valid,
  input  logic [CHANNELS-1:0]            pix_first,
  input  logic [CHANNELS*PIXEL_BITS-1:0] pix_data,

  // Control
  input  logic                           accepting,
  input  logic                           enable,
  input  logic                           flush,
  input  logic                           clear,

  // Position of a strip starting now
  input  logic                           drain_hit,
  input  logic [7:0]                     drain_stamp,
  input  logic [POS_BITS-1:0]            drain_x,
  input  logic [POS_BITS-1:0]            drain_y,
  input  logic                           head_valid,
  input  logic [7:0]                     head_stamp,
  input  logic [10:0]                    head_bin,
  input  logic [10:0]                    head_offset,
  input  logic [POS_BITS-1:0]            head_pos_x,
  input  logic [POS_BITS-1:0]            head_pos_y,
  input  logic [STEP_BITS-1:0]           head_step_x,
  input  logic [STEP_BITS-1:0]           head_step_y,
  output logic                           pop,

  // Broadcast and pixel lanes to the first partition
  output logic [BC_BITS-1:0]             broadcast,
  output logic [CHANNELS*PIXEL_BITS-1:0] lanes,

  // Channel sums to the correlator
  output logic                           strip_valid,
  output logic [31:0]                    strip_samples,
  output logic [10:0]                    strip_bin,
  output logic [10:0]                    strip_offset,

  // Events
  output logic                           strip_sent,
  output logic [POS_BITS-1:0]            strip_pos_x,
  output logic [POS_BITS-1:0]            strip_pos_y,
  output logic [1:0]                     dropped_count,
  output logic                           no_position_event,
  output logic                           strip_error_event
);

  logic [CHANNELS-1:0]            in_valid;
  logic [CHANNELS-1:0]            in_first;
  logic [CHANNELS*PIXEL_BITS-1:0] in_data;

  logic [CHANNELS-1:0]            first_lanes;
  logic                           all_valid;
  logic                           all_first;
  logic                           any_first;
  logic                           clean_start;
  logic                           continuing;
  logic                           spaced;
  logic                           position_ok;

  logic                           active;
  logic [1:0]                     next_index;
  logic [2:0]                     since_start;

  logic                           send;
  logic                           start;
  logic [1:0]                     send_index;
  logic                           abort;
  logic                           too_close;
  logic                           bad_start;
  logic                           no_position;
  logic [1:0]                     dropped_now;
  logic                           active_next;

  logic [13:0]                    channel_sum;
  logic [7:0]                     sample;

  // ==========================================================================
  // Input register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_first <= '0;
      in_data  <= '0;
    end else begin
      in_valid <= pix_valid;
      in_first <= pix_first;
      in_data  <= pix_data;
    end
  end

  // ==========================================================================
  // Channel agreement
  // ==========================================================================

  assign first_lanes = in_valid & in_first;
  assign all_valid   = &in_valid;
  assign all_first   = &first_lanes;
  assign any_first   = |first_lanes;
  assign clean_start = all_valid && all_first;
  assign continuing  = all_valid && !any_first;

  assign spaced      = (since_start == 3'd5);
  // The head is the oldest entry after this cycle's age discards, and the
  // drain point was formed two cycles ahead for the entry that would be it
  assign position_ok = drain_hit && head_valid && (head_stamp == drain_stamp);

  // ==========================================================================
  // Strip decision
  // ==========================================================================

  always_comb begin
    send        = 1'b0;
    start       = 1'b0;
    send_index  = next_index;
    abort       = 1'b0;
    too_close   = 1'b0;
    bad_start   = 1'b0;
    no_position = 1'b0;
    active_next = active;

    if (active) begin
      if (continuing) begin
        send = 1'b1;
        if (next_index == 2'd3) begin
          active_next = 1'b0;
        end
      end else begin
        // Channel out of step, missing pixel or early first: cancel the strip
        abort       = 1'b1;
        active_next = 1'b0;
        bad_start   = any_first && !clean_start;
        too_close   = clean_start;
      end
    end else if (any_first && accepting) begin
      if (!clean_start) begin
        bad_start = 1'b1;
      end else if (!spaced) begin
        too_close = 1'b1;
      end else if (!position_ok) begin
        no_position = 1'b1;
      end else begin
        send        = 1'b1;
        start       = 1'b1;
        send_index  = 2'd0;
        active_next = 1'b1;
      end
    end
  end

  assign pop         = start;
  assign dropped_now = {1'b0, abort} + {1'b0, too_close || bad_start};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      next_index  <= 2'd0;
      since_start <= 3'd5;
    end else begin
      active <= active_next;
      if (send) begin
        next_index <= send_index + 2'd1;
      end
      if (start) begin
        since_start <= 3'd1;
      end else if (!spaced) begin
        since_start <= since_start + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Strip register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast[BC_PIX_VALID]             <= 1'b0;
      broadcast[BC_FIRST]                 <= 1'b0;
      broadcast[BC_INDEX +: 2]            <= 2'd0;
      broadcast[BC_ABORT]                 <= 1'b0;
      broadcast[BC_ENABLE]                <= 1'b0;
      broadcast[BC_FLUSH]                 <= 1'b0;
      broadcast[BC_CLEAR]                 <= 1'b0;
    end else begin
      broadcast[BC_PIX_VALID]             <= send;
      broadcast[BC_FIRST]                 <= start;
      broadcast[BC_INDEX +: 2]            <= send_index;
      broadcast[BC_ABORT]                 <= abort;
      broadcast[BC_ENABLE]                <= enable;
      broadcast[BC_FLUSH]                 <= flush;
      broadcast[BC_CLEAR]                 <= clear;
    end
  end

  // Position, step and drain point held from the first pixel to the next strip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast[BC_POS_X +: POS_BITS]     <= '0;
      broadcast[BC_POS_Y +: POS_BITS]     <= '0;
      broadcast[BC_STEP_X +: STEP_BITS]   <= '0;
      broadcast[BC_STEP_Y +: STEP_BITS]   <= '0;
      broadcast[BC_DRAIN_X +: POS_BITS]   <= '0;
      broadcast[BC_DRAIN_Y +: POS_BITS]   <= '0;
      strip_bin                           <= 11'd0;
      strip_offset                        <= 11'd0;
    end else if (start) begin
      broadcast[BC_POS_X +: POS_BITS]     <= head_pos_x;
      broadcast[BC_POS_Y +: POS_BITS]     <= head_pos_y;
      broadcast[BC_STEP_X +: STEP_BITS]   <= head_step_x;
      broadcast[BC_STEP_Y +: STEP_BITS]   <= head_step_y;
      broadcast[BC_DRAIN_X +: POS_BITS]   <= drain_x;
      broadcast[BC_DRAIN_Y +: POS_BITS]   <= drain_y;
      strip_bin                           <= head_bin;
      strip_offset                        <= head_offset;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes <= '0;
    end else if (send) begin
      lanes <= in_data;
    end
  end

  assign strip_sent  = broadcast[BC_FIRST];
  assign strip_pos_x = broadcast[BC_POS_X +: POS_BITS];
  assign strip_pos_y = broadcast[BC_POS_Y +: POS_BITS];

  // ==========================================================================
  // Channel sums, (sum >> 6) - 128 as signed 8 bits
  // ==========================================================================

  assign channel_sum = {2'd0, in_data[11:0]} + {2'd0, in_data[23:12]}
                     + {2'd0, in_data[35:24]} + {2'd0, in_data[47:36]};
  assign sample      = 8'(channel_sum >> 6) ^ 8'h80;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strip_samples <= 32'd0;
      strip_valid   <= 1'b0;
    end else begin
      strip_valid <= send && (send_index == 2'd3);

      // Each byte is written at a fixed place. A part-select at a run-time
      // offset becomes a shift with a negative base in the netlist that
      // Yosys writes, and that shift is simulated wrongly in mutant runs.
      for (int i = 0; i < 4; i++) begin
        if (send && (send_index == 2'(i))) begin
          strip_samples[8 * i +: 8] <= sample;
        end
      end
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count     <= 2'd0;
      no_position_event <= 1'b0;
      strip_error_event <= 1'b0;
    end else begin
      dropped_count     <= dropped_now;
      no_position_event <= no_position;
      strip_error_event <= abort || too_close || bad_start;
    end
  end

endmodule
