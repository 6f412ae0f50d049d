..
   ============================================================================
   tda_top_20.rst
   Top run 20: the revised tracker built from an empty folder
   ============================================================================

Top Run 20
==========

1. Run
======

Top run 20 is ``make signoff SIGNOFF_RECORD=--record`` at ``ce8d0fc``, the
first build of every level from an empty folder on the revised tracker RTL
(specification, sections 4.2 to 4.5), with the west region sized for 17%
placed growth (top run 19q). It was started at 12:16 on a fresh clone and
ran without a change of checkout. Run 19r is run 19q's build folder carried
on from its global route by ``make top-final`` at the same commit, from
12:18, to learn the route stage's outcome an hour ahead of run 20. Its
partition folder is a copy of top run 18's, whose final DEF and timing views
are identical to run 20's partition by MD5 sum. Slack is in ns, setup at the
slow corner and hold at the fast corner.

2. Stages
=========

The partition and its ECO repeated top run 18's figures in every stage
(partition run 24), and the partition's final DEF and timing views are
identical to run 18's. The top's stages are compared with run 18 in the
following table. Runs 19r and 20 gave the same figure at every stage that
both reached.

========================  ==================  ==================  =========  ==========
Stage                     Run 18              Runs 19r and 20     Cells      Run time
========================  ==================  ==================  =========  ==========
Placement                 -0.309 (-1.186)     -0.050 (-0.054)     62,429     6.7 min
Clock tree                0.000 (0.000)       0.000 (0.000)       64,697     7.0 min
Global route, own         -0.582 (-3.961)     -0.655 (-2.565)     66,882     13.1 min
First route, extracted    -0.478 (-3.690)     -0.446 (-1.365)                68.7 min
First repair round        -0.236 (-0.806)     -1.715 (-7.863)                36.1 min
Second round              -0.310 (-0.363)     -0.997 (-2.096)                21.0 min
Third round               -0.271 (-0.359)     -0.946 (-1.529)                21.2 min
Fourth round              -0.323 (-0.409)     -0.553 (-0.741)                19.2 min
Route ECO stage           0.000 (0.000)       0.000 (0.000)                  17.8 min
Final                     0.000 (0.000)       0.000 (0.000)       66,915     2.9 min
========================  ==================  ==================  =========  ==========

Run times are those of run 20 up to the first repair round and of run 19r
after it. The top's own standard-cell area at the
final stage is 1,040,789 um2 against run 18's 1,069,473 um2, at 85.2% of
the core's free area. The placement inserted 10,783 buffers against run
18's 10,810, so the 17% growth of top run 19p came from its denser west
region and not from the revised RTL.

3. Repair Rounds and Route ECO
==============================

The first repair round sized 126 cells up and added 16 buffers, and its
legalization moved a resized cell of the CORDIC's step rounding by 14 um.
The nets of that cell were routed again around the congested west region,
so that the worst path read 1.3 ns more than before the round::

   0.383    4.171 ^ u_cordic.u_scale_x.g_digit[1].negative$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   1.006    5.682 ^ _51620_/X (sg13g2_xor2_1)
   0.824    6.507 ^ _51621_/Y (sg13g2_nor2b_2)
  -1.715   slack (VIOLATED)

The net _10730_ from _51620_ to _51621_ had 19.9 um of wire on the first
route. After the round it ran out to 110 um east of its pins on Metal4 and
Metal5 and back, 356 um of wire for pins 36 um apart. Two trials on a copy
of that route destroyed the wires of the two such nets on failing paths and
routed them again, once with the flow's layer adjustments and once with
every adjustment at 0. Both gave the same detour, so it is not caused by the
global router's capacity model alone, and the trials were not taken into the
flow. The later rounds sized the drivers of the long nets up and came to
-0.553 ns. The route ECO stage then closed setup with the moves that it made
on run 17's route::

   Clock slew: 0 drivers over the target, 0 still over
   Useful skew: u_cordic.u_scale_x.step_round[0]$_DFF_PN0_ 3 buffers, clock 3.635 -> 3.940 ns, setup -0.553 -> -0.285 ns
   Useful skew: u_cordic.u_scale_x.step_round[1]$_DFF_PN0_ 1 buffers, clock 3.784 -> 3.888 ns, setup -0.187 -> -0.098 ns
   Useful skew: u_spiral.pitch_low[30]$_DFF_PN0_ 1 buffers, clock 3.660 -> 3.769 ns, setup 0.008 -> 0.101 ns
   Launch advance: 7 flops, 9 moves
   ECO: 5 cells new, resized or moved; wires removed: 14 nets

The final stage reports no DRC marker and setup and hold met on the
route ECO's extraction.

4. Sign-off and Checks
======================

The sign-off command ran at every level of run 20 with ``--record``. At the
two partition levels it gave::

   SIGNOFF PASS tda_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tda_chan_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The top's two sign-off runs started at 16:52 and ended at 17:54. They
