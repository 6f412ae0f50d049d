#!/usr/bin/env python3
# ============================================================================
# drain_sweep.py
# Drain coverage sweep of the trailing-point scheme
# ============================================================================

import argparse
import math
import multiprocessing
import sys
import time

import numpy as np

import tda_geometry as geo

TIME_BITS = 21
TIME_MASK = (1 << TIME_BITS) - 1
NO_TIME = 1 << 40
BODY_CELLS = 12.0
WINDOW_X = (-32, 31)
WINDOW_Y = (-16, 15)
EXAMPLES_PER_CASE = 2

FAMILIES = {
    "general":        "random direction, phase, step, advance, radius",
    "speed-limit":    "advance at the 1/6 cell limit",
    "r64-lag8":       "radius 64 cells, D x |step| = 8",
    "r64":            "radius 64 cells, D x |step| 3 to 8",
    "largest-radius": "radius 30,000 to 32,767 cells",
    "correction":     "one radius correction jump",
    "review-tracks":  "39.9 and 45 degree tracks, |step| 1, D x |step| 3",
    "dropped-strips": "5 to 20% of strips dropped, advance up to 1/12 cell",
    "turn-wrap":      "angle wrap with PITCH of 2 pixels",
}


# ============================================================================
# Case generation
# ============================================================================

def lag_limits(pixel_step, lag_low, lag_high):
    """Return the D range (signed 8.2 codes, magnitude) with D x |step| in range."""
    low = math.ceil(lag_low * 4096 / pixel_step)
    high = min(math.floor(lag_high * 4096 / pixel_step), 511)
    if low > high:
        low = high = min(round(lag_low * 4096 / pixel_step), 511)
    return low, high


def make_case(family, index, options):
    rng = np.random.default_rng([options.seed, list(FAMILIES).index(family), index])
    sense = 1 if rng.random() < 0.5 else -1
    choice = rng.random()
    if choice < 0.15:
        pixel_step = 256
    elif choice < 0.3:
        pixel_step = 1024
    else:
        pixel_step = int(rng.integers(256, 1025))
    radius = math.exp(rng.uniform(math.log(64.0), math.log(32767.0)))
    advance = math.exp(rng.uniform(math.log(1.0 / 64.0), math.log(1.0 / 6.0)))
    if rng.random() < 0.3:
        advance = 1.0 / 6.0
    lag_choice = rng.random()
    start_angle = int(rng.integers(0, geo.ANGLE_MODULUS))
    jump = 0
    pitch = 0

    if family == "review-tracks":
        pixel_step = 1024
    lag_low, lag_high = lag_limits(pixel_step, options.lag_low, options.lag_high)
    if lag_choice < 0.2:
        lag = lag_low
    elif lag_choice < 0.4:
        lag = lag_high
    else:
        lag = int(rng.integers(lag_low, lag_high + 1))

    if family == "speed-limit":
        advance = 1.0 / 6.0
    elif family == "r64-lag8":
        radius = 64.0
        lag = lag_high
    elif family == "r64":
        radius = 64.0
    elif family == "largest-radius":
        radius = rng.uniform(30000.0, 32767.0)
    elif family == "correction":
        size = math.exp(rng.uniform(math.log(options.jump_low), math.log(options.jump_high)))
        jump = int(round(size * 65536)) * (1 if rng.random() < 0.5 else -1)
    elif family == "review-tracks":
        lag = lag_low
        advance = 1.0 / 6.0 if rng.random() < 0.5 else advance
        degrees = 39.9 if index % 2 == 0 else 45.0
        if sense < 0:
            degrees += 180.0
        start_angle = int(degrees / 360.0 * geo.ANGLE_MODULUS)
    elif family == "dropped-strips":
        advance = min(advance, 1.0 / 12.0)
    elif family == "turn-wrap":
        pitch = 2 * pixel_step * 64

        # The stepped model counts a turn whenever the angle falls, so a
        # decreasing angle would count one on every strip. Run it forward only.
        if options.radius_model == "step":
            sense = 1

    if options.advance is not None:
        advance = options.advance

    if options.radius is not None:
        radius = options.radius

    return {
        "family": family,
        "index": index,
        "sense": sense,
        "pixel_step": pixel_step,
        "r0": int(radius * 256) + int(rng.integers(0, 256)) * (radius > 64.0),
        "center_x": (32768 + int(rng.integers(-64, 64))) * 256 + int(rng.integers(0, 256)),
        "center_y": (32768 + int(rng.integers(-64, 64))) * 256 + int(rng.integers(0, 256)),
        "start_angle": start_angle,
        "advance": advance,
        "angle_phase": float(rng.random()),
        "drain_lag": sense * lag,
        "u_start": int(rng.integers(0, 6)),
        "jump": jump,
        "pitch": pitch,
        "body_fraction": float(rng.uniform(0.3, 0.7)),
        "spiral": family == "turn-wrap" and options.radius_model == "spiral",
        "drop_rate": float(rng.uniform(0.05, 0.2)) if family == "dropped-strips" else 0.0,
        "drop_seed": int(rng.integers(0, 1 << 31)),
    }


