..
   ============================================================================
   tda_top_18.rst
   Top run 18: a build from an empty folder with the route ECO stage
   ============================================================================

Top Run 18
==========

1. Run
======

Top run 17e closed the top's setup and clock slew with a scripted ECO stage
on run 17's repaired route, but in a copy of run 17's folder with the later
stages run by hand (run record of top run 17e). Run 18 is the build of
every level from an empty folder, ``make signoff SIGNOFF_RECORD=--record``
on a fresh clone at ``5be79ca``, the first with the route ECO stage
(``7_6_route_eco``) and with the top's stamps judged by content. It was
started at 00:08 and ran without a change of checkout. The end of the
session stopped the top's sign-off during DRC, and that step alone was run
again (section 4). No build
input changed between run 17e's stage and this commit. Slack is in ns,
setup at the slow corner and hold at the fast corner.

2. Stages
=========

The partition and its ECO took 62 minutes to the end of their sign-off,
against 33 in run 17, while model runs shared the machine. They gave SIGNOFF
PASS with 29 and 30 checks and figures equal to run 17's in every row of
``runs/signoff.csv`` (partition run 23 in the run table). The top's stages
gave the figures of run 17 at every stage, cell for cell and to the
picosecond, as the following table shows. Run times are those of run 18.

========================  ==================  =========  ==========
Stage                     Setup (TNS)         Cells      Run time
========================  ==================  =========  ==========
Placement                 -0.309 (-1.186)     63,913     7.0 min
Clock tree                0.000 (0.000)       66,321     6.6 min
Global route, own         -0.582 (-3.961)     68,478     13.4 min
First route, extracted    -0.478 (-3.690)                74.5 min
First repair round        -0.236 (-0.806)                25.0 min
Second round              -0.310 (-0.363)                24.1 min
Third round               -0.271 (-0.359)                21.9 min
Fourth round              -0.323 (-0.409)     68,499     19.3 min
Route ECO stage           0.000 (0.000)       68,503     20.7 min
========================  ==================  =========  ==========

The clock tree balanced the top's sinks as in run 17::

   Partition pins 1.830 ns, partition insertion 1.304 ns, top sinks 3.118 ns (5866 sinks), 12 delay buffers, target 3.134 ns

and the first repair round sized the same two history SRAM data drivers::

   Macro slew: 2 drivers sized, 0 pins still over their target

3. Route ECO Stage
==================

The stage ran on the fourth round's route as it had on run 17's in run
17e, with the same inputs, and made the same changes::

   Clock slew: clkbuf_3_1_0_u_track.u_history.memory[1].hold_clk sg13g2_buf_8 -> sg13g2_buf_16, worst sink 0.2355 -> 0.1652 ns (target 0.200 ns)
   Useful skew: u_cordic.u_scale_x.step_round[0]$_DFF_PN0_ 1 buffers, clock 3.468 -> 3.574 ns, setup -0.323 -> -0.231 ns
   Useful skew: u_cordic.u_scale_x.step_round[1]$_DFF_PN0_ 2 buffers, clock 3.461 -> 3.664 ns, setup -0.086 -> 0.094 ns
   Useful skew: u_spiral.product_2[26]$_DFFE_PN0P_ 1 buffers, clock 3.435 -> 3.543 ns, setup 0.003 -> 0.096 ns
   Launch advance: 9 flops, 15 moves
   ECO: 5 cells new, resized or moved; wires removed: 24 nets

The final stage's report on the ECO's database::

   cells                        68503
   utilization_pct              86.065
   setup_wns_slow_ns            0.000
   hold_wns_fast_ns             0.000
   drc_markers                  0

The final DEF and netlist of the top and of the top with the ECO partition
are identical to run 17e's (the same MD5 sums), and the slow SPEF differs
from run 17e's only in its date line. The build from an empty folder
therefore gives run 17e's layout, which had been made by hand in a copied
folder.

4. Sign-off and Checks
======================

The sign-off command ran at every level with ``--record``. At the two
partition levels it gave::

   SIGNOFF PASS tda_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tda_chan_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The top's two sign-off runs started at 04:50 and were stopped with the
session at about 06:25, while DRC was running (run 17's DRC took 77
minutes). Both were run again by hand in the same folder and clone, with
``signoff run signoff/LEVEL.toml -j 7 --record``, from 06:28, followed by
``make ir-share``. Their DRC took 90 and 92 minutes beside each other. They
gave::

   SIGNOFF OPEN tda_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN tda_top_eco (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Every group passed as in run 17e: electrical 19 of 19 items, slack 42 of
42, clocks 16 of 16, DRC 3 of 3, LVS 11 of 11, power 4 of 4 and IR 2 of 2.
Mutants are open at 24 of 30 with the six survivors of runs 17 and 17e. The
figures that ``--record`` wrote equal run 17e's in every row, so
``runs/signoff.csv`` is unchanged.

Beside the build, the partition and its ECO were also run with
``--release`` into folders of their own, at 4 cores, after their sign-off
in the build. Both gave SIGNOFF PASS, with 30 and 31 checks (the record
check then compares the figures with ``runs/signoff.csv``). The top was not
run with ``--release``, because its open mutants fail the release bars.

The project's checks that had ended in the same build gave the following
results, each equal to run 17e's.

======================  ==========================================================
Check                   Result
======================  ==========================================================
Partition floorplan     pass, 64 items
Top floorplan           pass, 85 items; west region at 65.88%
Scan shift              pass, 7 chains
Four-state simulation   pass
Pixel latency           pass
Flat timing             pass in both modes at both corners; least setup 0.038 ns
                        (func slow), least hold 0.050 ns (func fast), least hop
                        setup 0.357 ns (shift slow)
Flat timing, ECO        pass, every group as in flat timing
ECO check               pass, 5,246 compare points agree over 8,192 vectors
                        (written by the ECO stage of the same build)
Clock insertion         pass, 3.504 ns insertion and 0.636 ns skew at slow,
                        1.544 ns and 0.240 ns at fast
IR share                pass, 0.189% (VDD) and 0.173% (VSS) over both levels
                        against 3%
======================  ==========================================================

5. Not Done
===========

- The top's sign-off in the build was stopped with the session during DRC
  and was run again by hand in the same folder, as described in section 4.
- The top's sign-off stays open on mutants (24 of 30 against 26), with the
  six survivors argued untellable in ``signoff/pending``.
- The stricter antenna deck was not run on run 18. Run 18's layout is run
  17e's, on whose GDS it marks two gates of the top's west region at 210.2
  and 202.5 against 200 (run record of top run 17e, section 4).
- The route stage still keeps its last round's database rather than its
  best. In run 18 the third round reached -0.271 ns and the fourth ended
  at -0.323 ns, which the ECO stage then closed.
- The closed-loop tracker (DR-18) is unchanged in this RTL.

