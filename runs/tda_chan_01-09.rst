..
   ============================================================================
   tda_chan_01-09.rst
   Channel partition runs 1 to 9, placement to first GDS
   ============================================================================

Channel Partition Runs 1 to 9
=============================

1. Runs
=======

These runs took the channel partition from its first placement to a routed
GDS. Slack figures of runs 1 to 5 are at placement with ideal clocks, and
those of runs 6 to 9 come from the flow's own extraction with nominal
capacitance at both corners. The results are listed in the following table.

=====  ===============  =========  =========  =========  ===============================================
Run    Stage reached    WNS (ns)   TNS (ns)   Hold (ns)  Change and finding
=====  ===============  =========  =========  =========  ===============================================
1      placement        -1.788     -294.0     -0.506     shake-out of every stage on a netlist that was
                                                         not the partition's RTL, discarded
2      placement        0.000      0          -0.503     first partition RTL: 1,779 flops and 10,199
                                                         cells at synthesis, worst path rst_n recovery
3      placement        -1.312     -256.5     -0.508     lane registers set at the west edge, reset tree
                                                         built by repair_design as a chain of buf_1
4      placement        -0.041     -0.859     -0.508     repair_timing -setup after repair_design
5      placement        -0.041     -0.859     -0.508     global_connect after repairs, which had left 600
                                                         supply pins of repair buffers unconnected
6      final, GDS       -0.153     -0.317     -0.096     first full run, lane outputs fail both the
                                                         3.0 ns valid and the 0.6 ns hold window
7      final, GDS       -0.408     -2.485     -0.012     antenna loop after routing, hold margin 0.15 at
                                                         global route, delay cells push setup over
8      final, GDS       -0.056     -0.071     -0.127     hold repair at global route keeps a 0.30 ns
                                                         setup margin
9      final, GDS       -0.111     -0.111     -0.074     the same with a hold margin of 0.15
=====  ===============  =========  =========  =========  ===============================================

2. Findings
===========

The reset input is timed against the 5.0 ns input budget and reaches every
flop of the partition. At placement, repair_design built that tree as a chain
of weak buffers (run 3), which was fixed by timing repair after the design
repair (run 4). The rst_n recovery path kept a positive slack from then on
(0.44 ns after extraction in run 9).

From run 6 on, the lane outputs set the worst slack at both ends of their
window. The registers are at the west edge and the pins at the east edge, so
each output crosses about 1,400 um of band. The hold repair at global route
added delay cells on estimated wires. After detailed routing the same paths
were 0.1 to 0.2 ns slower at slow and faster at fast than estimated, so each
hold margin that was set at global route was either lost after extraction or
paid for by a setup miss:

.. code-block:: text

   Startpoint: pix_out[3]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: pix_out[3] (output port clocked by clk)
      0.463    2.038 ^ pix_out[3]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
      0.736    2.774 ^ hold5554/X (sg13g2_dlygate4sd3_1)
      0.720    3.494 ^ hold4986/X (sg13g2_dlygate4sd3_1)
      0.776    4.270 ^ place2915/X (sg13g2_buf_2)
              -0.111   slack (VIOLATED)

No setting at global route could cover a gap whose sign differs between the
paths, so the repair was moved behind detailed routing, onto extracted
parasitics (run 10).

Run 9 was also the first run that the sign-off command judged in full. It
found DRC, LVS, routing, antennas, the grid and IR drop clean, and the
following misses, which run 10 addresses:

- output setup -0.283 ns (pix_out[3]) and output hold -0.080 ns
  (cell_out[181], 43 endpoints), with the sign-off corners' capacitance
  of 1.12 and 0.88 times nominal,
- a slew of 0.612 ns at an SRAM address pin against its limit of 0.595 ns,
- nine scan ports that met a flop or a lockup latch without a buffer,
- test_mode reported as an unread input,
- every simulation check stopped because the top's testbench could not find
  the history SRAM's model.
