..
   ============================================================================
   tda_top_17.rst
   Top run 17: the CORDIC's first stage as a carry select, macro slews sized
   on the extracted route, and a build from an empty folder
   ============================================================================

Top Run 17
==========

1. Runs
=======

Top run 16 missed setup by 0.663 ns on the CORDIC's first stage, three
history SRAM data pins by 1.7% on slew, and the floorplan check on the west
region's utilization (run record of top runs 15 and 16). Run 17 changes the
three causes (sections 2 to 4) and is the build of every level from an empty
folder, ``make signoff SIGNOFF_RECORD=--record`` on a fresh clone at
``eb4c62d``. The last commit that changes a build input is ``0166713``; the
commit after it changes records alone. Run 17t is a trial of the top in a
scratch folder at ``07b60a3``, with run 16's partition views, taken to
global route. Slack is in ns, setup at the slow corner and hold at the fast
corner.

======  ==================================================  ===========  =========  =========================
Run     What                                                Setup (TNS)  Cells      Ended
======  ==================================================  ===========  =========  =========================
17t     trial at ``07b60a3``: carry-select first stage,     -0.582       68,478     global route
        west region sized for 10% growth                    (-3.961)
17      build from an empty folder at ``eb4c62d``           -0.323       68,499     sign-off
                                                            (-0.409)
17x     trial ECO on run 17's third-round route, in a       -0.264       n/a        route repair
        scratch folder: buffer removal and sizing allowed   (-0.286)
======  ==================================================  ===========  =========  =========================

The trial and run 17 gave the same figures at every stage up to global
route (the same cells, slack and worst paths), which is what a repeatable
flow gives for the same netlist and views.

2. The CORDIC's First Stage
===========================

Edge 3 of the CORDIC registered rotations 2 and 3 as two chained additions:
rotation 3 adds or subtracts its angle by the sign of the residual after
rotation 2. Run 16 routed the chain through 33 cells of about 0.27 ns each,
and no sizing round moved it by more than 0.05 ns. The residual after both
rotations is the start residual plus one of four constants. Commit
``07b60a3`` forms both candidates for the direction of rotation 2, each as
one addition of a constant, and selects one by the sign of the residual
after rotation 2 (specification, section 2.1). Each addition is written bit
by bit, since Yosys's parallel-prefix adders grew the cone (synthesis
record, section 9). ABC maps the cone, mapped first for delay as the
accumulators are, in 131 cells at 2.94 ns by its own estimate against
5.76 ns before, and the top's logic is 50,754 cells against the ceiling of
51,000.

This is an RTL change after the freeze, for this path alone.
``make restructure-compare`` proves the changed unit equal to the unit of
``21476cf`` register by register (28,096 equivalences, none unproven) and
rejects an altered copy that swaps the two candidates. Its findings from
review are DR-44 (design review findings, section 8).

At global route the stage is no longer among the worst paths: in run 16 its
worst path read -0.811 ns there, and in runs 17t and 17 no path into
``first_residual`` is in the route stage's reports. Timed with OpenSTA on
run 17's final database and its extraction at both corners, outside the
flow, the worst path into ``first_residual`` (from ``start_residual[23]``
into ``first_residual[17]``) meets setup by 2.029 ns at slow, against
-0.663 ns in run 16, through 15 cells.

3. Macro Input Slew
===================

In run 16 three data pins of the second history SRAM ended over their slew
limit, driven by two placement ``sg13g2_buf_2`` cells that no repair round
sized. The cause is that design repair after routing times slews on the
global-route estimates, even with the route's extraction loaded:
``A_DIN[2]`` read 0.33 ns so, against 0.65 ns on run 16's extracted first
route. From ``0166713`` the first repair round, before its incremental
route, takes each macro input pin whose extracted slew is above the least
``max_transition`` of the macro's slow Liberty less the slew margin, and
steps its driver up in drive strength until the pin fits
(``repair_macro_slew``, ``flow/common/route_repair.tcl``). On run 16's first
route it sized six ``sg13g2_buf_2`` drivers to ``sg13g2_buf_4`` and left no
pin over. In run 17 it logged::

   Macro slew: u_track.u_history.memory[1].u_sram.u_sram/A_DIN[33] 0.536 ns, driver place32892 sg13g2_buf_2 -> sg13g2_buf_4, 0.292 ns (target 0.536 ns)
   Macro slew: u_track.u_history.memory[1].u_sram.u_sram/A_DIN[20] 0.566 ns, driver place32889 sg13g2_buf_2 -> sg13g2_buf_4, 0.310 ns (target 0.536 ns)
   Macro slew: 2 drivers sized, 0 pins still over their target

