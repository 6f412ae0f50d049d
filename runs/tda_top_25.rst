..
   ============================================================================
   tda_top_25.rst
   Top run 25: every level from an empty folder
   ============================================================================

Top Run 25
==========

1. Run
======

Run 25 is the build of every level from an empty folder at ``b9be04c``, by
``make signoff SIGNOFF_RECORD=--record``. Its RTL is that of top run 24 with
one more mend in the spiral unit: a sample in the cycle after a wrap sample
now takes the new turn count (README, section State). The handshake bench
run has a new check of the landing of a write that finds no copy in flight
(interface datasheet, section 8.4), which catches the mutant that sets
``copy_pending`` in every ``pclk`` cycle. The partition files are those of
run 24. Slack is in ns, setup at the slow corner and hold at the fast
corner.

The first sign-off ended with SIGNOFF FAIL at both top levels on two groups
(section 4). The route ECO stage was changed for both at ``b0fe155``, and
``make signoff SIGNOFF_LEVELS="tda_top tda_top_eco" SIGNOFF_RECORD=--record``
in the same folder redid the ECO stage, the final stage, the reassembly with
the ECO partition, the project's checks and the top sign-offs. The partition
levels kept their sign-off from ``b9be04c``, whose design files and
partition flow are those of ``b0fe155``.

2. Stages
=========

The partition and its ECO repeat run 24's layout (partition run 26, setup
+0.196 ns, hold +0.052 ns). The floorplan sized the top's west region at
1,656.48 um (die 7,577.76 x 1,186.92 um) with 891,431 um2 of synthesized
cells. The top's stages are compared with run 24 in the following table
(WNS, with TNS in brackets).

========================  ==================  ==================  =========  ==========
Stage                     Run 24              Run 25              Cells      Run time
========================  ==================  ==================  =========  ==========
Placement                 -0.216 (-1.673)     -0.019 (-0.019)     59,677     3.5 min
Clock tree                0.000 (0.000)       +0.060 (0.000)      61,989     2.6 min
Global route, own         -0.827 (-2.925)     -0.555 (-1.600)     64,407     4.2 min
First route, extracted    -0.401 (-3.687)     -0.254 (-1.510)                23.0 min
First repair round        0.000 (0.000)       -0.878 (-643.6)                13.4 min
Later rounds              +0.176 (0.000)      +0.278 (0.000)                 7.2 min
Route ECO stage           +0.176 (0.000)      +0.250 (0.000)                 6.9 min
Final                     +0.180 (0.000)      +0.250 (0.000)      64,439     1.2 min
========================  ==================  ==================  =========  ==========

The later rounds' figure is the resizer's after sizing, before the round's
route. Hold meets at fast by 0.032 ns on the final database, which has no
router marker. The top took 62 minutes from synthesis to GDS on 8 threads.

Placement meets setup within 0.019 ns, and the spiral's eighth base operand
left no trace among the worst paths: the base tree keeps the depth of seven
operands. At global route the worst endpoints are again the partitions'
scan outputs in functional mode (-0.555 ns). The first repair round sized
42 cells, and its design repair put a new ``sg13g2_buf_1`` (``fanout34055``)
on the position queue's head select, for a fanout limit. Routed, that buffer
took 1.063 ns, and 1,330 endpoints behind the select missed by up to
0.878 ns::

   0.355    6.454 ^ place26442/X (sg13g2_buf_8)
   1.063    7.516 ^ fanout34055/X (sg13g2_buf_1)
   0.352    7.868 v _54132_/Y (sg13g2_a22oi_1)

The second round sized 16 cells, that buffer to ``sg13g2_buf_8`` (0.291 ns),
and every endpoint met. The route ECO stage then found no flop to delay or
advance and sized one clock leaf driver.

3. Checks
=========

The project's checks ran on the final databases of both passes. Their
results on the final pass are listed in the following table, and the first
pass gave the same figures.

==========================  ===============================================================
Check                       Result
==========================  ===============================================================
Top floorplan               85 of 85, west region at 64.82% after global placement
Partition floorplan         64 of 64
Scan shift                  pass, 7 chains (2,221 flops at most)
Four-state simulation       pass
Pixel latency               pass, 11 cycles to ``u_chan3``
Flat timing                 pass in both modes at both corners: least setup 0.250 ns,
                            least hold 0.032 ns, least hop setup 0.322 ns (``u_chan3``
                            to the top, scan outputs in functional mode), least hop
                            hold 0.421 ns (the top to ``u_chan0``, fast)
Flat timing, ECO partition  pass
Clock insertion and skew    pass: 3.325 ns and 0.462 ns at slow, 1.464 ns and
                            0.158 ns at fast
