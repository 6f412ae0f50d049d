..
   ============================================================================
   tda_top_08-10.rst
   Top runs 8 to 10, timing restructure and repair after routing
   ============================================================================

Top Runs 8 to 10
================

1. Runs
=======

Top run 7 missed setup by 1.497 ns on adder chains that ABC had mapped as
ripple carries, behind a repair after the clock tree that strung rebuffer
chains of up to 40 cells. These runs took the restructured RTL of commit
21476cf (synthesis record, section 7) through the flow, with partition run
20 as the partition. Slack is in ns, setup at the slow corner and hold at
the fast corner. The results are listed in the following table.

=====  =======================================  =========  =========  =========  =================
Run    Change                                   Place WNS  CTS WNS    Routed     Ended
=====  =======================================  =========  =========  =========  =================
8      CORDIC, square, select and wrap test     -0.304     -0.170     -0.588     GDS, worktree
       restructured; chains removed after the
       tree; west region at 52%
9      radius bases as carry-save sums; west    -0.141     -0.009     n/a        global route,
       region at 59%, density 0.72                                               worktree
10     the same, scan_in setup dropped in the   -0.057     -0.195     -0.634     GDS and sign-off,
       functional SDC, delay cells at the                                        clean build
       scan inputs
=====  =======================================  =========  =========  =========  =================

Run 8's routed figure is its worst setup with the functional SDC of run 10,
since its own SDC still timed ``scan_in`` into the scan inputs at the
functional period (-1.160 ns there). Run 10 is the build from an empty
folder by ``make signoff SIGNOFF_RECORD=--record`` at commit 912d295.

2. Placement and Clock Tree
===========================

The restructured netlist placed at -0.304 ns against -1.048 ns for run 7,
with the total from -31.6 ns to -2.0 ns. The repair after the tree now
removes the rebuffer chains that it strings and repairs again by sizing, as
placement already did, which left -0.170 ns after the tree against
-2.277 ns. At 59% utilization of the west region the same netlist with the
radius bases changed placed at -0.141 ns, and run 10 at -0.057 ns::

   run 8    setup_wns_slow_ns  -0.304   after tree  -0.170
   run 9    setup_wns_slow_ns  -0.141   after tree  -0.009
   run 10   setup_wns_slow_ns  -0.057   after tree  -0.195

The denser region shrank the die from 7,852.32 to 7,623.84 um in width.

3. Global Route
===============

The first global route of run 8 stopped in the repair with EST-0104
(inconsistent parasitics state), because placement parasitics estimated for
a chain repair that had nothing to do stood across the partition antenna
cells. They are now estimated only when chains are removed. The delay cells
at the scan inputs then showed -1.062 ns at global route in run 9, on paths
from ``scan_in`` that the functional SDC timed at 8.51 ns although no flop
selects them while ``scan_en`` is 0. The functional SDC now drops their
setup check and keeps hold, and the testbench drives random scan inputs in
every functional run, on the RTL and in gate-level simulation.

4. Sign-off of Run 10
=====================

Run 10 routed with 0 violations and no overflow. The sign-off gives SIGNOFF
OPEN with 27 checks passed::

   OPEN  electrical   18 of 19 items passed
         fail port_buffers: 349 ports meet logic with no buffer or pad between
   OPEN  slack        39 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.63419 ns, ...column[2].u_column.product_select[2]
              to u_track.lag_sums[94]; 61 of 14755 endpoints miss, by 16.89 ns in all
         fail hold/func/fast_1p32V_m40C: -0.037299 ns, ...memory[0].u_sram.write_data[9]
              to u_track.u_history.memory[1].u_sram.u_sram/A_DIN[41]
   OPEN  mutants      1 of 2 items passed

The worst endpoints by unit at the slow corner, on run 10's extraction, are
given in the following table.

================================  ==========  ===========
Unit                              Worst (ns)  Endpoints
================================  ==========  ===========
Correlator lag accumulators       -0.634      65
CORDIC Booth digits (scale)       -0.236      4
Spiral unit                       -0.146      9
CORDIC stage of rotations 10, 11  -0.065      2
================================  ==========  ===========

