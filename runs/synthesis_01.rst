..
   ============================================================================
   synthesis_01.rst
   First synthesis of both levels and the sizing
   ============================================================================

First Synthesis and Sizing
==========================

1. Counts
=========

Both levels were synthesized at full size from their first complete RTL with
the flow's synthesis stage (Yosys with ``read_slang``, ABC mapped for delay
against the slow library). The partition was read alone, and the top with
``tda_chan`` as a black box. The counts are given in the following table.
Buffers are the ones that ABC inserts and the floorplan stage removes.

=========================  ===========  =========  ===========  ===============
Level                      All cells    Flops      Buffers      Cell area (um2)
=========================  ===========  =========  ===========  ===============
``tda_chan``               10,473       1,781      719          165,777
``tda_top`` (own logic)    181,241      7,544      93,542       2,076,112
=========================  ===========  =========  ===========  ===============

The partition has about 7,970 logic cells against the planned 16,000. Nothing
was added to reach the planned size. Its outline therefore follows from its
real cell area at 52% utilization (see the partition's run records).

The top's own logic came to about 87,700 cells without buffers, five times
the planned 17,000 and well above the ceiling of 51,000 that the size check
allows (1.5 times the 34,000 of the specification's cell setting). A
hierarchical count of the front end gave the following split:

=============================  ==========
Unit                           Cells
=============================  ==========
CORDIC, pipelined              42,900
Spiral radius                  6,132
Drain point                    5,379
Position queue                 3,829
Clock-domain copies            2,085
APB, ingress, status           1,884
Tracking, 8 MAC columns        12,928
=============================  ==========

2. Decisions
============

The pipelined CORDIC accepted one sample in every cycle, while samples come
once per strip. It was replaced by three iterative engines used in turn,
which keep the arithmetic bit for bit (the reference model's 12,000 vectors
gave no mismatch). The CORDIC alone fell from 37,081 to 19,488 cells in a
plain mapping against the slow library, and from 104,583 to 45,502 with the
flow's delay-oriented mapping.

``MAC_COLUMNS`` was set to 4, the value nearest the planned size. The
tracking subsystem then holds 9,892 cells against 12,928 at 8 columns, and
every other strip is correlated at the full strip rate.

3. Open
=======

The top's own logic remains above its plan after both changes, and the flow's
delay-oriented mapping inflates it further. The size check of the top is
listed as open with its figure from the latest synthesis.

4. Mapping of the Top
=====================

Six mappings of the top's RTL at commit 1ab7b36 were compared for the size
check, which counts logic cells without buffers and ties. Each was
synthesized with the flow's synthesis stage and a changed ABC script or
adder map. The counts are given in the following table.

=====  ======================================  ===========  ============
Case   ABC script, carry trees                 Logic cells  Area (um2)
=====  ======================================  ===========  ============
flow   sizing script, Kogge-Stone              73,145       2,315,323
A      ABC's own mapping, Kogge-Stone          52,494       1,108,216
B      area mapping (amap) and sizing          59,036       1,743,644
C      sizing script, Yosys's carry chains     61,008       1,902,132
D      ABC's own mapping, Yosys's chains       49,068       1,078,910
E      ABC's own mapping, Han-Carlson          49,892       n/a
F      ABC's own mapping, Sklansky             49,650       n/a
=====  ======================================  ===========  ============

Cases D and F were placed with the flow's placement stage. Both missed by far
more than the flow's mapping, which reached -0.315 ns (top run 3). D ended at
-12.489 ns. Its worst path held 11.3 ns of single-input ``rebuffer`` chains
that the timing repair left behind. F ended at -10.219 ns with such chains,
and at -8.378 ns with the repair's buffering turned off. The worst path of F
runs through 39 alternating ``a21oi`` and ``o21ai`` cells, a ripple carry.
ABC's area rewriting in its own script collapses the Sklansky and Han-Carlson
trees, so the CORDIC engines' two chained additions per cycle no longer fit
the period.

The flow's mapping was kept. The size check of the top stays open at 73,145
logic cells. Meeting the ceiling of 51,000 needs a smaller CORDIC datapath
at the same sample rate, which was not attempted before the RTL freeze.

5. Position Path
================

The three-engine CORDIC held 45,479 of the cells of the CORDIC alone and set
every failing setup endpoint of top run 6. Its engines carried radius, step
and unit vector on separate paths with variable shifters, so each cycle
chained two additions behind a shift of up to 21 places. The position path
was changed after the RTL freeze to rotate a unit vector alone, two
micro-rotations per stage with fixed shifts, and to form position and step
as radix-8 Booth products of the rotated vector (specification, section
2.1). The first four rotations start from an axis and are one of 32
constants, so the vector's first adders are those of rotation 4. The drain
point and the position queue were narrowed to the widths that their formulas
and value ranges need (specification, section 2.5), and the spiral unit
kept every bit.

The units were synthesized alone, from the frozen RTL (commit 698a214) and
from the changed RTL, with the settings of the flow's synthesis stage
(``scripts/unit_cells.tcl``), and the top with the flow's synthesis stage
(``make top-synth``, the frozen tree exported from commit 698a214 into the
build folder). The counts are given in the following table. Logic cells
leave out buffers and ties, as the size check does.

=============================  ===========  ===========  ===========  ===========
Unit                           All cells,   All cells,   Logic cells  Logic cells
                               before       after        before       after
=============================  ===========  ===========  ===========  ===========
CORDIC                         45,479       28,980       34,973       22,717
Spiral unit                    8,990        8,990        8,560        8,560
Drain point unit               8,083        7,688        7,702        7,426
Position queue                 9,136        7,977        8,355        7,295
Top's own logic (flattened)    150,733      125,575      73,183       60,721
=============================  ===========  ===========  ===========  ===========

The flattened top ends at these lines of its report::

   before    150733 2.33E+06 cells
   after     125575 1.94E+06 cells

The CORDIC holds 1,232 flip-flops against 782, because every stage takes a
sample in every cycle. An unplaced timing check of the CORDIC alone
(OpenSTA on the unit's netlist, slow library, no wires, ideal clock of
8.51 ns with 0.25 ns uncertainty) gave these worst paths::

   before    _89210_/D (sg13g2_dfrbpq_1)    8.06    7.03    1.03 (MET)
   after     _54656_/D (sg13g2_dfrbpq_1)    8.07    5.23    2.84 (MET)

In a run that names the flip-flops after their registers, the worst path
after the change runs from the register of the four directions through the
32-entry table and the two additions of rotations 4 and 5, and the paths
through the Booth products end by 5.0 ns.

Not checked here: placement, routing and the timing of the placed top with
scan flops, the size check itself (which needs the partition's views), and
the mutants of the top's bench. ABC's restructuring moves the count of a
unit by a few hundred cells between runs whose RTL differs only elsewhere,
so the drain point and queue figures carry that uncertainty. The top's own
logic stays above the size ceiling of 51,000 by about 9,700 cells.

6. Mapping of the Changed Top
=============================

With the changed position path (RTL of commit 5371872 merged into the flow
of commit 55143f3) the top was synthesized with three mappings and each
placed with the flow's floorplan and placement stages, scan flops in. The
size check's count leaves out buffers and ties. The results are given in the
following table, with the placed slack at the slow corner after the
placement stage's repair.

=====  ======================================  ===========  ==============================
Case   ABC script, carry trees                 Logic cells  Placed setup WNS (slow)
=====  ======================================  ===========  ==============================
V1     sizing script, Kogge-Stone              61,379       not placed, above 51,000
V2     ABC's own mapping, Kogge-Stone          46,493       -2.219 ns at density 0.66
V3     ABC's own mapping, Yosys's chains       43,970       -5.761 ns at density 0.60
=====  ======================================  ===========  ==============================

V3 misses on ripple carries. Its worst path runs from the captured angle
through the spiral unit's 24 x 22-bit product into the radius register, and
the CORDIC stages (-3.09 ns), the lag sums (-3.07 ns) and the Booth rows
(-2.62 ns) miss as well. ABC's delay target does not move this mapping: at
5.5 ns and 4.0 ns the netlist was the same as at 8.51 ns, since ABC's own
estimate of its best mapping is 8,931 ps.

V2 with the flow's placement density of 0.60 stopped in the timing-driven
placer's buffering::

   [CRITICAL RSZ-2008] buffering pin _81576_/X: wire step options empty

At a density of 0.66 it placed. Its worst path, into ``radius[3]``, holds
about 6.6 ns of logic and 3.5 ns of single-load ``rebuffer`` chains that the
setup repair left in two places, and the worst CORDIC stage path of the same
mapping placed without timing-driven placement (-2.639 ns) holds 5.2 ns of
logic and 5 ns of such chains. With the timing-driven placer's resizing
dropped (``-keep_resize_below_overflow 0``) V2 placed at density 0.60 but
missed by 2.849 ns with a larger total.

V2 was chosen: it is the only mapping within the size ceiling whose logic
fits the period. The flow places the top at density 0.66, and the placement
stage removes the repair's chains and repairs again by sizing alone
(``place_repair_chains``), as the global route stage already did. The
placed slack of that setting is recorded in the run record of top run 7.

Not checked: a per-module mapping (the sizing script for the CORDIC and
correlator only), which would need the hierarchy kept through ABC, and which
the CORDIC's cell count argues against (7,000 more cells for the CORDIC with
its hierarchy kept, section 5).

7. Timing Restructure of the Top
================================

Top run 7 missed setup by 1.497 ns, and every long path of the top was an
adder chain that ABC had mapped as a ripple carry: the CORDIC stages' two
chained 28-bit additions, the MAC column's squarer of seven chained row
additions, its accumulator behind a decode of the lag slot, the spiral's
wrap test by a subtraction behind the encoder's 3.4 ns input budget, and the
spiral's radius bases as chains of five operands. ABC recovers area on every
path up to the longest one that it maps, which it put at 6,798 ps for the
netlist of run 7. With a delay target of 4,500 ps the netlist came out the
same, cell for cell. The longest path therefore sets the depth of all the
others, and only a shorter structure moves it.

Each unit was restructured with the same results bit for bit (review
findings DR-39 to DR-43, ``make restructure-compare``). The CORDIC stage
adds four vectors and three bits per axis in two rows of 3:2 compressors and
one carry chain, and the direction of its second rotation is registered by
the stage before. The square is the signed product of the operand with
itself. The lag select is registered one cycle ahead as a one-hot vector.
The wrap test compares the low 21 bits once, and both radius bases are
carry-save sums. ABC's own estimate of its longest path fell from 6,798 ps
to 5,739 ps.

The units were synthesized alone with the flow's settings
(``scripts/unit_cells.tcl``) from the frozen RTL (commit 0e28ba5) and from
the changed RTL, and the top with the flow's synthesis stage. The logic
cells (buffers and ties aside) are given in the following table.

==========================  ===========  ===========
Unit                        Frozen RTL   Changed RTL
==========================  ===========  ===========
CORDIC                      15,795       18,167
Correlator                  9,487        10,522
Spiral unit                 6,665        6,992
Top's own logic             46,232       50,238
==========================  ===========  ===========

The top stays within the size check's 51,000 cells by 762 (top run 10
sign-off). The top was placed with each step (top runs 8 and 9, runs table),
and the slack at the slow corner after placement and after the clock tree is
given in the following table.

===============================================  ===========  ===========
Netlist and floorplan                            Placed WNS   After tree
===============================================  ===========  ===========
Frozen RTL, west region at 52% (top run 7)       -1.048 ns    -2.277 ns
All but the radius bases, 52% (top run 8)        -0.304 ns    -0.170 ns
Every change, west region at 59% (top run 9)     -0.141 ns    -0.009 ns
===============================================  ===========  ===========

Two other mappings were synthesized and not placed. ABC on the CORDIC's
cells apart from the rest gave the rest a longest path of 5,728 ps, with
50,600 logic cells before the change of the radius bases, too close to the
size ceiling. The carry-save sum mapped as a module of its own came to
3,634 ps at any delay target, no faster than in place.

8. Accumulator Cones
====================

After the restructure the top's worst paths at sign-off ran from the MAC
columns' one-hot lag select into the lag accumulators (top run 11, -0.519 ns
at the slow corner). Each column adds the selected lag's sum to the product
and the selected lag's energy to the square, every cycle, and ABC had mapped
both adds as ripple carries of about 25 cells. ABC's own script leaves a cone
at the depth that its estimate puts within the common target, and it put the
accumulator cones at 4.7 ns (sums) and 4.1 ns (energies) for any delay
target. Placed and routed, the same cones took 7.7 ns.

