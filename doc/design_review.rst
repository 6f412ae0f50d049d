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
       tap of ``u_chan0``. Built so on top run 13e, the level means lie
       within 0.406 ns (slow), twice the 0.2 ns budget, and the skew across
       both levels is 0.656 ns against 0.7 ns, because the tree is balanced
       on placement estimates that the routed clock misses by about 0.2 ns
       each way (specification, section 8.2). In top run 16, built from an
       empty folder, the means lie within 0.270 ns and the skew is 0.531 ns
       at slow, and in top run 17 within 0.237 ns and 0.485 ns. The top's
       route ECO stage may delay a flop's clock by up to 0.15 ns past the
       latest top register for setup; in top run 17e, that stage on run
       17's route, the skew is 0.636 ns at slow with the means unchanged,
       and top run 18 built the same layout from an empty folder. Top run 20,
       on the revised tracker RTL, misses the limit: the means lie within
       0.363 ns, and the stage's clock delays take the skew to 0.846 ns at
       slow. Top run 21 moved the top's target 0.15 ns earlier and held the
       stage's delays within 0.68 ns of the earliest register of either
       level: the means lie within 0.301 ns, and the skew is 0.731 ns at
       slow, since the stage timed its new clock buffers before routing
       and put the latest 0.087 ns early. Top run 23, on the RTL of
       ``2724117`` with the window's margin of 0.11 ns, built the same
       tree: the stage measured the levels at 0.502 ns before its changes
       and delayed five flops, the means lie within 0.177 ns, and the skew
       is 0.541 ns at slow and 0.221 ns at fast. Run 23 is not a build from
       an empty folder. Top run
       24, on the RTL of ``c67fca9``, needed no change from the stage, and
       the skew is 0.384 ns at slow and 0.136 ns at fast.
     - ``make clock-insertion`` and ``make flat-timing`` on top runs 13e,
       16, 17, 17e, 18, 20, 21, 23 and 24, every hop passing; clock
       insertion fails on the skew at slow of runs 20 and 21 and passes on
       runs 23 and 24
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
     - The correlator was written again (specification, sections 4.2 to
       4.5): one product per lag without doubling, a least-squares fit on
       each side of lag 0, a vertex at 1/4096 lag for the tracker, turns
       without a measured vertex coasting on a clamped rate, and the mean
       advance taken off. The earlier normalized score and its study are
       in section 4.5 and in sections 9 and 10 of this document. A bias of
       about 0.05 lag per turn on texture of 1 to 3 LSB per pixel at 1/4
       lag per turn stays open, with its cause traced (specification,
       section 4.5).
     - ``make track-loop`` passes on the reference model, 0.056 cell at zero
       drift and 0.054 cell at 1/4 lag per turn over 200 turns, and
       ``make track-loop-fault`` passes. On the RTL, bench run
       ``test=tracker`` ends with 33 closed-loop updates at 1/4 lag per
       turn whose reads match the model (0.055 cell), and ``test=lags``
       plans textured shifts to the fit. Its last phase repeats the loop on a
       descending scan (DR-74). Top run 20 built the revised RTL from an
       empty folder to a layout that meets setup and hold at sign-off, and
       that misses only the clock skew limit, the west region's utilization
       and the mutant bar (``signoff/pending``).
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
in each, and the bench checks what they do. The text of the specification
was corrected for DR-22, DR-23 and DR-25, and the RTL for DR-24.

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
     - None in the RTL. Section 9.2 names both outcomes.
     - Bench run ``test=resets``, which accepts both
   * - DR-23
     - An encoder sample in the first cycle after the top leaves reset is not
       counted in STALE, because the strip input is closed, as section 6.2
       states. Section 9.3 says that it is counted.
     - low
     - None in the RTL. Section 9.3 now follows section 6.2.
     - Bench run ``test=resets`` (STALE after the zero sweep)
   * - DR-24
     - A first sample at 0x300000 after ``rst_n`` lies more than half a turn
       from the reset angle 0 and counts a turn, so PEAK[31:16] reads 1.
       Section 6.1 says that the first sample is never a wrap.
     - low
     - The first sample after ``rst_n`` is never a wrap, in the RTL, the
       reference model and section 6.1 (also finding DR-27).
     - Bench run ``test=resets``, whose first sample is 0x300000 and whose
       PEAK read expects the one turn of the later sample at 0x080000
   * - DR-25
     - ``apb_pready`` rises on the third ``pclk`` edge after ``presetn``
       rises, one edge after the domain leaves reset (section 9.1), although
       section 8.1 has it 1 whenever the domain is out of reset.
     - low
     - None in the RTL. Section 8.1 says that ``apb_pready`` rises on the
       first edge after the domain leaves reset.
     - Every bench run, which leaves the cycle between the second and third
       edges unjudged

6. Findings of the Position Path Review
=======================================

