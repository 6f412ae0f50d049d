..
   ============================================================================
   tda_top_15-16.rst
   Top runs 15 and 16: a repeatable flow and a build from an empty folder
   ============================================================================

Top Runs 15 and 16
==================

1. Runs
=======

Top run 14, a build from an empty folder at commit ``3fcb591``, did not
reproduce run 13 (run record of top runs 13d, 13e and 14, section 4). Runs
15a to 15e find the causes and change the flow. Run 16r is run 15e's folder
carried on at ``c0239d1`` from the clock tree stage, and run 16 is the build
of every level from an empty folder with the top's flow of ``9cf7ef0``
(section 5 gives how it was started). Slack is in ns, setup at the slow
corner and hold at the fast corner.

======  ==================================================  ===========  =========  =========================
Run     What                                                Setup (TNS)  Cells      Ended
======  ==================================================  ===========  =========  =========================
15a     placement trial: every timing-driven pass virtual,  -0.246       58,780     placement
        nets weighted at 0.64 overflow                      (-29.6)
15b     placement trial: every pass virtual, nets           -0.734       58,714     placement
        weighted at 0.64 and 0.35 overflow                  (-53.4)
15c     placement trial: first pass virtual, second pass    -0.232       65,780     placement
        kept (resizing kept below 0.3 overflow)             (-0.309)
15d     placement trial: both passes kept (as run 14)       -0.459       67,033     placement
                                                            (-4.057)
15e     build from an empty folder at ``4bdef69``           -1.071       70,408     global route, stopped
                                                            (-10.43)
16r     run 15e's folder from the clock tree stage at       -0.952       70,419     see section 6
        ``c0239d1`` (global route)                          (-9.09)
16      build from an empty folder, top at ``9cf7ef0``      -0.811       70,393     see section 6
        (global route)                                      (-7.89)
======  ==================================================  ===========  =========  =========================

2. Repeatable Builds
====================

Two builds of one commit gave different partitions in the records of top
runs 13 and 14 (partition setup 0.132 ns against 0.182 ns). The stage
databases of run 14's partition (folder of run 14) and of an earlier build
at ``024def6`` were compared by checksum. The synthesized netlist and the
databases up to scan stitching were the same, and the first that differed
was the legal placement. Its logs differ in one line::

   [INFO DPL-0020] Mirrored 6428 instances       (run 14)
   [INFO DPL-0020] Mirrored 6429 instances       (build at 024def6)

The placement stage was then run twice side by side on the same scan
database. ``optimize_mirroring`` mirrored 6,430 and 6,426 cells, and with
the thread count set to 1 around it, 6,428 and 6,423. Without it, the two
runs wrote the same database (checksum ``bf13218a``), with setup at
-0.236 ns (TNS -12.10 ns) against -0.235 ns (TNS -11.09 ns) with it, and a
legalized wire length 1.2% longer. The command was taken out of the
placement stage (``flow/common/place_detail.tcl``, commit ``e529716``).

At that commit two partition builds from empty folders ran side by side
(``make chan-final chan-views``). Their placement, clock tree, routed
database, final netlist, DEF and timing views have the same checksums. The
GDS files differ in their date stamps alone: ``strmcmp`` finds no
difference between their layouts, and it reports the first differing
instance when one of them is compared with run 14's partition. The SPEF
files differ in their ``*DATE`` line alone. The global routing databases
differ in checksum, but their logs and the routes made from them are the
same. The partition of run 16 (partition run 21 in the run table) has the
same netlist, DEF and views again.

3. Top Placement
================

Run 14's top placement stalled near 0.2 overflow and reverted to its
snapshot before the second timing-driven pass, so the 5,519 buffers that the
first pass added at 0.63 overflow stayed (run record of top runs 13d, 13e
and 14, section 4). Runs 15a to 15d are placement trials on run 14's
synthesized netlist and partition views, in scratch folders, with the
placement stage of ``e529716`` (no mirroring), each through global
placement, scan stitching and the repair and legalization stage.

The placer stalls near 0.2 overflow in every trial, whatever is kept of the
timing-driven passes. With every pass virtual (15a) it diverged at iteration
410 with the half-perimeter wire length doubling in one step::

   410 |   0.2015 |  3.805992e+06 |  +20.01% |  2.13e-08 |
   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0561049, HPWL increase: 101.282%.
   [WARNING GPL-0999] Revert to iter:  404 overflow: 0.213 HPWL: 2839602597