# ============================================================================
# Trajectory
# ============================================================================

def jump_strip(case, strips):
    """Return the first strip that sees the correction jump."""
    return int(case["body_fraction"] * strips) if case["jump"] else strips


def trajectory(case, advance, strips):
    """Return per-strip angle, radius and geometry for one case."""
    radius_cells = case["r0"] / 256.0
    units = advance / (2.0 * math.pi * radius_cells) * geo.ANGLE_MODULUS
    steps = np.floor(case["angle_phase"] + units * np.arange(strips)).astype(np.int64)
    start_angle = case["start_angle"]
    wrap_strip = int(case["body_fraction"] * strips)
    if case["pitch"]:
        start_angle = -case["sense"] * int(steps[wrap_strip])
    angles = (start_angle + case["sense"] * steps) & (geo.ANGLE_MODULUS - 1)

    # Turn counter and correction jump
    turns = np.zeros(strips, dtype=np.int64)
    if case["pitch"] and not case["spiral"]:
        turns[1:] = np.cumsum(angles[1:] < angles[:-1])
    first_jumped = jump_strip(case, strips)
    correction = np.where(np.arange(strips) >= first_jumped, case["jump"], 0)
    radius_sum = (case["r0"] << 8) + case["pitch"] * turns + correction

    # Continuous spiral: a wrap is a jump of more than half a turn either way,
    # and PITCH also scales with the angle travelled in the current turn (the
    # inverted angle when it decreases).
    if case["spiral"]:
        difference = np.diff(angles)
        turns[1:] = np.cumsum(np.abs(difference) > (1 << (geo.ANGLE_BITS - 1)))
        travelled = angles if case["sense"] > 0 else (geo.ANGLE_MODULUS - 1) - angles
        radius_sum = ((case["r0"] << 8) + case["pitch"] * turns
                      + ((case["pitch"] * travelled) >> geo.ANGLE_BITS) + correction)
    radii = (radius_sum >> 8) & (geo.POSITION_MODULUS - 1)

    # Dropped strips keep the scan moving but are never accepted
    accepted = np.ones(strips, dtype=bool)
    if case["drop_rate"]:
        accepted[1:] = np.random.default_rng(case["drop_seed"]).random(strips - 1) >= case["drop_rate"]

    geometry = geo.strip_geometry_array(angles, radii, case["pixel_step"],
                                        case["center_x"], case["center_y"])
    flags = geo.overspeed_array(geometry[0][accepted], geometry[1][accepted])
    expected = np.zeros(strips - 1, dtype=bool)
    if first_jumped < strips:
        expected[first_jumped - 1] = True
    if case["pitch"] and not case["spiral"]:
        expected |= turns[1:] != turns[:-1]
    expected = expected[accepted[1:]]
    return {"angles": angles, "radii": radii, "turns": turns, "accepted": accepted,
            "geometry": geometry, "overspeed": bool(np.any(flags & ~expected))}