gave::

   SIGNOFF OPEN tda_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN tda_top_eco (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Setup meets by 0.093 ns at slow and hold by 0.034 ns at fast, and every
other group passes: electrical 19 of 19, clocks 16 of 16, DRC 3 of 3, LVS
11 of 11, power 4 of 4 (226.0 mW for the top, 226.2 mW with the ECO
partition) and IR 2 of 2. Mutants are open at 24 of 30 at both levels, with
the six survivors of run 18 under the present draw's numbers. ``--record``
wrote the figures of every level to ``runs/signoff.csv``. ``make signoff``
ended with::

   signoff: failed: top-check-floorplan clock-insertion tda_top tda_top_eco

While the top's sign-off ran, ``make views`` was started in the same folder
at 17:17. Its prerequisites extracted the patched tree that the sign-off of
``tda_top_eco`` reads again, with the same content, about a minute before
that sign-off finished its mutants. Its mutant result equals the top's
survivor for survivor, so no run read a missing file, but the two must not
run side by side.

Run 19r's final DEF and netlist are identical to run 20's (the same MD5
sums). Its top was signed off without ``--record`` from 15:30, beside run
20's route. Every group that judges the layout passed there: slack 42 of 42
(setup +0.093 ns at slow, hold +0.034 ns at fast), clocks 16 of 16,
electrical 19 of 19, DRC 3 of 3, LVS 11 of 11, power 4 of 4 (226.0 mW) and
IR 2 of 2. Mutants were open at 24 of 30. Its levels check failed, because
the partition's sign-off report in that folder was a copy from run 18 on
the earlier RTL, and its record check failed, because the figures of
``runs/signoff.csv`` were still run 18's.

The project's checks of run 20 gave the following results.

======================  ==========================================================
Check                   Result
======================  ==========================================================
Partition floorplan     pass, 64 items
Top floorplan           fail, 84 of 85 items: the west region holds 62.93% of
                        cells and history SRAMs against 66% +/- 2
Scan shift              pass, 7 chains
Four-state simulation   pass
Pixel latency           pass
Flat timing             pass in both modes at both corners; least setup 0.093 ns
                        (func slow), least hold 0.034 ns (func fast), least hop
                        setup 0.376 ns (``u_chan3`` to the top, slow) and hop
                        hold 0.521 ns (``u_chan0`` to the top, fast)
Flat timing, ECO        pass, the worst setup and hold of each session within
                        1 ps of flat timing
ECO check               pass, 5,246 compare points agree over 8,192 vectors
Clock insertion         fail at slow: insertion 3.790 ns (limit 5.1 ns), skew
                        0.846 ns against 0.7 ns; pass at fast, 1.682 ns and
                        0.373 ns
IR share                pass, 0.2096% (VDD) and 0.1828% (VSS) over both levels
                        against 3%
======================  ==========================================================

The skew fails on the route ECO's clock delays. ``make clock-insertion``
reads the level means at slow as 3.443 ns for the top and 3.080 to 3.109 ns
for the partitions, a spread of 0.363 ns against the specification's 0.2 ns
budget, and the earliest partition register at 2.944 ns. Without the two
flops that the ECO delayed, the latest top register arrives at 3.632 ns, so
the balanced tree held 0.688 ns. The ECO delayed
``u_cordic.u_scale_x.step_round[0]`` to 3.790 ns and ``step_round[1]`` to
3.744 ns, within its bound of 0.15 ns past the latest top register, which
the specification, section 8.2, derived from run 17's skew of 0.485 ns. The
bound must also hold the earliest register of either level within the
limit, and the top's tree must land nearer the partitions' mean. Neither was
changed in this run.

The west region was sized for 17% placed growth, and the cells grew by 12%,
so it holds 62.93% against the 66% that the specification, section 6.2,
sets. The check reads the database after global placement and scan
stitching (``4_2_scan.odb``); the same script on the final database reads
66.40% (run after the run, in top run 21's session). Sizing it for the growth that run 20 measured needs
another top build.

A stricter copy of the kit's antenna deck, which counts a diode only from
the layer that joins it, was run by hand on run 19r's GDS. It took 41
minutes and marks three gates of the top's west region at cumulative ratios
of 210.2, 202.5 and 200.6 against 200, where the sign-off antenna check
passes. No repair was made.

5. Not Done
===========

- The top's clock skew across both levels is 0.846 ns at slow against the
  0.7 ns limit, and the west region misses its utilization target (section
  4). Both need another top build with a changed route ECO bound and
  floorplan, which did not fit the session.
- The top stays open on mutants (24 of 30 against 26), with the six
  survivors argued untellable in ``signoff/pending``.
- The first repair round's detour of two nets on the CORDIC's rounding path
  was traced but not removed, since routing them again gave the same wire.
- The route stage keeps its last round's database rather than its best;
  in run 20 the last round was also the best.
- The stricter antenna deck ran on run 19r's GDS, whose layout is run 20's,
  and not on run 20's own file. Its three gates were not repaired.
