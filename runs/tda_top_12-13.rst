..
   ============================================================================
   tda_top_12-13.rst
   Top runs 12 and 13, accumulator cones and repair rounds
   ============================================================================

Top Runs 12 and 13
==================

1. Runs
=======

Top run 11 missed setup by 0.519 ns into the correlator's lag accumulators,
whose sum and energy adds ABC had mapped as ripple carries, and the floorplan
check failed on the west region's utilization (62.1% against 66% +/- 2).
Run 12 is a series of experiments in worktrees from synthesis, with the views
of partition run 20, judged at placement and global route. Run 13 is the
build from an empty folder that carries the chosen settings to sign-off.
Slack is in ns, setup at the slow corner. The experiments are listed in the
following table.

=====  ==========================================  =========  =========  =========  ================
Run    Change                                      Place WNS  CTS WNS    GRT WNS    Ended
=====  ==========================================  =========  =========  =========  ================
12a    accumulator cones mapped first by ABC's     n/a        n/a        n/a        global placement
       own script; region sized for 8% growth,                                       (RSZ-2008)
       density 0.72
12b    the same cones; region for 15% growth       -0.178     -0.090     -0.609     global route
12c    region for 10% growth, density 0.72        n/a        n/a        n/a        stopped in global
                                                                                     placement
12d    sums cone by ``&synch2; &nf`` (50,794       -0.178     -0.090     -0.793     global route
       cells); region for 10%, density 0.76
12e    both cones by ``&synch2; &nf -R``           -0.178     -0.062     -0.623     global route
       (50,964 cells); region for 7%, density
       0.78
12f    12e with the accumulators repaired          -0.178     -0.062     -0.623     global route
       after the tree against 0.4 ns more
       uncertainty
12g    12f with the spiral's pitch products        -0.178     -0.062     -0.390     GDS
       added to that set
=====  ==========================================  =========  =========  =========  ================

The global route column leaves out ``scan_out[0]``, whose path from the
lockup latch of ``u_chan3`` misses by about 0.7 ns in the flow, where
``scan_en`` is free, and passes at sign-off (top runs 10 and 11).

2. Accumulator Cones
====================

In run 12b the accumulators still missed at global route, on ripple carries
of about 25 cells, because ABC's own script puts the cones at 4.7 ns for any
delay target. Structural choices and delay relaxation bring them to 2.6 and
2.9 ns in ABC's estimate (synthesis record, section 8). With only the sums
cone mapped so (run 12d) the energy adds became the worst paths::

   run 12b  u_track.lag_sums[94]       slack -0.609   (global route)
   run 12d  u_track.lag_energies[127]  slack -0.793   (global route)
   run 12e  u_spiral.pitch_low[29]     slack -0.623   (global route, no accumulator in the worst 5)

The top's logic is 50,964 cells with both cones, 36 within the ceiling of
51,000, because the cones are mapped with the energies first.

3. Floorplan
============

Placement grew the cells by about 7%, not by the 15% that the region was
sized for. Sized for 8% at density 0.72 (run 12a), global placement stopped
in the timing-driven buffering::

   [CRITICAL RSZ-2008] buffering pin _89316_/X: wire step options empty

Sized for 10% at density 0.72 (run 12c) it had not converged after 16
minutes (overflow 0.22 at iteration 4,410) and was stopped. At density 0.76
it placed in 5 minutes but held 63.68% (run 12d), just outside the check.
Sized for 7% at density 0.78 the region holds 65.19%::

   PASS utilization    65.19% of the west region (1621.92 x 1171.80 um) in cells and
                       history SRAMs, target 66% +/- 2

4. Repair Before and After Routing
==================================

After the tree every accumulator path met by 0.4 ns or more, yet read
0.6 to 0.9 ns worse at global route, as did the spiral's pitch products
(``pitch * turns``), because their wires run across the region. The repair
after the tree now times those endpoints against 0.65 ns of setup
uncertainty in place of 0.25 ns (``cts_setup_pins``), which moved the worst
path at global route from -0.623 ns to -0.390 ns (run 12g).

On the first route of run 12g, extracted, the accumulator paths read
-0.897 ns, TNS -49.5 ns: the one-hot select fans out through a chain of
seven ``sg13g2_buf_1`` that the placer's buffering had left, up to 0.97 ns
each once routed. The repair stage after routing sized them up and took
setup to -0.186 ns, TNS -0.452 ns. The resizer estimates the nets that it
changes from placement, which read about 0.3 ns better than their new
route, so a second round on the repaired route's own extraction was added to
the top's route stage (``route_round.tcl``). It took run 12g to -0.101 ns,
TNS -0.130 ns, with 0 routing violations, in 616 s::

   first route, extracted       setup -0.897   TNS -49.476
   after the first round        setup -0.186   TNS -0.452
   after the second round       setup -0.101   TNS -0.130   (3 endpoints)

The three remaining paths run from the configuration register
``pixel_step`` into the CORDIC's step rounding (-0.101 ns) and inside the
CORDIC's first residual (-0.018 ns).

5. Clean Build
==============

Run 13 rebuilds both levels from an empty folder with the settings of run
12g. The partition and its ECO gave SIGNOFF PASS (29 and 30 checks), and
the top's synthesis gave the same 50,964 logic cells. The top's global
placement did not converge. With timing-driven resizing at density 0.78
(run 13a) the resizer added 12% of cell area at an overflow of 0.63 and took
6% back at 0.19, after which the overflow stayed near 0.19 to the iteration
limit::

   [INFO GPL-0107] Timing-driven: repair_design delta area: 116488.125 um^2 (+12.04%)
   [INFO GPL-0107] Timing-driven: repair_design delta area: -65820.336 um^2 (-6.07%)
   [WARNING GPL-1010] GPL reached the maximum number of iterations for nesterov 5000.

