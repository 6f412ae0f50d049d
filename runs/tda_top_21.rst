..
   ============================================================================
   tda_top_21.rst
   Top run 21: the west region resized and the clock held within its skew
   ============================================================================

Top Run 21
==========

1. Run
======

Top run 20 missed two project checks: the west region held 62.93% against
66% +/- 2, and the clock skew across both levels was 0.846 ns at slow
against 0.7 ns (run record of top run 20, section 4). Run 21 changes the
top's flow for both and builds the top again:

- The west region is sized for 14% placed growth instead of 17%
  (``floorplan_repair_growth``, specification, section 6.2).
- The top's tree target is moved earlier (``cts_top_offset``), so that the
  top's registers land nearer the partitions' (specification, section 8.2).
- The route ECO stage holds each clock that it delays within the 0.7 ns
  limit less 0.02 ns of the earliest register of either level, measured
  without derates as ``make clock-insertion`` measures it, and clocks a
  launching flop earlier only within the same window below the latest
  register (``flow/tda_top/route_eco.tcl``).

Run 21 is ``make signoff SIGNOFF_LEVELS="tda_top tda_top_eco"
SIGNOFF_RECORD=--record`` in a copy of run 20's build folder, on a fresh
clone. The top's stages are stamped by content, so the partition, its ECO
and the top's synthesis were taken from run 20 unchanged, and the top was
built again from its floorplan. The partition levels' sign-off logs stand
from run 20. It is therefore not a build from an empty folder. Slack is in
ns, setup at the slow corner and hold at the fast corner.

The run started at 18:50 at ``39edc88`` with the target moved by -0.25 ns.
Its tree (run 21a) stopped the top's sinks at 2.960 ns against a target of
2.990 ns, 0.38 ns earlier than run 20's 3.339 ns, which would have left the
partitions' scan outputs about 0.05 ns in flat timing (least hop setup
0.376 ns in run 20). The run was stopped in the tree's repair, the target
moved by -0.15 ns instead (``44a7024``), and ``make signoff`` started again
at 19:12 in the same folder. The floorplan, placement and the partition
stages were kept by their stamps, and the tree was built again.

Beside the run's first stages, the changed route ECO stage ran on a copy
of run 20's repaired route in a folder of its own. An earlier copy of the
stage, started in that folder before the last edit of the script, was
still running there. That copy stopped with an error that names a line
of the edited script, so OpenROAD appears to read its script as it runs,
and it wrote into the same log. The
figures below are those of the last copy's report. Without derates it measured the levels at
0.693 ns before its changes (the check had read 0.688 ns on run 20's
balanced tree), capped the clock delays at 3.782 ns derated, added two
clock buffers where run 20's stage had added five and came to -0.111 ns
after sizing. On run 20's tree the new bound thus leaves setup open, and
the tree must move first.

2. Stages
=========

The floorplan sized the west region at 1,666.56 um against run 20's
1,700.16 um (die 7,587.84 x 1,186.92 um). The floorplan check reads the
region after global placement and scan stitching, and there it holds
65.03% against run 20's 62.93%. The top's stages are compared with run 20
in the following table (WNS, with TNS in brackets).

========================  ==================  ==================  =========  ==========
Stage                     Run 20              Run 21              Cells      Run time
========================  ==================  ==================  =========  ==========
Placement                 -0.050 (-0.054)     -0.245 (-2.160)     64,379     7.8 min
Clock tree                0.000 (0.000)       0.000 (0.000)                  9.6 min
Global route, own         -0.655 (-2.565)     -0.503 (-4.678)     68,963     14.0 min
First route, extracted    -0.446 (-1.365)     -1.074 (-9.386)                70.6 min
First repair round        -1.715 (-7.863)     -0.762 (-5.704)                75.4 min
Second round              -0.997 (-2.096)     -0.738 (-4.250)                19.8 min
Third round               -0.946 (-1.529)     -0.739 (-4.403)                15.1 min
Fourth round              -0.553 (-0.741)     -0.739 (-4.278)                16.5 min
Route ECO stage           0.000 (0.000)       -0.351 (-1.364)                17.4 min
Final                     0.000 (0.000)       -0.351 (-1.364)                2.6 min
========================  ==================  ==================  =========  ==========

