..
   ============================================================================
   tda_top_17e.rst
   Top run 17e: a scripted ECO stage on top run 17's repaired route
   ============================================================================

Top Run 17e
===========

1. Runs
=======

Top run 17, the build of every level from an empty folder at ``eb4c62d``,
missed setup by 0.323 ns on the carry of the step's rounding sum in
``u_cordic.u_scale_x`` and the typical corner's clock slew limit at three
clock pins of one history SRAM register (run record of top run 17). Four
repair rounds after routing had moved the worst path between -0.236 and
-0.323 ns, and a round with buffer removal (run 17x) routed to -0.264 ns.
Run 17e adds a scripted ECO stage after the rounds,
``flow/tda_top/route_eco.tcl`` (stage ``7_6_route_eco``, commit
``9acd8d0``), and runs it on run 17's repaired route. Slack is in ns, setup
at the slow corner and hold at the fast corner.

=======  ===================================================  ===========  =========================
Run      What                                                 Setup (TNS)  Ended
=======  ===================================================  ===========  =========================
17m      trial synthesis: the rounding cones of both scaling  n/a          synthesis
         units mapped first for delay
17et     trials of the ECO stage on run 17's route, in a      -0.231 to    ECO stage
         scratch folder, while it was written                 +0.054
                                                              (claimed)
17e      the committed ECO stage on run 17's route, final     +0.038       sign-off
         stage, reassembly and sign-off in a copy of run      (0.000)
         17's build folder at ``61d2009``
=======  ===================================================  ===========  =========================

Run 17e is not a build from an empty folder. It is run 17's build folder,
copied, with the ECO stage, the final stage, the reassembly with the ECO
partition, the sign-off command at both top levels and the project's checks
run by hand at ``61d2009`` (section 4). ``make signoff`` on a fresh clone
at that commit, started on a copy of the same folder, redid the top from its
floorplan, because two inputs of the top's stamps were judged by date
rather than content; it was stopped during placement. Commit ``53e9af9``
puts both inputs into the stamps by content.

2. Mapping the Rounding Cones for Delay (Run 17m)
=================================================

