..
   ============================================================================
   interface.rst
   Ports, registers and protocols of the aligner block
   ============================================================================

Tiang-TDA Interface
===================

Tiang-TDA aligns the pixel streams of four darkfield collection channels onto a
Cartesian wafer grid while the wafer spins under a spiral scan. Each channel
delivers radial strips of four 12-bit pixels. The block turns the encoder angle
and the tracked spiral radius into a grid position for every strip, splits each
pixel bilinearly over four grid cells, accumulates intensity and weight per
cell, and emits every finished cell with its grid coordinates. A correlator
compares each revolution with the previous one and corrects the spiral radius
for thermal drift. Configuration and status are reached through APB.

1. Block, Clocks and Resets
---------------------------

The block is ``tda_top``. It contains the encoder front end, the CORDIC, the
strip checks, the correlator and tracker, the APB registers and two history
SRAMs, and four instances of the partition ``tda_chan``. The instances
``u_chan0`` to ``u_chan3`` stand from west to east, and ``u_chan<c>``
accumulates channel c. The sizing parameter ``MAC_COLUMNS`` (4 to 12, default
4) sets the width of the correlator.

The clocks are listed below. The two functional clocks are asynchronous to
each other, and ``rst_n`` and ``presetn`` reset their domains (section 9).

=======  ========  =====  ==============================================
Clock    Period    Mode   Domain
=======  ========  =====  ==============================================
clk      8.51 ns   func   pixels, encoder, grid, cells, correlator
pclk     20 ns     func   APB slave and its registers
both     40 ns     shift  scan shift
=======  ========  =====  ==============================================

2. Top-Level Ports
------------------

The ports of ``tda_top`` are given in the following table. A budget counts
from the mean clock arrival at the port registers. An input budget is the
latest time after the clock edge at which the input is valid, and an output
budget is the time that the receiver needs before the next edge. Minimum input
and output delays are 0 ns.

=================  =====  ===  =====  =============================  ===========
Port               Width  Dir  Clock  Edge of the die                Budget
=================  =====  ===  =====  =============================  ===========
clk                1      in   none   southwest corner               none
rst_n              1      in   none   southwest corner               asynchronous
pclk               1      in   none   southwest corner               none
presetn            1      in   none   southwest corner               asynchronous
pix_valid          4      in   clk    west                           in 4.5 ns
pix_first          4      in   clk    west                           in 4.5 ns
pix_data           48     in   clk    west                           in 4.5 ns
enc_valid          1      in   clk    south, west end                in 3.4 ns
enc_angle          22     in   clk    south, west end                in 3.4 ns
cell_valid         4      out  clk    east                           out 3.8 ns
cell_x             64     out  clk    east                           out 3.8 ns
cell_y             64     out  clk    east                           out 3.8 ns
cell_data          128    out  clk    east                           out 3.8 ns
apb_psel           1      in   pclk   south                          in 9 ns
apb_penable        1      in   pclk   south                          in 9 ns
apb_pwrite         1      in   pclk   south                          in 9 ns
apb_paddr          12     in   pclk   south                          in 9 ns
apb_pwdata         32     in   pclk   south                          in 9 ns
apb_prdata         32     out  pclk   south                          out 9 ns
apb_pready         1      out  pclk   south                          out 9 ns
apb_pslverr        1      out  pclk   south                          out 9 ns
scan_en            1      in   none   south, west end                shift only
test_mode          1      in   none   south, west end                static
scan_in            7      in   both   south, west end                shift only
scan_out           7      out  both   south, east end                shift only
=================  =====  ===  =====  =============================  ===========

Channel c occupies bits 12c+11 to 12c of ``pix_data``, bit c of ``pix_valid``,
``pix_first`` and ``cell_valid``, bits 16c+15 to 16c of ``cell_x`` and
``cell_y``, and bits 32c+31 to 32c of ``cell_data``.

3. Partition Ports
------------------

3.1 Port List
~~~~~~~~~~~~~

Every partition is an instance of one hardened master. The partitions are
chained, so that every lane between the top and a partition enters on the
west edge of ``u_chan0`` and passes east, or enters on the east edge of
``u_chan3`` and passes west. The ports of ``tda_chan`` are listed below.

===========  =====  ===  =====  ===========================================
Port         Width  Dir  Edge   Content
===========  =====  ===  =====  ===========================================
clk          1      in   south  main clock
rst_n        1      in   south  reset from the top's reset pipeline
scan_en      1      in   south  scan shift enable
test_mode    1      in   south  test mode
scan_in      4      in   west   four scan chains
scan_out     4      out  east   four scan chains
pix_in       48     in   west   4 pixel lanes of 12 bits
bc_in        128    in   west   broadcast word
cell_in      195    in   west   3 cell lanes of 65 bits
stat_out     12     out  west   4 status lanes of 3 bits
pix_out      36     out  east   3 pixel lanes
bc_out       128    out  east   broadcast word
cell_out     260    out  east   4 cell lanes
stat_in      9      in   east   3 status lanes
===========  =====  ===  =====  ===========================================

3.2 Lanes
~~~~~~~~~

Lane j of a port occupies bits w(j+1)-1 to wj, with w the lane width (12 for
pixels, 65 for cells, 3 for status). Every lane bit, the broadcast word
included, is registered once in the partition, in a register at its west
edge, and every output is driven straight from such a register, so each lane
passes a partition in one clock edge. The forwarding rules are as follows.

===========  ======================================  ========================
Lane group   Rule                                    Own lane
===========  ======================================  ========================
Pixel        pix_out[j] = pix_in[j+1], j = 0..2      pix_in[0] is consumed
Broadcast    bc_out = bc_in                          consumed in full
Cell         cell_out[j] = cell_in[j], j = 0..2      cell_out[3] is generated
Status       stat_out[j] = stat_in[j-1], j = 1..3    stat_out[0] is generated
===========  ======================================  ========================