The synthesis stage therefore maps named register cones before the rest
(``synth_fast_cones``). A cone is the combinational input cone of the named
registers' D pins, up to the registers before it, and it is mapped by ABC
with a script of its own: structural choices (``&synch2``) and mapping with
delay relaxation (``&nf -R``). The rest of the design is then mapped as
before, and the mapped cones are left alone.

One MAC column was synthesized alone to compare scripts on each cone. The
logic cells of the column (buffers and ties aside, 1,677 with ABC's own
script) and ABC's estimate of the cone are given in the following table.

=======================================  ============  ============  ============
Script on the cone                       Sums cone     Energy cone   Extra cells
=======================================  ============  ============  ============
ABC's own script (any target)            4,663 ps      4,106 ps      0
``&st; &synch2; &nf``                    2,537 ps      2,324 ps      144, 136
``&st; &nf``                             2,263 ps      2,314 ps      132, 130
``&st; &synch2; &nf -R``                 2,642 ps      2,695 ps      93, 69
``dch; map``                             2,503 ps      2,970 ps      182, 96
=======================================  ============  ============  ============

In the whole top the cones share the lag select's decode with the rest, and
the counts move with the order in which the cones are mapped. The top's
logic cells are given in the following table.

==================================================  ===========  ==================
Cones mapped first                                  Logic cells  Sums, energies
==================================================  ===========  ==================
None (top run 10)                                   50,238       4,663, 4,106 ps
Sums, ``&synch2; &nf``                              50,794       2,629 ps, none
Sums only, ``&synch2; &nf -R``                      50,579       2,645 ps, none
Sums, then energies, both ``&synch2; &nf -R``       51,131       2,645, 2,916 ps
Energies, then sums, both ``&synch2; &nf -R``       50,964       2,645, 2,916 ps
==================================================  ===========  ==================

