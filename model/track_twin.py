#!/usr/bin/env python3
# ============================================================================
# track_twin.py
# Two wafers that give the correlator the same samples and drift apart
# ============================================================================
#
# World B's texture is world A's seen through a monotone piecewise-linear
# warp of the radius that keeps the stored samples in place and carries each
# correlated pixel of world B onto its radius in world A, so both worlds give
# the same levels while world B drifts half as fast.

import argparse
import bisect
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
import track_loop as loop  # noqa: E402

FRACTION = 1 << 16


class RecordingWafer(loop.LoopWafer):
    """World A: make track-loop's wafer, recording every strip it hands out."""

    def __init__(self, rng, shifts, spacing=5):
        super().__init__(rng, shifts, spacing=spacing)
        self.record = []

    def levels(self, turn, angle_bin, strip, angle, laid_turn):
        levels, seed = super().levels(turn, angle_bin, strip, angle, laid_turn)
        self.record.append((turn, angle_bin, strip, laid_turn, tuple(levels), seed))
        return levels, seed


class TwinWafer(RecordingWafer):
    """World B: drift `shifts`, texture of world A (drift `scale` x shifts) seen through a warp."""

    def __init__(self, rng, shifts, spacing=5, scale=2.0, warp=True, fault="none"):
        super().__init__(rng, shifts, spacing=spacing)
        self.warp = warp
        self.fault = fault
        self.drift_a = [0.0]
        for turn in range(1, len(self.shifts)):
            self.drift_a.append(self.drift_a[-1] + scale * self.shifts[turn] / 8.0)
        self.warps = 0
        self.bends = []

    def physical_a(self, turn, angle):
        return cases.strip_radius(turn, angle) + self.drift_a[turn]

    def anchors(self, turn, angle_bin, laid_turn):
        """Anchor pairs (radius in world B, radius in world A) of one bin and turn.

        Radii are counted from the bin's stored strip. The knot positions,
        which hold the stored samples, stay in place, and each pixel of each
        correlated strip of the bin goes to its radius in world A.
        """
        pairs = {float(j): float(j) for j in range(self.KNOTS)}
        laid_b = self.physical(laid_turn, cases.bin_angle(angle_bin, 0))
        laid_a = self.physical_a(laid_turn, cases.bin_angle(angle_bin, 0))
        for strip in range(cases.STRIPS_PER_BIN):
            angle = cases.bin_angle(angle_bin, strip)
            offset_b = self.physical(turn, angle) - laid_b
            offset_a = self.physical_a(turn, angle) - laid_a
            for k in range(4):
                x_b, x_a = offset_b + k, offset_a + k
                if x_b in pairs and pairs[x_b] != x_a:
                    raise ValueError(f"turn {turn} bin {angle_bin}: radius {x_b} maps to two radii")
                pairs[x_b] = x_a
        xs = sorted(pairs)
        ys = [pairs[x] for x in xs]

        # Fault fold: the first correlated pixel is sent behind stored pixel 2
        if self.fault == "fold" and turn == 10:
            i = xs.index(2.0)
            ys[i + 1] = ys[i] - 0.01
        if any(b <= a for a, b in zip(ys, ys[1:])):
            raise ValueError(f"turn {turn} bin {angle_bin}: the warp is not monotone")
        return xs, ys

    @staticmethod
    def evaluate(xs, ys, x):
        """The piecewise-linear warp through the anchors, exact at every anchor."""
        i = bisect.bisect_left(xs, x)
        if i < len(xs) and xs[i] == x:
            return ys[i]
        if i == 0 or i == len(xs):
            raise ValueError(f"radius {x} lies outside the warp's anchors")
        fraction = (x - xs[i - 1]) / (xs[i] - xs[i - 1])
        return ys[i - 1] + fraction * (ys[i] - ys[i - 1])

    def levels(self, turn, angle_bin, strip, angle, laid_turn):
        offset = self.physical(turn, angle) - self.physical(laid_turn, cases.bin_angle(angle_bin, 0))
        key = (turn, angle_bin, strip)
        if key not in self.noise:
            self.noise[key] = int(self.rng.integers(0, 1 << 16))

            # Fault seed: one correlated strip of turn 10 gets another noise seed
            if self.fault == "seed" and turn == 10 and laid_turn != turn and strip == 0 \
                    and not getattr(self, "seeded", False):
                self.noise[key] ^= 1
                self.seeded = True
        positions = [offset + k for k in range(4)]
        if self.warp and laid_turn != turn:
            xs, ys = self.anchors(turn, angle_bin, laid_turn)
            positions = [self.evaluate(xs, ys, x) for x in positions]
            self.warps += 1
            # Slopes of w on its first and last pieces between stored pixels 2 and 3
            i = bisect.bisect_right(xs, 2.0)
            j = bisect.bisect_left(xs, 3.0)
            if xs[i - 1] == 2.0 and xs[j] == 3.0 and j - i >= 1:
                first = (ys[i] - ys[i - 1]) / (xs[i] - xs[i - 1])
                last = (ys[j] - ys[j - 1]) / (xs[j] - xs[j - 1])
                self.bends.append((first, last))
        knots = self.knots[angle_bin]
        levels = []
        for position in positions:
            position = min(max(position, 0.0), self.KNOTS - 1.0)
            base = min(int(math.floor(position)), self.KNOTS - 2)
            fraction = position - base
            level = knots[base] * (1.0 - fraction) + knots[base + 1] * fraction
            levels.append(int(max(0, min(4094, round(2048 + 1500 * level)))))
        self.record.append((turn, angle_bin, strip, laid_turn, tuple(levels), self.noise[key]))
        return levels, self.noise[key]


