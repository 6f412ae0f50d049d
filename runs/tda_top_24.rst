..
   ============================================================================
   tda_top_24.rst
   Top run 24: the RTL with the seven mends at the ports
   ============================================================================

Top Run 24
==========

1. Run
======

Run 24 holds the RTL of ``c67fca9``, which mends seven defects found at the
ports after the freeze at ``2724117``: the rule of rest in the peak and the
tracker, the position queue's arrivals and discards, one PITCH per sample
in the spiral, overspeed at a closing, flush_busy between two flushes, and
the copy between the clocks under a reset of one domain (README, section
State). None of them touches the partition.

The build folder was empty at the start. ``make signoff-partitions
SIGNOFF_RECORD=--record`` built the partition and its ECO at ``7bb463f``,
whose partition files and flow are those of ``c67fca9``, and both partition
levels gave SIGNOFF PASS (partition run 25, 29 and 30 checks). ``make
signoff SIGNOFF_LEVELS="tda_top tda_top_eco" SIGNOFF_RECORD=--record`` then
built the top from its synthesis at ``c67fca9``, started at 16:46. Its first
attempt stopped in the floorplan's netlist stage, because synthesis had
merged the copy's new source flag with the APB ready flag and the SDC named
a cell that no longer existed, and the flag was changed before this start
(``c67fca9``). The partition's ECO stages, whose stamps read the patch, ran
again on the rebased patch, and the ECO partition was signed off again
(SIGNOFF PASS, 30 checks). Commits that changed tests, documents and
``signoff/pending`` alone were taken into the checkout before the sign-off
groups ran, up to ``9345285``. Slack is in ns, setup at the slow corner and
hold at the fast corner.

2. Stages
=========

The floorplan sized the west region at 1,654.08 um (die 7,575.36 x
1,186.92 um) for 10% placed growth, with 889,751 um2 of synthesized cells,
61.39% of the region at the floorplan. The top's stages are compared with
run 23 in the following table (WNS, with TNS in brackets).

========================  ==================  ==================  =========  ==========
Stage                     Run 23              Run 24              Cells      Run time
========================  ==================  ==================  =========  ==========
Placement                 0.000 (0.000)       -0.216 (-1.673)     60,299     3.2 min
Clock tree                0.000 (0.000)       0.000 (0.000)       62,561     3.0 min
Global route, own         -0.763 (-4.783)     -0.827 (-2.925)     64,761     5.1 min
First route, extracted    -0.435 (-1.409)     -0.401 (-3.687)                27.5 min
First repair round        -0.228 (-0.761)     0.000 (0.000)                  15.1 min
Later rounds              -0.109 (-0.109)     +0.176 (0.000)                 8.7 min
Route ECO stage           0.000 (0.000)       +0.176 (0.000)                 7.3 min
Final                     +0.050 (0.000)      +0.180 (0.000)      64,785     1.2 min
========================  ==================  ==================  =========  ==========

The final row gives the final stage's report at slow. Hold meets at fast by
0.038 ns there, and the final database has no DRC marker. The top took 72
minutes from synthesis to GDS on 8 threads.

After placement the worst paths run from the position queue's head pointer
into the enables of its slot registers (-0.216 ns). The queue now removes
every stale entry in the cycle and judges the arrival after the removals,
so the write enable of the 1,000 slot flops waits for the stale count and
the lookup's pop. The clock tree's repair sized these paths to 0.000 ns. The
tree balanced the top's 6,187 sinks at 3.062 ns against a target of
3.083 ns with 12 delay buffers, the partition pins at 1.929 ns.

At global route, with no overflow, the worst endpoints are the partitions'
scan outputs in functional mode (-0.827 ns, as in runs 19q, 21 and 23 at
this stage) and the spiral's new base register from the wrap flag
(``u_spiral.product_base[31]``, -0.161 ns). The first route's worst path
runs from the queue's head pointer through the head select into the
broadcast register (-0.401 ns), where the placement buffers of the select,
four ``sg13g2_buf_1`` in a row, took 3.6 ns::

   0.535    6.878 ^ place26701/X (sg13g2_buf_2)
   1.183    8.061 ^ place26700/X (sg13g2_buf_1)
   0.964    9.025 ^ place26696/X (sg13g2_buf_1)
   0.801    9.827 ^ place26695/X (sg13g2_buf_1)
   0.638   10.464 ^ place26693/X (sg13g2_buf_1)

