..
   ============================================================================
   tda_top_22.rst
   Top run 22 and its trials: configuration paths retimed, a correlator path
   found, and the route ECO's open net
   ============================================================================

Top Run 22
==========

1. Run
======

Top run 21 missed setup by 0.351 ns on the CORDIC's step rounding within
the route ECO's skew window, and its route ECO left one clock net open
(run record of top run 21). Before its route ECO, run 21 missed on two
paths alone, both from configuration registers:

- ``pixel_step`` through the triple's adder, the Booth selection and the
  product tree into ``u_cordic.u_scale_x.step_round`` (-0.739 ns);
- ``pitch`` through the 24 x 8 product into ``u_spiral.pitch_low``
  (-0.545 ns).

Run 22 holds the RTL of ``67936e6``, which takes both out of the cycle
without a change of function:

- The triple of ``PIXEL_STEP`` is formed on the APB side and copied in the
  same configuration word as ``PIXEL_STEP`` (``tda_cfg_cdc``), so both change
  in the same clk cycle and no adder lies ahead of the Booth selection.
- The spiral's products ``PITCH`` x turns are registered in carry-save form,
  and sum and carry join the bases' trees (``tda_spiral``).

``make restructure-compare`` compares both units cycle by cycle with those of
``db11f3d``, the RTL of runs 20 and 21: 3,000,000 cycles of the spiral unit
with random ``PITCH``, ``R0``, correction and samples in any cycle, 985,446
samples above 255 turns, and about 1,000,000 clk cycles of the configuration
copy and the CORDIC with 100,132 APB writes. Neither shows a mismatch, and
each fails on an altered copy (the high product's carry left out of the
next-turn base; the triple formed with an OR). The bench passes 16 of 16
runs and the unit benches pass. The mutant draw on this RTL is the same
six survivors (24 of 30).

The route ECO stage of ``f30a91d`` also checks every signal net for wires
(section 4). Run 22 is ``make signoff SIGNOFF_LEVELS="tda_top tda_top_eco"
SIGNOFF_RECORD=--record`` in a copy of run 21's build folder on a fresh
clone, started at 00:35. The partition's stages were kept by their stamps,
and the top was built again from its synthesis. It is not a build from an
empty folder. Slack is in ns at the slow corner for setup.

2. Stages
=========

The floorplan sized the west region at 1,680.48 um (die 7,601.76 x
1,186.92 um). The stages gave:

========================  ==================  =========  ==========
Stage                     WNS (TNS)           Cells      Run time
========================  ==================  =========  ==========
Placement                 -0.441 (-9.789)     62,525     5.9 min
Clock tree                -0.042 (-0.075)     64,829     6.0 min
Global route              -2.742 (-34.310)    67,223     13.7 min
First route, extracted    -5.813 (-119.183)              55.0 min
First repair round        -5.300 after sizing            stopped
========================  ==================  =========  ==========

At placement the worst paths run from ``head_stamp`` into the encoder
queue's entries through a fanout tree of ``sg13g2_buf_1`` cells that the
repair after the clock tree sized up. The tree balanced the top's sinks at
3.094 ns against a target of 3.099 ns with 12 delay buffers. After the tree
the worst paths run from ``u_track.entries[74]``, a flop of the lag
matrix's copy of the old samples, into the correlator's operand register
``u_track.u_correlator.column[1].u_column.stage_term`` (-0.042 ns), through
the interpolation of the entries (the pair difference b - a, its product
with the fraction and the sum 2a + offset), the step's select and the term
4n - w: about 30 cells. The two retimed paths no longer appear.

At global route the setup repair took that path from -1.230 to -0.957 ns,
the hold repair inserted 428 buffers (run 21: 8), and after the antenna
repair the stage read -2.742 ns. A global route of the stage's database
from scratch in a probe read -1.020 ns on the same path, where the net of
``_49285_``, two loads 80 um away, had 13 fF of wire. In the stage's
database that net had guides over 713 to 1,030 um by 828 to 1,030 um. The
first route followed such guides: the three nets of the path's middle
carry 147, 172 and 101 fF in the extraction against 18 to 33 fF in the
probe's estimate, and the path read -5.813 ns. The cells lie at 870 to
1,000 um, 960 to 990 um, at the south-west corner of the north history
SRAM (``u_track.u_history.memory[0]``, from x 903 um and y 980 um).

The first repair round sized 290 cells up and reached -5.300 ns. The run
was stopped at 02:36 in that round's route, since sizing does not remove
the detours. The first route's picture is
``runs/tda_top_22_route.png``.

3. Trials on the correlator's path
==================================

Three trials were run beside run 22, each in its own folder from the
synthesis, to judge a fix at placement or after the clock tree:

==========  =====================================================  ===================  ===================
Trial       Change                                                 Placement            Clock tree
==========  =====================================================  ===================  ===================
22b         the lag matrix registers its 16 entries, interpolated  -0.623 (-7.683),     -1.587 (-27.266)
            from the incoming samples, in place of the samples     67,900 cells
22c         the ``stage_term`` cones mapped first for delay with   -0.551 (-3.723),     not run
            a target of 3,000 ps, as the lag sums are              on ``stage_term``
22d         the lag matrix registers the differences b - a of      0.000 (0.000),       0.000 (0.000),
            its two sample pairs beside the samples                61,255 cells,        worst +0.024
                                                                   worst +0.129
==========  =====================================================  ===================  ===================

Trial 22b moved the miss to the history's hold registers, whose selects
and the whole interpolation then shared one cycle. In trial 22c ABC put the
cones at 5,765 ps in its own estimate against the target of 3,000 ps, and
the path came out worse than in run 22. Trial 22d takes the subtraction out
of the correlator's cycle; its worst paths after the tree run from the
peak finder's bit count into ``u_track.u_peak.work`` (+0.024 ns) and from
``u_chan3``'s outputs. Trial 22d's change is in ``2724117``
(specification, section 4.2), and ``make restructure-compare`` compares the
lag matrix with the one of ``f30a91d`` over 1,000,000 cycles without a
mismatch and fails on an altered copy. Top run 23 continues from trial
22d's clock tree (run record of top run 23).

A fourth trial routed every net again after the global route's repairs, on
run 22's tree, in a folder of its own. The stage read -2.698 ns (TNS
-29.536 ns) against run 22's -2.742 ns. Two of the three nets took compact
guides, and the third kept guides over 742 to 1,037 um by 857 to 1,001 um.
The full route was not taken into the flow.

4. Route ECO: Open Nets
=======================

The route ECO of top run 21 left ``eco_skew_net_1140010`` without wires
(run record of top run 21, section 3). On run 21's ECO database:

- the net had no global route guides, where a net of the same pattern
  (``eco_skew_net_1640018``, one buffer kept after one was taken out) had 6;
- reconnecting its two pins in a new incremental global route, then a
  detailed route, left it without wires;
- made again as a new net under its own name, with both pins moved to it,
  it took 5 guides, and the detailed route routed it with no DRC marker.

``flow/tda_top/route_eco.tcl`` now checks every signal net with two or more
pins for wires after the ECO's detailed route. A net without wires is made
again in that way and routed before the antenna repair, and a net still
open after that repair stops the stage. The check reads no open net on run
21's repaired route (``7_route.odb``) and one on its ECO database. Run 22
was stopped before its ECO stage, so the stage has not yet run in a build.