The redesigned position path (the document "Tiang-TDA Specification",
section 2.1, and the document "Tiang-TDA Interface", sections 6 and 13.1 to
13.4) was reviewed against the requirements alone, before its RTL, by
working the cases below bit-exactly in small scripts: widths at the largest
radius and at every quadrant edge over all 2^22 angles, the queue with
samples early, late, extra and missing at READOUT_DELAY 16 and 40, and a
reset in mid-computation. The slot schedule held in every case, and the
1/8-cell accuracy holds at the largest radius of the 16.8 format (0.078
cell). The faults found are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-26
     - Section 13.2 adds c to a sum with 16 fraction bits, while CORRECTION
       is given as 16.8, so c = 1.0 cell read as 0x000100 would move the
       radius by 1/256 cell.
     - low
     - None in the RTL, where c has 16 fraction bits (section 13.8).
       Section 13.2 now gives c's format and that CORRECTION shows c >>> 8.
     - Bench run ``test=tracker`` (positions after nonzero corrections)
   * - DR-27
     - A first sample above 2^21 after ``rst_n`` (0x200001, 0x300000) is
       more than half a turn from the reset angle 0 and counted a wrap, so
       half of all start angles put the scan one PITCH out.
     - high
     - The first sample after ``rst_n`` only sets the previous angle (RTL,
       reference model, section 6.1).
     - Bench run ``test=resets`` (first sample 0x300000, PEAK reads 1 turn)
   * - DR-28
     - Section 9.3 counted the sample of the first cycle after ``rst_n`` in
       STALE, while section 6.2 queues nothing while the strip input is
       closed.
     - medium
     - Section 9.3 follows section 6.2, as the RTL does (DR-23).
     - Bench run ``test=resets`` (STALE after the zero sweep)
   * - DR-29
     - Section 13.4 gave the drain lag as D x S / 1024 cells. With D in
       quarter pixels the lag is D x S / 4096, so the reset values D = 16
       and S = 1024 (4 cells) read as 16.
     - medium
     - Text corrected to D x S / 4096.
     - Drain coverage sweep (``make drain-sweep``), which sets the lag in
       cells
   * - DR-30
     - The accuracy figure of 0.034 cell was a random-sample figure. Over
       every angle the error at 32,768 cells is 0.039 cell (a = 0x1E89E4),
       and 0.078 cell at the largest 16.8 radius.
     - low
     - Section 2.1 gives 0.039 cell over every angle, and
       ``make cordic-accuracy`` sweeps every angle.
     - ``make cordic-accuracy`` and its fault target
   * - DR-31
     - The reason given for abs(z) <= T_(i-1), T_(i-1) <= 2 T_i, fails for
       three i, and the residual widths were given as 27 bits and as 25 to
       4 bits. A 4-bit residual before rotation 21 turns it the wrong way
       for 900,052 angles.
     - low
     - The bound is checked by the reference model on every call over all
       angles, and section 2.1 gives the registered widths of 24 to 6 bits
       that the RTL uses.
     - Model assertions in ``make cordic-accuracy``, CORDIC unit bench
   * - DR-32
     - The unrounded KU was given as 40,752,054.9 (it is 40,752,054.6), the
       vector bound as 1.0000001 (67,108,872 = 1.00000012 is reached), and
       E as rounded, although it is floored.
     - low
     - Figures and wording corrected in sections 2.1 and 13.3.
     - Model assertions, CORDIC unit bench
   * - DR-33
     - Section 2.1 gave the radius as the reason for 14 cycles to the queue,
       while its own schedule computes the radius at edge 2 and uses it at
       edge 13.
     - low
     - None. The 14 cycles are the 11 rotation stages and the two product
       stages after the input register.
     - Review of the stage table against the RTL's registers
   * - DR-34
     - The first age at which an entry can match was given once as 14 (the
       stage table) and once as 15 (removals before the push). At
       READOUT_DELAY 15 with strips one cycle early the two readings give
       different strips.
     - low
     - Section 6.2 states that an entry arrives at age 14 and can first
       match at 15.
     - Bench run ``test=encoder``
   * - DR-35
     - "Samples at least five cycles apart do not overflow the queue" fails
       above READOUT_DELAY 53, which the 6-bit register allows (OVERFLOW 6
       over 60 strips at 55).
     - low
     - Section 6.2 limits the statement to READOUT_DELAY 53 and gives the
       count of entries.
     - None; READOUT_DELAY above 40 lies outside the sensor's range
   * - DR-36
     - The turn count wraps at 16 bits while PEAK[31:16], also turns since
       ``rst_n``, saturates, and the sections did not say which one the
       tracker's condition reads.
     - low
     - Section 6.1 names both counts and what reads each.
     - None at 65,536 turns, which no bench run reaches
   * - DR-37
     - Whether STALE, OVERFLOW and NO_POSITION wrap, and which READOUT_DELAY
       applies to entries already queued when it is rewritten, were not in
       the reviewed sections.
     - low
     - None. Section 5.4 makes every counter saturate at 0xFFFF, and the
       lookup and the age discards read the READOUT_DELAY in force in their
       own cycle, as the reference model does.
     - Bench run ``test=encoder`` for the counters; no run rewrites
       READOUT_DELAY with entries queued
   * - DR-38
     - After ``rst_n`` alone in mid-scan the turn count restarts at 0 with
       R0 kept, so every later position is PITCH x turns short, and no
       software action was stated. A copy landing just before the zero
       sweep ends can leave a sample computed with the reset values.
     - low
     - None. Both cases are left open as weaknesses: the specification
       states no software action after ``rst_n`` alone, and no rule keeps a
       sample captured before the copy lands out of the queue.
     - None


7. Findings of the Timing Restructure Review
============================================

