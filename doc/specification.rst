..
   ============================================================================
   specification.rst
   Architecture, floorplan and clocking of the aligner block
   ============================================================================

Tiang-TDA Specification
=======================

Tiang-TDA is the thermal-drift-tracking TDI aligner of the detection ASIC,
built in IHP SG13G2 for a 117.5 MHz main clock (8.51 ns). Four collection
channels each deliver a radial strip of four pixels every five cycles. The
top level ``tda_top`` computes each strip's grid position from the encoder
angle and the tracked spiral radius, and four instances of one hardened
partition ``tda_chan`` accumulate the channels onto the grid and emit the
finished cells. A correlator in the top compares each revolution with the
previous one and steers the radius. The ports, registers and exact arithmetic
are given in the document "Tiang-TDA Interface".

1. Design
---------

1.1 Units
~~~~~~~~~

The units of both levels are listed below in the order of the data flow.

=====================  ========  ===========================================================
Unit                   Level     Function
=====================  ========  ===========================================================
Encoder front end      top       captures samples, counts turns
Spiral unit            top       radius = R0 + PITCH x (turns + fraction) + c
CORDIC                 top       unit vector in 11 pipelined stages, products for position and step
Position queue         top       8 entries with age, matched to strips by READOUT_DELAY
Strip checks           top       channel agreement, strip length and spacing, abort
Broadcast register     top       position, step and trailing point per strip
Drain point unit       top       six trailing points, overspeed check
Correlator             top       channel sum, history SRAMs, MAC row, peak finder
Tracker                top       alpha-beta filter on the measured radius offset
APB registers          top       pclk domain, configuration and status copies
Lane registers         chan      one register stage per lane at the west edge
Pixel position         chan      position + k x step
Splitter               chan      cell and bilinear weights, bank addresses
Bank engines           chan      one per bank SRAM, read, forward, add, write
Drain and flush        chan      drain cycle, end-of-scan sweep, zero sweep
Output queue           chan      4 cells, one per cycle
=====================  ========  ===========================================================

The planned size is 17,000 cells in the top's own logic and 16,000 in each
partition, about 81,000 placed cells with 33,000 unique. The correlator's
``MAC_COLUMNS`` moves the top's size most. It was planned at 8 and is accepted
from 4 to 12. The first synthesis put the top's own logic far above its plan,
so ``MAC_COLUMNS`` is set to 4, the value nearest the planned size (see the
run record of the first synthesis).

1.2 Throughput
~~~~~~~~~~~~~~

A strip every five cycles on every channel is the full rate, 23.5 million
strips per second per channel. The sustained workload of the testbench offers
that rate and counts the strips whose updates all reached the grid, which must
be at least 200 per 1,000 cycles. Every unit is built to take one strip per
five cycles without stalling, and no unit has back-pressure.

2. Data Flow
------------

2.1 Position Path
~~~~~~~~~~~~~~~~~

Each encoder sample leads its strip by at least 15 cycles (READOUT_DELAY of 16
less the matching tolerance of one cycle). A sample's position arrives in
the queue at age 14, so the position is ready before the strip's first
pixel, and the CORDIC latency stays out of the pixel latency. The CORDIC
gives the position 14 edges after the sample's cycle on ``enc_``, through
the input register, 11 rotation stages and two product stages (DR-33). The
ingress judges a start on its registered pixels, so the queue makes the
removals and the arrival of each port cycle one cycle later, and two
registers hold the position until then. The entry can first be matched at
age 15, so the margin of one cycle is used up at the smallest READOUT_DELAY
of 16.

The radius vector, the radial step and the unit vector of a sample all point
along one direction, so the CORDIC rotates a unit vector alone and forms the
position and the step as products of it. Its 22 micro-rotations run in 11
pipelined stages of two, each with fixed shifts, and two more stages
multiply the vector by the radius and by PIXEL_STEP. Every stage takes a
sample in every cycle, so an early, late or extra sample is computed like a
regular one, and the queue's age match decides which strip takes it. A reset
clears every stage's valid bit, so a sample in flight is lost and leaves no
entry.

The stage schedule, counted in edges after the sample's cycle on ``enc_``, is
given in the following table.

=====  ===================================================================
Edge   Stage
=====  ===================================================================
1      encoder input register, angle, turn fraction and wrap
2      spiral products, quadrant, micro-rotations 0 and 1 of the angle
3      spiral radius, micro-rotations 2 and 3 of the angle
4-12   micro-rotations 4 to 21, two per stage
13     radix-8 Booth products of radius x E and PIXEL_STEP x E in
       carry-save form, rounding carry of the low halves, unit output e
14     sums and center, first arrival register
15     second arrival register
16     entry into the position queue, with the removals of the port
       cycle at age 14
=====  ===================================================================