The accumulators are clocked through their lag's clock gate, whose branch
arrives about 0.4 ns before the column's free-running registers (3.165 ns
against 3.564 ns on the worst path, 0.151 ns of it given back as
pessimism), and the 32-bit add behind the one-hot select is still a ripple
carry of about 20 cells. The accumulate loop on its own gated clock, from
``lag_sums`` back to ``lag_sums``, misses by 0.029 ns, so a later gated
clock alone would not close the unit, while the scan hold into the same
registers has only 0.080 ns at the fast corner. The SRAM pin items of run 7 pass at the 35% margins.
The port buffers that run 7 had came from a repair that ran only after a
chain removal at global route, which had nothing to remove in run 10.

5. Repair After Routing
=======================

The repair after routing sizes cells and repairs hold on the extraction of
the first route, legalizes only the changed cells, and routes again only
the nets of changed and moved cells. It was tried on the routed databases
of runs 8 and 10, and the results are given in the following table.

=====  ======================  ==============  ==========  ==========  ========
Run    Estimate of new wires   Nets rerouted   Before      After       DRC
=====  ======================  ==============  ==========  ==========  ========
8      placement, margin 0.05  102             -0.588      -0.710      0
10     placement, margin 0.30  211             -0.634      -0.607      0
10     global routes           0 (see below)   -0.634      -0.624      0
=====  ======================  ==============  ==========  ==========  ========

Every incremental route ended with 0 violations, and on run 8 the router
rejected no kept wire. The repair itself reached +0.009 ns on run 8 and -0.049 ns on
run 10 in its own view, but the resizer estimates every net that it changes
from placement, which read up to 0.7 ns better than the new route. With
global-route estimates the repair saw -0.741 ns, and the stage found no
changed cell to route again, so that variant was dropped. The stage in the
flow is the second one (margin 0.30). A build from an empty folder at the
current commit runs it, and no sign-off of its result has been run.

6. Stricter Antenna Deck
========================

The kit's antenna deck counts a driver that only a higher metal joins as a
protection diode. A stricter copy, which counts no such diode, was run with
KLayout on the GDS of top run 10, in 20 minutes::

   klayout -b -r strict.drc -rd input=build/tda_top/8_final.gds -rd topcell=tda_top

It marks three gates, each on every layer from the one where the sum
crosses the limit, as given in the following table.

==========  ====================  ======================
Cell        Cumulative ratio      Limit
==========  ====================  ======================
tda_top     200.9 (Metal4 up)     200
tda_chan    202.4 (Metal4 up)     200
tda_chan    209.5 (Metal3 up)     200
==========  ====================  ======================

The sign-off antenna check passes on the same GDS, and the kit's own deck
was not run apart from it. The three gates are left as they are and listed
as a weakness.

7. Run 11
=========

Run 11 started from run 10's scan database, with a buffer beside every port
that meets logic (416, ``place_port_buffers``) and the repair stage after
routing in the flow. The figures are given in the following table.

================================  ==========  ==========  ==========
Stage                             Setup       TNS         Hold
================================  ==========  ==========  ==========
Placement                         -0.178      n/a         -0.107
Clock tree                        -0.248      n/a         0.000
First route, extracted            -0.724      n/a         0.000
After the repair stage            -0.519      -9.939      0.000
================================  ==========  ==========  ==========

The repair stage routed again with 0 violations in 548 s. The port buffers
cost about 0.2 ns on the input paths at placement, and the repair won it
back. A sign-off run without the DRC and mutant checks (which take 36 and
24 minutes, and whose inputs run 10 already covered) gives::

   PASS  electrical   19 of 20 items passed (the pending row of run 10 left over)
   OPEN  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.51883 ns, ...column[2].u_column.product_select[0]
              to u_track.lag_sums[478]; 49 of 14755 endpoints miss, by 9.935 ns in all

Every electrical item and hold at every corner pass on run 11. The lag
accumulators remain the only setup miss. LVS ended in an error on the
partition (``inside/tda_chan``: nothing shows that this macro is clean),
because the folder of run 11 held no sign-off of the partition, whose own
sign-off passed in the clean build. Run 11's LVS of the top was therefore
not completed.

8. Not Done
============

The lag accumulators were not retimed and their clock gates not balanced
against the free-running branch, and the ports were not buffered after
placement.
Top run 10 is not signed off, and each miss stands in ``signoff/pending``.
