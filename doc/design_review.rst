.. ============================================================================
.. design_review.rst
.. Design review findings and their coverage
.. ============================================================================

=====================================
Tiang-TDA Design Review Findings
=====================================

1. Scope
========

The architecture was reviewed before design work against the requirements alone,
by working concrete cases through it. A second set of cases followed, the
drain coverage sweep of the reference model added one more, and the reset
tests of the bench found four places where the specification and the RTL
differ. Each finding below
held for the plan as it then stood. The table gives the failing case, its
severity, the fix, and the test or run that covers it. Bench runs are named by
their ``+test`` argument, and every bench run named here passes on the RTL.
The findings covered by the project's own checks were run on top run 6 with
partition run 18. The scan shift simulation held every SRAM enable low
through shift (DR-5) and the partitions' resets high while the reset
pipeline shifted (DR-7). The insertion and skew script measured 3.588 ns of
insertion and 0.555 ns of skew across both levels at the slow corner (DR-8).
Flat timing passed hold on every partition hop in both directions at both
corners, with at least 0.563 ns (DR-10).

2. Findings of the First Review
===============================

The fourteen findings of the first review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Track at 39.9 degrees, step 1.0 cell, advance 0.2 cell per strip: a
       cell written by pixel 0 is never inside a drain block, because a pixel
       reaches cells that a two-point drain never reads.
     - high
     - Six trailing points from one cell inside pixel 0's path to one cell
       outside pixel 3's, at most one cell apart, and an advance limit of 1/6
       cell per strip.
     - Drain coverage sweep (``make model``), bench run ``test=drain``
   * - DR-2
     - At a radius of 64 cells with D x \|step\| = 16 the trailing points lie
       about 2 cells off the arc, and cells touched only by pixel 0 are never
       drained.
     - high
     - D x \|step\| is held between 3 and 8 cells, which keeps the points
       within half a cell of the arc at 64 cells.
     - Drain coverage sweep family r64-lag8, bench run ``test=drain``
   * - DR-3
     - At r = 640 cells about ten strips share a bin. The first overwrote the
       previous turn, and the rest correlated against the current turn.
     - high
     - The bin's word is read once on entry and held. Only the first strip
       of a bin writes, and every strip of the bin correlates against the held
       copy. Correlation starts after one full turn.
     - Bench run ``test=tracker``
   * - DR-4
     - A centred lag window needs old samples that are not stored, and zero
       fill pulls the peak toward the two-product lags.
     - medium
     - The window is centred on the nominal overlap (-8/8 to +7/8). Entries
       outside the stored samples are not formed, and every lag is scaled to
       the same number of products.
     - Bench run ``test=lags``
   * - DR-5
     - The bank SRAMs power up random. The free-running drain emitted unknown
       cells, and scan shift wrote the banks.
     - high
     - A zero sweep of all 512 addresses after ``rst_n`` gates strip
       acceptance. The SRAM wrappers hold ``MEN`` low while ``scan_en`` is 1.
     - Bench run ``test=resets``, four-state simulation, scan shift
       simulation
   * - DR-6
     - After ``rst_n`` alone the ``clk`` copy of the configuration was lost
       while APB still read the old values, and the mirror case for
       ``presetn``.
     - high
     - The ``clk`` side requests a full copy when ``rst_n`` ends and accepts
       no strip until it lands. The defaults are copied when ``presetn``
       ends. Minimum lengths are 16 ``clk`` cycles and 4 ``pclk`` periods.
     - Bench runs ``test=resets`` and ``test=handshake``
   * - DR-7
     - The reset pipeline's flops sit on a scan chain and reset the
       partitions during shift.
     - medium
     - With ``test_mode`` at 1 the partitions take ``rst_n`` from the port.
     - Scan shift simulation
   * - DR-8
     - Balancing partition pins and top registers alike put partition
       registers 1.2 to 1.9 ns after the top's, and hold into ``u_chan0``
       failed.
     - high
     - The top's sinks are balanced to the partition pin arrival plus the
       partition's mean insertion. The top's tree leaves the trunk near the
       tap of ``u_chan0``.
     - Flat timing run, insertion and skew script
   * - DR-9
     - 52% of the planned core could not be filled by the listed logic, and
       the flop count was overstated.
     - high
     - Utilization counts cells and macros over the core at global placement.
       The outline follows from the first synthesis.
     - Floorplan check in CI, first synthesis record
   * - DR-10
     - A partition hop at its budget had no hold margin once the 5% variation
       of the unshared top branches was counted.
     - medium
     - Lane registers at the west edge, so that every output crosses the band
       and changes at least 0.6 ns after the mean clock.
     - Flat timing, hold at both corners on every hop in both directions
   * - DR-11
     - One extra encoder sample shifted the position of every later strip.
     - medium
     - Queue entries carry their age. See also DR-17, which replaced the
       oldest-entry rule.
     - Bench run ``test=encoder``
   * - DR-12
     - Pixel lanes carry data only, so a channel out of step or a short strip
       was accumulated silently.
     - medium
     - The top checks valid and first of all channels and the strip length,
       and drops, counts and flags a bad strip on every channel.
     - Bench run ``test=strips``
   * - DR-13
     - Every strip adds up to 2^15 to a lag, so a 32-bit accumulator wraps
       after 65,536 strips.
     - medium
     - Accumulation stops for the rest of a turn after 65,535 correlated
       strips. The plan's 65,536 would still reach 2^31 when every operand
       is -128, so the count was lowered by one.
     - Correlator unit bench
   * - DR-14
     - Weight and intensity saturated separately, so a slow scan read about
       1.5 times too bright.
     - medium
     - Both fields saturate together and a sticky flag is set.
     - Bench run ``test=saturation``, bank unit bench

