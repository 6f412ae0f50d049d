..
   ============================================================================
   tda_chan_13.rst
   Channel partition run 13, wider repair margins after routing
   ============================================================================

Channel Partition Run 13
========================

1. Change
=========

Run 13 repeated the repair stage on the routed block of run 12 with a setup
margin of 0.30 ns, a hold margin of 0.12 ns and a setup reserve of 0.75 ns
for each delay cell.

2. Result
=========

The repair could not reach either margin, and the block came out worse than
run 12 after the second route. The reset recovery path, which had passed in
every routed run, now set the worst slack:

.. code-block:: text

       final |  0 | 150 |  0 |  0 |  0 |  +0.1% |  0.171 |  -6.7 |  0.0 |  1 | pix_out[12]
       final |  0 | 150 |  0 |  +0.3% |  -0.173 |  -2.068 | bc_out[19]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Delay cells ahead of output buffers: 138

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: pix_out[3]$_DFF_PN0_ (recovery check against rising-edge clock clk)
      0.715    8.377 ^ fanout2023/X (sg13g2_buf_1)
      0.881    9.258 ^ fanout2017/X (sg13g2_buf_1)
      0.866   10.124 ^ fanout2016/X (sg13g2_buf_1)
             -0.943   slack (VIOLATED)

The following table compares the flow's final figures of runs 12 and 13.

===================  ========  ========
Figure               Run 12    Run 13
===================  ========  ========
Setup WNS slow (ns)  -0.198    -0.943
Setup TNS slow (ns)  -0.499    -32.211
Hold WNS fast (ns)   -0.108    -0.137
Cell area (um2)      254,459   257,347
===================  ========  ========

3. Diagnosis and Fix
====================

The reset tree was built at placement from sg13g2_buf_1 cells with fanouts
of five to eight. The three buf_1 stages at the end of the failing branch
took 0.72, 0.88 and 0.87 ns, against 0.28 to 0.46 ns for the buf_1 stages of
the worst reset path of run 9. About 290 hold and delay cells were added along
the west edge, where the lane registers and that branch stand, so the branch
wires grew when the cells were legalized. Wider margins on the lane outputs
therefore cost the reset path more than they gained, and the flow went back
to the margins of run 12 for run 14.

A lasting fix is the register stage on rst_n at the south pins of the
partition (asynchronous assertion, release on the next clock edge), which
takes the 5.0 ns input budget off the 1,780-flop tree. It was not made in
this series of runs.
