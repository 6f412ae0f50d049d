..
   ============================================================================
   tda_top_26.rst
   Top run 26: every level at one commit
   ============================================================================

Top Run 26
==========

1. Run
======

Run 26 is ``make signoff SIGNOFF_RECORD=--record`` at ``9535b13``, started
in an empty build folder on a fresh clone, with 8 threads. It built and
signed off every level without a change of checkout, in 2 h 32 min. The
RTL is that of top run 25 (frozen at ``de8647d``), and the flow holds the
route ECO stage of ``b0fe155`` that run 25 took on its second pass. Slack is
in ns, setup at the slow corner and hold at the fast corner.

2. Stages
=========

The partition and its ECO repeat run 25's layout (partition run 27, setup
+0.196 ns, hold +0.052 ns). The top's stages are compared with run 25 in
the following table (WNS, with TNS in brackets). Run 25's figures after the
route are those of its second pass.

========================  ==================  ==================  =========
Stage                     Run 25              Run 26              Cells
========================  ==================  ==================  =========
Placement                 -0.019 (-0.019)     -0.019 (-0.019)     59,677
Clock tree                +0.060 (0.000)      +0.060 (0.000)      61,989
Global route, own         -0.555 (-1.600)     -0.555 (-1.600)     64,407
First route, extracted    -0.254 (-1.510)     -0.254 (-1.510)
First repair round        -0.878 (-643.6)     -0.878 (-643.6)
Route ECO stage           +0.250 (0.000)      +0.250 (0.000)
Final                     +0.250 (0.000)      +0.250 (0.000)      64,439
========================  ==================  ==================  =========

The final DEF and netlist are byte for byte those of run 25's second pass.
The route ECO stage read the same lines as there::

   Clock slew: clkbuf_3_1_0_u_track.u_history.lookup_clk sg13g2_buf_8 -> sg13g2_buf_16, worst sink 0.2602 -> 0.1823 ns (target 0.180 ns)
   Clock slew: clkbuf_3_1_0_u_track.u_history.lookup_clk split, 4 of 8 sinks to clkbuf_3_1_0_u_track.u_history.lookup_clk_split, 566 um away
   Moved _56942_ by two sites

The layout picture is ``runs/tda_top_26_final.png``, the same image as run
25's.

3. Checks
=========

The project's checks of ``make signoff`` ran on the final databases. Their
results are listed in the following table.

==========================  ===============================================================
Check                       Result
==========================  ===============================================================
Top floorplan               85 of 85, west region at 64.82% after global placement
Partition floorplan         64 of 64
Partition ECO check         pass, 5,246 compare points agree
Scan shift                  pass, 7 chains (2,221 flops at most)
Four-state simulation       pass
Pixel latency               pass, 11 cycles to ``u_chan3``
Flat timing                 pass in both modes at both corners, least setup 0.250 ns,
                            least hold 0.032 ns, shift mode at slow 0.322 ns
Flat timing, ECO partition  pass, shift mode at slow 0.323 ns
Clock insertion and skew    pass, 3.325 ns and 0.462 ns at slow, 1.464 ns and
                            0.158 ns at fast
IR share, both levels       pass, 0.2114% (VDD) and 0.1948% (VSS) against 3%
==========================  ===============================================================

4. Sign-off
===========

``make signoff`` ended with ``signoff: every level and check passed``. The
verdicts are listed below::

   SIGNOFF PASS tda_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tda_chan_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS tda_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS tda_top_eco: 30 passed; not applicable: frozen, rebuilt, faults, record

At ``tda_top`` slack passes 42 of 42 items (setup +0.250 ns, hold
+0.032 ns), clocks 16 of 16, electrical 19 of 19, DRC 3 of 3 and LVS 11 of
11. Power is 227.91 mW for the top with its partitions, and mutants are 26
of 30 with the survivors 4, 14, 25 and 27 of run 25. ``--record`` wrote the
same figures to ``runs/signoff.csv`` as run 25, so the file is unchanged.

The stricter copy of the kit's antenna deck (the kit's closing notes) ran
on the top's final GDS of this run. It marks the same two gates of
``tda_chan`` as on run 25, at cumulative ratios of 210.2 (Metal3) and 202.5
(Metal4) against 200, and nothing in the top's own logic::

   Ant.b_Metal3  tda_chan (1101.57, 173.22)  sum_m1_m3 210.187
   Ant.b_Metal4  tda_chan (1320.70, 216.82)  sum_m1_m4 202.527

Ratios up to 220 may stand by the kit's notes, so no diode was added.

5. Views and Open Items
=======================

``make views`` wrote the hand-off views of this build after its sign-off.
The closed-loop targets on texture between
pixels fail on this RTL (``signoff/pending``, row ``track_loop_between``).
