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

  // Oldest entry after this cycle's age discards, taken by an accepted strip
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

  output logic [3:0]  stale_count,
  output logic        overflow_event
);

  // The queue works one cycle behind the ports: the ingress judges a start
  // on its registered pixels, so the lookup of a strip whose first pixel is
  // on pix_ in cycle p is made here in cycle p + 1, and the age discards and
  // arrivals of port cycle p are made in the same cycle. An age is counted
  // from the sample's cycle on enc_ to that port cycle. The CORDIC gives its
  // result at age 12, and the entry passes two registers to arrive at age 14,
  // after the removals of its cycle.
  localparam int DEPTH = 8;

  // An entry is discarded once its age passes READOUT_DELAY + 1 <= 64, all
  // such entries in one cycle, so no age reaches 128. The stamps wrap at 7
  // bits, and the ports give them the ingress's 8.
  localparam int STAMP_BITS = 7;
  localparam int WIDTH      = STAMP_BITS + 2 * 11 + 2 * 24 + 4 * 12;
  localparam int CANDIDATE  = WIDTH - 22;

  // Age of a result leaving the CORDIC, and of an entry in its arrival cycle
  localparam logic [STAMP_BITS-1:0] RESULT_AGE  = 7'd12;
  localparam logic [STAMP_BITS-1:0] ARRIVAL_AGE = 7'd14;

  logic [STAMP_BITS-1:0] cycle_count;
  logic [WIDTH-1:0]      result_entry;

  // Results on their way to the queue, arriving in the next cycle and in this one
  logic                  next_valid;
  logic [WIDTH-1:0]      next_entry;
  logic                  arrival_valid;
  logic [WIDTH-1:0]      arrival_entry;

  logic [WIDTH-1:0]      slot [DEPTH];
  logic [2:0]            head_index;
  logic [3:0]            count;
  logic [DEPTH-1:0]      in_queue;

  // READOUT_DELAY as applied to the removals of the next cycle
  logic [5:0]            delay_next;

  logic [STAMP_BITS-1:0] slot_age [DEPTH];
  logic [DEPTH-1:0]      stale_flag;
  logic [DEPTH-1:0]      stale_next;
  logic [DEPTH-1:0]      stale;
  logic [3:0]            stale_total;
  logic [DEPTH-1:0]      head_first;
  logic [DEPTH-1:0]      head_select;
  logic [WIDTH-1:0]      head_entry;
  logic [3:0]            removed;
  logic                  full_kept;
  logic                  push;
  logic [2:0]            tail_slot;

  logic [DEPTH-1:0]      gone_slot;
  logic [DEPTH-1:0]      match_select;
  logic [CANDIDATE-1:0]  queued_entry;
  logic [DEPTH-1:0]      kept_next;
  logic [3:0]            kept_next_total;
  logic                  arrival_counts;
  logic                  arrival_kept;
  logic                  next_kept;
  logic                  match_in_queue;
  logic                  match;
  logic [CANDIDATE-1:0]  match_entry;
  logic [DEPTH-1:0]      window_slot;
  logic [STAMP_BITS-1:0] candidate_time;

  // ==========================================================================
  // Time stamp and arrival registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 7'd1;
    end
  end

  // Stamped so that cycle_count - stamp is the age in this cycle's port terms
  assign result_entry = {push_bin, push_offset, push_pos_x, push_pos_y, push_step_x, push_step_y,
                         push_unit_x, push_unit_y, 7'(cycle_count - RESULT_AGE)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid    <= 1'b0;
      next_entry    <= '0;
      arrival_valid <= 1'b0;
      arrival_entry <= '0;
    end else begin
      next_valid    <= push_valid;
      next_entry    <= result_entry;
      arrival_valid <= next_valid;
      arrival_entry <= next_entry;
    end
  end

  // ==========================================================================
  // READOUT_DELAY, applied two cycles after the copy, so that the candidate
  // search two cycles ahead of a lookup uses the value of the lookup
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_next <= 6'd0;
    end else begin
      delay_next <= readout_delay;
    end
  end

  // ==========================================================================
  // Removal and insertion, a ring of eight slots from head_index
  // ==========================================================================

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      in_queue[index] = ({1'b0, 3'(index - head_index)} < count);
      slot_age[index] = cycle_count - slot[index][STAMP_BITS-1:0];
    end
  end

  // An entry is stale when its age exceeds READOUT_DELAY + 1, with the
  // value of two cycles before. The flags are registered a cycle ahead. The
  // stale entries are the oldest ones, so the head is the queued entry that
  // is not stale and is the first or follows a stale one.
  assign stale       = stale_flag & in_queue;
  assign stale_total = 4'($countones(stale));

  always_comb begin
    head_entry = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head_first[index]  = (head_index == 3'(index)) || stale[(index + DEPTH - 1) % DEPTH];
      head_select[index] = in_queue[index] && !stale[index] && head_first[index];
      head_entry         = head_entry | (slot[index] & {WIDTH{head_select[index]}});
    end
  end

  assign head_valid = |head_select;
  assign {head_bin, head_offset, head_pos_x, head_pos_y, head_step_x, head_step_y} =
    head_entry[WIDTH-1:STAMP_BITS+24];
  assign head_stamp = {1'b0, head_entry[STAMP_BITS-1:0]};

  // Removals first, then the arrival is judged
  assign removed   = stale_total + {3'd0, pop};
  assign full_kept = (count == 4'd8) && (stale_total == 4'd0);
  assign push      = arrival_valid && input_open && (!full_kept || pop);
  assign tail_slot = head_index + count[2:0];

  // Stale in the next cycle: the age then is one more, the limit delay_next + 1
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      if (push && (tail_slot == 3'(index))) begin
        stale_next[index] = ({1'b0, ARRIVAL_AGE} > {2'd0, delay_next});
      end else begin
        stale_next[index] = ({1'b0, slot_age[index]} > {2'd0, delay_next});
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_index <= 3'd0;
      count      <= 4'd0;
      stale_flag <= '0;
    end else begin
      stale_flag <= stale_next;
      head_index <= head_index + removed[2:0];
      if (!input_open) begin
        count <= 4'd0;
      end else begin
        count <= count - removed + {3'd0, push};
      end
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot[index] <= '0;
      end else if (push && (tail_slot == 3'(index))) begin
        slot[index] <= arrival_entry;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_count    <= 4'd0;
      overflow_event <= 1'b0;
    end else begin
      stale_count    <= input_open ? stale_total : 4'd0;
      overflow_event <= arrival_valid && input_open && full_kept && !pop;
    end
  end

  // ==========================================================================
  // Candidate search, for the lookup two cycles later
  // ==========================================================================

  // The match of a lookup two cycles on is the oldest entry that is still
  // queued then: not stale in this cycle, nor in the next, nor at the lookup.
  // The entries that leave before are the oldest ones, so their number
  // places the match; if every queued entry leaves, the match is the
  // arrival of this cycle or of the next. A strip accepted in this cycle or
  // the next rules out a lookup two cycles on, so no pop is assumed. The
  // ingress accepts a strip only when the candidate is the head then.
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      gone_slot[index] = stale_flag[index]
                      || ({1'b0, slot_age[index]} > {2'd0, delay_next})
                      || ({1'b0, slot_age[index]} >= {2'd0, readout_delay});
      window_slot[index] = ({1'b0, slot_age[index]} + 8'd3 >= {2'd0, readout_delay});
      kept_next[index] = !(stale_flag[index] || ({1'b0, slot_age[index]} > {2'd0, delay_next}));
    end
  end

  // The first queued entry that stays, as for the head. Queued entries are
  // dropped when the input is closed in this cycle.
  always_comb begin
    queued_entry = '0;
    for (int index = 0; index < DEPTH; index++) begin
      match_select[index] = in_queue[index] && !gone_slot[index]
                         && ((head_index == 3'(index)) || gone_slot[(index + DEPTH - 1) % DEPTH]);
      queued_entry        = queued_entry | (slot[index][CANDIDATE-1:0] & {CANDIDATE{match_select[index]}});
    end
  end

  assign match_in_queue = input_open && (|match_select);

  // The arrival of this cycle is kept if the queue is not full after the
  // stale discards, and it is still queued at the lookup, at ages 15 and 16
  assign arrival_counts  = arrival_valid && input_open && !full_kept;
  assign arrival_kept    = arrival_counts && (delay_next >= 6'd14) && (readout_delay >= 6'd15);

  // The arrival of the next cycle, at age 15 at the lookup, is dropped if
  // the queue is full then
  assign kept_next_total = 4'($countones(kept_next & in_queue & {DEPTH{input_open}}))
                         + {3'd0, arrival_counts && (delay_next >= 6'd14)};
  assign next_kept       = next_valid && (kept_next_total != 4'd8)
                         && (readout_delay >= 6'd14);

  always_comb begin
    if (match_in_queue) begin
      match       = |(window_slot & match_select);
      match_entry = queued_entry;
    end else if (arrival_kept) begin
      match       = (readout_delay <= 6'd17);
      match_entry = arrival_entry[CANDIDATE-1:0];
    end else begin
      match       = next_kept && (readout_delay <= 6'd16);
      match_entry = next_entry[CANDIDATE-1:0];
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
