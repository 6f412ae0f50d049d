#!/usr/bin/env python3
# ============================================================================
# track_candidates.py
# Closed-loop tracking with alternative peak measurements
# ============================================================================

import argparse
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

SEGMENTS = {
    "pair":   ((-8, 0), (1, 7)),
    "single": ((-8, 0), (0, 7)),
    "direct": ((-8, 0), (0, 7)),
}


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
    row_cycles    cycles of the MAC row per strip, when not the reference's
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
        for lag, (s_add, e_add) in zip(ref.LAGS, ref.correlate(new, old)):
            if ref.interpolated_old(old, lag, 1) is None:
                result.append((s_add, e_add, 2 * new[0] * new[0]))
            else:
                result.append((s_add, e_add, new[0] * new[0] + new[1] * new[1]))
        return result
    if extra_bits == 0:
        for lag in ref.LAGS:
            m0 = ref.interpolated_old(old, lag, 0)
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
        peak = ref.best_lag(sums, energies)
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

class CandidateModel(loop.LoopModel):
    """Loop model whose tracker takes the candidate's peak and fraction.

    The reference correlator still runs beside it, so that the strips, the
    peak window and the tracking decision stay those of the reference.
    """

    candidate = BY_NAME["reference"]
    record = []

    def __init__(self, latency, peak, fault):
        super().__init__(latency, peak, fault)
        self.clear_candidate()
        self.candidate_last = None
        self.pending_fraction = 0

    def clear_candidate(self):
        self.candidate_sums = [0] * len(ref.LAGS)
        self.candidate_energies = [0] * len(ref.LAGS)
        self.candidate_news = [0] * len(ref.LAGS)
        self.candidate_count = 0

    def correlate_strip(self, time, strip):
        before = self.correlated
        super().correlate_strip(time, strip)
        rows = self.candidate.row_cycles
        if rows is None:
            taken = self.correlated != before
        else:
            taken = self.window_end is None and self.scan_turns >= 2 and self.held is not None \
                and (self.candidate_last is None or time - self.candidate_last >= rows)
        if not taken:
            return

        samples = [ref.correlator_sample(pixel_data) for pixel_data in strip.pixels]
        for index, (s_add, e_add, n_add) in enumerate(
                increments(self.candidate.products, samples, self.held,
                           self.candidate.extra_bits)):
            self.candidate_sums[index] += s_add
            self.candidate_energies[index] += e_add
            self.candidate_news[index] += n_add
        self.candidate_count += 1
        self.candidate_last = time

    def close_turn(self, time):
        result = None
        if self.candidate_count > 0 and any(self.candidate_energies):
            result = measure(self.candidate, self.candidate_sums, self.candidate_energies,
                             self.candidate_news, self.rate)
        self.clear_candidate()

        previous = self.update
        super().close_turn(time)
        if self.update is None or self.update is previous:
            return
        if result is None:
            raise ref.ScenarioError(f"turn closing at {time} has no candidate peak")
        self.update = (self.update[0], result[0])
        self.peak_lag = result[0]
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
        self.measured = ref.signed_field(self.measured + step, ref.geo.RADIUS_SUM_BITS)
        ref.TdaModel.track(self, lag)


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
    parser.add_argument("--candidates", default=",".join(c.name for c in CANDIDATES),
                        help="comma-separated names")
    parser.add_argument("--drifts", default="0,0.25,1", help="lags per turn, comma-separated")
    parser.add_argument("--profile", choices=("steady", "reverse"), default="steady",
                        help="reverse: the drift changes sign after half of the turns")
    parser.add_argument("--turns", type=int, default=200)
    parser.add_argument("--bound", type=float, default=0.5)
    parser.add_argument("--alpha", type=lambda text: int(text, 0), default=0x8000)
    parser.add_argument("--beta", type=lambda text: int(text, 0), default=0x2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--processes", type=int, default=1, choices=(1, 2, 3))
    parser.add_argument("--table", default=None)
    options = parser.parse_args()

    names = [name for name in options.candidates.split(",") if name]
    unknown = [name for name in names if name not in BY_NAME]
    if unknown:
        parser.error(f"unknown candidates: {', '.join(unknown)}")
    drifts = [float(text) for text in options.drifts.split(",")]
    options.peak = "model"
    options.fault = "none"
    jobs = [(name, drift, options) for name in names for drift in drifts]

    began = time.time()
    if options.processes == 1:
        results = [run_one(job) for job in jobs]
    else:
        with multiprocessing.get_context("fork").Pool(options.processes) as pool:
            results = pool.map(run_one, jobs, chunksize=1)
    print(write_table(options.table, options, results), end="")
    print(f"Run time {time.time() - began:.1f} s")

    # Verdict per candidate
    failed = [item for item in results if "error" in item]
    bounded = [name for name in names
               if all(item.get("bounded") for item in results if item["name"] == name)]
    print(f"Bounded at every drift: {', '.join(bounded) if bounded else 'none'}")
    if failed:
        print(f"CANDIDATES FAIL {len(failed)} runs could not run")
        sys.exit(2)


if __name__ == "__main__":
    main()