def offsets_table(options, pixel_step):
    """Return the u_q10 table of the trailing points under test."""
    table = []
    for term in options.offsets.split(","):
        term = term.strip()
        value = 0
        for part in term.replace("-", "+-").split("+"):
            part = part.strip()
            if not part:
                continue
            if part.endswith("S"):
                scale = part[:-1].strip() or "1"
                if scale == "-":
                    scale = "-1"
                value += int(float(scale) * pixel_step)
            else:
                value += int(round(float(part) * 1024))
        table.append(value)
    return np.array(table, dtype=np.int64)


# ============================================================================
# Range queries
# ============================================================================

def range_extremes(values, low, high):
    """Return (max, min) of values[low..high] for arrays of inclusive ranges."""
    maxima = [values]
    minima = [values]
    length = 1
    while 2 * length <= values.size:
        maxima.append(np.maximum(maxima[-1][:-length], maxima[-1][length:]))
        minima.append(np.minimum(minima[-1][:-length], minima[-1][length:]))
        length *= 2
    span = high - low + 1
    level = np.zeros_like(span)
    while True:
        grow = (1 << (level + 1)) <= span
        if not np.any(grow):
            break
        level = level + grow
    result_max = np.empty_like(low)
    result_min = np.empty_like(low)
    for lvl in np.unique(level):
        pick = level == lvl
        upper = high[pick] - (1 << lvl) + 1
        result_max[pick] = np.maximum(maxima[lvl][low[pick]], maxima[lvl][upper])
        result_min[pick] = np.minimum(minima[lvl][low[pick]], minima[lvl][upper])
    return result_max, result_min


# ============================================================================
# One case
# ============================================================================

