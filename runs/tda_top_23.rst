..
   ============================================================================
   tda_top_23.rst
   Top run 23: the RTL with the retimed configuration paths and lag matrix
   ============================================================================

Top Run 23
==========

1. Run
======

Run 23 holds the RTL of ``2724117``: the configuration paths of run 21
retimed (``67936e6``) and the lag matrix's pair differences registered
beside its samples (run record of top run 22, sections 1 and 3). Its flow is
that of ``f30a91d``, whose route ECO checks every signal net for wires.

Run 23 is ``make signoff SIGNOFF_LEVELS="tda_top tda_top_eco"
SIGNOFF_RECORD=--record`` in the build folder of trial 22d, on a fresh
clone reset to ``2724117``, started at 02:34. Trial 22d had built the top
from its synthesis through the clock tree on the same RTL and settings, so
the stamps kept those stages, and the run built the top from its global
route on. The partition was run 20's, kept by its stamps. The partition's
ECO stages, whose stamps read the whole RTL, ran again and wrote the same
final DEF as run 20's (same MD5 sum). The partition levels' sign-off logs
stand from run 20. It is therefore not a build
from an empty folder. Slack is in ns, setup at the slow corner and hold at
the fast corner.

2. Stages
=========

The floorplan sized the west region at 1,681.92 um (die 7,603.20 x
1,186.92 um), with 877,451 um2 of synthesized cells. The top's stages are
compared with run 21 in the following table (WNS, with TNS in brackets).

========================  ==================  ==================  =========  ==========
Stage                     Run 21              Run 23              Cells      Run time
========================  ==================  ==================  =========  ==========
Placement                 -0.245 (-2.160)     0.000 (0.000)       61,255     7.7 min
Clock tree                0.000 (0.000)       0.000 (0.000)       63,489     7.0 min
Global route, own         -0.503 (-4.678)     -0.763 (-4.783)     65,718     10.3 min
First route, extracted    -1.074 (-9.386)     -0.435 (-1.409)                53.1 min
First repair round        -0.762 (-5.704)     -0.228 (-0.761)                27.9 min
Second round              -0.738 (-4.250)     -0.109 (-0.109)                16.5 min
Third round               -0.739 (-4.403)     -0.110 (-0.110)                14.2 min
Fourth round              -0.739 (-4.278)     -0.109 (-0.109)                13.6 min
Route ECO stage           -0.351 (-1.364)     0.000 (0.000)                  13.4 min
Final                     -0.351 (-1.364)     +0.050 (0.000)      65,734     1.9 min
========================  ==================  ==================  =========  ==========

The final row gives the final stage's report at slow; hold meets at fast
by 0.037 ns there.

The tree balanced the top's sinks at 3.094 ns against a target of 3.096 ns
with 12 delay buffers, the partition pins estimated at 1.942 ns. After the
tree the worst paths run from the peak finder's bit count into
``u_track.u_peak.work`` (+0.024 ns). At global route, with no overflow, the
worst endpoints are the partitions' scan outputs in functional mode
(-0.763 ns, as in runs 19q and 21 at this stage) and the peak finder's work
register (-0.340 ns); the hold repair inserted 279 buffers.

The first route's worst paths run from the CORDIC's Booth digit of the
unit vector (``u_cordic.u_scale_x.g_digit[2].negative``) into the step
rounding (-0.435 ns) and from the peak finder's bit count into its work
register (-0.226 ns): five endpoints miss by 1.409 ns in all, against 41
missing by 9.386 ns in run 21. Neither the configuration paths of run 21
nor the correlator's path of run 22 appear.

The first repair round sized 81 cells up, routed the nets of the changed
cells again and came to -0.228 ns on the peak finder's work register, from
``u_track.u_peak.bit_count``; the second came to -0.109 ns with that
endpoint alone missing, and the third and fourth held it. The route ECO
stage measured the levels before its changes, without derates::

   Useful skew: without derates, top registers 3.002 to 3.351 ns, partition registers 2.850 to 3.124 ns, skew 0.502 ns
   Useful skew: derate ratio 1.0500, latest top register clock 3.519 ns, cap 3.612 ns (derated)
   Useful skew: u_track.u_peak.work[10]$_DFF_PN0_ 2 buffers, clock 3.362 -> 3.558 ns, setup -0.109 -> 0.067 ns
   Useful skew: 6 buffers on 5 flops
   Launch advance: 0 flops, 0 moves
   ECO route: every signal net holds wires (0 routed again)

It delayed five flops of the work register with six buffers, took back
none, moved no launching flop and left no net without wires, and its
detailed route ended with no DRC marker. The final stage read setup
+0.050 ns at slow and hold +0.037 ns at fast, with no DRC marker, on
65,734 cells and 1,039,065 um2. The picture of the final database is
``runs/tda_top_23_final.png``.