The CORDIC's stages were spread over 600 um of the region's height, and
placement ended at -4.594 ns. Without timing-driven resizing (run 13b) and at
density 0.76 with it (run 13c) the placer diverged at the same overflow and
fell back to its best snapshot, which detailed placement legalized with an
average displacement of 4.7 um::

   run 13b  [WARNING GPL-0999] Revert to iter:  404 overflow: 0.213 HPWL: 2564967670
   run 13c  [WARNING GPL-0999] Revert to iter:  416 overflow: 0.207 HPWL: 3006190716

The cause of the stall was not found. The run 12 series placed the same
netlist at density 0.78 with a converged placer, from partition views of an
earlier partition build. Runs 13b and 13c were judged at global route, in the
following table (setup at slow in ns, own paths without ``scan_out``).

=====  ==============================  =========  =========  ==================
Run    Placement                       Place WNS  CTS WNS    GRT WNS (TNS)
=====  ==============================  =========  =========  ==================
12g    timing-driven, 0.78, converged  -0.178     -0.062     -0.390 (-6.0)
13b    plain, 0.78, snapshot           -0.432     -0.157     -0.709 (-17.2)
13c    timing-driven, 0.76, snapshot   -0.299     -0.041     -0.298 (-3.9)
=====  ==============================  =========  =========  ==================

Run 13c was placed in a copy of the build folder, made after run 13b, and carried
on to GDS and sign-off there.

While the runs were set up, the content stamps were found to leave out every
setting named ``repair_*`` and ``final_*``, because the settings dump read
only the other prefixes, so a changed repair margin redid no stage. The dump
now reads them, and the top's final stage is also redone when the
partition's GDS changes, since it streams that layout. The route stage of the
top gained a third repair round at 0.50 ns of setup margin, run only while
the second round leaves a miss.

6. Repair Rounds of Run 13
==========================

The first route of run 13c read -0.243 ns on its extraction, against -0.897 ns
in run 12g, on the same lag accumulator paths. The repair rounds after
routing gave the figures below (setup at slow, ns)::

   first route, extracted        setup -0.243   TNS -1.454
   after round 1 (0.30 ns)       setup -0.152   TNS -0.161   64 cells resized, 177 nets rerouted
   after round 2 (0.30 ns)       setup -0.078   TNS -0.153   8 cells resized
   after round 3 (0.50 ns)       setup -0.397   TNS -1.304   99 cells resized, 281 nets rerouted

The third round made setup worse. Its 281 rerouted nets came back with
1,358 routing violations in the first pass, and the router's detours took
paths of the spiral that had passed below zero::

   round 2  pitch[1]  -> u_spiral.pitch_low[29]   -0.078
   round 3  pitch[5]  -> u_spiral.base_next[31]   -0.397
            pitch[1]  -> u_spiral.pitch_low[29]   -0.164

The third round was taken out, and the route stage of the top was run again
to end after the second round. The database of the third round was signed
off for its other checks while the route ran again.

7. Sign-off of Run 13
=====================

The route stage, run again without the third round, repeated the first
route and both rounds to the same figures (-0.243, -0.152 and -0.078 ns),
and the final stage gave 0 routing markers. The sign-off command at the top
gives the same path as the flow::

   OPEN  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.077504 ns (at least 0),
         pitch[1]$_DFFE_PN0P_/Q to u_spiral.pitch_low[29]$_DFF_PN0_/D;
         4 of 14755 endpoints miss, by 0.1532 ns in all
   PASS  electrical   19 of 19 items passed
   OPEN  mutants      1 of 2 items passed
         fail all: 76.667 % (at least 85), 23 of 30 caught

The path runs from the configuration register through a chain of three
placement buffers (0.67 ns) and about 25 cells of the partial-product sum, and the
register's clock arrives 0.36 ns after the capturing flop's. The top with
the ECO partition gives the same figures. The project's checks on the same
build give the following results.

======================  ==========================================================
Check                   Result
======================  ==========================================================
Floorplan and scan      85 of 85 at the top, west region at 65.40%; 64 of 64 in the partition
Scan shift              pass, 7 chains
Four-state simulation   pass
Pixel latency           pass, 11 cycles
Flat timing             fails at func slow on the same path alone (-0.078 ns); least hop
                        setup 0.236 ns, least hop hold 0.527 ns
Clock insertion         pass, 3.505 ns insertion and 0.650 ns skew at slow
======================  ==========================================================

8. Not Done
===========

- The cause of the placer's stall near 0.2 overflow was not found.
- In the second repair round the log reports "Wires removed: 0 nets of
  changed cells" although 8 cells were resized, in run 12g and run 13 alike.
  The router still rerouted the nets whose guides changed and ended with 0
  violations, and sign-off's routing, DRC and LVS checks pass, but why the
  resized cells kept their signature was not traced.
- The scan stitching stage stops with "synchronizer stage ... feeds 0 flops"
  when placement has buffered a synchronizer's net (seen once in the run 12
  series). It fails loudly and was not fixed.
- The spread of the levels' mean clock arrival grew to 0.400 ns at slow
  (0.230 ns in run 10), which leaves the skew 0.050 ns within its limit. The
  cause was not traced.
- The stricter antenna deck was not run on this GDS.