The tree balanced the top's sinks at 3.157 ns against a target of
3.090 ns with 13 delay buffers at the root (run 20: 3.339 ns, 15 buffers),
with the partition pins estimated at 1.936 ns (run 20: 1.988 ns). At
placement the worst paths run from the ``PITCH`` register into the spiral's
products (-0.245 ns, run 20 -0.050 ns). At global route, with no overflow,
the worst endpoints are the partitions' scan outputs in functional mode
(-0.503 ns) and the CORDIC's step rounding (-0.418 ns); 41 endpoints miss
after the global route's repair, against 22 in run 20.

The first route's worst path is run 20's, the CORDIC's step rounding, but
1.074 ns short: the capture flop ``u_cordic.u_scale_x.step_round[0]`` sits
on an early branch of the tree (2.993 ns with the early derate), 0.63 ns
before its launching flop ``u_cordic.u_scale_x.g_digit[1].negative``
(3.622 ns late), where run 20's two flops were clocked within 0.01 ns. The
first repair round sized 460 cells up (run 20: 126) and routed the nets of
1,025 changed cells again; it took 75 min against run 20's 36 and came to
-0.762 ns, without run 20's detour. The second round came to -0.738 ns,
and the third and fourth sized cells alone and held -0.739 ns, on the
step rounding and on the spiral's ``pitch_low`` from the ``PITCH``
register.

The route ECO stage measured the levels before its changes, without
derates::

   Useful skew: without derates, top registers 3.103 to 3.493 ns, partition registers 2.857 to 3.131 ns, skew 0.636 ns
   Useful skew: derate ratio 1.0500, latest top register clock 3.668 ns, cap 3.714 ns (derated)
   Useful skew: u_cordic.u_scale_x.step_round[0]$_DFF_PN0_ 3 buffers, clock 3.309 -> 3.628 ns, setup -0.739 -> -0.467 ns
   Useful skew: u_cordic.u_scale_x.step_round[1]$_DFF_PN0_ 0 buffers, clock 3.631 -> 3.627 ns, setup -0.489 -> -0.494 ns
   Useful skew: 31 buffers on 26 flops
   Launch advance: floor 3.258 ns (derated), latest register of either level 3.526 ns (without derates)
   Launch advance: 12 flops, 16 moves

The top's registers came 0.056 to 0.121 ns earlier than run 20's (3.159 to
3.614 ns), not the 0.18 ns that the tree's estimate moved, and the
partitions' earliest register 0.064 ns earlier (2.921 ns). The window
left the stage 0.405 ns (derated) above the step rounding's flop, more
than the 0.305 ns that run 20's stage took without such a bound, but the
path missed by 0.739 ns against run 20's 0.553 ns. The cap stopped
``step_round[0]`` at three buffers (a fourth would have reached 3.726 ns)
and ``step_round[1]`` at none. The launch advances could not
move ``pixel_step[2]``, whose parent clock net already had 8 loads. The
stage ended at -0.351 ns on ``pixel_step[2]`` to ``step_round[0]``, with
ten endpoints of the step and position rounding and of the spiral's
products and ``pitch_low`` missing (TNS -1.364 ns)::

   3.599    3.599   clock network delay (propagated)
   0.000    3.599 ^ pixel_step[2]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
  11.744   data arrival time
   3.320   11.830   clock network delay (propagated)
  -0.351   slack (VIOLATED)

The bound holds the skew within the limit, and the step rounding's path of
about 8.1 ns (27 cells from ``pixel_step`` through the rounding carry) does
not fit the 8.51 ns period with the flop's setup and the uncertainty
unless its capture clock is later than its launch. Run 20 met setup only
by a clock delay that broke the skew limit, and run 21 keeps the limit and
misses setup.

3. Sign-off and Checks
======================

The final stage ended at 23:13 with setup at -0.351 ns, hold met and no DRC
marker, and the top's two sign-off runs started at about 23:14. They were
still running when these records were written (23:50), in DRC, LVS and
mutants, so their verdicts and the top's rows of ``runs/signoff.csv`` are
not recorded here. By then both levels had passed 20 groups (electrical 19
of 19, clocks 16 of 16, power 4 of 4, gate simulation, equivalence) and
failed three:

- slack, 41 of 42: setup -0.3512 ns at func slow, nine of 14,679
  endpoints missing by 1.364 ns in all;
