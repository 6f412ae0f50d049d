..
   ============================================================================
   tda_top_13e-14.rst
   Top runs 13d, 13e and 14, the sizing ECO round and a clean build
   ============================================================================

Top Runs 13d, 13e and 14
========================

1. Runs
=======

Top run 13 signed off with setup at -0.078 ns at slow on 4 of 14,755
endpoints, from the configuration register ``pitch`` into the spiral's pitch
products and from the CORDIC's start residual into its first stage, after
two repair rounds on the routed database (run record of top runs 12 and 13,
sections 6 and 7). Runs 13d and 13e are a third round tried on that routed
database in a copy of its build folder, with the scripts of commit
``a49d5c3``. Run 14 is the build of both levels from an empty folder at
commit ``3fcb591``. Slack is in ns, setup at the slow corner and hold at the
fast corner, as given in the following table.

=====  ============================================  ===========  =========  ================
Run    Third round on the routed database            Setup (TNS)  Hold       Ended
=====  ============================================  ===========  =========  ================
13d    design repair, then sizing only at 0.10 ns    -0.340       0.000      route
       margin                                        (-0.817)
13e    sizing only at 0.10 ns margin                 +0.032       +0.037     sign-off
14     clean build at ``3fcb591``; not reached       -1.791       0.000      stopped in round 2
       (first round)                                 (-131.9)
14s    first repair of run 14 by hand, sizing only   -0.426       0.000      route
       at 0.30 ns margin                             (-6.903)
=====  ============================================  ===========  =========  ================

2. Sizing ECO Round
===================

The second repair round of run 13 claimed more than it gave. After 8 cells
sized up and 79 pin swaps, the resizer reported the worst path at +0.240 ns,
and the round routed to -0.078 ns. The resizer works on the route's own
extraction, but a pin swap moves a net to another pin of its cell, and a
cloned gate or a buffer drives a new net. The resizer times such a net
without any wire, as its warning says::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

Sizing alone keeps every net on its extracted wire, and only the changed pin
capacitance and drive differ. On the second round's route, the resizer
sized 15 cells up and reported +0.041 ns, stopping short of the 0.10 ns
margin.

Run 13d kept the design repair that opens each round. It found one net over
the fanout limit of 8, the output of placement buffer ``place26325`` on the
``pitch[5]`` tree, which has eight logic loads and the antenna diode
``ANTENNA_64`` that the router's antenna repair had added. Design repair
split the net with an ``sg13g2_buf_1``, and the resizer timed the new
0.103 pF net as if it had no wire. Routed and extracted, the round gave
-0.340 ns::

   pitch[5] -> u_spiral.base_next[31]   -0.340   fanout28890 (buf_1): 0.485 ns, slew 0.533 ns

Run 13e left design repair, pin swaps and gate cloning out of the round
(``repair_round_sizing``). Legalization moved the 15 resized cells by
72.4 um in all and 17.6 um at most, the router rerouted their nets with 0
violations left, and
the route's own extraction gave::

   u_cordic.start_residual[23] -> u_cordic.first_residual[19]   +0.032
   pitch[2] -> u_spiral.pitch_low[29]                          +0.039
   u_cordic.start_residual[23] -> g_stage[2] first_bit         +0.042
   hold at fast                                                +0.037

The round is now the third round of the top's route stage, and a fourth
round, the same sizing again, runs only while the third leaves a miss.

The log line "Wires removed: 0 nets of changed cells", listed as not traced
in the record of runs 12 and 13, was traced here. Resizing a cell while
incremental global routing is open already strips the wires of its nets: on
the second round's route, 15 resized cells had 45 net connections, all 45
without a wire after the resizer and before the repair script looked. The
script counts only the nets that still have wires, so it reports 0, and the
router routes the stripped nets from their new guides.

3. Sign-off of Run 13e
======================

