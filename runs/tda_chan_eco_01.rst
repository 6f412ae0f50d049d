..
   ============================================================================
   tda_chan_eco_01.rst
   Channel partition ECO run 1 on spare cells
   ============================================================================

Channel Partition ECO Run 1
===========================

1. Change
=========

The late change drops the update of a full-scale pixel (all twelve bits set)
at the bank engine's read stage, like an aborted update, so that it adds
neither intensity nor weight and sets no saturated flag. The ECO patch in
``eco/`` carries it, and ``make chan-eco`` applies it to a copy of the
frozen tree, synthesizes that copy with the project's synthesis script and
settings, and patches the signed-off database of partition run 18
(``build/tda_chan/8_final.odb``) with ``flow/eco/``.

The register-by-register equivalence of the changed module against the
frozen one (``flow/eco/compare.tcl``) found one register whose next state
changed and none added or removed:

.. code-block:: text

   Module tda_bank_engine
     changed    read_update
   Of those cells 283 are proven and 1 are unproven.

The same comparison on the netlists, the database's against the new
synthesis, by simulation of 8,192 vectors per free variable:

.. code-block:: text

   Compare points: 5245 agree, 1 differ, 0 only in the new netlist
   Replace _00001_ by _00001_ & ~net:_00605_: 1 points mended

Synthesis merges the four engines' ``read_update`` registers into one, so
one point covers all four banks.

2. Patch
========

The patch script keeps the database's next-state net of ``read_update``
(``_00001_``) and gates it with the full-scale compare of the new netlist
(``_00605_``, a twelve-input AND of the ``update_pixel`` registers). The
compare was mapped by ABC onto the spare masters. It needs six 2-input NANDs,
and a group holds two, so it takes spares of all four groups, which lie
within 160 um of each other. The gate is a spare ``mux2`` whose tied-low
input gives the AND with the inverted compare. The spares used are listed in
the following table.

=========  ================  ==========================================
Group      Spares used       Role
=========  ================  ==========================================
bank0      2 nand2, 2 nor2   full-scale compare
bank1      2 nand2, 2 nor2,  full-scale compare, final gate (mux2)
           inv, mux2
bank2      1 nand2           full-scale compare
bank3      2 nand2           full-scale compare
=========  ================  ==========================================

The spares serve the change, so it is metal-only: no cell was added, moved
or removed, and the fill went back in the same sites. The script also holds
the path for added cells. A trial with no spare within reach
(``CHAN_ECO_REACH=0``, build folder ``build/tda_chan_eco_reach``) placed 12
added cells among the locked signed-off ones, with a largest move of
20.8 um. It needed two antenna diodes in two rounds, routed with no marker
and passed the same compare check.

3. Routing
==========

The edits ran after ``global_route -start_incremental``. The fill was taken
out first and put back after routing. The wires of the 17 nets that the
patch touched were removed, and the detailed router started from the
remaining wiring. No pin lacked an access point (DRT-1231), and no antenna
was left:

.. code-block:: text

   Patch: 0 cells added, 4 spare nets released
   Wires removed: 17
   [INFO DRT-0199]   Number of violations = 246.
   [INFO DRT-0199]   Number of violations = 80.
   [INFO DRT-0199]   Number of violations = 78.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   3_route              98 s  exit 0

A second ``make chan-eco`` from an empty ECO build folder wrote the same
patch, DEF and netlist, byte for byte.

4. Result
=========

The first sign-off run of ``signoff/tda_chan_eco.toml`` passed every check
and recorded its figures in runs/signoff.csv. The second, on the database of
the rebuild from an empty folder, passed again with the record check:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 41 s
   PASS  frozen       8 of 8 items passed, 51 s
   PASS  bench        15 of 15 items passed, 108 s
   PASS  drc          3 of 3 items passed, 471 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tda_chan_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The frozen check read 0 changes for outline, pins, pin order, ports,
placement, clock tree, base layers and TopMetal1, and 58 rerouted nets.
Metal5 is not held, because ten of the rerouted nets use it. The slack of the
signed-off database was read again with the same sign-off version
(``--only slack`` on ``signoff/tda_chan.toml``), because it now gives
0.086 ns where 0.122 ns was recorded for run 18. The following table gives
the figures of the signed-off database against the ECO database. Flow
figures come from ``flow/eco/cost.py`` and the flow's extraction, sign-off
figures from the slack check of the signed-off database and from the ECO
sign-off run.