The flow maps the energies first and then the sums, both with
``&synch2; &nf -R``, which keeps the top within the size check's 51,000
cells by 36. With only the sums mapped so, the energy adds became the worst
paths at global route (-0.793 ns, top run 12), so both cones are needed.

9. CORDIC First Stage
=====================

The top's worst paths at sign-off ran from the start residual into the
first residual of the CORDIC (top run 16, -0.663 ns at the slow corner).
The register of edge 3 took two chained additions, rotation 3 adding or
subtracting its angle by the sign of rotation 2's result. ABC mapped the
chain in 30 cells at 5.76 ns by its own estimate, and placed and routed it
took 33 cells of about 0.27 ns each. Sizing after routing moved the path by
0.05 ns or less.

The residual after both rotations is the start residual plus one of four
constants, so edge 3 now forms both candidates for the direction of
rotation 2 beside the sign of the residual after rotation 2, which selects
one (specification, section 2.1). The RTL changed after the freeze for this
path alone. ``make restructure-compare`` proves the changed unit equal to
the frozen one register by register (Yosys ``equiv_make``, ``equiv_simple``
and ``equiv_induct``, 28,096 equivalences, none unproven) and rejects an
altered copy that swaps the two candidates. The random comparison of 3,000,000
cycles against commit 0e28ba5 passes as well.

