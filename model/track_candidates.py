#!/usr/bin/env python3
# ============================================================================
# track_candidates.py
# Closed-loop tracking with alternative peak measurements
# ============================================================================

import argparse
import functools
import math
import multiprocessing
import os
import sys
import time
from fractions import Fraction

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import tda_reference as ref  # noqa: E402
import track_loop as loop  # noqa: E402
import gen_cases as cases  # noqa: E402

SEGMENTS = {
    "pair":   ((-8, 0), (1, 7)),
    "single": ((-8, 0), (0, 7)),
    "direct": ((-8, 0), (0, 7)),
}


# ============================================================================
# Earlier design
# ============================================================================

# The block's first correlator, against which the first candidates were
# measured: 16 x 2 products and energies per lag, the MAC row free after
# 2 ceil(16 / MAC_COLUMNS) cycles, and the lag of the largest S |S| / E.

def earlier_row_cycles(columns=ref.MAC_COLUMNS):
    return 2 * -(-16 // columns)


def interpolated_old(old, lag, j):
    """Return m_j(lag) or None when the entry is not formed."""
    position = 8 * (2 + j) + lag
    base = position >> 3
    fraction = position & 7
    if base > 3 or (fraction != 0 and base + 1 > 3):
        return None
    if fraction == 0:
        return ((8 * old[base]) + 4) >> 3
    return ((8 - fraction) * old[base] + fraction * old[base + 1] + 4) >> 3


def correlate(new, old):
    """Return the per-lag (S, E) increments of one strip."""
    increments = []
    for lag in ref.LAGS:
        m0 = interpolated_old(old, lag, 0)
        m1 = interpolated_old(old, lag, 1)
        if m1 is not None:
            increments.append((new[0] * m0 + new[1] * m1, m0 * m0 + m1 * m1))
        else:
            increments.append((2 * new[0] * m0, 2 * m0 * m0))
    return increments


def lag_beats(lag_a, s_a, e_a, lag_b, s_b, e_b):
    """True when lag a wins over lag b in the peak search."""
    if e_a == 0:
        return False
    if e_b == 0:
        return True
    left = s_a * abs(s_a) * e_b
    right = s_b * abs(s_b) * e_a
    if left != right:
        return left > right
    if abs(lag_a) != abs(lag_b):
        return abs(lag_a) < abs(lag_b)
    return lag_a < lag_b


def best_lag(sums, energies):
    best = None
    for index, lag in enumerate(ref.LAGS):
        if best is None or lag_beats(lag, sums[index], energies[index],
                                     ref.LAGS[best], sums[best], energies[best]):
            best = index
    return ref.LAGS[best]


class EarlierCorrelator:
    """Strip choice and peak condition of the earlier correlator."""

    def __init__(self):
        self.last = None
        self.clear()

    def clear(self):
        self.energies = [0] * len(ref.LAGS)
        self.count = 0

    def take(self, time, strip, samples, held):
        """Accumulate a strip that finds the row free; True when taken."""
        if self.count >= ref.CORRELATION_LIMIT:
            return False
        if self.last is not None and time - self.last < earlier_row_cycles():
            return False
        if held is None:
            raise ref.ScenarioError(f"strip at {strip.start} correlates bin {strip.entry.bin} "
                                    "never written")
        for index, (_, e_add) in enumerate(correlate(samples, held)):
            self.energies[index] += e_add
        self.count += 1
        self.last = time
        return True

    def found(self):
        return self.count > 0 and any(energy > 0 for energy in self.energies)


class EarlierTracker:
    """The earlier tracker, whose rate is not clamped."""

    def follow(self, step):
        bits = ref.geo.RADIUS_SUM_BITS
        self.measured = ref.signed_field(self.measured + step, bits)
        predicted = ref.signed_field(self.c + self.rate, bits)
        residual = ref.signed_field(self.measured - predicted, bits)
        change = predicted + ((self.config[ref.ALPHA] * residual) >> 16) - self.c
        change = max(-ref.CORRECTION_STEP_LIMIT, min(ref.CORRECTION_STEP_LIMIT, change))
        self.c = ref.signed_field(self.c + change, bits)
        self.rate = ref.signed_field(self.rate + ((self.config[ref.BETA] * residual) >> 16), bits)


# ============================================================================
# Candidates
# ============================================================================

class Candidate:
    """One way of scoring the lags and reading the peak.

    products  pair: the specified 16 x 2 matrix, one-product lags doubled;
              single: column 0 alone, one real product at every lag;
              direct: column 0 alone, 2nm - m^2 accumulated as one sum
    score     normalized: S / sqrt(E); ncc: S / sqrt(E N);
              squares: 2S - E; residual: 2S - E - N; direct: that sum
    fit       none, centred (peak and both neighbours), segment (three
              lags inside one interpolation segment), global (a parabola
              on fixed lags in each segment, the higher vertex taken) or
              integer (global on lags -2 to +2 with a rounded vertex)
    prior     with both vertices within a lag of the shared whole pixel,
              the side of the tracker's rate is taken
    extra_bits    bits of the interpolated old sample kept below its LSB
    row_cycles    cycles of the MAC row per strip, when not the earlier row's
    """

    def __init__(self, name, products, score, fit, fraction_bits=6, row_cycles=None,
                 prior=False, points=((-2, -1, 0), (0, 1, 2)), extra_bits=0):
        self.name = name
        self.products = products
        self.score = score
        self.fit = fit
        self.fraction_bits = fraction_bits if fit != "none" else 0
        self.row_cycles = row_cycles
        self.prior = prior
        self.points = points
        self.extra_bits = extra_bits


CANDIDATES = (
    Candidate("reference",          "pair",   "normalized", "none"),
    Candidate("pair-fit",           "pair",   "normalized", "centred"),
    Candidate("ncc",                "pair",   "ncc",        "none"),
    Candidate("pair-squares",       "pair",   "squares",    "none"),
    Candidate("pair-residual",      "pair",   "residual",   "segment"),
    Candidate("single",             "single", "normalized", "none"),
    Candidate("single-fit",         "single", "normalized", "segment"),
    Candidate("squares",            "single", "squares",    "none"),
    Candidate("squares-centred",    "single", "squares",    "centred"),
    Candidate("squares-segment",    "single", "squares",    "segment"),
    Candidate("squares-segment3",   "single", "squares",    "segment", fraction_bits=3),
    Candidate("segment-every",      "single", "squares",    "segment", row_cycles=4),
    Candidate("squares-global",     "single", "squares",    "global"),
    Candidate("global-all-lags",    "single", "squares",    "global", points=(None, None)),
    Candidate("global-prior",       "single", "squares",    "global", prior=True),
    Candidate("global-wide1",       "single", "squares",    "global", extra_bits=1),
    Candidate("global-wide2",       "single", "squares",    "global", extra_bits=2),
    Candidate("integer-every",      "single", "squares",    "integer", row_cycles=4),
    Candidate("integer-wide",       "single", "squares",    "integer", extra_bits=1),
    Candidate("integer-wide-every", "single", "squares",    "integer", extra_bits=1,
              row_cycles=4),
    Candidate("direct-every",       "direct", "direct",     "integer", row_cycles=4),
    Candidate("direct-wide-every",  "direct", "direct",     "integer", extra_bits=1,
              row_cycles=4),
)

BY_NAME = {candidate.name: candidate for candidate in CANDIDATES}


# ============================================================================
# Scores and peak
# ============================================================================

def interpolated(old, lag, extra_bits):
    """Old sample at lag for column 0, rounded to extra_bits below the sample LSB."""
    position = 16 + lag
    base = position >> 3
    fraction = position & 7
    exact = (8 - fraction) * old[base] + fraction * old[base + 1] if fraction else 8 * old[base]
    shift = 3 - extra_bits
    return (exact + (1 << shift >> 1)) >> shift if shift else exact


def increments(products, new, old, extra_bits=0):
    """Per-lag (S, E, N) increments of one strip.

    With extra bits the interpolated sample keeps them into the multiplier,
    and the product and square are rounded back to the sample's scale. The
    direct products form S = 2nm - m^2 in one multiplication, rounded once.
    """
    result = []
    if products == "direct":
        for lag in ref.LAGS:
            wide = interpolated(old, lag, extra_bits)
            level = wide * ((new[0] << (extra_bits + 1)) - wide)
            rounded = (level + (1 << (2 * extra_bits) >> 1)) >> (2 * extra_bits)
            result.append((rounded, wide * wide, new[0] * new[0]))
        return result
    if products == "pair":
        for lag, (s_add, e_add) in zip(ref.LAGS, correlate(new, old)):
            if interpolated_old(old, lag, 1) is None:
                result.append((s_add, e_add, 2 * new[0] * new[0]))
            else:
                result.append((s_add, e_add, new[0] * new[0] + new[1] * new[1]))
        return result
    if extra_bits == 0:
        for lag in ref.LAGS:
            m0 = interpolated_old(old, lag, 0)
            result.append((new[0] * m0, m0 * m0, new[0] * new[0]))
        return result
    for lag in ref.LAGS:
        wide = interpolated(old, lag, extra_bits)
        product = (new[0] * wide + (1 << extra_bits >> 1)) >> extra_bits
        square = (wide * wide + (1 << (2 * extra_bits) >> 1)) >> (2 * extra_bits)
        result.append((product, square, new[0] * new[0]))
    return result


def rank(score, s, e, n):
    """Exact value that orders the lags, None for a lag that cannot win."""
    if score == "normalized":
        return Fraction(s * abs(s), e) if e > 0 else None
    if score == "ncc":
        return Fraction(s * abs(s), e * n) if e > 0 and n > 0 else None
    if score == "squares":
        return 2 * s - e
    if score == "direct":
        return s
    return 2 * s - e - n


def level(score, s, e, n):
    """Value that the sub-lag fit works on."""
    if score == "normalized":
        return s / math.sqrt(e) if e > 0 else 0.0
    if score == "ncc":
        return s / math.sqrt(e * n) if e > 0 and n > 0 else 0.0
    return rank(score, s, e, n)


def best_index(ranks):
    """Largest rank; a tie keeps the lag of the smaller magnitude, then the negative one."""
    best = None
    for index in sorted(range(len(ref.LAGS)), key=lambda i: (abs(ref.LAGS[i]), ref.LAGS[i])):
        if ranks[index] is None:
            continue
        if best is None or ranks[index] > ranks[best]:
            best = index
    return best


def vertex(levels, start):
    """Vertex of the parabola through three lags from `start`, None if not concave."""
    y0, y1, y2 = (levels[ref.LAGS.index(start + k)] for k in range(3))
    curvature = y0 - 2 * y1 + y2
    if curvature >= 0:
        return None
    if isinstance(curvature, int):
        return start + 1 + Fraction(y0 - y2, 2 * curvature)
    return start + 1 + (y0 - y2) / (2 * curvature)


def fit(candidate, peak, levels):
    """Sub-lag position of the peak, or the peak itself."""
    if candidate.fit == "centred":
        found = vertex(levels, min(max(peak - 1, ref.LAGS[0]), ref.LAGS[-1] - 2))
        return peak if found is None else found

    owners = [segment for segment in SEGMENTS[candidate.products]
              if segment[0] <= peak <= segment[1]]
    found = [vertex(levels, min(max(peak - 1, low), high - 2)) for low, high in owners]
    if len(owners) == 1:
        return peak if found[0] is None else found[0]

    # A peak on a whole pixel ends one segment and starts the next, and each
    # segment's parabola is exact only inside it. A vertex outside its own
    # segment is held at the peak, and the side whose parabola rises higher
    # above the peak is taken.
    start = [min(max(peak - 1, low), high - 2) for low, high in owners]
    rises = []
    for side, found_vertex in enumerate(found):
        inside = found_vertex is not None and (found_vertex - peak) * (2 * side - 1) >= 0
        if not inside:
            rises.append(0)
            continue
        y0, y1, y2 = (levels[ref.LAGS.index(start[side] + k)] for k in range(3))
        rises.append(-(y0 - 2 * y1 + y2) * (found_vertex - peak) ** 2)
    if rises[0] == rises[1]:
        return peak
    return found[0] if rises[0] > rises[1] else found[1]


def parabola(samples):
    """Least-squares a x^2 + b x + c, exact, through three or more (x, y) samples."""
    moments = [sum(Fraction(x) ** k for x, _ in samples) for k in range(5)]
    targets = [sum(Fraction(x) ** k * y for x, y in samples) for k in range(3)]
    matrix = [[moments[4 - row - column] for column in range(3)] + [targets[2 - row]]
              for row in range(3)]
    for pivot in range(3):
        for row in range(3):
            if row != pivot:
                factor = matrix[row][pivot] / matrix[pivot][pivot]
                matrix[row] = [value - factor * first
                               for value, first in zip(matrix[row], matrix[pivot])]
    return tuple(matrix[row][3] / matrix[row][row] for row in range(3))


def global_fit(candidate, levels, rate=0):
    """Position of the largest parabola vertex over both segments, clamped to each."""
    found = []
    for (low, high), points in zip(SEGMENTS[candidate.products], candidate.points):
        if points is None:
            points = range(low, high + 1)
        a, b, c = parabola([(x, levels[ref.LAGS.index(x)]) for x in points])
        if a < 0:
            position = min(max(-b / (2 * a), Fraction(low)), Fraction(high))
        else:
            position = Fraction(low) if a * low * low + b * low > a * high * high + b * high \
                else Fraction(high)
        near = a < 0 and low < position < high and abs(position) < 1
        found.append((a * position * position + b * position + c, position, near))

    # Both vertices within a lag of the shared whole pixel: the data can
    # hardly tell the sides apart, so the side of the tracked rate is taken
    if candidate.prior and rate != 0 and all(item[2] for item in found):
        return found[1][1] if rate > 0 else found[0][1]
    return max(found, key=lambda item: item[0])[1]


def integer_fit(candidate, levels, rate=0):
    """Global fit on lags -2 to +2 in the arithmetic of a sequential datapath.

    Each side's vertex is divided out to fraction_bits, and the sides are
    compared by their rise above lag 0, |c| v^2, with that rounded vertex.
    Returns the position in 2^-fraction_bits lag.
    """
    scale = 1 << candidate.fraction_bits
    y = {lag: levels[ref.LAGS.index(lag)] for lag in range(-2, 3)}
    sides = (
        (-1, y[-2] - y[0], y[-2] - 2 * y[-1] + y[0], -8 * scale, 0),
        (1, y[0] - y[2], y[0] - 2 * y[1] + y[2], 0, 7 * scale),
    )
    found = []
    for middle, numerator, curvature, low, high in sides:
        if curvature >= 0:
            found.append((0, 0, False))
            continue
        position = middle * scale + round_half_up(Fraction(numerator * scale, 2 * curvature))
        position = min(max(position, low), high)
        if position * middle <= 0:
            found.append((0, 0, False))
            continue
        found.append((-curvature * position * position, position, abs(position) < scale))

    if candidate.prior and rate != 0 and found[0][2] and found[1][2]:
        return found[1][1] if rate > 0 else found[0][1]
    if found[0][0] == found[1][0]:
        return 0
    return max(found)[1]


def round_half_up(value):
    return math.floor(value + Fraction(1, 2)) if isinstance(value, Fraction) else \
        math.floor(value + 0.5)


def measure(candidate, sums, energies, news, rate=0):
    """Peak lag and its fraction in 2^-fraction_bits lag."""
    ranks = [rank(candidate.score, *values) for values in zip(sums, energies, news)]
    if candidate.score == "normalized":
        peak = best_lag(sums, energies)
    else:
        peak = ref.LAGS[best_index(ranks)]
    if candidate.fit == "none":
        return peak, 0

    levels = [level(candidate.score, *values) for values in zip(sums, energies, news)]
    scale = 1 << candidate.fraction_bits
    if candidate.fit in ("global", "integer"):
        if candidate.fit == "global":
            total = round_half_up(global_fit(candidate, levels, rate) * scale)
        else:
            total = integer_fit(candidate, levels, rate)
        peak = (total + scale // 2) // scale
        return peak, total - peak * scale
    offset = min(max(fit(candidate, peak, levels) - peak, Fraction(-1, 2)), Fraction(1, 2))
    return peak, round_half_up(offset * scale)


# ============================================================================
# Model
# ============================================================================

class CandidateModel(EarlierTracker, loop.LoopModel):
    """Loop model whose tracker takes the candidate's peak and fraction.

    The earlier correlator's strip choice and peak condition decide which
    strips a candidate of the earlier row takes and which turns update,
    so that every candidate sees the strips, the peak window, the tracking
    decision and the tracker of the earlier design.
    """

    candidate = BY_NAME["reference"]
    record = []

    def __init__(self, latency, peak, fault):
        super().__init__(latency, peak, fault)
        self.clear_candidate()
        self.candidate_last = None
        self.pending_fraction = 0

    def restart_correlator(self, landing=None):
        super().restart_correlator(landing)
        self.earlier = EarlierCorrelator()

    def clear_candidate(self):
        self.candidate_sums = [0] * len(ref.LAGS)
        self.candidate_energies = [0] * len(ref.LAGS)
        self.candidate_news = [0] * len(ref.LAGS)
        self.candidate_count = 0

    def correlate_strip(self, time, strip):
        samples = [ref.correlator_sample(pixel_data) for pixel_data in strip.pixels]
        self.access_history(strip, samples)
        if self.window_end is not None or self.scan_turns < 2:
            return
        earlier = self.earlier.take(time, strip, samples, self.held)
        rows = self.candidate.row_cycles
        if rows is None:
            taken = earlier
        else:
            taken = self.held is not None and \
                (self.candidate_last is None or time - self.candidate_last >= rows)
        if not taken:
            return

        for index, (s_add, e_add, n_add) in enumerate(
                increments(self.candidate.products, samples, self.held,
                           self.candidate.extra_bits)):
            self.candidate_sums[index] += s_add
            self.candidate_energies[index] += e_add
            self.candidate_news[index] += n_add
        self.candidate_count += 1
        self.candidate_last = time

    def close_window(self, time):
        result = None
        if self.candidate_count > 0 and any(self.candidate_energies):
            result = measure(self.candidate, self.candidate_sums, self.candidate_energies,
                             self.candidate_news, self.rate)
        self.clear_candidate()

        # The earlier design decided in the window's first free cycle
        radius = self.decision_radius(time + 1)
        found = self.earlier.found()
        self.earlier.clear()
        self.clear_turn()
        self.window_end = None
        if not found or not self.tracking_allowed(radius):
            return
        if result is None:
            raise ref.ScenarioError(f"turn closing at {time} has no candidate peak")
        self.update = (time + ref.TRACK_UPDATE - ref.PEAK_WINDOW, result[0])
        self.pending_fraction = result[1]

    def track(self, lag):
        self.peaks.append(lag)
        fraction = self.pending_fraction
        if self.peak_source == "nearest":
            lag, fraction = self.nearest_lag, 0
        if self.fault == "sign":
            lag, fraction = -lag, -fraction
        self.used.append(lag)
        bits = self.candidate.fraction_bits
        self.record.append(lag + fraction / (1 << bits))

        # The fraction enters the measured offset ahead of the whole lag
        step = ((fraction * self.config[ref.PIXEL_STEP]) << 3) >> bits
        self.follow(step + ((lag * self.config[ref.PIXEL_STEP]) << 3))


# ============================================================================
# Segment fit with unshifted sums
# ============================================================================

class Revised:
    """A revised peak measurement on unshifted sums of w (4n - w).

    strips    every: every strip that finds the MAC row free;
              first: only the first strip of each bin
    advance   mean: the mean advance of the correlated strips over their
              bin's first strip is taken off the measured offset; none
    fraction_bits   bits of the vertex below the whole lag that the
                    tracker takes
    """

    def __init__(self, name, strips="every", advance="mean", fraction_bits=6):
        self.name = name
        self.strips = strips
        self.advance = advance
        self.fraction_bits = fraction_bits


REVISED = (
    Revised("segment-mean"),
    Revised("segment-fine", fraction_bits=12),
    Revised("segment-first", strips="first", advance="none"),
    Revised("segment-raw", advance="none"),
)

REVISED_BY_NAME = {candidate.name: candidate for candidate in REVISED}

# Orthogonal weights of a least-squares parabola on eight equally spaced lags
LINEAR_WEIGHTS = (-7, -5, -3, -1, 1, 3, 5, 7)
SQUARE_WEIGHTS = (7, 1, -3, -5, -5, -3, 1, 7)

# Per side: first fitted lag, centre of the fitted lags and the side's
# limits in half lags, and the offset of lag 0 from the centre in half lags.
# Lag -8 is left out so that the two fits mirror each other about lag 0. A
# side fitted further from lag 0 has the noisier vertex there, and choosing
# between sides of unequal noise biases a small shift.
SIDES = (
    (-7, -7, -16, 0, 7),
    (0, 7, 0, 14, -7),
)


def unshifted_increments(new, old):
    """Per-lag w (4n - w) of one strip, 19 bits signed, with no rounding."""
    result = []
    for lag in ref.LAGS:
        wide = interpolated(old, lag, 1)
        result.append(wide * ((new[0] << 2) - wide))
    return result


def segment_peak(sums, fraction_bits=6):
    """Vertex in 2^-fraction_bits lag, and whether it lies on the window's outer edge.

    The score is quadratic in the lag across each interpolation segment, so
    the left side is fitted on lags -7 to 0 and the right on 0 to 7, and each
    vertex is clamped to its own segment. The rise over lag 0 is taken on
    the fitted parabola at the vertex rounded to 1/64 lag, and only the side
    so chosen is divided out further.
    """
    found = []
    for first, centre, low, high, origin in SIDES:
        levels = sums[first + 8:first + 16]
        slope = sum(weight * value for weight, value in zip(LINEAR_WEIGHTS, levels))
        curvature = sum(weight * value for weight, value in zip(SQUARE_WEIGHTS, levels))
        if curvature >= 0:
            found.append((0, 0, False, slope, curvature, centre, low, high))
            continue
        position = 32 * centre + round_half_up(Fraction(-64 * slope, curvature))
        position = min(max(position, 32 * low), 32 * high)
        rise = position * (curvature * (position + 64 * origin) + 128 * slope)
        found.append((rise, position, position in (-512, 448), slope, curvature, centre, low,
                      high))

    if found[0][0] == found[1][0] or max(found)[0] <= 0:
        return 0, False
    _, position, edge, slope, curvature, centre, low, high = max(found)
    if fraction_bits == 6 or edge:
        return position << fraction_bits >> 6, edge
    half = 1 << fraction_bits >> 1
    position = centre * half + round_half_up(Fraction(-2 * half * slope, curvature))
    return min(max(position, low * half), high * half), False


class RevisedModel(EarlierTracker, loop.LoopModel):
    """Loop model whose tracker takes the segment fit of unshifted sums.

    A turn whose vertex lies on the window's outer edge is not measured, and
    the measured offset advances by the tracked rate instead. The reference
    correlator runs beside it, and for segment-mean every turn's sums, V, E
    and adv are compared with the reference's own.
    """

    candidate = REVISED[0]
    record = []
    rejects = []
    comparisons = []

    def __init__(self, latency, peak, fault):
        super().__init__(latency, peak, fault)
        self.clear_candidate()
        self.candidate_last = None
        self.first_angle = None
        self.pending = None
        self.candidate_result = None

    def clear_candidate(self):
        self.candidate_sums = [0] * len(ref.LAGS)
        self.candidate_count = 0
        self.candidate_advance = 0

    def correlate_strip(self, time, strip):
        entering = self.previous_bin is None or strip.entry.bin != self.previous_bin
        super().correlate_strip(time, strip)
        angle = strip.entry.angle
        if self.descending():
            angle = (1 << 22) - 1 - angle
        if entering:
            self.first_angle = angle
        taken = self.window_end is None and self.scan_turns >= 2 and self.held is not None \
            and self.candidate_count < ref.CORRELATION_LIMIT \
            and (self.candidate_last is None or time - self.candidate_last >= 4)
        if self.candidate.strips == "first":
            taken = taken and entering
        if not taken:
            return

        samples = [ref.correlator_sample(pixel_data) for pixel_data in strip.pixels]
        for index, value in enumerate(unshifted_increments(samples, self.held)):
            self.candidate_sums[index] += value
        self.candidate_advance += angle - self.first_angle
        self.candidate_count += 1
        self.candidate_last = time

    def close_window(self, time):
        bits = self.candidate.fraction_bits
        result = None
        if self.candidate_count > 0:
            position, edge = segment_peak(self.candidate_sums, bits)

            # A strip at angle f lies PITCH (f - f0) / 2^22 cells beyond its
            # bin's first strip at f0, which was also the held strip's angle
            # a turn earlier. All strips of a bin share the held samples and
            # so the curvature, and the fitted vertex holds their mean
            # advance. It is taken off in cells, so PIXEL_STEP does not enter.
            advance = 0
            if self.candidate.advance == "mean":
                mean = (self.candidate_advance << 8) // self.candidate_count
                advance = (self.config[ref.PITCH] * mean + (1 << 29)) >> 30
            result = (position, edge, advance)
        if self.candidate.name == "segment-mean" and (self.correlated or self.candidate_count):
            self.comparisons.append(self.compare(result))
        self.candidate_result = result
        self.clear_candidate()
        super().close_window(time)

    def compare(self, result):
        """Causes by which the reference's measurement of the turn differs.

        The reference clamps the left vertex at -448 where segment-mean
        clamps at -512, gives E = 1 to a turn without a peak, and adds each
        strip's advance mod 2^11.
        """
        if self.sums != self.candidate_sums or self.correlated != self.candidate_count:
            return {"sums"}
        if result is None:
            return set()
        vertex, edge, _ = ref.fit_peak(self.sums)
        advance = ref.mean_advance(self.advance_sum, self.correlated, self.config[ref.PITCH])
        causes = set()
        if (vertex, edge) != result[:2]:
            first, centre, origin, _, high = ref.PEAK_SIDES[0]
            left = ref.fit_side(self.sums[first + 8:first + 16], centre, origin, -512, high)
            if left.curvature < 0 and left.vertex < -448:
                causes.add("left limit")
            elif result[:2] == (0, False) and (vertex, edge) == (0, True):
                causes.add("no peak")
            else:
                causes.add("vertex")
        if advance != result[2]:
            causes.add("advance mod 2^11" if self.candidate_advance < 0 else "advance")
        return causes

    def take_result(self, time):
        result = self.candidate_result
        self.candidate_result = None
        previous = self.update
        super().take_result(time)
        if self.update is None or self.update is previous:
            return

        # A turn without a correlated strip gives no update
        if result is None:
            self.update = previous
            return
        bits = self.candidate.fraction_bits
        whole = (result[0] + (1 << bits >> 1)) >> bits
        self.update = (self.update[0], whole)
        self.pending = result

    def track(self, lag):
        self.peaks.append(lag)
        self.used.append(lag)
        position, edge, advance = self.pending
        step_size = self.config[ref.PIXEL_STEP] << 3
        if edge:
            step = self.rate
        else:
            whole_step = (position * self.config[ref.PIXEL_STEP]) << 3
            step = (whole_step >> self.candidate.fraction_bits) - advance
        self.record.append(step / step_size)
        self.rejects.append(edge)
        self.follow(step)


# ============================================================================
# Review scenarios
# ============================================================================

class ReviewWafer(loop.LoopWafer):
    """Loop wafer with other textures, noise, brightness and pixel step.

    texture   knots: the test cases' piecewise-linear wafer;
              low: knots of sigma 2 LSB of the correlator sample;
              gradient: 1 to 3 LSB per pixel of either sign
    noise     sigma of fresh noise per pixel and strip, LSB of the sample
    steps     (turn, LSB) brightness steps of every strip from that turn
    """

    def __init__(self, rng, shifts, spacing=5, texture="knots", noise=0.0, steps=(),
                 pixel_cells=1.0, pitch_cells=cases.PITCH_CELLS, turn_bins=cases.TURN_BINS):
        super().__init__(rng, shifts, spacing)
        self.turn_bins = turn_bins
        self.texture = texture
        self.noise_sigma = noise
        self.steps = steps
        self.pixel_cells = pixel_cells
        self.pitch_cells = pitch_cells
        self.drift = [value * pixel_cells for value in self.drift]

    def draw(self, turn):
        if self.texture == "knots":
            super().draw(turn)
            return
        for angle_bin in self.bins(turn):
            if self.texture == "low":
                knots = self.rng.normal(0.0, 2 * 16 / 1500.0, self.KNOTS)
            else:
                slope = self.rng.uniform(1.0, 3.0) * self.rng.choice((-1.0, 1.0)) * 16 / 1500.0
                base = self.rng.uniform(-0.5, 0.5)
                knots = [base + slope * (k - 3) for k in range(self.KNOTS)]
            self.knots[angle_bin] = [float(v) for v in knots]

    def physical(self, turn, angle):
        return 64 + self.pitch_cells * (turn + angle / (1 << 22)) + self.drift[turn]

    def levels(self, turn, angle_bin, strip, angle, laid_turn):
        offset = self.physical(turn, angle) - self.physical(laid_turn, cases.bin_angle(angle_bin, 0))
        offset /= self.pixel_cells
        key = (turn, angle_bin, strip)
        if key not in self.noise:
            self.noise[key] = int(self.rng.integers(0, 1 << 16))
        brightness = 16 * sum(size for start, size in self.steps if turn >= start)
        knots = self.knots[angle_bin]
        levels = []
        for k in range(4):
            position = min(max(offset + k, 0.0), self.KNOTS - 1.0)
            base = min(int(math.floor(position)), self.KNOTS - 2)
            fraction = position - base
            level = 2048 + 1500 * (knots[base] * (1.0 - fraction) + knots[base + 1] * fraction)
            if self.noise_sigma:
                level += self.rng.normal(0.0, 16 * self.noise_sigma)
            levels.append(int(max(0, min(4094, round(level + brightness)))))
        return levels, self.noise[key]


class Review:
    def __init__(self, name, drift, turns=200, texture="knots", noise=0.0, steps=(),
                 pixel_step=1024):
        self.name = name
        self.drift = drift
        self.turns = turns
        self.texture = texture
        self.noise = noise
        self.steps = steps
        self.pixel_step = pixel_step


# At PIXEL_STEP 256 the pitch is two pixels, 0.5 cell, and DRAIN_LAG is 16.0
# so that D x S / 4096 stays at 4 cells.
REVIEWS = (
    Review("knots", 0.0),
    Review("knots", 0.25),
    Review("knots", 1.0),
    Review("low-contrast", 0.0, texture="low"),
    Review("low-contrast", 0.25, texture="low"),
    Review("smooth", 0.0, texture="gradient"),
    Review("smooth", 0.25, texture="gradient"),
    Review("noisy", 0.0, texture="gradient", noise=1.0),
    Review("brightness", 0.0, texture="gradient", steps=((50, 10), (100, -10), (150, 10))),
    Review("pixel-step", 3.0, pixel_step=256),
    Review("long", 0.0, turns=2000),
    Review("long", 0.1, turns=2000),
    Review("long", 0.25, turns=2000),
)


def run_review(job):
    name, review, options, turn_bins = job
    options = argparse.Namespace(**vars(options))
    options.turns = review.turns
    if name in REVISED_BY_NAME:
        model_class = type("Model", (RevisedModel,),
                           {"candidate": REVISED_BY_NAME[name], "record": [], "rejects": [],
                            "comparisons": []})
    else:
        model_class = type("Model", (CandidateModel,),
                           {"candidate": BY_NAME[name], "record": []})
    shifts = [0.0] + [review.drift] * (review.turns + 2)
    pixel_cells = review.pixel_step / 1024.0
    wafer_class = functools.partial(
        ReviewWafer, texture=review.texture, noise=review.noise, steps=review.steps,
        pixel_cells=pixel_cells, pitch_cells=cases.PITCH_CELLS * pixel_cells,
        turn_bins=turn_bins)
    settings = None
    if review.pixel_step != 1024:
        settings = {"pixel_step": review.pixel_step,
                    "pitch": int(cases.PITCH_CELLS * pixel_cells * (1 << 16)),
                    "drain_lag": 16 * 1024 // review.pixel_step}
    began = time.time()
    try:
        rows = loop.run_loop(review.drift, options, model_class, shifts, wafer_class, settings)
    except (ref.ScenarioError, KeyError, ValueError) as error:
        return {"name": name, "review": review, "bins": turn_bins, "error": str(error)}
    item = loop.summarize(name, review.drift, rows)
    item["review"] = review
    item["bins"] = turn_bins
    errors = [value - shifts[index + 2] for index, value in enumerate(model_class.record)]
    item["bias"] = sum(errors) / len(errors)
    item["spread"] = math.sqrt(sum((value - item["bias"]) ** 2 for value in errors) / len(errors))
    item["worst"] = max(abs(value) for value in errors)
    item["rejects"] = sum(getattr(model_class, "rejects", []))
    if name == "segment-mean":
        causes = {}
        for turn_causes in model_class.comparisons:
            for cause in turn_causes or ("equal",):
                causes[cause] = causes.get(cause, 0) + 1
        item["causes"] = causes
    item["bounded"] = item["updates"] == review.turns and item["max"] <= options.bound
    item["seconds"] = time.time() - began
    return item


def write_review(path, options, results):
    lines = [
        "# Generated by model/track_candidates.py --review",
        f"# ALPHA 0x{options.alpha:04x}, BETA 0x{options.beta:04x}, seed {options.seed}, "
        f"bound {options.bound} cell",
        "# drift in lags per turn; max, mean and final tracked error in cells; slope of the",
        "# error over the second half in cells per 1000 turns; bias, spread and largest",
        "# error of the measured shift in lags; held: turns whose vertex lay on the",
        "# window's edge",
        f"{'scenario':13s} {'step':>5s} {'drift':>6s} {'candidate':19s} {'updates':>7s} "
        f"{'max':>7s} {'mean':>7s} {'final':>8s} {'slope':>8s} {'bias':>8s} {'spread':>7s} "
        f"{'worst':>7s} {'held':>5s} {'bounded':>7s}",
    ]
    for item in results:
        review = item["review"]
        head = f"{review.name:13s} {review.pixel_step:5d} {review.drift:6.3f} {item['name']:19s}"
        if "error" in item:
            lines.append(f"{head} could not run: {item['error']}")
            continue
        lines.append(f"{head} {item['updates']:7d} {item['max']:7.3f} {item['mean']:7.3f} "
                     f"{item['final']:+8.3f} {1000 * item['slope']:+8.4f} {item['bias']:+8.4f} "
                     f"{item['spread']:7.4f} {item['worst']:7.2f} {item['rejects']:5d} "
                     f"{'yes' if item['bounded'] else 'no':>7s}")
    text = "\n".join(lines) + "\n"
    if path:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)
    return text


def write_bins(path, options, results):
    lines = [
        "# Generated by model/track_candidates.py --review --bins",
        f"# ALPHA 0x{options.alpha:04x}, BETA 0x{options.beta:04x}, seed {options.seed}, "
        f"bound {options.bound} cell",
        "# bins of the turn, each with three strips; drift in lags per turn; max, mean and",
        "# final tracked error in cells; bias, spread and largest error of the measured",
        "# shift in lags; held: turns whose vertex lay on the window's edge",
        f"{'scenario':13s} {'step':>5s} {'drift':>6s} {'bins':>5s} {'candidate':19s} "
        f"{'updates':>7s} {'max':>7s} {'mean':>7s} {'final':>8s} {'bias':>8s} {'spread':>7s} "
        f"{'worst':>7s} {'held':>5s} {'bounded':>7s}",
    ]
    for item in results:
        review = item["review"]
        head = (f"{review.name:13s} {review.pixel_step:5d} {review.drift:6.3f} "
                f"{item['bins']:5d} {item['name']:19s}")
        if "error" in item:
            lines.append(f"{head} could not run: {item['error']}")
            continue
        lines.append(f"{head} {item['updates']:7d} {item['max']:7.3f} {item['mean']:7.3f} "
                     f"{item['final']:+8.3f} {item['bias']:+8.4f} {item['spread']:7.4f} "
                     f"{item['worst']:7.2f} {item['rejects']:5d} "
                     f"{'yes' if item['bounded'] else 'no':>7s}")
    text = "\n".join(lines) + "\n"
    if path:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)
    return text


# ============================================================================
# Runs
# ============================================================================

def shift_profile(drift, options):
    """Shift of every turn, in lags; a reversal turns the drift round halfway."""
    last_turn = options.turns + 2
    if options.profile == "steady":
        return [0.0] + [drift] * last_turn
    half = last_turn // 2
    return [0.0] + [drift] * half + [-drift] * (last_turn - half)


def run_one(job):
    name, drift, options = job
    model_class = type("Model", (CandidateModel,), {"candidate": BY_NAME[name], "record": []})
    shifts = shift_profile(drift, options)
    began = time.time()
    try:
        rows = loop.run_loop(drift, options, model_class, shifts)
    except (ref.ScenarioError, KeyError, ValueError) as error:
        return {"name": name, "drift": drift, "error": str(error)}
    item = loop.summarize(name, drift, rows)

    # The update of turn k measures the shift between turns k - 2 and k - 1
    errors = [value - shifts[index + 2] for index, value in enumerate(model_class.record)]
    item["bias"] = sum(errors) / len(errors)
    item["spread"] = math.sqrt(sum((value - item["bias"]) ** 2 for value in errors) / len(errors))
    item["bounded"] = item["updates"] == options.turns and item["max"] <= options.bound
    item["seconds"] = time.time() - began
    return item


def write_table(path, options, results):
    lines = [
        "# Generated by model/track_candidates.py",
        f"# {options.turns} updates, ALPHA 0x{options.alpha:04x}, BETA 0x{options.beta:04x}, "
        f"seed {options.seed}, bound {options.bound} cell, {options.profile} drift",
        "# drift in lags (1/8 pixel) per turn; max, mean and final tracked error in cells;",
        "# bias and spread of the measured lag against the true shift, in lags",
        f"{'candidate':19s} {'drift':>6s} {'updates':>7s} {'misses':>6s} {'max':>7s} "
        f"{'mean':>7s} {'final':>8s} {'bias':>8s} {'spread':>7s} {'bounded':>7s}",
    ]
    for item in results:
        if "error" in item:
            lines.append(f"{item['name']:19s} {item['drift']:6.3f} could not run: {item['error']}")
            continue
        lines.append(f"{item['name']:19s} {item['drift']:6.3f} {item['updates']:7d} "
                     f"{item['misses']:6d} {item['max']:7.3f} {item['mean']:7.3f} "
                     f"{item['final']:+8.3f} {item['bias']:+8.4f} {item['spread']:7.4f} "
                     f"{'yes' if item['bounded'] else 'no':>7s}")
    text = "\n".join(lines) + "\n"
    if path:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)
    return text


