# ============================================================================
# saturated_pixel.patch
# Full-scale pixels add nothing to the grid
# ============================================================================

diff --git a/doc/interface.rst b/doc/interface.rst
index 73d6b91..8ba72d6 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -635,6 +635,10 @@ Bank cell        pixel update and drain clear      Slot order. The drain sees ev
                                                    earlier slots, a later update adds to zero.
 Bank cell        update and end-of-scan read       Cannot meet, no strip is accepted during the flush.
 Bank cell        drain and zero sweep              Drains during the sweep are dropped.
+Bank cell        full-scale update between         The full-scale update writes nothing. The others
+                 updates of the same cell          add as if it were absent.
+Bank cell        full-scale pixel in an aborted    Nothing of the strip is written, as for any
+                 strip                             aborted strip.
 Bank port A      pixel reads and drain read        One per cycle by slot. The four cells of a pixel,
                                                    and of a drain block, lie in four banks.
 History word     read and write of one bin         Read once and held on entering the bin, then the
@@ -652,6 +656,8 @@ STATUS flag      clear landing and a set in the    Set wins.
 saturated flag   clear landing in cycle L and a    Set wins. A saturating pixel before cycle L - 6
                  saturating pixel on ``pix_`` in    is cleared, and one after it sets the flag again.
                  cycle L - 6
+saturated flag   full-scale update on a cell that  Not set. A later update below full scale that
+                 it would overflow                 overflows the cell sets it.
 Counter          several events in one cycle       Each is counted, the counter holds at 0xFFFF.
 APB              transfer during presetn           pready is 0, no transfer.
 APB              transfer during rst_n alone       Accepted, writes land after rst_n ends.
@@ -810,6 +816,14 @@ If sum' > 2^20 - 1 or wgt' > 4095, the cell is written back unchanged and the
 partition's saturated flag is set. An update with w = 0 writes the cell back
 unchanged. A drain or end-of-scan read writes 0.
 
+A pixel at full scale (p = 4095) is saturated. Each of its four updates
+leaves the cell unchanged and never sets the saturated flag, even where sum'
+or wgt' would exceed its field. A cell that only full-scale pixels reach
+therefore stays 0 and is not emitted by a drain or the end-of-scan sweep. The
+rule applies to the grid alone. The strip checks, STRIPS and the correlator
+sample of section 13.6 take a full-scale pixel at its value, and its strip is
+complete, drained and timed like any other.
+
 13.6 Correlator
 ~~~~~~~~~~~~~~~
 
diff --git a/doc/specification.rst b/doc/specification.rst
index 1052e71..921eeb7 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -233,6 +233,20 @@ write port is one cycle by architecture. Drain clears are forwarded in the
 same way as writes of zero. The two fields saturate together, so that the
 mean of a saturated cell stays exact (DR-14).
 
+A pixel at full-scale code (4095) is saturated and adds nothing to the grid.
+Each bank engine drops such an update as it enters the read stage, the stage
+in which an abort also drops updates. The read is made, but no write follows,
+so the cell keeps its value and the saturated flag is not set. The pending
+writes of the cell stay in the forward registers, and an update one or two
+cycles later adds to them as if the full-scale update had not been there. The
+gate sits in front of the read stage register, outside the accumulate loop,
+and adds no register, so the pixel latency of section 2.2 and the throughput
+of section 1.2 are unchanged. On the changed RTL the latency probe still
+measures 11 cycles, and the full-scale stream of the bench run
+``test=saturation`` counts 200 strips per 1,000 cycles. The Murphi model was
+not extended for the rule, because a dropped update leaves an idle slot in the
+bank pipeline, and the model already lets any cycle carry no request.
+
 The forwarding, clearing and abort rules were modelled in Murphi before the
 bank engine's RTL, cycle by cycle, and ``make model`` runs the model outside
 CI. The model has one bank of two addresses and one-bit intensity and weight
@@ -1142,11 +1156,15 @@ every chain.
 10. ECO Provision
 -----------------
 