3. Findings of the Second Review
================================

The second set of cases was worked on the plan after the first fixes. The
following table lists the cases that held.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-15
     - A 16-bit angle steps 9.6e-5 rad, which is 1.9 cells at a radius of
       20,000 cells, and a 16-step CORDIC leaves up to 0.6 cell of error.
     - high
     - ``enc_angle`` is 22 bits, and the CORDIC runs 22 micro-rotations, two
       per stage.
     - Drain coverage sweep family largest-radius, bench runs ``test=drain``
       and ``test=geometry`` (radii to 13,000 cells in all four quadrants)
   * - DR-16
     - The tracker took the per-turn lag as its residual. A steady drift of
       1/8 pixel per turn ran the correction to 68 pixels in 100 turns, and
       it kept growing after the drift stopped.
     - high
     - The lags are summed, in cells, into a measured offset, and the tracker
       works on that offset less its prediction.
     - Bench run ``test=tracker``
   * - DR-17
     - An extra sample two cycles after another made every later strip pop
       its predecessor's entry, and no counter moved.
     - high
     - The sensor's readout delay is a register. A strip takes the entry
       whose age matches it within one cycle, older entries are discarded,
       and a strip with no match is dropped and counted.
     - Bench run ``test=encoder``
   * - DR-18
     - With linear interpolation the correlation score is linear between
       whole lags, so most fractional lags could never be the peak. In
       closed loop the normalized score still sends the correction away by
       about 0.055 cell per turn with no drift, because lags +1 to +7 form
       one doubled product that beats the true lag on about half of the
       turns. A drift below half a lag per turn is never measured.
     - high
     - The energy of the interpolated samples is accumulated for each lag,
       and the peak is taken on the score normalized by it. The closed-loop
       fault is not fixed. It needs a change of the correlator's score and a
       measurement finer than one lag.
     - Bench run ``test=lags`` (every 1/8-pixel shift). The normalized score
       still misses the true lag on many textures in exact arithmetic (46 of
       76 turns with piecewise-linear textures), so the run draws textures
       on which the model peaks right. ``make track-loop``
       (``model/track_loop.py``, 200 updates on those textures without
       selection) fails with 12.717 cells of error at zero drift and 7.061
       cells at 1/4 lag per turn, against a bound of half a cell.
       ``make track-loop-fault`` passes. This weakness stays open.
   * - DR-19
     - The last 20 to 50 cells of a scan never left, and they added into the
       next scan at aliased addresses.
     - high
     - When ``enable`` falls the partitions sweep every bank address, emit
       the nonzero cells with coordinates near the last position and clear
       them. No scan starts before the sweep ends.
     - Bench run ``test=flush``
   * - DR-20
     - A fault found at pixel 3 came after pixels 0 to 2 had entered the
       partitions, and holding the strip would break the 12-cycle latency.
     - medium
     - An abort bit in the broadcast cancels every write of the strip that
       is not yet made. It reaches each partition two edges before pixel
       0's write.
     - Bench run ``test=strips``, bank unit bench, Murphi model

4. Findings of the Reference Model
==================================

The drain coverage sweep found one more fault after the fixes above, listed
below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-21
     - The radius stepped by the pitch at the turn wrap, so the trailing
       points jumped outward and stranded the last cells of the old turn (401
       of 1,000 wrap cases). The step also set the overspeed flag at every
       wrap.
     - high
     - The radius adds the pitch times the fraction of the turn travelled, so
       it is continuous across the wrap. A turn is counted when two samples
       differ by more than half a turn in either direction. The tracker's
       change of correction is held to 1/4 cell per turn, below the 0.375
       cell that the sweep showed safe.
     - Drain coverage sweep family turn-wrap

5. Findings of the Reset Tests
==============================

The reset tests of bench run ``test=resets`` found the cases below, in which
the specification and the RTL differ. The RTL and the reference model agree
in each, and the bench checks what they do. The specification is not changed
on this branch, so every row stays open until its text is corrected.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-22
     - A 400-cycle ``rst_n`` alone after 30 strips. When a status copy is in
       flight at the fall, the ``pclk`` side lands the ``clk`` side's reset
       word, and STRIPS and STATUS read 0 during the reset. The run from a
       random start state reads 0, and the run after the scan prelude reads
       30. Section 9.2 gives only the last copied values.
     - low
     - None in the RTL. Section 9.2 is to name both outcomes.
     - Bench run ``test=resets``, which accepts both
   * - DR-23
     - An encoder sample in the first cycle after the top leaves reset is not
       counted in STALE, because the strip input is closed, as section 6.2
       states. Section 9.3 says that it is counted.
     - low
     - None in the RTL. Section 9.3 is to follow section 6.2.
     - Bench run ``test=resets`` (STALE after the zero sweep)
   * - DR-24
     - A first sample at 0x300000 after ``rst_n`` lies more than half a turn
       from the reset angle 0 and counts a turn, so PEAK[31:16] reads 1.
       Section 6.1 says that the first sample is never a wrap.
     - low
     - None in the RTL. Section 6.1 is to say that a first sample above
       2^21 is a wrap.
     - A trial of ``test=resets`` with that first sample. The committed run
       uses 0x180000, which is no wrap, and checks that it sets the previous
       angle.
   * - DR-25
     - ``apb_pready`` rises on the third ``pclk`` edge after ``presetn``
       rises, one edge after the domain leaves reset (section 9.1), although
       section 8.1 has it 1 whenever the domain is out of reset.
     - low
     - None in the RTL. Section 8.1 is to say that ``apb_pready`` rises on
       the first edge after the domain leaves reset.
     - Every bench run, which leaves the cycle between the second and third
       edges unjudged
