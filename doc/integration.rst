.. ============================================================================
.. integration.rst
.. Integration notes for the chip
.. ============================================================================

===============================
Tiang-TDA Integration Notes
===============================

1. Block
========

Tiang-TDA is delivered as one hard block ``tda_top`` in IHP SG13G2. It holds
its own logic, two history SRAMs and four placed instances of the hardened
channel partition ``tda_chan``. Signals use Metal1 to Metal5. The block's
supply straps reach TopMetal2, where the chip grid connects to them.

2. Hand-off Views
=================

The views below are built by ``make views`` from a clean checkout. None of
them is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Use
   * - ``tda_top.gds``
     - layout for the chip assembly, streamed with the kit's layer map
   * - ``tda_top.lef``
     - abstract for chip placement and routing
   * - ``tda_top_slow.lib``, ``tda_top_fast.lib``, ``tda_top_typ.lib``
     - timing models, each written in a session with one corner loaded
   * - ``tda_top.v``
     - final netlist, scan chains included
   * - ``tda_top_slow.spef``, ``tda_top_fast.spef``
     - extracted parasitics at maximum and minimum RC
   * - ``tda_top_func.sdc``, ``tda_top_shift.sdc``
     - constraints of the two modes

3. Clocks and Resets
====================

``clk`` (117.5 MHz) and ``pclk`` (50 MHz) are asynchronous to each other.
Both pins lie at the southwest corner, where the chip's clock generator is
placed. The block balances its own tree, so the chip must deliver each clock
to its pin with a sharp edge and no further balancing against other blocks
is needed for the block's internal paths. Port budgets count from the mean
clock arrival at the block's port registers, as the timing views state.

``rst_n`` and ``presetn`` are asserted asynchronously and released inside the
block through its own synchronizers. Each must be held low for at least 16
``clk`` cycles and 4 ``pclk`` periods. Either reset can be applied alone, and
the interface datasheet, section 9, gives what each does.

4. Programming Sequence
=======================

After both resets the registers hold their defaults and ``enable`` is 0. A
scan is started as follows:

1. Write R0, PITCH, CENTER_X, CENTER_Y, PIXEL_STEP, DRAIN_LAG and
   READOUT_DELAY.
2. Write ALPHA, BETA and TRACK_RADIUS, and set ``track_enable`` if the drift
   tracker is to run.
3. Set ``enable`` in CTRL and poll STATUS until ``ready`` is 1.

To end a scan, clear ``enable`` and poll STATUS until ``flush_busy`` is 0.
Every cell of the scan has then left the block.

The drift tracker measures each turn's radial shift from samples one pixel
apart. It holds the correction within half a cell over 200 turns only where
the image is close to linear between pixels, as it is when the optics
smooth it over about two pixels. Band-limiting to the pixel pitch alone is
not enough. On texture that bends between pixels the
measured shift falls short of the drift in every turn, and the correction
falls behind. No measurement of the samples can hold both kinds of texture,
because a texture that bends between the stored samples can give exactly the
samples of a linear one drifting at another rate (specification, section
4.4.1).

5. Scan and Test
================

In shift mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at
25 MHz. ``scan_in[6:0]`` and ``scan_out[6:0]`` carry seven chains. Chains 0
to 3 run through the four partitions in series, chains 4 and 5 hold the
top's other ``clk`` flops and chain 6 its ``pclk`` flops. The SRAMs are not
written while ``scan_en`` is 1.

6. Power
========

The static IR-drop limit of 3% per rail is shared as 1.5% inside the
partition and 1.5% in the top. The chip grid must feed the block's TopMetal2
straps so that the drop ahead of them is negligible against that share.

The worst static drops of the sign-off runs of top run 13e and the partition
of the same build are given below, as ``make ir-share`` reads them from the
two sign-off reports. The partition's drop counts from its TopMetal1 supply
pins, so a cell in a partition sees the sum of both levels.

