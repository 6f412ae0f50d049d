// ============================================================================
// tda_bank_tb.sv
// Self-checking unit testbench of the bank engine
// ============================================================================

`timescale 1ns/1ps

module tda_bank_tb;

  import tda_pkg::*;

  localparam int SHARE_BITS       = 7;
  localparam int MAX_SHARE        = 64;
  localparam int EMIT_LATENCY     = 3;
  localparam int SATURATE_LATENCY = 3;
  localparam int SCHEDULE_DEPTH   = 8;
  localparam int HOT_ADDRESSES    = 4;
  localparam int RANDOM_CYCLES    = 12000;
  localparam int MAX_ERRORS       = 20;
  localparam int WATCHDOG_CYCLES  = 100000;

  // ==========================================================================
  // Clock and DUT
  // ==========================================================================

  real period_ns;

  logic                      clk;
  logic                      rst_n;
  logic                      scan_en;
  logic                      update_valid;
  logic                      update_tag;
  logic [BANK_ADDR_BITS-1:0] update_address;
  logic [PIXEL_BITS-1:0]     update_pixel;
  logic [SHARE_BITS-1:0]     update_weight;
  logic                      clear_valid;
  logic [BANK_ADDR_BITS-1:0] clear_address;
  logic                      clear_emit;
  logic                      cancel;
  logic                      cancel_tag;
  logic                      emit_valid;
  logic [CELL_DATA_BITS-1:0] emit_data;
  logic                      saturate_event;

  initial begin
    period_ns = 8.51;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  tda_bank_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .update_valid   (update_valid),
    .update_tag     (update_tag),
    .update_address (update_address),
    .update_pixel   (update_pixel),
    .update_weight  (update_weight),
    .clear_valid    (clear_valid),
    .clear_address  (clear_address),
    .clear_emit     (clear_emit),
    .cancel         (cancel),
    .cancel_tag     (cancel_tag),
    .emit_valid     (emit_valid),
    .emit_data      (emit_data),
    .saturate_event (saturate_event)
  );

  // ==========================================================================
  // Reference bank
  // ==========================================================================

  typedef struct packed {
    logic                      valid;
    logic                      clear;
    logic                      emit;
    logic                      tag;
    logic [BANK_ADDR_BITS-1:0] address;
    logic [PIXEL_BITS-1:0]     pixel;
    logic [SHARE_BITS-1:0]     weight;
    logic                      check;
    logic [CELL_DATA_BITS-1:0] check_value;
    logic [15:0]               strip;
  } request_t;

  logic [CELL_DATA_BITS-1:0] grid [BANK_WORDS];

  // The requests driven one and two cycles back, whose writes are not yet made
  request_t pending;
  request_t older;

  // Expected outputs, indexed by cycle
  logic                      expect_emit     [SCHEDULE_DEPTH];
  logic [CELL_DATA_BITS-1:0] expect_data     [SCHEDULE_DEPTH];
  logic [BANK_ADDR_BITS-1:0] expect_address  [SCHEDULE_DEPTH];
  logic                      expect_saturate [SCHEDULE_DEPTH];

  int    cycle;
  int    errors;
  string case_name;
  logic  strip_tag;
  int    strip_number;

  // Counts for the summary
  int update_count;
  int clear_count;
  int emit_count;
  int saturate_count;
  int cancelled_count;
  int distance_count [4];
  int last_update_cycle [BANK_WORDS];

  function automatic logic [INTENSITY_BITS:0] intensity_sum(
    input logic [CELL_DATA_BITS-1:0] word,
    input logic [PIXEL_BITS-1:0]     pixel,
    input logic [SHARE_BITS-1:0]     weight
  );
    logic [PIXEL_BITS+SHARE_BITS-1:0] product;
    product = PIXEL_BITS'(pixel) * SHARE_BITS'(weight);
    return {1'b0, word[CELL_DATA_BITS-1:WEIGHT_BITS]} + (INTENSITY_BITS+1)'(product >> 4);
  endfunction

  function automatic logic [WEIGHT_BITS:0] weight_sum(
    input logic [CELL_DATA_BITS-1:0] word,
    input logic [SHARE_BITS-1:0]     weight
  );
    return {1'b0, word[WEIGHT_BITS-1:0]} + (WEIGHT_BITS+1)'(weight);
  endfunction

  function automatic logic overflows(
    input logic [CELL_DATA_BITS-1:0] word,
    input logic [PIXEL_BITS-1:0]     pixel,
    input logic [SHARE_BITS-1:0]     weight
  );
    logic [INTENSITY_BITS:0] intensity;
    logic [WEIGHT_BITS:0]    weight_total;
    intensity    = intensity_sum(word, pixel, weight);
    weight_total = weight_sum(word, weight);
    return intensity[INTENSITY_BITS] | weight_total[WEIGHT_BITS];
  endfunction

  // Both fields saturate together, and a saturating update leaves the word as it was
  function automatic logic [CELL_DATA_BITS-1:0] accumulate(
    input logic [CELL_DATA_BITS-1:0] word,
    input logic [PIXEL_BITS-1:0]     pixel,
    input logic [SHARE_BITS-1:0]     weight
  );
    logic [INTENSITY_BITS:0] intensity;
    logic [WEIGHT_BITS:0]    weight_total;
    if (overflows(word, pixel, weight)) begin
      return word;
    end
    intensity    = intensity_sum(word, pixel, weight);
    weight_total = weight_sum(word, weight);
    return {intensity[INTENSITY_BITS-1:0], weight_total[WEIGHT_BITS-1:0]};
  endfunction

  function automatic logic [CELL_DATA_BITS-1:0] make_cell(input int intensity, input int weight);
    return {INTENSITY_BITS'(intensity), WEIGHT_BITS'(weight)};
  endfunction

  // Apply a request that can no longer be cancelled, in presentation order
  task automatic commit(input request_t request, input int driven_cycle);
    logic overflow;
    int   slot;

    if (!request.valid) begin
      return;
    end

    if (request.clear) begin
      if (request.check && grid[request.address] !== request.check_value) begin
        report($sformatf("address %0d: reference holds %08h, case expects %08h", request.address, grid[request.address], request.check_value));
      end
      if (request.emit && grid[request.address] != '0) begin
        slot = (driven_cycle + EMIT_LATENCY) % SCHEDULE_DEPTH;
        expect_emit[slot]    = 1'b1;
        expect_data[slot]    = grid[request.address];
        expect_address[slot] = request.address;
      end
      grid[request.address] = '0;
      return;
    end

    overflow = overflows(grid[request.address], request.pixel, request.weight);
    grid[request.address] = accumulate(grid[request.address], request.pixel, request.weight);
    if (overflow) begin
      slot = (driven_cycle + SATURATE_LATENCY) % SCHEDULE_DEPTH;
      expect_saturate[slot] = 1'b1;
      saturate_count++;
    end
  endtask

  // ==========================================================================
  // Output check
  // ==========================================================================

  task automatic report(input string message);
    errors++;
    $display("ERROR cycle %0d case %s: %s", cycle, case_name, message);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic check_outputs();
    int slot;

    slot = cycle % SCHEDULE_DEPTH;

    if (emit_valid !== expect_emit[slot]) begin
      if (expect_emit[slot]) begin
        report($sformatf("address %0d: emit expected %08h, none seen", expect_address[slot], expect_data[slot]));
      end else begin
        report($sformatf("unexpected emit %08h (emit_valid %b)", emit_data, emit_valid));
      end
    end else if (expect_emit[slot] && emit_data !== expect_data[slot]) begin
      report($sformatf("address %0d: emit expected %08h got %08h", expect_address[slot], expect_data[slot], emit_data));
    end

    if (emit_valid === 1'b1) begin
      emit_count++;
    end

    if (saturate_event !== expect_saturate[slot]) begin
      report($sformatf("saturate_event expected %b got %b", expect_saturate[slot], saturate_event));
    end

    expect_emit[slot]     = 1'b0;
    expect_saturate[slot] = 1'b0;
  endtask

  // ==========================================================================
  // One clock cycle
  // ==========================================================================

  task automatic drop_strip(inout request_t request, input logic tag);
    if (request.valid && !request.clear && request.tag == tag) begin
      request.valid = 1'b0;
      cancelled_count++;
    end
  endtask

  // Inputs change at the falling edge, outputs are checked there too
  task automatic step(input request_t request, input logic cancel_request, input logic cancel_strip);
    check_outputs();

    update_valid   = request.valid & ~request.clear;
    update_tag     = request.tag;
    update_address = request.address;
    update_pixel   = request.pixel;
    update_weight  = request.weight;
    clear_valid    = request.valid & request.clear;
    clear_address  = request.address;
    clear_emit     = request.emit;
    cancel         = cancel_request;
    cancel_tag     = cancel_strip;

    // A cancel drops every update of the strip whose write is not yet made
    if (cancel_request) begin
      drop_strip(older, cancel_strip);
      drop_strip(pending, cancel_strip);
      drop_strip(request, cancel_strip);
    end

    commit(older, cycle - 2);
    older   = pending;
    pending = request;

    if (request.valid && !request.clear) begin
      update_count++;
      if (cycle - last_update_cycle[request.address] <= 4) begin
        distance_count[cycle - last_update_cycle[request.address] - 1]++;
      end
      last_update_cycle[request.address] = cycle;
    end
    if (request.valid && request.clear) begin
      clear_count++;
    end

    @(negedge clk);
    cycle++;
  endtask

  function automatic request_t no_request();
    request_t request;
    request = '0;
    return request;
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) begin
      step(no_request(), 1'b0, 1'b0);
    end
  endtask

  task automatic update(input int address, input int pixel, input int weight);
    request_t request;
    request         = '0;
    request.valid   = 1'b1;
    request.tag     = strip_tag;
    request.strip   = 16'(strip_number);
    request.address = BANK_ADDR_BITS'(address);
    request.pixel   = PIXEL_BITS'(pixel);
    request.weight  = SHARE_BITS'(weight);
    step(request, 1'b0, 1'b0);
  endtask

  task automatic update_cancel(input int address, input int pixel, input int weight);
    request_t request;
    request         = '0;
    request.valid   = 1'b1;
    request.tag     = strip_tag;
    request.strip   = 16'(strip_number);
    request.address = BANK_ADDR_BITS'(address);
    request.pixel   = PIXEL_BITS'(pixel);
    request.weight  = SHARE_BITS'(weight);
    step(request, 1'b1, strip_tag);
  endtask

  task automatic clear(input int address, input logic emit);
    request_t request;
    request         = '0;
    request.valid   = 1'b1;
    request.clear   = 1'b1;
    request.emit    = emit;
    request.tag     = strip_tag;
    request.address = BANK_ADDR_BITS'(address);
    step(request, 1'b0, 1'b0);
  endtask

  task automatic drain(input int address);
    clear(address, 1'b1);
  endtask

  task automatic cancel_only(input logic tag);
    step(no_request(), 1'b1, tag);
  endtask

  task automatic new_strip();
    strip_tag = ~strip_tag;
    strip_number++;
  endtask

  // Drain one cell, with the case's own value checked against the reference
  task automatic expect_cell(input int address, input logic [CELL_DATA_BITS-1:0] value);
    request_t request;
    request             = '0;
    request.valid       = 1'b1;
    request.clear       = 1'b1;
    request.emit        = 1'b1;
    request.tag         = strip_tag;
    request.address     = BANK_ADDR_BITS'(address);
    request.check       = 1'b1;
    request.check_value = value;
    step(request, 1'b0, 1'b0);
  endtask

  // ==========================================================================
  // Reset and zero sweep
  // ==========================================================================

  task automatic reset_engine();
    rst_n = 1'b0;
    pending = no_request();
    older   = no_request();
    for (int slot = 0; slot < SCHEDULE_DEPTH; slot++) begin
      expect_emit[slot]     = 1'b0;
      expect_saturate[slot] = 1'b0;
    end
    update_valid = 1'b0;
    clear_valid  = 1'b0;
    cancel       = 1'b0;
    repeat (3) begin
      @(negedge clk);
      cycle++;
      if (emit_valid !== 1'b0 || saturate_event !== 1'b0) begin
        report("outputs not low in reset");
      end
    end
    rst_n = 1'b1;
  endtask

  // The bank starts with unknown contents, so every address is written with zero first
  task automatic zero_sweep();
    for (int address = 0; address < BANK_WORDS; address++) begin
      clear(address, 1'b0);
    end
    idle(EMIT_LATENCY);
  endtask

  // Every address is read and cleared, and only the nonzero cells must leave
  task automatic drain_all();
    for (int address = 0; address < BANK_WORDS; address++) begin
      drain(address);
    end
    idle(EMIT_LATENCY + 1);
  endtask

  // ==========================================================================
  // Directed cases
  // ==========================================================================

  // Two updates of one cell with 0 to 3 idle cycles between, then a drain at 0 to 3
  task automatic case_distance();
    int address;
    case_name = "distance";
    address = 5;
    for (int gap = 0; gap < 4; gap++) begin
      for (int drain_gap = 0; drain_gap < 4; drain_gap++) begin
        new_strip();
        update(address, 100 + gap, 10);
        idle(gap);
        update(address, 200 + drain_gap, 20);
        idle(drain_gap);
        expect_cell(address, make_cell(((100 + gap) * 10 >> 4) + ((200 + drain_gap) * 20 >> 4), 30));
        idle(3);
      end
    end

    // Four back-to-back updates, as the four pixels of a strip
    new_strip();
    for (int pixel = 0; pixel < 4; pixel++) begin
      update(address, 1000 + pixel, 64);
    end
    expect_cell(address, make_cell(((1000 * 64) >> 4) + ((1001 * 64) >> 4) + ((1002 * 64) >> 4) + ((1003 * 64) >> 4), 256));
    idle(3);
  endtask

  // Newest write first: three updates of one cell and interleaved neighbors
  task automatic case_priority();
    case_name = "priority";
    new_strip();
    update(7, 0, 0);
    update(7, 16, 1);
    update(7, 0, 0);
    idle(3);
    expect_cell(7, make_cell(1, 1));
    idle(3);

    update(8, 32, 2);
    update(9, 48, 3);
    update(8, 16, 4);
    update(9, 16, 5);
    update(8, 16, 6);
    idle(2);
    expect_cell(8, make_cell(4 + 4 + 6, 12));
    expect_cell(9, make_cell(9 + 5, 8));
    idle(3);
  endtask

  // Updates against drain clears of the same cell
  task automatic case_update_drain();
    case_name = "update_drain";
    for (int gap = 0; gap < 4; gap++) begin
      for (int after = 0; after < 4; after++) begin
        new_strip();
        update(11, 160, 16);
        update(12, 16, 1);
        idle(gap);
        drain(11);
        idle(after);
        update(11, 32, 2);
        idle(3);
        expect_cell(11, make_cell(4, 2));
        expect_cell(12, make_cell(1, 1));
        idle(3);
      end
    end

    // Drain between the pixels of a strip, then at once after the last
    new_strip();
    update(13, 16, 1);
    drain(13);
    update(13, 32, 1);
    drain(13);
    drain(13);
    update(13, 48, 1);
    idle(3);
    expect_cell(13, make_cell(3, 1));
    idle(3);

    // A silent clear is forwarded like any other write
    update(14, 16, 1);
    clear(14, 1'b0);
    update(14, 32, 1);
    idle(3);
    expect_cell(14, make_cell(2, 1));
    idle(3);
  endtask

  // Weight saturation with mid-scale pixels, both fields held together
  task automatic case_saturation();
    case_name = "saturation";
    new_strip();
    for (int count = 0; count < 66; count++) begin
      update(20, 2048, 64);
    end
    idle(3);
    expect_cell(20, make_cell(63 * 8192, 63 * 64));
    idle(3);

    // Exactly full weight is legal, the next unit saturates and a zero weight still writes
    for (int count = 0; count < 63; count++) begin
      update(21, 1600, 64);
    end
    update(21, 1600, 63);
    update(21, 16, 1);
    update(21, 16, 0);
    idle(3);
    expect_cell(21, make_cell(63 * 6400 + 6300, 4095));
    idle(3);

    // Saturating updates interleaved with another cell and at distance 1 and 2
    for (int count = 0; count < 64; count++) begin
      update(22, 2048, 64);
      update(23, 100, 1);
    end
    update(22, 2048, 64);
    idle(1);
    update(22, 2048, 64);
    idle(3);
    expect_cell(22, make_cell(63 * 8192, 63 * 64));
    expect_cell(23, make_cell(64 * 6, 64));
    idle(3);
  endtask

  // Strip abort, pending writes of the strip are dropped
  task automatic case_cancel();
    case_name = "cancel";

    // Previous strip still in flight, new strip cancelled one cycle after its first pixel
    new_strip();
    update(30, 160, 16);
    update(30, 160, 16);
    new_strip();
    update(30, 320, 32);
    update_cancel(30, 320, 32);
    idle(3);
    expect_cell(30, make_cell(320, 32));
    idle(3);

    // Cancel in the cycle of the first pixel
    new_strip();
    update(31, 160, 16);
    new_strip();
    update_cancel(31, 320, 32);
    idle(3);
    expect_cell(31, make_cell(160, 16));
    idle(3);

    // Cancel of a strip with nothing presented yet leaves the previous strip alone
    new_strip();
    update(32, 160, 16);
    update(32, 160, 16);
    new_strip();
    cancel_only(strip_tag);
    idle(3);
    expect_cell(32, make_cell(320, 32));
    idle(3);

    // The next strip updates the same cell right after the cancel
    new_strip();
    update(33, 160, 16);
    new_strip();
    update(33, 320, 32);
    update_cancel(33, 320, 32);
    new_strip();
    update(33, 480, 48);
    update(33, 16, 1);
    idle(3);
    expect_cell(33, make_cell(160 + 1440 + 1, 65));
    idle(3);

    // Cancel two cycles after the first pixel, which is then in the add stage
    new_strip();
    update(36, 160, 16);
    new_strip();
    update(36, 320, 32);
    update(36, 320, 32);
    update_cancel(36, 320, 32);
    new_strip();
    update(36, 16, 1);
    idle(3);
    expect_cell(36, make_cell(160 + 1, 17));
    idle(3);

    new_strip();
    for (int count = 0; count < 63; count++) begin
      update(37, 2048, 64);
    end
    idle(3);
    new_strip();
    update(37, 2048, 64);
    update(38, 16, 1);
    update_cancel(38, 16, 1);
    idle(4);
    expect_cell(37, make_cell(63 * 8192, 63 * 64));
    expect_cell(38, make_cell(0, 0));
    idle(3);

    // A cancelled update that would saturate raises no event
    new_strip();
    for (int count = 0; count < 63; count++) begin
      update(34, 2048, 64);
    end
    idle(3);
    new_strip();
    update(34, 2048, 64);
    update_cancel(35, 16, 1);
    idle(4);
    new_strip();
    update(34, 16, 63);
    update(34, 16, 1);
    idle(3);
    expect_cell(34, make_cell(63 * 8192 + 63, 4095));
    expect_cell(35, make_cell(0, 0));
    idle(3);
  endtask

  // Cases first found by the bank pipeline model, at full size
  task automatic case_model();
    case_name = "model_one_deep";
    new_strip();
    update(40, 0, 0);
    update(40, 16, 1);
    idle(1);
    update(40, 0, 0);
    idle(3);
    expect_cell(40, make_cell(1, 1));
    idle(3);

    case_name = "model_priority";
    new_strip();
    update(41, 0, 0);
    update(41, 0, 1);
    update(41, 0, 0);
    idle(3);
    expect_cell(41, make_cell(0, 1));
    idle(3);

    case_name = "model_clear";
    new_strip();
    update(42, 0, 1);
    update(43, 0, 0);
    drain(42);
    update(42, 0, 0);
    idle(3);
    expect_cell(42, make_cell(0, 0));
    expect_cell(43, make_cell(0, 0));
    idle(3);

    case_name = "model_saturation";
    new_strip();
    for (int count = 0; count < 63; count++) begin
      update(44, 0, 64);
    end
    update(44, 0, 63);
    update(44, 2048, 1);
    idle(3);
    expect_cell(44, make_cell(0, 4095));
    idle(3);

    case_name = "model_abort";
    new_strip();
    for (int count = 0; count < 63; count++) begin
      update(45, 0, 64);
    end
    update(45, 0, 63);
    new_strip();
    update(45, 0, 1);
    update_cancel(46, 0, 1);
    idle(3);
    expect_cell(45, make_cell(0, 4095));
    idle(3);
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  int hot [HOT_ADDRESSES];

  function automatic int pick_address();
    if ($urandom_range(9) < 8) begin
      return hot[$urandom_range(HOT_ADDRESSES - 1)];
    end
    return int'($urandom_range(BANK_WORDS - 1));
  endfunction

  // The tag is one bit, so an unwritten update of an older strip with the same
  // tag would be cancelled too. Strips five cycles apart never leave one in
  // flight, and no cancel is sent while one is.
  function automatic logic older_strip_in_flight(input request_t request);
    return request.valid && !request.clear && request.tag == strip_tag && request.strip != 16'(strip_number);
  endfunction

  function automatic logic may_cancel();
    return !older_strip_in_flight(older) && !older_strip_in_flight(pending);
  endfunction

  // Strips of up to four pixels, drain slots, idle cycles and aborts; a heavy
  // phase lets cells reach saturation
  task automatic random_traffic(input int cycles, input logic heavy);
    int pixels;
    int end_cycle;
    case_name = heavy ? "random_heavy" : "random";
    end_cycle = cycle + cycles;

    for (int index = 0; index < HOT_ADDRESSES; index++) begin
      hot[index] = int'($urandom_range(BANK_WORDS - 1));
    end

    while (cycle < end_cycle) begin
      case ($urandom_range(9))
        0, 1, 2, 3, 4, 5: begin
          new_strip();
          pixels = int'($urandom_range(1, 4));
          for (int pixel = 0; pixel < pixels; pixel++) begin
            if ($urandom_range(19) == 0 && pixel < 3 && may_cancel()) begin
              update_cancel(pick_address(), int'($urandom_range(4095)), heavy ? int'($urandom_range(40, MAX_SHARE)) : int'($urandom_range(MAX_SHARE)));
              break;
            end
            update(pick_address(), int'($urandom_range(4095)), heavy ? int'($urandom_range(40, MAX_SHARE)) : int'($urandom_range(MAX_SHARE)));
          end
        end
        6, 7: begin
          if (!heavy || $urandom_range(15) == 0) begin
            drain(pick_address());
          end else begin
            idle(1);
          end
        end
        8: begin
          idle(int'($urandom_range(3)));
        end
        default: begin
          if (heavy) begin
            idle(1);
          end else begin
            clear(pick_address(), 1'($urandom_range(1)));
          end
        end
      endcase

      if ($urandom_range(499) == 0) begin
        hot[$urandom_range(HOT_ADDRESSES - 1)] = int'($urandom_range(BANK_WORDS - 1));
      end
    end
    idle(3);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    rst_n          = 1'b0;
    scan_en        = 1'b0;
    cancel_tag     = 1'b0;
    update_tag     = 1'b0;
    update_address = '0;
    update_pixel   = '0;
    update_weight  = '0;
    clear_address  = '0;
    clear_emit     = 1'b0;
    cycle          = 0;
    errors         = 0;
    strip_tag      = 1'b0;
    strip_number   = 0;
    case_name      = "reset";
    for (int address = 0; address < BANK_WORDS; address++) begin
      grid[address] = '0;
      last_update_cycle[address] = -100;
    end

    @(negedge clk);
    reset_engine();

    // Zero sweep in the first cycle after reset, then every cell must read zero
    case_name = "zero_sweep";
    zero_sweep();
    drain_all();

    case_distance();
    case_priority();
    case_update_drain();
    case_saturation();
    case_cancel();
    case_model();

    case_name = "directed_end";
    drain_all();

    random_traffic(RANDOM_CYCLES, 1'b0);
    random_traffic(RANDOM_CYCLES / 2, 1'b1);
    case_name = "random_end";
    drain_all();

    // Reset in mid-traffic, then sweep and traffic again
    random_traffic(int'($urandom_range(50, 300)), 1'b0);
    case_name = "reset_mid_traffic";
    reset_engine();
    for (int address = 0; address < BANK_WORDS; address++) begin
      grid[address] = '0;
    end
    zero_sweep();
    drain_all();
    random_traffic(2000, 1'b0);
    case_name = "final";
    drain_all();

    $display("updates %0d, clears %0d, emits %0d, saturations %0d, cancelled %0d",
             update_count, clear_count, emit_count, saturate_count, cancelled_count);
    $display("same-cell updates at distance 1..4 cycles: %0d %0d %0d %0d",
             distance_count[0], distance_count[1], distance_count[2], distance_count[3]);
    $display("cycles %0d", cycle);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    repeat (WATCHDOG_CYCLES) begin
      @(posedge clk);
    end
    $display("watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