So the stall does not come from the area that the passes add. The density
penalty grows by about half every ten iterations up to that point. Where
the remaining overflow sits was not measured, and the stall was not traced
further.

What the trials change is which buffers stay. Each timing-driven pass
finds 717 nets over the fanout limit of 8 and buffers them, and so does the
repair after global placement for the nets still over it (763 nets in 15a).
Only where the second pass buffered them on a nearly spread placement did
setup come out close to zero. Keeping the first pass's buffers, placed
at 0.63 overflow (15d, as run 14), left -0.459 ns. With no pass kept, the
repair buffered them on the legal placement and setup came out at -0.246
and -0.734 ns, with TNS of -29.6 and -53.4 ns. With the first pass
virtual and the second kept (15c), the second pass ran at 0.194 overflow,
the placer reverted to the snapshot of that very iteration, and setup was
-0.232 ns with TNS -0.309 ns. The top's configuration keeps the resizing of
a pass only below 0.3 overflow (``place_keep_resize_overflow``).

4. Run 15e
==========

Run 15e was the build from an empty folder at ``4bdef69``, which added the
placement setting above, sizing alone in every repair round after routing
(section 5), and a move of the top's clock target by the -0.38 ns that run
13's routed clock had measured against its estimates. The partition and its
ECO gave SIGNOFF PASS (29 and 30 checks), with the same partition as the
builds of section 2. The top placed at -0.071 ns (TNS -0.077 ns) with 65,779
cells, and its global placement log matched trial 15c::

   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
   [INFO GPL-0107] Timing-driven: repair_design delta area: 103419.148 um^2 (+10.69%)
   [WARNING GPL-0999] Revert to iter:  409 overflow: 0.194 HPWL: 3752988018

The clock tree balanced the top's sinks at 2.744 ns against a target of
2.750 ns (1.826 ns at the partition pins, 1.304 ns partition insertion,
-0.38 ns), and setup after the tree was -0.232 ns. Global routing gave
-1.071 ns, on the path from ``u_chan3``'s scan lockup latch to
``scan_out[0]``::

   4.255    4.255   clock clk (fall edge)
   3.039    7.294   clock network delay (propagated)
   2.703    9.997 ^ u_chan3/scan_out[0] (tda_chan)
   0.318   10.315 ^ port_buffer_41939550/X (sg13g2_buf_8)
   3.240   11.750   clock network delay (propagated)   (reference register of the port budget)
  -2.255    9.245   output external delay
           -1.071   slack (VIOLATED)

The top's port budgets count from the mean arrival of the top's own
registers (``at_mean_arrival``), so moving the top's tree earlier takes the
same time from every output that a partition drives. In run 13 the same
path read -0.749 ns at global route and +0.242 ns in flat timing on the
final database, and at the top it has only its port buffer to repair. The
build was stopped during its first route, the offset was set to 0
(``cts_top_offset``, commit ``c0239d1``), and run 16 was started.

5. Route Repair and the Start of Runs 16r and 16
================================================

From ``4bdef69`` every repair round after routing sizes cells for setup
without pin swaps or cloned gates (``repair_setup_moves``). In run 14 the
first round with every move claimed +0.074 ns and routed to -1.791 ns, while
sizing alone on the same route reached -0.426 ns with a claim 0.14 ns off
(run 14s). The first two rounds keep design repair for slew and
capacitance, which run 14's first round needed on 19 nets, but with the
fanout limit raised for that repair alone (``repair_design_max_fanout``):
placement repairs fanout, and the only loads that routing adds are the
router's antenna diodes, one of which made the net that run 13d buffered
badly. The third and fourth rounds stay sizing alone, without design
repair.

Run 16r is run 15e's folder, with its checkout moved to ``c0239d1`` and
``make signoff SIGNOFF_RECORD=--record`` started again. The content stamps
kept the partition and the top up to placement, and redid the top from the
clock tree stage; the partition and its ECO were signed off again. The tree
balanced the top's sinks at 3.138 ns against a target of 3.130 ns with 12
delay buffers::

   Partition pins 1.826 ns, partition insertion 1.304 ns, top sinks 3.138 ns (5866 sinks), 12 delay buffers, target 3.130 ns

