..
   ============================================================================
   tda_chan_12.rst
   Channel partition run 12, repair margins against the second route
   ============================================================================

Channel Partition Run 12
========================

1. Change
=========

Run 12 took the flow from global route to GDS with the repair stage of
run 11, a setup margin of 0.15 ns in that stage, and a delay cell only on
ports that keep 0.5 ns of setup slack. It was the first full sign-off run
after the port buffers and the configuration entries of run 10.

2. Result
=========

The repair stage reached its margins on the extracted block (setup +0.151 ns
with 57 cells resized, 42 hold buffers and 105 delay cells), and the second
route was clean. After the second route the lane outputs missed again, at
both ends of the window:

.. code-block:: text

   fail output_setup/func/slow_1p08V_125C: -0.25618 ns (at least 0), bc_out[10]$_DFF_PN0_/Q to bc_out[10]; 11 of 440 endpoints miss, by 0.9764 ns in all
   fail output_hold/func/fast_1p32V_m40C: -0.089849 ns (at least 0), cancel$_DFF_PN0_/Q to bc_out[4]; 3 of 440 endpoints miss, by 0.1057 ns in all

The flow's own final figures were -0.198 ns setup and -0.108 ns hold, so
the flow read setup about 0.06 ns better than sign-off and hold about 0.02 ns
worse. Electrical limits, port buffers, clocks, structure, antennas, the
grid, equivalence and crossings passed.

The following table compares the sign-off figures of runs 9 and 12.

============================  ========  ========
Figure                        Run 9     Run 12
============================  ========  ========
Output setup WNS slow (ns)    -0.283    -0.256
Output hold WNS fast (ns)     -0.080    -0.090
Setup endpoints failing       9         11
Hold endpoints failing        43        3
Slew over the limit (pins)    1         0
Ports without a buffer        9         0
============================  ========  ========

3. Diagnosis and Fix
====================

Each lane output runs about 1,400 um across the band, and the second route
places that wire on other layers and tracks than the route that the repair
was timed on. The slowest output (bc_out[10]) still carried two
sg13g2_dlygate4sd3_1 cells from the hold repair at global route, and its
wire moved by about 0.2 ns between the two routes. A margin that covers the
second route's spread plus the 0.06 ns by which the flow reads setup
optimistically is needed on both sides, so run 13 repairs with a setup
margin of 0.30 ns, a hold margin of 0.12 ns and a setup reserve of 0.75 ns
for each delay cell.

The simulation checks did not run, because the top's testbench did not
build with the top RTL of that moment (an unknown Verilator comment in
rtl/tda_ingress.sv).
