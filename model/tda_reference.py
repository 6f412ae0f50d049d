# ============================================================================
# tda_reference.py
# Bit-exact reference model of the aligner block
# ============================================================================

from collections import namedtuple

import tda_geometry as geo

# ============================================================================
# Register map
# ============================================================================

CTRL = 0x000
STATUS = 0x004
R0 = 0x008
PITCH = 0x00C
CENTER_X = 0x010
CENTER_Y = 0x014
PIXEL_STEP = 0x018
DRAIN_LAG = 0x01C
READOUT_DELAY = 0x020
ALPHA = 0x024
BETA = 0x028
TRACK_RADIUS = 0x02C
STRIPS = 0x040
DROPPED = 0x044
NO_POSITION = 0x048
STALE = 0x04C
OVERFLOW = 0x050
CORRECTION = 0x054
RATE = 0x058
PEAK = 0x05C
ID = 0x0FC

ID_VALUE = 0x7DA00001

CONFIG_FIELDS = {
    CTRL:          (0x3, 0),
    R0:            (0xFFFFFF, 0),
    PITCH:         (0xFFFFFF, 0),
    CENTER_X:      (0xFFFFFF, 0),
    CENTER_Y:      (0xFFFFFF, 0),
    PIXEL_STEP:    (0x7FF, 0x400),
    DRAIN_LAG:     (0x3FF, 0x010),
    READOUT_DELAY: (0x3F, 0x10),
    ALPHA:         (0xFFFF, 0),
    BETA:          (0xFFFF, 0),
    TRACK_RADIUS:  (0xFFFF, 0),
}

READ_ONLY = (STRIPS, DROPPED, NO_POSITION, STALE, OVERFLOW, CORRECTION, RATE, PEAK, ID)

STATUS_READY = 1 << 0
STATUS_FLUSH_BUSY = 1 << 1
STATUS_OVERSPEED = 1 << 2
STATUS_STRIP_ERROR = 1 << 3
STATUS_SATURATED_SHIFT = 4
STATUS_TRACKING = 1 << 8

# ============================================================================
# Timing
# ============================================================================

CHANNELS = 4
STRIP_PIXELS = 4
FRAME_CYCLES = 5
QUEUE_DEPTH = 8
CORRELATION_LIMIT = 65535
COUNTER_LIMIT = 0xFFFF
CORRECTION_STEP_LIMIT = 1 << 14
LAGS = tuple(range(-8, 8))
MAC_COLUMNS = 4

# Peak window and tracker update, in cycles from the wrap sample on enc_
PEAK_WINDOW = 1538
TRACK_DECISION = 1539
TRACK_UPDATE = 1897

# Cells drained this many cycles before rst_n may be lost with the output path
RESET_LOSS_WINDOW = 40


def signed_field(value, bits):
    return geo.wrap_signed(value, bits)


def xorshift32(value):
    value ^= (value << 13) & 0xFFFFFFFF
    value ^= value >> 17
    value ^= (value << 5) & 0xFFFFFFFF
    return value & 0xFFFFFFFF


def stream_pixel(value):
    pixel = (value >> 8) & 0xFFF
    return 0xFFE if pixel == 0xFFF else pixel


class ScenarioError(Exception):
    """A stimulus that leaves the specified behaviour open."""


# ============================================================================
# Widths
# ============================================================================

class WidthError(OverflowError):
    """A value beyond the width that the interface specification gives it."""


