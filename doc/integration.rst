.. ============================================================================
.. integration.rst
.. Integration notes for the chip
.. ============================================================================

===============================
Tiang-TDA Integration Notes
===============================

1. Block
========

Tiang-TDA is delivered as one hard block ``tda_top`` in IHP SG13G2. It holds
its own logic, two history SRAMs and four placed instances of the hardened
channel partition ``tda_chan``. Signals use Metal1 to Metal5. The block's
supply straps reach TopMetal2, where the chip grid connects to them.

2. Hand-off Views
=================

The views below are built by ``make views`` from a clean checkout. None of
them is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Use
   * - ``tda_top.gds``
     - layout for the chip assembly, streamed with the kit's layer map
   * - ``tda_top.lef``
     - abstract for chip placement and routing
   * - ``tda_top_slow.lib``, ``tda_top_fast.lib``, ``tda_top_typ.lib``
     - timing models, each written in a session with one corner loaded
   * - ``tda_top.v``
     - final netlist, scan chains included
   * - ``tda_top_slow.spef``, ``tda_top_fast.spef``
     - extracted parasitics at maximum and minimum RC
   * - ``tda_top_func.sdc``, ``tda_top_shift.sdc``
     - constraints of the two modes

3. Clocks and Resets
====================

``clk`` (117.5 MHz) and ``pclk`` (50 MHz) are asynchronous to each other.
Both pins lie at the southwest corner, where the chip's clock generator is
placed. The block balances its own tree, so the chip must deliver each clock
to its pin with a sharp edge and no further balancing against other blocks
is needed for the block's internal paths. Port budgets count from the mean
clock arrival at the block's port registers, as the timing views state.

``rst_n`` and ``presetn`` are asserted asynchronously and released inside the
block through its own synchronizers. Each must be held low for at least 16
``clk`` cycles and 4 ``pclk`` periods. Either reset can be applied alone, and
the interface datasheet, section 9, gives what each does.

4. Programming Sequence
=======================

After both resets the registers hold their defaults and ``enable`` is 0. A
scan is started as follows:

1. Write R0, PITCH, CENTER_X, CENTER_Y, PIXEL_STEP, DRAIN_LAG and
   READOUT_DELAY.
2. Write ALPHA, BETA and TRACK_RADIUS, and set ``track_enable`` if the drift
   tracker is to run.
3. Set ``enable`` in CTRL and poll STATUS until ``ready`` is 1.

To end a scan, clear ``enable`` and poll STATUS until ``flush_busy`` is 0.
Every cell of the scan has then left the block.

5. Scan and Test
================

In shift mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at
25 MHz. ``scan_in[6:0]`` and ``scan_out[6:0]`` carry seven chains. Chains 0
to 3 run through the four partitions in series, chains 4 and 5 hold the
top's other ``clk`` flops and chain 6 its ``pclk`` flops. The SRAMs are not
written while ``scan_en`` is 1.

6. Power
========

The static IR-drop limit of 3% per rail is shared as 1.5% inside the
partition and 1.5% in the top. The chip grid must feed the block's TopMetal2
straps so that the drop ahead of them is negligible against that share.
