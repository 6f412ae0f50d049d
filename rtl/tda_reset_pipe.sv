// ============================================================================
// tda_reset_pipe.sv
// Equal-depth reset pipeline to the partitions
// ============================================================================

module tda_reset_pipe #(
  parameter int OUTPUTS = 4,
  parameter int STAGES  = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_port_n,
  input  logic               test_mode,
  output logic [OUTPUTS-1:0] rst_out_n
);

  logic [STAGES-1:0] stage [OUTPUTS];

  // One pipeline per partition, so that every partition leaves reset on the same edge
  for (genvar output_index = 0; output_index < OUTPUTS; output_index++) begin : g_pipe
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage[output_index] <= '0;
      end else begin
        stage[output_index] <= {stage[output_index][STAGES-2:0], 1'b1};
      end
    end

    // The port drives the partitions in test mode, so that shifting these stages cannot reset them
    assign rst_out_n[output_index] = test_mode ? rst_port_n : stage[output_index][STAGES-1];
  end

endmodule
