..
   ============================================================================
   tda_top_19p.rst
   Top run 19p: the revised tracker placed and routed globally
   ============================================================================

Top Run 19p
===========

1. Run
======

The revised tracker (specification, sections 4.2 to 4.5) changed the top's
RTL. Run 19p took it from synthesis through global route to judge its size
and timing before a full build. It ran ``make top-grt``, then ``make top-final``, in a clone at
``0a52106`` with the RTL of ``ae32c13``, in a build folder that held a copy
of top run 18's partition folder. The partition's synthesis ran again
because its stamp reads every RTL file, and its later stages and views
were taken from run 18 by content. Slack is in ns at the slow corner, hold
at the fast corner.

2. Results
==========

The top's own logic came to 49,380 cells against 50,754 in run 18, and the
floorplan sized the west region at 1,621.92 um against 1,654.56 um. The
stages are compared with run 18 in the following table.

==========================  ==================  ==================
Stage                       Run 18              Run 19p
==========================  ==================  ==================
Placement                   -0.309, 63,913      -0.412, 67,186
Clock tree                  0.000, 66,321       -0.050, 69,518
Global route                -0.582, 68,478      -0.918, 71,914
Global route TNS            -3.961              -14.72
Global route wire length    5,151,081 um        5,707,468 um
Overflow                    0                   0
First route, extracted      -0.478              -2.846
First route TNS             n/a                 -46.99
First route hold            0.000               -0.057
Detailed route wire         3,654,398 um        4,028,735 um
Route stage time            74.5 min            108.8 min
==========================  ==================  ==================

Each cell gives the worst setup slack and the placed cells. At global route
the failing endpoints start at the PIXEL_STEP and PITCH configuration
registers, as in run 18::

   u_cordic.u_scale_x.step_round[0]$_DFF_PN0_   -0.918
   u_cordic.u_scale_x.step_round[1]$_DFF_PN0_   -0.874
   u_spiral.pitch_low[30]$_DFF_PN0_             -0.643
   u_cordic.u_scale_y.step_round[0]$_DFF_PN0_   -0.632
   u_spiral.pitch_low[29]$_DFF_PN0_             -0.618

On the extracted first route the same CORDIC endpoint missed by 2.846 ns,
and the drain point's offset terms joined it at -1.57 ns. The first repair
round's sizing (749 cells) brought its own estimate to -1.604 ns. The run
was stopped there, in the repair round's new detailed route, because no
later round could be judged within the session and the stage it came from
needs a new floorplan, not repair::

   u_cordic.u_scale_x.g_digit[1].negative  ->  step_round[0]   -2.846
   pixel_step[4]                           ->  step_round[1]   -2.387
   u_drain_point.offset[0]                 ->  offset_term_y[9] -1.569

After the tree the tracker's worst endpoint was ``u_track.u_tracker.partial``
at +0.010 ns, from the tracker's state through the gain select into the
serial multiplier's 17-bit add. Hold met at every stage after the tree.

3. Diagnosis
============

The netlist is 1,374 logic cells smaller, yet the placed design has 3,273
more cells and 11% more wire at global route, and 10% more routed wire.
Placement's timing repair inserted 15,547 buffers against 10,810 in run
18, and the floorplan had sized the west region 33 um narrower from the
smaller netlist. On the routed CORDIC path each cell took about half as
long again as at global route (0.69 against 0.47 ns for its first AOI
gate), which points at longer routed wires in a denser region. PITCH now also feeds the
tracker's mean advance, at the far side of the west region from the spiral
unit, and the worst paths of run 18 start at the same configuration
registers, so their longer nets are the likely cause of the larger misses.
This was not traced further, and the cell growth was not broken down.

4. Not Done
===========

- The run was stopped in its first repair round. No later round, ECO
  stage or sign-off ran on the revised RTL. The next build needs the west
  region sized for the placed growth seen here (cell area 1,013,556 um2
  placed against 867,145 um2 at the floorplan, 17% where the floorplan
  allows 10% and run 18 grew 12%), or the buffer growth traced to its
  nets first.
- A copy of PITCH kept beside the tracker, or a pipeline register after
  the configuration copy, was not tried.

5. Run 19q
==========

Run 19q sized the west region for a placed growth of 17% in place of 10%
(``floorplan_repair_growth``), the growth that run 19p had measured, and ran
again from the floorplan to global route in the same folder. The region
widened from 1,621.92 um to 1,700.16 um, and the die to 7,621.44 x 1,186.92
um. The stages are compared in the following table.

==========================  ==================  ==================
Stage                       Run 19p             Run 19q
==========================  ==================  ==================
West region                 1,621.92 um         1,700.16 um
Placed cell area            1,013,556 um2       971,241 um2
Placement                   -0.412, 67,186      -0.050, 62,429
Clock tree                  -0.050, 69,518      0.000, 64,697
Global route                -0.918, 71,914      -0.655, 66,882
Global route TNS            -14.72              -2.565
Global route wire length    5,707,468 um        4,843,058 um
Overflow                    0                   0
==========================  ==================  ==================

The wider region needed 4,757 fewer cells and 15% less wire at global
route, less than run 18 (5,151,081 um). The CORDIC's step rounding no
longer fails there. The worst endpoints are now the scan outputs in
functional mode, against the port's output budget, and one spiral product::

   scan_out[0]                              -0.655
   scan_out[3]                              -0.584
   scan_out[2]                              -0.392
   u_spiral.pitch_low[30]$_DFF_PN0_         -0.275

The flow keeps the growth of 17%. No detailed route ran on run 19q, and the
scan output paths were not traced.

The placed tops are shown in ``runs/tda_top_19p_place.png`` and
``runs/tda_top_19q_place.png``, written by ``flow/common/image.tcl`` at
placement and reduced to 2,000 pixels across.
