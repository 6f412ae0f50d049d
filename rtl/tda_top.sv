// ============================================================================
// tda_top.sv
// TDI aligner top level
// ============================================================================

module tda_top #(
  parameter int MAC_COLUMNS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Pixel streams, channel c in bits 12c+11 to 12c
  input  logic [3:0]   pix_valid,
  input  logic [3:0]   pix_first,
  input  logic [47:0]  pix_data,

  // Encoder
  input  logic         enc_valid,
  input  logic [21:0]  enc_angle,

  // Finished cells, channel c in its own slice of each bus
  output logic [3:0]   cell_valid,
  output logic [63:0]  cell_x,
  output logic [63:0]  cell_y,
  output logic [127:0] cell_data,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Scan
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [6:0]   scan_out
);

  import tda_pkg::*;

  // ==========================================================================
  // Signals
  // ==========================================================================

  // Resets
  logic                           core_rst_n;
  logic                           apb_rst_n;
  logic [3:0]                     partition_rst_n;

  // APB registers
  logic                           config_write;
  logic                           clear_overspeed_request;
  logic                           clear_strip_error_request;
  logic                           clear_saturated_request;
  logic                           apb_enable;
  logic                           apb_track_enable;
  logic [23:0]                    apb_r0;
  logic [23:0]                    apb_pitch;
  logic [23:0]                    apb_center_x;
  logic [23:0]                    apb_center_y;
  logic [10:0]                    apb_pixel_step;
  logic [9:0]                     apb_drain_lag;
  logic [5:0]                     apb_readout_delay;
  logic [15:0]                    apb_alpha;
  logic [15:0]                    apb_beta;
  logic [15:0]                    apb_track_radius;

  // Status copy in the APB clock
  logic                           status_ready;
  logic                           status_flush_busy;
  logic                           status_overspeed;
  logic                           status_strip_error;
  logic [3:0]                     status_saturated;
  logic                           status_tracking;
  logic [15:0]                    status_strips;
  logic [15:0]                    status_dropped;
  logic [15:0]                    status_no_position;
  logic [15:0]                    status_stale;
  logic [15:0]                    status_overflow;
  logic [23:0]                    status_correction;
  logic [23:0]                    status_rate;
  logic [10:0]                    status_peak;
  logic [15:0]                    status_turns;

  // Configuration copy in the main clock
  logic                           config_valid;
  logic                           clear_overspeed;
  logic                           clear_strip_error;
  logic                           clear_saturated;
  logic                           enable;
  logic                           track_enable;
  logic [23:0]                    r0;
  logic [23:0]                    pitch;
  logic [23:0]                    center_x;
  logic [23:0]                    center_y;
  logic [10:0]                    pixel_step;
  logic [12:0]                    step_triple;
  logic [9:0]                     drain_lag;
  logic [5:0]                     readout_delay;
  logic [15:0]                    alpha;
  logic [15:0]                    beta;
  logic [15:0]                    track_radius;

  // Spiral and CORDIC
  logic [21:0]                    capture_angle;
  logic [10:0]                    capture_offset;
  logic                           sample_valid;
  logic [23:0]                    radius;
  logic                           turn_end;
  logic [15:0]                    turns;
  logic                           result_valid;
  logic [10:0]                    result_bin;
  logic [10:0]                    result_offset;
  logic [23:0]                    result_pos_x;
  logic [23:0]                    result_pos_y;
  logic [11:0]                    result_step_x;
  logic [11:0]                    result_step_y;
  logic [11:0]                    result_unit_x;
  logic [11:0]                    result_unit_y;

  // Position queue
  logic                           pop;
  logic                           head_valid;
  logic [7:0]                     head_stamp;
  logic [10:0]                    head_bin;
  logic [10:0]                    head_offset;
  logic [23:0]                    head_pos_x;
  logic [23:0]                    head_pos_y;
  logic [11:0]                    head_step_x;
  logic [11:0]                    head_step_y;
  logic                           candidate_hit;
  logic [7:0]                     candidate_stamp;
  logic [23:0]                    candidate_pos_x;
  logic [23:0]                    candidate_pos_y;
  logic [11:0]                    candidate_step_x;
  logic [11:0]                    candidate_step_y;
  logic [11:0]                    candidate_unit_x;
  logic [11:0]                    candidate_unit_y;
  logic [3:0]                     stale_count;
  logic                           overflow_event;

  // Drain point
  logic                           drain_hit;
  logic [7:0]                     drain_stamp;
  logic [23:0]                    drain_x;
  logic [23:0]                    drain_y;
  logic                           overspeed_event;

  // Ingress
  logic                           accepting;
  logic                           flush;
  logic                           flush_busy;
  logic [BC_BITS-1:0]             broadcast;
  logic [CHANNELS*PIXEL_BITS-1:0] lanes;
  logic                           strip_valid;
  logic [31:0]                    strip_samples;
  logic [10:0]                    strip_bin;
  logic [10:0]                    strip_offset;
  logic                           strip_sent;
  logic [23:0]                    strip_pos_x;
  logic [23:0]                    strip_pos_y;
  logic [1:0]                     dropped_count;
  logic                           no_position_event;
  logic                           strip_error_event;

  // Status
  logic                           ready;
  logic                           partitions_ready;
  logic [3:0]                     partition_busy;
  logic [3:0]                     saturated;
  logic [15:0]                    strips;
  logic [15:0]                    dropped;
  logic [15:0]                    no_position;
  logic [15:0]                    stale;
  logic [15:0]                    overflow;
  logic                           strip_error;
  logic                           overspeed;

  // Tracker; the top bits of the correction and rate are not read back
  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0]                    correction;
  logic [39:0]                    rate;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0]                    peak;
  logic                           tracking;
  logic                           restart;

  // Partition chain
  logic [3*PIXEL_BITS-1:0]        pix_link     [4];
  logic [BC_BITS-1:0]             bc_link      [4];
  logic [CHANNELS*CELL_LANE_BITS-1:0] cell_link [4];
  logic [CHANNELS*STAT_BITS-1:0]  stat_link    [4];
  logic [3:0]                     scan_link    [4];

  // ==========================================================================
  // Resets
  // ==========================================================================

  tda_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  tda_reset_sync u_preset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  tda_reset_pipe #(
    .OUTPUTS (4),
    .STAGES  (2)
  ) u_reset_pipe (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .rst_port_n (rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (partition_rst_n)
  );

  // ==========================================================================
  // APB registers
  // ==========================================================================

  tda_apb u_apb (
    .pclk                      (pclk),
    .prst_n                    (apb_rst_n),
    .apb_psel                  (apb_psel),
    .apb_penable               (apb_penable),
    .apb_pwrite                (apb_pwrite),
    .apb_paddr                 (apb_paddr),
    .apb_pwdata                (apb_pwdata),
    .apb_prdata                (apb_prdata),
    .apb_pready                (apb_pready),
    .apb_pslverr               (apb_pslverr),
    .config_write              (config_write),
    .clear_overspeed_request   (clear_overspeed_request),
    .clear_strip_error_request (clear_strip_error_request),
    .clear_saturated_request   (clear_saturated_request),
    .enable                    (apb_enable),
    .track_enable              (apb_track_enable),
    .r0                        (apb_r0),
    .pitch                     (apb_pitch),
    .center_x                  (apb_center_x),
    .center_y                  (apb_center_y),
    .pixel_step                (apb_pixel_step),
    .drain_lag                 (apb_drain_lag),
    .readout_delay             (apb_readout_delay),
    .alpha                     (apb_alpha),
    .beta                      (apb_beta),
    .track_radius              (apb_track_radius),
    .status_ready              (status_ready),
    .status_flush_busy         (status_flush_busy),
    .status_overspeed          (status_overspeed),
    .status_strip_error        (status_strip_error),
    .status_saturated          (status_saturated),
    .status_tracking           (status_tracking),
    .status_strips             (status_strips),
    .status_dropped            (status_dropped),
    .status_no_position        (status_no_position),
    .status_stale              (status_stale),
    .status_overflow           (status_overflow),
    .status_correction         (status_correction),
    .status_rate               (status_rate),
    .status_peak               (status_peak),
    .status_turns              (status_turns)
  );

  // ==========================================================================
  // Clock-domain crossings
  // ==========================================================================

  tda_cfg_cdc u_cfg_cdc (
    .pclk                      (pclk),
    .prst_n                    (apb_rst_n),
    .config_write              (config_write),
    .clear_overspeed_request   (clear_overspeed_request),
    .clear_strip_error_request (clear_strip_error_request),
    .clear_saturated_request   (clear_saturated_request),
    .apb_enable                (apb_enable),
    .apb_track_enable          (apb_track_enable),
    .apb_r0                    (apb_r0),
    .apb_pitch                 (apb_pitch),
    .apb_center_x              (apb_center_x),
    .apb_center_y              (apb_center_y),
    .apb_pixel_step            (apb_pixel_step),
    .apb_drain_lag             (apb_drain_lag),
    .apb_readout_delay         (apb_readout_delay),
    .apb_alpha                 (apb_alpha),
    .apb_beta                  (apb_beta),
    .apb_track_radius          (apb_track_radius),
    .clk                       (clk),
    .rst_n                     (core_rst_n),
    .config_valid              (config_valid),
    .clear_overspeed           (clear_overspeed),
    .clear_strip_error         (clear_strip_error),
    .clear_saturated           (clear_saturated),
    .enable                    (enable),
    .track_enable              (track_enable),
    .r0                        (r0),
    .pitch                     (pitch),
    .center_x                  (center_x),
    .center_y                  (center_y),
    .pixel_step                (pixel_step),
    .step_triple               (step_triple),
    .drain_lag                 (drain_lag),
    .readout_delay             (readout_delay),
    .alpha                     (alpha),
    .beta                      (beta),
    .track_radius              (track_radius)
  );

  assign ready = config_valid && partitions_ready;

  tda_stat_cdc u_stat_cdc (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ready           (ready),
    .flush_busy      (flush_busy),
    .overspeed       (overspeed),
    .strip_error     (strip_error),
    .saturated       (saturated),
    .tracking        (tracking),
    .strips          (strips),
    .dropped         (dropped),
    .no_position     (no_position),
    .stale           (stale),
    .overflow        (overflow),
    .correction      (correction[31:8]),
    .rate            (rate[23:0]),
    .peak            (peak),
    .turns           (turns),
    .pclk            (pclk),
    .prst_n          (apb_rst_n),
    .apb_ready       (status_ready),
    .apb_flush_busy  (status_flush_busy),
    .apb_overspeed   (status_overspeed),
    .apb_strip_error (status_strip_error),
    .apb_saturated   (status_saturated),
    .apb_tracking    (status_tracking),
    .apb_strips      (status_strips),
    .apb_dropped     (status_dropped),
    .apb_no_position (status_no_position),
    .apb_stale       (status_stale),
    .apb_overflow    (status_overflow),
    .apb_correction  (status_correction),
    .apb_rate        (status_rate),
    .apb_peak        (status_peak),
    .apb_turns       (status_turns)
  );

  // ==========================================================================
  // Encoder to position queue
  // ==========================================================================

  tda_spiral u_spiral (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .enc_valid      (enc_valid),
    .enc_angle      (enc_angle),
    .r0             (r0),
    .pitch          (pitch),
    .descending     (drain_lag[9]),
    .correction     (correction[31:0]),
    .capture_angle  (capture_angle),
    .capture_offset (capture_offset),
    .sample_valid   (sample_valid),
    .sample_radius  (radius),
    .turn_end       (turn_end),
    .turns_status   (turns)
  );

  tda_cordic u_cordic (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pixel_step     (pixel_step),
    .step_triple    (step_triple),
    .center_x       (center_x),
    .center_y       (center_y),
    .capture_angle  (capture_angle),
    .capture_offset (capture_offset),
    .sample_valid   (sample_valid),
    .sample_radius  (radius),
    .result_valid   (result_valid),
    .result_bin     (result_bin),
    .result_offset  (result_offset),
    .result_pos_x   (result_pos_x),
    .result_pos_y   (result_pos_y),
    .result_step_x  (result_step_x),
    .result_step_y  (result_step_y),
    .result_unit_x  (result_unit_x),
    .result_unit_y  (result_unit_y)
  );

  tda_enc_queue u_enc_queue (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .input_open       (accepting),
    .readout_delay    (readout_delay),
    .push_valid       (result_valid),
    .push_bin         (result_bin),
    .push_offset      (result_offset),
    .push_pos_x       (result_pos_x),
    .push_pos_y       (result_pos_y),
    .push_step_x      (result_step_x),
    .push_step_y      (result_step_y),
    .push_unit_x      (result_unit_x),
    .push_unit_y      (result_unit_y),
    .pop              (pop),
    .head_valid       (head_valid),
    .head_stamp       (head_stamp),
    .head_bin         (head_bin),
    .head_offset      (head_offset),
    .head_pos_x       (head_pos_x),
    .head_pos_y       (head_pos_y),
    .head_step_x      (head_step_x),
    .head_step_y      (head_step_y),
    .candidate_hit    (candidate_hit),
    .candidate_stamp  (candidate_stamp),
    .candidate_pos_x  (candidate_pos_x),
    .candidate_pos_y  (candidate_pos_y),
    .candidate_step_x (candidate_step_x),
    .candidate_step_y (candidate_step_y),
    .candidate_unit_x (candidate_unit_x),
    .candidate_unit_y (candidate_unit_y),
    .stale_count      (stale_count),
    .overflow_event   (overflow_event)
  );

  tda_drain_point u_drain_point (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .enable           (enable),
    .pixel_step       (pixel_step),
    .drain_lag        (drain_lag),
    .candidate_hit    (candidate_hit),
    .candidate_stamp  (candidate_stamp),
    .candidate_pos_x  (candidate_pos_x),
    .candidate_pos_y  (candidate_pos_y),
    .candidate_step_x (candidate_step_x),
    .candidate_step_y (candidate_step_y),
    .candidate_unit_x (candidate_unit_x),
    .candidate_unit_y (candidate_unit_y),
    .drain_hit        (drain_hit),
    .drain_stamp      (drain_stamp),
    .drain_x          (drain_x),
    .drain_y          (drain_y),
    .advance          (pop),
    .strip_sent       (strip_sent),
    .strip_pos_x      (strip_pos_x),
    .strip_pos_y      (strip_pos_y),
    .overspeed_event  (overspeed_event)
  );

  // ==========================================================================
  // Pixel ingress and flush control
  // ==========================================================================

  assign accepting = enable && config_valid && partitions_ready && !flush_busy;

  tda_ingress u_ingress (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .pix_valid         (pix_valid),
    .pix_first         (pix_first),
    .pix_data          (pix_data),
    .accepting         (accepting),
    .enable            (enable),
    .flush             (flush),
    .clear             (clear_saturated),
    .drain_hit         (drain_hit),
    .drain_stamp       (drain_stamp),
    .drain_x           (drain_x),
    .drain_y           (drain_y),
    .head_valid        (head_valid),
    .head_stamp        (head_stamp),
    .head_bin          (head_bin),
    .head_offset       (head_offset),
    .head_pos_x        (head_pos_x),
    .head_pos_y        (head_pos_y),
    .head_step_x       (head_step_x),
    .head_step_y       (head_step_y),
    .pop               (pop),
    .broadcast         (broadcast),
    .lanes             (lanes),
    .strip_valid       (strip_valid),
    .strip_samples     (strip_samples),
    .strip_bin         (strip_bin),
    .strip_offset      (strip_offset),
    .strip_sent        (strip_sent),
    .strip_pos_x       (strip_pos_x),
    .strip_pos_y       (strip_pos_y),
    .dropped_count     (dropped_count),
    .no_position_event (no_position_event),
    .strip_error_event (strip_error_event)
  );

  tda_scan_ctrl u_scan_ctrl (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .enable           (enable),
    .partitions_ready (partitions_ready),
    .partition_busy   (partition_busy),
    .flush            (flush),
    .flush_busy       (flush_busy)
  );

  tda_status u_status (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .partition_status  (stat_link[0]),
    .partitions_ready  (partitions_ready),
    .partition_busy    (partition_busy),
    .saturated         (saturated),
    .strip_done        (strip_valid),
    .dropped_count     (dropped_count),
    .no_position_event (no_position_event),
    .stale_count       (stale_count),
    .overflow_event    (overflow_event),
    .strip_error_event (strip_error_event),
    .overspeed_event   (overspeed_event),
    .clear_strip_error (clear_strip_error),
    .clear_overspeed   (clear_overspeed),
    .strips            (strips),
    .dropped           (dropped),
    .no_position       (no_position),
    .stale             (stale),
    .overflow          (overflow),
    .strip_error       (strip_error),
    .overspeed         (overspeed)
  );

  // ==========================================================================
  // Drift tracker
  // ==========================================================================

  // Restart at each rise of the enable copy, which the broadcast word holds
  // one cycle late
  assign restart = enable && !broadcast[BC_ENABLE];

  tda_track #(
    .MAC_COLUMNS (MAC_COLUMNS)
  ) u_track (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .restart       (restart),
    .strip_valid   (strip_valid),
    .strip_samples (strip_samples),
    .strip_bin     (strip_bin),
    .strip_offset  (strip_offset),
    .turn_end      (turn_end),
    .track_enable  (track_enable),
    .alpha         (alpha),
    .beta          (beta),
    .pixel_step    (pixel_step),
    .pitch         (pitch),
    .radius        (radius),
    .track_radius  (track_radius),
    .correction    (correction),
    .rate          (rate),
    .peak          (peak),
    .tracking      (tracking)
  );

  // ==========================================================================
  // Partition chain, west to east
  // ==========================================================================

  tda_chan u_chan0 (
    .clk       (clk),
    .rst_n     (partition_rst_n[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_link[0]),
    .pix_in    (lanes),
    .bc_in     (broadcast),
    .cell_in   ('0),
    .stat_out  (stat_link[0]),
    .pix_out   (pix_link[0]),
    .bc_out    (bc_link[0]),
    .cell_out  (cell_link[0]),
    .stat_in   (stat_link[1][3*STAT_BITS-1:0])
  );

  tda_chan u_chan1 (
    .clk       (clk),
    .rst_n     (partition_rst_n[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_link[0]),
    .scan_out  (scan_link[1]),
    .pix_in    ({{PIXEL_BITS{1'b0}}, pix_link[0]}),
    .bc_in     (bc_link[0]),
    .cell_in   (cell_link[0][CHANNELS*CELL_LANE_BITS-1:CELL_LANE_BITS]),
    .stat_out  (stat_link[1]),
    .pix_out   (pix_link[1]),
    .bc_out    (bc_link[1]),
    .cell_out  (cell_link[1]),
    .stat_in   (stat_link[2][3*STAT_BITS-1:0])
  );

  tda_chan u_chan2 (
    .clk       (clk),
    .rst_n     (partition_rst_n[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_link[1]),
    .scan_out  (scan_link[2]),
    .pix_in    ({{PIXEL_BITS{1'b0}}, pix_link[1]}),
    .bc_in     (bc_link[1]),
    .cell_in   (cell_link[1][CHANNELS*CELL_LANE_BITS-1:CELL_LANE_BITS]),
    .stat_out  (stat_link[2]),
    .pix_out   (pix_link[2]),
    .bc_out    (bc_link[2]),
    .cell_out  (cell_link[2]),
    .stat_in   (stat_link[3][3*STAT_BITS-1:0])
  );

  tda_chan u_chan3 (
    .clk       (clk),
    .rst_n     (partition_rst_n[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_link[2]),
    .scan_out  (scan_link[3]),
    .pix_in    ({{PIXEL_BITS{1'b0}}, pix_link[2]}),
    .bc_in     (bc_link[2]),
    .cell_in   (cell_link[2][CHANNELS*CELL_LANE_BITS-1:CELL_LANE_BITS]),
    .stat_out  (stat_link[3]),
    .pix_out   (pix_link[3]),
    .bc_out    (bc_link[3]),
    .cell_out  (cell_link[3]),
    .stat_in   ('0)
  );

  // ==========================================================================
  // Finished cells from the east end
  // ==========================================================================

  for (genvar lane = 0; lane < CHANNELS; lane++) begin : g_cell
    assign cell_valid[lane]                                 = cell_link[3][CELL_LANE_BITS * lane + 64];
    assign cell_x[COORD_BITS * lane +: COORD_BITS]          = cell_link[3][CELL_LANE_BITS * lane + 48 +: COORD_BITS];
    assign cell_y[COORD_BITS * lane +: COORD_BITS]          = cell_link[3][CELL_LANE_BITS * lane + 32 +: COORD_BITS];
    assign cell_data[CELL_DATA_BITS * lane +: CELL_DATA_BITS] = cell_link[3][CELL_LANE_BITS * lane +: CELL_DATA_BITS];
  end

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule
