// ============================================================================
// latency_tb.sv
// Pixel latency probe through all four partitions
// ============================================================================

`timescale 1ns/1ps

module latency_tb;

  localparam real CLK_PERIOD  = 8.51;
  localparam real PCLK_PERIOD = 20.0;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [3:0]   pix_valid = '0;
  logic [3:0]   pix_first = '0;
  logic [47:0]  pix_data = '0;
  logic         enc_valid = 1'b0;
  logic [21:0]  enc_angle = '0;
  logic [3:0]   cell_valid;
  logic [63:0]  cell_x;
  logic [63:0]  cell_y;
  logic [127:0] cell_data;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [6:0]   scan_out;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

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
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (7'd0),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Edge count and bank update writes
  // --------------------------------------------------------------------------
  longint edge_count = 0;
  longint last_write [4];
  int     writes [4];

  always @(posedge clk) edge_count <= edge_count + 1;

  // An update write is sampled half a cycle ahead of the edge that makes it
  logic [3:0] update_write [4];

  assign update_write[0] = {dut.u_chan0.g_bank[3].u_engine.add_update & dut.u_chan0.g_bank[3].u_engine.write_enable,
                            dut.u_chan0.g_bank[2].u_engine.add_update & dut.u_chan0.g_bank[2].u_engine.write_enable,
                            dut.u_chan0.g_bank[1].u_engine.add_update & dut.u_chan0.g_bank[1].u_engine.write_enable,
                            dut.u_chan0.g_bank[0].u_engine.add_update & dut.u_chan0.g_bank[0].u_engine.write_enable};
  assign update_write[1] = {dut.u_chan1.g_bank[3].u_engine.add_update & dut.u_chan1.g_bank[3].u_engine.write_enable,
                            dut.u_chan1.g_bank[2].u_engine.add_update & dut.u_chan1.g_bank[2].u_engine.write_enable,
                            dut.u_chan1.g_bank[1].u_engine.add_update & dut.u_chan1.g_bank[1].u_engine.write_enable,
                            dut.u_chan1.g_bank[0].u_engine.add_update & dut.u_chan1.g_bank[0].u_engine.write_enable};
  assign update_write[2] = {dut.u_chan2.g_bank[3].u_engine.add_update & dut.u_chan2.g_bank[3].u_engine.write_enable,
                            dut.u_chan2.g_bank[2].u_engine.add_update & dut.u_chan2.g_bank[2].u_engine.write_enable,
                            dut.u_chan2.g_bank[1].u_engine.add_update & dut.u_chan2.g_bank[1].u_engine.write_enable,
                            dut.u_chan2.g_bank[0].u_engine.add_update & dut.u_chan2.g_bank[0].u_engine.write_enable};
  assign update_write[3] = {dut.u_chan3.g_bank[3].u_engine.add_update & dut.u_chan3.g_bank[3].u_engine.write_enable,
                            dut.u_chan3.g_bank[2].u_engine.add_update & dut.u_chan3.g_bank[2].u_engine.write_enable,
                            dut.u_chan3.g_bank[1].u_engine.add_update & dut.u_chan3.g_bank[1].u_engine.write_enable,
                            dut.u_chan3.g_bank[0].u_engine.add_update & dut.u_chan3.g_bank[0].u_engine.write_enable};

  always @(negedge clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      if (|update_write[channel]) begin
        last_write[channel] = edge_count + 1;
        writes[channel] += $countones(update_write[channel]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // APB
  // --------------------------------------------------------------------------
  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_pwrite  = 1'b1;
    apb_paddr   = addr;
    apb_pwdata  = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    do @(posedge pclk); while (!apb_pready);
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_pwrite  = 1'b0;
    apb_paddr   = addr;
    @(negedge pclk);
    apb_penable = 1'b1;
    do @(posedge pclk); while (!apb_pready);
    data = apb_prdata;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // One strip after its encoder sample
  // --------------------------------------------------------------------------
  int     limit = 12;
  int     readout_delay = 20;
  longint pixel_cycle [4];
  logic [31:0] status;

  initial begin
    void'($value$plusargs("limit=%d", limit));
    for (int channel = 0; channel < 4; channel++) begin
      last_write[channel] = -1;
      writes[channel] = 0;
    end

    // Resets
    repeat (20) @(posedge clk);
    rst_n   = 1'b1;
    presetn = 1'b1;

    // Configuration: radius 200 cells, centre 32768, step 1.0, lag 4.0
    apb_write(12'h008, 32'd200 << 8);
    apb_write(12'h010, 32'd32768 << 8);
    apb_write(12'h014, 32'd32768 << 8);
    apb_write(12'h018, 32'd1024);
    apb_write(12'h01C, 32'd16);
    apb_write(12'h020, readout_delay);
    apb_write(12'h000, 32'd1);

    // Ready once the zero sweep and the copy are done
    status = '0;
    for (int poll = 0; poll < 400 && !status[0]; poll++) begin
      apb_read(12'h004, status);
    end
    if (!status[0]) begin
      $display("LATENCY FAIL never ready");
      $finish;
    end
    repeat (40) @(posedge clk);

    // Sample, then its strip on every channel one readout delay later
    @(negedge clk);
    enc_valid = 1'b1;
    enc_angle = 22'h05_5555;
    @(negedge clk);
    enc_valid = 1'b0;
    repeat (readout_delay - 1) @(negedge clk);
    for (int pixel = 0; pixel < 4; pixel++) begin
      pix_valid = 4'hF;
      pix_first = (pixel == 0) ? 4'hF : 4'h0;
      pix_data  = {4{12'd2000 + 12'(pixel)}};
      pixel_cycle[pixel] = edge_count;
      @(negedge clk);
    end
    pix_valid = '0;
    pix_first = '0;
    repeat (40) @(negedge clk);

    // Latency of pixel 3 to its channel's last update write
    begin
      int worst;
      worst = 0;
      for (int channel = 0; channel < 4; channel++) begin
        int latency;
        latency = int'(last_write[channel] - pixel_cycle[3]);
        $display("channel %0d  update writes %0d  last write at edge %0d  latency %0d cycles",
                 channel, writes[channel], last_write[channel], latency);
        if (writes[channel] != 16) begin
          $display("LATENCY FAIL channel %0d made %0d update writes, 16 expected", channel, writes[channel]);
          $finish;
        end
        if (latency > worst) worst = latency;
      end
      $display("FIGURE pixel_latency_cycles %0d", worst);
      if (worst > limit) begin
        $display("LATENCY FAIL %0d cycles against the limit of %0d", worst, limit);
      end else begin
        $display("LATENCY PASS %0d cycles, limit %0d", worst, limit);
      end
    end
    $finish;
  end

  initial begin
    #200000;
    $display("LATENCY FAIL watchdog");
    $finish;
  end

endmodule
