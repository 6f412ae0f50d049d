// ============================================================================
// tda_copy_cdc.sv
// Toggle-handshake copy of a held word between clocks
// ============================================================================

module tda_copy_cdc #(
  parameter int               WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  // Source clock
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             source_start,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_free,

  // Destination clock
  input  logic             dest_clk,
  input  logic             dest_rst_n,
  output logic [WIDTH-1:0] dest_data,
  output logic             dest_update
);

  logic             request;
  logic             request_seen;
  logic [WIDTH-1:0] held_data;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic             load;
  logic             source_resetting;
  logic             source_resetting_seen;
  logic             source_running_seen;

  logic             staged;
  logic             staged_level;
  logic [1:0]       confirm_count;
  logic [WIDTH-1:0] staged_data;
  logic             capture;
  logic             commit;

  // ==========================================================================
  // Source side
  // ==========================================================================

  assign source_free = (request == acknowledge_seen);
  assign load        = source_start && source_free;

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      request   <= 1'b0;
      held_data <= RESET_VALUE;
    end else if (load) begin
      request   <= !request;
      held_data <= source_data;
    end
  end

  // Set by the source reset, so that the other side can drop a word staged
  // while the reset clears the held word. It is set rather than cleared by
  // the reset, so that synthesis cannot merge it with a ready flag of the
  // same domain, and the crossing keeps its own source.
  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      source_resetting <= 1'b1;
    end else begin
      source_resetting <= 1'b0;
    end
  end

  tda_sync u_acknowledge_sync (
    .clk      (source_clk),
    .rst_n    (source_rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  // ==========================================================================
  // Destination side
  // ==========================================================================

  tda_sync u_request_sync (
    .clk      (dest_clk),
    .rst_n    (dest_rst_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  tda_sync u_resetting_sync (
    .clk      (dest_clk),
    .rst_n    (dest_rst_n),
    .async_in (source_resetting),
    .sync_out (source_resetting_seen)
  );

  assign source_running_seen = ~source_resetting_seen;

  // A source reset clears the held word without the handshake, and the
  // request can already stand at its reset level. A word is therefore
  // committed only after the request level and the source's running flag
  // have held for three more edges, long enough for a change before the
  // capture to show at the synchronizer outputs. While the source is seen in
  // reset, no word is staged and the acknowledge returns to its reset level.
  assign capture = source_running_seen && (request_seen != acknowledge) && !staged;
  assign commit  = source_running_seen && staged && (request_seen == staged_level) && (confirm_count == 2'd2);

  always_ff @(posedge dest_clk or negedge dest_rst_n) begin
    if (!dest_rst_n) begin
      staged        <= 1'b0;
      staged_level  <= 1'b0;
      confirm_count <= 2'd0;
    end else if (!source_running_seen) begin
      staged        <= 1'b0;
    end else if (capture) begin
      staged        <= 1'b1;
      staged_level  <= request_seen;
      confirm_count <= 2'd0;
    end else if (staged) begin
      if ((request_seen != staged_level) || commit) begin
        staged <= 1'b0;
      end
      confirm_count <= confirm_count + 2'd1;
    end
  end

  always_ff @(posedge dest_clk or negedge dest_rst_n) begin
    if (!dest_rst_n) begin
      staged_data <= RESET_VALUE;
    end else if (capture) begin
      staged_data <= held_data;
    end
  end

  always_ff @(posedge dest_clk or negedge dest_rst_n) begin
    if (!dest_rst_n) begin
      acknowledge <= 1'b0;
      dest_data   <= RESET_VALUE;
      dest_update <= 1'b0;
    end else begin
      dest_update <= commit;
      if (!source_running_seen) begin
        acknowledge <= 1'b0;
      end else if (commit) begin
        acknowledge <= staged_level;
        dest_data   <= staged_data;
      end
    end
  end

endmodule
