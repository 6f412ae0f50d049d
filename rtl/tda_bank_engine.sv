// ============================================================================
// tda_bank_engine.sv
// Bank read-modify-write engine with forwarding
// ============================================================================

module tda_bank_engine
  import tda_pkg::*;
#(
  parameter int SHARE_BITS = 7
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Pixel update
  input  logic                      update_valid,
  input  logic                      update_tag,
  input  logic [BANK_ADDR_BITS-1:0] update_address,
  input  logic [PIXEL_BITS-1:0]     update_pixel,
  input  logic [SHARE_BITS-1:0]     update_weight,

  // Clear, with emit for drain and flush, without for the zero sweep
  input  logic                      clear_valid,
  input  logic [BANK_ADDR_BITS-1:0] clear_address,
  input  logic                      clear_emit,

  // Strip abort
  input  logic                      cancel,
  input  logic                      cancel_tag,

  output logic                      emit_valid,
  output logic [CELL_DATA_BITS-1:0] emit_data,
  output logic                      saturate_event
);

  localparam int PRODUCT_BITS   = PIXEL_BITS + SHARE_BITS;
  localparam int INCREMENT_BITS = PRODUCT_BITS - 4;

  // ==========================================================================
  // Read issue
  // ==========================================================================

  logic                      read_enable;
  logic [BANK_ADDR_BITS-1:0] read_address;
  logic [CELL_DATA_BITS-1:0] read_data;

  assign read_enable  = update_valid | (clear_valid & clear_emit);
  assign read_address = update_valid ? update_address : clear_address;

  // Read stage, the product starts here
  logic                      read_update;
  logic                      read_clear;
  logic                      read_emit;
  logic                      read_tag;
  logic [BANK_ADDR_BITS-1:0] read_stage_address;
  logic [PIXEL_BITS-1:0]     read_pixel;
  logic [SHARE_BITS-1:0]     read_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_update        <= 1'b0;
      read_clear         <= 1'b0;
      read_emit          <= 1'b0;
      read_tag           <= 1'b0;
      read_stage_address <= '0;
      read_pixel         <= '0;
      read_weight        <= '0;
    end else begin
      read_update        <= update_valid & ~(cancel & (update_tag == cancel_tag));
      read_clear         <= clear_valid & ~update_valid;
      read_emit          <= clear_valid & clear_emit & ~update_valid;
      read_tag           <= update_tag;
      read_stage_address <= read_address;
      read_pixel         <= update_pixel;
      read_weight        <= update_weight;
    end
  end

  // ==========================================================================
  // Read data and product
  // ==========================================================================

  logic                      add_update;
  logic                      add_clear;
  logic                      add_emit;
  logic                      add_tag;
  logic [BANK_ADDR_BITS-1:0] add_address;
  logic [SHARE_BITS-1:0]     add_weight;
  logic [INCREMENT_BITS-1:0] add_increment;
  logic [CELL_DATA_BITS-1:0] read_data_reg;
  logic                      hit_newest;
  logic                      hit_older;
  logic [PRODUCT_BITS-1:0]   product;

  logic                      write_enable;
  logic [CELL_DATA_BITS-1:0] write_data;
  logic                      forward_newest_valid;
  logic [BANK_ADDR_BITS-1:0] forward_newest_address;
  logic [CELL_DATA_BITS-1:0] forward_newest_data;
  logic [CELL_DATA_BITS-1:0] forward_older_data;

  assign product = PRODUCT_BITS'(read_pixel) * PRODUCT_BITS'(read_weight);

  // The read just issued misses the write of this edge and of the next one, so both addresses are
  // compared here and the older write needs only its data kept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_update    <= 1'b0;
      add_clear     <= 1'b0;
      add_emit      <= 1'b0;
      add_tag       <= 1'b0;
      add_address   <= '0;
      add_weight    <= '0;
      add_increment <= '0;
      read_data_reg <= '0;
      hit_newest    <= 1'b0;
      hit_older     <= 1'b0;
    end else begin
      add_update    <= read_update & ~(cancel & (read_tag == cancel_tag));
      add_clear     <= read_clear;
      add_emit      <= read_emit;
      add_tag       <= read_tag;
      add_address   <= read_stage_address;
      add_weight    <= read_weight;
      add_increment <= INCREMENT_BITS'(product >> 4);
      read_data_reg <= read_data;
      hit_newest    <= write_enable & (add_address == read_stage_address);
      hit_older     <= forward_newest_valid & (forward_newest_address == read_stage_address);
    end
  end

  // ==========================================================================
  // Forward, add and write
  // ==========================================================================

  // Newest pending write first, then the older one, then the array
  logic [CELL_DATA_BITS-1:0] current;
  logic [INTENSITY_BITS:0]   intensity_sum;
  logic [WEIGHT_BITS:0]      weight_sum;
  logic                      overflow;
  logic                      add_cancelled;

  always_comb begin
    if (hit_newest) begin
      current = forward_newest_data;
    end else if (hit_older) begin
      current = forward_older_data;
    end else begin
      current = read_data_reg;
    end
  end

  assign intensity_sum = {1'b0, current[CELL_DATA_BITS-1:WEIGHT_BITS]} + (INTENSITY_BITS+1)'(add_increment);
  assign weight_sum    = {1'b0, current[WEIGHT_BITS-1:0]} + (WEIGHT_BITS+1)'(add_weight);
  assign overflow      = intensity_sum[INTENSITY_BITS] | weight_sum[WEIGHT_BITS];

  // Both fields saturate together, a saturating update writes the cell back unchanged
  always_comb begin
    if (!add_update) begin
      write_data = '0;
    end else if (overflow) begin
      write_data = current;
    end else begin
      write_data = {intensity_sum[INTENSITY_BITS-1:0], weight_sum[WEIGHT_BITS-1:0]};
    end
  end

  // An abort still cancels the update in this stage, whose write is not yet made
  assign add_cancelled = cancel & (add_tag == cancel_tag);
  assign write_enable  = (add_update & ~add_cancelled) | add_clear;

  tda_sram_bank u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (read_enable),
    .read_addr  (read_address),
    .read_data  (read_data),
    .write_en   (write_enable),
    .write_addr (add_address),
    .write_data (write_data)
  );

  // ==========================================================================
  // Forward registers and results
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_newest_valid   <= 1'b0;
      forward_newest_address <= '0;
      forward_newest_data    <= '0;
      forward_older_data     <= '0;
      emit_valid             <= 1'b0;
      emit_data              <= '0;
      saturate_event         <= 1'b0;
    end else begin
      forward_newest_valid   <= write_enable;
      forward_newest_address <= add_address;
      forward_newest_data    <= write_data;
      forward_older_data     <= forward_newest_data;
      emit_valid             <= add_emit & (current != '0);
      emit_data              <= current;
      saturate_event         <= add_update & ~add_cancelled & overflow;
    end
  end

endmodule