The top drives ``pix_in`` of ``u_chan0`` with channels 0 to 3 on lanes 0 to
3, and ``bc_in`` of ``u_chan0`` with the broadcast word in the same cycle.
Each later partition takes ``pix_in[2:0]``, ``bc_in`` and ``cell_in[2:0]``
from its west neighbor and ``stat_in[2:0]`` from its east neighbor. The top
ties ``pix_in[3]`` of ``u_chan1`` to ``u_chan3``, ``cell_in`` of ``u_chan0``
and ``stat_in`` of ``u_chan3`` to 0. As a result every partition sees its own
pixel on lane 0 in the cycle in which the broadcast word describes it,
``cell_out`` lane c of ``u_chan3`` carries the cells of channel c, and
``stat_out`` lane c of ``u_chan0`` carries the status of ``u_chan<c>``.

The cell and status lanes are laid out as follows.

======  ======  =========  ===========================================================
Lane    Bits    Field      Meaning
======  ======  =========  ===========================================================
cell    64      valid      the lane carries a cell in this cycle
cell    63:48   x          cell column, integer cells
cell    47:32   y          cell row, integer cells
cell    31:12   sum        intensity sum, unsigned 20 bits
cell    11:0    wgt        weight sum, unsigned 12 bits
status  2       saturated  sticky, an update of the partition saturated since the clear
status  1       busy       the end-of-scan sweep of the partition is running
status  0       ready      the zero sweep after rst_n has ended
======  ======  =========  ===========================================================

3.3 Broadcast Word
~~~~~~~~~~~~~~~~~~

The broadcast word carries the strip slots and control pulses to every
partition, with the fields listed below at the offsets of ``tda_pkg``.
Position, step and trailing point change in the slot of a strip's first
pixel and hold until the next strip's first pixel.

=======  =========  ===========================================================
Bits     Field      Meaning
=======  =========  ===========================================================
0        pix_valid  slot carries pixel ``index`` of an accepted strip on lane 0
1        first      with pix_valid, pixel 0 of a strip, restarts the frame
3:2      index      pixel index k (0 to 3)
4        abort      one cycle, cancels the strip in progress (section 5.3)
5        enable     clk copy of CTRL.enable, changes no result at the partition
6        flush      one cycle, starts the end-of-scan sweep (section 10)
7        clear      one cycle, clears the saturated flag
31:8     pos_x      strip position x, unsigned 16.8 cells
55:32    pos_y      strip position y, unsigned 16.8 cells
67:56    step_x     radial step x, signed s1.10 cells per pixel
79:68    step_y     radial step y, signed s1.10 cells per pixel
103:80   drain_x    trailing point x, unsigned 16.8 cells
127:104  drain_y    trailing point y, unsigned 16.8 cells
=======  =========  ===========================================================

``abort`` is 1 only in a slot with pix_valid 0, one to three slots after the
strip's first pixel. The partition may use ``enable`` to stop clocks while it
is idle, but the drain, the flush and the zero sweep run regardless of it.

3.4 Budgets
~~~~~~~~~~~

The partition ports are budgeted against the mean clock arrival at the
partition's registers, as given in the following table. ``rst_n`` is a timed
input under the same budget.

=======================  ===========================================
Item                     Budget (func)
=======================  ===========================================
Output valid             at most 3.0 ns after the mean clock
Output hold              changes at least 0.6 ns after the mean clock
Input setup              meets setup when valid 5.0 ns after the mean clock
Input hold               meets hold when changing 0.1 ns after the mean clock
=======================  ===========================================

4. Number Formats
-----------------

The block uses the number formats listed below. A format p.q has p integer
and q fraction bits. The grid wraps at 65,536 cells on each axis.

==================  ==========  ==================  ==================================
Quantity            Bits        Format              Range or note
==================  ==========  ==================  ==================================
Pixel               12          unsigned            0 to 4095
Encoder angle       22          unsigned 0.22 turn  2048 angle bins, bin = bits 21:11
Grid position       24          unsigned 16.8       cells, modulo 65,536
Radial step         12          signed s1.10        cells per pixel, magnitude 0.25 to 1.0
Unit radial vector  12          signed s1.10        magnitude 1.0
Cell weight         12          unsigned            64 per full pixel
Correlator sample   8           signed              two's complement
==================  ==========  ==================  ==================================

5. Pixel Strips
---------------

5.1 Stream
~~~~~~~~~~

A strip is four pixels of one channel on four consecutive cycles, the first
marked by ``pix_first``, and all four channels deliver their strips on the
same cycles. Pixel k lies at the strip position plus k times the radial step.
Strip starts must be at least five cycles apart, so at full rate the stream
is four valid cycles and one idle cycle.

In a cycle the channels agree when all four ``pix_valid`` bits are equal and
all four ``pix_valid`` AND ``pix_first`` bits are equal. A start is a cycle
in which any channel has ``pix_valid`` and ``pix_first`` both 1.

5.2 Acceptance
~~~~~~~~~~~~~~

The strip input is open when the ``clk`` copy of CTRL.enable is 1, every
partition reports ready, the configuration copy requested at the end of
``rst_n`` has landed and STATUS.flush_busy is 0. A start while the input is
closed is ignored with everything that follows it, and nothing is counted or
flagged. A strip is accepted when its first pixel is broadcast, and it is
finished and checked even if the input closes during it. It is complete when
its pixel 3 is broadcast without an abort. Only complete strips reach the
grid, the correlator and the history.

5.3 Checks, Drops and Abort
~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the input is open the top judges every cycle as listed in the table
below. The spacing of a start is counted from the previous accepted start,
whether or not that strip was aborted later.

=====================================  ==================================================
Cycle                                  Outcome
=====================================  ==================================================
Start, channels agree, at least 5      Accepted if the position queue holds a matching
cycles after the last accepted start   sample (section 6.2), and pixel 0 is broadcast.
                                       Otherwise dropped and NO_POSITION counts one.
Start, channels agree, fewer than 5    Dropped, DROPPED counts one, strip_error is set.
cycles after the last accepted start
Start, channels disagree               Dropped, DROPPED counts one, strip_error is set.
1 to 3 cycles after an accepted        Pixel k is broadcast.
start, all four valid, no first
1 to 3 cycles after an accepted        The strip is aborted, DROPPED counts one and
start, any other pattern               strip_error is set. If the cycle is a start, it is
                                       then judged as a start, so a new first inside a
                                       strip counts two.
Any other cycle with a valid pixel     Ignored, nothing counted.
=====================================  ==================================================

