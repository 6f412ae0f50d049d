// ============================================================================
// mac_compare_tb.sv
// Restructured MAC column against the frozen one
// ============================================================================

module mac_compare_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        operand_valid;
  logic        clear;
  logic [1:0]  operand_slot;
  logic [7:0]  operand_old;
  logic [7:0]  operand_new;
  logic [63:0] frozen_sums;
  logic [63:0] frozen_energies;
  logic [63:0] changed_sums;
  logic [63:0] changed_energies;

  frozen_mac_column u_frozen (
    .clk, .rst_n, .scan_en, .operand_valid, .operand_slot, .operand_old, .operand_new, .clear,
    .sums (frozen_sums), .energies (frozen_energies)
  );

  tda_mac_column u_changed (
    .clk, .rst_n, .scan_en, .operand_valid, .operand_slot, .operand_old, .operand_new, .clear,
    .sums (changed_sums), .energies (changed_energies)
  );

  // Random operands, -128 in one of sixteen, clears and resets
  int mismatches = 0;
  int cycles = 3000000;

  initial begin
    for (int cycle = 0; cycle < cycles; cycle++) begin
      operand_valid = 1'($urandom);
      operand_slot  = 2'($urandom % 2);
      operand_old   = 8'($urandom);
      operand_new   = 8'($urandom);
      if (($urandom & 15) == 0) begin
        operand_old = 8'h80;
      end
      clear = (($urandom % 97) == 0);
      rst_n = !(cycle < 2 || ($urandom % 20011) == 0);
      #1 clk = 1'b1;
      #1 clk = 1'b0;
      if ({frozen_sums, frozen_energies} !== {changed_sums, changed_energies}) begin
        mismatches++;
        if (mismatches < 10) begin
          $display("MISMATCH cycle %0d frozen %h %h changed %h %h", cycle,
                   frozen_sums, frozen_energies, changed_sums, changed_energies);
        end
      end
    end
    $display("mac column: %0d cycles, %0d mismatches", cycles, mismatches);
    if (mismatches == 0) begin
      $display("COMPARE PASS");
    end else begin
      $display("COMPARE FAIL");
    end
    $finish;
  end

endmodule
