// ============================================================================
// tda_mac_column.sv
// MAC column with 35-bit lag accumulators
// ============================================================================

module tda_mac_column #(
  parameter int LAGS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        operand_valid,
  input  logic [1:0]  operand_slot,
  input  logic [8:0]  operand_entry,
  input  logic [7:0]  operand_new,
  input  logic        clear,

  // Sum of the lag that the registered select names
  input  logic        read_enable,
  input  logic [1:0]  read_slot,
  output logic [34:0] selected_sum
);

  // --------------------------------------------------------------------------
  // Operand register
  // --------------------------------------------------------------------------

  // The term 4n - w lies within -766 to +764
  logic               stage_valid;
  logic [1:0]         stage_slot;
  logic signed [8:0]  stage_entry;
  logic signed [10:0] stage_term;
  logic signed [10:0] term;

  assign term = 11'(signed'({operand_new, 2'b00})) - 11'(signed'(operand_entry));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_slot  <= '0;
      stage_entry <= '0;
      stage_term  <= '0;
    end else begin
      stage_valid <= operand_valid & ~clear;
      stage_slot  <= operand_slot;
      stage_entry <= operand_entry;
      stage_term  <= term;
    end
  end

  // --------------------------------------------------------------------------
  // Product register
  // --------------------------------------------------------------------------

  // w (4n - w) lies within -195,584 to +65,536, so 19 bits hold it
  logic               product_valid;
  logic [1:0]         product_slot;
  logic signed [18:0] product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_slot  <= '0;
      product       <= '0;
    end else begin
      product_valid <= stage_valid & ~clear;
      product_slot  <= stage_slot;
      product       <= stage_entry * stage_term;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------

  // A clear only marks the lags empty and drops the products in flight. The
  // first product after it replaces the old sum instead of adding to it, which
  // saves a clear gate on every bit. An empty lag also reads as 0.
  logic [LAGS-1:0] filled;
  logic [LAGS-1:0] filled_next;
  logic [LAGS-1:0] product_select;
  logic [34:0]     next_sum;
  logic [34:0]     sums [LAGS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
    end else begin
      filled <= filled_next;
    end
  end

  always_comb begin
    filled_next = filled;
    if (clear) begin
      filled_next = '0;
    end else if (product_valid) begin
      for (int s = 0; s < LAGS; s++) begin
        if (product_slot == 2'(s)) begin
          filled_next[s] = 1'b1;
        end
      end
    end
  end

  // The lag that a product adds to is known a cycle ahead, so its one-hot
  // select is registered beside the product. This keeps the slot decode out
  // of the accumulator's cycle. Outside a strip the select follows the read
  // slot instead, one cycle late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_select <= '0;
    end else begin
      for (int s = 0; s < LAGS; s++) begin
        product_select[s] <= ((read_enable ? read_slot : stage_slot) == 2'(s)) & filled_next[s];
      end
    end
  end

  always_comb begin
    selected_sum = '0;
    for (int s = 0; s < LAGS; s++) begin
      if (product_select[s]) begin
        selected_sum = sums[s];
      end
    end
  end

  assign next_sum = selected_sum + 35'(product);

  // Each lag's accumulator is clocked only when it adds. The gate stays open
  // during reset, so that a reset without a falling edge in simulation still
  // clears the accumulators.
  for (genvar s = 0; s < LAGS; s++) begin : lag
    logic        lag_clk;
    logic [34:0] sum;

    tda_clock_gate u_gate (
      .clk       (clk),
      .enable    ((product_valid & (product_slot == 2'(s))) | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (lag_clk)
    );

    always_ff @(posedge lag_clk or negedge rst_n) begin
      if (!rst_n) begin
        sum <= '0;
      end else begin
        sum <= next_sum;
      end
    end

    assign sums[s] = sum;
  end

endmodule