Partition ECO check         pass, 5,246 compare points agree
IR share, both levels       pass: 0.2114% (VDD) and 0.1948% (VSS) against 3%
==========================  ===============================================================

4. Sign-off
===========

The first sign-off, at ``b9be04c``, gave SIGNOFF PASS at both partition
levels (29 and 30 checks) and SIGNOFF FAIL at both top levels, with 28
groups passed and mutants at 26 of 30::

   FAIL  clocks       14 of 16 items passed, 254 s
           fail slew/func/typ_1p20V_25C: 173.38 ps (at most 150), u_track.u_history.lookup_bin[1]$_DFF_PN0_/CLK; 2 of 6929 pins over
   FAIL  drc          3 of 4 items passed, 2065 s
           fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1068.48, 575.23) in tda_top

The slow clock pins hang on one leaf of the history lookup clock, whose
seven flops and one antenna diode lie over 670 um between the two history
SRAMs. The route ECO stage had sized its driver from ``sg13g2_buf_8`` to
``sg13g2_buf_16`` on a figure of 0.182 ns at slow, under its target of
0.20 ns, and its own route took the leaf to 0.221 ns. The wire sets that
slew, and on such a leaf the typical corner reads 0.78 of the slow one
(0.68 on run 17's leaf), so 0.20 ns at slow no longer stood for 150 ps at
typical. The stage now holds clock pins at 0.18 ns and splits a leaf that
sizing leaves over it: the half of its sinks further from the driver gets a
copy of the driver at its centre, fed from the same net. The M2.b marker is
a notch of 5 nm between the Metal2 of the via stack on the X pin of
``_56942_`` (``sg13g2_a21o_1``) and its wire, which the router's own check
passes; the stage moves that cell by two sites so that its nets are routed
again. On the second pass the stage read::

   Clock slew: clkbuf_3_1_0_u_track.u_history.lookup_clk sg13g2_buf_8 -> sg13g2_buf_16, worst sink 0.2602 -> 0.1823 ns (target 0.180 ns)
   Clock slew: clkbuf_3_3_0_u_track.u_history.lookup_clk sg13g2_buf_8 -> sg13g2_buf_16, worst sink 0.1886 -> 0.1295 ns (target 0.180 ns)
   Clock slew: clkbuf_3_1_0_u_track.u_history.lookup_clk split, 4 of 8 sinks to clkbuf_3_1_0_u_track.u_history.lookup_clk_split, 566 um away
   Moved _56942_ by two sites

and its extraction gave 0.181 ns on the slowest clock pin at slow, with
setup and hold unchanged.

The second sign-off, at ``b0fe155``, gave SIGNOFF PASS at both top levels,
and ``make signoff`` ended with every level and every check passing. Its
``--record`` wrote the top levels' rows of ``runs/signoff.csv``, and the
partition rows are those of the first sign-off. The verdicts are listed
below.

============  ============  ============================================================
Level         Verdict       Groups
============  ============  ============================================================
tda_chan      SIGNOFF PASS  29 passed (at ``b9be04c``)
tda_chan_eco  SIGNOFF PASS  30 passed (at ``b9be04c``)
tda_top       SIGNOFF PASS  30 passed, mutants 26 of 30 (bar 26), 17 of 20 in the
                            control logic
tda_top_eco   SIGNOFF PASS  30 passed, mutants 26 of 30 (bar 26)
============  ============  ============================================================

Slack passes 42 of 42 items at both top levels, with setup +0.250 ns and
hold +0.032 ns. Clocks 16 of 16, electrical 19 of 19, DRC 3 of 3, LVS 11 of
11, power (227.9 mW for the top with its partitions, 228.1 mW with the ECO
partition) and IR pass. The four mutant survivors (4, 14, 25 and 27) are
described in the README, section State.

The stricter copy of the kit's antenna deck (the kit's closing notes) ran
on the partition's GDS and on the top's GDS of the first pass. Both mark
the same two gates of ``tda_chan``, at cumulative ratios of 210.2 (Metal3)
and 202.5 (Metal4) against 200 and the same cell coordinates, and nothing in
the top's own logic. Ratios up to 220 may stand by the kit's notes, so no
diode was added. The deck was not run on the second pass, whose ECO routed
the nets of four cells again.

5. Not Run
==========

The build is not one ``make signoff`` at one commit: the route ECO stage
and the top sign-offs ran again at ``b0fe155`` (``signoff/pending``, row
``clean_build``). The closed-loop targets on texture between pixels fail on this RTL
(``signoff/pending``, row ``track_loop_between``).