==========  ====  ================  ========  ===============================
Level       Rail  Worst drop (mV)   Drop (%)  Worst point
==========  ====  ================  ========  ===============================
tda_top     VDD   1.59              0.1327    clock_top_delay_3228415
tda_top     VSS   1.57              0.1305    clock_top_delay_2528408
tda_chan    VDD   0.887             0.0739    clkbuf_0_clk_regs
tda_chan    VSS   0.750             0.0625    clkbuf_leaf_242_clk_regs
Sum         VDD                     0.2066
Sum         VSS                     0.1930
==========  ====  ================  ========  ===============================

Every level passes its share and both sums pass the 3% limit. The analysis
is static, with ideal supplies on the pin shapes of each level (36 per rail
on TopMetal2 in the top, 18 for VDD and 19 for VSS on TopMetal1 in the
partition). The percentages are taken against the 1.20 V supply stated in
the IR reports. The power of top run 13e is 220.96 mW, with each partition
counted at the 44.00 mW of its own sign-off run.

7. Partition Port Budgets
=========================

Every port of ``tda_chan`` except ``clk`` is budgeted against the mean
clock arrival at the partition's registers, as the Tiang-TDA Interface,
section 3.4, defines it. The windows that the partition's sign-off
configuration holds are listed in the following table. Each mode's
constraints must be at least as strict as its window. Every input is driven
by ``sg13g2_buf_4`` and every output is loaded with 10 fF.

==================================  ======  ================  =================
Ports                               Mode    Input min/max     Output min/max
==================================  ======  ================  =================
Lanes, rst_n, scan_en, test_mode    both    0.1 / 5.0 ns      -0.6 / 5.51 ns
scan_in, scan_out                   func    0.1 / 6.755 ns    -0.6 / 2.255 ns
scan_in, scan_out                   shift   0.1 / 22.5 ns     -0.6 / 18.0 ns
==================================  ======  ================  =================

The lane windows follow from the partition hops of the Tiang-TDA
Specification, section 8.3. Every lane bit is registered at the west edge
and every output leaves straight from such a register after crossing the
band, so an output is valid 3.0 ns after the mean clock (8.51 - 3.0 = 5.51 ns
of output delay) and changes no earlier than 0.6 ns (-0.6 ns). The
partitions stand in a row with 40 um channels (section 6.2), and each
neighbor's clock pin hangs off the south trunk on an unshared branch of
about 2.45 ns at the slow corner. With 0.2 ns for the spread of the mean
arrivals and 0.25 ns (slow) or 0.11 ns (fast) for 5% variation on both
branches, an input that is valid by 5.0 ns leaves 5.0 - 3.0 - 0.2 - 0.25 =
1.55 ns of setup margin, and an input that may change at 0.1 ns leaves a hold
margin of 0.05 ns at slow and 0.19 ns at fast. At the east end the cell
outputs of ``u_chan3`` use the same 3.0 ns against the top's output budget
of 8.51 - 3.8 - 0.25 = 4.46 ns, which leaves 1.26 ns after the spread for the
wire to the east pins. ``rst_n`` comes from the top's reset pipeline and is
timed under the lane budget.

Each partition scan chain ends on a lockup latch that opens on the falling
edge (Tiang-TDA Specification, section 9), so ``scan_out`` changes half a
period after the clock and ``scan_in`` is budgeted from the same half
period. The input window is the
half period plus 2.5 ns (4.255 + 2.5 = 6.755 ns in func, 20 + 2.5 = 22.5 ns in
shift at 40 ns) and the output window the half period less 2.0 ns (2.255 ns
and 18.0 ns). The specification does not derive the 2.5 ns and 2.0 ns terms.
They are the values of the partition's constraints.

8. Flat Timing
==============

``make flat-timing`` times the top and its four partitions flat in OpenSTA,
in one session for each mode (func, shift) and corner (slow, fast). A
session reads the final netlists of both levels, with one definition of the
partition for its four instances, and the extracted parasitics of the
corner. The top's SPEF is read before the partition's, because a top SPEF
read last replaces the nets that cross partition pins and leaves their
drivers almost without load. The clocks are propagated, and the top's
constraints of the mode take the port budgets from the mean arrival over the
registers of both levels. A session fails if more than ten loaded drivers
lack parasitics.

