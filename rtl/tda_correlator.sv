// ============================================================================
// tda_correlator.sv
// Row of MAC columns over the lag matrix
// ============================================================================

module tda_correlator #(
  parameter int MAC_COLUMNS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic         clear,
  input  logic [255:0] old_matrix,
  input  logic [255:0] new_matrix,
  output logic         ready,

  // Lag index i (lag i-8) at bits 32i+31:32i
  output logic [511:0] lag_sums,
  output logic [511:0] lag_energies
);

  // Column c owns lags c, c+MAC_COLUMNS, ... and takes two steps for each
  localparam int LAG_SLOTS = (16 + MAC_COLUMNS - 1) / MAC_COLUMNS;
  localparam int STEPS     = 2 * LAG_SLOTS;

  // --------------------------------------------------------------------------
  // Step sequencer
  // --------------------------------------------------------------------------

  logic       running;
  logic [2:0] step;
  logic       last_step;

  assign last_step = step == 3'(STEPS - 1);
  assign ready     = ~running | last_step;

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
      step    <= last_step ? 3'd0 : step + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Columns
  // --------------------------------------------------------------------------

  for (genvar c = 0; c < MAC_COLUMNS; c++) begin : column
    localparam int COLUMN_LAGS = (16 - c + MAC_COLUMNS - 1) / MAC_COLUMNS;

    logic                      operand_valid;
    logic [7:0]                operand_old;
    logic [7:0]                operand_new;
    logic [7:0]                old_entries [8];
    logic [7:0]                new_entries [8];
    logic [7:0]                entry_valid;
    logic [COLUMN_LAGS*32-1:0] sums;
    logic [COLUMN_LAGS*32-1:0] energies;

    // Step k takes entry (lag c + (k/2)*MAC_COLUMNS, column k%2)
    for (genvar k = 0; k < 8; k++) begin : entry
      if (k < 2 * COLUMN_LAGS) begin : used
        assign old_entries[k] = old_matrix[16*(c+(k/2)*MAC_COLUMNS) + 8*(k%2) +: 8];
        assign new_entries[k] = new_matrix[16*(c+(k/2)*MAC_COLUMNS) + 8*(k%2) +: 8];
        assign entry_valid[k] = 1'b1;
      end else begin : idle
        assign old_entries[k] = '0;
        assign new_entries[k] = '0;
        assign entry_valid[k] = 1'b0;
      end
    end

    assign operand_valid = running & entry_valid[step];
    assign operand_old   = old_entries[step];
    assign operand_new   = new_entries[step];

    tda_mac_column #(
      .LAGS (COLUMN_LAGS)
    ) u_column (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .operand_valid (operand_valid),
      .operand_slot  (step[2:1]),
      .operand_old   (operand_old),
      .operand_new   (operand_new),
      .clear         (clear),
      .sums          (sums),
      .energies      (energies)
    );

    for (genvar s = 0; s < COLUMN_LAGS; s++) begin : lag
      assign lag_sums[32*(c+s*MAC_COLUMNS) +: 32]     = sums[32*s +: 32];
      assign lag_energies[32*(c+s*MAC_COLUMNS) +: 32] = energies[32*s +: 32];
    end
  end

endmodule