A strip dropped for spacing or disagreement does not look up the position
queue. The top sends ``bc.abort`` in the slot in which the fault is found,
at the latest the slot of pixel 3. No grid update of an aborted strip is made,
because the abort reaches each partition at least two edges before pixel 0's
bank write. The trailing point of an aborted strip is drained in its frame,
and the strip counts as accepted for the drain index and the overspeed check.

5.4 Counters
~~~~~~~~~~~~

The counters of section 8.2 are 16 bits wide, saturate at 0xFFFF, count each
event when several fall in one cycle, and clear on ``rst_n`` alone.

6. Encoder
----------

6.1 Samples and Turns
~~~~~~~~~~~~~~~~~~~~~

``enc_angle`` is captured in every cycle in which ``enc_valid`` is 1. One
sample belongs to each strip and leads it by the sensor's readout delay of 16
to 40 cycles, counted from the sample's cycle on ``enc_`` to the cycle of the
strip's first pixel on ``pix_``.

A sample whose angle differs from the previous sample's by more than half a
turn (2^21), in either direction, is a wrap. The turn count (16 bits,
wrapping) counts wraps since ``rst_n`` for the spiral radius, and the wrap
sample already uses the new count. PEAK[31:16] and the tracker's condition of
two turns since ``rst_n`` (section 13.8) read a second count of the same
wraps, which saturates at 0xFFFF. The first sample after ``rst_n`` is never a wrap,
whatever its angle, and only sets the previous angle. Every sample counts
for the wraps, including samples that are later dropped at a full queue. The scan turns in the sense given by the sign
of DRAIN_LAG: the angle increases when DRAIN_LAG is 0 or positive and
decreases when it is negative.

6.2 Position Queue
~~~~~~~~~~~~~~~~~~

Every sample enters the CORDIC with the radius in force in its capture
cycle, and its position, step and unit vector enter an 8-entry position
queue 14 cycles later. The CORDIC reads PIXEL_STEP 12 cycles and CENTER_X
and CENTER_Y 13 cycles after the capture cycle, so a copy that lands while a
sample is in the CORDIC can give it the new values. The age of an entry is
the number of cycles since its sample was on ``enc_``. The CORDIC takes a
sample in every cycle, so every sample is computed and enters the queue,
however closely it follows the one before.

At a start that passes the agreement and spacing checks, the queue gives the
strip its oldest entry whose age lies within READOUT_DELAY - 1 to
READOUT_DELAY + 1, and removes it. If no entry matches, the strip is dropped
and NO_POSITION counts one. An entry whose age exceeds READOUT_DELAY + 1 is
discarded in that cycle and STALE counts one. An entry arrives at age 14,
after the removals of its cycle, so it can first be matched at age 15. A
sample that leaves the
CORDIC while the queue holds 8 entries after the removals of that cycle is
dropped and OVERFLOW counts one. Removals (age discards and the strip's own
lookup) are applied before an arriving entry is pushed.

Samples enter the queue only while the strip input is open (section 5.2).
While it is closed the queue is empty and nothing is counted in STALE, so
that the counter does not fill during idle time. Whether the age discards of
the cycle in which the input closes are counted is free.

An extra or a missing sample therefore costs at most one strip and never
shifts later strips. Samples at least five cycles apart do not overflow the
queue while READOUT_DELAY is 53 or less, since a queue of 8 entries holds
floor((READOUT_DELAY + 1 - 15) / 5) + 1 of them. READOUT_DELAY values
outside 16 to 40 are used as written.

7. Finished Cells
-----------------

7.1 Output Protocol
~~~~~~~~~~~~~~~~~~~

In every cycle in which ``cell_valid[c]`` is 1, channel c's slices of
``cell_x``, ``cell_y`` and ``cell_data`` carry one finished cell. The
downstream always accepts, so there is no back-pressure. Each channel emits
at most one cell per cycle. The data fields carry no meaning while
``cell_valid[c]`` is 0. A cell is emitted only when its data is nonzero, and
the emitted data is the sum of every update since the cell was last cleared.
A cell can be emitted more than once in a scan when it is updated again after
a drain. Cells of one channel leave in the order of their drain cycles, and
the cells of the end-of-scan sweep after every cell of earlier drains. The
order within one drain block or within the sweep is free, and the latency
from a drain cycle to the ports is fixed but not specified.

7.2 Drain
~~~~~~~~~

Each partition runs a five-cycle frame. A broadcast pixel with ``first`` 1
sets the frame to 0, pixel k falls in frame cycle k, and the frame free-runs
from 4 to 0 when no strip arrives. Frame cycle 4 is the drain cycle. In it
the four banks read the 2 x 2 block of cells floor(q) + {0, 1} on each axis,
where q is the trailing point (``drain_x``, ``drain_y``) of the latest strip.
One cell of the block falls in each bank. Every nonzero cell of the block is
placed in the output queue with its coordinates and cleared. The drain does
not run during the zero sweep or the end-of-scan sweep.

The output queue of a partition holds four cells and emits at most one per
cycle. A drain block adds at most four cells once in five cycles and the
end-of-scan sweep at most one per cycle, so the queue cannot overflow.

8. Registers
------------

8.1 APB Behaviour
~~~~~~~~~~~~~~~~~

The slave has zero wait states. ``apb_pready`` rises on the first ``pclk``
edge after the domain leaves reset (the third edge after ``presetn`` rises)
and stays 1 until the next reset. While ``presetn`` or its synchronized release is active,
``apb_pready`` and ``apb_pslverr`` are 0 and no transfer is accepted.
``apb_pslverr`` is 1 in the access phase of a transfer to an unmapped offset
or of a write to a read-only register, and such a write is ignored. Reads of
an unmapped offset return 0. ``apb_paddr[1:0]`` are ignored. Unused bits read
0 and ignore writes. ``apb_prdata`` carries meaning only in the access phase
of a read.

8.2 Register Map
~~~~~~~~~~~~~~~~

The registers are listed below at their byte offsets. Reads of a RW register
return the value held in the ``pclk`` domain. Read-only values other than ID
are copies of the ``clk`` domain (section 8.4) and read 0 until the first
copy after ``presetn`` has landed.