Every partition pin is grouped by what drives its net in the top. A pin
driven by another partition is a hop, named by its lane group, and a pin
driven by the top's logic or ports, or an output that reaches them, belongs
to the top-to-partition or partition-to-top group. Pins tied off in the top
are not timed. The worst setup and hold path of each of the 21 groups and of
all paths together are reported, and a group without a timed path fails.

All figures below come from top run 13e with the partition of the same
build. Every parasitic was annotated in all four sessions, and 240 partition
pins are tied off in the top. The least setup slack of each group class is
given in the following table, in ns.

====================================  =========  =========  ==========  ==========
Paths                                 func slow  func fast  shift slow  shift fast
====================================  =========  =========  ==========  ==========
Top to partition (4 groups)           1.295      2.938      17.176      18.683
Lanes east, pix, bc, cell (9 groups)  4.129      6.565      35.619      38.055
Scan east (3 groups)                  0.861      2.791      16.606      18.536
Status west (3 groups)                4.782      6.816      36.272      38.306
Partition to top (2 groups)           0.242      1.191      0.242       1.191
Top's own paths                       0.032      not found  not found   not found
====================================  =========  =========  ==========  ==========

The least hold slack of the same classes is given in the following table,
in ns.

====================================  =========  =========  ==========  ==========
Paths                                 func slow  func fast  shift slow  shift fast
====================================  =========  =========  ==========  ==========
Top to partition (4 groups)           1.450      0.576      1.450       0.576
Lanes east, pix, bc, cell (9 groups)  2.517      0.985      2.517       0.985
Status west (3 groups)                2.290      0.905      2.290       0.905
Scan east (3 groups)                  5.305      4.621      21.050      20.366
Partition to top (2 groups)           1.466      0.523      1.466       0.523
Top's own paths                       0.176      0.037      0.284       0.048
====================================  =========  =========  ==========  ==========

Every partition hop passes in both directions, in both modes at both
corners. The least setup slack of a hop, 0.242 ns, is the scan path from the
lockup latch of ``u_chan3`` to ``scan_out[0]``, and the least hold slack of a
hop is 0.523 ns from ``u_chan0`` to the top. The script reports no separate
group for the top's own paths, so their figures are those of the worst path
over the whole design where that path lies in the top. At func fast and in
both shift sessions the worst setup path is the hop to ``scan_out[0]``, so
the top's own least setup slack there was not found in the reports.

The run passes in every session. The top's own least setup slack is
0.032 ns at func slow, from the CORDIC's ``start_residual[23]`` to
``first_residual[19]``, and its least hold slack 0.037 ns at func fast into a
byte mask pin of a history SRAM. The top's sign-off of run 13e, which times
the partitions by their Liberty views and not flat, gives the same 0.032 ns
on the same path. Top run 13 failed here by 0.078 ns before the sizing round
of the route stage (run record of top runs 13d, 13e and 14).
The same four sessions on the top with the ECO partition
(``make flat-timing-eco``) pass as well, with every group within 40 ps of
these figures.

9. Clock Insertion and Skew
===========================

``make clock-insertion`` reads the same flat design and measures the rising
edge of each clock at every flop and SRAM clock pin of both levels (13,783
clock pins, 18 SRAMs among them). The lockup latches and the clock gates'
latches are not counted as sinks. Insertion is measured without the 5%
derates, because the limits are nominal and the budget margin holds the
variation. The results of top run 13e with the partition of the same build
are given in the following table.

=========================================  ========  ========  ========
Item                                       Slow      Fast      Limit
=========================================  ========  ========  ========
``clk`` insertion, worst sink              3.511 ns  1.576 ns  5.1 ns
``clk`` skew across both levels            0.656 ns  0.275 ns  0.7 ns
``clk`` spread of the level means          0.406 ns  0.176 ns
``pclk`` insertion, worst sink             1.017 ns  0.425 ns  5.1 ns
``pclk`` skew                              0.203 ns  0.086 ns  0.7 ns
=========================================  ========  ========  ========

The ``clk`` arrivals of each level, from the same run, are given in the
following table in ns.