The CORDIC stages, the square and the accumulator select of the MAC column
and the spiral's wrap test and radius bases were restructured for timing
after top run 7, with the same results bit for bit. The changed text of
section 2.1 and the squarer sentence of the correlator section were reviewed
against the requirements and the changed RTL, with a bit-level model of the
stages run over all 2^22 angles, after the RTL was written. Every check of
the one-sum form and of the registered direction held, at quadrant edges in
the first and the last stage and with negative operands. Each changed unit
was also run against the frozen unit of commit 0e28ba5 for 3,000,000 cycles
of random inputs with resets (``make restructure-compare``), with no
difference, and each comparison fails on an altered copy of the changed RTL.
The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-39
     - The residual width rule abs(z) <= T_(i-1) does not follow from the
       rounded constants at rotations 10, 17 and 19 (20,861 > 2 x 10,430),
       and the registered direction's width cut relies on it.
     - text
     - Section 2.1 states that the bound holds because no angle reaches
       such a residual.
     - ``make cordic-accuracy``, which asserts the residual and vector
       bounds for every one of the 2^22 angles
   * - DR-40
     - "The first stage forms it itself" read as the stage of rotations 0
       and 1. The stage of rotations 4 and 5 forms the direction of
       rotation 5, so a residual addition still lies ahead of its vector.
     - text
     - Section 2.1 names the stage by its rotations.
     - Timing of the stage of rotations 4 and 5 in each top run
   * - DR-41
     - The exactness of the one-sum form holds only while no rotation's
       result wraps in 28 bits, and the text did not say that a residual
       of 0 counts as positive. Zero residuals reach the registered
       rotations (angle code 0x014E2 at rotation 11, 0x00008 at rotation
       21).
     - text
     - Section 2.1 gives the condition and the rule for 0.
     - ``make cordic-accuracy`` (vector bound); CORDIC unit testbench
       against the reference model, which turns positive at z = 0; no
       directed case for the two codes
   * - DR-42
     - (-128)^2 = 2^14 fits 15 bits only unsigned, and (-128) x (-128) is
       the only product that needs 16 signed bits.
     - risk
     - Section 4 states that the square is kept as an unsigned 15-bit
       value and the product as 16 signed bits. The RTL zero-extends the
       square.
     - Every one of the 256 operands compared with the old squarer; no
       bench strip of all -128 samples
   * - DR-43
     - ``in_second`` of the first stage and ``out_second`` and ``out_z`` of
       the last stage are unused.
     - text
     - None. Synthesis removes them, and lint reports them.
     - None


8. Findings of the CORDIC First Stage Review
============================================

After top run 16 the first stage of the CORDIC (edge 3, rotations 2 and 3)
was rewritten as a carry select, with the same results bit for bit (section
2.1 and the synthesis record, section 9). The changed text of section 2.1 and
the changed RTL were reviewed against the requirements after the RTL was
written. The review ran its own models (a Python model, a C model, the RTL
under Verilator and a SAT query) over all 2^24 values of the residual that
edge 2 registers. Every model agreed with the two chained additions of the
frozen unit. The widths are 25 bits for the captured angle, 24 for the start
residual, 23 for the constant sums and 22 for the first residual. The four
constants are -3,944,744 (+T_2 +T_3 taken as rotations against the
residual), -1,288,346, +1,288,346 and +3,944,744. Cases checked at the edges:
a start residual of +4,952,068 selects the positive second and fourth
rotation and leaves +1,007,324; -4,952,084 leaves -1,007,340; 0 counts as
positive and leaves -1,288,346; -1 leaves +1,288,345; +1 leaves -1,288,345;
plus and minus the rotation-2 angle both leave -1,328,199. The reachable
start residuals are 2^20 values, all 4 or 12 modulo 16, and their first
residuals lie within +/-1,328,196. Beyond a start residual of magnitude
6,810,849 both forms wrap the same way. One edge after reset leaves index
5'b00010 and residual -1,288,346 in both forms. The findings are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-44
     - No failing case. The RTL comment calls the form a carry select,
       although the two candidates are additions of constants rather than
       carry chains of one sum, and its claim of about 130 cells more for a
       prefix adder rests on the synthesis record alone.
     - text
     - None. The synthesis record, section 9, gives the cell counts of
       each form (prefix adder 131 logic cells more than the form built).
     - ``make restructure-compare``: the first stage proven equal to the
       unit of commit 21476cf register by register (28,096 equivalences,
       none unproven), and an altered copy with the candidates swapped
       rejected

9. Findings of the Peak Correction Review
=========================================