The later rounds found no pin over its target. The flow's final
electrical report of run 17 lists no item.

4. Floorplan
============

Run 16's top placement kept the buffers of the second timing-driven pass,
and the west region, sized for 7% repair growth, ended at 68.04% against
the floorplan check's 66% +/- 2. Run 16 grew from 60,060 to 65,779 cells in
placement. From ``07b60a3`` the region is sized for 10% growth
(``floorplan_repair_growth``). Run 17's floorplan::

   die_um                       7575.84 x 1186.92
   core_um                      7560.48 x 1171.80
   west_region_um               1654.56 x 1171.80
   cell_area_um2                890290 (lockup latches 203)
   sram_area_um2                300205
   west_utilization_pct         61.40
   partition_x_um               1702.08 3168.48 4634.88 6101.28
   sram_x_um                    877.44

Placement grew the cells from 53,068 after synthesis to 63,913, and the
floorplan check on the final database passes 85 of 85 items, with the west
region at 65.88% against 66% +/- 2.

5. Run 17 to Sign-off
=====================

Run 17 started ``make signoff SIGNOFF_RECORD=--record`` at 12:53 in an
empty folder on a fresh clone at ``eb4c62d`` and ran without a stop. The
partition and its ECO took 33 minutes to the end of their sign-off, which repeated the
figures of run 16's partition (partition run 22 in the run table). The
top's stages gave, setup at slow in ns (TNS in brackets):

========================  ==================  =========  ==========
Stage                     Setup (TNS)         Cells      Run time
========================  ==================  =========  ==========
Placement                 -0.309 (-1.186)     63,913     5.2 min
Clock tree                0.000 (0.000)       66,321     6.4 min
Global route, own         -0.582 (-3.961)     68,478     10.7 min
First route, extracted    -0.478 (-3.690)                67.0 min
First repair round        -0.236 (-0.806)                21.9 min
Second round              -0.310 (-0.363)                21.1 min
Third round               -0.271 (-0.359)                20.7 min
Fourth round              -0.323 (-0.409)     68,499     18.8 min
========================  ==================  =========  ==========

Hold met at every stage after the tree. The clock tree balanced the top's
sinks at 3.118 ns against a target of 3.134 ns::

   Partition pins 1.830 ns, partition insertion 1.304 ns, top sinks 3.118 ns (5866 sinks), 12 delay buffers, target 3.134 ns

The detailed route took 67 minutes against 36 in run 16, with the
sign-off of the partition and a CI run beside it at the start. At global
route the worst paths were the partition's scan output (``u_chan3`` to
``scan_out[0]``, -0.582 ns) and the spiral's pitch products, and on the
first route the spiral (``u_spiral.turns[10]`` into ``pitch_high[23]``,
-0.478 ns, through three ``sg13g2_buf_1`` placement buffers in series).
The first round sized 154 cells up and inserted 3 buffers for design
repair, and those paths met. It left ``pixel_step[3]`` into
``u_cordic.u_scale_x.step_round[0]`` at -0.236 ns: the carry of the step's
22-bit rounding sum after its Booth tree, 32 cells of which 8 are
placement buffers, which was not among the worst paths before. The later
rounds sized 36, 6 and 2 cells and moved it between -0.271 and -0.323 ns.
The route stage keeps the last round's database, so run 17 ends at
-0.323 ns although its third round reached -0.271 ns.

Run 17x tried a further round on the third round's route in a scratch
folder, with buffer removal and sizing allowed
(``repair_timing -sequence "unbuffer,sizeup"``). The resizer removed no
buffer, sized 2 cells and swapped the pins of 6, claimed -0.102 ns, and
routed to -0.264 ns (TNS -0.286 ns). It was not put into the flow.