=========  =====  =====================  =====================
Level      Sinks  Slow min/mean/max      Fast min/mean/max
=========  =====  =====================  =====================
top        5864   3.215 / 3.414 / 3.511  1.447 / 1.542 / 1.576
u_chan0    1801   2.910 / 3.064 / 3.139  1.304 / 1.368 / 1.396
u_chan1    1801   2.934 / 3.087 / 3.162  1.324 / 1.387 / 1.415
u_chan2    1801   2.868 / 3.021 / 3.096  1.302 / 1.366 / 1.393
u_chan3    1801   2.855 / 3.008 / 3.083  1.303 / 1.367 / 1.394
=========  =====  =====================  =====================

The partition's own tree, as its timing views in the same build report it
from the ``clk`` pin, is given in the following table. The skew is that of
the rising edge.

======  ===============  ===============  ========
Corner  Rise min/max     Fall min/max     Skew
======  ===============  ===============  ========
slow    1.132 / 1.491    1.191 / 1.548    0.359 ns
typ     0.721 / 0.946    0.770 / 0.996    0.225 ns
fast    0.499 / 0.647    0.523 / 0.674    0.149 ns
======  ===============  ===============  ========

Both limits hold at both corners, the skew at slow with 0.044 ns of margin,
against 0.240 ns in top run 10. The top's registers arrive 0.4 ns after the
partitions' at slow, against 0.23 ns in run 10. The top's tree is balanced
on placement estimates, which put the partition pins 0.21 ns later and the
top's sinks 0.18 ns earlier than the routed clock does (Tiang-TDA
Specification, section 8.2). Against the budgets of the same section, the
partition tree stays within 1.7 ns, but the skew across both levels
(0.656 ns against 0.5 ns), the spread of the level means (0.406 ns against
0.2 ns) and the
partition's own skew (0.359 ns against 0.3 ns) exceed theirs. The hop margins
of the specification, section 8.3, assume the 0.2 ns spread. The flat run of
section 8 times every hop with the measured arrivals and finds them all met.

10. Late Change
===============

After sign-off a pixel at full-scale code (4,095) is taken as saturated and
adds neither intensity nor weight to the grid. Each bank engine drops such an
update as it enters the read stage, where an aborted update is also dropped.
The read is made but no write follows, so the cell keeps its value and the
saturated flag is not set. The gate is a twelve-input AND of the update
pixel ahead of the ``read_update`` register, outside the accumulate loop,
and it adds no register. The outline, pins and top are unchanged.

The RTL, reference model, case generator and bank testbench changes are held
in ``eco/saturated_pixel.patch``. The frozen tree stays as it is, so that
make still rebuilds the signed-off database. The change is built as follows:

1. ``make eco-tree`` copies the committed files to ``build/eco/tree`` and
   applies the patch without fuzz, after a dry run, so that a patch that does
   not apply leaves no half-patched tree.
2. ``make eco-check`` runs the patched bank and top-level testbenches, the
   frozen cases on the patched RTL and the latency probe, and shows the
   frozen RTL failing on full-scale pixels alone.
3. ``make chan-eco`` synthesizes the patched tree with the project's own
   synthesis script, finds the changed registers by module, patches the
   change onto spare cells of the signed-off partition database within
   400 um, routes incrementally, and writes the netlist, GDS, parasitics,
   views, cost report and a compare check against the new netlist.
4. ``signoff run signoff/tda_chan_eco.toml`` signs off the ECO partition at
   the partition's limits, with outline, pins, pin order, ports, placement,
   clock tree, base layers and TopMetal1 held to the signed-off database.
5. ``make top-eco`` checks the ECO partition's outline and every pin against
   the top's partition master and streams the top's GDS again with the ECO
   layout. The top's own database is not changed.
6. ``make flat-timing-eco`` repeats the flat timing of section 8 with the ECO
   partition, and ``signoff run signoff/tda_top_eco.toml`` signs off the
   reassembled top.

``make signoff`` builds both ECO levels after the frozen ones, signs them
off and runs ``make flat-timing-eco`` and ``make chan-eco-check``.

The patch uses 13 spare cells (nand2, nor2, inv and mux2) of all four bank
groups on both partition runs, so it is metal-only. No cell is added, moved
or removed. The cost is given in the following table, first for ECO run 1 on
partition run 18 as the run record Channel Partition ECO Run 1, section 4,
gives it, then for the ECO on the partition of top run 13's build as its cost
report gives it. Slack is the worst slack of the whole partition, at
sign-off for run 18 and from the flow's own extraction for run 13's build.

