# ============================================================================
# tda_geometry.py
# Bit-exact CORDIC, radius, splitter and trailing points
# ============================================================================

import math

import numpy as np

# ============================================================================
# Formats and constants
# ============================================================================

ANGLE_BITS = 22
POSITION_BITS = 24
POSITION_FRACTION = 8
STEP_FRACTION = 10
CELL_FRACTION_BITS = 3
RADIUS_SUM_BITS = 40
CORDIC_ITERATIONS = 22

# Unit vector s1.26 through the rotations, E = (x >>> 4, y >>> 4) s1.22 after
VECTOR_BITS = 28
VECTOR_FRACTION = 26
UNIT_BITS = 24
UNIT_SHIFT = 4
UNIT_FRACTION = VECTOR_FRACTION - UNIT_SHIFT
STEP_BITS = 12

# Ranges of the rounded outputs, which the trailing-point widths rest on
STEP_LIMIT = (1 << (STEP_BITS - 1)) - 1
UNIT_LIMIT = 1 << STEP_FRACTION

ANGLE_MODULUS = 1 << ANGLE_BITS
POSITION_MODULUS = 1 << POSITION_BITS
QUARTER_TURN = 1 << (ANGLE_BITS - 2)

ATAN_TABLE = tuple(round(math.atan(2.0 ** -i) / (2.0 * math.pi) * 2 ** 26)
                   for i in range(CORDIC_ITERATIONS))

# Residual bound before iteration i, T_(i-1), with T_0 before iteration 0
RESIDUAL_BOUND = (ATAN_TABLE[0],) + ATAN_TABLE[:-1]

# Gain over the 22 iterations, 26 fraction bits, rounded
KU = 40752055

# Largest abs(x) and abs(y) over every angle, found by an exhaustive run of
# cordic_unit_array (make cordic-accuracy)
VECTOR_LIMIT = (1 << VECTOR_FRACTION) + 8

DRAIN_POINTS = 6
OVERSPEED_LIMIT_SQUARED = 1820


def ku_from_formula():
    """Return round(2^26 * prod 1/sqrt(1 + 2^-2i)) over the 22 iterations."""
    gain = 1.0
    for i in range(CORDIC_ITERATIONS):
        gain /= math.sqrt(1.0 + 2.0 ** (-2 * i))
    return round(gain * 2 ** VECTOR_FRACTION)


class RangeFault(ArithmeticError):
    """A CORDIC value outside the bound that its width is derived from."""


# ============================================================================
# Integer helpers
# ============================================================================

def wrap_signed(value, bits):
    """Wrap an integer to a two's-complement field of the given width."""
    half = 1 << (bits - 1)
    return ((value + half) % (1 << bits)) - half


def wrap_unsigned(value, bits):
    """Wrap an integer to an unsigned field of the given width."""
    return value % (1 << bits)


def _wrap_signed_array(values, bits):
    half = np.int64(1 << (bits - 1))
    return ((values + half) & np.int64((1 << bits) - 1)) - half


# ============================================================================
# CORDIC
# ============================================================================

def cordic_start(angle):
    """Return (quadrant, z, x, y) before iteration 0 for a 22-bit angle."""
    angle = wrap_unsigned(angle, ANGLE_BITS)
    quadrant = ((angle + (1 << 19)) >> 20) % 4
    z = wrap_signed(angle, 20) * 16
    x, y = ((KU, 0), (0, KU), (-KU, 0), (0, -KU))[quadrant]
    return quadrant, z, x, y


def cordic_unit(angle):
    """Return the rotated unit vector E = (Ex, Ey), signed s1.22, of an angle.

    Raises RangeFault when a residual leaves its bound abs(z) <= T_(i-1) or a
    vector component exceeds VECTOR_LIMIT, the bounds that the widths of the
    pipeline rest on.
    """
    _, z, x, y = cordic_start(angle)
    for i in range(CORDIC_ITERATIONS):
        if abs(z) > RESIDUAL_BOUND[i]:
            raise RangeFault(f"angle {angle}: residual {z} before iteration {i}")
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        if abs(x) > VECTOR_LIMIT or abs(y) > VECTOR_LIMIT:
            raise RangeFault(f"angle {angle}: vector ({x}, {y}) after iteration {i}")
    return x >> UNIT_SHIFT, y >> UNIT_SHIFT