The vector starts on an axis, so after micro-rotations 0 to 3 it is one of
32 constants, selected by the quadrant and the directions of rotations 0, 2
and 3. Rotation 1 always turns against rotation 0, because rotation 0 leaves
the residual with the opposite sign. Edges 2 and 3 therefore register only
these bits and the angle residual, and the first adders of the vector are
those of micro-rotation 4. After rotations 2 and 3 the residual is the one
of edge 2 plus one of four constants, plus or minus T_2 and plus or minus
T_3. Edge 3 forms both candidates for the direction of rotation 2, each as
one addition, and selects one by the sign of the residual after rotation 2,
which is the direction of rotation 3 (carry select). Every sum is taken
modulo 2^23 and cut to the 22 bits of the register, as the two chained
additions were, so the residual is the same bit for bit. Each later stage applies two rotations with
shifts that are fixed by the stage, as one sum per axis. The operand of the
second rotation is the first rotation's result shifted, which equals the sum
of the two shifted operands of the first rotation and the carry out of their
low bits. This holds for integers in two's complement, and so in 28 bits
while no result of a rotation wraps, which the bound abs(x), abs(y) <= 2^26
+ 8 of the width table ensures. Each axis then adds four vectors and three
single bits, in two rows of 3:2 compressors and one carry chain
(``tda_cordic_sum``) which gives the results of two chained additions bit
for bit. The direction of a stage's second rotation is the sign of the
residual between its two rotations, and a residual of 0 counts as positive.
The stage before registers it from its own residual, so that from rotation 7
on no addition of the residual lies ahead of the vector's. The stage of
rotations 4 and 5 forms the direction of rotation 5 itself. The Booth digits
of E select multiples of the radius and of PIXEL_STEP. The triple of the
radius is registered at edge 12. That of PIXEL_STEP is formed on the APB
side and copied in the same configuration word as PIXEL_STEP, so that both
change in the same clk cycle and no adder lies ahead of the Booth selection
(top run 21 missed setup by 0.739 ns before its route ECO on the path
through the triple's adder). ``make restructure-compare`` compares the copy
and the CORDIC cycle by cycle with the units that formed the triple beside
the products.

The widths of the position path follow from the accuracy that the splitter
needs, 1/8 cell at the largest radius of 32,768 cells, which is a relative
error of 3.8e-6. They are derived in the following table.

==========================  ===============  ===================================================
Quantity                    Width            Derivation
==========================  ===============  ===================================================
Angle residual z            24 to 6 bits     abs(z) <= T_(i-1) before rotation i, so the
                                             register before rotation i holds
                                             ceil(log2(T_(i-1) + 1)) + 1 bits, 24 before
                                             rotation 2 and 6 before rotation 20. The residual
                                             after rotation 21 and the rounding of the table
                                             leave at most 16 x 2^-26 turn, or 0.049 cell
Unit vector x, y            s1.26, 28 bits   abs(x), abs(y) <= 2^26 + 8. Each rotation floors
                                             two shifted values, below 2^-26 each, so 22
                                             rotations at a gain of 1.65 leave less than
                                             5.4e-7, or 0.018 cell at 32,768 cells
Rounded unit vector E       s1.22, 24 bits   flooring costs at most 2^-22, or 0.008 cell
Radius x E                  46 bits          8 Booth rows of 27 bits, 30 fraction bits, kept
                                             modulo 2^46 because the position wraps at 2^24
PIXEL_STEP x E              34 bits          8 Booth rows of 14 bits, abs < 2^33, step s1.10
                                             rounded from 32 fraction bits
Unit output e               s1.10, 12 bits   rounded from E
==========================  ===============  ===================================================

The residual bound does not follow from the rounded constants alone at
rotations 10, 17 and 19, where T_(i-1) exceeds 2 T_i (20,861 against
2 x 10,430 at rotation 10). It holds because no angle reaches such a
residual, and ``make cordic-accuracy`` asserts it, with the bound on x and y,
for every one of the 2^22 angles.

The error of the position against the exact product of radius, cosine and
sine is at most 0.039 cell at a radius of 32,768 cells over every one of the
2^22 angles, and at most 0.034 cell over 200,000 random angles and radii up
to that radius (``make cordic-accuracy``). The angle error dominates it. The
three-engine CORDIC that this replaces carried radius, step and unit vector
through the rotations on separate paths, which tripled the adders and needed
variable shifts (synthesis record, section 5).

The angle is 22 bits wide so that one angle step, 2 pi / 2^22 = 1.5e-6 rad,
moves a point at the largest radius of 32,768 cells by 0.049 cell, below 1/20
cell. Each queue entry carries its capture time, so that an extra or a
missing sample cannot shift later strips (DR-11, DR-17). With samples five
cycles apart and 14 cycles in the CORDIC, the queue holds at most
(41 - 14) / 5 + 1 = 6 entries.

2.2 Partition Pipeline
~~~~~~~~~~~~~~~~~~~~~~

The partitions are chained. Each registers every lane once at its west edge
and passes it on from its east edge, so that no top-level net crosses a
partition and every boundary is a short registered hop across a 40 um
channel. Pixel data and the broadcast word travel together, and every
partition sees its pixel in the slot that describes it.

The pixel latency is counted from the cycle in which a pixel is on
``pix_data`` to the clock edge of its last bank write. The count for the
farthest partition is given in the following table.

==========================================  ======  ====================
Stage                                       Edges   Cumulative (u_chan3)
==========================================  ======  ====================
Top input register                          1       1
Top strip register, position attached       1       2
Lane register in u_chan0 to u_chan3         1 each  6
Pixel position                              1       7
Bilinear split, bank addresses              1       8
Read issued on port A, product started      1       9
Read data registered, product registered    1       10
Add and write on port B                     1       11
==========================================  ======  ====================

The limit is 12 cycles, because the downstream defect detector's alignment
buffer is sized for it. ``u_chan3`` keeps one cycle of margin and ``u_chan0``
four.

2.3 Bank Engine
~~~~~~~~~~~~~~~

The four neighbor cells of a pixel fall into the four banks, selected by the
parities of the cell's row and column, so every bank takes at most one update
per cycle. Each bank engine sits beside its SRAM's pin edge. It reads the
cell on port A, registers the read data at the SRAM pins, adds (pixel x
weight) >> 4 to the intensity and the weight to the weight field, and writes
the sum on port B. A read misses the writes made at its own edge and at the
next one, so the engine forwards both pending writes by address compare,
newest first. The loop from the forward register through the add back to the
write port is one cycle by architecture. Drain clears are forwarded in the
same way as writes of zero. The two fields saturate together, so that the
mean of a saturated cell stays exact (DR-14).

The forwarding, clearing and abort rules were modelled in Murphi before the
bank engine's RTL, cycle by cycle, and ``make model`` runs the model outside
CI. The model has one bank of two addresses and one-bit intensity and weight
fields, so that saturation is reached after one update, and a forward depth
of two. It explores 556,855 states in about 40 s. A model with two-bit fields
did not finish within five minutes and was cut down. The model leaves out the
multiplier, the bilinear split, the frame counter (any cycle may carry any
request), the output queue, the end-of-scan sweep, the clearing of the sticky
flag and scan. Its counterexamples, found on deliberately broken variants
(one-deep forwarding, oldest-first priority, a clear that is not forwarded,
separate saturation, an aborted update that sets the flag), are replayed as
directed cases in the bank unit testbench. It fixes three
points, which the RTL follows. An abort cancels the open strip's updates in
the read and add stages. Drains that fall in the zero sweep are
dropped. The array keeps its contents through reset, and the zero sweep
clears it.

2.4 Memory Capacity
~~~~~~~~~~~~~~~~~~~

The four banks hold 2048 cells, a 64 x 32 window of the grid that wraps.
Live cells lie between the strip and its trailing point. Radially they span
the strip (at most 3 cells) with one cell of footprint on each side, and
tangentially the trailing lag of at most 8 cells with a cell at each end, so
their region is at most 5 x 10 cells and no axis spans more than 11.2 cells.
That is well inside the 32-cell period of the window's short axis, so live
cells never alias. The output queue holds four cells because a drain block
yields at most four cells once in five cycles.

2.5 Front-End Widths
~~~~~~~~~~~~~~~~~~~~

The widths of the spiral unit, the drain point unit and the position queue
follow from the formulas of the document "Tiang-TDA Interface", sections
6.2, 13.2 and 13.4, and from the ranges of the values that they take. The
CORDIC's outputs lie within abs(step) <= 2047 and abs(e) <= 1024 for every
angle and PIXEL_STEP, because abs(E) <= 2^22 + 1, which the reference model
checks. The widths are derived in the following table.

=====================  ===============  ==================================================
Quantity               Width            Derivation
=====================  ===============  ==================================================
PITCH x turns          32 bits          only r16 bits 31:8 reach the radius, so the sums
                                        wrap at 2^32, PITCH x turns[15:8] to 24 bits;
                                        both products are registered as sum and carry
                                        and join the base's carry-save tree
Radius base            32 bits          (R0 << 8) + PITCH x turns + c, with PITCH added
                                        for a wrap sample and for a sample one cycle
                                        after one, modulo 2^32
PITCH x f              24 x 22 bits     enters above the base's 22 zero fraction bits in a
                                        54-bit sum, of which bits 53:30 are the radius
u_q10                  s14              -1024 to 3 x 2047 + 1024 = 7165
u_q10 x e              24 bits          abs < 7165 x 1024 < 2^23, floored to 12 bits at
                                        the product register
D x step               21 bits          abs <= 512 x 2047 < 2^20, floored to 17 bits at
                                        the product register
Advance per axis       6 bits           an advance of 43/256 cell or more exceeds the
                                        limit alone, because 43^2 = 1849 > 1820
Squared advances       11 bits, sum 12  42^2 = 1764
Queue time stamp       7 bits           an age passes READOUT_DELAY + 1 <= 64 before it
                                        is discarded, and every entry past it is
                                        discarded in that cycle, so every age stays
                                        below 128
Queue entry            125 bits         bin 11, angle offset 11, position 2 x 24, step
                                        and e 4 x 12, stamp 7
=====================  ===============  ==================================================

The spiral unit keeps every bit, because PITCH and f span their registers
and the low bits of PITCH x f carry into bit 22. The products PITCH x
turns are kept in carry-save form because their carry chains, after the
APB copy's register and the partial products, missed setup by 0.545 ns in
top run 21 before its route ECO. Sum and carry are taken modulo the
product's width, so the base is the same bit for bit. A new turn count
reaches the products from the second cycle after the wrap sample on. The
wrap sample and a sample in the next cycle add PITCH once more to their
base (twice for a wrap sample that follows a wrap sample in the next
cycle), so that every sample takes the turn count of its own cycle, as
section 13.2 of "Tiang-TDA Interface" gives it for samples in any cycle.
The queue gives the ingress its stamps as 8 bits with the top bit 0.

``make restructure-compare`` compares the unit cycle by cycle with the unit
of commit ``db11f3d``, which summed the products before their registers.
That unit took PITCH of the cycle before the capture for the turn term and
of the cycle after it for the angle term, and gave a new turn count to
samples from the third cycle after the wrap sample on. The compare
therefore places no sample in the cycle of a PITCH change, in the two cycles
before it or in the cycle after it, and none in the two cycles after a wrap
sample. The same target checks the radius of every sample against section
13.2 of "Tiang-TDA Interface" with samples in any cycle, some of them in the
cycle after a wrap sample and some of those wraps themselves, and with
PITCH, R0 and the correction changed every few cycles.

3. Drain Scheme and Limits
--------------------------

Frame cycle 4 of every strip frame reads the 2 x 2 block of cells at a
trailing point q behind the strip, emits the nonzero cells and clears them.
The point is q = p + u e - D (-dy, dx), with p the strip position, e the unit
radial vector, (dx, dy) the step and D the drain lag. The radial offset u
steps through six values on successive strips (one cell inside pixel 0's
path, the paths of pixels 0 to 3, one cell outside pixel 3's), which lie at
most one cell apart because the step is at most one cell (DR-1).

The scan may advance at most 1/6 cell per strip. Each trailing point comes
round once in six strips. A drain block reads cell X for any q within a span
of two cells on each axis, while a pixel gives X weight over a span of just
under two cells. Successive visits of one trailing point must therefore lie
at most one cell apart along the track, or the block can step over a cell,
and six strips at 1/6 cell make exactly that one cell. The top sets the
sticky overspeed flag when the advance between accepted strips exceeds the
limit.

The trailing lag D x S, with S the step magnitude, must lie between 3 and 8
cells. The lower bound keeps live cells out of the drain. The block reaches
one cell ahead of q and a pixel's weights reach one cell behind it, so two cells separate them at the least, and one
more cell covers the rounding of q and its distance from the arc. The upper
bound keeps q near the arc, because q is placed on the tangent. At a
distance d behind the strip the tangent leaves a circle of radius r by about
d^2 / (2 r). Holding that to half a cell at the smallest radius of 64 cells
gives d^2 <= 64, so d <= 8 cells (DR-2). With the reset values (S = 1.0
cell, D = 4.0) the lag is 4 cells.

The reference model must sweep direction, phase, step, advance and radius
correction and show that no updated cell is missed and no live cell is
drained. Should that sweep find a missed cell, the drain changes to a small
queue per bank of newly written cells, each drained once it lies two cells
behind the strip.

At the end of a scan the flush sweep reads all 2048 (bank, address) pairs
one per cycle, 17.4 us at 117.5 MHz, and gives every remaining cell the
coordinates nearest the last strip position.

4. Correlator and Tracker
-------------------------

4.1 History
~~~~~~~~~~~

The top sums each strip's four channels per pixel and converts the sum to a
signed 8-bit sample. The history holds one strip per angle bin, 2048 bins per
turn, in two 512 x 64 single-port SRAMs with two bins to a word, written with
the bit mask. At most radii several strips fall into one bin. The word is
read once when a strip enters a new bin and held, the bin's first strip is
written into its half, and every strip of the bin is correlated against the
held copy, which is the previous turn's strip (DR-3). A single-port SRAM
suffices because each bin costs one read and one write.

4.2 Lowering to a Matrix Product
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outer half of the old strip overlaps the inner half of the new one. The
correlation compares new pixel 0 with the old strip at 16 lags of 1/8 pixel,
from -8/8 to +7/8 around the nominal overlap at old position 2 (DR-4). The
reference document "Lab 5: Systolic Array with im2col for Convolution",
section "im2col for Convolution", turns a sliding window into a matrix
product by copying each window position out as one line of a matrix. Here
each lag is one window position, and its line holds the old sample
interpolated at position 2 + lag/8. Every lag forms exactly one real
product, so that no lag scores a doubled product. Lags -8 to -1 interpolate
between old samples 1 and 2 and lags 0 to 7 between samples 2 and 3.

The requirements correlate the overlapping half of the new strip, pixels 0
and 1. Pixel 1 at a positive lag would need old sample 4, which is not
stored, so it could score only the negative lags. Sides of unequal weight
bias the choice between them on a small shift (section 4.5), so pixel 1
takes no part, and the correlation rests on half the overlapping samples.

The interpolated sample keeps one bit below the sample LSB, a signed 9-bit
value w = (8 - f) a + f b rounded to half LSBs, for old samples a and b and a
fraction f in eighths. Each lag accumulates w (4n - w), which is four times
2nm - m^2 for the new sample n and the old sample m = w/2, with no further
rounding. Because n^2 is common to every lag, the largest sum marks the
smallest sum of squared differences, and no energy is kept. One strip adds
between -195,584 and +65,536 to a lag, so 35-bit signed sums keep the limit
of 65,535 strips per turn (DR-13).

The product runs on a systolic row of ``MAC_COLUMNS`` columns. Each column
multiplies the 9-bit entry by the 11-bit term 4n - w and adds the 19-bit
product into the lag's 35-bit accumulator. The reference document's signed
8-bit operands (section "Integrate Systolic Array to CFU Playground and Run
Matmul") widen by one bit for the half LSB and by two for 4n, and its 32-bit
accumulators by three for the wider products. The 16 products of a strip are
tiled over the columns as in its section "Get Everything Together". At the
default of 4 columns the row takes 4 cycles per strip, so every strip is
correlated, where the requirements' estimate expected every other one.

The lag matrix registers the three old samples and, beside them, the
differences b - a of the two sample pairs, formed from the incoming
samples, so that the subtraction lies in the cycle before the correlator's.
The correlator's cycle then holds the product f (b - a), the sum 2a +
offset, the step's select and 4n - w. With the differences formed after
the register, that cycle missed setup by about 1 ns at global route in top
run 22. The difference of zero samples is zero, so the registered
differences follow the earlier form cycle for cycle, and ``make
restructure-compare`` compares the two. Registering the 16 entries instead
moved the miss to the history's hold registers, whose selects and the
whole interpolation then shared one cycle (-1.587 ns after the clock tree,
trial 22b).

Beside the sums, the correlator adds up the angle offset of every correlated
strip over its bin's first strip (section 4.3).

4.3 Peak and Tracker
~~~~~~~~~~~~~~~~~~~~

At each wrap of the angle the turn closes and a peak window of 1,538 cycles
opens. Inside each interpolation segment w is linear in the lag but for its
rounding to half LSBs, so the score is close to a parabola there. The peak
finder therefore fits a least-squares parabola to lags -7 to 0 and another
to lags 0 to 7. Lag -8 is left out so
that the two fits mirror each other about lag 0, because sides of unequal
noise bias the choice on a small shift. On random ramps of 2,000 strips the
rounding of w moved the vertex by at most 4/64 lag against exact
interpolation. The side whose parabola rises higher above lag 0, at its
vertex rounded to 1/64 lag, is taken. The tracker takes that vertex to
1/4096 lag, because the mean advance that is taken off it is smaller than
1/64 lag (0.0026 lag at a PITCH of 2 cells), and a vertex rounded to 1/64
lag in turns of little spread rounds the advance away before it is taken
off.

A vertex is clamped to 7 lags on either side. A vertex at that limit lies
beyond the range that the fit resolves, and a turn with no concave side or
with equal rises carries no shift. Such turns are not measured, and the
measured offset advances by the tracked rate instead. The one exception is a
turn in which both sides are concave and neither rises above lag 0. The fit
of each side is then highest at lag 0 within its own lags, to within the
1/128 lag of the rounding of V, although either parabola can peak well
beyond lag 0. Such a turn is at rest, and M stays as it is. Were it not
measured, M would coast on the rate of an earlier drift after the drift
stops, because nearly every turn then peaks at lag 0. A step of the two
sides' fine vertices less the mean advance was also tried. At rest its
fine vertices read the advance low, and M walked by -adv in every turn at
rest (the document "Tiang-TDA Design Review Findings", DR-80). The rate is held to
1/4 cell per turn, the largest step of the correction, so that a run of
such turns cannot drive it further than the correction can follow. A turn
with no correlated strip gives no update.

Strips of one bin are all compared with the bin's first strip of the
previous turn. A strip at scan angle f lies PITCH (f - f0) / 2^22 cells
beyond its bin's first strip at f0, so the vertex holds the advance of the
turn's correlated strips as well as the drift. The mean of that advance is
taken off the measured offset in cells, so that the spiral's own advance is
not tracked as drift. The vertex weights each strip by its contrast, and the
held strip of the previous turn lay at its own first offset, so the mean is
correct to within PITCH x 2047 / 2^22 cells, 0.001 cell at a PITCH of 2
cells.

The fit, the two divisions and the rise products take about 300 cycles after
the MAC row drains. The window keeps the 1,538 cycles of the earlier design
because the turn layouts that verify the correlator in the testbench and in
the reference model rest on it. Strips inside the window are not correlated,
though they write the history. At one strip every 5 cycles that loses about
308 strips per turn, 13% of the 2,400 strips in a turn at the smallest
radius of 64 cells and the advance limit of 1/6 cell (2 pi x 64 x 6). A
window sized to the search would keep about 240 of them and is left open.

The alpha-beta tracker converts the vertex to cells, takes off the mean
advance, accumulates the result into a measured radius offset, and updates
the correction and its rate with the APB gains ALPHA and BETA. Correlation
starts two turns after a restart, so that a full turn of history stands
behind it. The tracker holds below TRACK_RADIUS, which software sets to the
radius at which every bin receives a strip in each turn (2048 strips per
turn, so about 54 cells at 1/6 cell per strip).

4.4 Closed-Loop Tracking
~~~~~~~~~~~~~~~~~~~~~~~~

Because the history holds sensor samples, the correction never changes what
the correlator sees. Each turn's vertex is a fresh measurement of the drift
since the previous turn, and every error of the peak stays in the measured
offset for good. The tracked radius error is the correction less the true
radius offset since the first correlated turn. It is taken in the turn after
each update, in which the correction is used.

``make track-loop`` (script ``model/track_loop.py``) runs the reference model
cycle by cycle for 200 tracker updates with ALPHA = 0x8000 and BETA = 0x2000,
at PIXEL_STEP 1.0 and PITCH of 2 cells. The textures are the piecewise-linear
wafer of the test case generator, drawn once per turn with no selection. The
run keeps the compressed turn of the bench's correlator runs, 2,100 cycles
with 8 bins laid in the peak window and 12 of their 24 later strips
correlated, and the old strip of every bin lies on the texture's knots. Each
drift is run steady and stopping, the stopping drift ending after the first
101 turns. The check passes when the error stays within half a cell, beyond
which a pixel's largest bilinear weight falls into the wrong cell. In the
exact-shift rows the tracker is handed the true drift (V in 1/64 and Vf in
1/4096 lag) in place of the fit, with E = 0 and adv as measured (option
``--peak nearest``, with ``--drift 1`` for the last rows, which ``make
track-loop-fault`` runs as its passing case and again with the sign
inverted as its failing case). A miss is an update whose V, rounded to a
whole lag, differs from the lag nearest the true shift, and the mean is
taken over the absolute error. The figures of seed 1 are listed below.

=================  ========  ============  ======  ==========  ===========  ============  =======
Drift per turn     Drift     Input         Misses  Max (cell)  Mean (cell)  Final (cell)  Bounded
=================  ========  ============  ======  ==========  ===========  ============  =======
0                  steady    peak          0       0.030       0.008        +0.029        yes
1/4 lag (1/32 px)  steady    peak          0       0.054       0.032        -0.028        yes
1/4 lag (1/32 px)  stopping  peak          0       0.057       0.031        +0.056        yes
0                  steady    exact shift   0       0.064       0.032        -0.064        yes
1/4 lag (1/32 px)  steady    exact shift   0       0.095       0.064        -0.095        yes
1/4 lag (1/32 px)  stopping  exact shift   0       0.064       0.048        -0.064        yes
1 lag (1/8 px)     steady    exact shift   0       0.213       0.160        -0.189        yes
1 lag (1/8 px)     stopping  exact shift   0       0.213       0.096        -0.064        yes
=================  ========  ============  ======  ==========  ===========  ============  =======

The error is bounded in every row, and ``make track-loop`` passes. At zero
drift most turns are at rest (section 4.3) and leave M as it is. The
exact-shift rows take the drift alone while adv is still taken off, so they
end at the advance of 200 turns, -0.064 cell. The drift of 1 lag per turn is
caught up within the clamp of 1/4 cell per update. The RTL's unit testbench
``tda_track_loop_tb`` runs the steady and the stopping drift of 1/4 lag per
turn on texture with knots 8 pixels apart, 414 strips to a turn, and stays
within 0.055 and 0.081 cell.

Over longer runs the rule of rest has a limit of its own. A turn enters it
when its own fit reads within 1/128 lag of lag 0, so under a slow drift the
turns that read low are the ones held at rest. At 1/128 lag per turn the
model's error passed half a cell after about 1,200 turns, where the design
without the rule stayed within 0.355 cell over 2,000 turns (DR-81). Drifts
of that size move the radius by less than 0.025 cell in the 200 turns of
the target.

4.4.1 Texture Between the Pixels
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The measurement is exact only where the texture is linear between the
stored samples. For a small shift s the least-squares vertex of one segment
reads g s, with::

   g = -R'(1) / (2 (R(0) - R(1)))

for a texture whose autocorrelation in pixels is R. g is 1 for knots on the
stored samples and 0.5 for knots one pixel apart at a random phase, where R
is a cubic B-spline. Knots two and three pixels apart give 0.83 and 0.90.
Texture with a flat spectrum up to the Nyquist rate of the pixels (R(t) =
sinc t) gives 0.5 as well, and a Gaussian autocorrelation of standard
deviation 1 and 2 pixels gives 0.77 and 0.94. Two turns overlap by two
pixels, and each radius is seen in two turns only. Each measurement is
therefore of the drift since the previous turn, the tracker adds it into M,
and the shortfall (1 - g) s stays there. Holding half a cell over 200 turns
at 1/4 lag per turn needs g above 0.92.

The following table gives the largest tracked error over 200 updates at
seed 1, with the rule of rest of section 4.3 and with turns at rest
advanced by the rate instead (option ``--rest coast`` of
``model/track_loop.py``). The model rows are ``make track-loop`` and ``make
track-loop-between`` on the compressed turns of section 4.4, and the second
texture has knots one pixel apart at a random phase per bin group. The RTL
rows are ``make track-loop-unit``, which drives ``tda_track`` with 414
strips to a 2,100-cycle turn, pixel k of the strip at scan angle f in turn
T reading its bin's fixed texture at 2 T + 2 f + k + d(T) pixels. The twin
rows are ``make track-twin``, described below.

==========  ===================================  ===========================  =============  ==========  ===========
Run         Texture                              Drift per turn               Turns at rest  Rule        Coast
                                                                                             (cell)      (cell)
==========  ===================================  ===========================  =============  ==========  ===========
Model       knots on the samples                 0                            105            0.030       0.056
Model       knots on the samples                 1/4 lag                      0              0.054       0.054
Model       knots on the samples                 1/4 lag, stops at turn 101   50             0.057       0.219
Model       knots 1 pixel apart                  0                            103            0.039       0.094
Model       knots 1 pixel apart                  1/4 lag                      30             2.288       1.665
Model       knots 1 pixel apart                  1/4 lag, stops at turn 101   71             1.221       0.883
Model       knots 1 pixel apart, exact shift     1/4 lag                      0              0.095       0.095
RTL         knots 1 pixel apart                  1/4 lag                                     2.823
RTL         knots 2 pixels apart                 1/4 lag, stops at turn 101                  0.537
Twin A      knots on the samples                 1/4 lag                      0              0.054
Twin B      A's texture bent by the warp         1/8 lag                      0              3.113
==========  ===================================  ===========================  =============  ==========  ===========

At seeds 2 and 3 the steady drift on knots one pixel apart reaches 2.412 and
2.273 cells with the rule and 1.559 and 1.377 with coasting, and the same
drift stopping reaches 1.216 and 1.003 against 0.814 and 0.616. At seed 1
the model falls 36% short of the drift and the RTL 45%, on 24 and 112
correlated strips a turn, where 1 - g is 0.5 over many bins. Coasting
repeats the rate in the turns that the rule holds, and so falls behind less
on bending texture, but it still misses the target more than threefold. On
knots on the samples it leaves M advancing after a drift stops, by about
0.001 cell per turn and 0.219 to 0.315 cell at turn 200 over the three
seeds. The rule is kept.

No measurement of these samples can meet the target on every texture. Take
a texture t_A that is linear between the stored samples on a wafer drifting
d per turn, and a second wafer drifting d / 2. In each bin and turn let w be
the monotone, piecewise-linear map of the radius that keeps the radius of
the stored samples and carries each correlated pixel's radius on the second
wafer to that pixel's radius on the first. The second wafer's texture t_B =
t_A(w) is piecewise linear, bends between the stored samples where w bends,
and gives each pixel of each strip the same level as the first wafer. The
history, the correlator, the peak and the tracker, or any other circuit fed
those samples, then set the same correction on both wafers, while the true
offsets part by d / 2 per turn. On the scenario of ``make track-loop`` at d =
1/4 lag, ``make track-twin`` finds all 6,472 strips and all 200
corrections the same on both wafers and the offsets 3.141 cells apart at
the end. w's slope is 2.000 after stored pixel 2 and 0.984 before pixel 3.
Any design is then off by at least 1.570 cells on one of the two wafers.
``make track-twin-fault`` drops the warp, folds one warp and changes one
noise seed, and each fault makes the run fail. The same bound holds for a
wafer whose texture stays fixed over the turns, as in ``make
track-loop-unit``. One warp per bin then serves all turns, because the radii
of the samples of a bin keep their order on both wafers while a turn's drift
lies between twice the radial spread of a bin's strips (0.001 pixel) and one
pixel.

The twin bounds the design over all textures, not on one family. Measuring
against the history resampled at the correction, or against the accumulated
grid, uses the same samples and corrections and does not escape it. A gain
taken from the sums could serve the two families of the checks, whose ratio
(R(0) - R(2)) / (R(0) - R(1)) is 1 for knots on the samples and 4/3 for
knots one pixel apart. Texture with a flat spectrum to the Nyquist rate also
gives 1 with g = 0.5, so such a gain has to assume the family of the
wafer's texture. Between close textures it is steep as well. Knots two pixels
apart on the stored samples, linear between them with g = 1, give a ratio
of 2.5, and knots two pixels apart at a random phase give 2.67 with g =
0.83. It was not tried.

Outside the block, texture that the optics smooth over about two pixels
brings g above 0.92. A scan pitch that steps by a fraction of a pixel from
turn to turn would spread the phase between turns and could average out
the bias of the segment fit, which has not been run in closed loop. A
reference mark on the wafer, read in the tool's frame, would give the
accumulated offset. The item is listed as open.

4.5 Choice of the Measurement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The earlier correlator formed two products per lag and doubled the single
product of lags +1 to +7, and its peak took the lag with the largest S /
sqrt(E). Lags +1 to +7 then won about half of the turns whatever the shift,
and ``make track-loop`` ended 12.717 cells off after 200 turns with no
drift (DR-18). ``make track-candidates`` (script
``model/track_candidates.py``) runs 22 first measurements of the peak
through the scenarios of section 4.4, and ``make track-candidates-review``
runs the revised measurement and the best first one through the scenarios
that the review of the first one called for (the document "Tiang-TDA Design
Review Findings", section 9). The revised measurement, named
``segment-mean`` in the tables below, is the design of sections 4.2 and 4.3
before the findings of the redesign review (the same document, section 10):
it clamps the left vertex at 8 lags, measures a turn without a peak as lag
0, leaves the rate unclamped and gives the tracker the vertex at 1/64 lag.
``make track-candidates-review`` also checks that the reference model's
measurement equals ``segment-mean`` in every turn except where one of these
rules, or the rounding of V from Vf, explains the difference.

The following table gives the tracked error, in cells, of the first
measurement (one shifted sum per lag, a vertex per side from lags -2 to +2,
row ``direct-wide-every``) and of the revised one (row ``segment-mean``),
from ``make track-candidates-review`` at seed 1. The scenarios of section
4.4 are the rows named knots. Low contrast draws the knots at a sigma of 2
LSB of the correlator sample, the gradient rows draw 1 to 3 LSB per pixel,
with fresh noise of 1 LSB per pixel in the noisy row, and the brightness
row steps every strip by 10 LSB at turns 50, 100 and 150.

===========================  ===========  ========  =================  =================
Scenario                     PIXEL_STEP   Drift     First (max/final)  Revised (max/final)
                                          (lag)
===========================  ===========  ========  =================  =================
Knots, 200 updates           1024         0         0.095 / +0.095     0.031 / -0.006
Knots, 200 updates           1024         1/4       0.095 / +0.095     0.071 / -0.045
Knots, 200 updates           1024         1         0.214 / -0.047     0.215 / -0.111
Knots, 200 updates           256          3         0.158 / -0.014     0.159 / -0.089
Knots, 2,000 updates         1024         0         0.422 / +0.422     0.210 / -0.205
Knots, 2,000 updates         1024         0.1       0.953 / -0.905     0.497 / -0.472
Knots, 2,000 updates         1024         1/4       0.900 / +0.900     0.109 / -0.025
Low contrast                 1024         0         2.242 / +2.209     0.881 / +0.881
Low contrast                 1024         1/4       1.249 / -0.120     2.572 / -2.463
Gradient                     1024         0         2.790 / +1.711     1.370 / +0.518
Gradient                     1024         1/4       5.244 / +5.244     1.003 / +0.013
Gradient and noise           1024         0         3.563 / -0.857     6.686 / -6.424
Brightness steps             1024         0         2.304 / +1.073     1.478 / +0.626
===========================  ===========  ========  =================  =================

At seeds 2 and 3, run with ``model/track_candidates.py --review --scenarios
knots,long,pixel-step`` on the same two rows, the revised measurement ends
2,000 updates within 0.343, 0.409 and 0.093 cell (seed 2) and 0.404, 0.564
and 0.126 cell (seed 3) at 0, 0.1 and 1/4 lag per turn, so it misses half a
cell once, at seed 3 and 0.1 lag per turn, with a bias of -0.0022 lag per
turn. The first measurement misses at 0.1 lag per turn at both seeds (1.045
and 1.172 cells) and at 1/4 lag per turn at seed 2 (0.602 cell).

The revised measurement stays within half a cell on every knots row at
seeds 1 and 2, but not at seed 3 over 2,000 updates, nor in the review's
low-contrast, gradient and brightness rows, where the first one fails too.
The model's compressed turn holds eight bins, and ``make
track-candidates-bins`` runs both measurements on turns of 8, 64 and 256
bins at seed 1 to show how much of that is the short turn. The following
table gives the revised measurement's largest error in cells and the bias of
its measured shift in lags per turn.

==========================  ======  ================  ================  ================
Scenario                    Drift   8 bins            64 bins           256 bins
                            (lag)
==========================  ======  ================  ================  ================
Knots                       0       0.031 / -0.000    0.058 / -0.002    0.062 / -0.003
Knots                       1/4     0.071 / -0.001    0.054 / -0.000    0.082 / -0.002
Knots                       1       0.215 / +0.001    0.213 / -0.000    0.213 / -0.002
Low contrast                0       0.881 / +0.035    0.242 / +0.008    0.251 / +0.007
Low contrast                1/4     2.572 / -0.097    0.399 / -0.002    1.213 / +0.050
Gradient                    0       1.370 / +0.022    0.277 / -0.004    0.151 / -0.006
Gradient                    1/4     1.003 / +0.002    1.258 / -0.050    1.623 / -0.063
Gradient and noise          0       6.686 / -0.255    2.926 / +0.025    3.074 / -0.048
Brightness steps            0       1.478 / +0.026    0.617 / +0.006    0.349 / -0.001
==========================  ======  ================  ================  ================

With more bins the spread of a turn's measurement falls, and at 256 bins
the low-contrast, gradient and brightness rows at zero drift stay within
half a cell. Two biases remain in these rows, and probes of the measurement
with scratch scripts outside the repository traced both. On the knots,
``segment-mean`` reads about -0.0023 lag per turn at 256 bins. It rounded
the vertex to 1/64 lag before the advance of about 0.0026 lag was taken
off, and with the small spread of long turns the rounding returned the bare
shift in every turn. The design therefore gives the tracker Vf in 1/4096
lag, and in the same probes a vertex of 12 fraction bits took that bias to
-0.0001 lag per turn at 1/4 lag per turn.

On low contrast and the gradient at 1/4 lag per turn a bias of about 0.05
lag per turn remains. The held strip's errors enter the score through the
square of w. The noise of the interpolated old sample is smallest between
samples, which pulls each side's vertex towards the middle of its segment
by about 8 V / b^2 lag for a noise variance V of the old sample and a
texture slope b in LSB per pixel. The half-LSB rounding of w adds a fixed
pattern for each small integer slope, from +0.60 to -0.24 lag. Both fall
with the square of the slope, so textures of 1 to 3 LSB per pixel are
affected and the knots, at about 77 LSB per pixel, are not. Wider
correlator samples with each lag's sum corrected by the expected noise
variance removed the bias in the probes (-0.003 and -0.001 lag per turn on
the gradient at 64 and 256 bins). That needs a wider history and a
calibrated noise variance, and is not in this design. Fresh noise of 1 LSB
per pixel keeps a spread of about 1.4 lags at every bin count, turns of
2,048 bins were not run, and no measurement of the turn's contrast gates
the update. The synthesized cost of the design is given in the synthesis
record, section 10.

5. Memories
-----------

The design holds 18 SRAMs of the kit, listed below. Each is reached through a
wrapper that ties ``A_DLY`` and ``B_DLY`` to 1, holds the BIST inputs off and
holds MEN low while ``scan_en`` is 1.

========  ===============================  =====  ==================  ===================
Use       Macro                            Count  Size (um)           Ports
========  ===============================  =====  ==================  ===================
Bank      RM_IHPSG13_2P_512x32_c2_bm_bist  16     685.49 x 219.77     A read, B write
History   RM_IHPSG13_1P_512x64_c2_bm_bist  2      784.48 x 191.34     one, bit mask
========  ===============================  =====  ==================  ===================

Four bank SRAMs sit in each partition and both history SRAMs in the top. The
slow-corner clock-to-output is 6.6 ns, so read data is registered in the first
cells beside the pins, and an SRAM is never clocked later than its read-data
registers. Address and data hold times reach 1.0 ns at the slow corner and
need hold repair. Timing figures that rest on the SRAM's abstract or
typical-only model are marked as estimates.

6. Floorplan
------------

6.1 Partition
~~~~~~~~~~~~~

The two north SRAMs sit on the partition's north edge with their pins facing
south (R0), and the two south SRAMs on the south edge facing north (MX), each
pair flush with the west and east core edges. Every SRAM pin edge therefore
faces one logic band across the full width. Each bank engine sits in its
SRAM's quadrant of the band, the lane registers run along the band with
inputs at the west edge, and the lane pins are on Metal3 and Metal5 on the
west and east edges within the band. ``clk``, ``rst_n``, ``scan_en`` and
``test_mode`` are on the south edge in the gap between the south SRAMs.

The width is set by the two SRAMs of a row. Two macros of 685.49 um with 40 um
for their halos and the gap between them need 1,411 um, so the core cannot be
narrower. Utilization is counted as standard cells and macros over the core
area at global placement, as OpenROAD reports it, and starts at 52%. The four
macros cover 4 x 685.49 x 219.77 = 602,600 um2, so the core height is::

   H = (A_cells + 602,600 um2) / (0.52 x W)

with A_cells the standard-cell area of the first synthesis (DR-9). The aspect
is then checked against 1:1.4. At 1:1.4 a 1,411 um core is 1,008 um high,
which holds 136,900 um2 of standard cells at 52%. The planned core of 1,440 x
1,030 um holds 168,700 um2. The outline taken from the first synthesis is
recorded in the run records. At 1,008 um the band between the two macro rows
is 1,008 - 2 x 219.77 = 568 um high, less the macro halos. The east edge
carries 437 lane and scan pins (36 + 128 + 260 + 9 + 4), which spread over
two layers along more than 500 um of band give each pin more than 2 um of
edge.

6.2 Top
~~~~~~~

The partitions stand in a row from west to east with 40 um channels, north of
a south strip of about 80 um that carries the clock trunk. The top's own
logic, the history SRAMs and the CORDIC fill a west region about 1,050 um
wide. The history SRAMs (784.48 um wide) sit on its north edge (R0) and south
edge (MX) toward its east side, which leaves the southwest corner free for the
clock, reset, encoder, APB and scan-in pins. The pixel pins are on the west
edge, the cell pins on the east edge beside ``u_chan3``, and the scan-out pins
on the south edge at the east end.

With the planned partition outline of 1,440 x 1,030 um, the row needs 1,050 +
4 x 1,440 + 4 x 40 = 6,970 um, counting the channel between the west region
and ``u_chan0``. The die of about 7,050 x 1,150 um leaves about 40 um at the
west and east ends and, above the 1,030 um partitions and the 80 um strip,
about 20 um at the north and south edges. The die follows the partition
outline of the first synthesis.

The west region is sized from the synthesized netlist, at 66% utilization of
the top's cells and the history SRAMs less the growth that the repair of
global placement adds (DR-9). A denser region shortens the top's adder
chains: at 52% the same netlist placed 0.16 ns worse (top runs 8 and 9).
Placement that keeps the buffers of its second timing-driven pass grows the
cells by about 9 to 10% (top runs 16 and 17), and the region was sized for
10% at a placement density of 0.76. In top run 17 it holds 61.4% at the
floorplan and 65.88% after global placement, within the floorplan check's
66% +/- 2. The check (``make top-check-floorplan``) reads the database
after global placement and scan stitching (``4_2_scan.odb``), where
utilization is counted (DR-9); later repair adds about 3.5 points more,
and the same region of top run 18 holds 69.71% on the final database. With the revised tracker a region so sized grew the cells by 17%
and failed on the first route, and one sized for 17% grew them by 12% and
met global route within 0.66 ns (top runs 19p and 19q), so the region is
now sized for 17%. In top run 20, built so from an empty folder, the cells
grew by 12% again and the region holds 62.93% after global placement,
below the check's 66% +/- 2, because the allowance exceeds the growth by 5
points (66.40% on the final database).
Between the two allowances the growth fell by about 0.7 points for each
point of allowance, so from commit 39edc88 the region is sized for 14%.
In top run 21 it holds 65.03% after global placement, with the region's
cells 11.8% above the floorplan's (10.0% in run 20), within the check's
band. With the lag matrix's pair differences registered (``2724117``),
the same allowance left the cells 8.4% above the floorplan's and the region
at 63.50% (top run 23), below the band, since placement no longer buffers
the correlator's path. At 0.7 points of growth for each point of
allowance, an allowance of 10% should grow the cells by about 11% and hold
about 66.5%, so the region is sized for 10%. Top run 24 (``c67fca9``)
grew the cells by 10.4% and holds 65.21% after global placement, within the
band, and top run 25 (``b0fe155``) holds 64.82%.
The figures below are those of the layouts that were signed off. The west region is about 1.6 times the planned one, because the
top's own logic is about three times its planned size. The floorplan stage
of top run 17 gives the figures of the following table.

============================  ==========================
Item                          Top run 17
============================  ==========================
Cell area of the top          890,290 um2
History SRAMs                 300,205 um2
West region                   1,654.56 x 1,171.80 um
Utilization of the region     61.4% (floorplan)
Partition outline             1,426.56 x 1,096.20 um
Die                           7,575.84 x 1,186.92 um
Partition origins (x)         1,702.08, 3,168.48, 4,634.88, 6,101.28 um
============================  ==========================

The history SRAMs sit at x = 877.44 um, toward the east side of the region,
with their pin edges facing the band between them. The CORDIC is not fenced,
and its place within the region is left to the timing-driven placer.

7. Power
--------

Signals use Metal1 to Metal5. The partition grid uses Metal5 straps, which
also cross each SRAM's Metal4 supply pins in a macro grid, and TopMetal1
straps, with the partition's supply pins on TopMetal1. The top adds TopMetal2,
joined to the partitions' TopMetal1 pins. ``VDDARRAY!`` is tied to VDD. The
SRAM strips block Metal1 to Metal4, so the accumulate loop and the position
broadcast cross the macros on Metal5, and the grid's Metal5 straps over the
macros must leave routing tracks for them.

The static IR drop of the two levels adds, so the limit of 3% per rail is
shared as 1.5% inside the partition and 1.5% in the top.

8. Clocking
-----------

8.1 Structure
~~~~~~~~~~~~~

The clock enters at the southwest corner. The top's tree runs a trunk along
the south strip and taps each partition's ``clk`` pin, with the taps balanced
to each other. The partition pins and the top's own sinks are not balanced to
each other directly. The top balances its registers and the history SRAMs to
the partition pin arrival plus the partition's mean internal insertion, read
from the partition's timing view, so that the registers of both levels arrive
together (DR-8).

The trunk is a chain of ``sg13g2_buf_16`` stages, one every 800 um, from the
clock port east along the south strip. Each stage drives the next one and the
partition pins before it. The nearer partitions get a chain of the same
buffer on their tap, sized until their pin arrives within 30 ps of the
farthest one. The top's own tree is built by the tree builder with the
partition pins taken off the net, and a chain at its root delays it to the
partition pin arrival plus the partition's mean internal insertion, taken as
the middle of the shortest and longest clock tree paths of the partition's
slow view. The top's tree leaves the port beside the trunk, so the branches
not shared across the boundary between the top and ``u_chan0`` are the whole
of both paths, about 2 ns and 3.4 ns at the slow corner. Their variation is
judged by the flat timing run.

8.2 Insertion and Skew
~~~~~~~~~~~~~~~~~~~~~~

The insertion limit of 5.1 ns and the skew limit of 0.7 ns hold across both
levels. They are shared as given in the following table, all at the slow
corner.

=================================================  ========  ========
Item                                               Budget    Limit
=================================================  ========  ========
Top tree, clock port to each partition clk pin     2.9 ns
Partition tree, clk pin to any register or SRAM    1.7 ns
Top tree, clock port to any top register or SRAM   4.6 ns
Total insertion                                    4.6 ns    5.1 ns
Spread of the mean arrival, partitions and top     0.2 ns
Skew inside a partition                            0.3 ns
Skew across both levels                            0.5 ns    0.7 ns
=================================================  ========  ========

The insertion is 2.9 + 1.7 = 4.6 ns, which leaves 0.5 ns, about twice the 5%
variation of 0.23 ns on the whole path. The skew is the spread of 0.2 ns plus
the 0.3 ns inside a partition, 0.5 ns, which leaves 0.2 ns.

The arrivals measured on top run 13e by ``make clock-insertion`` are given
in the following table, in ns at the slow corner.

=========  ======  ======  ======
Level      Min     Mean    Max
=========  ======  ======  ======
Top        3.215   3.414   3.511
u_chan0    2.910   3.064   3.139
u_chan1    2.934   3.087   3.162
u_chan2    2.868   3.021   3.096
u_chan3    2.855   3.008   3.083
=========  ======  ======  ======

The spread of the level means is 0.406 ns at the slow corner and 0.176 ns
at the fast corner, twice its 0.2 ns budget at slow, because the top's own
registers arrive about 0.4 ns after the partitions'. The skew across both
levels is at most the spread plus the latest level's rise above its mean and
the earliest level's fall below its mean, 0.406 + 0.097 + 0.153 = 0.656 ns
at the slow corner, which is the measured skew and 0.044 ns inside the
0.7 ns limit. At the fast corner the measured skew is 0.275 ns. The skew
limit holds, but without the margin that the budget plans, and the 0.5 ns
skew budget is exceeded.

The spread comes from the estimates on which the top's tree is balanced.
At the clock tree stage the top's sinks are delayed to the partition pin
arrival plus the middle of the partition's shortest and longest tree paths,
1.928 + 1.306 = 3.234 ns in run 13, on placement estimates of the wires. On
the routed clock the partition pins are reached at about 1.72 ns (the
partitions' earliest sinks less the shortest path of 1.192 ns), 0.21 ns
earlier, and the top's sinks average 3.414 ns, 0.18 ns later. Balancing the
top's chain of delay buffers on the routed clock would remove most of the
spread; it has not been done. A hop sees only the spread between the two
levels that it joins, at most 0.079 ns between partitions and up to
0.406 ns between the top and ``u_chan3``, and the flat timing run times
every hop on the measured arrivals (section 8.3).

In top run 16, the build from an empty folder, the tree was balanced on the
same estimates, with the partition pins estimated at 1.826 ns and the top's
sinks at 3.138 ns against a target of 3.130 ns. ``make clock-insertion``
measured the following arrivals, in ns at the slow corner.

=========  ======  ======  ======
Level      Min     Mean    Max
=========  ======  ======  ======
Top        3.105   3.273   3.398
u_chan0    2.925   3.062   3.117
u_chan1    2.948   3.084   3.139
u_chan2    2.880   3.017   3.071
u_chan3    2.867   3.004   3.059
=========  ======  ======  ======

The spread of the level means is 0.270 ns at slow and 0.080 ns at fast, and
the skew across both levels 0.531 ns at slow (0.169 ns inside the limit)
and 0.202 ns at fast, with an insertion of 3.398 ns and 1.512 ns. The
spread still exceeds its 0.2 ns budget at slow. Moving the top's target
earlier by the error that run 13 measured was tried (top run 15e) and taken
back: the top's port budgets count from the mean arrival of the top's own
registers, so a top tree moved earlier takes the same time from each output
that a partition drives, and the path from ``u_chan3``'s scan lockup latch
to ``scan_out[0]`` read -1.071 ns at global route against -0.749 ns in run
13 (run record of top runs 15 and 16, section 4).

In top run 17, the build from an empty folder, the tree was balanced with
the partition pins estimated at 1.830 ns and the top's sinks at 3.118 ns
against a target of 3.134 ns. ``make clock-insertion`` measured the
following arrivals, in ns at the slow corner.

=========  ======  ======  ======
Level      Min     Mean    Max
=========  ======  ======  ======
Top        3.034   3.241   3.352
u_chan0    2.919   3.056   3.111
u_chan1    2.944   3.081   3.136
u_chan2    2.877   3.014   3.069
u_chan3    2.867   3.004   3.059
=========  ======  ======  ======

The spread of the level means is 0.237 ns at slow and 0.081 ns at fast, and
the skew across both levels 0.485 ns at slow (0.215 ns inside the limit)
and 0.184 ns at fast, with an insertion of 3.352 ns and 1.488 ns. The
spread still exceeds its 0.2 ns budget at slow, by 0.037 ns, and the skew
keeps within the 0.5 ns budget.

The top's route ends with a scripted ECO stage (``flow/tda_top/route_eco.tcl``)
that uses the clock tree for the last setup misses. A flop that still misses
gets up to four ``sg13g2_buf_2`` cells on its clock pin, while its clock
stays within 0.15 ns of the latest top register and the paths that it
launches keep 0.5 ns; a flop that launches a missing path is clocked up to
two tree levels earlier, no earlier than the earliest top register. The
stage also sizes up any clock leaf driver whose sinks are slower than
0.18 ns at slow, and splits a leaf that sizing leaves slower, because a
leaf whose wire sets its slew reads 0.78 of its slow slew at the typical
corner, where the limit is 150 ps (top run 25: 0.221 ns at slow and
173 ps at typical on a leaf of 670 um). The skew across both levels may thus grow by up to 0.15 ns over that
of the balanced tree, within the 0.7 ns limit but not within the 0.5 ns
budget. In top run 17e, the stage run on run 17's route, and in top run
18, built from an empty folder with the same result, it delayed the
clock of two flops of ``u_cordic.u_scale_x.step_round`` by 0.11 and
0.20 ns and of one flop of ``u_spiral.product_2`` by 0.11 ns, clocked nine
flops that start the rounding carry one or two levels earlier, and sized
one leaf driver from ``sg13g2_buf_8`` to ``sg13g2_buf_16``.
``make clock-insertion`` measured the following arrivals, in ns at the slow
corner.

=========  ======  ======  ======
Level      Min     Mean    Max
=========  ======  ======  ======
Top        2.969   3.241   3.504
u_chan0    2.920   3.056   3.111
u_chan1    2.944   3.081   3.136
u_chan2    2.877   3.014   3.069
u_chan3    2.868   3.004   3.059
=========  ======  ======  ======

The spread of the level means stays at 0.237 ns at slow and 0.081 ns at
fast. The skew across both levels is 0.636 ns at slow (0.064 ns inside the
limit, 0.136 ns over the budget) and 0.240 ns at fast, with an insertion of
3.504 ns and 1.544 ns; the latest sink is the delayed
``u_cordic.u_scale_x.step_round[1]``.

The bound of 0.15 ns past the latest top register does not hold the skew
within its limit when the balanced tree is itself near it. In top run 20,
on the revised tracker RTL, the top's level mean came to 3.443 ns against
3.080 to 3.109 ns for the partitions (a spread of 0.363 ns), the balanced
tree held 0.688 ns from the earliest partition register at 2.944 ns to the
latest top register at 3.632 ns, and the stage delayed
``u_cordic.u_scale_x.step_round[0]`` to 3.790 ns. The skew across both
levels is 0.846 ns at slow, over the 0.7 ns limit, and 0.373 ns at fast.
The stage's clock delays must therefore also keep every sink within the
limit of the earliest register of either level, less a margin.

The flow now does both. The top's target is moved by -0.15 ns
(``cts_top_offset``). The tree's delay buffers stop within about 0.03 ns
below and 0.05 ns above the target, so on run 20's arrivals the top's
registers land 0.20 to 0.28 ns earlier, the level means about 0.1 to
0.16 ns apart, and the skew before the route ECO at about 0.47 ns. The
scan outputs that the partitions drive lose as much against the top's port
budgets: they kept 0.617 ns (sign-off) and 0.376 ns (flat timing) in run
20. A first tree with the target moved by -0.25 ns stopped 0.38 ns earlier
than run 20's, which would have left the scan outputs about 0.05 ns in flat
timing, and was built again (top run 21). The route ECO stage measures the arrivals of both levels without
the 5% derates, as ``make clock-insertion`` does, with a partition's
registers taken from its clock pin plus the shortest and longest clock tree
paths of its slow view. A flop's clock is delayed only while it stays
within 0.68 ns (the 0.7 ns limit less a 0.02 ns margin) of the earliest
register of either level, and a launching flop is clocked earlier only
while it stays within the same window below the latest register. On run
20's route the stage so measured 0.693 ns before its changes (the check
read 0.688 ns) and added two clock buffers where run 20 added five.

In top run 21, built so on a west region sized for 14%, the tree balanced
the top's sinks at 3.157 ns against a target of 3.090 ns, and
``make clock-insertion`` measured the following arrivals, in ns at the slow
corner.

=========  ======  ======  ======
Level      Min     Mean    Max
=========  ======  ======  ======
Top        3.104   3.317   3.611
u_chan0    2.926   3.063   3.118
u_chan1    2.963   3.099   3.154
u_chan2    2.890   3.027   3.081
u_chan3    2.880   3.017   3.072
=========  ======  ======  ======

The spread of the level means is 0.301 ns: the top's registers moved 0.06
to 0.12 ns, less than the tree's estimate of 0.18 ns. The skew across both
levels is 0.731 ns at slow, over the limit, and 0.282 ns at fast, with an
insertion of 3.611 ns and 1.591 ns. The latest sink is
``u_cordic.u_scale_y.step_round[0]``, which the route ECO delayed and put at
3.524 ns, within its window; the check reads it 0.087 ns later, because
the stage times a new clock buffer's net before the buffer is legalized and
the net routed. The window's margin is therefore 0.11 ns. Top run 23
(the RTL of ``2724117``, not a build from an empty folder) ran it: the
stage measured the levels at 0.502 ns without derates before its changes
and put its latest delayed flop, ``u_track.u_peak.work[10]``, at 3.389 ns,
which the check reads at 3.413 ns. The level means lie 0.177 ns apart, and
the skew across both levels is 0.541 ns at slow and 0.221 ns at fast, with
an insertion of 3.413 ns and 1.526 ns. In top run 24 (``c67fca9``) the
stage measured the levels at 0.407 ns without derates and made no change,
since setup met after the first repair round. The skew across both levels
is 0.384 ns at slow and 0.136 ns at fast, with an insertion of 3.247 ns and
1.440 ns. In top run 25 (``b0fe155``) the stage found no flop to delay or
advance, and the skew is 0.462 ns at slow and 0.158 ns at fast, with an
insertion of 3.325 ns and 1.464 ns.

8.3 Partition Hops
~~~~~~~~~~~~~~~~~~

A partition output is valid at most 3.0 ns after the mean clock and changes
at least 0.6 ns after it. An input must meet setup when it arrives 5.0 ns
after the mean clock and hold when it changes 0.1 ns after it. The lane
registers sit at the west edge, so every output crosses the band before it
leaves, and that path provides the 0.6 ns (DR-10). The unshared branches of
the top's tree to two neighboring partitions are about 2.45 ns each at the
slow corner, so 5% variation on both costs about 0.25 ns at the slow corner
and 0.11 ns at the fast corner. The hop margins are derived in the following
table.

=================================================  ========  ========
Term                                               Slow      Fast
=================================================  ========  ========
Sender output changes after its mean clock         0.60 ns   0.60 ns
Spread of the mean arrival                         -0.20 ns  -0.20 ns
Variation on the unshared branches                 -0.25 ns  -0.11 ns
Receiver hold requirement                          -0.10 ns  -0.10 ns
Hold margin                                        0.05 ns   0.19 ns
=================================================  ========  ========

For setup, the receiver's 5.0 ns less the sender's 3.0 ns, the spread and the
variation leave 5.0 - 3.0 - 0.2 - 0.25 = 1.55 ns at the slow corner. The
``cell_`` outputs leave ``u_chan3`` at most 3.0 ns after its mean clock, while
the output budget allows 8.51 - 3.8 - 0.25 = 4.46 ns, so 1.26 ns remain after
the spread for the wire to the east pins. Flat timing of both levels with
extracted parasitics is run by the project's own script, and it checks every
hop in both directions (lanes east, status west) at both corners.

8.4 Clock Domains
~~~~~~~~~~~~~~~~~

Configuration is copied from ``pclk`` to ``clk`` and status back by toggle
request and acknowledge handshakes with two-flop synchronizers and a held data
bus. A source reset clears the held word while the request may already stand
at its reset level, so the source also sends a resetting flag, set by that
reset, through a third synchronizer. The destination commits a captured word
only after the request level and the resetting flag have held through two
confirmation edges. While it sees the source in reset, it drops a staged word and returns
its acknowledge to the reset level, so a copy in flight is abandoned on both
sides and no word captured during a reset is applied. A copy commits on the
sixth destination edge after its request reaches the synchronizer: two edges
in the synchronizer, the capture, two confirmations and the commit. The acknowledge takes two source edges, and the
next copy starts on the third.

A configuration write waits for at most one copy in flight, so it lands at
most 6 ``clk``, 3 ``pclk`` and 6 ``clk`` edges after its access phase, 12 x
8.51 + 3 x 20 = 162 ns or 8.1 ``pclk`` periods. A status snapshot lands at
most six ``pclk`` edges after it is taken, and the next one is taken at most
three ``clk`` edges after that landing and lands six ``pclk`` edges later. A
snapshot is therefore at most 12 x 20 + 3 x 8.51 = 266 ns or 13.3 periods old
at a ``pclk`` edge. The read data is registered on the edge that opens the
access phase, so a read returns a snapshot at most 14.3 periods old at the end
of its access phase. The request and acknowledge paths are constrained to
one ``clk`` period without clock latency. At that length each of the three
crossings in either chain adds up to 8.51 ns, which gives 15.6 periods for a
status read and 9.4 for a configuration write. The interface bound of 16
``pclk`` periods therefore leaves a margin of 0.4 to 1.7 periods for status
and more than six for configuration.

Each reset acts on its own domain alone (DR-6). ``rst_n`` must last 16
``clk`` cycles (136 ns). That covers the two-edge reset synchronizer and the
reset pipeline to the partitions, and it gives the ``pclk`` side more than six
edges to see the resetting flag rise and return its acknowledge, where its
synchronizers need three. ``presetn`` must last 4 ``pclk`` periods (80 ns),
which covers its synchronizer and gives the ``clk`` side more than nine edges
for the same purpose. The main reset is synchronized once in the top and
reaches every partition through a pipeline of equal depth, so that all
partitions leave reset on the same edge. Its pipeline registers sit on scan
chains, so in test mode the partitions take ``rst_n`` from the port (DR-7).

When flush_busy reads 0 every cell of the sweep has left the ports. The busy
bit of ``u_chan0`` needs at least two ``clk`` edges to reach the top and one
``pclk`` period in the synchronizer, 37 ns in all, while its last cell crosses
the three later partitions in 3 x 8.51 = 25.5 ns.

9. Scan and Test
----------------

Scan flops replace every flop. Each partition has four balanced chains from
``scan_in[3:0]`` on its west edge to ``scan_out[3:0]`` on its east edge, of
about 450 flops each by the first estimate (DR-9). A lockup latch ends each
partition chain segment, so that the skew between partitions cannot break the
shift. The top strings chain c of the four partitions in series, after some
of its own ``clk`` flops, into top chain c for c = 0 to 3. The top's other
``clk`` flops form chains 4 and 5, and its ``pclk`` flops chain 6, so the top
has seven scan inputs and outputs. The chain lengths follow the first
synthesis and are recorded in the run records.

Clock gates are the kit's ``sg13g2_slgcp_1`` behind a wrapper, with
``scan_en`` on the test enable. In ``shift`` mode ``test_mode`` and
``scan_en`` are 1, both clocks run at 25 MHz, the reset synchronizers are
bypassed and every SRAM holds MEN low. The scan shift simulation runs through
every chain.

10. ECO Provision
-----------------

A late change to the weight path is expected after sign-off. Pixels at
full-scale code are saturated and will have to add neither intensity nor
weight, which gates the update in the bank engines. The change lands as an
ECO in the partition master with the outline, pins and top untouched. The
bank engine's multiplier and weight inputs therefore sit beside each bank
SRAM, and each bank engine has a group of spare cells (gates and one flop)
placed beside its weight path from the first placement, so that the change
needs only local routing.
