// ============================================================================
// tda_correlator.sv
// Row of MAC columns over the lag matrix
// ============================================================================

module tda_correlator #(
  parameter int MAC_COLUMNS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic         clear,

  // Entry of lag index i (lag i-8) at bits 9i+8:9i
  input  logic [143:0] entries,
  input  logic [7:0]   new_sample,

  // Sum of lag index read_lag, one cycle after the index
  input  logic         read_enable,
  input  logic [3:0]   read_lag,
  output logic [34:0]  read_sum
);

  // Column c owns lags c, c+MAC_COLUMNS, ... and takes one step for each
  localparam int STEPS = (16 + MAC_COLUMNS - 1) / MAC_COLUMNS;

  // --------------------------------------------------------------------------
  // Step sequencer
  // --------------------------------------------------------------------------

  logic       running;
  logic [1:0] step;
  logic       last_step;

  assign last_step = step == 2'(STEPS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step    <= '0;
    end else if (clear) begin
      running <= 1'b0;
      step    <= '0;
    end else if (start) begin
      running <= 1'b1;
      step    <= '0;
    end else if (running) begin
      running <= ~last_step;
      step    <= last_step ? 2'd0 : step + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Columns
  // --------------------------------------------------------------------------

  logic [1:0]  read_slot;
  logic [34:0] column_sums [MAC_COLUMNS];

  assign read_slot = 2'(read_lag / 4'(MAC_COLUMNS));

  for (genvar c = 0; c < MAC_COLUMNS; c++) begin : column
    localparam int COLUMN_LAGS = (16 - c + MAC_COLUMNS - 1) / MAC_COLUMNS;

    logic       operand_valid;
    logic [8:0] column_entries [4];
    logic [3:0] entry_valid;

    // Step k takes the entry of lag c + k*MAC_COLUMNS
    for (genvar k = 0; k < 4; k++) begin : entry
      if (k < COLUMN_LAGS) begin : used
        assign column_entries[k] = entries[9*(c+k*MAC_COLUMNS) +: 9];
        assign entry_valid[k]    = 1'b1;
      end else begin : idle
        assign column_entries[k] = '0;
        assign entry_valid[k]    = 1'b0;
      end
    end

    assign operand_valid = running & entry_valid[step];

    tda_mac_column #(
      .LAGS (COLUMN_LAGS)
    ) u_column (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .operand_valid (operand_valid),
      .operand_slot  (step),
      .operand_entry (column_entries[step]),
      .operand_new   (new_sample),
      .clear         (clear),
      .read_enable   (read_enable),
      .read_slot     (read_slot),
      .selected_sum  (column_sums[c])
    );
  end

  always_comb begin
    read_sum = '0;
    for (int c = 0; c < MAC_COLUMNS; c++) begin
      if (read_lag % 4'(MAC_COLUMNS) == 4'(c)) begin
        read_sum = column_sums[c];
      end
    end
  end

endmodule