def check_signed(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise WidthError(f"{name} {value} exceeds signed {bits} bits")
    return value


def check_unsigned(value, bits, name):
    if not 0 <= value < (1 << bits):
        raise WidthError(f"{name} {value} exceeds unsigned {bits} bits")
    return value


def check_range(value, low, high, name):
    if not low <= value <= high:
        raise WidthError(f"{name} {value} outside {low} to {high}")
    return value


# ============================================================================
# Correlator arithmetic
# ============================================================================

SAMPLE_BITS = 8
ENTRY_BITS = 9
SUM_BITS = 35
ADVANCE_SUM_BITS = 27
OFFSET_BITS = 11
VERTEX_BITS = 10
FINE_BITS = 16
FIT_BITS = 39
RISE_BITS = 55
ADVANCE_BITS = 13
PRODUCT_LOW = -195584
PRODUCT_HIGH = 65536

# Peak fit per side: first fitted lag, centre h and offset o of lag 0 in
# half lags, and the vertex limits in 1/64 lag
PEAK_SIDES = (
    (-7, -7, 7, -448, 0),
    (0, 7, -7, 0, 448),
)
SLOPE_WEIGHTS = (-7, -5, -3, -1, 1, 3, 5, 7)
CURVATURE_WEIGHTS = (7, 1, -3, -5, -5, -3, 1, 7)
EDGE_VERTICES = (-448, 448)

SideFit = namedtuple("SideFit", "slope curvature vertex rise fine")


def correlator_sample(pixels):
    """Signed 8-bit sample of one pixel index summed over the channels."""
    return check_signed((sum(pixels) >> 6) - 128, SAMPLE_BITS, "sample")


def mac_row_cycles(columns=MAC_COLUMNS):
    """Cycles that the MAC row takes per strip."""
    return -(-16 // columns)


def interpolated(old, lag):
    """w(lag), the old sample at position 2 + lag/8 in half LSBs."""
    position = 16 + lag
    base = position >> 3
    fraction = position & 7
    exact = (8 - fraction) * old[base] + (fraction * old[base + 1] if fraction else 0)
    return check_signed((exact + 2) >> 2, ENTRY_BITS, f"w({lag})")


def strip_increments(new, old):
    """Per-lag w (4 n_0 - w) of one strip, lags -8 to 7."""
    result = []
    for lag in LAGS:
        entry = interpolated(old, lag)
        product = entry * ((new[0] << 2) - entry)
        result.append(check_range(product, PRODUCT_LOW, PRODUCT_HIGH, f"product at lag {lag}"))
    return result


def angle_offset(angle, descending):
    """Bits 10:0 of the scan angle f of a sample."""
    if descending:
        angle = (1 << 22) - 1 - angle
    return angle & ((1 << OFFSET_BITS) - 1)


def advance_increment(offset, first_offset):
    """Angle advance of a strip over its bin's first strip, mod 2^11."""
    return (offset - first_offset) % (1 << OFFSET_BITS)


def fit_side(levels, centre, origin, low, high):
    slope = check_signed(sum(weight * value for weight, value in zip(SLOPE_WEIGHTS, levels)),
                         FIT_BITS, "D")
    curvature = check_signed(
        sum(weight * value for weight, value in zip(CURVATURE_WEIGHTS, levels)), FIT_BITS, "C")
    if curvature >= 0:
        return SideFit(slope, curvature, 0, 0, 0)
    vertex = 32 * centre + (128 * slope - curvature) // (-2 * curvature)
    vertex = min(max(vertex, low), high)
    fine = 2048 * centre + (8192 * slope - curvature) // (-2 * curvature)
    fine = check_signed(min(max(fine, 64 * low), 64 * high), FINE_BITS, "Vf")
    rise = vertex * (curvature * (vertex + 64 * origin) + 128 * slope)
    return SideFit(slope, curvature, vertex, check_unsigned(rise, RISE_BITS, "R"), fine)


def fit_peak(sums):
    """Peak of the 16 sums of lags -8 to 7.

    Returns (V, E, (left, right)), V in 1/64 lag, E set when V is its side's
    outer limit or the turn has no peak, and each side as SideFit(D, C, V, R,
    Vf) with Vf in 1/4096 lag.
    """
    if len(sums) != len(LAGS):
        raise ValueError(f"{len(sums)} sums instead of {len(LAGS)}")
    for lag, value in zip(LAGS, sums):
        check_signed(value, SUM_BITS, f"S({lag})")
    sides = tuple(fit_side(sums[first + 8:first + 16], centre, origin, low, high)
                  for first, centre, origin, low, high in PEAK_SIDES)
    left, right = sides
    if at_rest(sides):
        return 0, False, sides
    if left.rise == right.rise:
        return 0, True, sides
    vertex = left.vertex if left.rise > right.rise else right.vertex
    check_signed(vertex, VERTEX_BITS, "V")
    return vertex, vertex in EDGE_VERTICES, sides


def at_rest(sides):
    """Both sides concave with no rise: the vertex lies at lag 0."""
    left, right = sides
    return (left.rise == 0 and right.rise == 0
            and left.curvature < 0 and right.curvature < 0)


def fine_vertex(sides):
    """Vf of the side that fit_peak takes, 0 for a turn at rest or without a peak."""
    left, right = sides
    if at_rest(sides) or left.rise == right.rise:
        return 0
    return left.fine if left.rise > right.rise else right.fine


def mean_advance(advance_sum, count, pitch):
    """adv, the mean advance of the correlated strips in cells, 16 fraction bits."""
    check_unsigned(advance_sum, ADVANCE_SUM_BITS, "A")
    check_range(count, 1, CORRELATION_LIMIT, "N")
    advance = (pitch * ((advance_sum << 8) // count) + (1 << 29)) >> 30
    return check_unsigned(advance, ADVANCE_BITS, "adv")


def tracker_step(fine, edge, advance, pixel_step, rate, rest=False):
    """Step of the measured offset M for one update, from Vf in 1/4096 lag."""
    if edge:
        return rate
    if rest:
        return 0
    return ((fine * pixel_step) >> 9) - advance


# ============================================================================
# Model
# ============================================================================

class QueueEntry:
    def __init__(self, capture, arrival, geometry, angle, descending=False):
        self.capture = capture
        self.arrival = arrival
        (self.pos_x, self.pos_y, self.step_x, self.step_y,
         self.unit_x, self.unit_y) = geometry
        self.angle = angle
        self.bin = (angle >> 11) & 0x7FF
        self.offset = angle_offset(angle, descending)


class Strip:
    def __init__(self, start, entry, tag):
        self.start = start
        self.entry = entry
        self.tag = tag
        self.pixels = []
        self.drain = None


class Emission:
    def __init__(self, channel, x, y, data, time, contributors, optional=False):
        self.channel = channel
        self.x = x
        self.y = y
        self.data = data
        self.time = time
        self.first, self.last = contributors
        self.optional = optional


class TdaModel:
    """Cycle-stamped model of the block at its ports.

    Port activity is given cycle by cycle through step(); register accesses and
    resets are applied between cycles, at points where the stimulus keeps the
    outcome independent of the clock phase.
    """

    def __init__(self, arrival_age=14):
        self.arrival_age = arrival_age
        self.registers = {offset: reset for offset, (_, reset) in CONFIG_FIELDS.items()}
        self.emissions = []
        self.history = {}
        self.time = 0
        self.reset_clk_domain(0, lose_cells=False)
        self.apply_copy()

    # ------------------------------------------------------------------------
    # Resets and copies
    # ------------------------------------------------------------------------

    def reset_clk_domain(self, time, lose_cells=True):
        if lose_cells:
            for emission in self.emissions:
                if time - RESET_LOSS_WINDOW <= emission.time <= time and emission.time >= 0:
                    emission.optional = True
        self.config = {offset: reset for offset, (_, reset) in CONFIG_FIELDS.items()}
        self.config[CTRL] = 0
        self.counters = {STRIPS: 0, DROPPED: 0, NO_POSITION: 0, STALE: 0, OVERFLOW: 0}
        self.overspeed = False
        self.strip_error = False
        self.saturated = [False] * CHANNELS
        self.turns = 0
        self.turns_saturating = 0
        self.previous_angle = 0
        self.angle_seen = False
        self.c = 0
        self.rate = 0
        self.measured = 0
        self.peak_vertex = 0
        self.peak_edge = False
        self.update = None
        self.result_time = None
        self.last_wrap = None
        self.sample_radius = self.current_radius()
        self.recent_radii = []
        self.in_flight = []
        self.queue = []
        self.drain_index = 0
        self.skip_overspeed = True
        self.previous_position = None
        self.latest_position = (0, 0)
        self.last_start = None
        self.strip = None
        self.pending_drain = None
        self.grid = [dict() for _ in range(CHANNELS)]
        self.ready = False
        self.flush_busy = False
        self.restart_correlator()
        self.clk_in_reset_until = time

    def restart_correlator(self, landing=None):
        """Restart of the correlator landing in cycle `landing`, None at rst_n.

        The correlator sees wraps 2 cycles after their sample, so a wrap
        sampled in the cycle before the landing still counts and opens a
        window. A window's result taken in the landing cycle or earlier is
        kept.
        """
        self.clear_turn()
        self.previous_bin = None
        self.held = None
        self.first_offset = None
        self.window_end = None
        self.scan_turns = 0
        if landing is None or self.result_time is None or landing < self.result_time:
            self.closed = None
            self.result_time = None
        if landing is not None and self.last_wrap == landing - 1:
            self.scan_turns = 1
            self.window_end = self.last_wrap + PEAK_WINDOW

    def apply_copy(self):
        """Land a full configuration copy in the clk domain."""
        old_enable = self.config[CTRL] & 1
        self.config = dict(self.registers)
        new_enable = self.config[CTRL] & 1
        if new_enable and not old_enable:
            self.restart_correlator(self.time + 1)
            self.skip_overspeed = True
        if old_enable and not new_enable:
            self.flush()

    def zero_sweep_done(self):
        """Partitions ready and the copy requested at the end of rst_n landed."""
        self.ready = True
        self.apply_copy()

    def reset_apb_domain(self):
        self.registers = {offset: reset for offset, (_, reset) in CONFIG_FIELDS.items()}
        self.apply_copy()

    # ------------------------------------------------------------------------
    # APB
    # ------------------------------------------------------------------------

    def apb_write(self, address, data):
        """Write a register; returns the expected pslverr."""
        offset = address & 0xFFC
        if offset in CONFIG_FIELDS:
            mask, _ = CONFIG_FIELDS[offset]
            self.registers[offset] = data & mask
            self.apply_copy()
            return 0
        if offset == STATUS:
            if data & STATUS_OVERSPEED:
                self.overspeed = False
            if data & STATUS_STRIP_ERROR:
                self.strip_error = False
            if data & (0xF << STATUS_SATURATED_SHIFT):
                self.saturated = [False] * CHANNELS
            return 0
        return 1

    def tracking_allowed(self, radius=None):
        if radius is None:
            radius = self.current_radius()
        return bool(self.config[CTRL] & 2) and self.turns_saturating >= 2 and \
            radius >= (self.config[TRACK_RADIUS] << 8)

    def status(self):
        value = STATUS_READY if self.ready else 0
        if self.flush_busy:
            value |= STATUS_FLUSH_BUSY
        if self.overspeed:
            value |= STATUS_OVERSPEED
        if self.strip_error:
            value |= STATUS_STRIP_ERROR
        for channel in range(CHANNELS):
            if self.saturated[channel]:
                value |= 1 << (STATUS_SATURATED_SHIFT + channel)
        if self.tracking_allowed():
            value |= STATUS_TRACKING
        return value

    def apb_read(self, address):
        """Return (data, pslverr) of a read in a quiet period."""
        offset = address & 0xFFC
        if offset in CONFIG_FIELDS:
            return self.registers[offset], 0
        if offset == STATUS:
            return self.status(), 0
        if offset in self.counters:
            return self.counters[offset], 0
        if offset == CORRECTION:
            return (self.c >> 8) & 0xFFFFFF, 0
        if offset == RATE:
            return self.rate & 0xFFFFFF, 0
        if offset == PEAK:
            return (self.turns_saturating << 16) | (int(self.peak_edge) << 10) | \
                (self.peak_vertex & 0x3FF), 0
        if offset == ID:
            return ID_VALUE, 0
        return 0, 1

    # ------------------------------------------------------------------------
    # Counters and flags
    # ------------------------------------------------------------------------

    def count(self, offset):
        self.counters[offset] = min(self.counters[offset] + 1, COUNTER_LIMIT)

    def drop(self):
        self.count(DROPPED)
        self.strip_error = True

    # ------------------------------------------------------------------------
    # Position queue
    # ------------------------------------------------------------------------

    def discard_stale(self, time):
        limit = self.config[READOUT_DELAY] + 1
        kept = []
        for entry in self.queue:
            if time - entry.capture > limit:
                self.count(STALE)
            else:
                kept.append(entry)
        self.queue = kept

    def push_arrivals(self, time):
        """Entries leaving the CORDIC, after the removals of the cycle."""
        while self.in_flight and self.in_flight[0].arrival <= time:
            entry = self.in_flight.pop(0)
            if not self.input_open():
                continue
            if len(self.queue) >= QUEUE_DEPTH:
                self.count(OVERFLOW)
            else:
                self.queue.append(entry)

    def lookup(self, time):
        delay = self.config[READOUT_DELAY]
        for index, entry in enumerate(self.queue):
            if delay - 1 <= time - entry.capture <= delay + 1:
                return self.queue.pop(index)
        return None

    def pending_samples(self):
        return len(self.queue) + len(self.in_flight)

    # ------------------------------------------------------------------------
    # Encoder
    # ------------------------------------------------------------------------

    def descending(self):
        return signed_field(self.config[DRAIN_LAG], 10) < 0

    def current_radius(self):
        return geo.spiral_radius(self.config[R0], self.config[PITCH], self.turns, self.c,
                                 self.previous_angle, self.descending())

    def capture(self, time, angle):
        if self.angle_seen and geo.turn_wrapped(self.previous_angle, angle):
            self.turns = (self.turns + 1) & 0xFFFF
            self.turns_saturating = min(self.turns_saturating + 1, 0xFFFF)
            self.scan_turns = min(self.scan_turns + 1, 2)
            self.last_wrap = time
            if self.window_end is None:
                self.window_end = time + PEAK_WINDOW
        self.previous_angle = angle
        self.angle_seen = True
        radius = self.current_radius()
        self.recent_radii = (self.recent_radii + [(time, radius)])[-3:]
        geometry = geo.strip_geometry(angle, radius, self.config[PIXEL_STEP],
                                      self.config[CENTER_X], self.config[CENTER_Y])
        self.in_flight.append(QueueEntry(time, time + self.arrival_age, geometry, angle,
                                         self.descending()))

    # ------------------------------------------------------------------------
    # Peak and tracker
    # ------------------------------------------------------------------------

    def clear_turn(self):
        self.sums = [0] * len(LAGS)
        self.advance_sum = 0
        self.correlated = 0

    def decision_radius(self, time):
        """Radius of the latest sample three or more cycles before `time`.

        The radius is registered three edges after its sample's cycle.
        """
        for captured, radius in self.recent_radii:
            if captured <= time - 3:
                self.sample_radius = radius
        return self.sample_radius

    def close_window(self, time):
        """End of the peak window; `time` is its first cycle after the window."""
        self.closed = (self.sums, self.advance_sum, self.correlated)
        self.clear_turn()
        self.window_end = None
        self.result_time = time + TRACK_DECISION - PEAK_WINDOW

    def take_result(self, time):
        """Peak and tracking decision of the closed turn.

        adv takes PITCH as configured here, and c and rate land
        TRACK_UPDATE - TRACK_DECISION cycles later.
        """
        radius = self.decision_radius(time)
        sums, advance_sum, count = self.closed
        if count > 0:
            vertex, edge, sides = fit_peak(sums)
            advance = mean_advance(advance_sum, count, self.config[PITCH])
            self.peak_vertex = vertex
            self.peak_edge = edge
            if self.tracking_allowed(radius):
                self.update = (time + TRACK_UPDATE - TRACK_DECISION, vertex, edge, advance,
                               fine_vertex(sides), at_rest(sides))
        self.closed = None
        self.result_time = None

    def track(self, vertex, edge, advance, fine, rest=False):
        self.follow(tracker_step(fine, edge, advance, self.config[PIXEL_STEP], self.rate, rest))

    def follow(self, step):
        """Add `step` to M and update c and rate."""
        bits = geo.RADIUS_SUM_BITS
        self.measured = signed_field(self.measured + step, bits)
        predicted = signed_field(self.c + self.rate, bits)
        residual = signed_field(self.measured - predicted, bits)
        change = predicted + ((self.config[ALPHA] * residual) >> 16) - self.c
        change = max(-CORRECTION_STEP_LIMIT, min(CORRECTION_STEP_LIMIT, change))
        self.c = signed_field(self.c + change, bits)
        rate = self.rate + ((self.config[BETA] * residual) >> 16)
        self.rate = max(-CORRECTION_STEP_LIMIT, min(CORRECTION_STEP_LIMIT, rate))

    # ------------------------------------------------------------------------
    # Strips
    # ------------------------------------------------------------------------

    def input_open(self):
        return bool(self.config[CTRL] & 1) and self.ready and not self.flush_busy

    def accept(self, time, entry, tag):
        strip = Strip(time, entry, tag)
        step = self.config[PIXEL_STEP]
        lag = signed_field(self.config[DRAIN_LAG], 10)
        strip.drain = geo.drain_point(entry.pos_x, entry.pos_y, entry.step_x, entry.step_y,
                                      entry.unit_x, entry.unit_y, step, lag, self.drain_index)
        self.drain_index = (self.drain_index + 1) % geo.DRAIN_POINTS
        if not self.skip_overspeed and self.previous_position is not None:
            if geo.overspeed(self.previous_position[0], self.previous_position[1],
                             entry.pos_x, entry.pos_y):
                self.overspeed = True
        self.skip_overspeed = False
        self.previous_position = (entry.pos_x, entry.pos_y)
        self.latest_position = (entry.pos_x, entry.pos_y)
        self.last_start = time
        return strip

    def judge_start(self, time, agree, tag):
        if not agree:
            self.drop()
            return
        if self.last_start is not None and time - self.last_start < FRAME_CYCLES:
            self.drop()
            return
        entry = self.lookup(time)
        if entry is None:
            self.count(NO_POSITION)
            return
        self.strip = self.accept(time, entry, tag)

    def pixels(self, time, valid, first, data, tag):
        started = valid & first
        agree = valid in (0, 0xF) and started in (0, 0xF)
        strip = self.strip
        if strip is not None and 1 <= time - strip.start <= 3:
            if valid == 0xF and started == 0:
                strip.pixels.append(list(data))
                if len(strip.pixels) == STRIP_PIXELS:
                    self.complete(time, strip)
                    self.strip = None
                return
            self.drop()
            self.pending_drain = (strip.start + STRIP_PIXELS, strip)
            self.strip = None
            if started:
                self.judge_start(time, agree, tag)
            return
        if started:
            self.judge_start(time, agree, tag)
            if self.strip is not None:
                self.strip.pixels.append(list(data))

    def complete(self, time, strip):
        self.count(STRIPS)
        entry = strip.entry
        for index, pixel_data in enumerate(strip.pixels):
            x, y = geo.pixel_position(entry.pos_x, entry.pos_y, entry.step_x, entry.step_y, index)
            for cell_x, cell_y, weight in geo.bilinear_split(x, y):
                for channel in range(CHANNELS):
                    self.update_cell(channel, cell_x, cell_y, pixel_data[channel], weight, strip.tag)
        self.pending_drain = (strip.start + STRIP_PIXELS, strip)
        self.correlate_strip(time, strip)

    def update_cell(self, channel, cell_x, cell_y, pixel, weight, tag):
        key = (geo.bank_of(cell_x, cell_y), geo.bank_address(cell_x, cell_y))
        cell = self.grid[channel].get(key, [0, 0, None, None])
        intensity, total, saturated = geo.cell_update(cell[0], cell[1], pixel, weight)
        if saturated:
            self.saturated[channel] = True
        cell[0] = intensity
        cell[1] = total
        if tag is not None and weight > 0 and not saturated:
            cell[2] = tag if cell[2] is None else min(cell[2], tag)
            cell[3] = tag if cell[3] is None else max(cell[3], tag)
        self.grid[channel][key] = cell

    def access_history(self, strip, samples):
        """Read and write the history word; True for a bin's first strip."""
        strip_bin = strip.entry.bin
        if self.previous_bin is not None and strip_bin == self.previous_bin:
            return False
        self.held = self.history.get(strip_bin)
        self.history[strip_bin] = samples
        self.previous_bin = strip_bin
        self.first_offset = strip.entry.offset
        return True

    def correlate_strip(self, time, strip):
        """History access and correlation of a strip whose pixel 3 is at `time`."""
        samples = [correlator_sample(pixel_data) for pixel_data in strip.pixels]
        self.access_history(strip, samples)
        if self.window_end is not None or self.scan_turns < 2:
            return
        if self.correlated >= CORRELATION_LIMIT:
            return
        if self.held is None:
            raise ScenarioError(f"strip at {strip.start} correlates bin {strip.entry.bin} "
                                "never written")
        for index, value in enumerate(strip_increments(samples, self.held)):
            self.sums[index] = check_signed(self.sums[index] + value, SUM_BITS,
                                            f"S({LAGS[index]})")
        self.advance_sum = check_unsigned(
            self.advance_sum + advance_increment(strip.entry.offset, self.first_offset),
            ADVANCE_SUM_BITS, "A")
        self.correlated += 1

    # ------------------------------------------------------------------------
    # Drain and flush
    # ------------------------------------------------------------------------

    def drain(self, time, strip):
        drain_x, drain_y = strip.drain
        for cell_x, cell_y in geo.drain_block(drain_x, drain_y):
            key = (geo.bank_of(cell_x, cell_y), geo.bank_address(cell_x, cell_y))
            for channel in range(CHANNELS):
                cell = self.grid[channel].pop(key, None)
                if cell is not None and (cell[0] or cell[1]):
                    self.emissions.append(Emission(channel, cell_x, cell_y,
                                                   (cell[0] << 12) | cell[1], time,
                                                   (cell[2], cell[3])))

    def flush(self):
        if self.strip is not None or self.pending_drain is not None:
            raise ScenarioError("enable falls with a strip in flight")
        self.flush_busy = True
        origin_x = ((self.latest_position[0] >> 8) - 32) & 0xFFFF
        origin_y = ((self.latest_position[1] >> 8) - 16) & 0xFFFF
        for channel in range(CHANNELS):
            for (bank, address), cell in sorted(self.grid[channel].items()):
                if not (cell[0] or cell[1]):
                    continue
                residue_x = 2 * (address & 31) + (bank & 1)
                residue_y = 2 * ((address >> 5) & 15) + (bank >> 1)
                cell_x = (origin_x + ((residue_x - origin_x) % 64)) & 0xFFFF
                cell_y = (origin_y + ((residue_y - origin_y) % 32)) & 0xFFFF
                self.emissions.append(Emission(channel, cell_x, cell_y,
                                               (cell[0] << 12) | cell[1], -1,
                                               (cell[2], cell[3])))
            self.grid[channel] = {}

    def flush_done(self):
        self.flush_busy = False

    # ------------------------------------------------------------------------
    # One clock cycle
    # ------------------------------------------------------------------------

    def step(self, time, encoder=None, pixels=None, tag=None):
        """Advance to cycle `time` with the port activity of that cycle.

        encoder is an angle or None; pixels is (valid, first, [data per channel])
        or None.
        """
        if time < self.time:
            raise ScenarioError(f"time runs backwards at {time}")
        self.time = time
        if time < self.clk_in_reset_until:
            return

        if self.window_end is not None and time >= self.window_end:
            if time > self.window_end:
                raise ScenarioError("peak window closed between steps")
            self.close_window(time)

        if self.result_time is not None and time >= self.result_time:
            if time > self.result_time:
                raise ScenarioError("peak result taken between steps")
            self.take_result(time)

        if self.update is not None and time >= self.update[0]:
            if time > self.update[0]:
                raise ScenarioError("tracker update landed between steps")
            self.track(*self.update[1:])
            self.update = None

        # The queue holds entries only while the strip input is open
        if self.input_open():
            self.discard_stale(time)
        else:
            self.queue = []

        if encoder is not None:
            self.capture(time, encoder)

        if self.pending_drain is not None and self.pending_drain[0] <= time:
            self.drain(self.pending_drain[0], self.pending_drain[1])
            self.pending_drain = None

        if self.input_open() or self.strip is not None:
            if pixels is None:
                pixels = (0, 0, [0] * CHANNELS)
            valid, first, data = pixels
            if self.input_open() or (self.strip is not None and 1 <= time - self.strip.start <= 3):
                self.pixels(time, valid, first, data, tag)

        if self.pending_drain is not None and self.pending_drain[0] <= time:
            self.drain(self.pending_drain[0], self.pending_drain[1])
            self.pending_drain = None

        self.push_arrivals(time)

    def busy_until(self):
        """Latest cycle at which timed work is still pending."""
        times = [self.time]
        if self.window_end is not None:
            times.append(self.window_end)
        if self.result_time is not None:
            times.append(self.result_time)
        if self.update is not None:
            times.append(self.update[0])
        if self.strip is not None:
            times.append(self.strip.start + STRIP_PIXELS)
        if self.pending_drain is not None:
            times.append(self.pending_drain[0])
        for entry in self.queue + self.in_flight:
            times.append(entry.capture + self.config[READOUT_DELAY] + 2)
        return max(times)

    def settle(self, time):
        """Run idle cycles up to `time`, which must leave nothing pending."""
        for cycle in range(self.time + 1, time + 1):
            self.step(cycle)
        if self.busy_until() > time:
            raise ScenarioError(f"work still pending at {time}")


# ============================================================================
# Accumulation limit case
# ============================================================================

def limit_case():
    """A turn of 65,536 strips at the extremes of the product and the advance.

    Every lag adds -195,584 per strip and every strip after the bin's first
    adds 2,047 to A. The count stops at 65,535, and S, A and adv stay within
    their widths at the largest PITCH. Equal sums leave no peak.
    """
    model = TdaModel()
    model.history[5] = [0, -128, -128, -128]
    model.scan_turns = 2
    spacing = mac_row_cycles()
    for index in range(CORRELATION_LIMIT + 1):
        angle = (5 << 11) + (1 if index == 0 else 0)
        strip = Strip(spacing * index, QueueEntry(0, 0, (0, 0, 0, 0, 0, 0), angle), None)
        strip.pixels = [[4095] * CHANNELS, [0] * CHANNELS, [0] * CHANNELS, [0] * CHANNELS]
        model.correlate_strip(spacing * index + 3, strip)
    advance = mean_advance(model.advance_sum, model.correlated, 0xFFFFFF)
    return model.correlated, model.sums, model.advance_sum, advance, fit_peak(model.sums)


def width_faults():
    """Inputs one step beyond each checked width; returns those not caught."""
    faults = {
        "S": lambda: fit_peak([0] * 15 + [1 << (SUM_BITS - 1)]),
        "D": lambda: fit_peak([0] * 8 + [1 - (1 << (SUM_BITS - 1))] * 4
                              + [(1 << (SUM_BITS - 1)) - 1] * 4),
        "A": lambda: mean_advance(1 << ADVANCE_SUM_BITS, 1, 0),
        "N": lambda: mean_advance(0, CORRELATION_LIMIT + 1, 0),
        "w": lambda: interpolated([0, 0, 256, 0], 0),
        "product": lambda: strip_increments([128, 0, 0, 0], [0, -128, -128, -128]),
        "sample": lambda: correlator_sample([16384, 0, 0, 0]),
    }
    missed = []
    for name, fault in faults.items():
        try:
            fault()
        except WidthError:
            continue
        missed.append(name)
    return missed


if __name__ == "__main__":
    correlated, sums, advance_sum, advance, peak = limit_case()
    print(f"limit case: {correlated} strips correlated, S {min(sums)} to {max(sums)}, "
          f"A {advance_sum}, adv {advance} at PITCH 0xFFFFFF, peak V {peak[0]} E {int(peak[1])}")
    expected_sum = CORRELATION_LIMIT * PRODUCT_LOW
    if correlated != CORRELATION_LIMIT or sums != [expected_sum] * len(LAGS) or \
            advance_sum != (CORRELATION_LIMIT - 1) * 2047 or peak[:2] != (0, True):
        raise SystemExit("limit case failed")
    missed = width_faults()
    if missed:
        raise SystemExit(f"width checks miss {', '.join(missed)}")
    print("width checks: S, D, A, N, w, product and sample raise beyond their widths")