3. Sign-off and Checks
======================

The final stage ended at 05:09, and the top's two sign-off runs and the
project's checks started beside each other. When these records were
written (06:05), the sign-off of ``tda_top`` had passed 26 groups: lock,
design, size, bench (16 of 16 runs), placement, coverage, antenna,
structure, grid, crossings, equivalence, parasitics (3 of 3), electrical
(19 of 19), slack (42 of 42), corners, macros, exceptions, clocks (16 of
16), constrained, SDC, routing (6 of 6), gate simulation, power (4 of 4),
IR (2 of 2) and RTL. Mutants are open at 24 of 30 with the six survivors of
the earlier draws (17 of 20 in the control logic). DRC was still running.

LVS failed on one item, and the top with the ECO partition ended SIGNOFF
FAIL on DRC, LVS, power, IR and levels, each for one cause: the build
folder had no sign-off reports of the partition levels. The folder of the
trials was made by copying run 22's without its ``build/signoff`` folder,
and ``make signoff`` with ``SIGNOFF_LEVELS="tda_top tda_top_eco"`` does not
run the partition levels again, so ``build/signoff/tda_chan/report.json``
and ``build/signoff/tda_chan_eco/report.json`` were missing::

   ERROR lvs          11 of 12 items passed, 2053 s
           error inside/tda_chan: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   ERROR drc          2 of 3 items passed, 850 s
           error run: macro.report: there is no file build/signoff/tda_chan_eco/report.json

Every other group of the top with the ECO partition passed (24), with
mutants open as at the top. The partition's reports of run 20, whose
partition and ECO partition have the same final DEF as this run's, were
then copied into the folder, and the top's LVS and the five groups of the
top with the ECO partition were started again with ``signoff run --only``
in folders of their own (06:00). The top's LVS then passed 11 of 11
(841 s); the groups of the top with the ECO partition had not ended when
these records were written. ``runs/signoff.csv`` keeps run 20's figures,
since run 23's sign-off is not whole.

The project's checks that ``make signoff`` had run by then gave:

======================  ==========================================================
Check                   Result
======================  ==========================================================
Partition floorplan     pass, 64 items (the partition of run 20)
Top floorplan           fail, 84 of 85 items: the west region holds 63.50% after
                        global placement against 66% +/- 2, the cells 8.4% over
                        the floorplan's against the 14% that it was sized for
Scan shift              pass, 7 chains
Four-state simulation   pass
Pixel latency           pass
Flat timing             pass in both modes at both corners: least setup 0.050 ns
                        (func slow, the peak finder's work register), least hold
                        0.037 ns (func fast, a history SRAM's write data); least
                        hop setup 0.329 ns (``u_chan3``'s scan lockup to
                        ``scan_out[3]``, slow), least hop hold 0.437 ns (the top
                        to ``u_chan0``, fast)
Clock insertion         pass: insertion 3.413 ns at slow and 1.526 ns at fast
                        (limit 5.1 ns), skew 0.541 ns at slow and 0.221 ns at
                        fast (limit 0.7 ns)
======================  ==========================================================

``make clock-insertion`` measured the following arrivals, in ns at the slow
corner. The level means lie 0.177 ns apart, within the specification's
budget of 0.2 ns (run 21: 0.301 ns).

=========  ======  ======  ======
Level      Min     Mean    Max
=========  ======  ======  ======
Top        3.002   3.186   3.413
u_chan0    2.920   3.056   3.111
u_chan1    2.955   3.092   3.147
u_chan2    2.883   3.019   3.074
u_chan3    2.873   3.009   3.064
=========  ======  ======  ======

The skew runs from ``u_chan3``'s earliest register (2.873 ns) to
``u_track.u_peak.work[10]`` (3.413 ns), which the route ECO delayed with two
buffers; the stage had measured the levels at 0.502 ns before its changes.
``make flat-timing-eco`` passes with the ECO partition, each session's
worst within 1 ps of the frozen partition's. The checks of the late change
and the IR share had not ended, and ``make views`` was not run.

4. What the Run Decided
=======================

- The retimed configuration paths, the registered pair differences and the
  route ECO within its skew window meet setup, hold and the skew limit in
  one layout, which runs 20 and 21 did not (rows ``top_setup`` and
  ``clock_skew`` of ``signoff/pending`` are closed).
- The route ECO's check for open nets ran and found none; the routing group
  passes 6 of 6. The path that makes an open net again ran only on run 21's
  database (run record of top run 22, section 4).
- The west region sized for 14% is too large for this RTL, and the flow
  now sizes it for 10%; no build has run it (row ``top_floorplan``).
- Run 23 is not a build from an empty folder (row ``clean_build``), and
  its folder lacked the partition levels' sign-off reports, which failed
  five groups of the top with the ECO partition and one LVS item of the
  top for that cause alone.