The CORDIC was synthesized alone with the flow's settings, and the same
script timed the first residual with OpenSTA on the unit's netlist (slow
library, no wires, ideal clock of 8.51 ns). The results are given in the
following table.

==========================================  ==========  ===============
First stage                                 All cells   First residual
==========================================  ==========  ===============
Chained additions (frozen RTL)              18,759      5,761 ps
Carry select, Yosys adders (Kogge-Stone)    18,916      4,321 ps
Carry select, additions bit by bit          18,736      2,998 ps
==========================================  ==========  ===============

With Yosys's adders the parallel-prefix map turns each addition into a full
tree, while an addition written bit by bit, with one side constant but for
one sign, reduces to a short chain in ABC. The RTL therefore writes the
three additions bit by bit. In the whole top the count still moved with
ABC's order of work, as given in the following table (flow synthesis,
logic cells without buffers and ties).

==================================================  ===========
Top synthesis                                       Logic cells
==================================================  ===========
Frozen RTL (top run 16)                             50,964
Carry select, Yosys adders                          51,095
Carry select bit by bit, common mapping             51,051
Same, delay target 6,600 ps                         51,051
Same, sums mapped before energies                   51,006
Same, first residual mapped first, ``&nf`` 5 ns     50,791
Same, first residual mapped first, as the sums      50,754
==================================================  ===========

