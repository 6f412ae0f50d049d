..
   ============================================================================
   tda_chan_14.rst
   Channel partition run 14, final database and sign-off
   ============================================================================

Channel Partition Run 14
========================

1. Change
=========

Run 14 repeated the repair stage with the margins of run 12 (setup 0.15 ns,
hold 0.05 ns, setup reserve 0.5 ns) on the routed block of run 12. The first
attempt stopped after the antenna check with ``invalid command name
"iterations"``, because the stage script was changed while its session was
still running, and OpenROAD reads a script as it executes it. The second
attempt ran through, and its wire length (1,326,321 um) and cell count
(15,340) equal those of run 12, so the final database is run 12's.

2. Result
=========

The picture below shows the final partition. The bank SRAMs sit at the north
and south edges, and the logic band between them carries the lane wires
across on Metal5.

.. image:: tda_chan_final.png
   :width: 600

The figures of the sign-off run on this database are given in the following
table, against the plan's budgets where it states one.

==============================  ============  ==========
Figure                          Run 14        Budget
==============================  ============  ==========
Setup WNS slow, both modes      -0.256 ns     0
Hold WNS fast, both modes       -0.090 ns     0
Clock insertion, mean (slow)    1.543 ns      n/a
Clock insertion, latest (slow)  1.659 ns      1.7 ns
Clock skew (slow)               0.253 ns      0.3 ns
Standard-cell area              254,459 um2   n/a
Utilization                     56.2%         n/a
Router markers                  0             0
DRC markers (kit deck)          0             0
LVS                             clean         clean
Static IR drop, worst rail      0.076%        1.5%
Power (workload)                43.9 mW       n/a
==============================  ============  ==========

Every setup miss is a lane output at slow (bc_out[10] worst, 11 of 440
outputs) and every hold miss a lane output at fast (bc_out[4] worst, 3 of
440). Register-to-register paths, the SRAM read paths and the reset recovery
path pass in both modes. At slow the clock reaches the registers between 1.406 ns (a spare flop)
and 1.659 ns (a lockup latch), the SRAM clock pins at 1.476 to 1.486 ns and
the SRAM read-data registers from 1.509 ns on, so every SRAM is clocked
before its read-data registers. The tree keeps the fanout limit of 8. The full sign-off run on this database ended as follows, with the four
output slack items open on the pending list and every other check passed,
bench, gate simulation, coverage, mutants, DRC and LVS among them. Its
figures were recorded.

.. code-block:: text

   OPEN  slack        38 of 42 items passed, 59 s
   PASS  drc          3 of 3 items passed, 479 s
   SIGNOFF OPEN tda_chan (not signed off): 27 passed; open: slack; not applicable: frozen, rebuilt, levels, goals, faults, record

3. Not Done
===========

The lane output window was not closed. The repair after routing is timed on
one route and judged on the next, and the two differ by up to 0.2 ns on the
band-crossing wires. Two ways were left untried: keeping the wires of
unchanged nets through the second route, which needs a way around DRT-1010,
and placing one fixed, strong repeater per output halfway across the band
before clock tree synthesis, so that the window no longer rests on repair
cells. The register stage on rst_n was not made either (run 13).
