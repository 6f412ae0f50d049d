#!/usr/bin/env python3
# ============================================================================
# track_loop.py
# Closed-loop drift tracking on the reference model
# ============================================================================

import argparse
import math
import os
import sys
import time

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "tests"))

import gen_cases as cases  # noqa: E402
import tda_reference as ref  # noqa: E402

FRACTION = 1 << 16

# Bin groups are reused every BLOCKS turns, or as often as WRAP_BINS allows
# for a wider turn. Every group lies below bin 512, so that the transit sample
# at bin 1536 always makes the next turn's first sample a wrap, and no step
# inside a turn reaches half a turn.
BLOCKS = 48
WRAP_BINS = 512


# ============================================================================
# Wafer and model
# ============================================================================

class LoopWafer(cases.Wafer):
    """The test cases' piecewise-linear wafer, drawn once per bin group.

    The bins of a turn are reused every BLOCKS turns, and no texture is drawn
    again to make the peak come out right.
    """

    turn_bins = cases.TURN_BINS

    def bins(self, turn):
        blocks = min(BLOCKS, WRAP_BINS // self.turn_bins)
        if blocks < 2:
            raise ValueError(f"{self.turn_bins} bins per turn leave no second bin group")
        first = self.turn_bins * (turn % blocks)
        return range(first, first + self.turn_bins)

    def stretch(self):
        """Cycles that the turn gains for the correlated strips beyond the compressed turn's."""
        extra = max(0, self.turn_bins - cases.TURN_BINS)
        return self.spacing * cases.STRIPS_PER_BIN * extra

    def draw(self, turn):
        for angle_bin in self.bins(turn):
            self.knots[angle_bin] = [float(v) for v in self.rng.uniform(-1.0, 1.0, self.KNOTS)]

    def offset(self, turn, reference):
        """True radius offset of `turn` from `reference`, cells."""
        return self.drift[turn] - self.drift[reference]


class BetweenWafer(LoopWafer):
    """LoopWafer whose knots lie between the pixel positions.

    Each bin group's knots are shifted by a phase of its own, drawn with
    them, so that the texture bends between the stored samples as well as
    on them.
    """

    KNOTS = 9

    def draw(self, turn):
        super().draw(turn)
        if not hasattr(self, "phases"):
            self.phases = {}
        for angle_bin in self.bins(turn):
            self.phases[angle_bin] = float(self.rng.uniform(0.05, 0.95))

    def levels(self, turn, angle_bin, strip, angle, laid_turn):
        offset = self.physical(turn, angle) - self.physical(laid_turn, cases.bin_angle(angle_bin, 0))
        key = (turn, angle_bin, strip)
        if key not in self.noise:
            self.noise[key] = int(self.rng.integers(0, 1 << 16))
        knots = self.knots[angle_bin]
        levels = []
        for k in range(4):
            position = min(max(offset + k + self.phases[angle_bin], 0.0), self.KNOTS - 1.0)
            base = min(int(math.floor(position)), self.KNOTS - 2)
            fraction = position - base
            level = knots[base] * (1.0 - fraction) + knots[base + 1] * fraction
            levels.append(int(max(0, min(4094, round(2048 + 1500 * level)))))
        return levels, self.noise[key]


def whole_lag(vertex):
    """Vertex in 1/64 lag rounded half up to a whole lag."""
    return (vertex + 32) >> 6


class LoopModel(ref.TdaModel):
    """Reference model whose tracker input can be replaced or faulted.

    peak nearest hands the tracker the exact shift in place of the fit, with
    E = 0 and the measured adv. peaks and used hold whole lags, vertices and
    edges the fitted V and E, and held the E that the tracker took.
    """

    def __init__(self, latency, peak, fault):
        super().__init__(latency)
        self.peak_source = peak
        self.fault = fault
        self.nearest_lag = 0
        self.exact_vertex = 0
        self.exact_fine = 0
        self.peaks = []
        self.used = []
        self.vertices = []
        self.edges = []
        self.held = []
        self.rests = []

    def track(self, vertex, edge, advance, fine, rest=False):
        self.rests.append(rest)
        self.peaks.append(whole_lag(vertex))
        self.vertices.append(vertex)
        self.edges.append(edge)
        if self.peak_source == "nearest":
            vertex, edge, fine = self.exact_vertex, False, self.exact_fine
        if self.fault == "sign":
            vertex, fine = -vertex, -fine
        self.used.append(whole_lag(vertex))
        self.held.append(edge)
        if self.peak_source == "nearest":
            rest = False
        super().track(vertex, edge, advance, fine, rest)


class CoastModel(LoopModel):
    """LoopModel whose turns at rest advance M by the rate, as turns without a peak do."""

    def track(self, vertex, edge, advance, fine, rest=False):
        if rest:
            edge, rest = True, False
        super().track(vertex, edge, advance, fine, rest)


# ============================================================================
# One turn
# ============================================================================

def largest_turn_bins(spacing=5):
    """Most bins per turn with every write inside the peak window and two groups below WRAP_BINS."""
    inside = (ref.PEAK_WINDOW - cases.STRIP_LEAD - 4) // spacing + 1
    return min(WRAP_BINS // 2, inside)


def loop_turn(scenario, wafer, turn):
    """One compressed turn in the layout of the test cases' correlator runs.

    One strip of every bin of this turn's group writes the history inside the
    peak window. After the window, three strips in every bin of the previous
    turn's group are correlated against it. Two transit samples make the next
    turn's first sample a wrap. A turn of more bins is stretched so that its
    correlated strips end as far ahead of the transit samples as in the
    compressed turn.
    """
    wafer.draw(turn)
    origin = scenario.now()
    stamp = origin
    for angle_bin in wafer.bins(turn):
        angle = cases.bin_angle(angle_bin, 0)
        scenario.encoder(stamp, angle)
        levels, seed = wafer.levels(turn, angle_bin, 0, angle, turn)
        scenario.strip(stamp + cases.STRIP_LEAD, levels, seed)
        stamp += 5

    stamp = origin + ref.PEAK_WINDOW - cases.STRIP_LEAD - 3
    for angle_bin in wafer.bins(turn - 1):
        for strip in range(cases.STRIPS_PER_BIN):
            angle = cases.bin_angle(angle_bin, strip)
            scenario.encoder(stamp, angle)
            if turn > 0:
                levels, seed = wafer.levels(turn, angle_bin, strip, angle, turn - 1)
            else:
                levels, seed = scenario.random_levels(), None
            scenario.strip(stamp + cases.STRIP_LEAD, levels, seed)
            stamp += wafer.spacing

    stretch = wafer.stretch()
    scenario.encoder(origin + cases.TRANSIT_OFFSET + stretch, cases.TRANSIT_ANGLES[0])
    scenario.encoder(origin + cases.TRANSIT_OFFSET + stretch + 5, cases.TRANSIT_ANGLES[1])
    scenario.advance(origin + cases.TURN_CYCLES + stretch)


# ============================================================================
# Closed loop
# ============================================================================

def run_loop(drift, options, model_class=LoopModel, shifts=None, wafer_class=LoopWafer,
             settings=None):
    """Track a steady drift of `drift` lags per turn for options.turns updates.

    Turn 1 is the first history that is correlated, so the true offset is
    counted from it. The update that closes turn k lands early in turn k + 1
    of a full-length turn, so its correction is held against the offset of
    turn k + 1. model_class may replace LoopModel with a subclass that takes
    the same arguments, and shifts may replace the steady drift with the
    wafer's shift of every turn, in lags. wafer_class may replace LoopWafer
    with a callable that takes the same arguments, and settings may replace
    the correlator runs' PITCH, PIXEL_STEP and DRAIN_LAG.
    """
    scenario = cases.Scenario("track", options.seed)
    scenario.model = model_class(cases.Scenario.default_latency, options.peak, options.fault)
    if settings is None:
        cases.correlator_start(scenario, track=True, alpha=options.alpha, beta=options.beta)
    else:
        cases.start(scenario, radius_cells=64, readout_delay=24, track=True,
                    alpha=options.alpha, beta=options.beta, **settings)
    last_turn = options.turns + 2
    if shifts is None:
        shifts = [0.0] + [drift] * last_turn
    wafer = wafer_class(scenario.rng, shifts, spacing=5)
    model = scenario.model

    rows = []
    for turn in range(last_turn + 1):
        if turn >= 3:
            true_shift = 8.0 * wafer.offset(turn - 1, turn - 2)
            model.nearest_lag = int(np.floor(true_shift + 0.5))
            model.exact_vertex = int(np.floor(64.0 * true_shift + 0.5))
            model.exact_fine = int(np.floor(4096.0 * true_shift + 0.5))
        updates = len(model.peaks)
        loop_turn(scenario, wafer, turn)
        if turn < 3:
            continue
        if len(model.peaks) != updates + 1:
            raise ref.ScenarioError(f"turn {turn}: {len(model.peaks) - updates} tracker updates")
        offset = wafer.offset(turn, 1)
        correction = model.c / FRACTION
        rows.append({
            "turn": turn,
            "offset": offset,
            "correction": correction,
            "error": correction - offset,
            "peak": model.peaks[-1],
            "used": model.used[-1],
            "nearest": model.nearest_lag,
            "vertex": model.vertices[-1] if model.vertices else None,
            "edge": model.edges[-1] if model.edges else None,
            "held": model.held[-1] if model.held else None,
            "rest": model.rests[-1] if model.rests else None,
            "exact": model.exact_vertex,
        })
    return rows


def summarize(name, drift, rows):
    errors = np.array([row["error"] for row in rows])
    late = errors[len(errors) // 2:]
    slope = np.polyfit(np.arange(late.size), late, 1)[0] if late.size > 1 else 0.0
    misses = sum(1 for row in rows if row["used"] != row["nearest"])
    held = sum(1 for row in rows if row.get("held"))
    rests = sum(1 for row in rows if row.get("rest"))
    return {
        "name": name,
        "drift": drift,
        "max": float(np.max(np.abs(errors))),
        "mean": float(np.mean(np.abs(errors))),
        "final": float(errors[-1]),
        "slope": float(slope),
        "misses": misses,
        "held": held,
        "rests": rests,
        "updates": len(rows),
    }


def write_table(path, results):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("# Generated by model/track_loop.py\n")
        handle.write("# V and the exact shift in 1/64 lag, E 1 for a vertex on the window's edge\n")
        handle.write("# scenario  turn  offset_cells  correction_cells  error_cells     V  E  exact\n")
        for name, rows in results:
            for row in rows:
                handle.write(f"{name:9s} {row['turn']:5d} {row['offset']:13.5f} "
                             f"{row['correction']:17.5f} {row['error']:12.5f} "
                             f"{row['vertex']:5d} {int(row['edge']):2d} {row['exact']:6d}\n")


def main():
    parser = argparse.ArgumentParser(description="Closed-loop drift tracking on the reference model")
    parser.add_argument("--turns", type=int, default=200, help="tracker updates per scenario")
    parser.add_argument("--drift", type=float, default=0.25,
                        help="steady drift, lags (1/8 pixel) per turn")
    parser.add_argument("--bound", type=float, default=0.5, help="largest tracked error, cells")
    parser.add_argument("--alpha", type=lambda text: int(text, 0), default=0x8000)
    parser.add_argument("--beta", type=lambda text: int(text, 0), default=0x2000)
    parser.add_argument("--peak", choices=("model", "nearest"), default="model",
                        help="the model's peak, or the true shift in 1/64 lag")
    parser.add_argument("--fault", choices=("none", "sign"), default="none",
                        help="sign: the tracker takes the peak with its sign inverted")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--table", default=None, help="turn-by-turn errors to this file")
    parser.add_argument("--texture", choices=("knots", "between"), default="knots",
                        help="knots on the stored samples, or knots between them")
    parser.add_argument("--rest", choices=("rule", "coast"), default="rule",
                        help="coast: a turn at rest advances M by the rate instead of leaving it")
    options = parser.parse_args()
    if options.turns < 2:
        parser.error("at least two tracker updates are needed")

    print(f"Tracker gains           ALPHA 0x{options.alpha:04x}, BETA 0x{options.beta:04x}")
    print(f"Peak                    {options.peak}, fault {options.fault}")
    print(f"Steady drift            {options.drift} lag per turn "
          f"({options.drift / 8.0:.5f} cell at PIXEL_STEP 1.0)")
    began = time.time()
    print(f"Texture                 {options.texture}")
    wafer_class = BetweenWafer if options.texture == "between" else LoopWafer
    model_class = CoastModel if options.rest == "coast" else LoopModel
    print(f"Turns at rest           {'advance by the rate' if options.rest == 'coast' else 'leave M as it is'}")

    # The stopping drift runs for the first half of the updates only
    last_turn = options.turns + 2
    half = last_turn // 2
    stopping = [0.0] + [options.drift] * half + [0.0] * (last_turn - half)
    scenarios = (("zero", 0.0, None), ("steady", options.drift, None), ("stopping", options.drift, stopping))
    results = []
    summaries = []
    try:
        for name, drift, shifts in scenarios:
            rows = run_loop(drift, options, model_class=model_class, shifts=shifts,
                            wafer_class=wafer_class)
            results.append((name, rows))
            summaries.append(summarize(name, drift, rows))
    except (ref.ScenarioError, KeyError, ValueError) as error:
        print(f"TRACK FAIL could not run: {error}")
        sys.exit(2)
    if options.table:
        write_table(options.table, results)

    # Summary table
    print()
    print(f"{'scenario':9s} {'lag/turn':>8s} {'updates':>7s} {'misses':>6s} {'held':>5s} {'rest':>5s} "
          f"{'max':>8s} {'mean':>8s} {'final':>8s} {'late slope':>11s}")
    for item in summaries:
        print(f"{item['name']:9s} {item['drift']:8.3f} {item['updates']:7d} {item['misses']:6d} "
              f"{item['held']:5d} {item['rests']:5d} {item['max']:8.3f} {item['mean']:8.3f} "
              f"{item['final']:+8.3f} {item['slope']:+11.5f}")
    print("(misses: updates whose V, rounded to a whole lag, differs from the lag nearest the "
          "true shift; held: updates that the tracker took with E = 1; rest: updates at rest; "
          "errors in cells, mean of the absolute error, slope in cells per turn over the second half)")
    print(f"Run time {time.time() - began:.1f} s")

    worst = max(summaries, key=lambda item: item["max"])
    if any(item["updates"] != options.turns for item in summaries):
        print(f"TRACK FAIL {worst['updates']} updates instead of {options.turns}")
        sys.exit(1)
    if worst["max"] > options.bound:
        print(f"TRACK FAIL max error {worst['max']:.3f} cells beyond bound {options.bound} "
              f"({worst['name']} drift)")
        sys.exit(1)
    print(f"TRACK PASS max error {worst['max']:.3f} cells within bound {options.bound}")


if __name__ == "__main__":
    main()