======  =============  ======  ======  ==========  ===========================================
Offset  Name           Access  Bits    Reset       Meaning
======  =============  ======  ======  ==========  ===========================================
0x000   CTRL           RW      1:0     0           [0] enable, [1] track_enable
0x004   STATUS         RO/W1C  8:0     0           flags, section 8.3
0x008   R0             RW      23:0    0           start radius, cells, 16.8
0x00C   PITCH          RW      23:0    0           radius advance per turn, cells, 8.16
0x010   CENTER_X       RW      23:0    0           spiral center x, cells, 16.8
0x014   CENTER_Y       RW      23:0    0           spiral center y, cells, 16.8
0x018   PIXEL_STEP     RW      10:0    0x400       radial step magnitude S, cells per pixel,
                                                   0.10, specified from 256 to 1024
0x01C   DRAIN_LAG      RW      9:0     0x010       D, signed 8.2, reset value 4.0
0x020   READOUT_DELAY  RW      5:0     0x10        sensor lead, cycles, specified 16 to 40
0x024   ALPHA          RW      15:0    0           tracker gain, 0.16
0x028   BETA           RW      15:0    0           tracker rate gain, 0.16
0x02C   TRACK_RADIUS   RW      15:0    0           smallest tracked radius, integer cells
0x040   STRIPS         RO      15:0    0           complete strips
0x044   DROPPED        RO      15:0    0           strips dropped or aborted by the checks
0x048   NO_POSITION    RO      15:0    0           strips dropped without a matching sample
0x04C   STALE          RO      15:0    0           samples discarded for age
0x050   OVERFLOW       RO      15:0    0           samples dropped at a full queue
0x054   CORRECTION     RO      23:0    0           radius correction c, signed 16.8 cells
0x058   RATE           RO      23:0    0           correction rate, signed 8.16 cells per turn
0x05C   PEAK           RO      31:16   0           turns since rst_n, saturating at 0xFFFF
                               10      0           E, the last turn had no measured vertex
                               9:0     0           V, the last vertex, signed, 1/64 lag
0x0FC   ID             RO      31:0    0x7DA00001  block identifier
======  =============  ======  ======  ==========  ===========================================

CORRECTION and RATE are not sign-extended above bit 23.

8.3 STATUS
~~~~~~~~~~

The STATUS fields are listed below. Writing 1 to a W1C bit clears it, and
writing 1 to any of bits 7:4 clears all four saturated flags through
``bc.clear``. Writing 0 has no effect, and writes to the RO bits of STATUS are
ignored without an error.

====  ============  ======  ==================================================================
Bit   Field         Access  Meaning
====  ============  ======  ==================================================================
0     ready         RO      every partition has ended its zero sweep and the configuration
                            copy requested at the end of rst_n has landed
1     flush_busy    RO      from the fall of the clk copy of enable until every partition's
                            end-of-scan sweep has ended
2     overspeed     W1C     sticky, the scan advanced more than 1/6 cell between accepted strips
3     strip_error   W1C     sticky, a strip was dropped or aborted by the checks of section 5.3
7:4   saturated     W1C     sticky, bit 4+c for u_chan<c>, an update saturated
8     tracking      RO      tracking is allowed now (section 13.8)
====  ============  ======  ==================================================================

8.4 Copies Between the Clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

CTRL and R0 to TRACK_RADIUS are copied from the ``pclk`` domain to the
``clk`` domain as one set by a toggle request and acknowledge handshake. A
write to any of them starts a copy, and a write during a copy starts another
after it. A copy carries the registers as they are in the ``pclk`` cycle in
which it starts. The clear requests of a STATUS write travel with the next
copy, and a STATUS write that sets a W1C bit starts one. A copy lands whole
in one ``clk`` cycle. STATUS, the counters, CORRECTION, RATE and PEAK are
copied back from the ``clk`` domain continuously, as one snapshot taken in one
``clk`` cycle.

With both domains out of reset, a write lands in the ``clk`` domain at most
16 ``pclk`` periods after its access phase, and a status read returns a
snapshot taken at most 16 ``pclk`` periods earlier. Software that clears
CTRL.enable therefore waits 32 ``pclk`` periods before it polls flush_busy.

A write that finds no copy in flight lands sooner: at most one ``pclk``
period and seven ``clk`` periods after its access phase (80 ns), which
counts one ``pclk`` edge to start the copy, six ``clk`` edges for the copy
and one ``clk`` period of wire delay on its request. No copy is in flight
when no write to CTRL, R0 to TRACK_RADIUS or STATUS came in the 8 ``pclk``
periods before the access phase, and both domains have been out of reset
for 16 ``pclk`` periods.

After ``presetn`` rises, the ``pclk`` domain leaves reset on its second edge
and starts the copy of the defaults on its third. The defaults therefore land
at most 3 ``pclk`` periods and 7 ``clk`` periods after the rise (120 ns),
which counts six ``clk`` edges for the copy and one ``clk`` period of wire
delay on its request. After ``rst_n`` rises, the full copy lands on the
eighth ``clk`` edge after the rise (68 ns), two for the reset synchronizer
and six for the copy, because the ``pclk`` side starts it while ``rst_n`` is
still low.

A snapshot taken in a given ``clk`` cycle holds every event that reaches the
status values in that cycle or earlier. The following table gives the number
of ``clk`` cycles from an event to the first cycle whose snapshot holds it.

======================================  =================================  =======
Event                                   Value                              Cycles
======================================  =================================  =======
pixel 3 of a complete strip on pix\_    STRIPS                             3
first or aborting pixel on pix\_        DROPPED, NO_POSITION, strip_error  3
first pixel of an accepted strip        overspeed                          6
age discard or full-queue drop (6.2)    STALE, OVERFLOW                    2
saturating pixel of channel c on pix\_  saturated, bit 4+c of STATUS       10 + 2c
landing cycle of a fall of enable       flush_busy                         1
======================================  =================================  =======

The saturated flags of ``u_chan1`` to ``u_chan3`` take 2, 4 and 6 cycles
longer than that of ``u_chan0``, because each partition adds one cycle to the
pixel's way east and one to the flag's way back on the status lanes. PEAK,
CORRECTION and RATE follow the cycles of section 13.7.