def run_case(case, options):
    pixel_step = case["pixel_step"]
    lag_cells = abs(case["drain_lag"]) / 4.0 * pixel_step / 1024.0

    # Slow down until the sequence stays under the overspeed limit. Cells last
    # written in the tail are left to the end-of-scan sweep.
    advance = case["advance"]
    for _ in range(60):
        tail = int(math.ceil((lag_cells + 4.0) / advance)) + 6
        strips = int(math.ceil(BODY_CELLS / advance)) + tail
        path = trajectory(case, advance, strips)
        if not path["overspeed"] or options.ignore_overspeed:
            break
        advance *= 0.97
    else:
        return {"status": "overspeed", "case": case}
    angles = path["angles"]
    turns = path["turns"]
    accepted = path["accepted"]
    pos_x, pos_y, step_x, step_y, unit_x, unit_y = path["geometry"]

    # Advance between accepted strips, steps of the radius left out
    steady = np.ones(strips - 1, dtype=bool)
    if case["jump"]:
        steady[jump_strip(case, strips) - 1] = False
    if case["pitch"] and not case["spiral"]:
        steady &= turns[1:] == turns[:-1]
    advances = np.hypot(np.diff(pos_x[accepted]), np.diff(pos_y[accepted])) / 256.0
    steady = steady[accepted[1:]]

    # Pixel updates
    keys = []
    weights = []
    times = []
    strip_time = 2 * np.arange(strips, dtype=np.int64)
    for k in range(4):
        x, y = geo.pixel_position(pos_x, pos_y, step_x, step_y, k)
        for cx, cy, weight in geo.bilinear_split(x, y):
            keys.append((cx << 16) | cy)
            weights.append(weight)
            times.append(strip_time)
    keys = np.concatenate(keys)
    weights = np.concatenate(weights)
    times = np.concatenate(times)
    live = (weights > 0) & np.tile(accepted, 16)
    update_code = (keys[live] << TIME_BITS) | times[live]
    order = np.argsort(update_code, kind="stable")
    update_code = update_code[order]
    update_weight = weights[live][order]
    update_key = update_code >> TIME_BITS
    update_time = update_code & TIME_MASK
    starts = np.flatnonzero(np.r_[True, update_key[1:] != update_key[:-1]])
    ends = np.r_[starts[1:], update_key.size] - 1
    cells = update_key[starts]
    first = update_time[starts]
    last = update_time[ends]
    cumulative = np.r_[0, np.cumsum(update_weight)]

    # Every frame drains the trailing point latched by the latest accepted strip
    table = offsets_table(options, pixel_step)
    latest = np.maximum.accumulate(np.where(accepted, np.arange(strips), 0))
    u_index = (case["u_start"] + np.cumsum(accepted) - 1) % table.size
    drain_x, drain_y = geo.trailing_point_array(pos_x[latest], pos_y[latest],
                                                step_x[latest], step_y[latest],
                                                unit_x[latest], unit_y[latest],
                                                table[u_index], case["drain_lag"])
    block = geo.drain_block(drain_x, drain_y)
    drain_code = np.sort(np.concatenate(
        [(((cx << 16) | cy) << TIME_BITS) | (strip_time + 1) for cx, cy in block]))

    def next_drain(time_after):
        position = np.searchsorted(drain_code, (cells << TIME_BITS) | time_after)
        clipped = np.minimum(position, drain_code.size - 1)
        same = (position < drain_code.size) & ((drain_code[clipped] >> TIME_BITS) == cells)
        return position, np.where(same, drain_code[clipped] & TIME_MASK, NO_TIME)

    _, drain_after_first = next_drain(first + 1)
    after_last_position, drain_after_last = next_drain(last + 1)
    group_end = np.searchsorted(drain_code, (cells + 1) << TIME_BITS)
    hits_after_last = group_end - after_last_position

    live_drained = drain_after_first < last
    drained = drain_after_last < NO_TIME
    body = (last // 2) < strips - tail
    missed = ~drained & body

    # Window of the end-of-scan sweep around floor(pos) over each live span.
    # Coordinates are unwrapped around the first strip because the grid wraps
    # at 65536 cells and the largest radii reach that seam.
    def unwrap(values, reference):
        return reference + ((values - reference + 32768) & 0xFFFF) - 32768

    reference_x = int(pos_x[0] >> 8)
    reference_y = int(pos_y[0] >> 8)
    cell_x = unwrap(cells >> 16, reference_x)
    cell_y = unwrap(cells & 0xFFFF, reference_y)
    span_low = first // 2
    span_high = np.where(drained, drain_after_last // 2, strips - 1)
    floor_x = unwrap(pos_x >> 8, reference_x)
    floor_y = unwrap(pos_y >> 8, reference_y)
    max_x, min_x = range_extremes(floor_x, span_low, span_high)
    max_y, min_y = range_extremes(floor_y, span_low, span_high)
    outside = ((cell_x < max_x + WINDOW_X[0]) | (cell_x > min_x + WINDOW_X[1])
               | (cell_y < max_y + WINDOW_Y[0]) | (cell_y > min_y + WINDOW_Y[1]))
    outside &= ~missed
    window_faults = int(np.count_nonzero(outside))
    for cx, cy in block:
        cx = unwrap(cx, reference_x)
        cy = unwrap(cy, reference_y)
        window_faults += int(np.count_nonzero(
            (cx - floor_x < WINDOW_X[0]) | (cx - floor_x > WINDOW_X[1])
            | (cy - floor_y < WINDOW_Y[0]) | (cy - floor_y > WINDOW_Y[1])))

    # Margins of the cells that were drained correctly
    good = drained & body & ~live_drained
    lag_strips = (drain_after_last[good] - last[good]) // 2
    travel = np.cumsum(np.r_[0.0, np.hypot(np.diff(pos_x), np.diff(pos_y)) / 256.0])
    drain_travel = travel[drain_after_last[good] // 2] - travel[last[good] // 2]

    result = {
        "status": "ok",
        "case": case,
        "advance": advance,
        "max_advance": float(advances[steady].max()),
        "strips": strips,
        "cells": int(np.count_nonzero(body)),
        "missed": int(np.count_nonzero(missed)),
        "live": int(np.count_nonzero(live_drained & body)),
        "window": window_faults,
        "min_hits": int(hits_after_last[good].min()) if np.any(good) else 0,
        "min_travel": float(drain_travel.min()) if np.any(good) else 0.0,
        "min_lag_strips": int(lag_strips.min()) if np.any(good) else 0,
        "examples": [],
    }

    # Failure examples
    for kind, flags in (("missed", missed), ("live", live_drained & body)):
        for n in np.flatnonzero(flags)[:EXAMPLES_PER_CASE]:
            strip = int(last[n] // 2)
            if kind == "missed":
                previous = after_last_position[n] - 1
                stop = int(drain_code[previous] & TIME_MASK) if (
                    previous >= 0 and (drain_code[previous] >> TIME_BITS) == cells[n]) else -1
                begin = starts[n] + np.searchsorted(update_time[starts[n]:ends[n] + 1], stop + 1)
                left = int(cumulative[ends[n] + 1] - cumulative[begin])
            else:
                left = int(cumulative[ends[n] + 1] - cumulative[starts[n]])
            result["examples"].append({
                "kind": kind,
                "cell": (int(cell_x[n]), int(cell_y[n])),
                "weight": left,
                "strip": strip,
                "angle": float(angles[strip]) * 360.0 / geo.ANGLE_MODULUS,
                "radius": case["r0"] / 256.0 + case["jump"] / 65536.0 * (strip >= jump_strip(case, strips)),
                "first_drain": int(drain_after_first[n] // 2) if drain_after_first[n] < NO_TIME else -1,
                "last_update": strip,
            })
    return result


def run_case_sequential(case, options, advance, strips):
    """Strip-by-strip model with plain integers, for the cross-check."""
    pixel_step = case["pixel_step"]
    lag_cells = abs(case["drain_lag"]) / 4.0 * pixel_step / 1024.0
    tail = int(math.ceil((lag_cells + 4.0) / advance)) + 6
    path = trajectory(case, advance, strips)
    table = [int(value) for value in offsets_table(options, pixel_step)]
    six_point = table == [geo.drain_offset(i, pixel_step) for i in range(geo.DRAIN_POINTS)]
    grid = {}
    last_update = {}
    emitted = set()
    live = set()
    u_index = case["u_start"] - 1
    drain = None
    for j in range(strips):
        angle = int(path["angles"][j])
        correction = case["jump"] if j >= jump_strip(case, strips) else 0
        if case["spiral"]:
            radius = geo.spiral_radius(case["r0"], case["pitch"], int(path["turns"][j]),
                                       correction, angle, case["sense"] < 0)
        else:
            radius = geo.radius_from_sum((case["r0"] << 8) + case["pitch"] * int(path["turns"][j])
                                         + correction)
        if radius != int(path["radii"][j]):
            raise RuntimeError(f"radius differs at strip {j}")
        pos_x, pos_y, step_x, step_y, unit_x, unit_y = geo.strip_geometry(
            angle, int(path["radii"][j]), pixel_step, case["center_x"], case["center_y"])
        if any(int(field[j]) != value for field, value in
               zip(path["geometry"], (pos_x, pos_y, step_x, step_y, unit_x, unit_y))):
            raise RuntimeError(f"vector geometry differs at strip {j}")

        # Pixel updates and trailing point of an accepted strip
        if path["accepted"][j]:
            for k in range(4):
                x, y = geo.pixel_position(pos_x, pos_y, step_x, step_y, k)
                for cx, cy, weight in geo.bilinear_split(x, y):
                    if weight == 0:
                        continue
                    if (cx, cy) in emitted:
                        live.add((cx, cy))
                    grid[(cx, cy)] = grid.get((cx, cy), 0) + weight
                    last_update[(cx, cy)] = j
            u_index += 1
            if six_point:
                drain = geo.drain_point(pos_x, pos_y, step_x, step_y, unit_x, unit_y,
                                        pixel_step, case["drain_lag"],
                                        u_index % geo.DRAIN_POINTS)
            else:
                u_q10 = table[u_index % len(table)]
                drain = (geo.wrap_unsigned(pos_x + ((u_q10 * unit_x) >> 12)
                                           + ((case["drain_lag"] * step_y) >> 4), 24),
                         geo.wrap_unsigned(pos_y + ((u_q10 * unit_y) >> 12)
                                           - ((case["drain_lag"] * step_x) >> 4), 24))

        # Drain cycle of the frame
        for cell in geo.drain_block(*drain):
            if grid.get(cell, 0) > 0:
                grid[cell] = 0
                emitted.add(cell)

    body = {cell for cell, strip in last_update.items() if strip < strips - tail}
    missed = sum(1 for cell in body if grid[cell] > 0)
    return len(body), missed, len(live & body)


def run_chunk(arguments):
    family, indices, options = arguments
    results = []
    for index in indices:
        case = make_case(family, index, options)
        result = run_case(case, options)
        if index < options.cross_check and result["status"] == "ok":
            sequential = run_case_sequential(case, options, result["advance"], result["strips"])
            vector = (result["cells"], result["missed"], result["live"])
            result["cross_check"] = sequential == vector
        results.append(result)
    return results


# ============================================================================
# Report
# ============================================================================

def describe(case, example, advance):
    step = case["pixel_step"] / 1024.0
    lag = case["drain_lag"] / 4.0
    text = (f"{example['kind']:6s} cell ({example['cell'][0]}, {example['cell'][1]}) "
            f"weight {example['weight']}, angle {example['angle']:.3f} deg, "
            f"radius {example['radius']:.3f}, |step| {step:.4f}, advance {advance:.4f}, "
            f"D {lag:+.2f} (D x |step| {abs(lag) * step:.2f}), last update strip "
            f"{example['last_update']}")
    if case["jump"]:
        text += f", jump {case['jump'] / 65536.0:+.4f} cell"
    if case["pitch"]:
        text += f", PITCH {case['pitch'] / 65536.0:.3f} cell"
    if example["kind"] == "live":
        text += f", drained at strip {example['first_drain']}"
    return text


def main():
    epilog = "families:\n" + "\n".join(f"  {name:16s} {text}" for name, text in FAMILIES.items())
    parser = argparse.ArgumentParser(description="Drain coverage sweep", epilog=epilog,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--families", default=",".join(FAMILIES))
    parser.add_argument("--radius-model", choices=("step", "spiral"), default="spiral",
                        help="PITCH added per turn, or scaled by the angle travelled")
    parser.add_argument("--cases", type=int, default=16000, help="cases per family")
    parser.add_argument("--offsets", default="-1,0,1S,2S,3S,3S+1",
                        help="radial offsets of the trailing points, cells or multiples of S")
    parser.add_argument("--lag-low", type=float, default=3.0, help="smallest D x |step|, cells")
    parser.add_argument("--lag-high", type=float, default=8.0, help="largest D x |step|, cells")
    parser.add_argument("--radius", type=float, default=None, help="fixed radius, cells")
    parser.add_argument("--jump-low", type=float, default=1.0 / 64.0,
                        help="smallest radius correction jump, cells")
    parser.add_argument("--jump-high", type=float, default=0.25,
                        help="largest radius correction jump, cells")
    parser.add_argument("--advance", type=float, default=None,
                        help="fixed advance per strip, cells")
    parser.add_argument("--ignore-overspeed", action="store_true",
                        help="keep cases that set the overspeed flag")
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--examples", type=int, default=6)
    parser.add_argument("--cross-check", type=int, default=20,
                        help="cases per family repeated with the strip-by-strip model")
    options = parser.parse_args()

    families = [name.strip() for name in options.families.split(",")]
    for name in families:
        if name not in FAMILIES:
            parser.error(f"unknown family {name}")
    print(f"Trailing point offsets  {options.offsets}")
    print(f"D x |step| range        {options.lag_low} to {options.lag_high} cells")
    print(f"Correction jumps        {options.jump_low:.4f} to {options.jump_high:.4f} cells")
    print(f"Radius model            {options.radius_model}")

    began = time.time()
    jobs = []
    chunk = 50
    for name in families:
        for start in range(0, options.cases, chunk):
            jobs.append((name, list(range(start, min(start + chunk, options.cases))), options))
    with multiprocessing.Pool(options.processes) as pool:
        results = [item for batch in pool.imap(run_chunk, jobs) for item in batch]

    # Summary table
    failures = 0
    print()
    print(f"{'family':16s} {'cases':>6s} {'skipped':>7s} {'cells':>10s} {'missed':>7s} "
          f"{'live':>6s} {'window':>6s} {'hits':>5s} {'lag':>4s} {'travel':>7s}  worst case")
    examples = []
    cross_checks = []
    for name in families:
        rows = [r for r in results if r["case"]["family"] == name]
        done = [r for r in rows if r["status"] == "ok"]
        skipped = len(rows) - len(done)
        cells = sum(r["cells"] for r in done)
        missed = sum(r["missed"] for r in done)
        live = sum(r["live"] for r in done)
        window = sum(r["window"] for r in done)
        min_hits = min((r["min_hits"] for r in done if r["cells"]), default=0)
        min_travel = min((r["min_travel"] for r in done if r["cells"]), default=0.0)
        min_lag = min((r["min_lag_strips"] for r in done if r["cells"]), default=0)
        empty = sum(1 for r in done if r["cells"] == 0)
        worst = max(done, key=lambda r: (r["missed"] + r["live"] + r["window"], -r["min_travel"]),
                    default=None)
        worst_text = "none"
        if worst is not None:
            case = worst["case"]
            worst_text = (f"#{case['index']} r {case['r0'] / 256.0:.1f}, |step| "
                          f"{case['pixel_step'] / 1024.0:.3f}, v {worst['max_advance']:.4f}, "
                          f"D {case['drain_lag'] / 4.0:+.2f}: "
                          f"{worst['missed']} missed, {worst['live']} live, "
                          f"travel {worst['min_travel']:.3f}")
        print(f"{name:16s} {len(rows):6d} {skipped:7d} {cells:10d} {missed:7d} {live:6d} "
              f"{window:6d} {min_hits:5d} {min_lag:4d} {min_travel:7.3f}  {worst_text}")
        failures += missed + live + window + skipped + empty
        checked = [r for r in done if "cross_check" in r]
        mismatched = [r for r in checked if not r["cross_check"]]
        cross_checks.append((name, len(checked), len(mismatched)))
        failures += len(mismatched)
        for r in done:
            for example in r["examples"]:
                examples.append((r["case"], example, r["max_advance"]))

    print()
    if examples:
        print("Failing cells (first of each case):")
        seen = set()
        shown = {}
        for case, example, advance in examples:
            key = (case["family"], case["index"], example["kind"])
            if key in seen or shown.get(case["family"], 0) >= options.examples:
                continue
            seen.add(key)
            shown[case["family"]] = shown.get(case["family"], 0) + 1
            print(f"  {case['family']:14s} #{case['index']:<5d} {describe(case, example, advance)}")
    for name, checked, mismatched in cross_checks:
        print(f"Cross-check {name:16s} {checked:4d} cases, {mismatched} differ from the strip-by-strip model")
    print(f"Run time {time.time() - began:.1f} s on {options.processes} processes")
    print("PASS" if failures == 0 else f"FAIL {failures} faults")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