Setup was -0.034 ns after the tree and -0.952 ns at global route, on the
CORDIC's first stage (``u_cordic.start_residual[23]`` into
``first_residual[20]``, 33 cells). Between the two stages the launch clock
grew by 0.52 ns, the capture clock by 0.47 ns and the data path by 0.78 ns,
about 25 ps a cell, as the placement estimates give way to the global
routes. The same stage held the worst paths of runs 13 and 13e.

Run 16 started ``make signoff SIGNOFF_RECORD=--record`` in an empty folder
on a fresh clone at ``c0239d1``. While its partition was being signed off,
and before any stage of the top had run, the clone was moved to
``9cf7ef0``, which adds the CORDIC's first-stage endpoints to the clock-tree
repair's list of endpoints repaired against 0.4 ns more setup uncertainty
(``cts_setup_pins``). That commit changes only the top's configuration,
which no partition stage reads, so every stage of run 16 ran once from an
empty folder with the inputs of ``9cf7ef0``. Its top placement database has
the same checksum as that of runs 15e and 16r, so the top's stages up to
placement repeat too. Setup was -0.006 ns after the tree and -0.811 ns
(TNS -7.89 ns) at global route, on the same path.

6. The CORDIC's First Stage
===========================

Run 16r's first route read -1.032 ns (TNS -34.9 ns) and its first repair
round -0.978 ns (TNS -10.4 ns); the resizer sized 377 cells up, claimed
-0.933 ns, and routed 0.045 ns short of its claim. Run 16r was stopped in
its second round, since run 16 covers the same flow with the CORDIC's
endpoints in the clock-tree repair. Run 16's first route read -0.753 ns
(TNS -38.8 ns) and its first round -0.678 ns (TNS -27.3 ns), after 347
cells sized up and a claim of -0.689 ns.

Sizing closes the accumulator paths, whose weak cells drive large loads
(``product_select[0]`` into ``lag_sums[255]``, -0.753 ns on the first route
of run 16, with an ``sg13g2_o21ai_1`` at 0.954 ns). It barely moves the
CORDIC's first stage. After run 16r's first round that path runs through 33
cells into ``first_residual[20]``, most of them size-1 AOI, OAI and NAND
gates at 0.15 to 0.52 ns each, most on loads of 5 to 22 fF, 8.73 ns in all from
the launching clock pin, where run 13e's worst path into the same stage
took 7.77 ns through 30 cells. The gates' own delay, not their loads, is
what the stage spends, and a larger size adds load to the gate before. The stage's outputs have room: from ``first_residual`` the worst
path into stage 2 met setup by 0.668 ns. A later capture clock on the 29
flops of ``first_residual`` and of the stages' first carry bits would use
that room, but they are reached at about
3.43 ns at slow, against 3.58 ns for the latest top register, so a useful
skew of more than about 0.15 ns would widen the clock skew across both
levels, which held its 0.7 ns limit by 0.044 ns in run 13e. The stage needs fewer logic
levels, which is a change of the frozen RTL or of
the top's mapping, whose size was 50,964 logic cells in run 13 against
the ceiling of 51,000. One mapping was tried in a scratch folder at
``7739d2c``: the cone of ``first_residual`` mapped first for delay, as the
accumulators' cones are (``synth_fast_cones``). ABC mapped it to 301 gates
at 2.99 ns in its estimate without wires, against the 33 cells of the
routed path, but the top grew from 53,286 to 53,592 cells with scan flops,
306 more, which puts its logic about 270 cells over the ceiling. It was not
taken, and no build ran with it.

The fanout limit raised for design repair after routing did not take
effect: run 16's first round still found 6 nets over the fanout limit and
inserted 9 buffers on 14 nets for them and for 6 slew and 2 capacitance
items. Why ``set_max_fanout`` on the design did not lift the limit was not
traced.

7. Run 16 to Sign-off
=====================

Run 16's top stages gave, setup at slow in ns (TNS in brackets):

========================  ==================  =========
Stage                     Setup (TNS)         Cells
========================  ==================  =========
Placement                 -0.071 (-0.077)     65,779
Clock tree                -0.006 (-0.006)     68,272
Global route, own         -0.811 (-7.887)     70,393
First route, extracted    -0.753 (-38.84)
First repair round        -0.678 (-27.29)
Second round              -0.706 (-22.82)
Third round               -0.664 (-2.873)
Fourth round              -0.664 (-2.871)
========================  ==================  =========

