#!/usr/bin/env python3
# ============================================================================
# test_geometry.py
# Self-check of the bit-exact geometry functions
# ============================================================================

import math
import sys

import numpy as np

import tda_geometry as geo

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


# ============================================================================
# Constants
# ============================================================================

def test_constants():
    check(geo.ATAN_TABLE[0] == 1 << 23, "T_0 is not an eighth of a turn")
    check(len(geo.ATAN_TABLE) == geo.CORDIC_ITERATIONS, "atan table length")
    check(sum(geo.ATAN_TABLE) > 1 << 23, "CORDIC range below 45 degrees")
    check(geo.KU == 40752055, "KU differs from the design constant")
    check(geo.KU == geo.ku_from_formula(), "KU is not the rounded gain")


# ============================================================================
# CORDIC against the vector form and against floating point
# ============================================================================

def sample_inputs(generator, count):
    edges = [0, 1, (1 << 19) - 1, 1 << 19, (1 << 20) - 1, 1 << 20,
             3 << 19, (3 << 19) - 1, 1 << 21, (1 << 22) - 1, 7 << 19]
    angles = np.concatenate([np.array(edges), generator.integers(0, 1 << 22, count)])
    radii = generator.integers(0, 1 << 24, angles.size)
    radii[:len(edges)] = (1 << 24) - 1
    return angles, radii


def test_cordic():
    generator = np.random.default_rng(1)
    worst_radial = 0.0
    worst_angle = 0.0
    worst_step = 0.0
    for pixel_step in (256, 512, 777, 1023, 1024):
        angles, radii = sample_inputs(generator, 1500)
        center_x = 0x800000
        center_y = 0x7FFF80
        vector = geo.strip_geometry_array(angles, radii, pixel_step, center_x, center_y)
        for n in range(angles.size):
            scalar = geo.strip_geometry(int(angles[n]), int(radii[n]), pixel_step,
                                        center_x, center_y)
            got = tuple(int(field[n]) for field in vector)
            if scalar != got:
                check(False, f"vector CORDIC differs at angle {angles[n]}")
                break

            # Radial error in LSB, tangential error as angle in 2^-26 turn
            theta = 2.0 * math.pi * int(angles[n]) / (1 << 22)
            radius = int(radii[n]) / 256.0
            raw = geo.cordic_rotate(int(angles[n]), int(radii[n]), pixel_step)
            error_x = raw[0] / 2.0 ** 30 - radius * math.cos(theta)
            error_y = raw[1] / 2.0 ** 30 - radius * math.sin(theta)
            radial = error_x * math.cos(theta) + error_y * math.sin(theta)
            tangential = -error_x * math.sin(theta) + error_y * math.cos(theta)
            if radius <= 32768.0:
                worst_radial = max(worst_radial, abs(radial) * 256)
            if radius >= 1024.0:
                worst_angle = max(worst_angle,
                                  abs(tangential) / radius / (2.0 * math.pi) * 2 ** 26)
            step = pixel_step / 1024.0
            worst_step = max(worst_step,
                             abs(scalar[2] / 1024.0 - step * math.cos(theta)),
                             abs(scalar[3] / 1024.0 - step * math.sin(theta)),
                             abs(scalar[4] / 1024.0 - math.cos(theta)),
                             abs(scalar[5] / 1024.0 - math.sin(theta)))
    print(f"CORDIC worst radial error   {worst_radial:.3f} x 1/256 cell up to 32,768 cells")
    print(f"CORDIC worst angle error    {worst_angle:.3f} x 2^-26 turn")
    print(f"CORDIC worst step error     {worst_step * 1024:.3f} x 1/1024")

    # The residual after iteration 21 (up to T_21 = 5) and the rounding of
    # the 22 table entries (up to 0.5 each) bound the angle error at 16. The
    # radial error is held to the splitter's 1/8 cell at the largest radius.
    check(worst_radial <= 32.0, "radial error above 1/8 cell")
    check(worst_angle <= 16.0, "angle error above 16 x 2^-26 turn")
    check(worst_step * 1024 <= 1.0, "step or unit error above 1 LSB")


# ============================================================================
# Radius
# ============================================================================

