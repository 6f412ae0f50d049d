// ============================================================================
// tda_cell_queue.sv
// Four-cell output queue, one cell out per cycle
// ============================================================================

module tda_cell_queue
  import tda_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [3:0]                  emit_valid,
  input  logic [4*CELL_DATA_BITS-1:0] emit_data,
  input  logic [COORD_BITS-1:0]       origin_x,
  input  logic [COORD_BITS-1:0]       origin_y,

  output logic                        empty,
  output logic [CELL_LANE_BITS-1:0]   cell_lane
);

  localparam int DEPTH = 4;

  // ==========================================================================
  // Storage
  // ==========================================================================

  // A drain pushes at most four cells and comes at most once per frame of five cycles,
  // and a flush pushes at most one per cycle, so four entries never overflow
  logic [1:0]                entry_bank   [DEPTH];
  logic [COORD_BITS-1:0]     entry_x      [DEPTH];
  logic [COORD_BITS-1:0]     entry_y      [DEPTH];
  logic [CELL_DATA_BITS-1:0] entry_data   [DEPTH];
  logic [1:0]                head;
  logic [1:0]                tail;
  logic [2:0]                count;
  logic                      pop;
  logic [2:0]                push_count;
  logic [1:0]                slot         [4];

  assign empty = (count == 3'd0);
  assign pop   = ~empty;

  // Cells of one drain enter in bank order
  always_comb begin
    push_count = 3'd0;
    for (int bank = 0; bank < 4; bank++) begin
      slot[bank] = tail + push_count[1:0];
      push_count = push_count + 3'(emit_valid[bank]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        entry_bank[entry] <= '0;
        entry_x[entry]    <= '0;
        entry_y[entry]    <= '0;
        entry_data[entry] <= '0;
      end
      head       <= 2'd0;
      tail       <= 2'd0;
      count      <= 3'd0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (emit_valid[bank]) begin
          entry_bank[slot[bank]] <= 2'(bank);
          entry_x[slot[bank]]    <= origin_x;
          entry_y[slot[bank]]    <= origin_y;
          entry_data[slot[bank]] <= emit_data[CELL_DATA_BITS*bank +: CELL_DATA_BITS];
        end
      end
      head  <= head + 2'(pop);
      tail  <= tail + push_count[1:0];
      count <= count - 3'(pop) + push_count;
    end
  end

  // ==========================================================================
  // Output lane register
  // ==========================================================================

  // The bank of the other parity holds the neighbor cell to the right or below the origin
  logic [1:0]            head_bank;
  logic [COORD_BITS-1:0] head_x;
  logic [COORD_BITS-1:0] head_y;

  assign head_bank = entry_bank[head];
  assign head_x    = entry_x[head] + COORD_BITS'(entry_x[head][0] ^ head_bank[0]);
  assign head_y    = entry_y[head] + COORD_BITS'(entry_y[head][0] ^ head_bank[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_lane <= '0;
    end else begin
      cell_lane <= {pop, head_x, head_y, entry_data[head]};
    end
  end

endmodule
