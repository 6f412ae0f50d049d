#!/usr/bin/env python3
# ============================================================================
# cordic_accuracy.py
# Position error of the bit-exact CORDIC
# ============================================================================

import argparse
import math
import sys

import numpy as np

import tda_geometry as geo

LIMIT_CELLS = 1.0 / 8.0
LARGEST_RADIUS_CELLS = 32768
RANDOM_SAMPLES = 200000
CENTER = 1 << (geo.POSITION_BITS - 1)


def wrapped_difference(position, exact):
    """Difference in cells of a 16.8 position and an exact one, modulo the grid."""
    difference = (position - CENTER) / 256.0 - exact
    grid = geo.POSITION_MODULUS / 256.0
    return difference - grid * np.round(difference / grid)


def position_error(angles, radii):
    """Return the distance in cells between each position and the exact point.

    A radius of 32,768 cells reaches half the grid, so the difference is
    taken modulo the grid.
    """
    pos_x, pos_y, _, _, _, _ = geo.strip_geometry_array(angles, radii, geo.STEP_LIMIT, CENTER,
                                                        CENTER)
    theta = 2.0 * math.pi * angles / geo.ANGLE_MODULUS
    radius = radii / 256.0
    return np.hypot(wrapped_difference(pos_x, radius * np.cos(theta)),
                    wrapped_difference(pos_y, radius * np.sin(theta)))


def main():
    parser = argparse.ArgumentParser(description="CORDIC position error against radius x cos, sin")
    parser.add_argument("--iterations", type=int, default=geo.CORDIC_ITERATIONS,
                        help="bad input: fewer CORDIC iterations")
    parser.add_argument("--gain", type=int, default=geo.KU, help="bad input: another KU")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    if options.iterations != geo.CORDIC_ITERATIONS or options.gain != geo.KU:
        print(f"NOTE iterations {options.iterations}, KU {options.gain}")
    geo.CORDIC_ITERATIONS = options.iterations
    geo.KU = options.gain

    # Every angle at the largest radius, which holds the quadrant edges and
    # checks the model's bounds on every angle, with the largest PIXEL_STEP
    # for the range of the step.
    angles = np.arange(geo.ANGLE_MODULUS, dtype=np.int64)
    largest = np.full(angles.shape, LARGEST_RADIUS_CELLS << 8, dtype=np.int64)
    try:
        every = position_error(angles, largest)
    except geo.RangeFault as fault:
        print(f"CORDIC ACCURACY FAIL range: {fault}")
        return 1
    worst = int(np.argmax(every))
    print(f"every angle at {LARGEST_RADIUS_CELLS} cells   max {every[worst]:.4f} cell "
          f"at angle {worst:#08x}")

    # Random angles and radii up to the largest, for the rounding of the radius
    generator = np.random.default_rng(options.seed)
    random_angles = generator.integers(0, geo.ANGLE_MODULUS, RANDOM_SAMPLES)
    random_radii = generator.integers(64 << 8, (LARGEST_RADIUS_CELLS << 8) + 1, RANDOM_SAMPLES)
    sampled = position_error(random_angles, random_radii)
    print(f"{RANDOM_SAMPLES} random angles and radii    max {sampled.max():.4f} cell")

    figure = max(float(every.max()), float(sampled.max()))
    verdict = "PASS" if figure < LIMIT_CELLS else "FAIL"
    print(f"CORDIC ACCURACY {verdict} max {figure:.4f} cell against {LIMIT_CELLS} cell")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