A first correction of the closed-loop fault of DR-18 was derived and
measured on the reference model. Its text was reviewed against the
requirements alone, with the sections of the specification and the
interface specification that it touches, by working concrete cases through
small models of the arithmetic, of turns of 2,400 strips and of the
tracker's equations. The timing, the restart behaviour and the cell
estimates were reasoned, not run. The revised measurement that answered
the findings is now the design (specification, sections 4.2 to 4.5), after
the further findings of section 10. The findings are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-45
     - The increment (w (4n - w) + 2) >> 2 is 2nm - m^2 + 1/4 at every
       lag with an odd w, which is every fractional lag, and exact at lag 0
       and lags -8 and 0 of each segment end. Seven strips with new and old
       samples (10, 10, 14) and one with n = 11 score 820 at lag 0 and 821
       at lag 1, although the squared difference is 1.0 against 2.0. On
       texture of 2 LSB the vertex wanders 0.39 lag per turn, and on a
       gradient of 1 to 3 LSB per pixel it moves +0.44 to +0.50 lag in
       every turn.
     - high
     - The revised measurement of section 4.5 accumulates w (4n - w)
       without rounding in 35-bit sums.
     - ``make track-candidates-review`` (model only): the revised
       measurement's bias on the knots rows is at most 0.0018 lag per
       turn, and on the gradient at 1/4 lag per turn +0.002 lag against
       +0.21. ``make track-candidates-bins``: at 256 bins per turn the
       low-contrast and gradient rows stay within 0.5 cell at zero drift,
       but keep a bias of about 0.05 lag per turn at 1/4 lag (open).
   * - DR-46
     - The vertex has no outer limit. Scores of -2,000, -1,000, 0, 1,000
       and 1,999 on lags -2 to +2 give a vertex at +1,000.5 lags, which
       overflows PEAK[4:0] and moves M by 125 cells. A brightness step of
       10 LSB between turns on a gradient gives vertices of +13.6 to
       +32.6 lags.
     - high
     - Each vertex is clamped to its interpolation segment, and a
       vertex on the window's outer edge is not measured, the measured
       offset then advancing by the tracked rate.
     - ``make track-candidates-review``: the three brightness steps
       were held at the edge. A step measured inside the window, as one
       draw gave at -5.5 lags, is bounded but not removed (open).
   * - DR-47
     - Only lags -2 to +2 are read, so 11 of the 16 lags that the
       requirements ask for are accumulated and never used, and only new
       pixel 0 of the overlapping half is correlated. At a PIXEL_STEP of
       256 a drift of 3 lags per turn is lost (6.25 cells in 200 turns),
       because the fit, not the tracker's clamp, is then the limit.
     - high
     - The fit takes lags -7 to 0 and 0 to 7, so every lag but -8 is
       read. The correlation still uses new pixel 0 alone.
     - ``make track-candidates-review``: PIXEL_STEP 256 at 3 lags
       per turn stays within 0.159 cell. The single new pixel is open.
   * - DR-48
     - The spiral's advance between a bin's first strip and its later
       strips is measured as drift. The rows of section 4.5 at 0 and 1/4
       lag per turn end at their largest error, +0.095 cell, which would
       pass half a cell after about 1,050 to 1,540 turns.
     - high
     - The mean advance of the turn's correlated strips over their
       bins' first strips, times PITCH, is taken off the measured offset
       in cells.
     - ``make track-candidates-review``: 2,000 updates at 0, 0.1 and
       1/4 lag per turn end within 0.210, 0.497 and 0.109 cell at seed 1.
       At seed 3 and 0.1 lag per turn it ends at 0.564 cell, over
       the bound (open).
   * - DR-49
     - The increment is written with ``>>``, while section 13 writes
       ``>>>`` for signed shifts. Widened to 32 bits without sign, w = -256
       and n = 127 give 1,073,692,928 in place of -48,896.
     - medium
     - The shifts of signed values are written ``>>>``, with every width.
     - Interface specification, section 13.6, which writes the shifts of signed values ``>>>``
   * - DR-50
     - No width is given for the curvature (34 bits on 32-bit sums), the
       numerator (35 bits), the dividend (37 to 40 bits) or the rise
       products (47 to 53 bits). The rise is -C v^2 / 2, twice what the
       text names, and the text does not say whether it takes the rounded
       or the exact vertex. Curvatures of -524,288 and -525,336 with
       vertices +0.50390625 and -0.5 pick a different side for each.
     - medium
     - Every width and the vertex that the rise takes are given with the
       RTL's text.
     - DR-66, unit testbench ``tda_correlator_tb``, case ``limit``, and bench run
       ``test=lags``, turn ``fit_right_shallow``, where the low three bits of
       D - 4C move V by a quarter lag
   * - DR-51
     - Rounding half up is not defined for negative vertices. A divider on
       magnitudes rounds -32.5/64 to -33, and rounding away from zero
       makes -0.5 lag a whole lag of -1 with a fraction of +32, which
       overflows PEAK[10:5]. The register table has no PEAK[10:5].
     - medium
     - Whole = (V + 32) >>> 6 and fraction = V - 64 whole, from -32 to
       +31, with the register table changed together with the RTL.
     - V and Vf are defined by floor in the interface specification, section 13.7, and PEAK holds V itself. Unit testbench, case ``fit``
   * - DR-52
     - The tracker's formula in the interface specification, section 13.8,
       still adds (L PIXEL_STEP) << 3. With V in 1/64 lag the product must
       be shifted right by 3, which drops three bits, or M needs 19
       fraction bits. V needs 10 bits with a segment clamp.
     - medium
     - The formula, the widths and the rounding are given with the RTL.
     - Interface specification, section 13.8 (step from Vf, 16 fraction bits). Unit testbench, cases ``clamp`` and ``settings``
   * - DR-53
     - No rule says when PEAK and the tracker stay unchanged. A turn with
       no correlated strip scores 0 at every lag, and scores of -625,
       -225, -25, -225 and -625 give two concave sides whose vertices lie
       on the wrong side of lag 0.
     - medium
     - No kept vertex gives lag 0, and a turn with no correlated strip
       leaves PEAK, c and rate unchanged, as in section 13.7.
     - DR-58 and DR-65. Unit testbench, cases ``fit`` and ``empty``
   * - DR-54
     - The vertex is ready about 76 cycles after the wrap, but the peak
       window stays 1,538 cycles, and about 308 strips per turn are still
       lost. Sections 13.6 to 13.8 keep the row rule of 2 ceil(16 /
       MAC_COLUMNS) cycles and the cycles w + 1854 and w + 1540 to
       w + 1853, and the cycle in which the vertex is latched is not
       given, so a restart after it would change PEAK without an update.
     - medium
     - The window is shortened, or its length is derived, and sections
       13.6 to 13.8 are written again with the RTL.
     - The window keeps 1,538 cycles (DR-78, open). Sections 13.6 to 13.8 give every cycle. Unit testbench, cases ``window`` and ``restart``
   * - DR-55
     - The limit of 43,919 strips is not carried into section 13.6 (which
       says 65,535) nor into DR-13's bound of section 4.2. At 12 pi r
       strips per turn the limit is reached at a radius of about 1,165
       cells, against 1,738 before.
     - medium
     - The revised measurement's 35-bit sums keep the limit of 65,535
       strips.
     - Unit testbench, case ``limit`` (65,535 strips at the bounds of S and A)
   * - DR-56
     - Section 4.2's description of the MAC column (signed 8-bit operands,
       the square on the same multiplier, 16-bit products) stays, while
       the planned column multiplies 9 by 11 bits into 19 bits and forms
       no square. The requirements allow this, since the correlator may
       follow the reference document, but section 4.5 must list what
       changes in 4.2 and 13.6 to 13.7.
     - medium
     - Section 4.2 and the interface specification, sections 13.6 and
       13.7, are written again with the RTL.
     - Specification, section 4.2, and interface specification, sections 13.6 and 13.7, written with the RTL
   * - DR-57
     - A placeholder was left in the text of section 4.5, and its table
       rested on one seed.
     - text
     - The placeholder was replaced by the table of the review scenarios
       and runs at seeds 2 and 3.
     - ``make track-candidates-review`` and the seed runs of section 4.5