=================================  ========================  ========================
Figure                             ECO run 1 on run 18       ECO in run 13's build
=================================  ========================  ========================
Spares used                        13                        13
Cells added                        0                         0
Signal wire before (um)            1,349,125                 1,353,775
Signal wire after (um)             1,357,602                 1,362,262
Setup WNS slow, before/after (ns)  +0.0863 / +0.0862         0.195 / 0.158
Hold WNS fast, before/after (ns)   +0.0459 / +0.0471         0.055 / 0.055
ECO sign-off                       SIGNOFF PASS, 30 checks   SIGNOFF PASS, 30 checks
=================================  ========================  ========================

The changed path to ``read_update`` has 4.184 ns of setup slack at slow and
0.465 ns of hold slack at fast in ECO run 1. In run 13's build the ECO
rerouted 51 nets and rewired 14 cells.

The top with the ECO partition was reassembled on top run 13e, timed flat
and signed off. In the flat run every group stays within 40 ps of top run
13e with the frozen partition, and every group passes (section 8). Sign-off
of the reassembled top ended in SIGNOFF OPEN with 29 checks passed. It leaves the same mutant item
open as top run 13e.

11. Integration Checks
======================

The state of the integration checks on top run 13e and the partition of the
same build is listed below.

- The partition signed off (SIGNOFF PASS, 29 checks), and the ECO partition
  on it as well (SIGNOFF PASS, 30 checks).
- Top run 13e did not sign off (SIGNOFF OPEN, 29 checks passed). Only mutants are open: 23 of
  30 caught, against 26. Setup passes at +0.032 ns at slow, hold at
  +0.037 ns at fast, and all 19 electrical items pass.
- The top with the ECO partition was reassembled, timed flat and signed off
  on top run 13e (section 10), with the same item open.
- The floorplan check of top run 13 passed all 85 items, and run 13e keeps
  its placement. Cells and history SRAMs fill 65.40% of the west region
  (1621.92 x 1171.80 um) against a target of 66% +/- 2.
- A build from an empty folder (top run 14) did not reproduce the top's
  placement and was stopped at -1.791 ns after its first repair round (run
  record of top runs 13d, 13e and 14, section 4).
- The next build from an empty folder, top run 16, repeats stage by stage,
  and the partition and its ECO gave SIGNOFF PASS in it (setup +0.196 ns,
  hold +0.052 ns). The top and the top with the ECO partition gave SIGNOFF
  FAIL: setup -0.663 ns on the CORDIC's first stage, three history SRAM
  data pins at up to 0.6056 ns of slew against 0.5952 ns, and mutants 23 of
  30. The top's floorplan check failed on utilization (68.04% of the west
  region). Flat timing passed every partition hop in both modes at both
  corners (least hop setup 0.372 ns at slow, least hop hold 0.457 ns at
  fast) and failed only on the top's own setup path; flat timing with the
  ECO partition stopped on that failure and was not compared. Clock
  insertion was 3.398 ns and skew 0.531 ns at slow, 1.512 ns and 0.202 ns
  at fast, and the IR share over both levels 0.1798% (VDD) and 0.2023%
  (VSS), all within their limits (run record of top runs 15 and 16,
  section 7). The figures of sections 6 to 10 are those of run 13e, which
  the repository does not rebuild; ``make views`` on a build of the
  repository writes the views of a build such as run 16.
- Top run 17, the next build from an empty folder, ran without a stop at
  ``eb4c62d``. The partition and its ECO gave SIGNOFF PASS with run 16's
  figures. At the top, setup missed by 0.323 ns on two endpoints of the
  CORDIC's scaling (the CORDIC's first stage now meets by 2.029 ns), three
  clock pins of one history SRAM register were at 160 ps against the
  typical corner's 150 ps, and mutants were 24 of 30; every electrical item
  and the floorplan check passed (65.88%). Flat timing passed every
  partition hop (least hop setup 0.356 ns at slow, least hop hold 0.472 ns
  at fast) and failed only on the top's own setup path. Clock insertion was
  3.352 ns and skew 0.485 ns at slow, 1.488 ns and 0.184 ns at fast (run
  record of top run 17, section 5).