The ``clk`` domain applies a landed copy in its landing cycle, as listed
below. A strip in flight keeps the position, step and trailing point that it
was given.

=======================================  ==================================================
Values                                   Applied
=======================================  ==================================================
R0, PITCH, DRAIN_LAG (sense of f, 13.2)  to samples captured in the landing cycle or later,
                                         a sample keeps the values of its capture cycle
PIXEL_STEP (position path),              to samples captured up to 12 (PIXEL_STEP) or 13
CENTER_X, CENTER_Y                       (CENTER_X, CENTER_Y) cycles before the landing
                                         cycle or later (section 6.2)
PIXEL_STEP (drain index S),              to strips whose first pixel is on pix\_ in the
DRAIN_LAG                                landing cycle or later
READOUT_DELAY                            to lookups and age checks from the second cycle
                                         after the landing cycle on
enable                                   to starts from the landing cycle on, a rise
                                         restarts the correlator, a fall starts the flush
track_enable, ALPHA, BETA,               at the next tracker update, PITCH (adv) in the
TRACK_RADIUS, PIXEL_STEP (M),            next peak window
PITCH (adv)
STATUS clears                            in the landing cycle
=======================================  ==================================================

Because the landing cycle depends on the phase of the two clocks, a sample or
strip near it may use either the old or the new values. A testbench changes
these values only while CTRL.enable is 0 or allows both outcomes.

9. Resets
---------

9.1 Assertion and Release
~~~~~~~~~~~~~~~~~~~~~~~~~

Both resets assert asynchronously and reach every flop of their domain, in
the top and in the partitions. ``rst_n`` is synchronized once in the top. The
top's ``clk`` logic leaves reset on the second rising edge of ``clk`` after
``rst_n`` rises, and the partitions leave reset together a fixed number of
edges later through a reset pipeline of equal depth. ``presetn`` is
synchronized in the ``pclk`` domain in the same way. While ``test_mode`` is 1
both synchronizers are bypassed and the partitions take ``rst_n`` from the
port.

9.2 Each Reset Alone
~~~~~~~~~~~~~~~~~~~~

Each reset acts on its own domain alone. The other domain keeps its state,
and a handshake in flight is abandoned on both sides. After either reset the
two domains return to step, so that the ``clk`` copy equals the APB registers
and the status reads follow the ``clk`` domain, and no partial copy is
applied. The effect of each reset is given below.

======================  ====================================  ====================================
Item                    rst_n alone                           presetn alone
======================  ====================================  ====================================
APB registers           kept, writes accepted                 defaults, then copied to clk
APB transfers           completed normally                    none, pready 0
Status reads            the last copied values until the      0 until the first copy lands
                        first copy after rst_n lands
clk configuration       reset values, full copy requested     kept until the defaults land, then
                        when rst_n ends                       enable falls and the flush runs
Counters, flags,        cleared                               kept
turns, tracker, queue
Partitions              zero sweep of the 512 addresses of    kept
                        each bank, ready 0 until it ends
                        519 clk cycles after the top leaves
                        reset (2 in the reset pipeline, 512
                        in the sweep, 5 in status registers)
Strip input             closed until ready and the copy       open until the defaults land
                        has landed
Cells in flight         lost, cell_valid 0                    emitted
History SRAMs           kept, unused before two turns         kept
======================  ====================================  ====================================

9.3 First Cycle After a Reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``presetn`` the first access phase with ``apb_pready`` 1 completes
normally. A write in that cycle starts its copy after the copy of the
defaults, so the ``clk`` domain ends with the written value.

After ``rst_n`` an encoder sample in the first cycle after the top leaves
reset is captured and sets the previous angle for the turn detection. The
strip input is still closed, so its entry never enters the queue and is not
counted in STALE (section 6.2). A start in that cycle is ignored and not
counted for the same reason.

9.4 Minimum Lengths
~~~~~~~~~~~~~~~~~~~

``rst_n`` must stay low for at least 16 ``clk`` cycles and ``presetn`` for at
least 4 ``pclk`` periods, so that the other domain sees the reset and returns
its side of each handshake to its reset level.

10. End of Scan
---------------

When the ``clk`` copy of CTRL.enable falls, STATUS.flush_busy rises and the
top waits until 14 cycles after the landing cycle of the fall, for the
accepted strips to reach the grid, and until every partition is ready. It
then sends ``bc.flush``. Each partition reads all 2048
(bank, address) pairs one per cycle, emits every nonzero cell and clears it.
The coordinates of a cell are those congruent to its bank and address that
lie nearest the position of the latest strip (``pos_x``, ``pos_y``). With
X0 = floor(pos_x) - 32, Y0 = floor(pos_y) - 16, and the cell's residues mx =
2 address[4:0] + bank[0] and my = 2 address[8:5] + bank[1], the cell is
emitted at x = X0 + ((mx - X0) mod 64) and y = Y0 + ((my - Y0) mod 32), both
modulo 65,536. A partition's ``busy`` stays 1 until its sweep has read the
last pair and its output queue is empty.

flush_busy falls in the ``clk`` domain at most 2070 cycles after the cycle in
which the top's broadcast word carries ``bc.flush``. ``u_chan3`` receives it 4
cycles later and reads for 2048 cycles. Its ``busy`` falls 7 cycles after the
last read, once the read pipeline and the output queue are empty, and reaches
the top 5 cycles later. The top then holds flush_busy for 6 more cycles, so
that the last cells of the other partitions reach the east edge.
Starts are judged again at most 2084 cycles after the landing cycle of the
fall, once every partition is ready.

No strip is accepted while flush_busy is 1, even if CTRL.enable is 1 again.
When flush_busy reads 0, every cell of the sweep has left the ``cell_``
ports. A cell lying outside the 64 x 32 window would appear at the aliased
coordinates. The drain leaves no such cell when the scan keeps within the
limits of section 13.4. Every fall of the ``clk`` copy of enable starts a
flush, including the one caused by ``presetn``.

11. Requests That Meet
----------------------

Where two requests can meet on one address or resource, the outcome is given
in the following table.

