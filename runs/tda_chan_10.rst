..
   ============================================================================
   tda_chan_10.rst
   Channel partition run 10, first repair after routing
   ============================================================================

Channel Partition Run 10
========================

1. Change
=========

Run 10 added a repair stage after detailed routing. It extracts the routed
block, times it with the capacitance of each corner's extraction rules (1.12
times nominal at slow and 0.88 times at fast), repairs slew, setup and hold on
those parasitics and routes the changed nets again. The final stage uses the
same corner scaling, so that its figures follow the sign-off corners. The
same run added a buffer at every port that met logic directly (575 ports,
the nine scan ports among them) and listed the history SRAM and the unread
test_mode in the sign-off configuration.

2. Result
=========

The repair itself worked on the extracted figures:

.. code-block:: text

   Routed figures before repair
   setup_wns_slow_ns            -0.228
   hold_wns_fast_ns             -0.173
   [INFO RSZ-0094] Found 27 endpoints with setup violations.
       final |  0 |  27 |  0 |  0 |  0 |  +0.0% |  0.052 |  -6.7 |  0.0 |  0 | bc_out[55]
   [INFO RSZ-0046] Found 101 endpoints with hold violations.
       final |  0 |  42 |  0 |  +0.1% |  -0.075 |  -1.333 | cell_out[193]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The incremental route then stopped in the detailed router:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(12.395, 227.22) end=(12.48, 229.32), layer Metal3 on net net9
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1426.06, 654.78) end=(65.3, 655.2), layer Metal5 on net cell_out[190]

3. Diagnosis and Fix
====================

The stage removed only the wires of nets on new, resized or moved cells.
About thirty other nets were rejected when the router read back its own
wires, most of them tie nets to off-grid SRAM pins. Their wires in the routed
database were orthogonal when decoded, so no check on the database could
select them in advance. The stage now removes every signal wire and routes
the block again on the updated guides, which costs about four minutes.

The remaining output hold misses were on ports whose setup slack was more
than 1 ns, so the limit was the repair's choice of cell and not the window.
The stage now puts a small delay cell ahead of the buffer that drives each
such port, which keeps the long wire on its strong driver.

The next run (11) took both changes.
