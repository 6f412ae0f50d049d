// ============================================================================
// tda_tb.sv
// Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module tda_tb;

  // ==========================================================================
  // Vector format
  // ==========================================================================

  // Command word: cycle stamp within the epoch, opcode, payload
  localparam int COMMAND_WORDS  = 32768;
  localparam int EXPECTED_WORDS = 65536;

  localparam logic [7:0] OP_PIX          = 8'h01;
  localparam logic [7:0] OP_ENC          = 8'h02;
  localparam logic [7:0] OP_STREAM       = 8'h03;
  localparam logic [7:0] OP_APB_WRITE    = 8'h04;
  localparam logic [7:0] OP_APB_READ     = 8'h05;
  localparam logic [7:0] OP_APB_WAIT     = 8'h06;
  localparam logic [7:0] OP_POLL         = 8'h07;
  localparam logic [7:0] OP_RESET_CLK    = 8'h08;
  localparam logic [7:0] OP_RESET_APB    = 8'h09;
  localparam logic [7:0] OP_WRITE_RST    = 8'h0A;
  localparam logic [7:0] OP_WRITE_PRST   = 8'h0B;
  localparam logic [7:0] OP_QUIET_CELLS  = 8'h0C;
  localparam logic [7:0] OP_FIGURE_START = 8'h0D;
  localparam logic [7:0] OP_FIGURE_STOP  = 8'h0E;
  localparam logic [7:0] OP_CHECK_CELLS  = 8'h0F;
  localparam logic [7:0] OP_STRIP        = 8'h10;
  localparam logic [7:0] OP_READ_IF      = 8'h11;
  localparam logic [7:0] OP_HEADER       = 8'hF0;
  localparam logic [7:0] OP_END          = 8'hFF;

  // APB request kinds
  localparam int APB_WRITE      = 0;
  localparam int APB_READ       = 1;
  localparam int APB_POLL       = 2;
  localparam int APB_RESET      = 3;
  localparam int APB_WRITE_PRST = 4;
  localparam int APB_READ_IF    = 5;

  localparam int MAX_ERRORS = 40;

  // ==========================================================================
  // Clocks and DUT
  // ==========================================================================

  real clk_period_ns;
  real pclk_period_ns;

  logic         clk;
  logic         pclk;
  logic         rst_n;
  logic         presetn;
  logic [3:0]   pix_valid;
  logic [3:0]   pix_first;
  logic [47:0]  pix_data;
  logic         enc_valid;
  logic [21:0]  enc_angle;
  logic [3:0]   cell_valid;
  logic [63:0]  cell_x;
  logic [63:0]  cell_y;
  logic [127:0] cell_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [6:0]   scan_in;
  logic [6:0]   scan_out;

  tda_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .pix_valid   (pix_valid),
    .pix_first   (pix_first),
    .pix_data    (pix_data),
    .enc_valid   (enc_valid),
    .enc_angle   (enc_angle),
    .cell_valid  (cell_valid),
    .cell_x      (cell_x),
    .cell_y      (cell_y),
    .cell_data   (cell_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    clk_period_ns = 8.51;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 8.51;
    end
    clk = 1'b0;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The APB clock starts a third of a period late so that its edges never
  // line up with the main clock's at the start.
  initial begin
    pclk_period_ns = 20.0;
    pclk = 1'b0;
    #(pclk_period_ns / 3.0);
    forever begin
      #(pclk_period_ns / 2.0);
      pclk = ~pclk;
    end
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  logic [127:0] commands [0:COMMAND_WORDS-1];
  logic [95:0]  expected [0:EXPECTED_WORDS-1];
  logic         matched  [0:EXPECTED_WORDS-1];
  int           next_same_key [0:EXPECTED_WORDS-1];
  int           next_same_cell [0:EXPECTED_WORDS-1];
  int           head_by_key  [bit [65:0]];
  int           head_by_cell [bit [33:0]];

  string       test_name;
  int          seed;
  int          error_count;
  int          expected_count;
  longint      cycle;
  longint      watchdog_cycles;
  int          emitted_count;
  int          unexpected_count;
  bit          quiet_cells;
  bit          finished;
  bit          verbose;

  longint      figure_start_cycle;
  longint      figure_stop_cycle;
  int          figure_strips;
  int          figure_stream_strips;

  task automatic report_error(input string message);
    error_count++;
    if (error_count <= MAX_ERRORS) begin
      $display("ERROR t=%0.1f ns cycle=%0d %s", $realtime, cycle, message);
    end
  endtask

  task automatic finish_fail(input string message);
    report_error(message);
    $display("BENCH FAIL");
    $finish;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Vector loading
  // ==========================================================================

  function automatic bit [65:0] cell_key(input logic [95:0] entry);
    return entry[65:0];
  endfunction

  task automatic load_vectors();
    string command_file;
    string expected_file;
    int    handle;

    command_file  = $sformatf("tests/cases/%s_%0d_cmd.hex", test_name, seed);
    expected_file = $sformatf("tests/cases/%s_%0d_cells.hex", test_name, seed);

    handle = $fopen(command_file, "r");
    if (handle == 0) begin
      finish_fail($sformatf("cannot open %s", command_file));
    end
    $fclose(handle);
    handle = $fopen(expected_file, "r");
    if (handle == 0) begin
      finish_fail($sformatf("cannot open %s", expected_file));
    end
    $fclose(handle);

    for (int i = 0; i < COMMAND_WORDS; i++) begin
      commands[i] = {32'd0, OP_END, 88'd0};
    end
    for (int i = 0; i < EXPECTED_WORDS; i++) begin
      expected[i] = {96{1'b1}};
      matched[i]  = 1'b0;
    end
    $readmemh(command_file, commands);
    $readmemh(expected_file, expected);

    if (commands[0][95:88] !== OP_HEADER || commands[0][87:56] !== 32'h7DA0_7E57) begin
      finish_fail($sformatf("%s has no valid header", command_file));
    end
    watchdog_cycles = longint'(commands[0][31:0]);
    expected_count  = int'(commands[0][55:32]);

    // Index expected cells by channel, coordinates and data
    for (int i = 0; i < expected_count; i++) begin
      bit [65:0] key;
      bit [33:0] position;
      if (expected[i][95:94] !== 2'b00) begin
        finish_fail($sformatf("%s: entry %0d malformed", expected_file, i));
      end
      key      = expected[i][65:0];
      position = expected[i][65:32];
      next_same_key[i]  = head_by_key.exists(key) ? head_by_key[key] : -1;
      head_by_key[key]  = i;
      next_same_cell[i] = head_by_cell.exists(position) ? head_by_cell[position] : -1;
      head_by_cell[position] = i;
    end
    if (expected[expected_count] !== {96{1'b1}} && expected_count < EXPECTED_WORDS) begin
      finish_fail($sformatf("%s: more entries than the header states", expected_file));
    end
    $display("INFO test=%s seed=%0d expected cells %0d, watchdog %0d cycles",
             test_name, seed, expected_count, watchdog_cycles);
  endtask

  // ==========================================================================
  // Cell monitor
  // ==========================================================================

  // Expected entry: [66] optional, [65:64] channel, [63:48] x, [47:32] y,
  // [31:0] data, [79:68] first and [91:80] last contributing stream strip
  function automatic string describe_cell(input int channel, input logic [15:0] x,
                                          input logic [15:0] y);
    string text;
    bit [33:0] position;
    int index;
    position = {channel[1:0], x, y};
    text = "";
    if (head_by_cell.exists(position)) begin
      index = head_by_cell[position];
      while (index >= 0) begin
        text = {text, $sformatf(" %08h%s", expected[index][31:0],
                                matched[index] ? "(taken)" : "")};
        index = next_same_cell[index];
      end
    end else begin
      text = " none";
    end
    return text;
  endfunction

  task automatic take_cell(input int channel, input logic [15:0] x, input logic [15:0] y,
                           input logic [31:0] data);
    bit [65:0] key;
    int index;
    int chosen;
    key = {channel[1:0], x, y, data};
    chosen = -1;
    if (head_by_key.exists(key)) begin
      // Mandatory entries are taken before optional ones
      index = head_by_key[key];
      while (index >= 0) begin
        if (!matched[index] && !expected[index][66]) begin
          chosen = index;
        end
        index = next_same_key[index];
      end
      if (chosen < 0) begin
        index = head_by_key[key];
        while (index >= 0) begin
          if (!matched[index]) begin
            chosen = index;
          end
          index = next_same_key[index];
        end
      end
    end
    if (chosen >= 0) begin
      matched[chosen] = 1'b1;
    end else begin
      unexpected_count++;
      report_error($sformatf("unexpected cell channel %0d x %0d y %0d data %08h (intensity %0d weight %0d); expected at this cell:%s",
                             channel, x, y, data, data[31:12], data[11:0],
                             describe_cell(channel, x, y)));
    end
  endtask

  // Outputs are judged only once the first reset has acted
  bit monitor_on;

  // Scan inputs carry random bits in functional mode. The functional SDC
  // drops their setup check there, so every run shows that no flop takes
  // them while scan_en is 0.
  always @(negedge clk) begin
    if (monitor_on && !scan_en && !test_mode) begin
      scan_in <= 7'($urandom);
    end
  end

  always @(negedge clk) begin
    if (monitor_on) begin
      for (int c = 0; c < 4; c++) begin
        if ($isunknown(cell_valid[c])) begin
          report_error($sformatf("cell_valid[%0d] unknown", c));
        end else if (cell_valid[c]) begin
          emitted_count++;
          if ($isunknown({cell_x[16*c +: 16], cell_y[16*c +: 16], cell_data[32*c +: 32]})) begin
            report_error($sformatf("cell lane %0d carries unknown bits", c));
          end
          if (quiet_cells) begin
            report_error($sformatf("cell on channel %0d while none may leave", c));
          end
          take_cell(c, cell_x[16*c +: 16], cell_y[16*c +: 16], cell_data[32*c +: 32]);
        end
      end
    end
  end

  task automatic check_cells(input bit final_check);
    int missing;
    missing = 0;
    for (int i = 0; i < expected_count; i++) begin
      if (!matched[i] && !expected[i][66]) begin
        missing++;
        if (missing <= 20) begin
          report_error($sformatf("missing cell channel %0d x %0d y %0d data %08h (intensity %0d weight %0d)",
                                 expected[i][65:64], expected[i][63:48], expected[i][47:32],
                                 expected[i][31:0], expected[i][31:12], expected[i][11:0]));
        end
      end
    end
    if (missing > 0) begin
      report_error($sformatf("%0d expected cells missing", missing));
    end
    if (final_check) begin
      $display("INFO cells emitted %0d, expected %0d, unexpected %0d, missing %0d",
               emitted_count, expected_count, unexpected_count, missing);
    end
  endtask

  // Strips whose cells all left with the expected value
  task automatic count_figure_strips(input int strips);
    bit spoiled [];
    spoiled = new[strips];
    for (int i = 0; i < strips; i++) begin
      spoiled[i] = 1'b0;
    end
    for (int i = 0; i < expected_count; i++) begin
      if (!matched[i] && !expected[i][66]) begin
        for (int s = int'(expected[i][79:68]); s <= int'(expected[i][91:80]) && s < strips; s++) begin
          spoiled[s] = 1'b1;
        end
      end
    end
    figure_strips = 0;
    for (int i = 0; i < strips; i++) begin
      if (!spoiled[i]) begin
        figure_strips++;
      end
    end
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  typedef struct {
    int          kind;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    logic        slverr;
    logic        zero_ok;
    int          delay;
    int          length;
    logic [11:0] addr_b;
    logic [15:0] threshold;
    logic [15:0] value_low;
  } apb_request_t;

  apb_request_t apb_queue [$];
  bit           apb_busy;
  bit           apb_immediate;
  longint       apb_done_count;
  logic [31:0]  poll_data;
  bit           poll_done;

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                              output logic [31:0] read_data, output logic slverr);
    int wait_count;
    if (!apb_immediate) begin
      @(negedge pclk);
    end
    apb_immediate = 1'b0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = write ? data : 32'd0;
    @(negedge pclk);
    apb_penable = 1'b1;
    wait_count = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
      wait_count++;
      if (wait_count > 64) begin
        if (write) begin
          finish_fail($sformatf("APB write at %03h never completed", addr));
        end else begin
          finish_fail($sformatf("APB read at %03h never completed", addr));
        end
      end
    end
    read_data = apb_prdata;
    slverr    = apb_pslverr;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_reset(input int length);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (length) @(negedge pclk);
    presetn = 1'b1;
    // The next transfer starts in the first cycle after the reset
    apb_immediate = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Conditional read: for outcomes that depend on a landing cycle that the
  // stimulus cannot fix. Register addr (A) is read, then addr_b (B). B under
  // the low 16 bits of mask must equal data[15:0] when A[15:0] >= threshold
  // and value_low otherwise.
  // --------------------------------------------------------------------------
  int read_if_high;
  int read_if_low;

  task automatic read_if(input apb_request_t request);
    logic [31:0] value_a;
    logic [31:0] value_b;
    logic        slverr;
    logic [15:0] expected;
    apb_transfer(1'b0, request.addr, 32'd0, value_a, slverr);
    apb_transfer(1'b0, request.addr_b, 32'd0, value_b, slverr);
    if (value_a[15:0] >= request.threshold) begin
      read_if_high++;
      expected = request.data[15:0];
    end else begin
      read_if_low++;
      expected = request.value_low;
    end
    if (verbose) begin
      $display("INFO conditional read %03h: %08h (threshold %0d), %03h: %08h, expected %04h under mask %04h",
               request.addr, value_a, request.threshold, request.addr_b, value_b, expected,
               request.mask[15:0]);
    end
    if ((value_b[15:0] & request.mask[15:0]) !== (expected & request.mask[15:0])) begin
      report_error($sformatf("conditional read: %03h reads %0d (threshold %0d), so %03h must read %04h under mask %04h, got %08h",
                             request.addr, value_a[15:0], request.threshold, request.addr_b, expected,
                             request.mask[15:0], value_b));
    end
  endtask

  initial begin : apb_master
    apb_request_t request;
    logic [31:0]  read_data;
    logic         slverr;
    apb_busy       = 1'b0;
    apb_immediate  = 1'b0;
    apb_done_count = 0;
    poll_done      = 1'b0;
    forever begin
      @(negedge pclk);
      while (apb_queue.size() > 0) begin
        apb_busy = 1'b1;
        request = apb_queue.pop_front();
        case (request.kind)
          APB_WRITE: begin
            apb_transfer(1'b1, request.addr, request.data, read_data, slverr);
            if (slverr !== request.slverr) begin
              report_error($sformatf("APB write %03h data %08h: pslverr %b, expected %b",
                                     request.addr, request.data, slverr, request.slverr));
            end
          end
          APB_READ: begin
            apb_transfer(1'b0, request.addr, 32'd0, read_data, slverr);
            if (slverr !== request.slverr) begin
              report_error($sformatf("APB read %03h: pslverr %b, expected %b",
                                     request.addr, slverr, request.slverr));
            end else if (verbose) begin
              $display("INFO APB read %03h: %08h, expected %08h under mask %08h",
                       request.addr, read_data, request.data, request.mask);
            end
            // A status read that may come before a copy lands may also return 0
            if (slverr === request.slverr
                && (read_data & request.mask) !== (request.data & request.mask)
                && !(request.zero_ok && read_data === 32'd0)) begin
              report_error($sformatf("APB read %03h: got %08h, expected %08h under mask %08h",
                                     request.addr, read_data, request.data, request.mask));
            end
          end
          APB_POLL: begin
            apb_transfer(1'b0, request.addr, 32'd0, read_data, slverr);
            poll_data = read_data;
            poll_done = 1'b1;
          end
          APB_RESET: begin
            apb_reset(request.length);
          end
          APB_READ_IF: begin
            read_if(request);
          end
          APB_WRITE_PRST: begin
            apb_transfer(1'b1, request.addr, request.data, read_data, slverr);
            repeat (request.delay) @(negedge pclk);
            presetn = 1'b0;
            repeat (request.length) @(negedge pclk);
            presetn = 1'b1;
            apb_immediate = 1'b1;
          end
          default: begin
            finish_fail("bad APB request");
          end
        endcase
        apb_done_count++;
      end
      apb_busy = 1'b0;
    end
  end

  // The APB slave must not accept a transfer during its reset
  always @(posedge pclk) begin
    if (monitor_on && presetn === 1'b0 && apb_pready !== 1'b0) begin
      report_error("pready not low during presetn");
    end
  end

  // Outputs held at their reset values while each reset is asserted. The
  // check of the first reset starts at its third edge, because the RTL as
  // Yosys reads it can still show the random start state at the first two.
  bit reset_seen;
  int rst_low_cycles;
  int prst_low_cycles;

  always @(posedge clk) begin
    if (reset_seen && rst_n === 1'b0) begin
      rst_low_cycles <= rst_low_cycles + 1;
      if ((monitor_on || rst_low_cycles >= 2) && cell_valid !== 4'h0) begin
        report_error($sformatf("cell_valid %b during rst_n", cell_valid));
      end
    end else begin
      rst_low_cycles <= 0;
    end
  end

  always @(posedge pclk) begin
    if (reset_seen && presetn === 1'b0) begin
      prst_low_cycles <= prst_low_cycles + 1;
      if ((monitor_on || prst_low_cycles >= 2) && {apb_pready, apb_pslverr} !== 2'b00) begin
        report_error($sformatf("pready %b pslverr %b during presetn", apb_pready, apb_pslverr));
      end
    end else begin
      prst_low_cycles <= 0;
    end
  end

  // Both resets assert asynchronously, so a reset in mid-traffic clears the
  // outputs before the next clock edge
  always @(negedge rst_n) begin
    if (monitor_on) begin
      #0.01;
      if (cell_valid !== 4'h0) begin
        report_error($sformatf("cell_valid %b just after rst_n fell", cell_valid));
      end
    end
  end

  always @(negedge presetn) begin
    if (monitor_on) begin
      #0.01;
      if ({apb_pready, apb_pslverr} !== 2'b00) begin
        report_error($sformatf("pready %b pslverr %b just after presetn fell", apb_pready, apb_pslverr));
      end
    end
  end

  // pready is 0 until the pclk domain leaves reset on the second edge after
  // presetn rises, and 1 in every cycle from the third edge on, because the
  // slave has no wait states
  int prst_high_edges;

  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      prst_high_edges <= 0;
    end else if (prst_high_edges < 3) begin
      prst_high_edges <= prst_high_edges + 1;
    end
  end

  always @(negedge pclk) begin
    if (monitor_on && presetn === 1'b1) begin
      if (prst_high_edges < 2 && {apb_pready, apb_pslverr} !== 2'b00) begin
        report_error($sformatf("pready %b pslverr %b %0d edges after presetn rose",
                               apb_pready, apb_pslverr, prst_high_edges));
      end
      if (prst_high_edges >= 3 && apb_pready !== 1'b1) begin
        report_error($sformatf("pready %b with the pclk domain out of reset", apb_pready));
      end
    end
  end

  // No cell leaves before the zero sweep of 512 addresses has ended, and
  // the top itself leaves reset two edges after rst_n rises
  localparam int RESET_QUIET_EDGES = 2 + 512;

  int rst_high_edges;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      rst_high_edges <= 0;
    end else if (rst_high_edges < RESET_QUIET_EDGES) begin
      rst_high_edges <= rst_high_edges + 1;
    end
  end

  always @(negedge clk) begin
    if (reset_seen && rst_n === 1'b1 && rst_high_edges < RESET_QUIET_EDGES
        && cell_valid !== 4'h0) begin
      report_error($sformatf("cell_valid %b %0d edges after rst_n rose", cell_valid, rst_high_edges));
    end
  end

  task automatic apb_post(input int kind, input logic [11:0] addr, input logic [31:0] data,
                          input logic [31:0] mask, input logic slverr, input int delay,
                          input int length, input logic zero_ok = 1'b0);
    apb_request_t request;
    request.kind    = kind;
    request.addr    = addr;
    request.data    = data;
    request.mask    = mask;
    request.slverr  = slverr;
    request.zero_ok = zero_ok;
    request.delay   = delay;
    request.length  = length;
    apb_queue.push_back(request);
  endtask

  task automatic apb_wait_idle();
    do begin
      @(negedge clk);
    end while (apb_queue.size() > 0 || apb_busy);
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Stream state: one strip every five cycles with its encoder sample ahead
  bit          stream_active;
  longint      stream_start;
  int          stream_count;
  int          stream_lead;
  logic [21:0] stream_angle;
  logic [21:0] stream_angle_step;
  logic [31:0] stream_state;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // Pixels of the stream never reach full scale
  function automatic logic [11:0] stream_pixel(input logic [31:0] value);
    logic [11:0] pixel;
    pixel = value[19:8];
    if (pixel == 12'hFFF) begin
      pixel = 12'hFFE;
    end
    return pixel;
  endfunction

  task automatic drive_stream(input longint now);
    longint offset;
    int     strip;
    int     pixel;
    if (!stream_active) begin
      return;
    end
    offset = now - stream_start;

    // Encoder sample of strip offset/5
    if (offset >= 0 && offset % 5 == 0 && offset / 5 < stream_count) begin
      enc_valid = 1'b1;
      enc_angle = stream_angle + stream_angle_step * 22'(offset / 5);
    end

    // Pixels
    offset = offset - stream_lead;
    if (offset >= 0 && offset < 5 * stream_count) begin
      strip = int'(offset / 5);
      pixel = int'(offset % 5);
      if (pixel < 4) begin
        pix_valid = 4'hF;
        pix_first = pixel == 0 ? 4'hF : 4'h0;
        for (int c = 0; c < 4; c++) begin
          stream_state = xorshift(stream_state);
          pix_data[12*c +: 12] = stream_pixel(stream_state);
        end
      end
    end
    if (offset >= 5 * stream_count) begin
      stream_active = 1'b0;
    end
  endtask

  // Explicit strip: four base values, per pixel or per channel, plus noise
  bit          strip_active;
  longint      strip_start;
  logic [87:0] strip_payload;
  logic [31:0] strip_state;

  function automatic logic [11:0] strip_pixel(input logic [11:0] base, input logic [31:0] value,
                                               input int bits);
    int level;
    int mask;
    mask  = (1 << bits) - 1;
    level = int'(base) + (int'(value >> 8) & mask) - (mask + 1) / 2;
    if (level < 0) begin
      level = 0;
    end
    if (level > 4094) begin
      level = 4094;
    end
    return 12'(level);
  endfunction

  task automatic drive_strip(input longint now);
    int pixel;
    int bits;
    logic [11:0] base;
    if (!strip_active) begin
      return;
    end
    pixel = int'(now - strip_start);
    if (pixel < 0 || pixel > 3) begin
      strip_active = 1'b0;
      return;
    end
    bits = int'(strip_payload[68:65]);
    pix_valid = 4'hF;
    pix_first = pixel == 0 ? 4'hF : 4'h0;
    for (int c = 0; c < 4; c++) begin
      strip_state = xorshift(strip_state);
      if (strip_payload[64]) begin
        base = strip_payload[12*c +: 12];
      end else begin
        base = strip_payload[12*pixel +: 12];
      end
      pix_data[12*c +: 12] = strip_pixel(base, strip_state, bits);
    end
  endtask

  task automatic drive_idle();
    pix_valid = 4'h0;
    pix_first = 4'h0;
    pix_data  = 48'd0;
    enc_valid = 1'b0;
    enc_angle = 22'd0;
  endtask

  // ==========================================================================
  // Command interpreter
  // ==========================================================================

  longint epoch_start;
  longint reset_release;

  task automatic start_epoch();
    epoch_start = cycle;
  endtask

  task automatic poll(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask,
                      input int limit);
    longint deadline;
    deadline = cycle + longint'(limit);
    forever begin
      poll_done = 1'b0;
      apb_post(APB_POLL, addr, 32'd0, 32'd0, 1'b0, 0, 0);
      while (!poll_done) begin
        @(negedge clk);
        if (cycle > deadline) begin
          finish_fail($sformatf("poll of %03h for %08h under %08h timed out, last %08h",
                                addr, value, mask, poll_data));
        end
      end
      if ((poll_data & mask) == (value & mask)) begin
        break;
      end
    end
  endtask

  initial begin : main
    logic [127:0] command;
    logic [7:0]   opcode;
    logic [87:0]  payload;
    longint       stamp;
    longint       now;
    int           index;

    monitor_on       = 1'b0;
    reset_seen       = 1'b0;
    rst_low_cycles   = 0;
    prst_low_cycles  = 0;
    rst_high_edges   = RESET_QUIET_EDGES;
    prst_high_edges  = 3;
    error_count      = 0;
    read_if_high     = 0;
    read_if_low      = 0;
    emitted_count    = 0;
    unexpected_count = 0;
    quiet_cells      = 1'b0;
    finished         = 1'b0;
    cycle            = 0;
    figure_start_cycle = -1;
    figure_stop_cycle  = -1;
    stream_active    = 1'b0;
    strip_active     = 1'b0;
    reset_release    = -1;

    // Both resets fall after time zero, so that every asynchronous reset
    // sees an edge even in flops whose clock is gated off at the start.
    rst_n       = 1'b1;
    presetn     = 1'b1;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = 7'd0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 12'd0;
    apb_pwdata  = 32'd0;
    drive_idle();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    verbose = $test$plusargs("verbose");
    load_vectors();

    // Optional scan-mode prelude; the logic is in an arbitrary state after it
    if ($test$plusargs("scan_prelude")) begin
      test_mode = 1'b1;
      scan_en   = 1'b1;
      for (int i = 0; i < 40; i++) begin
        @(negedge clk);
        scan_in = 7'($urandom);
        rst_n   = (i % 16) != 5;
        presetn = (i % 16) != 9;
      end
      scan_en = 1'b0;
      repeat (2) @(negedge clk);
      test_mode = 1'b0;
      rst_n     = 1'b1;
      presetn   = 1'b1;
      scan_in   = 7'd0;
    end

    // Both resets, longer than their minimum
    #1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    reset_seen = 1'b1;
    repeat (20) @(negedge clk);
    presetn = 1'b1;
    rst_n   = 1'b1;
    monitor_on = 1'b1;
    start_epoch();

    index = 1;
    forever begin
      now = cycle - epoch_start;
      drive_idle();
      if (reset_release >= 0 && now == reset_release) begin
        rst_n = 1'b1;
        reset_release = -1;
      end
      drive_stream(now);
      drive_strip(now);

      while (1) begin
        command = commands[index];
        stamp   = longint'(command[127:96]);
        opcode  = command[95:88];
        payload = command[87:0];
        if (stamp > now) begin
          break;
        end
        if (stamp < now) begin
          finish_fail($sformatf("command %0d stamped %0d applied late at %0d", index, stamp, now));
        end
        index++;
        case (opcode)
          OP_PIX: begin
            pix_data  = payload[47:0];
            pix_first = payload[51:48];
            pix_valid = payload[55:52];
          end
          OP_ENC: begin
            enc_valid = 1'b1;
            enc_angle = payload[21:0];
          end
          OP_STREAM: begin
            stream_active     = 1'b1;
            stream_start      = now;
            stream_count      = int'(payload[15:0]);
            stream_angle      = payload[37:16];
            stream_angle_step = payload[59:38];
            stream_lead       = int'(payload[65:60]);
            stream_state      = {16'h9E37, payload[81:66]};
            drive_stream(now);
          end
          OP_STRIP: begin
            strip_active  = 1'b1;
            strip_start   = now;
            strip_payload = payload;
            strip_state   = {16'hA5C3, payload[63:48]};
            drive_strip(now);
          end
          OP_APB_WRITE: begin
            apb_post(APB_WRITE, payload[11:0], payload[43:12], 32'd0, payload[44], 0, 0);
          end
          OP_APB_READ: begin
            apb_post(APB_READ, payload[11:0], payload[43:12], payload[75:44], payload[76], 0, 0,
                     payload[77]);
          end
          OP_READ_IF: begin
            apb_request_t request;
            request.kind      = APB_READ_IF;
            request.addr      = payload[11:0];
            request.addr_b    = payload[23:12];
            request.threshold = payload[39:24];
            request.data      = {16'd0, payload[55:40]};
            request.value_low = payload[71:56];
            request.mask      = {16'd0, payload[87:72]};
            request.slverr    = 1'b0;
            request.zero_ok   = 1'b0;
            request.delay     = 0;
            request.length    = 0;
            apb_queue.push_back(request);
          end
          OP_APB_WAIT: begin
            apb_wait_idle();
            start_epoch();
            now = 0;
            drive_idle();
          end
          OP_POLL: begin
            poll(payload[11:0], payload[43:12], payload[75:44], int'(payload[87:76]) * 64);
            start_epoch();
            now = 0;
            drive_idle();
          end
          OP_RESET_CLK: begin
            rst_n = 1'b0;
            reset_release = now + longint'(payload[15:0]);
          end
          OP_RESET_APB: begin
            apb_post(APB_RESET, 12'd0, 32'd0, 32'd0, 1'b0, 0, int'(payload[15:0]));
          end
          OP_WRITE_RST: begin
            // Write, then the main reset a set number of cycles after the write completes
            longint done_before;
            done_before = apb_done_count + longint'(apb_queue.size()) + (apb_busy ? 1 : 0);
            apb_post(APB_WRITE, payload[11:0], payload[43:12], 32'd0, 1'b0, 0, 0);
            while (apb_done_count <= done_before) begin
              @(posedge clk);
            end
            repeat (int'(payload[55:48])) @(posedge clk);
            @(negedge clk);
            rst_n = 1'b0;
            repeat (int'(payload[71:56])) @(negedge clk);
            rst_n = 1'b1;
            start_epoch();
            now = 0;
            drive_idle();
          end
          OP_WRITE_PRST: begin
            apb_post(APB_WRITE_PRST, payload[11:0], payload[43:12], 32'd0, 1'b0,
                     int'(payload[55:48]), int'(payload[71:56]));
          end
          OP_QUIET_CELLS: begin
            quiet_cells = payload[0];
          end
          OP_FIGURE_START: begin
            figure_start_cycle = cycle;
            figure_stream_strips = int'(payload[15:0]);
          end
          OP_FIGURE_STOP: begin
            figure_stop_cycle = cycle;
          end
          OP_CHECK_CELLS: begin
            check_cells(1'b0);
          end
          OP_END: begin
            finished = 1'b1;
          end
          default: begin
            finish_fail($sformatf("command %0d has unknown opcode %02h", index - 1, opcode));
          end
        endcase
        if (finished) begin
          break;
        end
      end
      if (finished) begin
        break;
      end
      @(negedge clk);
    end

    // Final checks
    apb_wait_idle();
    repeat (8) @(negedge clk);
    check_cells(1'b1);
    if (figure_start_cycle >= 0) begin
      longint figure_cycles;
      figure_cycles = figure_stop_cycle - figure_start_cycle;
      count_figure_strips(figure_stream_strips);
      $display("INFO stream strips counted %0d over %0d cycles", figure_strips, figure_cycles);
      $display("FIGURE strips_per_kcycle %0d", longint'(figure_strips) * 1000 / figure_cycles);
    end
    if (read_if_high + read_if_low > 0) begin
      $display("INFO conditional reads: %0d at or above their threshold, %0d below",
               read_if_high, read_if_low);
    end
    $display("FIGURE cycles %0d", cycle);
    if (error_count > 0) begin
      $display("INFO %0d errors", error_count);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  always @(posedge clk) begin
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      finish_fail($sformatf("watchdog expired after %0d cycles", cycle));
    end
  end

endmodule