The sign-off command ran at every level with ``--record``; the figures are
in ``runs/signoff.csv``. The build ended at 17:41, after 4 hours and 49
minutes, of which the top's DRC took 77 minutes::

   SIGNOFF PASS tda_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tda_chan_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL tda_top (not signed off): 26 passed; failed: clocks, electrical; open: mutants, slack; not applicable: frozen, rebuilt, faults, record
   SIGNOFF FAIL tda_top_eco (not signed off): 26 passed; failed: clocks, electrical; open: mutants, slack; not applicable: frozen, rebuilt, faults, record

The partition met setup by 0.196 ns and hold by 0.052 ns, and its ECO by
0.196 and 0.052 ns, as in run 16. At the top, setup missed by 0.323 ns on
2 of 14,755 endpoints (TNS 0.408 ns) and hold met by 0.050 ns. Every
electrical item passed; the group failed only because run 16's pending row
of the three history SRAM slews had nothing left under it::

   fail pending/*: nothing fails under the pending row tda_top:electrical: remove the row

The row was removed, and ``signoff run --only electrical,clocks`` on the
same database with the new rows gave::

   PASS  electrical   19 of 19 items passed, 374 s
   OPEN  clocks       14 of 16 items passed, 576 s

The clock group failed on slew at three clock pins of the second history
SRAM's output register, which passed in run 16::

   fail slew/func/typ_1p20V_25C: 160.14 ps (at most 150), u_track.u_history.memory[1].hold[0]$_DFF_PN0_/CLK; 3 of 6579 pins over

Timed with OpenSTA outside the flow, the leaf ``clknet_3_1_0`` of that
register is driven by an ``sg13g2_buf_8`` into six flops and a router
antenna diode at 0.2355 ns at slow, while the same leaf of the first
history SRAM is driven by an ``sg13g2_buf_16`` at 0.034 ns. DRC passed 3 of
3, LVS 11 of 11, and mutants were 24 of 30, with six survivors; the
CORDIC's ``stage_radius`` survivor of the earlier draw is no longer among
them. The top's power on the sustained workload was 222.79 mW (222.93 mW
with the ECO partition), with each partition at 44.06 mW.

The project's checks in the same build gave the following results.

======================  ==========================================================
Check                   Result
======================  ==========================================================
Partition floorplan     pass, 64 items
Top floorplan           pass, 85 items; west region at 65.88%
Scan shift              pass, 7 chains
Four-state simulation   pass
Pixel latency           pass
Flat timing             fails on the top's own setup, -0.323 ns (func slow);
                        every hop passes, least hop setup 0.356 ns
                        (``u_chan3`` to ``scan_out[3]``) and hold 0.472 ns
                        (top to ``u_chan0``, fast); least hold 0.050 ns
Flat timing, ECO        not compared: it stops where flat timing fails, with
                        the same figures within 1 ps
ECO check               pass, 5,246 compare points agree over 8,192 vectors
                        (written by the ECO stage of the same build)
Clock insertion         pass, 3.352 ns insertion and 0.485 ns skew at slow,
                        1.488 ns and 0.184 ns at fast; spread of the level
                        means 0.237 ns at slow and 0.081 ns at fast
IR share                pass, 0.1893% (VDD) and 0.1727% (VSS) over both levels
======================  ==========================================================


6. Not Done
===========

- The step's rounding carry in ``u_cordic.u_scale_x`` was not shortened,
  and no build closed top setup from an empty folder. Mapping its cone
  first for delay, as for the first residual, is the next step; it was
  not tried.
- The route stage keeps its last round's database rather than its best.
  This was not changed, since it changes the route stage's inputs.
- The three clock pins of ``u_track.u_history.memory[1].hold`` over the
  typical corner's clock slew limit were not repaired; their leaf buffer
  (``sg13g2_buf_8`` into six flops and a router antenna diode, 0.2355 ns
  at slow) was found but not sized, which would need a scripted ECO on the
  routed database and a new sign-off of the top.
- The stricter antenna deck was not run on run 17.
- Why the detailed route took 67 minutes against 36 in run 16 was not
  traced; the partition's sign-off and a CI run shared the machine during
  its first part.