The first repair round sized 70 cells up and left no path missing, and the
second round read +0.176 ns on the extracted route and changed nothing. The route ECO stage
measured the levels before its changes and found nothing to do::

   Useful skew: without derates, top registers 2.979 to 3.248 ns, partition registers 2.840 to 3.112 ns, skew 0.407 ns
   Useful skew: 0 buffers on 0 flops
   Launch advance: 0 flops, 0 moves
   Clock slew: 0 drivers over the target, 0 still over

A ninth slot for the queue, which writes every arrival and keeps the full
decision off the slot enables, was written and compared with the queue of
eight slots over 3,000,000 cycles without a mismatch, but not taken, because
the path closed in the flow.

3. Checks
=========

The project's checks ran on the final databases in the same ``make
signoff``. Their results are listed in the following table.

==========================  ===============================================================
Check                       Result
==========================  ===============================================================
Top floorplan               85 of 85, west region at 65.21% after global placement
Partition floorplan         64 of 64
Scan shift                  pass, 7 chains (2,221 flops at most)
Four-state simulation       pass
Pixel latency               pass, 11 cycles to ``u_chan3``
Flat timing                 pass in both modes at both corners: least setup 0.180 ns,
                            least hold 0.038 ns, least hop setup 0.402 ns (``u_chan3``
                            to the top, scan outputs in functional mode), least hop
                            hold 0.438 ns (the top to ``u_chan0``, fast)
Flat timing, ECO partition  pass, each session's worst within 1 ps of the above
Clock insertion and skew    pass: 3.247 ns and 0.384 ns at slow, 1.440 ns and
                            0.136 ns at fast
Partition ECO check         pass, 5,246 compare points agree
IR share, both levels       pass: 0.1974% (VDD) and 0.1712% (VSS) against 3%
==========================  ===============================================================

4. Sign-off
===========

The first ``make signoff``, with the partition levels left out, ended
at 18:47. ``tda_top`` gave SIGNOFF FAIL on its levels group alone, with 28
groups passed and mutants open::

   FAIL  levels       0 of 1 items passed, 0 s
           fail tda_chan: build/signoff/tda_chan/report.json says PASS, but changed since: rtl/tda_copy_cdc.sv, rtl/tda_drain_point.sv, rtl/tda_enc_queue.sv, rtl/tda_ingress.sv, rtl/tda_peak.sv and 6 more

The partition's sign-off runs the top's bench through the partition and
reads the whole RTL, so its report from ``7bb463f`` no longer stood.
``tda_top_eco`` gave SIGNOFF OPEN, its mutants at 22 of 30, because its
patched tree had been made before the tests that catch the draw's two new
survivors. ``make signoff SIGNOFF_RECORD=--record`` was then run in the
same folder at ``6ab4aa9``, which changes no design file. It found every
stage up to date, made the patched tree again and signed off all four
levels, and its ``--record`` wrote ``runs/signoff.csv``. The verdicts are
listed below.

============  ============  ============================================================
Level         Verdict       Groups
============  ============  ============================================================
tda_chan      SIGNOFF PASS  29 passed
tda_chan_eco  SIGNOFF PASS  30 passed
tda_top       SIGNOFF OPEN  29 passed, mutants open at 24 of 30 (bar 26), 17 of 20 in
                            the control logic
tda_top_eco   SIGNOFF OPEN  29 passed, mutants open at 24 of 30 (bar 26)
============  ============  ============================================================

Slack passes 42 of 42 items at both top levels, with setup +0.180 ns and
hold +0.038 ns. Electrical 19 of 19, clocks 16 of 16, DRC 3 of 3, LVS 11 of
11, power (228.0 mW for the top with its partitions, 228.2 mW with the ECO
partition) and IR pass. The six mutant survivors are those of
``signoff/pending``, row ``tda_top:mutants:all``.

5. Not Run
==========

``make views`` and the stricter antenna deck were not run on this layout.
The ninth slot of the queue was not built. The closed-loop targets on
texture between pixels fail on this RTL (``signoff/pending``, row
``track_loop_between``).