def cordic_rotate(angle, radius, pixel_step):
    """Return the unrounded products of one sample.

    angle is the unsigned turn fraction, radius the 16.8 radius (24 bits) and
    pixel_step the 0.10 step magnitude. Returns (radius x Ex, radius x Ey,
    PIXEL_STEP x Ex, PIXEL_STEP x Ey, Ex, Ey) with 30, 32 and 22 fraction bits.
    """
    unit_x, unit_y = cordic_unit(angle)
    return (radius * unit_x, radius * unit_y, pixel_step * unit_x, pixel_step * unit_y,
            unit_x, unit_y)


def _round_products(xr, yr, xs, ys, xe, ye, center_x, center_y):
    half = 1 << (UNIT_FRACTION - 1)
    pos_x = (center_x + ((xr + half) >> UNIT_FRACTION)) % POSITION_MODULUS
    pos_y = (center_y + ((yr + half) >> UNIT_FRACTION)) % POSITION_MODULUS
    step_x = (xs + half) >> UNIT_FRACTION
    step_y = (ys + half) >> UNIT_FRACTION
    unit_x = (xe + (1 << 11)) >> 12
    unit_y = (ye + (1 << 11)) >> 12
    return pos_x, pos_y, step_x, step_y, unit_x, unit_y


def strip_geometry(angle, radius, pixel_step, center_x, center_y):
    """Return (pos_x, pos_y, step_x, step_y, unit_x, unit_y) of one sample.

    pos is unsigned 16.8 (24 bits); step and unit are signed s1.10.
    """
    geometry = _round_products(*cordic_rotate(angle, radius, pixel_step), center_x, center_y)
    for value, limit in zip(geometry[2:], (STEP_LIMIT, STEP_LIMIT, UNIT_LIMIT, UNIT_LIMIT)):
        if abs(value) > limit:
            raise RangeFault(f"angle {angle}: step or unit {value} beyond {limit}")
    return geometry


def cordic_unit_array(angles):
    """Vector form of cordic_unit over an array of angles, with the same checks."""
    angles = np.asarray(angles, dtype=np.int64) & np.int64(ANGLE_MODULUS - 1)
    quadrant = ((angles + (1 << 19)) >> 20) & 3
    z = _wrap_signed_array(angles, 20) * 16
    axis = np.array([[KU, 0], [0, KU], [-KU, 0], [0, -KU]], dtype=np.int64)
    x = axis[quadrant, 0]
    y = axis[quadrant, 1]
    for i in range(CORDIC_ITERATIONS):
        if np.any(np.abs(z) > RESIDUAL_BOUND[i]):
            raise RangeFault(f"residual beyond T_(i-1) before iteration {i}")
        sign = np.where(z >= 0, 1, -1).astype(np.int64)
        x, y = x - sign * (y >> i), y + sign * (x >> i)
        z = z - sign * ATAN_TABLE[i]
        if np.any(np.abs(x) > VECTOR_LIMIT) or np.any(np.abs(y) > VECTOR_LIMIT):
            raise RangeFault(f"vector beyond {VECTOR_LIMIT} after iteration {i}")
    return x >> UNIT_SHIFT, y >> UNIT_SHIFT


def strip_geometry_array(angles, radii, pixel_step, center_x, center_y):
    """Vector form of strip_geometry over arrays of angles and radii."""
    angles = np.asarray(angles, dtype=np.int64)
    radii = np.broadcast_to(np.asarray(radii, dtype=np.int64), angles.shape)
    unit_x, unit_y = cordic_unit_array(angles)
    geometry = _round_products(radii * unit_x, radii * unit_y, pixel_step * unit_x,
                               pixel_step * unit_y, unit_x, unit_y, center_x, center_y)
    for value, limit in zip(geometry[2:], (STEP_LIMIT, STEP_LIMIT, UNIT_LIMIT, UNIT_LIMIT)):
        if np.any(np.abs(value) > limit):
            raise RangeFault(f"step or unit beyond {limit}")
    return geometry