The final stage of run 13e was run by hand on the sized route, and the
sign-off command ran on it at commit ``a49d5c3``, whose pending list still
held the row of the top's setup. Every timing item passed, and the slack
group failed on that stale row alone::

   FAIL  slack        42 of 43 items passed
         fail pending/*: nothing fails under the pending row tda_top:slack: remove the row
   figures: setup_slack_ns=0.031939 hold_slack_ns=0.036794 power_mw=220.96

The other groups were as in run 13: DRC 3 of 3, LVS 11 of 11, electrical 19
of 19, mutants 23 of 30. ``make flat-timing`` on the same build passed in
both modes at both corners::

   FLAT TIMING PASS func slow: 21 groups, worst setup 0.032 ns, worst hold 0.176 ns, 0 failed
   FLAT TIMING PASS func fast: 21 groups, worst setup 1.191 ns, worst hold 0.037 ns, 0 failed
   FLAT TIMING PASS shift slow: 21 groups, worst setup 0.242 ns, worst hold 0.284 ns, 0 failed
   FLAT TIMING PASS shift fast: 21 groups, worst setup 1.191 ns, worst hold 0.048 ns, 0 failed

The rows of the top's setup and of flat timing were then taken out of the
pending list, and the fourth round was added, at commit ``3fcb591``. At
that commit the sign-off command ran again on run 13e with ``--record``, at
the top and at the top reassembled with the ECO partition of the same build
(the reassembly run by hand), and both ended open on mutants alone::

   SIGNOFF OPEN tda_top (not signed off): 29 passed; open: mutants
   SIGNOFF OPEN tda_top_eco (not signed off): 29 passed; open: mutants
   tda_top      setup_slack_ns=0.031939 hold_slack_ns=0.036794 power_mw=220.96
   tda_top_eco  setup_slack_ns=0.031939 hold_slack_ns=0.036794 power_mw=221.11

DRC passed 3 of 3 and LVS 11 of 11 at both. The project's checks on the same
build gave the following results at ``3fcb591``.

======================  ==========================================================
Check                   Result
======================  ==========================================================
Scan shift              pass, 7 chains
Four-state simulation   pass
Pixel latency           pass, 11 cycles at ``u_chan3``
Flat timing             pass in both modes at both corners; least setup 0.032 ns
                        (top's own), least hop setup 0.242 ns, least hold 0.037 ns
Flat timing, ECO        pass, every group within 40 ps of flat timing
Clock insertion         pass, 3.511 ns insertion and 0.656 ns skew at slow
IR share                pass, 0.2066% (VDD) and 0.1930% (VSS) over both levels
======================  ==========================================================

The floorplan check was not run again, since the sizing round keeps the
placement of run 13, which passed 85 of 85.

4. Clean Build, Run 14
======================

Run 14 started ``make signoff SIGNOFF_RECORD=--record`` in an empty folder
at commit ``3fcb591``. The partition and its ECO gave SIGNOFF PASS (29 and
30 checks) in 26 minutes, with figures a little apart from those of run 13's
build (setup 0.132 ns against 0.182 ns), as the partition's placement is not
reproducible run to run. The top's synthesis gave 53,286 cells with scan
flops, as in run 13. The top's global placement diverged and fell back to a
snapshot, as in runs 13a to 13c, but earlier in its timing-driven passes::

   run 13c  Timing-driven: repair_design delta area: 111139.273 um^2 (+11.48%)
            Timing-driven: repair_design delta area: -57982.129 um^2 (-5.37%)
            Revert to iter:  416 overflow: 0.207 HPWL: 3006190716
   run 14   Timing-driven: repair_design delta area: 111095.734 um^2 (+11.48%)
            Revert to iter:  408 overflow: 0.207 HPWL: 3474244425

In run 13c the second timing-driven pass took back about half of the
buffers that the first had added. In run 14 the placer reverted before that
pass, so the buffers stayed: 67,033 cells after placement against 60,060,
and 16% more half-perimeter wire length. The stages then read, setup at slow in ns:

======================  =========  =========
Stage                   Run 13     Run 14
======================  =========  =========
Placement               -0.299     -0.438
Clock tree              -0.041     -0.175
Global route, own       -0.298     -0.664
First route, extracted  -0.243     -2.034
First repair round      -0.152     -1.791
======================  =========  =========

The first route's worst paths run from the correlator's ``product_select``
through four ``sg13g2_buf_1`` placement buffers of 0.56 to 1.03 ns each
into the lag accumulators, with TNS -131.9 ns after the first round. The
route took 55 minutes against 25 in run 13. The first repair round, with
every resizer move, reported +0.074 ns after 723 sizings, 765 pin swaps and
7 buffers, and routed to -1.791 ns. The sizing rounds recover about 0.1 ns
on a route (run 13e), so the build could not close, and it was stopped in
the second round. No sign-off of the top was run on it.

To judge the second cause, the first repair was run again by hand on run
14's first route with sizing alone, as in the third round (run 14s, design
repair, pin swaps and gate cloning left out by a setting in a scratch copy
of the configuration, not committed). The resizer sized 902 cells up and
reported -0.288 ns. Legalization moved 790 cells, 114.4 um at most, the
router ended with 0 violations, and the route's own extraction gave
-0.426 ns, TNS -6.903 ns, in 29 minutes::

   first route, extracted               setup -2.034   TNS -131.9 (before the round)
   first repair, every move (run 14)    setup -1.791   TNS -131.9   claimed +0.074
   first repair, sizing alone (14s)     setup -0.426   TNS -6.903   claimed -0.288

With sizing alone the resizer's claim missed the route by 0.14 ns, against
1.87 ns with every move. The flow was not changed to it, because a first
repair without design repair leaves the slew and capacitance items that
design repair fixed in run 14 (19 nets, 7 buffers) to a sizing that was not
tried, and no build was left to try it in.

Run 14 shows that a build from an empty folder does not reproduce run 13's
placement. The partition's views differ from build to build, and the top's
placer stops near 0.2 overflow at a point that decides how many of its
timing-driven buffers stay. The rounds that keep pin swaps are also misled
by the same missing wires as in section 2, by 1.9 ns in run 14's first
round. Both are left open: global placement that converges, and sizing
alone in every repair round, are the next steps.

5. Clock Arrival Spread
=======================

The spread of the levels' mean clock arrival, 0.400 ns at slow in run 13
against the specification's 0.2 ns budget, was traced to the estimates that
the top's tree is balanced on. At the clock tree stage the top's sinks are
delayed to the partition pin arrival plus the partition's mean insertion.
Run 13's tree log gives the figures it balanced on::

   Partition pins 1.928 ns, partition insertion 1.306 ns, top sinks 3.235 ns (5866 sinks), 14 delay buffers

On the routed and extracted clock (``make clock-insertion``, slow corner)
the partitions' sinks span 2.855 to 3.162 ns. The partition's slow view
gives its shortest and longest tree paths as 1.192 and 1.420 ns, so its pins
are reached at about 1.72 ns, 0.21 ns earlier than estimated, while the
top's sinks average 3.408 ns, 0.17 ns later than estimated. The trunk's
placement estimate is too pessimistic and the top tree's too optimistic, and
the two errors add. A balance on the routed clock, for example by removing
delay buffers from the top's chain in an ECO after routing, would close most
of the spread. It was not tried: it moves every top register by a few
hundred ps against every partition hop, and no run was left for it.

6. Stricter Antenna Deck
========================

The stricter copy of the kit's antenna deck counts a diode on a net only
from the layer at which the layers built so far join it, in place of from
the whole net. It was written again by hand outside the repository, since
the kit's deck may not be copied into it, and run with KLayout on the GDS of
run 13e in 34 minutes. It marks two gates, each on its two poly shapes:

==========  ==================================  ======================
Cell        Cumulative ratio                    Limit
==========  ==================================  ======================
tda_top     200.7 at Metal4 (diode at Metal5)   200
tda_chan    210.2 at Metal3 (diode at Metal4)   200
==========  ==================================  ======================

The sign-off antenna check and the kit's own rule passed on the same GDS.
The two gates are left as they are and listed as a weakness.

7. Not Done
===========

- The cause of the top placer's stall near 0.2 overflow was not found.
- Sizing alone in the first and second repair rounds, which took run 14's
  first route to -0.426 ns (run 14s), was not put into the flow.
- No build from an empty folder reached sign-off at the final commit.
- The clock spread was traced (section 5) but not closed.
- The two gates of the stricter antenna deck were not given diodes.
- The scan stitching stage stops loudly when placement buffers a
  synchronizer's net, as in runs 12 and 13. It was not fixed.
