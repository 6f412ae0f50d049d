// ============================================================================
// tda_enc_queue.sv
// Aged position queue with readout-delay matching
// ============================================================================

module tda_enc_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        input_open,
  input  logic [5:0]  readout_delay,

  // CORDIC result
  input  logic        push_valid,
  input  logic [10:0] push_bin,
  input  logic [10:0] push_offset,
  input  logic [23:0] push_pos_x,
  input  logic [23:0] push_pos_y,
  input  logic [11:0] push_step_x,
  input  logic [11:0] push_step_y,
  input  logic [11:0] push_unit_x,
  input  logic [11:0] push_unit_y,

  // Head, taken by an accepted strip
  input  logic        pop,
  output logic        head_valid,
  output logic [7:0]  head_stamp,
  output logic [10:0] head_bin,
  output logic [10:0] head_offset,
  output logic [23:0] head_pos_x,
  output logic [23:0] head_pos_y,
  output logic [11:0] head_step_x,
  output logic [11:0] head_step_y,

  // Entry matching a strip whose first pixel is on the port in the next cycle
  output logic        candidate_hit,
  output logic [7:0]  candidate_stamp,
  output logic [23:0] candidate_pos_x,
  output logic [23:0] candidate_pos_y,
  output logic [11:0] candidate_step_x,
  output logic [11:0] candidate_step_y,
  output logic [11:0] candidate_unit_x,
  output logic [11:0] candidate_unit_y,

  output logic        stale_event,
  output logic        overflow_event
);

  localparam int DEPTH  = 8;
  localparam int SEARCH = 4;

  // An entry is discarded once its age passes READOUT_DELAY + 1 <= 64, and
  // the stale ones ahead of it leave one per cycle, so no age reaches 128.
  // The stamps wrap at 7 bits, and the ports give them the ingress's 8.
  localparam int STAMP_BITS = 7;
  localparam int WIDTH      = STAMP_BITS + 2 * 11 + 2 * 24 + 4 * 12;

  // Cycles from the encoder port to the push, and from the candidate search to the first pixel
  localparam logic [STAMP_BITS-1:0] LATENCY   = 7'd13;
  localparam logic [STAMP_BITS-1:0] LOOKAHEAD = 7'd1;

  logic [STAMP_BITS-1:0] cycle_count;
  logic [STAMP_BITS-1:0] push_stamp;
  logic [WIDTH-1:0]      push_entry;

  logic [DEPTH-1:0]      entry_valid;
  logic [WIDTH-1:0]      entry [DEPTH];

  logic [STAMP_BITS-1:0] age_limit;
  logic [STAMP_BITS-1:0] head_age;
  logic                  stale;
  logic                  remove;
  logic [DEPTH-1:0]      kept_valid;
  logic                  push;
  logic [DEPTH-1:0]      load;

  logic [STAMP_BITS-1:0] search_age  [SEARCH];
  logic [SEARCH-1:0]     not_too_old;
  logic [SEARCH-1:0]     old_enough;
  logic                  match;
  logic [WIDTH-23:0]     match_entry;
  logic [STAMP_BITS-1:0] candidate_time;

  // ==========================================================================
  // Time stamp
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 7'd1;
    end
  end

  // Stamped with the cycle in which the sample was on the encoder port
  assign push_stamp = cycle_count - LATENCY;
  assign push_entry = {push_bin, push_offset, push_pos_x, push_pos_y, push_step_x, push_step_y,
                       push_unit_x, push_unit_y, push_stamp};

  // ==========================================================================
  // Removal and insertion
  // ==========================================================================

  assign age_limit = {1'b0, readout_delay} + 7'd1;
  assign head_age  = cycle_count - entry[0][STAMP_BITS-1:0];
  assign stale     = entry_valid[0] && (head_age > age_limit);
  assign remove    = pop || stale;

  assign kept_valid = remove ? {1'b0, entry_valid[DEPTH-1:1]} : entry_valid;
  assign push       = push_valid && input_open && !kept_valid[DEPTH-1];

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      if (index == 0) begin
        load[index] = push && !kept_valid[index];
      end else begin
        load[index] = push && !kept_valid[index] && kept_valid[index - 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (!input_open) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= kept_valid | load;
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry[index] <= '0;
      end else if (load[index]) begin
        entry[index] <= push_entry;
      end else if (remove && index < DEPTH - 1) begin
        entry[index] <= entry[(index + 1) % DEPTH];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_event    <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      stale_event    <= stale && !pop && input_open;
      overflow_event <= push_valid && input_open && kept_valid[DEPTH-1];
    end
  end

  assign head_valid = entry_valid[0];
  assign {head_bin, head_offset, head_pos_x, head_pos_y, head_step_x, head_step_y} = entry[0][WIDTH-1:STAMP_BITS+24];
  assign head_stamp = {1'b0, entry[0][STAMP_BITS-1:0]};

  // ==========================================================================
  // Candidate search
  // ==========================================================================

  // Entries are in arrival order and the stale ones leave one per cycle, so
  // the match is the first of the oldest four that is not too old by then.
  always_comb begin
    for (int index = 0; index < SEARCH; index++) begin
      search_age[index]  = cycle_count + LOOKAHEAD - entry[index][STAMP_BITS-1:0];
      not_too_old[index] = entry_valid[index] && (search_age[index] <= age_limit);
      old_enough[index]  = ({1'b0, search_age[index]} + 8'd1 >= {2'd0, readout_delay});
    end
  end

  always_comb begin
    match       = 1'b0;
    match_entry = entry[0][WIDTH-23:0];
    for (int index = SEARCH - 1; index >= 0; index--) begin
      if (not_too_old[index]) begin
        match       = old_enough[index];
        match_entry = entry[index][WIDTH-23:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_hit <= 1'b0;
    end else begin
      candidate_hit <= match;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_pos_x  <= 24'd0;
      candidate_pos_y  <= 24'd0;
      candidate_step_x <= 12'd0;
      candidate_step_y <= 12'd0;
      candidate_unit_x <= 12'd0;
      candidate_unit_y <= 12'd0;
      candidate_time   <= '0;
    end else begin
      {candidate_pos_x, candidate_pos_y, candidate_step_x, candidate_step_y,
       candidate_unit_x, candidate_unit_y, candidate_time} <= match_entry;
    end
  end

  assign candidate_stamp = {1'b0, candidate_time};

endmodule