===============  ================================  ==================================================
Resource         Requests                          Outcome
===============  ================================  ==================================================
Bank cell        read with one or two writes to    Both are forwarded by address, newest first,
                 the same cell pending             so every update adds to the latest value.
Bank cell        two pending writes                The newer wins. It already contains the older.
Bank cell        pixel update and drain clear      Slot order. The drain sees every update of
                                                   earlier slots, a later update adds to zero.
Bank cell        update and end-of-scan read       Cannot meet, no strip is accepted during the flush.
Bank cell        drain and zero sweep              Drains during the sweep are dropped.
Bank port A      pixel reads and drain read        One per cycle by slot. The four cells of a pixel,
                                                   and of a drain block, lie in four banks.
History word     read and write of one bin         Read once and held on entering the bin, then the
                                                   first strip writes its half. Later strips of the
                                                   bin use the held copy.
History word     the two bins of one word          The second bin reads the word afresh and uses its
                                                   own half only.
Position queue   arrival and removal in a cycle    Removals first, then the arrival is judged.
Position queue   two entries inside the window     The older is taken, the younger ages out.
Strip checks     new first inside a strip          Abort, then a spacing drop, DROPPED counts two.
Configuration    write while a copy is in flight   A second copy follows, the last write always lands.
Configuration    copy landing and strip in flight  The strip keeps its values (section 8.4).
STATUS flag      clear landing and a set in the    Set wins.
                 same cycle or later
saturated flag   clear landing in cycle L and a    Set wins. A saturating pixel before cycle L - 6
                 saturating pixel on ``pix_`` in    is cleared, and one after it sets the flag again.
                 cycle L - 6
Counter          several events in one cycle       Each is counted, the counter holds at 0xFFFF.
APB              transfer during presetn           pready is 0, no transfer.
APB              transfer during rst_n alone       Accepted, writes land after rst_n ends.
Output queue     drain block and flush sweep       Cannot meet, the drain stops during the sweep.
Output queue     four cells of one drain block     Enter together, leave one per cycle, order free.
Peak window      wrap inside an open window        Closes a turn without correlated strips, no update.
Flush            fall of enable in the zero sweep  The flush waits until every partition is ready.
Flush            rise of enable during the flush   No strip until flush_busy falls.
Flush            fall of enable during a flush     Another flush follows it, and flush_busy stays 1
                                                   until that one ends.
===============  ================================  ==================================================

12. Scan and Test
-----------------

The modes are set by ``test_mode`` and ``scan_en`` as listed below. Both
clocks run at 25 MHz in shift mode.

==========  =========  =======  ==================================================
Mode        test_mode  scan_en  Behaviour
==========  =========  =======  ==================================================
func        0          0        normal operation
shift       1          1        chains shift, SRAM enables (MEN) held low,
                                clock gates open, reset synchronizers bypassed
capture     1          0        one functional edge, reset synchronizers bypassed
==========  =========  =======  ==================================================

Holding MEN low keeps shifting from writing the SRAMs. Because the partitions
take ``rst_n`` from the port in test mode, shifting the reset pipeline cannot
reset them. Both resets are needed after scan before functional use.

The top's seven chains are listed below. Each partition has four chains
from ``scan_in[3:0]`` on its west edge to ``scan_out[3:0]`` on its east edge.
In the RTL ``scan_out`` is tied to 0, and the chains are inserted in the flow.

=====  ================================================================
Chain  Content
=====  ================================================================
0..3   top clk flops, then chain c of u_chan0, u_chan1, u_chan2, u_chan3
4..5   further top clk flops
6      pclk flops
=====  ================================================================

13. Arithmetic
--------------

13.1 Conventions
~~~~~~~~~~~~~~~~

The reference model and the RTL follow this section bit for bit. ``>>>`` is
an arithmetic shift to the right, which floors, and ``>>`` a logical shift of
an unsigned value. Products are exact, and every sum wraps at its stated
width. signed(v) is v read as a two's complement number of its width.

13.2 Spiral Radius
~~~~~~~~~~~~~~~~~~

For a sample captured with turn count ``turns`` (section 6.1) and correction
c in force (signed, 16 fraction bits, section 13.8, of which CORRECTION shows
c >>> 8)::

   f      = enc_angle                      when DRAIN_LAG >= 0
   f      = (2^22 - 1) - enc_angle         when DRAIN_LAG < 0
   r16    = (R0 << 8) + PITCH * turns + ((PITCH * f) >> 22) + c
                                           signed 40 bits, 16 fraction bits
   radius = (r16 >>> 8) mod 2^24           unsigned 16.8

The angle term keeps the radius continuous across the wrap. A radius that
stepped by PITCH at the wrap would move the trailing points outward by up to
2 cells and strand the last cells of the old turn.

13.3 CORDIC
~~~~~~~~~~~

The radius vector, the radial step and the unit vector of a sample point
along one direction, so the CORDIC turns a unit vector alone, in rotation
mode for 22 iterations, and the position and the step are products of that
vector. With a = ``enc_angle``::

   qd = ((a + 2^19) >> 20) mod 4
   z  = signed(a[19:0]) * 16                       27 bits, units of 2^-26 turn

The angle constants are T_i = round(atan(2^-i) / (2 pi) * 2^26), from T_0 =
8388608 to T_21 = 5. The gain constant is KU = 40752055, which is 2^26 times
the product of 1 / sqrt(1 + 2^-2i) over i = 0 to 21 (40,752,054.6), rounded.

The vector starts on the axis of the quadrant, as a signed 28-bit value with
26 fraction bits::

   (x, y) = (KU, 0), (0, KU), (-KU, 0) or (0, -KU)    for qd = 0, 1, 2 or 3

Iteration i, for i = 0 to 21, is::

   if z >= 0:  x' = x - (y >>> i)   y' = y + (x >>> i)   z' = z - T_i
   else:       x' = x + (y >>> i)   y' = y - (x >>> i)   z' = z + T_i