def test_radius():
    check(geo.spiral_radius(64 << 8, 0, 0, 0, 0, False) == 64 << 8, "plain radius")
    check(geo.spiral_radius(64 << 8, 3 << 16, 2, 0, 0, False) == 70 << 8, "pitch times turns")
    check(geo.spiral_radius(64 << 8, 0, 0, -(1 << 15), 0, False) == (64 << 8) - 128, "negative correction")
    check(geo.spiral_radius(100 << 8, 1 << 16, 1 << 16, 0, 0, False) == 100 << 8, "turn count wraps at 16 bits")
    check(geo.spiral_radius(0, 0, 0, -256, 0, False) == (1 << 24) - 1, "radius wraps at 24 bits")
    check(geo.spiral_radius(64 << 8, 2 << 16, 0, 0, 1 << 21, False) == 65 << 8, "half a turn adds half the pitch")
    check(geo.spiral_radius(64 << 8, 2 << 16, 0, 0, (1 << 21) - 1, True) == 65 << 8, "descending angle mirrors")
    last = geo.spiral_radius(64 << 8, 2 << 16, 0, 0, geo.ANGLE_MODULUS - 1, False)
    check(geo.spiral_radius(64 << 8, 2 << 16, 1, 0, 0, False) - last <= 1, "radius continuous at the wrap")
    check(geo.turn_wrapped(geo.ANGLE_MODULUS - 5, 3), "wrap forward")
    check(geo.turn_wrapped(3, geo.ANGLE_MODULUS - 5), "wrap backward")
    check(not geo.turn_wrapped(100, 5000), "no wrap")


# ============================================================================
# Splitter, banks and trailing points
# ============================================================================

def test_split():
    generator = np.random.default_rng(2)
    for _ in range(2000):
        x = int(generator.integers(0, 1 << 24))
        y = int(generator.integers(0, 1 << 24))
        updates = geo.bilinear_split(x, y)
        check(sum(weight for _, _, weight in updates) == 64, "weights do not sum to 64")
        banks = {geo.bank_of(cx, cy) for cx, cy, _ in updates}
        check(banks == {0, 1, 2, 3}, "neighbors share a bank")

    slots = set()
    for cy in range(1000, 1032):
        for cx in range(2000, 2064):
            slots.add((geo.bank_of(cx, cy), geo.bank_address(cx, cy)))
    check(len(slots) == 2048, "64 x 32 window does not fill every slot once")

    check(geo.pixel_position(0x1000, 0x1000, -1, 3, 3) == (0x0FFF, 0x1002),
          "pixel offset is not floored")


def test_drain():
    generator = np.random.default_rng(3)
    count = 3000
    pos_x = generator.integers(0, 1 << 24, count)
    pos_y = generator.integers(0, 1 << 24, count)
    step_x = generator.integers(-1024, 1025, count)
    step_y = generator.integers(-1024, 1025, count)
    unit_x = generator.integers(-1024, 1025, count)
    unit_y = generator.integers(-1024, 1025, count)
    lag = generator.integers(-512, 512, count)
    u_index = generator.integers(0, 6, count)
    pixel_step = 613
    vector = geo.drain_point_array(pos_x, pos_y, step_x, step_y, unit_x, unit_y,
                                   pixel_step, lag, u_index)
    for n in range(count):
        scalar = geo.drain_point(int(pos_x[n]), int(pos_y[n]), int(step_x[n]),
                                 int(step_y[n]), int(unit_x[n]), int(unit_y[n]),
                                 pixel_step, int(lag[n]), int(u_index[n]))
        if scalar != (int(vector[0][n]), int(vector[1][n])):
            check(False, "vector drain point differs")
            break

    # Angle 0, unit step, D = 4.0 cells: q trails by 4 cells in -y
    point = geo.drain_point(0x100000, 0x100000, 1024, 0, 1024, 0, 1024, 16, 5)
    check(point == (0x100000 + 4 * 256, 0x100000 - 4 * 256), "drain point at angle 0")


# ============================================================================
# Overspeed
# ============================================================================

def test_overspeed():
    check(not geo.overspeed(0, 0, 42, 0), "42/256 cell flagged")
    check(geo.overspeed(0, 0, 43, 0), "43/256 cell not flagged")
    check(geo.overspeed(0, 0, 30, 31), "diagonal above the limit not flagged")
    check(not geo.overspeed(0, 0, 30, 30), "diagonal below the limit flagged")
    check(geo.overspeed(10, 0, (1 << 24) - 40, 0), "wrapped difference not flagged")
    check(geo.overspeed(0, 0, 0, 256), "large step not flagged")

    generator = np.random.default_rng(4)
    pos_x = np.cumsum(generator.integers(-60, 61, 5000)) % (1 << 24)
    pos_y = np.cumsum(generator.integers(-60, 61, 5000)) % (1 << 24)
    vector = geo.overspeed_array(pos_x, pos_y)
    scalar = [geo.overspeed(int(pos_x[n]), int(pos_y[n]), int(pos_x[n + 1]), int(pos_y[n + 1]))
              for n in range(pos_x.size - 1)]
    check(list(vector) == scalar, "vector overspeed differs")


# ============================================================================
# Main
# ============================================================================

if __name__ == "__main__":
    for test in (test_constants, test_cordic, test_radius, test_split, test_drain,
                 test_overspeed):
        test()
    print(f"KU design {geo.KU}, formula {geo.ku_from_formula()}")
    for message in failures:
        print(f"FAIL {message}")
    print("PASS" if not failures else f"FAIL {len(failures)} checks")
    sys.exit(1 if failures else 0)