10. Findings of the Tracker Redesign Review
===========================================

The new text of the specification, sections 4.2 and 4.3, and of the
interface specification, sections 13.6 to 13.8 and the register PEAK, was
reviewed before the RTL against the requirements alone. Widths, the fit, the
vertex rounding, hand parabolas, staircase cases of the rounded interpolation
and runs of the tracker's equations were worked through small scripts, and
the window, restart and reset timing and the trace to the requirements were
read. The findings and their coverage are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-58
     - A turn with no concave side or with equal rises gave V = 0 as a
       measurement, so that M and c walked by the mean advance in every
       featureless turn (-0.98 cell over 2,000 flat turns at a PITCH of 2
       cells).
     - high
     - Such a turn has no peak (E = 1), and M advances by the rate.
     - Unit testbench ``tda_correlator_tb``, cases ``fit_flat``, ``fit_convex``, ``fit_one_side`` and the equal rises
   * - DR-59
     - The rate had no limit while c moves by at most 1/4 cell per update,
       so turns that are not measured drove it without bound once it
       passed 16,384 (2.8e11 within 355 turns).
     - high
     - The rate is clamped to 1/4 cell per turn.
     - Unit testbench ``tda_correlator_tb``, case ``clamp``
   * - DR-60
     - The cycle in which the sums clear was not given, and the first
       strip after the window could be read as part of either turn.
     - high
     - The strip with pixel 3 in cycle w + 1538 is the first of the next
       turn, and the result is taken in cycle w + 1539.
     - Unit testbench ``tda_correlator_tb``, case ``window``
   * - DR-61
     - Only new pixel 0 is correlated, while the requirements correlate the
       overlapping half, pixels 0 and 1.
     - medium
     - Kept, with the reason in the specification, section 4.2. Pixel 1
       could score only the negative lags.
     - Deviation listed in the README
   * - DR-62
     - The text called ``rst_n`` a restart that keeps M, c, rate and PEAK.
     - medium
     - Only a restart by enable keeps them, and ``rst_n`` clears them.
     - Unit testbench ``tda_correlator_tb``, case ``rst_n``
   * - DR-63
     - A restart at cycle w + 1538 or w + 1539, or in the cycle of a wrap,
       was undefined.
     - medium
     - A restart landing in cycle w + 1538 or earlier cancels the window,
       a later one leaves the result. A wrap that reaches the correlator in
       the cycle of a restart is not counted.
     - Unit testbench ``tda_correlator_tb``, case ``restart``
   * - DR-64
     - The next window's search could overlap a running update.
     - medium
     - The peak search and the tracker are separate units, and the tracker
       takes V, E and adv when it starts.
     - Unit testbench ``tda_correlator_tb``, case ``window`` (a wrap in the first cycle after the window, during the update)
   * - DR-65
     - 13.8 named no condition N >= 1 for the division by N.
     - medium
     - Stated.
     - Unit testbench ``tda_correlator_tb``, case ``empty``
   * - DR-66
     - The widths of D, C, the quotient and R were not given.
     - medium
     - D and C signed 39 bits, R unsigned 55 bits, the quotient exact
       before the clamp.
     - Unit testbench ``tda_correlator_tb``, case ``limit``, and the reference model's width checks (``python3 model/tda_reference.py``)
   * - DR-67
     - The formats of PIXEL_STEP, ALPHA and BETA were not given beside the
       formulas.
     - medium
     - Stated in section 13.8.
     - Text
   * - DR-68
     - The left clamp at -512 reached one lag beyond the left fit's data,
       so the sides did not mirror each other.
     - medium
     - Both sides are clamped to 7 lags (-448 and 448).
     - Unit testbench ``tda_correlator_tb``, case ``fit`` (both limits)
   * - DR-69
     - The score is not exactly quadratic because w is rounded. One strip
       with old samples (0, 0, 1) and n = 0 gives V = 32 where exact
       interpolation gives 0.
     - medium
     - The text gives the rounding's effect, at most 4/64 lag on random
       ramps of 2,000 strips, and keeps half-LSB interpolation.
     - Unit testbench ``tda_correlator_tb``, case ``fit`` and ``sums``, whose vectors follow the rounded w
   * - DR-70
     - The row's cycle table gave 3 cycles at 5 columns, where
       ceil(16 / 5) = 4.
     - medium
     - Corrected, and given once.
     - Text
   * - DR-71
     - The row-free condition can never be false, since complete strips are
       at least 4 cycles apart, so its logic could not be tested.
     - medium
     - Dropped from the conditions, with the reason.
     - Unit testbench ``tda_correlator_tb``, case ``spacing`` (strips 4 and 5 cycles apart, every one correlated)
   * - DR-72
     - The width and saturation of the scan turn count were not given.
     - medium
     - The count saturates at 2.
     - Unit testbench ``tda_correlator_tb``, case ``reset``
   * - DR-73
     - The mean advance is only approximately what the vertex holds,
       because the vertex weights strips by contrast and the held strip lay
       at its own offset.
     - low
     - The bound, PITCH x 2047 / 2^22 cells, is given.
     - Text
   * - DR-74
     - The offset grows along the scan only if DRAIN_LAG gives the sense of
       the encoder.
     - low
     - The text points to section 6.1, which sets the sense by DRAIN_LAG.
     - The last phase of bench run ``tracker``, a closed loop of 16 turns
       (13 updates) at 1/4 lag per turn on a descending scan (DRAIN_LAG
       -4.0), compares PEAK, CORRECTION and RATE with the reference model
       after every update and passes on the RTL. The test case generator
       holds the model's M, c, rate, V and E in that loop equal to an
       ascending run of the same wafer. The strips of a bin lie 300 apart
       in angle there, because at the 680 of the other runs an offset taken
       in the wrong sense gives the same adv. With the sense inverted in the
       expected values alone, the run fails on RATE at the first update. The
       200 updates of ``make track-loop``, mirrored to a descending scan by a
       scratch script outside the repository, gave the ascending run's
       errors exactly (0.056 and 0.054 cell at 0 and 1/4 lag per turn).
   * - DR-75
     - The order of the tracker's lines was not stated.
     - low
     - In order, each with the values of the lines above.
     - Unit testbench ``tda_correlator_tb``, case ``clamp`` and ``settings``
   * - DR-76
     - Lag -8 reads o_1 alone, not o_1 and o_2.
     - low
     - Corrected.
     - Text
   * - DR-77
     - A vertex at exactly +1/128 lag rounds to V = 1 with R = 0.
     - low
     - Kept and stated, it gives no peak.
     - Text
   * - DR-78
     - The window keeps 1,538 cycles for the turn layouts of the testbench
       and the model, and loses about 13% of the strips at the smallest
       radius.
     - low
     - Kept and listed as open in the specification, section 4.3.
     - Open
   * - DR-79
     - The cycle in which PEAK[31:16] counts and the content of bits 15:11
       were not given.
     - low
     - Bits 15:11 read 0, and the count follows section 6.1.
     - Text, unused bits read 0 (interface specification, section 8.2)

