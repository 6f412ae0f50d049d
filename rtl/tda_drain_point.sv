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

  // Advance limit of 1/6 cell, squared, in (1/256 cell)^2
  localparam logic [16:0] ADVANCE_LIMIT = 17'd1820;

  logic [2:0]         offset_index;
  logic signed [13:0] offset;
  logic [12:0]        step_twice;
  logic [12:0]        step_three;

  logic signed [25:0] offset_product_x;
  logic signed [25:0] offset_product_y;
  logic signed [21:0] lag_product_x;
  logic signed [21:0] lag_product_y;
  logic [23:0]        product_pos_x;
  logic [23:0]        product_pos_y;
  logic               product_hit;
  logic [7:0]         product_stamp;

  logic               have_previous;
  logic [23:0]        previous_x;
  logic [23:0]        previous_y;
  logic               difference_valid;
  logic [23:0]        difference_x;
  logic [23:0]        difference_y;
  logic               small_x;
  logic               small_y;
  logic [7:0]         magnitude_x;
  logic [7:0]         magnitude_y;
  logic               square_valid;
  logic               far;
  logic [15:0]        square_x;
  logic [15:0]        square_y;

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_product_x <= 26'sd0;
      offset_product_y <= 26'sd0;
      lag_product_x    <= 22'sd0;
      lag_product_y    <= 22'sd0;
      product_pos_x    <= 24'd0;
      product_pos_y    <= 24'd0;
      product_hit      <= 1'b0;
      product_stamp    <= 8'd0;
    end else begin
      offset_product_x <= offset * $signed(candidate_unit_x);
      offset_product_y <= offset * $signed(candidate_unit_y);
      lag_product_x    <= $signed(drain_lag) * $signed(candidate_step_y);
      lag_product_y    <= $signed(drain_lag) * $signed(candidate_step_x);
      product_pos_x    <= candidate_pos_x;
      product_pos_y    <= candidate_pos_y;
      product_hit      <= candidate_hit;
      product_stamp    <= candidate_stamp;
    end
  end

  // ==========================================================================
  // Drain point, q = p + u e - D (-dy, dx)
  // ==========================================================================

  // Formed in the cycle of the strip decision and loaded with the strip
  assign drain_x     = product_pos_x + 24'(offset_product_x >>> 12) + 24'(lag_product_x >>> 4);
  assign drain_y     = product_pos_y + 24'(offset_product_y >>> 12) - 24'(lag_product_y >>> 4);
  assign drain_hit   = product_hit;
  assign drain_stamp = product_stamp;

  // ==========================================================================
  // Overspeed, advance between successive strips
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_previous    <= 1'b0;
      previous_x       <= 24'd0;
      previous_y       <= 24'd0;
      difference_valid <= 1'b0;
      difference_x     <= 24'd0;
      difference_y     <= 24'd0;
    end else begin
      difference_valid <= strip_sent && have_previous && enable;
      if (!enable) begin
        have_previous <= 1'b0;
      end else if (strip_sent) begin
        have_previous <= 1'b1;
      end
      if (strip_sent) begin
        previous_x   <= strip_pos_x;
        previous_y   <= strip_pos_y;
        difference_x <= strip_pos_x - previous_x;
        difference_y <= strip_pos_y - previous_y;
      end
    end
  end

  // Below 256 in magnitude, so the low byte of the magnitude is exact
  assign small_x = (difference_x[23:8] == 16'h0000)
                || ((difference_x[23:8] == 16'hFFFF) && (difference_x[7:0] != 8'd0));
  assign small_y = (difference_y[23:8] == 16'h0000)
                || ((difference_y[23:8] == 16'hFFFF) && (difference_y[7:0] != 8'd0));
  assign magnitude_x = difference_x[23] ? 8'(-difference_x[7:0]) : difference_x[7:0];
  assign magnitude_y = difference_y[23] ? 8'(-difference_y[7:0]) : difference_y[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      far          <= 1'b0;
      square_x     <= 16'd0;
      square_y     <= 16'd0;
    end else begin
      square_valid <= difference_valid;
      far          <= !small_x || !small_y;
      square_x     <= magnitude_x * magnitude_x;
      square_y     <= magnitude_y * magnitude_y;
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