After iteration 21 the unit vector is E = (x >>> 4, y >>> 4), signed 24 bits
with 22 fraction bits, and the results are::

   pos_x  = (CENTER_X + ((radius * Ex + 2^21) >>> 22)) mod 2^24
   pos_y  = (CENTER_Y + ((radius * Ey + 2^21) >>> 22)) mod 2^24
   step_x = (PIXEL_STEP * Ex + 2^21) >>> 22        s1.10
   step_y = (PIXEL_STEP * Ey + 2^21) >>> 22
   e_x    = (Ex + 2^11) >>> 12                     s1.10
   e_y    = (Ey + 2^11) >>> 12

No sum of this section wraps. Before iteration i (i of 1 or more) the
residual satisfies abs(z) <= T_(i-1), so the angle path can narrow from
stage to stage. The bound follows from abs(z) <= T_0 at the start and
T_(i-1) <= 2 T_i, except at i = 17 and 19, where T_(i-1) = 2 T_i + 1 and the
reference model shows it for every start residual. abs(x) and abs(y) never
exceed 2^26 + 8, which the model shows for every angle.

13.4 Trailing Point and Overspeed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drain index u_idx is 0 after ``rst_n``. Every accepted strip, aborted
strips included, uses u_idx and then advances it by one, modulo 6. With S = PIXEL_STEP and
D = signed(DRAIN_LAG) at the strip's first pixel::

   u_q10   = {-1024, 0, S, 2S, 3S, 3S + 1024}[u_idx]
   drain_x = (pos_x + ((u_q10 * e_x) >>> 12) + ((D * step_y) >>> 4)) mod 2^24
   drain_y = (pos_y + ((u_q10 * e_y) >>> 12) - ((D * step_x) >>> 4)) mod 2^24

For every accepted strip other than the first after ``rst_n`` and the first
after a rise of enable, ddx = signed(pos_x - prev_pos_x) and ddy likewise, as
24-bit values, with prev_pos the position of the previous accepted strip.
overspeed is set when abs(ddx) >= 256, abs(ddy) >= 256 or ddx^2 + ddy^2 > 1820
(1/6 cell is 42.7 in units of 2^-8 cell, and 42.7^2 = 1820).

The drain reads every updated cell and no live cell while the advance stays
within 1/6 cell per strip, D x S / 4096 lies between 3 and 8 cells, D has the
sign of the rotation sense and the radius is at least 64 cells.

13.5 Pixel Split and Bank Update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pixel k of a strip, with step_x and step_y sign-extended::

   x  = (pos_x + ((k * step_x) >>> 2)) mod 2^24    ix = x[23:8]   fx = x[7:5]
   y  = (pos_y + ((k * step_y) >>> 2)) mod 2^24    iy = y[23:8]   fy = y[7:5]

The four weights sum to 64::

   w(ix, iy)     = (8 - fx) (8 - fy)      w(ix + 1, iy)     = fx (8 - fy)
   w(ix, iy + 1) = (8 - fx) fy            w(ix + 1, iy + 1) = fx fy

Cell (cx, cy) lives in bank {cy[0], cx[0]} at address {cy[4:1], cx[5:1]}, so
the four banks hold a 64 x 32 window of the grid that wraps. An update with
pixel value p and weight w computes::

   sum' = sum + ((p * w) >> 4)
   wgt' = wgt + w

If sum' > 2^20 - 1 or wgt' > 4095, the cell is written back unchanged and the
partition's saturated flag is set. An update with w = 0 writes the cell back
unchanged. A drain or end-of-scan read writes 0.

13.6 Correlator
~~~~~~~~~~~~~~~

The correlator sample k of a complete strip is::

   n_k = ((p_0k + p_1k + p_2k + p_3k) >> 6) - 128      signed 8 bits, p_ck pixel k of channel c

The strip's bin is ``enc_angle[21:11]`` of its sample. The bin selects
history SRAM bin[10], address bin[9:1] and half bin[0], which occupies bits
32 half + 31 to 32 half of the 64-bit word, with sample k in bits 8k+7 to 8k
of the half. A complete strip whose bin differs from the previous complete
strip's (or the first since a restart) reads the word once, holds its half as
o_0 to o_3, and writes n_0 to n_3 into that half with the bit mask. Later
strips of the same bin use the held half and write nothing.

The strip's angle offset is bits 10:0 of the scan angle f of its sample
(section 13.2), which grows along the scan in either sense because DRAIN_LAG
gives the sense (section 6.1). The strip that reads the word holds its
offset as g_0.

A restart happens at ``rst_n`` and in the cycle after the landing cycle of a
copy that raises the ``clk`` copy of enable. It clears the sums, the advance
sum and the count of correlated strips, forgets the previous bin, cancels and
ends a peak window whose result has not been taken (section 13.7), and sets
the scan turn count to 0. The scan turn count counts the wraps that reach the
correlator since the restart and saturates at 2. A wrap reaches the
correlator 2 cycles after its sample on ``enc_``, and a wrap that reaches it
in the cycle of a restart is not counted and opens no window. A restart by
enable lets a tracker update already running complete and keeps M, c, rate
and PEAK. ``rst_n`` clears them (section 13.8).

A complete strip whose pixel 3 is on ``pix_`` in cycle p is correlated when
all of the following hold:

- the scan turn count, over the wrap samples on ``enc_`` before cycle p, is
  2,
- p lies in no peak window (section 13.7),
- fewer than 65,535 strips have been correlated since the sums last
  cleared.

The MAC row takes the cycles per strip given below. Complete strips are at
least 4 cycles apart, so the row is always free for the next strip and
every strip that meets the conditions above is correlated.

===========  ================
MAC_COLUMNS  Cycles per strip
===========  ================
4, 5         4
6, 7         3
8 to 12      2
===========  ================

A strip that is not correlated still reads and writes the history as above.
For lag l = -8 to 7 (1/8 pixel) the old sample is interpolated at position
2 + l/8 to half an LSB::

   P = 16 + l      b = P >> 3      f = P & 7
   w(l) = ((8 - f) o_b + f o_(b+1) + 2) >>> 2      signed 9 bits, w(l) = 2 o_b when f = 0

Lag -8 reads o_1 alone, lags -7 to -1 read o_1 and o_2, lag 0 reads o_2
alone, and lags 1 to 7 read o_2 and o_3. o_0 and n_1 to n_3 take no part. A
correlated strip adds to every lag, and to the advance sum A::

   S(l) += w(l) (4 n_0 - w(l))                     S signed 35 bits
   A    += (offset - g_0) mod 2^11                 A unsigned 27 bits