11. Findings of the Peak Rest Review
====================================

The rule of the peak that measures a turn whose two concave sides both give
R = 0 (interface specification, section 13.7, and specification, section
4.3) was reviewed before the RTL against the requirements and against
sections 13.6 to 13.8 and 4.3 to 4.4, and against DR-58, DR-69 and DR-77.
The reference model's side fit was run on hand sums (flat, one concave
side, vertices on the lag 0 clamps, the vertex at +1/128 lag, equal rises,
mirrored vertices at a knot), on 8,000 turns of featureless noise and on
random pairs of concave sides. The closed loop of ``make track-loop`` (8
bins, PITCH of 2 cells, PIXEL_STEP 1.0, ALPHA 0x8000, BETA 0x2000) was run
with the rule and with three other forms of it patched into the model by
scratch scripts outside the repository, at seed 1 unless stated. Neither the
testbench nor the RTL was run. The findings are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-80
     - At rest the true shift of a turn is the mean advance, about +10.5/4096
       lag, but the sum of the two sides' Vf reads it low. Where the
       texture's slope changes sign at the old sample, the left side peaks at
       a mirror image of the right side's vertex, and hand sums with vertices
       at +16/4096 and -16/4096 lag give Vf = 0. Such turns step M by -adv.
       With no drift the rule was taken in 3,199 of 6,000 turns, and the
       tracked error passed half a cell at turn 3,921 and reached 0.985
       cell, against 0.411 cell without the rule. At seed 2 it reached 0.443
       cell in 3,000 turns, against 0.062 cell with a step of 0.
     - high
     - A turn at rest leaves M as it is (a step of 0), which held 0.198
       cell over 6,000 turns at rest. DR-81 stays open.
     - Unit testbench ``tda_correlator_tb``, cases ``fit_zero`` and
       ``fit_rest`` (step 0), and ``make track-loop`` (zero drift, 200
       turns)
   * - DR-81
     - A turn enters the rule when its own fit reads within 1/128 lag of
       lag 0, so under a slow drift the turns that read low are the ones
       measured at rest. At a steady drift of 1/128 lag per turn (a true
       shift of about 42.5/4096 lag) the rule was taken in 718 of 2,000
       turns and the error passed half a cell at turn 966 (1.130 cell),
       where the design without the rule stays within 0.355 cell. A step
       of 0 fails too (0.938 cell, turn 1,208), and so does the rate
       clamped to the rule's 1/128 lag less adv (0.760 cell, turn 1,589).
     - high
     - Open. The step of 0 of DR-80 is taken, because the stopped drift
       breaks the 200-turn target and this case does not. A form that
       coasts on the rate clamped to 1/64 lag less adv held 0.474 cell at
       1/128 lag per turn and 0.339 cell when a drift of 1 lag per turn
       stops after 60 turns, at seed 1 only, too little margin to adopt
       it. Stated in the specification, section 4.4.
     - Open
   * - DR-82
     - Section 4.4 of the specification still says that the 105 turns with
       their vertex at lag 0 are not measured, and its table was run
       without the rule. DR-58 counts those 105 held turns as its coverage,
       and the unit case ``fit_zero`` expects V = 0 with E = 1, where both
       of its sides are concave (C = -74,088 and -43,008) and the rule
       takes it.
     - medium
     - Section 4.4 restated from ``make track-loop`` with the rule. DR-58
       rests on ``fit_flat``, ``fit_convex``, ``fit_one_side`` and the
       equal rises, and ``fit_zero`` expects V = 0 with E = 0.
     - ``make track-loop``, and unit testbench ``tda_correlator_tb``, case
       ``fit_zero``
   * - DR-83
     - No case drives the rule's edges. ``fit_half_step`` has a flat left
       side (C = 0), so the +1/128 lag vertex of DR-77 is never met with a
       concave left side, and no case has one concave side with R = 0
       beside a convex one. ``make track-candidates-review`` explains the
       model's differences from ``segment-mean`` by a list of causes that
       lacks the rule.
     - medium
     - Unit cases ``fit_one_side`` (a concave side with R = 0 beside a
       convex side, no peak) and ``fit_rest`` (at rest with a side's Vf off
       lag 0) are added. No history with the +1/128 lag vertex beside a
       concave left side was found in 200,000 random draws, so that edge
       is not driven. ``make track-candidates-review`` finds the model's
       measurement with the rule equal to ``segment-mean`` in every turn
       but the three of the brightness row that its list already explains.
     - Unit testbench ``tda_correlator_tb``, cases ``fit_one_side`` and
       ``fit_rest``. The +1/128 lag edge is open
   * - DR-84
     - The reason given in section 4.3 said that both parabolas peak at lag
       0. A concave side gives R = 0 whenever its vertex lies beyond lag 0,
       and hand sums with vertices at +3 lags on the left and -3 lags on the
       right take the rule with V = 0 and Vf = 0 on both sides.
     - low
     - Each side's fit is highest at lag 0 within its own lags, and either
       parabola can peak well beyond it. Corrected in the specification,
       section 4.3.
     - Text
   * - DR-85
     - The text dropped the case of DR-77. A right vertex at exactly +1/128
       lag gives V = 1, Vf = 32 and R = 0, so it takes the rule beside a
       concave left side and gives no peak beside one that is not.
     - low
     - Restated in the interface specification, section 13.7.
     - Text (not driven, DR-83)
   * - DR-86
     - A turn with one flat side (C = 0) and the other side's vertex at lag
       0, as in ``fit_half_step``, still has no peak, and M advances by the
       rate in it.
     - low
     - Kept. A flat side cannot show that the score falls away from lag 0.
       A strip's score is concave on every segment whose old samples
       differ, so a textured turn has two concave sides.
     - Unit testbench ``tda_correlator_tb``, case ``fit`` (``fit_half_step``)