# ============================================================================
# Spiral radius
# ============================================================================

def turn_fraction(angle, descending):
    """Return the angle term f of the radius: the angle, or its complement when descending."""
    if descending:
        return (ANGLE_MODULUS - 1) - angle
    return angle


def turn_wrapped(previous_angle, angle):
    """Return True when two successive samples differ by more than half a turn."""
    return abs(angle - previous_angle) > ANGLE_MODULUS // 2


def radius_sum(r0, pitch, turns, correction, angle, descending):
    """Return r16 = (R0 << 8) + PITCH * turns + ((PITCH * f) >> 22) + c.

    The sum is signed 40 bits with 16 fraction bits. r0 is 16.8, pitch 8.16,
    turns the 16-bit turn count, correction the signed tracker output c with
    16 fraction bits, and f the turn fraction of the sample's angle. The angle
    term keeps the radius continuous across the turn wrap, because a stepped
    radius strands the cells of the old turn's last strips.
    """
    turns = wrap_unsigned(turns, 16)
    within = (pitch * turn_fraction(angle, descending)) >> ANGLE_BITS
    return wrap_signed((r0 << 8) + pitch * turns + within + correction, RADIUS_SUM_BITS)


def radius_from_sum(r16):
    """Return the CORDIC radius (r16 >>> 8) mod 2^24, cells 16.8."""
    return wrap_unsigned(r16 >> 8, POSITION_BITS)


def spiral_radius(r0, pitch, turns, correction, angle, descending):
    """Return the 16.8 CORDIC radius of a sample."""
    return radius_from_sum(radius_sum(r0, pitch, turns, correction, angle, descending))


# ============================================================================
# Splitter and banks
# ============================================================================

def pixel_position(pos_x, pos_y, step_x, step_y, pixel_index):
    """Return the 16.8 position (x, y) of pixel k = pixel_index of a strip."""
    x = wrap_unsigned(pos_x + ((pixel_index * step_x) >> 2), POSITION_BITS)
    y = wrap_unsigned(pos_y + ((pixel_index * step_y) >> 2), POSITION_BITS)
    return x, y


def bilinear_split(x, y):
    """Return the four (cell_x, cell_y, weight) updates of a pixel at (x, y).

    The order is w00, w10, w01, w11. Cell coordinates are 16-bit and wrap.
    """
    ix = x >> POSITION_FRACTION
    iy = y >> POSITION_FRACTION
    fx = (x >> 5) & 7
    fy = (y >> 5) & 7
    ix1 = (ix + 1) & 0xFFFF
    iy1 = (iy + 1) & 0xFFFF
    return ((ix, iy, (8 - fx) * (8 - fy)),
            (ix1, iy, fx * (8 - fy)),
            (ix, iy1, (8 - fx) * fy),
            (ix1, iy1, fx * fy))


def bank_of(cell_x, cell_y):
    """Return the bank {cy[0], cx[0]} holding a cell."""
    return ((cell_y & 1) << 1) | (cell_x & 1)


def bank_address(cell_x, cell_y):
    """Return the 9-bit bank address {cy[4:1], cx[5:1]} of a cell."""
    return (((cell_y >> 1) & 15) << 5) | ((cell_x >> 1) & 31)


def cell_update(intensity, weight, pixel, pixel_weight):
    """Return (intensity, weight, saturated) after one bank update."""
    new_intensity = intensity + ((pixel * pixel_weight) >> 4)
    new_weight = weight + pixel_weight
    if new_intensity > (1 << 20) - 1 or new_weight > 4095:
        return intensity, weight, True
    return new_intensity, new_weight, False


# ============================================================================
# Trailing point
# ============================================================================