w(l) (4 n_0 - w(l)) lies between -195,584 and +65,536, and A gains at most
2,047 per strip, so no sum wraps within 65,535 strips.

13.7 Peak
~~~~~~~~~

A wrap sample on ``enc_`` in cycle w, with no peak window open, closes the
turn and opens a peak window from cycle w to cycle w + 1537. Strips whose
pixel 3 is on ``pix_`` before cycle w belong to the closed turn. Strips whose
pixel 3 is on ``pix_`` in cycles w to w + 1537 are not correlated, though
they write the history, and the first strip correlated after the window,
with pixel 3 in cycle w + 1538 or later, is the first of the next turn. A
wrap sample in cycles w + 1 to w + 1537 falls inside the window. It counts
as a turn and closes a turn without correlated strips, and it opens no
window and changes neither the running search, PEAK nor the tracker.

The result of the window is taken in cycle w + 1539. A restart in cycle
w + 1538 or earlier cancels the window, so PEAK and the tracker stay
unchanged. A later restart leaves the result and its update to
complete. The events of one window are listed below, in ``clk`` cycles from
cycle w.

===========  =================================================================
Cycle        Event
===========  =================================================================
w            wrap sample on ``enc_``, first cycle in which pixel 3 of a strip
             is not correlated
w + 1537     last cycle in which pixel 3 of a strip is not correlated
w + 1538     pixel 3 of a strip is correlated again, into the next turn
w + 1539     result taken, with the tracking conditions (section 13.8)
w + 1540     the ``clk`` copy of PEAK[10:0] holds V and E
w + 1897     CORRECTION and RATE hold the updated c and rate (section 13.8)
===========  =================================================================

PEAK takes V and E only if the closed turn has at least one correlated
strip (N >= 1). An APB read returns the new values once the status copy of
section 8.4 has carried them.

The peak is fitted on each side of lag 0 with the sums Y_k, k = 0 to 7,
taken from lags -7 to 0 on the left (Y_k = S(k - 7)) and from lags 0 to 7
on the right (Y_k = S(k)). Lag -8 takes no part. Each side forms::

   D    = sum over k of (2k - 7) Y_k                                   signed 39 bits
   C    = sum over k of q_k Y_k,  q = (7, 1, -3, -5, -5, -3, 1, 7)     signed 39 bits
   V    = clamp(32 h + floor((128 D - C) / (-2 C)), lo, hi)             when C < 0
   Vf   = clamp(2048 h + floor((8192 D - C) / (-2 C)), 64 lo, 64 hi)   when C < 0, signed 16 bits
   R    = V (C (V + 64 o) + 128 D)                                      unsigned 55 bits

with h = -7, o = 7, lo = -448 and hi = 0 on the left and h = 7, o = -7,
lo = 0 and hi = 448 on the right. The quotient is exact before the clamp,
so a divider may stop once its result passes the clamp. V and Vf are the
side's vertex rounded half up to 1/64 and to 1/4096 lag, and R is the rise
above lag 0 at V, which is never negative. One division gives both: with F
= floor(8192 D / (-C)), V = (2048 h + (F >>> 1) + 32) >>> 6 and Vf = (4096 h +
F + 1) >>> 1 before their clamps. A side with C >= 0 gives Vf = 0, V = 0
and R = 0. The side with the larger R is taken,
with its Vf and V, and E = 1 when V is that side's outer limit (-448 or
448). When both sides give R = 0 and both have C < 0, the fit of each side
is highest at lag 0 within its own lags, and the turn is at rest: V = 0,
Vf = 0, E = 0, and the tracker's step is 0 (Z = 1, section 13.8). A right
vertex at exactly +1/128 lag gives V = 1 and R = 0, so it is at rest when
the left side is concave and has no peak when it is not. In every other
turn whose sides give the same R, the turn has no peak: Vf = 0, V = 0 and
E = 1.

13.8 Tracker
~~~~~~~~~~~~

M, c and rate are signed 40 bits with 16 fraction bits, are 0 after
``rst_n`` and keep their values through a restart by enable. When the window
of a wrap in cycle w takes a peak Vf, V, E with tracking allowed and N >= 1
strips correlated in the closed turn, the tracker computes the following
lines in order, each with the values of the lines above::

   adv  = (PITCH * floor((A << 8) / N) + 2^29) >> 30
   step = rate                                     when E = 1
   step = 0                                        when Z = 1
   step = ((Vf * PIXEL_STEP) >>> 9) - adv          otherwise
   M    = M + step
   cp   = c + rate
   res  = M - cp
   c    = c + clamp(cp + ((ALPHA * res) >>> 16) - c, -16384, 16384)
   rate = clamp(rate + ((BETA * res) >>> 16), -16384, 16384)

PITCH is unsigned 8.16 cells per turn, PIXEL_STEP unsigned 0.10 cells per
pixel, and ALPHA and BETA unsigned 0.16. adv is below 2^13. A turn whose
vertex lies on an outer limit, or which has no peak, is not measured, and M
then advances by the tracked rate. A turn at rest leaves M as it is. The change of c in one update is held to
1/4 cell, because a larger jump of the radius can leave a cell behind the
trailing points, and rate is held to the same 1/4 cell per turn, so that
turns that are not measured cannot drive it beyond what c can follow.

Tracking is allowed when track_enable is 1, at least two wraps have been
counted since ``rst_n``, and radius >= TRACK_RADIUS << 8.
The conditions are taken in cycle w + 1539, with the radius of the latest
sample on ``enc_`` up to cycle w + 1536, because the radius is registered
three edges after the sample's cycle on ``enc_``. adv reads PITCH in cycles
w + 16 to w + 1539, and the update reads PIXEL_STEP, ALPHA and BETA bit by
bit in cycles w + 1540 to w + 1896, so a copy that changes them in those
cycles gives an update with a mix of old and new values. The new c and rate
appear together in cycle w + 1897, and samples on ``enc_`` in cycle w + 1897
or later use the new c. CORRECTION reads bits 23:0 of c >>> 8, and RATE
reads bits 23:0 of rate.
