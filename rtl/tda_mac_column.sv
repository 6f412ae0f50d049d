// ============================================================================
// tda_mac_column.sv
// Signed 8-bit MAC column with lag accumulators
// ============================================================================

module tda_mac_column #(
  parameter int LAGS = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               operand_valid,
  input  logic [1:0]         operand_slot,
  input  logic [7:0]         operand_old,
  input  logic [7:0]         operand_new,
  input  logic               clear,

  output logic [LAGS*32-1:0] sums,
  output logic [LAGS*32-1:0] energies
);

  // --------------------------------------------------------------------------
  // Operand register
  // --------------------------------------------------------------------------

  logic              stage_valid;
  logic [1:0]        stage_slot;
  logic signed [7:0] stage_old;
  logic signed [7:0] stage_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_slot  <= '0;
      stage_old   <= '0;
      stage_new   <= '0;
    end else begin
      stage_valid <= operand_valid & ~clear;
      stage_slot  <= operand_slot;
      stage_old   <= operand_old;
      stage_new   <= operand_new;
    end
  end

  // --------------------------------------------------------------------------
  // Product register
  // --------------------------------------------------------------------------

  logic               product_valid;
  logic [1:0]         product_slot;
  logic signed [15:0] product;
  logic        [14:0] square;
  logic signed [15:0] square_full;

  // The square is formed like the product, as a signed multiplication of the
  // operand by itself. At most (-128)^2 = 2^14, so 15 bits hold it.
  assign square_full = stage_old * stage_old;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_slot  <= '0;
      product       <= '0;
      square        <= '0;
    end else begin
      product_valid <= stage_valid & ~clear;
      product_slot  <= stage_slot;
      product       <= stage_new * stage_old;
      square        <= square_full[14:0];
    end
  end

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------

  // A clear only marks the lags empty and drops the products in flight. The
  // first product after it replaces the old sum instead of adding to it, which
  // saves a clear gate on every bit.
  logic [LAGS-1:0] filled;
  logic [LAGS-1:0] filled_next;
  logic [LAGS-1:0] product_select;
  logic [31:0]     selected_sum;
  logic [31:0]     selected_energy;
  logic [31:0]     next_sum;
  logic [31:0]     next_energy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
    end else begin
      filled <= filled_next;
    end
  end

  // The lag that a product adds to is known a cycle ahead, so its one-hot
  // select is registered beside the product, from the slot and the filled
  // flags that the product cycle will see. This keeps the slot decode out of
  // the accumulator's cycle.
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_select <= '0;
    end else begin
      for (int s = 0; s < LAGS; s++) begin
        product_select[s] <= (stage_slot == 2'(s)) & filled_next[s];
      end
    end
  end

  always_comb begin
    selected_sum    = '0;
    selected_energy = '0;
    for (int s = 0; s < LAGS; s++) begin
      if (product_select[s]) begin
        selected_sum    = sums[32*s +: 32];
        selected_energy = energies[32*s +: 32];
      end
    end
  end

  assign next_sum    = selected_sum + 32'(product);
  assign next_energy = selected_energy + {17'd0, square};

  // Each lag's pair of accumulators is clocked only when it adds. The gate stays
  // open during reset, so that a reset without a falling edge in simulation
  // still clears the accumulators.
  for (genvar s = 0; s < LAGS; s++) begin : lag
    logic        lag_clk;
    logic [31:0] sum;
    logic [31:0] energy;

    tda_clock_gate u_gate (
      .clk       (clk),
      .enable    ((product_valid & (product_slot == 2'(s))) | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (lag_clk)
    );

    always_ff @(posedge lag_clk or negedge rst_n) begin
      if (!rst_n) begin
        sum    <= '0;
        energy <= '0;
      end else begin
        sum    <= next_sum;
        energy <= next_energy;
      end
    end

    assign sums[32*s +: 32]     = sum;
    assign energies[32*s +: 32] = energy;
  end

endmodule