The flow maps the first residual's cone after the accumulators with the
same script at a 4,000 ps target (``synth_fast_cones``). ABC puts the cone
at 131 cells and 2,936 ps, and the top at 50,754 logic cells, 246 within
the size ceiling. Placed timing of this netlist is in the run record of top
run 17.

10. Revised Tracker
===================

The tracker's correlator, peak and tracker were written again for the
revised measurement (specification, sections 4.2 to 4.5, and DR-18). The RTL
changed after the freeze for this reason alone. The sums lose the energies
and widen to 35 bits, the search runs bit-serially inside the peak window,
and the tracker gains a phase for the mean advance. The units were
synthesized alone with the flow's settings (``scripts/unit_cells.tcl``), and
the top with the flow's synthesis stage. The logic cells (buffers and ties
aside) are given in the following table.

==========================  ===========  ===========
Unit                        Run 18 RTL   Revised RTL
==========================  ===========  ===========
Tracking subsystem          11,532       9,734
Peak search                 2,558        1,879
Tracker                     654          750
Top's own logic             50,754       49,380
==========================  ===========  ===========

The accumulator cone of the flow (``synth_fast_cones``) now names the 560
flops of the 35-bit sums, and ABC puts it at 2.95 ns. The energy cone is
gone. The mapping of the top is otherwise that of section 9. ``MAC_COLUMNS``
stays at 4, which now correlates every strip. The top stays within the size
check's 51,000 cells by 1,620. Placed, on a west region that the floorplan
sized at 1,621.92 um from the new netlist (1,654.56 um in top run 18), the
slow corner's setup was -0.412 ns, with the five failing endpoints in the
CORDIC's step rounding and the spiral unit, paths that start at the
PIXEL_STEP and PITCH configuration registers, as in top run 18 (-0.309 ns).
No path of the tracker was among the 20 worst. At global route the same
paths failed by up to 0.918 ns against 0.582 ns in top run 18, and by
2.846 ns on the extracted first route, where placement had grown the cell
area by 17% against the floorplan's 10% (run record of top run 19p).