def main():
    parser = argparse.ArgumentParser(description="Closed-loop tracking of peak candidates")
    parser.add_argument("--candidates", default=None,
                        help="comma-separated names; every candidate of section 4.5's study, or "
                             "with --review direct-wide-every and the revised candidates")
    parser.add_argument("--drifts", default="0,0.25,1", help="lags per turn, comma-separated")
    parser.add_argument("--profile", choices=("steady", "reverse"), default="steady",
                        help="reverse: the drift changes sign after half of the turns")
    parser.add_argument("--review", action="store_true",
                        help="run the review scenarios in place of the drifts")
    parser.add_argument("--scenarios", default=None,
                        help="with --review, comma-separated scenario names (default all)")
    parser.add_argument("--bins", default=None,
                        help="with --review, comma-separated bins per turn (default the "
                             "compressed turn's 8)")
    parser.add_argument("--turns", type=int, default=200)
    parser.add_argument("--bound", type=float, default=0.5)
    parser.add_argument("--alpha", type=lambda text: int(text, 0), default=0x8000)
    parser.add_argument("--beta", type=lambda text: int(text, 0), default=0x2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--processes", type=int, default=1, choices=(1, 2, 3))
    parser.add_argument("--table", default=None)
    options = parser.parse_args()

    if options.candidates is None:
        options.candidates = ",".join(["direct-wide-every"] + [c.name for c in REVISED]) \
            if options.review else ",".join(c.name for c in CANDIDATES)
    known = dict(BY_NAME, **REVISED_BY_NAME) if options.review else BY_NAME
    names = [name for name in options.candidates.split(",") if name]
    unknown = [name for name in names if name not in known]
    if unknown:
        parser.error(f"unknown candidates: {', '.join(unknown)}")
    if options.bins is not None and not options.review:
        parser.error("--bins needs --review")
    options.peak = "model"
    options.fault = "none"
    if options.review:
        chosen = None if options.scenarios is None else set(options.scenarios.split(","))
        reviews = [review for review in REVIEWS if chosen is None or review.name in chosen]
        if not reviews:
            parser.error("no review scenario chosen")

        widths = [cases.TURN_BINS] if options.bins is None else \
            [int(text) for text in options.bins.split(",") if text]
        largest = loop.largest_turn_bins()
        if not widths or any(width < 1 or width > largest for width in widths):
            parser.error(f"bins per turn must lie between 1 and {largest}")

        # Longest runs first so that the pool stays busy
        jobs = [(name, review, options, width)
                for width in widths for review in reviews for name in names]
        order = sorted(range(len(jobs)), key=lambda index:
                       -jobs[index][1].turns * max(jobs[index][3], cases.TURN_BINS))
        worker = run_review
    else:
        drifts = [float(text) for text in options.drifts.split(",")]
        jobs = [(name, drift, options) for name in names for drift in drifts]
        order = list(range(len(jobs)))
        worker = run_one

    began = time.time()
    if options.processes == 1:
        finished = [worker(jobs[index]) for index in order]
    else:
        with multiprocessing.get_context("fork").Pool(options.processes) as pool:
            finished = pool.map(worker, [jobs[index] for index in order], chunksize=1)
    results = [None] * len(jobs)
    for index, item in zip(order, finished):
        results[index] = item
    if options.review and options.bins is not None:
        print(write_bins(options.table, options, results), end="")
        for item in results:
            print(f"{item['review'].name} {item['review'].drift:.3f} {item['bins']} "
                  f"{item['name']}: {item.get('seconds', 0.0):.1f} s")
    elif options.review:
        print(write_review(options.table, options, results), end="")
    # Turns in which the reference's own measurement differs from segment-mean
    unexplained = []
    if options.review:
        compared = [item for item in results if "causes" in item]
        if compared:
            print("Reference against segment-mean, turns by cause (equal, left limit -448, "
                  "no peak E = 1, advance mod 2^11)")
        for item in compared:
            causes = ", ".join(f"{cause} {count}" for cause, count in sorted(item["causes"].items()))
            print(f"  {item['review'].name:13s} {item['review'].drift:6.3f} {item['bins']:4d} bins: "
                  f"{causes}")
            if set(item["causes"]) - {"equal", "left limit", "no peak", "advance mod 2^11"}:
                unexplained.append(item)
    else:
        print(write_table(options.table, options, results), end="")
    print(f"Run time {time.time() - began:.1f} s")

    # Verdict per candidate
    failed = [item for item in results if "error" in item]
    bounded = [name for name in names
               if all(item.get("bounded") for item in results if item["name"] == name)]
    where = "in every scenario" if options.review else "at every drift"
    print(f"Bounded {where}: {', '.join(bounded) if bounded else 'none'}")
    if failed:
        print(f"CANDIDATES FAIL {len(failed)} runs could not run")
        sys.exit(2)
    if unexplained:
        print(f"CANDIDATES FAIL the reference differs from segment-mean beyond the changed "
              f"rules in {len(unexplained)} runs")
        sys.exit(1)


if __name__ == "__main__":
    main()