The third round sized 3 cells and the fourth none. Hold met at every stage
after the tree. The route took 36 minutes and the four rounds 52 minutes in
all, with run 16r's route running beside it until its first round ended.

The sign-off command ran at every level with ``--record``; the figures are
in ``runs/signoff.csv``::

   SIGNOFF PASS tda_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tda_chan_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL tda_top (not signed off): 27 passed; failed: electrical; open: mutants, slack; not applicable: frozen, rebuilt, faults, record
   SIGNOFF FAIL tda_top_eco (not signed off): 27 passed; failed: electrical; open: mutants, slack; not applicable: frozen, rebuilt, faults, record

The partition met setup by 0.196 ns and hold by 0.052 ns, and its ECO by
0.196 and 0.052 ns. At the top, setup missed by 0.663 ns on 8 of 14,755
endpoints (TNS 2.87 ns), all on the CORDIC's first stage, and hold met by
0.046 ns. The electrical group failed on slew at three data pins of the
second history SRAM::

   fail slew/func/slow_1p08V_125C: 3 pins over; worst u_track.u_history.memory[1].u_sram.u_sram/A_DIN[2] 0.6056 ns (at most 0.5952), u_track.u_history.memory[1].u_sram.u_sram/A_DIN[34] 0.6002 ns (at most 0.5952)

The flow's own final report lists the same three pins, and the flow does
not stop on it. Each pair of these pins is driven by one placement buffer,
``place33499`` (``A_DIN[2]`` and ``A_DIN[34]``) and ``place33535``
(``A_DIN[1]`` and ``A_DIN[33]``), both ``sg13g2_buf_2``. Timed on each
kept route of the stage, ``A_DIN[2]`` read 0.6528 ns on the first route,
0.6050 ns after the first round and 0.6056 ns after the second and the
fourth, with the drivers at size 2 throughout. Why the design repair of the
first two rounds, at a 10% slew margin, did not size these drivers was not
traced. DRC passed 3 of 3, LVS 11 of 11, mutants 23 of 30 as before,
and the top's power on the sustained workload was 223.45 mW (223.59 mW with
the ECO partition), with each partition at 44.06 mW. The top's logic was
50,964 cells against 51,000, as in run 13.

The project's checks in the same build gave the following results.

======================  ==========================================================
Check                   Result
======================  ==========================================================
Partition floorplan     pass, 64 items
Top floorplan           fail: utilization 68.04% of the west region against
                        66% +/- 2, every other item passes
Scan shift              pass, 7 chains
Four-state simulation   pass
Pixel latency           pass
Flat timing             fails on the top's own setup, -0.663 ns (func slow);
                        every hop passes, least hop setup 0.372 ns
                        (``u_chan3`` to ``scan_out[3]``) and hold 0.457 ns
                        (top to ``u_chan0``, fast); least hold 0.046 ns
Flat timing, ECO        not compared: it stops where flat timing fails
ECO check               pass, 5,246 compare points agree over 8,192 vectors
                        (written by the ECO stage of the same build)
Clock insertion         pass, 3.398 ns insertion and 0.531 ns skew at slow,
                        1.512 ns and 0.202 ns at fast
IR share                pass, 0.1798% (VDD) and 0.2023% (VSS) over both levels
======================  ==========================================================

The skew fell from 0.656 ns in run 13e to 0.531 ns at slow, and the
spread of the levels' mean arrivals from 0.406 ns to 0.270 ns (0.080 ns at
fast), since the partition pins were estimated 0.10 ns earlier at the clock
tree stage (1.826 ns against 1.928 ns) and the top's target moved with
them; why the estimate moved was not traced. The stricter
antenna deck was not run on run 16.

8. Not Done
===========

- The CORDIC's first stage was not shortened, and no build closed top
  setup from an empty folder.
- The three history SRAM slews of run 16 were not traced or fixed.
- The top's west region was not resized for the buffers that the second
  timing-driven pass now keeps.
- The cause of the placer's stall near 0.2 overflow was not found.
- Why the fanout limit raised for design repair after routing did not take
  effect was not traced.
- The stricter antenna deck was not run on run 16, and its two gates on run
  13e were not given diodes.