-A late change to the weight path is expected after sign-off. Pixels at
-full-scale code are saturated and will have to add neither intensity nor
-weight, which gates the update in the bank engines. The change lands as an
-ECO in the partition master with the outline, pins and top untouched. The
-bank engine's multiplier and weight inputs therefore sit beside each bank
-SRAM, and each bank engine has a group of spare cells (gates and one flop)
-placed beside its weight path from the first placement, so that the change
-needs only local routing.
+The full-scale rule of section 2.3 came after sign-off and lands as an ECO
+in the partition master, with the outline, pins and top untouched. The bank
+engine's multiplier and weight inputs sit beside each bank SRAM, and each
+bank engine has a group of spare cells (gates and one flop) placed beside its
+weight path from the first placement.
+
+The logic of the change is a 12-input AND of the update pixel and one gate
+on the input of each engine's read stage update flag. It adds no register.
+The update pixel is one bus shared by the four engines, so the AND is needed
+once per partition. The ten logic cells of one spare group cannot form the
+AND together with its gate, so the AND has to be taken from the spares of
+more than one group or from new cells.
diff --git a/model/tda_reference.py b/model/tda_reference.py
index b6e81de..995dbae 100644
--- a/model/tda_reference.py
+++ b/model/tda_reference.py
@@ -80,6 +80,9 @@ TRACK_UPDATE = 1897
 # Cells drained this many cycles before rst_n may be lost with the output path
 RESET_LOSS_WINDOW = 40
 
+# Pixel code of a saturated pixel, which adds nothing to the grid
+FULL_SCALE = 0xFFF
+
 
 def signed_field(value, bits):
     return geo.wrap_signed(value, bits)
@@ -673,6 +676,8 @@ class TdaModel:
         self.correlate_strip(time, strip)
 
     def update_cell(self, channel, cell_x, cell_y, pixel, weight, tag):
+        if pixel == FULL_SCALE:
+            return
         key = (geo.bank_of(cell_x, cell_y), geo.bank_address(cell_x, cell_y))
         cell = self.grid[channel].get(key, [0, 0, None, None])
         intensity, total, saturated = geo.cell_update(cell[0], cell[1], pixel, weight)
diff --git a/rtl/tda_bank_engine.sv b/rtl/tda_bank_engine.sv
index 28fd270..76d9cba 100644
--- a/rtl/tda_bank_engine.sv
+++ b/rtl/tda_bank_engine.sv
@@ -47,6 +47,12 @@ module tda_bank_engine
   assign read_enable  = update_valid | (clear_valid & clear_emit);
   assign read_address = update_valid ? update_address : clear_address;
 
+  // A full-scale pixel is saturated. Its update is dropped here like an
+  // aborted one, so no write is made and the pending writes stay forwarded.
+  logic full_scale;
+
+  assign full_scale = &update_pixel;
+
   // Read stage, the product starts here
   logic                      read_update;
   logic                      read_clear;
@@ -66,7 +72,7 @@ module tda_bank_engine
       read_pixel         <= '0;
       read_weight        <= '0;
     end else begin
-      read_update        <= update_valid & ~(cancel & (update_tag == cancel_tag));
+      read_update        <= update_valid & ~full_scale & ~(cancel & (update_tag == cancel_tag));
       read_clear         <= clear_valid & ~update_valid;
       read_emit          <= clear_valid & clear_emit & ~update_valid;
       read_tag           <= update_tag;
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 940b0a2..70d95cd 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -203,6 +203,16 @@ class Scenario:
             if tag is not None:
                 self.event(stamp + index, "tag", tag)
 
+    def pixel_strips(self, stamp, count, angle, angle_step, lead, pixels, tagged=False):
+        """One strip every five cycles with explicit pixels, pixels(strip, k) per channel."""
+        for strip in range(count):
+            self.encoder(stamp + 5 * strip, angle + angle_step * strip)
+            begin = stamp + lead + 5 * strip
+            for index in range(4):
+                self.pixel_cycle(begin + index, 0xF, 0xF if index == 0 else 0,
+                                 pixels(strip, index), tag=strip if tagged else None)
+        return stamp + lead + 5 * count
+
     def random_levels(self, low=200, high=3800):
         return [int(v) for v in self.rng.integers(low, high, 4)]
 