def main():
    parser = argparse.ArgumentParser(description="Two wafers with the same samples and different drifts")
    parser.add_argument("--turns", type=int, default=200, help="tracker updates")
    parser.add_argument("--drift", type=float, default=0.25, help="world A's drift, lags per turn")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", choices=("none", "identity", "fold", "seed"), default="none",
                        help="identity: world B reads its own texture without the warp; fold: one warp "
                             "of turn 10 is not monotone; seed: one strip of turn 10 gets another noise seed")
    options = parser.parse_args()

    class Options:
        pass

    run = Options()
    run.turns, run.seed, run.alpha, run.beta = options.turns, options.seed, 0x8000, 0x2000
    run.peak, run.fault = "model", "none"

    began = time.time()
    last_turn = options.turns + 2
    shifts_a = [0.0] + [options.drift] * last_turn
    shifts_b = [0.0] + [options.drift / 2.0] * last_turn
    wafers = {}

    def world_a(rng, shifts, spacing=5):
        wafers["a"] = RecordingWafer(rng, shifts, spacing=spacing)
        return wafers["a"]

    def world_b(rng, shifts, spacing=5):
        wafers["b"] = TwinWafer(rng, shifts, spacing=spacing, scale=2.0,
                                warp=options.fault != "identity", fault=options.fault)
        return wafers["b"]

    print(f"World A                 texture linear between the stored samples, {options.drift} lag per turn")
    print(f"World B                 world A's texture through a warp, {options.drift / 2.0} lag per turn"
          f"{' (fault ' + options.fault + ')' if options.fault != 'none' else ''}")
    try:
        rows_a = loop.run_loop(options.drift, run, shifts=shifts_a, wafer_class=world_a)
        rows_b = loop.run_loop(options.drift / 2.0, run, shifts=shifts_b, wafer_class=world_b)
    except (ref.ScenarioError, KeyError, ValueError) as error:
        print(f"TWIN FAIL could not run: {error}")
        sys.exit(2)

    record_a, record_b = wafers["a"].record, wafers["b"].record
    differing = sum(1 for a, b in zip(record_a, record_b) if a != b) + abs(len(record_a) - len(record_b))
    corrections = sum(1 for a, b in zip(rows_a, rows_b) if a["correction"] != b["correction"])
    last_a, last_b = rows_a[-1], rows_b[-1]
    gap = last_a["offset"] - last_b["offset"]
    planned = (options.drift / 2.0) / 8.0 * (last_a["turn"] - 1)
    worst_a = max(abs(row["error"]) for row in rows_a)
    worst_b = max(abs(row["error"]) for row in rows_b)

    print()
    print(f"Strips handed out       {len(record_a)} in world A, {len(record_b)} in world B, "
          f"{differing} differ")
    bends = wafers["b"].bends
    if bends:
        firsts, lasts = [b[0] for b in bends], [b[1] for b in bends]
        print(f"Warped strips           {wafers['b'].warps}; between stored pixels 2 and 3 the slope of w "
              f"is {min(firsts):.3f} to {max(firsts):.3f} after pixel 2 and {min(lasts):.3f} to "
              f"{max(lasts):.3f} before pixel 3")
    else:
        print(f"Warped strips           {wafers['b'].warps}")
    print(f"Updates                 {len(rows_a)} and {len(rows_b)}, corrections that differ {corrections}")
    print(f"Turn {last_a['turn']:3d} correction     {last_a['correction']:+.3f} cell in world A, "
          f"{last_b['correction']:+.3f} cell in world B")
    print(f"Turn {last_a['turn']:3d} offset         {last_a['offset']:+.3f} cell in world A, "
          f"{last_b['offset']:+.3f} cell in world B, apart by {gap:.3f} (planned {planned:.3f})")
    print(f"Largest tracked error   {worst_a:.3f} cell in world A, {worst_b:.3f} cell in world B")
    print(f"Run time {time.time() - began:.1f} s")

    if differing or corrections:
        print(f"TWIN FAIL {differing} strips and {corrections} corrections differ between the worlds")
        sys.exit(1)
    print(f"TWIN PASS the same samples in both worlds, offsets {gap:.3f} cell apart after "
          f"{len(rows_a)} updates; the larger error of any measurement is at least {gap / 2.0:.3f} cell")


if __name__ == "__main__":
    main()
