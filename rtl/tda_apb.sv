// ============================================================================
// tda_apb.sv
// APB slave and register file
// ============================================================================

module tda_apb (
  input  logic        pclk,
  input  logic        prst_n,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Configuration
  output logic        config_write,
  output logic        clear_overspeed_request,
  output logic        clear_strip_error_request,
  output logic        clear_saturated_request,
  output logic        enable,
  output logic        track_enable,
  output logic [23:0] r0,
  output logic [23:0] pitch,
  output logic [23:0] center_x,
  output logic [23:0] center_y,
  output logic [10:0] pixel_step,
  output logic [9:0]  drain_lag,
  output logic [5:0]  readout_delay,
  output logic [15:0] alpha,
  output logic [15:0] beta,
  output logic [15:0] track_radius,

  // Status copy
  input  logic        status_ready,
  input  logic        status_flush_busy,
  input  logic        status_overspeed,
  input  logic        status_strip_error,
  input  logic [3:0]  status_saturated,
  input  logic        status_tracking,
  input  logic [15:0] status_strips,
  input  logic [15:0] status_dropped,
  input  logic [15:0] status_no_position,
  input  logic [15:0] status_stale,
  input  logic [15:0] status_overflow,
  input  logic [23:0] status_correction,
  input  logic [23:0] status_rate,
  input  logic [10:0] status_peak,
  input  logic [15:0] status_turns
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_CTRL          = 12'h000;
  localparam logic [11:0] ADDR_STATUS        = 12'h004;
  localparam logic [11:0] ADDR_R0            = 12'h008;
  localparam logic [11:0] ADDR_PITCH         = 12'h00C;
  localparam logic [11:0] ADDR_CENTER_X      = 12'h010;
  localparam logic [11:0] ADDR_CENTER_Y      = 12'h014;
  localparam logic [11:0] ADDR_PIXEL_STEP    = 12'h018;
  localparam logic [11:0] ADDR_DRAIN_LAG     = 12'h01C;
  localparam logic [11:0] ADDR_READOUT_DELAY = 12'h020;
  localparam logic [11:0] ADDR_ALPHA         = 12'h024;
  localparam logic [11:0] ADDR_BETA          = 12'h028;
  localparam logic [11:0] ADDR_TRACK_RADIUS  = 12'h02C;
  localparam logic [11:0] ADDR_STRIPS        = 12'h040;
  localparam logic [11:0] ADDR_DROPPED       = 12'h044;
  localparam logic [11:0] ADDR_NO_POSITION   = 12'h048;
  localparam logic [11:0] ADDR_STALE         = 12'h04C;
  localparam logic [11:0] ADDR_OVERFLOW      = 12'h050;
  localparam logic [11:0] ADDR_CORRECTION    = 12'h054;
  localparam logic [11:0] ADDR_RATE          = 12'h058;
  localparam logic [11:0] ADDR_PEAK          = 12'h05C;
  localparam logic [11:0] ADDR_ID            = 12'h0FC;

  localparam logic [31:0] ID_VALUE = 32'h7DA0_0001;

  logic [11:0] word_addr;
  logic        ready;
  logic        transfer_done;
  logic        write_done;
  logic        hold_response;
  logic [31:0] read_value;
  logic        mapped;
  logic        writable;
  logic        access_error;
  logic        write_ok;

  // ==========================================================================
  // Transfer control
  // ==========================================================================

  // Low from reset until the first edge after it ends
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  assign apb_pready = ready;

  assign transfer_done = apb_psel && apb_penable && ready;
  assign write_done    = transfer_done && apb_pwrite;

  // Response registered in the setup phase and held through the access phase
  assign hold_response = !apb_psel || transfer_done;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  // Byte offsets within a word are ignored
  assign word_addr = {apb_paddr[11:2], 2'b00};

  always_comb begin
    mapped   = 1'b0;
    writable = 1'b0;
    case (word_addr)
      ADDR_CTRL,
      ADDR_STATUS,
      ADDR_R0,
      ADDR_PITCH,
      ADDR_CENTER_X,
      ADDR_CENTER_Y,
      ADDR_PIXEL_STEP,
      ADDR_DRAIN_LAG,
      ADDR_READOUT_DELAY,
      ADDR_ALPHA,
      ADDR_BETA,
      ADDR_TRACK_RADIUS: begin
        mapped   = 1'b1;
        writable = 1'b1;
      end
      ADDR_STRIPS,
      ADDR_DROPPED,
      ADDR_NO_POSITION,
      ADDR_STALE,
      ADDR_OVERFLOW,
      ADDR_CORRECTION,
      ADDR_RATE,
      ADDR_PEAK,
      ADDR_ID: begin
        mapped = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign access_error = !mapped || (apb_pwrite && !writable);
  assign write_ok     = write_done && !access_error;

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    read_value = 32'd0;
    case (word_addr)
      ADDR_CTRL:          read_value = {30'd0, track_enable, enable};
      ADDR_STATUS:        read_value = {23'd0, status_tracking, status_saturated, status_strip_error,
                                        status_overspeed, status_flush_busy, status_ready};
      ADDR_R0:            read_value = {8'd0, r0};
      ADDR_PITCH:         read_value = {8'd0, pitch};
      ADDR_CENTER_X:      read_value = {8'd0, center_x};
      ADDR_CENTER_Y:      read_value = {8'd0, center_y};
      ADDR_PIXEL_STEP:    read_value = {21'd0, pixel_step};
      ADDR_DRAIN_LAG:     read_value = {22'd0, drain_lag};
      ADDR_READOUT_DELAY: read_value = {26'd0, readout_delay};
      ADDR_ALPHA:         read_value = {16'd0, alpha};
      ADDR_BETA:          read_value = {16'd0, beta};
      ADDR_TRACK_RADIUS:  read_value = {16'd0, track_radius};
      ADDR_STRIPS:        read_value = {16'd0, status_strips};
      ADDR_DROPPED:       read_value = {16'd0, status_dropped};
      ADDR_NO_POSITION:   read_value = {16'd0, status_no_position};
      ADDR_STALE:         read_value = {16'd0, status_stale};
      ADDR_OVERFLOW:      read_value = {16'd0, status_overflow};
      ADDR_CORRECTION:    read_value = {8'd0, status_correction};
      ADDR_RATE:          read_value = {8'd0, status_rate};
      ADDR_PEAK:          read_value = {status_turns, 5'd0, status_peak};
      ADDR_ID:            read_value = ID_VALUE;
      default:            read_value = 32'd0;
    endcase
  end

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      apb_prdata  <= 32'd0;
      apb_pslverr <= 1'b0;
    end else if (!hold_response) begin
      apb_prdata  <= read_value;
      apb_pslverr <= access_error;
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      enable        <= 1'b0;
      track_enable  <= 1'b0;
      r0            <= 24'd0;
      pitch         <= 24'd0;
      center_x      <= 24'd0;
      center_y      <= 24'd0;
      pixel_step    <= 11'd1024;
      drain_lag     <= 10'd16;
      readout_delay <= 6'd16;
      alpha         <= 16'd0;
      beta          <= 16'd0;
      track_radius  <= 16'd0;
    end else if (write_ok) begin
      case (word_addr)
        ADDR_CTRL: begin
          enable       <= apb_pwdata[0];
          track_enable <= apb_pwdata[1];
        end
        ADDR_R0:            r0            <= apb_pwdata[23:0];
        ADDR_PITCH:         pitch         <= apb_pwdata[23:0];
        ADDR_CENTER_X:      center_x      <= apb_pwdata[23:0];
        ADDR_CENTER_Y:      center_y      <= apb_pwdata[23:0];
        ADDR_PIXEL_STEP:    pixel_step    <= apb_pwdata[10:0];
        ADDR_DRAIN_LAG:     drain_lag     <= apb_pwdata[9:0];
        ADDR_READOUT_DELAY: readout_delay <= apb_pwdata[5:0];
        ADDR_ALPHA:         alpha         <= apb_pwdata[15:0];
        ADDR_BETA:          beta          <= apb_pwdata[15:0];
        ADDR_TRACK_RADIUS:  track_radius  <= apb_pwdata[15:0];
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Copy and clear requests
  // ==========================================================================

  assign config_write              = write_ok && (word_addr != ADDR_STATUS);
  assign clear_overspeed_request   = write_ok && (word_addr == ADDR_STATUS) && apb_pwdata[2];
  assign clear_strip_error_request = write_ok && (word_addr == ADDR_STATUS) && apb_pwdata[3];
  assign clear_saturated_request   = write_ok && (word_addr == ADDR_STATUS) && (|apb_pwdata[7:4]);

endmodule
