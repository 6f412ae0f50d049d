// ============================================================================
// tda_drain.sv
// Zero sweep, drain and flush clear requests
// ============================================================================

module tda_drain
  import tda_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        drain_slot,
  input  logic [COORD_BITS-1:0]       drain_point_x,
  input  logic [COORD_BITS-1:0]       drain_point_y,
  input  logic [COORD_BITS-1:0]       last_pos_x,
  input  logic [COORD_BITS-1:0]       last_pos_y,
  input  logic                        flush,
  input  logic                        queue_empty,

  // One clear per bank, with or without emit
  output logic [3:0]                  clear_valid,
  output logic [4*BANK_ADDR_BITS-1:0] clear_address,
  output logic                        clear_emit,

  // Origin of the emitted cells, aligned with the bank emit registers
  output logic [COORD_BITS-1:0]       origin_x,
  output logic [COORD_BITS-1:0]       origin_y,

  output logic                        ready,
  output logic                        busy
);

  localparam int FLUSH_BITS   = BANK_ADDR_BITS + 2;
  localparam int WINDOW_WIDTH = 64;
  localparam int WINDOW_ROWS  = 32;

  // ==========================================================================
  // Zero sweep after reset
  // ==========================================================================

  logic [BANK_ADDR_BITS-1:0] sweep_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_address <= '0;
      ready         <= 1'b0;
    end else if (!ready) begin
      sweep_address <= sweep_address + 1'b1;
      ready         <= &sweep_address;
    end
  end

  // ==========================================================================
  // Flush sweep
  // ==========================================================================

  logic                      flush_active;
  logic [FLUSH_BITS-1:0]     flush_count;
  logic [1:0]                flush_bank;
  logic [BANK_ADDR_BITS-1:0] flush_address;
  logic                      emit_pending;

  assign flush_bank    = flush_count[1:0];
  assign flush_address = flush_count[FLUSH_BITS-1:2];

  // Busy is held until the last flushed cell has left the queue, so that no drain can overfill it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_active <= 1'b0;
      flush_count  <= '0;
      busy         <= 1'b0;
    end else if (!busy) begin
      flush_active <= flush & ready;
      flush_count  <= '0;
      busy         <= flush & ready;
    end else if (flush_active) begin
      flush_active <= ~&flush_count;
      flush_count  <= flush_count + 1'b1;
    end else begin
      busy <= emit_pending | ~queue_empty;
    end
  end

  // Cell of the window around the last strip position that maps to this bank and address
  logic [COORD_BITS-1:0] base_x;
  logic [COORD_BITS-1:0] base_y;
  logic [5:0]            column_offset;
  logic [4:0]            row_offset;
  logic [COORD_BITS-1:0] flush_x;
  logic [COORD_BITS-1:0] flush_y;

  assign base_x        = last_pos_x - COORD_BITS'(WINDOW_WIDTH / 2);
  assign base_y        = last_pos_y - COORD_BITS'(WINDOW_ROWS / 2);
  assign column_offset = {flush_address[4:0], flush_bank[0]} - base_x[5:0];
  assign row_offset    = {flush_address[8:5], flush_bank[1]} - base_y[4:0];
  assign flush_x       = base_x + COORD_BITS'(column_offset);
  assign flush_y       = base_y + COORD_BITS'(row_offset);

  // ==========================================================================
  // Drain block
  // ==========================================================================

  logic [4*BANK_ADDR_BITS-1:0] drain_address;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic       right;
    logic       down;
    logic [4:0] address_column;
    logic [3:0] address_row;

    assign right          = drain_point_x[0] ^ 1'(bank % 2);
    assign down           = drain_point_y[0] ^ 1'(bank / 2);
    assign address_column = 5'((drain_point_x[5:0] + 6'(right)) >> 1);
    assign address_row    = 4'((drain_point_y[4:0] + 5'(down)) >> 1);

    assign drain_address[BANK_ADDR_BITS*bank +: BANK_ADDR_BITS] = {address_row, address_column};
  end

  // ==========================================================================
  // Request select
  // ==========================================================================

  logic [3:0]                  request_valid;
  logic [4*BANK_ADDR_BITS-1:0] request_address;
  logic                        request_emit;
  logic [COORD_BITS-1:0]       request_x;
  logic [COORD_BITS-1:0]       request_y;

  always_comb begin
    request_valid   = 4'b0000;
    request_address = {4{sweep_address}};
    request_emit    = 1'b0;
    request_x       = drain_point_x;
    request_y       = drain_point_y;

    if (!ready) begin
      request_valid = 4'b1111;
    end else if (flush_active) begin
      request_valid   = 4'b0001 << flush_bank;
      request_address = {4{flush_address}};
      request_emit    = 1'b1;
      request_x       = flush_x;
      request_y       = flush_y;
    end else if (drain_slot && !busy) begin
      request_valid   = 4'b1111;
      request_address = drain_address;
      request_emit    = 1'b1;
    end
  end

  // ==========================================================================
  // Request register and origin pipeline
  // ==========================================================================

  // The origin follows the request through the three bank engine stages up to its emit register
  logic [2:0]            origin_valid;
  logic [COORD_BITS-1:0] origin_x_stage [4];
  logic [COORD_BITS-1:0] origin_y_stage [4];

  assign emit_pending = clear_emit | (|origin_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_valid    <= '0;
      clear_address  <= '0;
      clear_emit     <= 1'b0;
      origin_valid   <= '0;
      for (int stage = 0; stage < 4; stage++) begin
        origin_x_stage[stage] <= '0;
        origin_y_stage[stage] <= '0;
      end
    end else begin
      clear_valid       <= request_valid;
      clear_address     <= request_address;
      clear_emit        <= request_emit;
      origin_valid      <= {origin_valid[1:0], clear_emit};
      origin_x_stage[0] <= request_x;
      origin_y_stage[0] <= request_y;
      for (int stage = 1; stage < 4; stage++) begin
        origin_x_stage[stage] <= origin_x_stage[stage-1];
        origin_y_stage[stage] <= origin_y_stage[stage-1];
      end
    end
  end

  assign origin_x = origin_x_stage[3];
  assign origin_y = origin_y_stage[3];

endmodule