====================================  ==============  ==============
Figure                                Run 18          ECO run 1
====================================  ==============  ==============
Cells, fill aside                     15,944          15,944
Standard-cell area (um2)              265,949         265,949
Spares used                           0               13
Signal wire, flow (um)                1,349,125       1,357,602
Setup WNS slow, sign-off (ns)         +0.0863         +0.0862
Hold WNS fast, sign-off (ns)          +0.0459         +0.0471
Setup WNS slow, flow (ns)             +0.098          +0.099
Hold WNS fast, flow (ns)              +0.046          +0.047
Routing and DRC markers               0               0
====================================  ==============  ==============

The patch costs 8,477 um of wire (0.6%). Most of it is the twelve
``update_pixel`` nets, which now reach the spare groups and grew from about
250 um to 630 to 920 um each. The worst setup path of the block is a lane
output (``cell_out[70]``) that the patch does not touch. The changed path
itself has 4.184 ns of setup slack at the slow corner and 0.465 ns of hold
slack at the fast corner:

.. code-block:: text

   5.194 v spare_bank1_5_sg13g2_mux2_2/X (sg13g2_mux2_2)
   5.196 v g_bank[0].u_engine.read_update$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   4.184   slack (MET)

The picture below shows the changed area, as ``make chan-eco-image`` writes
it. The spare cells used are highlighted, and the patch's nets are drawn
over the cells.

.. image:: tda_chan_eco_area.png
   :width: 600

5. Top with the ECO Partition
=============================

``make top-eco`` was run on the top's final database of top run 6, copied
into the build folder, because the top is being rebuilt. Its copy of the
partition master and the ECO partition's abstract agree in outline and in
every pin shape, the GDS was streamed again with the ECO partition's layout,
and the top's own database was left as it was:

.. code-block:: text

   Partition tda_chan: outline 1426.560 1096.200 um and 830 pins equal to the top's master
   partition_setup_slow_ns      0.689
   partition_hold_fast_ns       0.573
   TOP ECO PASS: build/tda_top_eco/8_final.gds streamed with build/tda_chan_eco/8_final.gds

Flat timing with the ECO partition (``make flat-timing-eco``) timed every hop
in both directions, in both modes at the slow and fast corners. Every hop
passed, within 2 ps of top run 6 with partition run 18. The run fails as
before on the top's own paths, setup -0.578 ns at slow and hold -0.075 ns on
``scan_in[0]``:

.. code-block:: text

   FLAT TIMING FAIL func slow: 21 groups, worst setup -0.578 ns, worst hold -0.075 ns, 2 failed
   FLAT TIMING FAIL func fast: 21 groups, worst setup 0.976 ns, worst hold -0.068 ns, 1 failed
   FLAT TIMING FAIL shift slow: 21 groups, worst setup 0.573 ns, worst hold -0.075 ns, 1 failed
   FLAT TIMING FAIL shift fast: 21 groups, worst setup 1.283 ns, worst hold -0.068 ns, 1 failed

6. Top Sign-off
===============

The whole sign-off run of ``signoff/tda_top_eco.toml`` on top run 6 with the
ECO partition took 45 minutes. DRC, LVS, routing, IR drop and the levels
check, which found the partition's ECO run, passed. It failed on the top's
own misses of top run 6, which stand in signoff/pending for both
configurations:

.. code-block:: text

   FAIL  size         1 of 2 items passed, 46 s
   FAIL  electrical   2 of 19 items passed, 215 s
   FAIL  slack        39 of 42 items passed, 217 s
   PASS  lvs          11 of 11 items passed, 1168 s
   PASS  drc          3 of 3 items passed, 2230 s
   FAIL  mutants      1 of 2 items passed, 2664 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL tda_top_eco (not signed off): 25 passed; failed: mutants, size, slack, electrical, record

7. Checks of the Flow
=====================

The ECO database passed the compare check against the new netlist, and the
signed-off database failed it on the changed register, as it must. An
abstract with its first pin moved by one track stopped the reassembly:

.. code-block:: text

   ECO CHECK PASS: 5246 compare points agree (8192 vectors)
   ECO CHECK FAIL: 1 compare points differ, 0 missing, 0 nets undriven, 5245 agree (8192 vectors)
   TOP ECO FAIL: pin bc_in[0] differs from the top's master

8. Not Done
===========

The compare check rests on random vectors, and the proof is sign-off's
equivalence. The module comparison elaborates the changed module with its
default parameters, which are those of the partition. The retry on DRT-1231
did not occur and is untested. The top's figures were not recorded, because
the top is being rebuilt, and the top must be reassembled and signed off
again once its new database exists.