@@ -859,7 +869,7 @@ def case_strips(seed):
 
 
 def case_saturation(seed):
-    """Slow scan saturating the weight, sticky flags and their clear."""
+    """Slow scan saturating the weight, sticky flags and their clear, full-scale pixels."""
     scenario = Scenario("saturation", seed)
     start(scenario, radius_cells=1000, readout_delay=24)
     levels = (2048, 4000, 100, 0)
@@ -888,9 +898,171 @@ def case_saturation(seed):
     scenario.check_registers([STATUS])
     scenario.disable_and_flush()
     scenario.check_counters()
+
+    full_scale_saturation(scenario)
+    full_scale_strips(scenario)
     return scenario
 
 
+FULL = ref.FULL_SCALE
+
+# Full-scale pixels of each strip, as bit k for pixel k, over pixels that
+# update one cell one, two and three cycles apart
+FORWARD_PATTERNS = (0b0010, 0b0100, 0b0101, 0b0110, 0b1010, 0b1001, 0b0001,
+                    0b1000, 0b1110, 0b0111, 0b1011, 0b0000)
+
+
+def full_scale_run(scenario, count, pixels, angle, advance=0.15, tagged=False):
+    """A moving scan of explicit strips, ended by the end-of-scan sweep."""
+    scenario.configure([(CTRL, 1)])
+    lead = 24
+    origin = scenario.now()
+    if tagged:
+        scenario.emit(origin + lead, OP_FIGURE_START, count)
+    end = scenario.pixel_strips(origin, count, angle, angle_for_advance(1000, advance), lead,
+                                pixels, tagged)
+    if tagged:
+        scenario.emit(end, OP_FIGURE_STOP)
+    scenario.advance(end)
+    scenario.settle()
+    if scenario.model.overspeed:
+        raise ref.ScenarioError("full-scale strips cross the speed limit")
+    scenario.disable_and_flush()
+    scenario.check_counters()
+
+
+def full_scale_strips(scenario):
+    """Full-scale pixels alone, mixed with 4094, between forwarded updates and aborted."""
+    rng = scenario.rng
+
+    def level():
+        return int(rng.integers(200, 3800))
+
+    # One full-scale pixel in every strip position on every channel, four at
+    # once, and a closing stretch of channel 3 whose front cells only
+    # full-scale pixels reach
+    def alone(strip, index):
+        data = [level() for _ in range(4)]
+        if 8 <= strip < 24 and (strip - 8) % 4 == index:
+            data[(strip - 8) // 4] = FULL
+        if strip == 28 + index:
+            data = [FULL] * 4
+        if strip >= 44:
+            data[3] = FULL
+        return data
+
+    full_scale_run(scenario, 64, alone, 0x1E4000)
+
+    # Full-scale pixels beside pixels at 4094, which still add
+    def mixed(strip, index):
+        return [4094 if (strip + index + channel) % 2 else FULL for channel in range(4)]
+
+    full_scale_run(scenario, 60, mixed, 0x1E8000)
+
+    # A quarter-cell step puts the four pixels of a strip on one cell, so
+    # full-scale pixels fall between updates that the bank engine forwards
+    scenario.configure(base_settings(radius_cells=1000, readout_delay=24, pixel_step=256,
+                                     drain_lag=64, enable=False))
+
+    def forwarded(strip, index):
+        data = [level() for _ in range(4)]
+        for channel in range(4):
+            pattern = FORWARD_PATTERNS[(strip + 3 * channel) % len(FORWARD_PATTERNS)]
+            if pattern >> index & 1:
+                data[channel] = FULL
+        return data
+
+    full_scale_run(scenario, 96, forwarded, 0x1EC000)
+    scenario.configure(base_settings(radius_cells=1000, readout_delay=24, enable=False))
+
+    # Aborts in the slots of pixels 1, 2 and 3 after full-scale pixels, each
+    # aborted strip followed by a complete one
+    scenario.configure([(CTRL, 1)])
+    delay = 24
+    angle = 0x1F0000
+    step = angle_for_advance(1000, 0.12)
+    origin = scenario.now() + 30
+    for number in range(12):
+        begin = origin + 10 * number
+        scenario.encoder(begin - delay, angle + step * 2 * number)
+        scenario.encoder(begin + 5 - delay, angle + step * (2 * number + 1))
+        slot = 1 + number % 3
+        for index in range(slot):
+            data = [level() for _ in range(4)]
+            data[(number + index) % 4] = FULL
+            if number >= 6:
+                data[(number + index + 2) % 4] = FULL
+            scenario.pixel_cycle(begin + index, 0xF, 0xF if index == 0 else 0, data)
+        for index in range(4):
+            data = [level() for _ in range(4)]
+            data[(number + 3 * index) % 4] = FULL
+            scenario.pixel_cycle(begin + 5 + index, 0xF, 0xF if index == 0 else 0, data)
+    scenario.advance(origin + 120)
+    scenario.settle()
+    if scenario.model.counters[DROPPED] != 12:
+        raise ref.ScenarioError("full-scale aborts are not all counted")
+    scenario.check_counters()
+    scenario.configure([(STATUS, ref.STATUS_STRIP_ERROR)])
+    scenario.disable_and_flush()
+    scenario.check_counters()
+
+    # Sustained stream at the full rate, a quarter of the pixels at full
+    # scale and an eighth at 4094
+    def sustained(strip, index):
+        data = []
+        for _ in range(4):
+            draw = int(rng.integers(0, 8))
+            data.append(FULL if draw < 2 else 4094 if draw == 2 else int(rng.integers(0, 4094)))
+        return data
+
+    complete = scenario.model.counters[STRIPS]
+    full_scale_run(scenario, 400, sustained, 0x0C0000, tagged=True)
+    if scenario.model.counters[STRIPS] != complete + 400:
+        raise ref.ScenarioError("full-scale stream strips not all complete")
+
+
+def full_scale_saturation(scenario):
+    """Slow scan of full-scale pixels beside saturating cells, flags and the sweep."""
+    scenario.configure([(STATUS, 0xF0), (CTRL, 1)])
+    scenario.check_registers([STATUS])
+    origin = scenario.now() + 30
+    angle = 0x1E0000
+
+    # Channel 0 only full scale, channel 1 at 4094, channel 2 half full
+    # scale, channel 3 at 1000 short of saturation and then full scale
+    def pixels(strip, index):
+        return [FULL, 4094, FULL if (strip + index) % 2 else 2048,
+                1000 if strip < 40 else FULL]
+
+    def strips(first, count, pick):
+        for strip in range(first, first + count):
+            begin = origin + 5 * strip
+            scenario.encoder(begin - 24, angle + strip)
+            for index in range(4):
+                scenario.pixel_cycle(begin + index, 0xF, 0xF if index == 0 else 0,
+                                     pick(strip, index))
+
+    strips(0, 160, pixels)
+    scenario.advance(origin + 5 * 160)
+    scenario.settle()
+    if scenario.model.saturated != [False, True, True, False]:
+        raise ref.ScenarioError("full-scale saturation flags differ from the plan")
+    scenario.check_registers([STATUS])
+
+    # Full-scale pixels on saturated cells after the clear set no flag
+    scenario.configure([(STATUS, 0xF0)])
+    scenario.check_registers([STATUS])
+    origin = scenario.now() + 30 - 5 * 160
+    strips(160, 40, lambda strip, index: [FULL] * 4)
+    scenario.advance(origin + 5 * 200)
+    scenario.settle()
+    if any(scenario.model.saturated):
+        raise ref.ScenarioError("full-scale pixels set a saturated flag")
+    scenario.check_registers([STATUS])
+    scenario.disable_and_flush()
+    scenario.check_counters()
+
+
 def case_drain(seed):
     """Drain at the speed limit, at the smallest radius, and overspeed."""
     scenario = Scenario("drain", seed)
diff --git a/tests/tda_bank_tb.sv b/tests/tda_bank_tb.sv
index 8018007..80acc5c 100644
--- a/tests/tda_bank_tb.sv
+++ b/tests/tda_bank_tb.sv
@@ -18,6 +18,7 @@ module tda_bank_tb;
   localparam int RANDOM_CYCLES    = 12000;
   localparam int MAX_ERRORS       = 20;
   localparam int WATCHDOG_CYCLES  = 100000;
+  localparam int FULL_SCALE       = 4095;
 
   // ==========================================================================
   // Clock and DUT
@@ -109,6 +110,7 @@ module tda_bank_tb;
   int emit_count;
   int saturate_count;
   int cancelled_count;
+  int full_scale_count;
   int distance_count [4];
   int last_update_cycle [BANK_WORDS];
 
@@ -184,6 +186,12 @@ module tda_bank_tb;
       return;
     end
 
+    // A full-scale pixel is saturated and leaves the cell and the flag alone
+    if (request.pixel == PIXEL_BITS'(FULL_SCALE)) begin
+      full_scale_count++;
+      return;
+    end
+
     overflow = overflows(grid[request.address], request.pixel, request.weight);
     grid[request.address] = accumulate(grid[request.address], request.pixel, request.weight);
     if (overflow) begin
@@ -679,6 +687,105 @@ module tda_bank_tb;
     idle(3);
   endtask
 
+  // Full-scale pixels on saturating cells, in aborts and between forwarded updates
+  task automatic case_full_scale();
+    // A full-scale pixel that would overflow raises no event, the next unit still does
+    case_name = "full_scale_saturation";
+    new_strip();
+    for (int count = 0; count < 63; count++) begin
+      update(54, 2048, 64);
+    end
+    update(54, 2048, 63);
+    update(54, FULL_SCALE, 1);
+    update(54, FULL_SCALE, 64);
+    idle(2);
+    update(54, 16, 1);
+    update(54, FULL_SCALE, 64);
+    idle(3);
+    expect_cell(54, make_cell(63 * 8192 + 8064, 4095));
+    idle(3);
+
+    // A full-scale pixel on a cell one unit short of saturation leaves room for it
+    new_strip();
+    for (int count = 0; count < 63; count++) begin
+      update(55, 0, 64);
+    end
+    update(55, 0, 62);
+    update(55, FULL_SCALE, 64);
+    update(55, 4094, 1);
+    idle(3);
+    expect_cell(55, make_cell(255, 4095));
+    idle(3);
+
+    // Full-scale pixels in an aborted strip and in the strip before it
+    case_name = "full_scale_cancel";
+    new_strip();
+    update(56, 160, 16);
+    update(56, FULL_SCALE, 64);
+    new_strip();
+    update(56, FULL_SCALE, 64);
+    update(56, 320, 32);
+    update_cancel(56, FULL_SCALE, 32);
+    new_strip();
+    update(56, 16, 1);
+    idle(3);
+    expect_cell(56, make_cell(160 + 1, 17));
+    idle(3);
+
+    // Full-scale pixel one to three cycles from two updates of one cell
+    case_name = "full_scale_distance";
+    for (int lead = 0; lead < 3; lead++) begin
+      for (int trail = 0; trail < 3; trail++) begin
+        new_strip();
+        update(50, 160, 16);
+        idle(lead);
+        update(50, FULL_SCALE, 64);
+        idle(trail);
+        update(50, 320, 32);
+        idle(3);
+        expect_cell(50, make_cell(160 + 640, 48));
+        idle(3);
+      end
+    end
+
+    // One full-scale pixel in each position of four back-to-back updates
+    case_name = "full_scale_position";
+    for (int position = 0; position < 4; position++) begin
+      new_strip();
+      for (int pixel = 0; pixel < 4; pixel++) begin
+        update(51, pixel == position ? FULL_SCALE : 4094, 16);
+      end
+      expect_cell(51, make_cell(3 * 4094, 48));
+      idle(3);
+    end
+
+    // Two and three full-scale pixels around one that adds
+    new_strip();
+    update(52, FULL_SCALE, 64);
+    update(52, 16, 1);
+    update(52, FULL_SCALE, 64);
+    update(52, FULL_SCALE, 64);
+    idle(1);
+    update(52, 32, 1);
+    expect_cell(52, make_cell(3, 2));
+    idle(3);
+
+    // Drain at 0 to 3 cycles after a full-scale pixel, a later update adds to zero
+    case_name = "full_scale_drain";
+    for (int gap = 0; gap < 4; gap++) begin
+      new_strip();
+      update(53, 160, 16);
+      update(53, FULL_SCALE, 64);
+      idle(gap);
+      drain(53);
+      update(53, FULL_SCALE, 64);
+      update(53, 48, 1);
+      idle(3);
+      expect_cell(53, make_cell(3, 1));
+      idle(3);
+    end
+  endtask
+
   // ==========================================================================
   // Random traffic
   // ==========================================================================
@@ -703,6 +810,22 @@ module tda_bank_tb;
     return !older_strip_in_flight(older) && !older_strip_in_flight(pending);
   endfunction
 
+  // With a share of 0 the pixel takes one draw, as before full-scale pixels
+  // were added, so that the earlier phases keep their sequences
+  int full_scale_share;
+
+  function automatic int pick_pixel();
+    if (full_scale_share > 0) begin
+      if (int'($urandom_range(99)) < full_scale_share) begin
+        return FULL_SCALE;
+      end
+      if ($urandom_range(7) == 0) begin
+        return FULL_SCALE - 1;
+      end
+    end
+    return int'($urandom_range(4095));
+  endfunction
+
   // Strips of up to four pixels, drain slots, idle cycles and aborts; a heavy
   // phase lets cells reach saturation
   task automatic random_traffic(input int cycles, input logic heavy);
@@ -722,10 +845,10 @@ module tda_bank_tb;
           pixels = int'($urandom_range(1, 4));
           for (int pixel = 0; pixel < pixels; pixel++) begin
             if ($urandom_range(19) == 0 && pixel < 3 && may_cancel()) begin
-              update_cancel(pick_address(), int'($urandom_range(4095)), heavy ? int'($urandom_range(40, MAX_SHARE)) : int'($urandom_range(MAX_SHARE)));
+              update_cancel(pick_address(), pick_pixel(), heavy ? int'($urandom_range(40, MAX_SHARE)) : int'($urandom_range(MAX_SHARE)));
               break;
             end
-            update(pick_address(), int'($urandom_range(4095)), heavy ? int'($urandom_range(40, MAX_SHARE)) : int'($urandom_range(MAX_SHARE)));
+            update(pick_address(), pick_pixel(), heavy ? int'($urandom_range(40, MAX_SHARE)) : int'($urandom_range(MAX_SHARE)));
           end
         end
         6, 7: begin
@@ -776,6 +899,7 @@ module tda_bank_tb;
     clear_emit     = 1'b0;
     cycle          = 0;
     errors         = 0;
+    full_scale_share = 0;
     strip_tag      = 1'b0;
     strip_number   = 0;
     case_name      = "reset";
@@ -798,6 +922,7 @@ module tda_bank_tb;
     case_saturation();
     case_cancel();
     case_model();
+    case_full_scale();
 
     case_name = "directed_end";
     drain_all();
@@ -820,8 +945,15 @@ module tda_bank_tb;
     case_name = "final";
     drain_all();
 
-    $display("updates %0d, clears %0d, emits %0d, saturations %0d, cancelled %0d",
-             update_count, clear_count, emit_count, saturate_count, cancelled_count);
+    // Random traffic with a quarter of the pixels at full scale
+    full_scale_share = 25;
+    random_traffic(RANDOM_CYCLES / 2, 1'b0);
+    random_traffic(RANDOM_CYCLES / 4, 1'b1);
+    case_name = "full_scale_end";
+    drain_all();
+
+    $display("updates %0d, clears %0d, emits %0d, saturations %0d, cancelled %0d, full scale %0d",
+             update_count, clear_count, emit_count, saturate_count, cancelled_count, full_scale_count);
     $display("same-cell updates at distance 1..4 cycles: %0d %0d %0d %0d",
              distance_count[0], distance_count[1], distance_count[2], distance_count[3]);
     $display("cycles %0d", cycle);