- Top run 17e is run 17's build folder, copied, with the top's route ECO
  stage run on its repaired route, then the final stage, the reassembly with
  the ECO partition, the sign-off command at both top levels and the
  project's checks, by hand at ``61d2009`` (run record of top run 17e). The
  stage sized one clock leaf driver, delayed the clock of three flops with
  four buffers and clocked nine flops one or two tree levels earlier.
  The top and the top with the ECO
  partition give SIGNOFF OPEN with 29 checks passed and mutants (24 of 30)
  open: setup +0.038 ns at slow, hold +0.050 ns at fast, 16 of 16 clock
  items and 19 of 19 electrical items, DRC 3 of 3 and LVS 11 of 11. Flat timing passes in both modes at both corners (least
  setup 0.038 ns at slow, least hold 0.050 ns at fast, least hop setup
  0.357 ns and hop hold 0.472 ns). Clock insertion is 3.504 ns and skew
  0.636 ns at slow, 1.544 ns and 0.240 ns at fast, the skew over the
  0.5 ns budget of the specification, section 8.2, and within the 0.7 ns
  limit.
- Top run 18 is the build of every level from an empty folder at
  ``5be79ca``, the first with the route ECO stage (run record of top run
  18). It repeated run 17 at every stage up to the ECO stage, and its final
  DEF and netlist are identical to run 17e's. Flat timing (with the frozen
  and with the ECO partition) and the clock insertion and skew gave run
  17e's figures above.
- DRC passed at both levels. The top's DRC treats the partition and the
  history SRAMs as black boxes, and density was not checked at either level.
- LVS is sign-off's own check, which passed at both levels. The top's LVS
  treats the partition as a black box checked by the partition's run, and
  the SRAMs of both levels are black boxes. The stock flow's ``make lvs`` is
  not used.
- The antenna check of sign-off passed on top run 13e but did not cover the
  inputs of ``tda_chan``, whose abstract has no ANTENNAGATEAREA. A stricter
  copy of the kit's antenna deck, which counts a diode only from the layer
  that joins it, was written again by hand and run on the GDS of top run
  13e. It marks two gates at cumulative ratios of 200.7 and 210.2 against
  200, one in the top and one in the partition (run record of top runs 13d,
  13e and 14, section 6). On top run 17e's GDS it marks two gates at
  210.2 and 202.5 (run record of top run 17e, section 4), the ratios that
  it places in ``tda_chan`` on top run 25.
- Flat timing, clock insertion and the IR-drop share were run on top run
  13e as given in sections 6, 8 and 9. Every path of flat timing, both
  clock limits and every IR share pass.
- Top run 20 is the build of every level from an empty folder at
  ``ce8d0fc``, on the revised tracker RTL, which passes ``make track-loop``
  (0.056 cell in 200 turns) and every bench run (run record of top run 20).
  The partition and its ECO repeat run 18's layout and figures. The top met
  setup and hold by its route ECO stage: +0.093 ns at slow and +0.034 ns at
  fast at sign-off. Flat timing passes in both modes at both corners, with
  the frozen and with the ECO partition (least hop setup 0.376 ns from
  ``u_chan3`` to the top at slow, least hop hold 0.521 ns from ``u_chan0``
  to the top at fast). Clock insertion is 3.790 ns at slow and 1.682 ns at
  fast, and the skew across both levels is 0.846 ns at slow, over the
  0.7 ns limit, and 0.373 ns at fast. The latest sink is a flop of the
  CORDIC's rounding whose clock the route ECO delayed for setup. The west
  region holds 62.93% after global placement, where the floorplan check
  reads it, against 66% +/- 2 (66.40% on the final database). The IR share over both
  levels is 0.2096% (VDD) and 0.1828% (VSS). ``make views`` wrote the
  hand-off views of this build.