Run 17's record named the delay mapping of the rounding cone as the next
step. Synthesis was run with ``u_cordic.u_scale_?.step_round*`` added to
``synth_fast_cones`` at a 4,000 ps target. ABC mapped the cone of 2,557
gates (123 outputs, since it reaches the high bits of the step's tree) in
1,694 gates at 4,635 ps by its own estimate, and the top grew from 53,068
to 53,222 cells. OpenSTA on both netlists without wires, at the slow
corner, gave the following worst setup slack into each group, in ns:

=====================================  ==========  ==========
Endpoints                              Run 17      Run 17m
=====================================  ==========  ==========
``u_scale_x.step_round``               3.051       3.236
``u_scale_y.step_round``               3.249       3.326
``u_scale_x.position_round``           3.354       2.964
``u_spiral.product_2``                 2.787       3.279
``first_residual``                     5.046       5.046
=====================================  ==========  ==========

Without wires, with an ideal clock and no uncertainty, the path has 3 ns to
spare; of the 3.4 ns that run 17 lost on it, 0.25 ns is the clock
uncertainty and most of the rest wires and placement buffers. ``pixel_step[3]`` drives both scaling
units' Booth rows and the step's triple across the west region, and the
path's last carries run 250 um east to the register. The mapping gained
0.19 ns on the path and took 0.39 ns from the position's rounding, and any
new netlist places differently. It was not taken, and the netlist of run 17
was kept, so that the ECO stage works on a known route.

3. The ECO Stage
================

The stage reads the route that the rounds left with its extraction at both
corners, makes three kinds of change, routes the changed nets again and
writes ``7_eco.odb``, which the final stage reads. Its settings carry the
prefix ``closure_`` and its own stamp, so that a change of the ECO redoes
the ECO and not the route.

1. Clock leaves. The driver of every clock net whose sinks are slower than
   0.20 ns at slow is sized up, one drive strength at a time. 0.20 ns at
   slow is about 136 ps at the typical corner, whose limit is 150 ps.
2. Useful skew at the capture. A flop that still misses setup gets
   ``sg13g2_buf_2`` cells on its clock pin, one at a time and at most four,
   until it meets +0.05 ns, while the paths that it launches keep 0.5 ns
   and its clock stays within 0.15 ns of the latest top register before the
   ECO. That bounds the skew across both levels at 0.15 ns above run 17's
   0.485 ns.
3. Launch advance. The flop that starts the worst path into a missing
   endpoint has its clock pin moved from its leaf net to the net that
   drives the leaf's buffer, one tree level earlier, at most two levels,
   while the paths into it keep 0.8 ns, the new net keeps fewer than 8
   loads and the clock arrives no earlier than the earliest top register.
   An endpoint takes up to 20 such moves.

Sizing for setup and hold repair then run as in the last rounds. Only new
and resized cells move in legalization, and the nets of changed cells and
the clock nets of moved pins lose their wires before the incremental global
route and the detailed route.

The trials (run 17et) found the stage's faults one by one: a timing path's
start point is the flop's output, not its clock pin; a clock pin's own
slack is that of the paths that it launches; a register that no clock
reaches reads an infinite arrival; and ``insert_buffer`` names the buffer
itself, so that removing one by the name given matched nothing and would
have stripped every buffer. With one level of advance and a skew bound of
0.10 ns the stage claimed -0.021 ns.

On run 17's route the committed stage logged:

.. code-block:: text

   Clock slew: clkbuf_3_1_0_u_track.u_history.memory[1].hold_clk sg13g2_buf_8 -> sg13g2_buf_16, worst sink 0.2355 -> 0.1652 ns (target 0.200 ns)
   Useful skew: latest top register clock 3.520 ns, cap 3.670 ns
   Useful skew: u_cordic.u_scale_x.step_round[0]$_DFF_PN0_ 1 buffers, clock 3.468 -> 3.574 ns, setup -0.323 -> -0.231 ns
   Useful skew: u_cordic.u_scale_x.step_round[1]$_DFF_PN0_ 2 buffers, clock 3.461 -> 3.664 ns, setup -0.086 -> 0.094 ns
   Useful skew: u_spiral.product_2[26]$_DFFE_PN0P_ 1 buffers, clock 3.435 -> 3.543 ns, setup 0.003 -> 0.096 ns
   Launch advance: pixel_step[5]$_DFFE_PN0P_ from clknet_leaf_542_clk_regs to clknet_7_24_0_clk_regs, clock 3.414 -> 3.258 ns, u_cordic.u_scale_x.step_round[0]$_DFF_PN0_/D -0.021 -> 0.018 ns
   Launch advance: 9 flops, 15 moves
   ECO: 5 cells new, resized or moved; wires removed: 24 nets

The 15 moves took eight bits of ``pixel_step`` and one Booth digit register
of the x scaling unit earlier; every bit of the pixel step starts a path
into the same carry within a few picoseconds, so each move gained 1 to
66 ps. Sizing found no setup miss left, and hold repair none. The stage
took 17 minutes, most of it in the detailed route, which ended with no
violation and no antenna violation. On the ECO's own extraction:

.. code-block:: text

   setup_wns_slow_ns            0.000   (least slack +0.038 ns, u_spiral.product_2[28])
   hold_wns_fast_ns             0.000   (least slack +0.050 ns, a history SRAM input)
   clock_slew_max_ns            0.193

4. Sign-off
===========

The final stage, the reassembly with the ECO partition of run 17's build,
the sign-off command with ``--record`` at both top levels and the
project's checks ran by hand in a copy of run 17's build folder, with the
ECO stage's database copied in from the last trial, which ran the committed
stage (the same script and settings as ``9acd8d0``) on run 17's route.
The final stage took 197 s and the reassembly 136 s, and the sign-off 78
minutes, most of it DRC::

   SIGNOFF OPEN tda_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN tda_top_eco (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Setup meets by 0.038 ns at slow (``pitch[0]`` into
``u_spiral.product_2[28]``), with no failing endpoint, and hold by
0.050 ns at fast. Every clock pin meets its slew limit, the worst at
138.28 ps against 150 ps at the typical corner, on the register whose leaf
the stage sized. All 19 electrical items pass, DRC 3 of 3 and LVS 11 of
11. Mutants stay at 24 of 30, with the same six survivors as in run 17.
The top's power on the sustained workload is 222.81 mW (222.95 mW with the
ECO partition). The partition levels were not signed off again: they are
run 17's, whose sign-off logs the top's levels check read.

The project's checks on the same database gave the following results.

======================  ==========================================================
Check                   Result
======================  ==========================================================
Partition floorplan     pass (run 17's placement)
Top floorplan           pass, 85 items (run 17's placement; the ECO adds four
                        buffers and sizes one)
Scan shift              pass, 7 chains
Four-state simulation   pass
Pixel latency           pass
Flat timing             pass in both modes at both corners; least setup
                        0.038 ns (func slow), least hold 0.050 ns (func fast);
                        least hop setup 0.357 ns (``u_chan3`` to
                        ``scan_out[3]``) and hold 0.472 ns (top to
                        ``u_chan0``, fast)
Flat timing, ECO        pass; every one of the 44 groups of each mode and
                        corner within 17 ps of flat timing with the frozen
                        partition (compared by hand from both reports)
ECO check               pass, from run 17's build (the partition ECO is run
                        17's)
Clock insertion         pass, 3.504 ns insertion and 0.636 ns skew at slow,
                        1.544 ns and 0.240 ns at fast; spread of the level
                        means 0.237 ns at slow and 0.081 ns at fast
IR share                pass, 0.1893% (VDD) and 0.1727% (VSS) over both levels
======================  ==========================================================

The skew's latest sink is the delayed ``u_cordic.u_scale_x.step_round[1]``
at 3.504 ns, 0.152 ns after run 17's latest sink, so the skew across both
levels rose from 0.485 to 0.636 ns.

The kit's antenna deck, copied by hand outside the repository so that a
diode counts only from the layer that joins it, ran on run 17e's GDS in 56
minutes. It marks two gates of the top's west region, near
(1101.6, 173.2) um and (1320.7, 215.2) um, at cumulative ratios of 210.2
and 202.5 against 200, from Metal3 and Metal4 up; the sign-off antenna
check passes on the same GDS. They were not repaired.

After the run, the input margin of a launch advance, written in the script
as the launch margin plus 0.3 ns, became the setting
``closure_input_margin`` at the same 0.80 ns (``5532dd1``).

5. Not Done
===========

- Run 17e is not a build from an empty folder. A build from an empty folder
  at the commit with the ECO stage was not run in this session; it takes
  about five hours, and the session would have ended before its records.
  The flow builds run 17's netlist, placement and route again from the same
  inputs (runs 15e, 16r and 16 gave the same placement, and runs 17t and 17
  the same figures up to global route), but that the whole route repeats
  was not shown.
- The skew across both levels is 0.636 ns at slow, within the 0.7 ns limit
  but over the 0.5 ns budget of the specification, section 8.2, since the
  ECO delays the clock of ``u_cordic.u_scale_x.step_round`` by up to
  0.2 ns.
- The step's rounding carry was not shortened in the logic. The path still
  holds about 1.8 ns of placement buffers.
- The route stage still keeps its last repair round rather than its best;
  the ECO stage works on the last.
- Mutants are at 24 of 30 against 26, as in run 17; the six survivors stand
  in ``signoff/pending``.