def drain_offset(u_index, pixel_step):
    """Return the radial offset u_q10 (0.10 cells) for u_index 0..5."""
    offsets = (-1024, 0, pixel_step, 2 * pixel_step, 3 * pixel_step,
               3 * pixel_step + 1024)
    return offsets[u_index]


def drain_point(pos_x, pos_y, step_x, step_y, unit_x, unit_y, pixel_step,
                drain_lag, u_index):
    """Return the trailing point (drain_x, drain_y), 16.8, of one strip.

    drain_lag is D in signed 8.2 (a 10-bit field value, already signed).
    """
    u_q10 = drain_offset(u_index, pixel_step)
    drain_x = pos_x + ((u_q10 * unit_x) >> 12) + ((drain_lag * step_y) >> 4)
    drain_y = pos_y + ((u_q10 * unit_y) >> 12) - ((drain_lag * step_x) >> 4)
    return (wrap_unsigned(drain_x, POSITION_BITS),
            wrap_unsigned(drain_y, POSITION_BITS))


def trailing_point_array(pos_x, pos_y, step_x, step_y, unit_x, unit_y,
                         u_q10, drain_lag):
    """Vector trailing point for arbitrary radial offsets u_q10 (0.10 cells)."""
    drain_x = pos_x + ((u_q10 * unit_x) >> 12) + ((drain_lag * step_y) >> 4)
    drain_y = pos_y + ((u_q10 * unit_y) >> 12) - ((drain_lag * step_x) >> 4)
    return (drain_x & np.int64(POSITION_MODULUS - 1),
            drain_y & np.int64(POSITION_MODULUS - 1))


def drain_point_array(pos_x, pos_y, step_x, step_y, unit_x, unit_y,
                      pixel_step, drain_lag, u_index):
    """Vector form of drain_point over arrays of strips and u indices."""
    offsets = np.array([drain_offset(i, pixel_step) for i in range(DRAIN_POINTS)],
                       dtype=np.int64)
    u_q10 = offsets[np.asarray(u_index)]
    return trailing_point_array(pos_x, pos_y, step_x, step_y, unit_x, unit_y,
                                u_q10, drain_lag)


def drain_block(drain_x, drain_y):
    """Return the four cells (cell_x, cell_y) drained at a trailing point."""
    cx = drain_x >> POSITION_FRACTION
    cy = drain_y >> POSITION_FRACTION
    cx1 = (cx + 1) & 0xFFFF
    cy1 = (cy + 1) & 0xFFFF
    return ((cx, cy), (cx1, cy), (cx, cy1), (cx1, cy1))


# ============================================================================
# Overspeed
# ============================================================================

def overspeed(previous_x, previous_y, pos_x, pos_y):
    """Return True when the advance between two strip positions exceeds 1/6 cell."""
    ddx = wrap_signed(pos_x - previous_x, POSITION_BITS)
    ddy = wrap_signed(pos_y - previous_y, POSITION_BITS)
    if abs(ddx) >= 256 or abs(ddy) >= 256:
        return True
    return ddx * ddx + ddy * ddy > OVERSPEED_LIMIT_SQUARED


def overspeed_array(pos_x, pos_y):
    """Return the overspeed test between successive entries of two arrays."""
    ddx = _wrap_signed_array(np.diff(np.asarray(pos_x, dtype=np.int64)), POSITION_BITS)
    ddy = _wrap_signed_array(np.diff(np.asarray(pos_y, dtype=np.int64)), POSITION_BITS)
    large = (np.abs(ddx) >= 256) | (np.abs(ddy) >= 256)
    return large | (ddx * ddx + ddy * ddy > OVERSPEED_LIMIT_SQUARED)


# ============================================================================
# Constant table
# ============================================================================

if __name__ == "__main__":
    print(f"{'i':>3}  {'T_i':>9}")
    for i, value in enumerate(ATAN_TABLE):
        print(f"{i:3d}  {value:9d}")
    print(f"KU used        {KU}")
    print(f"KU formula     {ku_from_formula()}")