- Top run 21 is run 20's folder, copied, with the top built again from
  its floorplan at ``44a7024`` on a west region sized for 14% and a route
  ECO bounded by the skew limit (run record of top run 21). The top
  floorplan check passes (65.03%). Setup misses by 0.351 ns at slow on the
  CORDIC's step rounding, in the flow and in flat timing, where every
  partition hop passes (least hop setup 0.332 ns from ``u_chan3`` to the
  top at slow, least hop hold 0.491 ns from the top to ``u_chan0`` at
  fast). Clock insertion is 3.611 ns at slow and 1.591 ns at fast, and the
  skew across both levels 0.731 ns at slow, over the 0.7 ns limit, and
  0.282 ns at fast. Its top sign-off was not in when these notes were
  written, and ``make views`` was not run on it.
- Top run 22, on the retimed configuration paths of ``67936e6``, was
  stopped in its first repair round on the correlator's path (run record
  of top run 22). Top run 23 holds the RTL frozen again at ``2724117`` and
  is trial 22d's folder with the top built from its global route on, not a
  build from an empty folder (run record of top run 23). Flat timing
  passes in both modes at both corners with the frozen partition: least
  setup 0.050 ns at slow, least hold 0.037 ns at fast, least hop setup
  0.329 ns from ``u_chan3`` to the top at slow and least hop hold 0.437 ns
  from the top to ``u_chan0`` at fast. Clock insertion is 3.413 ns at slow
  and 1.526 ns at fast, and the skew across both levels 0.541 ns at slow
  and 0.221 ns at fast, within the 0.7 ns limit; the level means lie
  0.177 ns apart at slow. Flat timing with the ECO partition, the IR share
  and ``make views`` were not in or not run when these notes were written.
- Top run 24 holds the RTL of ``c67fca9``, with the seven mends at the
  ports, in a folder that started empty, with the partition levels built
  there at ``7bb463f`` on the same partition files (run record of top run
  24). The top meets setup by 0.180 ns at slow and hold by 0.038 ns at fast
  with no change from the route ECO stage. Flat timing passes in both modes
  at both corners, with the frozen and with the ECO partition (least hop
  setup 0.402 ns from ``u_chan3`` to the top at slow, least hop hold
  0.438 ns from the top to ``u_chan0`` at fast). Clock insertion is
  3.247 ns at slow and 1.440 ns at fast, and the skew across both levels
  0.384 ns at slow and 0.136 ns at fast. The west region holds 65.21% after
  global placement. The IR share over both levels is 0.1974% (VDD) and
  0.1712% (VSS). ``make views`` was not run on it.
- Top run 25 is the build of every level from an empty folder at
  ``b9be04c``, with the route ECO stage and the top sign-offs run again at
  ``b0fe155`` in the same folder (run record of top run 25). Every level
  gives SIGNOFF PASS, with mutants at 26 of 30 at both top levels, and every
  check of ``make signoff`` passes. The top meets setup by 0.250 ns at slow
  and hold by 0.032 ns at fast. Flat timing passes in both modes at both
  corners, with the frozen and with the ECO partition (least hop setup
  0.322 ns from ``u_chan3`` to the top at slow, least hop hold 0.421 ns from
  the top to ``u_chan0`` at fast). Clock insertion is 3.325 ns at slow and
  1.464 ns at fast, and the skew across both levels 0.462 ns at slow and
  0.158 ns at fast. The west region holds 64.82% after global placement.
  The IR share over both levels is 0.2114% (VDD) and 0.1948% (VSS) on
  both passes. The stricter antenna deck marks the same two gates of
  ``tda_chan`` as before, at 210.2 and 202.5, and nothing in the top's own
  logic. ``make views`` wrote the hand-off views of this build.
- Top run 26 is ``make signoff SIGNOFF_RECORD=--record`` at ``9535b13``
  from an empty folder (run record of top run 26). Every level gives
  SIGNOFF PASS and every check of ``make signoff`` passes at one commit.
  Its final DEF and netlist are those of run 25's second pass, and every
  figure above repeats. The stricter antenna deck marks the same two gates
  of ``tda_chan`` on its GDS.
- Release 1.0 is not declared, because the closed-loop target on texture
  that bends between pixels is not met. It stands in ``signoff/pending``
  with its figure and cause.