- routing, 5 of 6: one open net, ``eco_skew_net_1140010`` from the route
  ECO's skew buffer ``eco_skew_1140013`` to
  ``u_track.u_correlator.column[3].u_column.stage_term[9]``'s clock pin;
- parasitics, 0 of 3: the same net has no parasitics at any corner.

The route ECO stage thus left one of its new clock nets unrouted, and
neither the stage nor the final stage checks for opens (the final stage
counts DRC markers only). The stage inserted 31 buffers and took back 12
that crossed the window, reusing their names, so the removal and
re-insertion of a buffer is the likely cause; it was not traced.

The project's checks that ``make signoff`` had run by then gave:

======================  ==========================================================
Check                   Result
======================  ==========================================================
Partition floorplan     pass, 64 items (the partition of run 20)
Top floorplan           pass, 85 of 85 items: the west region holds 65.03% after
                        global placement against 66% +/- 2
Scan shift              pass, 7 chains
Four-state simulation   pass
Pixel latency           pass
Flat timing             fail in func slow on the top's setup, -0.351 ns from
                        ``pixel_step[2]`` to ``u_cordic.u_scale_x.step_round[0]``;
                        the other three sessions pass; every partition hop
                        passes, least hop setup 0.332 ns (``u_chan3`` scan
                        lockup to ``scan_out[0]``, slow), least hop hold
                        0.491 ns (the top to ``u_chan0``, fast)
Clock insertion         fail at slow: insertion 3.611 ns (limit 5.1 ns), skew
                        0.731 ns against 0.7 ns
======================  ==========================================================

``make clock-insertion`` measured the following arrivals, in ns at the slow
corner. The level means lie 0.301 ns apart (run 20: 0.363 ns).

=========  ======  ======  ======
Level      Min     Mean    Max
=========  ======  ======  ======
Top        3.104   3.317   3.611
u_chan0    2.926   3.063   3.118
u_chan1    2.963   3.099   3.154
u_chan2    2.890   3.027   3.081
u_chan3    2.880   3.017   3.072
=========  ======  ======  ======

The skew runs from ``u_chan3``'s earliest register (2.880 ns) to
``u_cordic.u_scale_y.step_round[0]`` (3.611 ns), one of the flops that the
route ECO delayed. The stage had put that flop at 3.524 ns (3.700 ns
derated) and the partition's earliest register at 2.857 ns, 0.667 ns
apart, within its window of 0.680 ns. Its figure for the delayed flop was
0.087 ns early: the stage times a new clock buffer's net before the buffer
is legalized and the net routed. In run 20 the same figure was 0.038 ns
early. The margin of the window is therefore raised from 0.02 ns to
0.11 ns in ``flow/tda_top/config.tcl``, which no build has run yet.

4. Outcome
==========

Run 21 fixes the west region's utilization and holds the route ECO's clock
moves near the skew limit, but it does not sign off:

- The route ECO left one new clock net open, which sign-off's routing
  and parasitics groups find and the flow does not.
- The skew across both levels is 0.731 ns at slow against 0.7 ns, lower
  than run 20's 0.846 ns, because the route ECO's estimate of its delayed
  clocks was 0.087 ns short.
- Setup misses by 0.351 ns on the CORDIC's step rounding. The path from
  ``pixel_step`` through the rounding carry takes about 8.1 ns of the
  8.51 ns period and met setup in runs 17 to 20 only with a capture clock
  delayed past the launch. Within the skew limit the clock cannot give it
  that time when the tree places the capture flop early, as here.
- The top moved by only 0.056 to 0.121 ns, and not the 0.18 ns that the
  tree's estimate moved, so the level means still lie 0.301 ns apart
  against the 0.2 ns budget.

Sign-off of both levels together needs the step rounding's path shortened
in the datapath, for example by retiming its carry into the stage before,
which is an RTL change after the freeze with its own review. It was not
started.

5. Not Done
===========

- The top's sign-off verdicts of run 21 (DRC, LVS and mutants were still
  running) and its recorded figures were not in when the records were
  written.
- The open clock net left by the route ECO was not traced to its cause,
  and the stage was not given a check for opens.
- Run 21 is a copy of run 20's folder with the top rebuilt from its
  floorplan, not a build from an empty folder.
- ``make views`` was not run on run 21.
- The stricter antenna deck was not run on run 21's GDS.

