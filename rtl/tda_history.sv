// ============================================================================
// tda_history.sv
// Previous-turn strip history in two single-port SRAMs
// ============================================================================

module tda_history (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,

  // Strip in
  input  logic        strip_valid,
  input  logic [31:0] strip_samples,
  input  logic [10:0] strip_bin,
  input  logic [10:0] strip_offset,
  input  logic        strip_correlate,

  // Strip out, with samples 1 to 3 held for its bin and the angle offset
  // over the bin's first strip, modulo 2^11
  output logic        hist_valid,
  output logic        hist_correlate,
  output logic [7:0]  hist_new,
  output logic [23:0] hist_old,
  output logic [10:0] hist_advance
);

  // --------------------------------------------------------------------------
  // Lookup stage
  // --------------------------------------------------------------------------

  logic        lookup_valid;
  logic        lookup_correlate;
  logic [10:0] lookup_bin;
  logic [10:0] lookup_offset;
  logic [31:0] lookup_samples;
  logic        lookup_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid     <= 1'b0;
      lookup_correlate <= 1'b0;
    end else begin
      lookup_valid     <= strip_valid;
      lookup_correlate <= strip_valid & strip_correlate & ~restart;
    end
  end

  // Every clock gate of the history stays open during reset, so that a reset
  // already low at power-up, which has no falling edge in simulation, still
  // reaches the gated flops
  tda_clock_gate u_lookup_gate (
    .clk       (clk),
    .enable    (strip_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (lookup_clk)
  );

  always_ff @(posedge lookup_clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_bin     <= '0;
      lookup_offset  <= '0;
      lookup_samples <= '0;
    end else begin
      lookup_bin     <= strip_bin;
      lookup_offset  <= strip_offset;
      lookup_samples <= strip_samples;
    end
  end

  // Bin change
  logic [10:0] last_bin;
  logic        last_bin_valid;
  logic        new_bin;

  assign new_bin = lookup_valid & (~last_bin_valid | (lookup_bin != last_bin));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_bin       <= '0;
      last_bin_valid <= 1'b0;
    end else if (restart) begin
      last_bin_valid <= 1'b0;
    end else if (lookup_valid) begin
      last_bin       <= lookup_bin;
      last_bin_valid <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Update stage
  // --------------------------------------------------------------------------

  logic        update_valid;
  logic        update_correlate;
  logic        update_new_bin;
  logic [10:0] update_bin;
  logic [10:0] update_offset;
  logic [31:0] update_samples;
  logic        update_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid     <= 1'b0;
      update_correlate <= 1'b0;
      update_new_bin   <= 1'b0;
    end else begin
      update_valid     <= lookup_valid;
      update_correlate <= lookup_correlate & ~restart;
      update_new_bin   <= new_bin;
    end
  end

  tda_clock_gate u_update_gate (
    .clk       (clk),
    .enable    (lookup_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_bin     <= '0;
      update_offset  <= '0;
      update_samples <= '0;
    end else begin
      update_bin     <= lookup_bin;
      update_offset  <= lookup_offset;
      update_samples <= lookup_samples;
    end
  end

  // --------------------------------------------------------------------------
  // SRAMs
  // --------------------------------------------------------------------------

  // The bin's word is read in the lookup stage and the strip is written into
  // the bin's half in the update stage, once per bin
  logic [63:0] write_mask;
  logic [63:0] write_data;
  logic [63:0] read_data [2];
  logic [47:0] read_hold [2];

  assign write_mask = update_bin[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  assign write_data = {update_samples, update_samples};

  for (genvar s = 0; s < 2; s++) begin : memory
    logic       read_access;
    logic       write_access;
    logic [8:0]  addr;
    logic        hold_clk;
    logic [47:0] hold;

    assign read_access  = new_bin & (lookup_bin[10] == 1'(s));
    assign write_access = update_valid & update_new_bin & (update_bin[10] == 1'(s));
    assign addr         = write_access ? update_bin[9:1] : lookup_bin[9:1];

    tda_sram_hist u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .access_en  (read_access | write_access),
      .write_en   (write_access),
      .addr       (addr),
      .write_data (write_data),
      .write_mask (write_mask),
      .read_data  (read_data[s])
    );

    // Read data register beside the pins, loaded in the cycle after the read.
    // Sample 0 of each half is never correlated and is left out.
    tda_clock_gate u_hold_gate (
      .clk       (clk),
      .enable    (write_access | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk or negedge rst_n) begin
      if (!rst_n) begin
        hold <= '0;
      end else begin
        hold <= {read_data[s][63:40], read_data[s][31:8]};
      end
    end

    assign read_hold[s] = hold;
  end

  // --------------------------------------------------------------------------
  // Output stage
  // --------------------------------------------------------------------------

  // The strip that reads the word also holds its angle offset
  logic        hold_memory;
  logic        hold_half;
  logic [10:0] first_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_memory  <= 1'b0;
      hold_half    <= 1'b0;
      first_offset <= '0;
    end else if (update_valid & update_new_bin) begin
      hold_memory  <= update_bin[10];
      hold_half    <= update_bin[0];
      first_offset <= update_offset;
    end
  end

  logic output_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_valid     <= 1'b0;
      hist_correlate <= 1'b0;
    end else begin
      hist_valid     <= update_valid;
      hist_correlate <= update_correlate & ~restart;
    end
  end

  tda_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (update_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_new     <= '0;
      hist_advance <= '0;
    end else begin
      hist_new     <= update_samples[7:0];
      hist_advance <= update_new_bin ? 11'd0 : update_offset - first_offset;
    end
  end

  logic [47:0] hold_word;

  assign hold_word = hold_memory ? read_hold[1] : read_hold[0];
  assign hist_old  = hold_half ? hold_word[47:24] : hold_word[23:0];

endmodule