The rule leaves DR-58 standing. A flat turn has C = 0 on both sides and no
peak, mirrored equal rises still give E = 1, and the rule was taken in 1 of
8,000 turns of uncorrelated noise of 1 to 4 LSB. The rounding of w (DR-69)
moves a vertex into or out of the rule only as far as it moves any vertex.
The RTL took the rule with the step of 0 of DR-80 after this review.

12. Findings of the Texture Between the Pixels Review
=====================================================

Section 4.4.1 of the specification, which bounds the closed loop on texture
that bends between the pixels with two wafers that give the same samples,
was reviewed against the requirements, sections 4.2 to 4.4 and 13.7 to
13.8 of the interface specification, and section 11 above. ``make
track-twin``, ``make track-twin-fault``, ``make track-loop``, ``make
track-loop-between``, ``make track-loop-unit`` and ``model/track_loop.py
--texture between --peak nearest`` were run, and every figure of the
section was reproduced. Scratch scripts outside the repository compared the
rule of rest with coasting on the rate at seeds 1 to 3, divided the
vertex by a fixed gain, evaluated g for other spectra, dithered the
sampling phase in a Monte Carlo of the segment vertex, and searched for one
warp per bin over 202 turns of a texture that stays fixed. Neither the RTL
nor the top-level testbench was run, and no estimator of g from the data
was built. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-87
     - The twin bounds the design over all textures, but the text
       concluded that nothing inside the block could serve the family of
       the checks. The second wafer bends within 1/64 cell of the stored
       samples. The two families of the checks differ in (R(0) - R(2)) /
       (R(0) - R(1)) of the stored samples (1 for knots on the samples,
       4/3 for knots one pixel apart), so a gain taken from the sums could
       serve both.
     - high
     - The section states the twin as a bound over all textures. The gain
       is listed as not tried, because the same ratio of 1 also belongs to
       texture flat to the Nyquist rate (g = 0.5) and to knots half a pixel
       apart or closer (g = 0), so a gain from it must assume the family of
       the wafer's texture. Knots two pixels apart on the samples (g = 1)
       and at a random phase (g = 0.83) give ratios of 2.5 and 2.67. The
       row ``track_loop_between`` stays open.
     - ``make track-twin`` as the bound. The gain is open
   * - DR-88
     - "Optics that band-limit the texture to the pixel pitch keep g close
       to 1" is wrong by the section's own formula. A flat spectrum to the
       Nyquist rate gives g = 0.5, and a Gaussian autocorrelation gives
       0.77 and 0.94 at a standard deviation of 1 and 2 pixels, where the
       target needs g above 0.92.
     - medium
     - The specification, section 4.4.1, and the integration notes,
       section 4, give the required g and the smoothness that reaches it.
     - Text. No closed-loop run on smoothed texture
   * - DR-89
     - The twin cannot rank the rule of rest against coasting on the rate.
       On knots one pixel apart the rule reaches 2.288, 2.412 and 2.273
       cells steady and 1.221, 1.216 and 1.003 cells stopping (seeds 1 to
       3), against 1.665, 1.559 and 1.377 and 0.883, 0.814 and 0.616 for
       coasting. On knots on the samples coasting reaches 0.219 to 0.315
       cell after the drift stops, where the rule holds 0.057.
     - medium
     - Kept. Coasting misses the target on bending texture as well, and
       leaves M advancing after a stop on linear texture. The trade-off is
       given in a table of section 4.4.1 from ``model/track_loop.py
       --rest coast``.
     - ``model/track_loop.py --rest coast``, with and without ``--texture
       between``, seeds 1 to 3
   * - DR-90
     - The rule of rest was said to take the fit's own reading. A turn at
       rest has a step of 0 and leaves M as it is, and the fit's reading
       less adv is the form that DR-80 rejected.
     - low
     - Reworded.
     - Text
   * - DR-91
     - g = 0.5 did not match the runs. The model falls 36% short of the
       drift and the RTL 45%, and dividing the vertex by 0.5 overshoots to
       +1.760 cells.
     - low
     - g is given as the value over many bins, with the shortfall of each
       run beside it.
     - ``make track-loop-between``, ``make track-loop-unit``
   * - DR-92
     - Maximum and final errors were mixed, and the exact-shift figure of
       0.095 cell came from a run that ``make track-loop-between`` does not
       make.
     - low
     - One table of the largest errors, each row naming its run.
     - Text
   * - DR-93
     - The twin is built per bin and turn. Whether one warp serves a
       texture that stays fixed over the turns was not stated. One exists
       over 202 turns for drifts of 1/64 lag per turn and more, and not at
       1/128 lag, where the offsets part by only 0.098 cell in 200 turns.
     - low
     - Section 4.4.1 gives the drift range over which one warp per bin
       serves all turns.
     - Text. No twin on the geometry of ``tda_track_loop_tb``
   * - DR-94
     - ``make track-twin-fault`` showed only the check of differing samples
       failing, and the check of the offsets' gap compared the script's
       own drifts.
     - low
     - The fault target also folds one warp and changes one noise seed,
       and each must fail with its own message. The gap is reported, not
       checked.
     - ``make track-twin-fault``
   * - DR-95
     - The pending row ``track_loop_between`` gave the earlier reason, and
       the README did not list the twin targets.
     - low
     - Both restated.
     - Text
   * - DR-96
     - The section strung facts with colons, repeated "every" and ", so",
       told history and gave its results in prose.
     - low
     - Rewritten with one table.
     - Text
   * - DR-97
     - "A radial reference that does not move with the wafer" had the
       frame backwards. The accumulated offset needs a reference on the
       wafer, read in the tool's frame.
     - low
     - Reworded.
     - Text

The review found no measurement inside the requirements' architecture that
escapes the twin. A history resampled at the correction, the accumulated
grid, pixel 1 and the separate channels all rest on the same samples and
corrections. A scan pitch that steps by a fraction of a pixel from turn to
turn gave a mean gain of 1.000 to 1.001 over eight phases in the Monte
Carlo on stationary texture, but it lies outside the block and was not run
in closed loop.
