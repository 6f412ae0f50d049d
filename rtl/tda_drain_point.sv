// ============================================================================
// tda_drain_point.sv
// Trailing drain point and scan overspeed check
// ============================================================================

module tda_drain_point (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        enable,
  input  logic [10:0] pixel_step,
  input  logic [9:0]  drain_lag,

  // Queue candidate
  input  logic        candidate_hit,
  input  logic [7:0]  candidate_stamp,
  input  logic [23:0] candidate_pos_x,
  input  logic [23:0] candidate_pos_y,
  input  logic [11:0] candidate_step_x,
  input  logic [11:0] candidate_step_y,
  input  logic [11:0] candidate_unit_x,
  input  logic [11:0] candidate_unit_y,

  // Drain point of the candidate
  output logic        drain_hit,
  output logic [7:0]  drain_stamp,
  output logic [23:0] drain_x,
  output logic [23:0] drain_y,

  // Broadcast strips
  input  logic        advance,
  input  logic        strip_sent,
  input  logic [23:0] strip_pos_x,
  input  logic [23:0] strip_pos_y,
  output logic        overspeed_event
);

  // Advance limit of 1/6 cell, squared, in (1/256 cell)^2. An advance of
  // 43/256 cell on one axis already exceeds it, because 43^2 = 1849.
  localparam logic [11:0] ADVANCE_LIMIT = 12'd1820;
  localparam logic [23:0] NEAR_LIMIT    = 24'd42;

  logic [2:0]         offset_index;
  logic signed [13:0] offset;
  logic [12:0]        step_twice;
  logic [12:0]        step_three;

  // Only the bits above the floors are kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [23:0] offset_product_x;
  logic signed [23:0] offset_product_y;
  logic signed [20:0] lag_product_x;
  logic signed [20:0] lag_product_y;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [11:0] offset_term_x;
  logic signed [11:0] offset_term_y;
  logic signed [16:0] lag_term_x;
  logic signed [16:0] lag_term_y;
  logic [23:0]        product_pos_x;
  logic [23:0]        product_pos_y;
  logic               product_hit;
  logic [7:0]         product_stamp;

  logic               have_previous;
  logic [23:0]        previous_x;
  logic [23:0]        previous_y;
  logic [23:0]        advance_x;
  logic [23:0]        advance_y;
  logic               near_x;
  logic               near_y;
  logic               difference_valid;
  logic               difference_far;
  logic [5:0]         magnitude_x;
  logic [5:0]         magnitude_y;
  logic               square_valid;
  logic               far;
  logic [10:0]        square_x;
  logic [10:0]        square_y;

  // ==========================================================================
  // Radial offset, one of six per strip in turn
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_index <= 3'd0;
    end else if (advance) begin
      offset_index <= (offset_index == 3'd5) ? 3'd0 : offset_index + 3'd1;
    end
  end

  assign step_twice = {1'b0, pixel_step, 1'b0};
  assign step_three = step_twice + {2'd0, pixel_step};

  // Offset in 1/1024 cell
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= -14'sd1024;
    end else begin
      case (offset_index)
        3'd0:    offset <= -14'sd1024;
        3'd1:    offset <= 14'sd0;
        3'd2:    offset <= {3'd0, pixel_step};
        3'd3:    offset <= {1'b0, step_twice};
        3'd4:    offset <= {1'b0, step_three};
        default: offset <= {1'b0, step_three} + 14'sd1024;
      endcase
    end
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  // The CORDIC gives abs(e) <= 1024 and abs(step) <= 2047, so abs(u e) stays
  // below 2^23 and abs(D step) below 2^20. Each product is floored before it
  // is added, so only its bits above the shift are registered.
  assign offset_product_x = offset * $signed(candidate_unit_x);
  assign offset_product_y = offset * $signed(candidate_unit_y);
  assign lag_product_x    = $signed(drain_lag) * $signed(candidate_step_y);
  assign lag_product_y    = $signed(drain_lag) * $signed(candidate_step_x);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_term_x <= 12'sd0;
      offset_term_y <= 12'sd0;
      lag_term_x    <= 17'sd0;
      lag_term_y    <= 17'sd0;
      product_pos_x <= 24'd0;
      product_pos_y <= 24'd0;
      product_hit   <= 1'b0;
      product_stamp <= 8'd0;
    end else begin
      offset_term_x <= offset_product_x[23:12];
      offset_term_y <= offset_product_y[23:12];
      lag_term_x    <= lag_product_x[20:4];
      lag_term_y    <= lag_product_y[20:4];
      product_pos_x <= candidate_pos_x;
      product_pos_y <= candidate_pos_y;
      product_hit   <= candidate_hit;
      product_stamp <= candidate_stamp;
    end
  end

  // ==========================================================================
  // Drain point, q = p + u e - D (-dy, dx)
  // ==========================================================================

  // Formed in the cycle of the strip decision and loaded with the strip
  assign drain_x     = product_pos_x + 24'(offset_term_x) + 24'(lag_term_x);
  assign drain_y     = product_pos_y + 24'(offset_term_y) - 24'(lag_term_y);
  assign drain_hit   = product_hit;
  assign drain_stamp = product_stamp;

  // ==========================================================================
  // Overspeed, advance between successive strips
  // ==========================================================================

  // An axis within 42/256 cell keeps its magnitude for the square, and any
  // larger advance is over the limit by itself.
  assign advance_x   = strip_pos_x - previous_x;
  assign advance_y   = strip_pos_y - previous_y;
  assign near_x      = (advance_x <= NEAR_LIMIT) || (advance_x >= -NEAR_LIMIT);
  assign near_y      = (advance_y <= NEAR_LIMIT) || (advance_y >= -NEAR_LIMIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_previous    <= 1'b0;
      previous_x       <= 24'd0;
      previous_y       <= 24'd0;
      difference_valid <= 1'b0;
      difference_far   <= 1'b0;
      magnitude_x      <= 6'd0;
      magnitude_y      <= 6'd0;
    end else begin
      // A broadcast strip was accepted with enable 1, and have_previous falls
      // only after a cycle with enable 0, so a strip accepted just before
      // the input closes is still checked
      difference_valid <= strip_sent && have_previous;
      if (!enable) begin
        have_previous <= 1'b0;
      end else if (strip_sent) begin
        have_previous <= 1'b1;
      end
      if (strip_sent) begin
        previous_x     <= strip_pos_x;
        previous_y     <= strip_pos_y;
        difference_far <= !near_x || !near_y;
        magnitude_x    <= advance_x[23] ? 6'(-advance_x[5:0]) : advance_x[5:0];
        magnitude_y    <= advance_y[23] ? 6'(-advance_y[5:0]) : advance_y[5:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      far          <= 1'b0;
      square_x     <= 11'd0;
      square_y     <= 11'd0;
    end else begin
      square_valid <= difference_valid;
      far          <= difference_far;
      square_x     <= {5'd0, magnitude_x} * {5'd0, magnitude_x};
      square_y     <= {5'd0, magnitude_y} * {5'd0, magnitude_y};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overspeed_event <= 1'b0;
    end else begin
      overspeed_event <= square_valid && (far || ({1'b0, square_x} + {1'b0, square_y} > ADVANCE_LIMIT));
    end
  end

endmodule
