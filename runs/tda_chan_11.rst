..
   ============================================================================
   tda_chan_11.rst
   Channel partition run 11, repair with a full second route
   ============================================================================

Channel Partition Run 11
========================

1. Change
=========

Run 11 repeated the repair stage of run 10 with two changes. Every signal
wire is removed after the repair and the block is routed again, and each
output that still misses hold after repair_timing gets a delay cell
(sg13g2_dlygate4sd1_1) ahead of the buffer that drives its port, in up to
three rounds.

2. Result
=========

The second route was clean (0 router markers, 0 antenna violations) and took
421 s for the whole stage. Three rounds added 105 delay cells. The block was
extracted again and timed at the scaled corners, but not taken to the final
stage:

.. code-block:: text

   bc_out[60] (output)                     4.415    4.467   -0.051 (VIOLATED)
   bc_out[97] (output)                     4.415    4.446   -0.031 (VIOLATED)
   cell_out[39] (output)                   1.283    1.300    0.017 (MET)

The following table compares the figures of the flow's extraction before and
after the stage.

===================  ==============  ==============
Figure               Before repair   After repair
===================  ==============  ==============
Setup WNS slow (ns)  -0.228          -0.051
Setup TNS slow (ns)  -1.210          -0.082
Hold WNS fast (ns)   -0.173          +0.017
===================  ==============  ==============

3. Diagnosis and Fix
====================

The setup repair had left 0.052 ns of margin, which the second route and the
delay cells took up. The delay cells were also put on ports that had little
setup slack to give. Run 12 repairs setup with a margin of 0.15 ns and puts a
delay cell only on a port that keeps at least 0.5 ns of setup slack.
