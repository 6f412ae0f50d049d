..
   ============================================================================
   tda_top_01-03.rst
   Top runs 1 to 3, synthesis to placement
   ============================================================================

Top Runs 1 to 3
===============

1. Runs
=======

These runs took the top from its first synthesis to placement on the
designed floorplan, with the partition read as a black box by its views from
the partition's placed database. Slack is at placement with ideal clocks,
setup at the slow corner and hold at the fast corner. The results are listed
in the following table.

=====  =====================  =========  =========  =========  ============  ===========
Run    RTL                    WNS (ns)   TNS (ns)   Hold (ns)  Die (um)      Cell area
=====  =====================  =========  =========  =========  ============  ===========
1      pipelined CORDIC       -2.822     -123.9     -0.167     8,402 wide    1,486,438
2      pipelined CORDIC,      -1.75      n/a        n/a        8,484 wide    n/a
       4 MAC columns
3      iterative CORDIC       -0.315     -10.0      -0.236     8,134 wide    1,254,487
=====  =====================  =========  =========  =========  ============  ===========

2. Diagnosis
============

In run 1 the top's own logic held about 87,700 cells, most of them in the
pipelined CORDIC, and the west region had to grow to 2,480 um to hold them
at 52% utilization. Its worst paths were two chained rotations per stage.
The CORDIC was then rebuilt as three iterative engines with the same
arithmetic (run record of the first synthesis), and ``MAC_COLUMNS`` was set
to 4. Run 3 places 97,144 cells in a west region of 2,212 x 1,172 um. Its
worst setup path runs from an engine's phase register through the rotation
adders to the result register:

.. code-block:: text

   Startpoint: u_cordic.g_engine[2].u_engine.phase[1]$_DFFE_PN0P_
   Endpoint: u_cordic.engine_step_y[6]$_DFF_PN0_
                                       -0.315   slack (VIOLATED)

The path holds a string of nine rebuffer cells that repair_timing left on a
side branch, a known fault of the repair at this size. The worst hold paths
are the history SRAMs' write data, which have up to 1.0 ns of hold time at
the slow corner and get their buffers after the clock tree.

3. Open
=======

Setup at placement is within 5% of the period (-0.43 ns), as the trial
netlist required, but the top has no clock tree, routing or sign-off run
yet. Global placement left its timing-driven phase at an overflow of 0.195
(GPL-0999), and legalization moved cells by 3.4 um on average. The floorplan
check script has no rules for the top yet.
