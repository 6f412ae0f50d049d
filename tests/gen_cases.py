#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Test case generator for the top-level testbench
# ============================================================================

import argparse
import copy
import math
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import tda_geometry as geo  # noqa: E402
import tda_reference as ref  # noqa: E402
from tda_reference import (CTRL, STATUS, R0, PITCH, CENTER_X, CENTER_Y,  # noqa: E402
                           PIXEL_STEP, DRAIN_LAG, READOUT_DELAY, ALPHA, BETA,
                           TRACK_RADIUS, STRIPS, DROPPED, NO_POSITION, STALE,
                           OVERFLOW, CORRECTION, RATE, PEAK, ID)

CASES_DIR = os.path.join(HERE, "cases")

# ============================================================================
# Command encoding
# ============================================================================

OP_PIX = 0x01
OP_ENC = 0x02
OP_STREAM = 0x03
OP_APB_WRITE = 0x04
OP_APB_READ = 0x05
OP_APB_WAIT = 0x06
OP_POLL = 0x07
OP_RESET_CLK = 0x08
OP_RESET_APB = 0x09
OP_WRITE_RST = 0x0A
OP_WRITE_PRST = 0x0B
OP_QUIET_CELLS = 0x0C
OP_FIGURE_START = 0x0D
OP_FIGURE_STOP = 0x0E
OP_CHECK_CELLS = 0x0F
OP_STRIP = 0x10
OP_HEADER = 0xF0
OP_END = 0xFF

HEADER_MAGIC = 0x7DA07E57
NO_TAG = 0xFFF

# An epoch ends at a blocking command; the model skips ahead by this much
EPOCH_GAP = 10000

# Status reads follow the clk domain within 16 pclk periods (38 clk cycles)
SETTLE_CYCLES = 48

# A write lands within 16 pclk periods of its access phase, which the bench
# ends less than a pclk period before the epoch starts
LANDING_CYCLES = 38

RESET_CLK_CYCLES = 16
RESET_APB_PERIODS = 4

GRID_CENTER = 32768 << 8
ALL_ONES = 0xFFFFFFFF


def command(stamp, opcode, payload=0):
    return (stamp << 96) | (opcode << 88) | payload


def strip_data(levels, seed, per_channel=False, noise_bits=4):
    """Pixels of an explicit strip as the bench forms them, [k][channel]."""
    state = (0xA5C3 << 16) | seed
    mask = (1 << noise_bits) - 1
    pixels = []
    for index in range(4):
        row = []
        for channel in range(4):
            state = ref.xorshift32(state)
            base = levels[channel] if per_channel else levels[index]
            row.append(max(0, min(4094, base + ((state >> 8) & mask) - (mask + 1) // 2)))
        pixels.append(row)
    return pixels


# ============================================================================
# Scenario builder
# ============================================================================

class Scenario:
    """Builds one bench run and its expectations from the reference model."""

    default_latency = 14

    def __init__(self, name, seed=1):
        self.name = name
        self.seed = seed
        self.model = ref.TdaModel(self.default_latency)
        self.rng = np.random.default_rng(seed * 7919 + sum(map(ord, name)))
        self.words = []
        self.epoch_commands = []
        self.events = {}
        self.base = 0
        self.cursor = 0
        self.reset_windows = []
        self.total_cycles = 0
        self.blocking_cycles = 0
        self.figure_strips = 0
        self.notes = []

    # ------------------------------------------------------------------------
    # Time and events
    # ------------------------------------------------------------------------

    def emit(self, stamp, opcode, payload=0):
        if stamp < self.cursor:
            raise ref.ScenarioError(f"{self.name}: command at {stamp} behind {self.cursor}")
        self.epoch_commands.append((stamp, len(self.epoch_commands), opcode, payload))

    def event(self, stamp, kind, value):
        if stamp < self.cursor:
            raise ref.ScenarioError(f"{self.name}: event at {stamp} behind {self.cursor}")
        slot = self.events.setdefault(stamp, {})
        if kind in slot:
            raise ref.ScenarioError(f"{self.name}: two {kind} events at {stamp}")
        slot[kind] = value

    def advance(self, stamp):
        """Step the model through every cycle before `stamp`."""
        for cycle in range(self.cursor, stamp):
            slot = self.events.pop(cycle, {})
            absolute = self.base + cycle
            for start, end in self.reset_windows:
                if "enc" in slot and start <= absolute <= end:
                    raise ref.ScenarioError(f"{self.name}: sample at {cycle} near a reset release")
            self.model.step(absolute, slot.get("enc"), slot.get("pix"), slot.get("tag"))
        self.cursor = max(self.cursor, stamp)

    def now(self):
        return self.cursor

    def quiet(self, cycles):
        self.advance(self.cursor + cycles)

    def end_epoch(self, opcode, payload, duration):
        """Emit a blocking command at the cursor and start a new epoch."""
        if self.events and min(self.events) >= self.cursor:
            raise ref.ScenarioError(f"{self.name}: events left after a blocking command")
        self.emit(self.cursor, opcode, payload)
        self.flush_epoch()
        self.total_cycles += self.cursor
        self.blocking_cycles += duration
        self.base += self.cursor + EPOCH_GAP
        self.cursor = 0
        self.model.time = self.base - 1

    def flush_epoch(self):
        for stamp, _, opcode, payload in sorted(self.epoch_commands):
            self.words.append(command(stamp, opcode, payload))
        self.epoch_commands = []

    def settle(self, margin=SETTLE_CYCLES):
        """Run idle until nothing is pending, plus a margin."""
        target = max(self.cursor, self.model.busy_until() - self.base + 1)
        self.advance(target + margin)
        if self.model.busy_until() > self.base + self.cursor:
            raise ref.ScenarioError(f"{self.name}: model not idle after settling")

    # ------------------------------------------------------------------------
    # Pixel and encoder stimulus
    # ------------------------------------------------------------------------

    def encoder(self, stamp, angle):
        angle &= (1 << 22) - 1
        self.event(stamp, "enc", angle)
        self.emit(stamp, OP_ENC, angle)

    def pixel_cycle(self, stamp, valid, first, data, tag=None):
        word = 0
        for channel in range(4):
            word |= (data[channel] & 0xFFF) << (12 * channel)
        self.event(stamp, "pix", (valid, first, list(data)))
        if tag is not None:
            self.event(stamp, "tag", tag)
        self.emit(stamp, OP_PIX, word | (first << 48) | (valid << 52))

    def strip(self, stamp, levels, seed=None, per_channel=False, noise_bits=4, tag=None):
        """A well-formed strip from four base levels and the bench's noise.

        levels are per pixel index, or per channel when per_channel is set.
        """
        if seed is None:
            seed = int(self.rng.integers(0, 1 << 16))
        payload = seed << 48 | (int(per_channel) << 64) | (noise_bits << 65)
        for index, level in enumerate(levels):
            payload |= (level & 0xFFF) << (12 * index)
        self.emit(stamp, OP_STRIP, payload)
        for index, data in enumerate(strip_data(levels, seed, per_channel, noise_bits)):
            self.event(stamp + index, "pix", (0xF, 0xF if index == 0 else 0, data))
            if tag is not None:
                self.event(stamp + index, "tag", tag)

    def random_levels(self, low=200, high=3800):
        return [int(v) for v in self.rng.integers(low, high, 4)]

    def random_pixels(self, low=200, high=3800):
        return [[int(v) for v in self.rng.integers(low, high, 4)] for _ in range(4)]

    def stream(self, stamp, count, angle, angle_step, lead, seed, tagged=False):
        """One strip every five cycles, expanded here as the bench does."""
        if count <= 0 or count >= 1 << 16:
            raise ref.ScenarioError("stream length")
        payload = (count | ((angle & 0x3FFFFF) << 16) | ((angle_step & 0x3FFFFF) << 38)
                   | (lead << 60) | ((seed & 0xFFFF) << 66))
        self.emit(stamp, OP_STREAM, payload)
        state = (0x9E37 << 16) | (seed & 0xFFFF)
        for strip in range(count):
            self.event(stamp + 5 * strip, "enc", (angle + angle_step * strip) & 0x3FFFFF)
            for index in range(4):
                data = []
                for _ in range(4):
                    state = ref.xorshift32(state)
                    data.append(ref.stream_pixel(state))
                cycle = stamp + lead + 5 * strip + index
                self.event(cycle, "pix", (0xF, 0xF if index == 0 else 0, data))
                if tagged:
                    self.event(cycle, "tag", strip)
        return stamp + lead + 5 * count

    # ------------------------------------------------------------------------
    # APB
    # ------------------------------------------------------------------------

    def write(self, address, data, stamp=None):
        stamp = self.cursor if stamp is None else stamp
        self.advance(stamp)
        slverr = self.model.apb_write(address, data)
        self.emit(stamp, OP_APB_WRITE, (address & 0xFFF) | ((data & ALL_ONES) << 12) | (slverr << 44))

    def read(self, address, mask=ALL_ONES, stamp=None, expect=None):
        stamp = self.cursor if stamp is None else stamp
        self.advance(stamp)
        value, slverr = self.model.apb_read(address)
        if expect is not None and (value & mask) != (expect & mask):
            raise ref.ScenarioError(f"{self.name}: model reads {value:08x} at {address:03x}, "
                                    f"scenario expects {expect:08x}")
        self.emit(stamp, OP_APB_READ, (address & 0xFFF) | ((value & ALL_ONES) << 12)
                  | ((mask & ALL_ONES) << 44) | (slverr << 76))
        return value

    def apb_wait(self):
        self.end_epoch(OP_APB_WAIT, 0, 20)

    def poll(self, address, value, mask, limit=4096, duration=None):
        payload = (address & 0xFFF) | ((value & ALL_ONES) << 12) | ((mask & ALL_ONES) << 44) \
            | (((limit + 63) // 64) << 76)
        self.end_epoch(OP_POLL, payload, limit if duration is None else duration)

    def configure(self, settings):
        """Write registers, wait for the copy to land."""
        self.settle()
        for address, data in settings:
            self.write(address, data)
        self.apb_wait()
        self.quiet(SETTLE_CYCLES)

    def check_registers(self, addresses, masks=None):
        """Read back registers in a quiet period."""
        self.settle()
        for address in addresses:
            mask = ALL_ONES if masks is None else masks.get(address, ALL_ONES)
            self.read(address, mask)
        self.apb_wait()

    def check_counters(self):
        self.check_registers([STRIPS, DROPPED, NO_POSITION, STALE, OVERFLOW, STATUS])

    # ------------------------------------------------------------------------
    # Resets, ready and flush
    # ------------------------------------------------------------------------

    def wait_ready(self):
        """Poll until the zero sweep has ended and the copy has landed.

        Status reads show the last copied values during a main reset, so the
        poll starts only after a fresh snapshot can have landed.
        """
        self.quiet(SETTLE_CYCLES + 16)
        self.poll(STATUS, ref.STATUS_READY, ref.STATUS_READY | ref.STATUS_FLUSH_BUSY,
                  limit=8192, duration=700)
        self.model.zero_sweep_done()

    def reset_clk(self, stamp, length=RESET_CLK_CYCLES):
        self.advance(stamp)
        absolute = self.base + stamp
        self.model.reset_clk_domain(absolute)
        self.model.clk_in_reset_until = absolute + length + 3
        self.reset_windows.append((absolute + length, absolute + length + 2))
        self.emit(stamp, OP_RESET_CLK, length)

    def reset_apb(self, stamp, length=RESET_APB_PERIODS):
        """presetn for `length` pclk periods from the first pclk edge after stamp."""
        self.emit(stamp, OP_RESET_APB, length)

    def quiet_cells(self, stamp, on):
        """While on, any cell on the cell_ ports fails the run."""
        self.emit(stamp, OP_QUIET_CELLS, int(on))

    def disable_and_flush(self):
        """Clear enable, wait for the end-of-scan sweep to finish."""
        self.settle()
        self.write(CTRL, self.model.registers[CTRL] & ~1)
        self.apb_wait()
        self.quiet(80)
        self.model.flush_done()
        self.poll(STATUS, ref.STATUS_READY, ref.STATUS_READY | ref.STATUS_FLUSH_BUSY,
                  limit=16384, duration=2400)

    # ------------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------------

    def finish(self, directory=CASES_DIR):
        self.settle()
        self.emit(self.cursor, OP_END)
        self.flush_epoch()
        self.total_cycles += self.cursor
        emissions = self.model.emissions
        watchdog = 2 * (self.total_cycles + self.blocking_cycles) + 20000
        header = command(0, OP_HEADER, (HEADER_MAGIC << 56) | (len(emissions) << 32) | watchdog)
        generator = "tests/gen_cases.py"
        command_path = os.path.join(directory, f"{self.name}_{self.seed}_cmd.hex")
        cells_path = os.path.join(directory, f"{self.name}_{self.seed}_cells.hex")
        with open(command_path, "w") as handle:
            handle.write(f"// Generated by {generator}, do not edit\n")
            handle.write(f"// {self.name} seed {self.seed}: stamp, opcode, payload\n")
            for word in [header] + self.words:
                handle.write(f"{word:032x}\n")
        with open(cells_path, "w") as handle:
            handle.write(f"// Generated by {generator}, do not edit\n")
            handle.write(f"// {self.name} seed {self.seed}: expected cells\n")
            for emission in emissions:
                first = NO_TAG if emission.first is None else emission.first
                last = 0 if emission.last is None else emission.last
                word = (emission.data | (emission.y << 32) | (emission.x << 48)
                        | (emission.channel << 64) | (int(emission.optional) << 66)
                        | (first << 68) | (last << 80))
                handle.write(f"{word:024x}\n")
        return {
            "commands": len(self.words) + 1,
            "cells": len(emissions),
            "optional": sum(1 for emission in emissions if emission.optional),
            "cycles": self.total_cycles + self.blocking_cycles,
        }


# ============================================================================
# Common setup
# ============================================================================

def base_settings(radius_cells=1000, readout_delay=24, drain_lag=16, pixel_step=1024,
                  pitch=0, enable=True, track=False, alpha=0, beta=0, track_radius=0):
    return [
        (CENTER_X, GRID_CENTER),
        (CENTER_Y, GRID_CENTER),
        (R0, radius_cells << 8),
        (PITCH, pitch),
        (PIXEL_STEP, pixel_step),
        (DRAIN_LAG, drain_lag),
        (READOUT_DELAY, readout_delay),
        (ALPHA, alpha),
        (BETA, beta),
        (TRACK_RADIUS, track_radius),
        (CTRL, (1 if enable else 0) | (2 if track else 0)),
    ]


def start(scenario, **settings):
    scenario.wait_ready()
    scenario.configure(base_settings(**settings))


def angle_for_advance(radius_cells, advance_cells):
    """Angle step (0.22 turn) that moves a strip by the given arc length."""
    return max(1, round(advance_cells / (2 * math.pi * radius_cells) * (1 << 22)))


def fastest_step(radius_cells, angle, count):
    """Largest angle step whose strips never trip the overspeed test."""
    step = angle_for_advance(radius_cells, 1.0 / 6.0) + 2
    angles = [angle + step * i for i in range(count)]
    while step > 1:
        angles = [angle + step * i for i in range(count)]
        positions = [geo.strip_geometry(a, radius_cells << 8, 1024, GRID_CENTER, GRID_CENTER)
                     for a in angles]
        if not any(geo.overspeed(p[0], p[1], q[0], q[1]) for p, q in zip(positions, positions[1:])):
            return step
        step -= 1
    raise ref.ScenarioError("no step under the speed limit")


def corner_center(angle, radius_cells, u_index=5):
    """Center that puts a strip's trailing point exactly on a cell corner.

    With no drain lag the point lies on the strip's own path. With the full
    step the sixth radial offset is exactly four cells, so a one-LSB error in
    either unit component moves the point by one LSB and the drained block
    by a cell.
    """
    geometry = geo.strip_geometry(angle, radius_cells << 8, 1024, GRID_CENTER, GRID_CENTER)
    drain_x, drain_y = geo.drain_point(*geometry, 1024, 0, u_index)
    return GRID_CENTER + (-drain_x & 0xFF), GRID_CENTER + (-drain_y & 0xFF)


# ============================================================================
# Runs
# ============================================================================

def case_workload(seed):
    """Sustained stream on all channels, throughput figure, end-of-scan flush."""
    scenario = Scenario("workload", seed)
    start(scenario, radius_cells=1000, readout_delay=24)
    count = 800
    lead = 24
    step = angle_for_advance(1000, 0.15)
    origin = scenario.now()
    scenario.emit(origin + lead, OP_FIGURE_START, count)
    end = scenario.stream(origin, count, 0x0C0000, step, lead, 0x1234 + seed, tagged=True)
    scenario.emit(end, OP_FIGURE_STOP)
    scenario.advance(end)
    scenario.settle()
    if scenario.model.overspeed:
        raise ref.ScenarioError("workload crosses the speed limit")
    scenario.disable_and_flush()
    scenario.check_counters()
    if scenario.model.counters[STRIPS] != count:
        raise ref.ScenarioError("workload strips not all complete")
    return scenario


def case_resets(seed):
    """Each reset alone and both together in mid-traffic, first cycles after."""
    scenario = Scenario("resets", seed)
    start(scenario, radius_cells=1000, readout_delay=24, drain_lag=20)
    step = angle_for_advance(1000, 0.15)
    angle = 0x100000

    # Main reset in mid-traffic, asserted in pixel 1 of strip 40
    origin = scenario.now()
    scenario.stream(origin, 80, angle, step, 24, 0x2001 + seed)
    angle += 80 * step
    reset_stamp = origin + 24 + 5 * 40 + 1
    scenario.reset_clk(reset_stamp)
    scenario.quiet_cells(reset_stamp + 1, True)
    scenario.advance(origin + 24 + 5 * 80)
    scenario.settle()
    scenario.wait_ready()
    scenario.quiet_cells(0, False)
    scenario.check_counters()
    scenario.check_registers([CTRL, DRAIN_LAG, READOUT_DELAY, R0, CENTER_X])

    # Behaviour after the copy: the kept registers place the next strips
    origin = scenario.now()
    scenario.stream(origin, 60, angle, step, 24, 0x2002 + seed)
    angle += 60 * step
    scenario.advance(origin + 24 + 5 * 60)

    # Main reset ending just before a strip start; the start is ignored
    scenario.configure([(READOUT_DELAY, 21)])
    origin = scenario.now()
    scenario.stream(origin, 70, angle, step, 21, 0x2003 + seed)
    angle += 70 * step
    release = origin + 21 + 5 * 40
    scenario.reset_clk(release - RESET_CLK_CYCLES)
    scenario.quiet_cells(release - RESET_CLK_CYCLES + 1, True)
    scenario.advance(origin + 21 + 5 * 70)
    scenario.settle()
    scenario.wait_ready()
    scenario.quiet_cells(0, False)
    scenario.check_counters()

    # APB reset in mid-traffic; strips stop before it can end
    scenario.configure([(READOUT_DELAY, 24)])
    origin = scenario.now()
    reset_stamp = origin + 24 + 5 * 30 + 1
    scenario.stream(origin, 32, angle, step, 24, 0x2004 + seed)
    angle += 32 * step
    scenario.reset_apb(reset_stamp)
    scenario.emit(reset_stamp, OP_APB_WRITE, DRAIN_LAG | (24 << 12))
    scenario.advance(origin + 24 + 5 * 32)
    scenario.settle()
    scenario.model.reset_apb_domain()
    scenario.model.apb_write(DRAIN_LAG, 24)
    scenario.quiet(120)
    scenario.model.flush_done()
    scenario.poll(STATUS, ref.STATUS_READY, ref.STATUS_READY | ref.STATUS_FLUSH_BUSY,
                  limit=16384, duration=2400)
    scenario.check_registers([CTRL, DRAIN_LAG, READOUT_DELAY, R0, CENTER_X, PIXEL_STEP])
    scenario.check_counters()

    # Both resets together in mid-traffic
    scenario.configure(base_settings(radius_cells=1000, readout_delay=24, drain_lag=24))
    origin = scenario.now()
    scenario.stream(origin, 70, angle, step, 24, 0x2005 + seed)
    angle += 70 * step
    reset_stamp = origin + 24 + 5 * 40 + 2
    scenario.reset_clk(reset_stamp)
    scenario.reset_apb(reset_stamp)
    scenario.quiet_cells(reset_stamp + 1, True)
    scenario.advance(origin + 24 + 5 * 70)
    scenario.settle()
    scenario.model.reset_apb_domain()
    scenario.wait_ready()
    scenario.quiet_cells(0, False)
    scenario.check_registers([CTRL, DRAIN_LAG, R0])
    scenario.check_counters()
    reset_edges(scenario)

    # Normal operation again
    scenario.configure(base_settings(radius_cells=1000, readout_delay=24))
    origin = scenario.now()
    scenario.stream(origin, 80, angle, step, 24, 0x2006 + seed)
    scenario.advance(origin + 24 + 5 * 80)
    scenario.disable_and_flush()
    scenario.check_counters()
    return scenario


def expect_read(scenario, stamp, address, value, zero_ok=False):
    """A read whose expected value the scenario states itself."""
    scenario.emit(stamp, OP_APB_READ, (address & 0xFFF) | ((value & ALL_ONES) << 12)
                  | (ALL_ONES << 44) | (int(zero_ok) << 77))


def reset_edges(scenario):
    """APB traffic during a long rst_n, and the first cycles after each reset.

    The top leaves reset on the second clk edge after rst_n rises, so a
    sample one cycle after the release is lost and one two cycles after it
    is the first captured. The three samples at 0x080000, 0x300000 and
    0x080000 are each more than half a turn from the one before, and the
    second is also more than half a turn from the reset angle 0. PEAK reads
    one turn only when the top leaves reset on exactly the second edge and
    the first sample sets the previous angle. One edge early gives two
    turns, one edge late gives none, and a previous angle of 0 gives two.
    """
    step = angle_for_advance(1000, 0.15)
    scenario.configure(base_settings(radius_cells=1000, readout_delay=24, drain_lag=20,
                                     pixel_step=960))
    origin = scenario.now()
    scenario.stream(origin, 30, 0x240000, step, 24, 0x2101 + scenario.seed)
    scenario.advance(origin + 24 + 5 * 30)
    scenario.settle()

    # Main reset alone, with reads and a write while it is low. The status
    # reads keep the last copied values, because a copy in flight when rst_n
    # falls is abandoned.
    length = 400
    stamp = scenario.now()
    copied = {address: scenario.model.apb_read(address)[0] for address in (STRIPS, STATUS)}
    scenario.reset_clk(stamp, length)
    scenario.quiet_cells(stamp + 1, True)
    release = stamp + length
    scenario.model.clk_in_reset_until = scenario.base + release + 2
    scenario.reset_windows.pop()
    for address, value in copied.items():
        expect_read(scenario, stamp + 40, address, value)
    for address in (CTRL, R0, PIXEL_STEP, DRAIN_LAG, READOUT_DELAY):
        expect_read(scenario, stamp + 40, address, scenario.model.registers[address])
    scenario.emit(stamp + 80, OP_APB_WRITE, READOUT_DELAY | (22 << 12))
    scenario.model.registers[READOUT_DELAY] = 22
    expect_read(scenario, stamp + 120, READOUT_DELAY, 22)

    # Samples on both sides of the edge on which the top leaves reset, and a
    # start in the first cycle after it
    first = release + 2
    scenario.encoder(first - 1, 0x080000)
    scenario.encoder(first, 0x300000)
    scenario.strip(first, scenario.random_levels())
    scenario.advance(first + 8)
    scenario.wait_ready()
    scenario.quiet_cells(0, False)
    scenario.quiet(SETTLE_CYCLES)
    origin = scenario.now()
    scenario.encoder(origin, 0x080000)
    scenario.advance(origin + 60)
    scenario.settle()
    if scenario.model.turns_saturating != 1 or not geo.turn_wrapped(0, 0x300000):
        raise ref.ScenarioError("first sample after rst_n does not decide the wrap")
    scenario.check_registers([PEAK, READOUT_DELAY])
    scenario.check_counters()

    # The write made during rst_n landed with the copy at its end
    probe_strip(scenario, 22, 0x2A0000)
    scenario.check_counters()

    # APB reset alone, read back in the first access phases after it
    scenario.configure([(READOUT_DELAY, 24)])
    scenario.settle()
    stamp = scenario.now()
    current = {address: scenario.model.apb_read(address)[0] for address in (STRIPS, STALE)}
    scenario.reset_apb(stamp)
    for address, value in current.items():
        expect_read(scenario, stamp, address, value, zero_ok=True)
    expect_read(scenario, stamp, ID, ref.ID_VALUE)
    for address in (CTRL, R0, PIXEL_STEP, DRAIN_LAG, READOUT_DELAY):
        expect_read(scenario, stamp, address, ref.CONFIG_FIELDS[address][1])
    scenario.model.reset_apb_domain()
    scenario.quiet(120)
    scenario.model.flush_done()
    scenario.poll(STATUS, ref.STATUS_READY, ref.STATUS_READY | ref.STATUS_FLUSH_BUSY,
                  limit=16384, duration=2400)
    scenario.check_registers([CTRL, R0, DRAIN_LAG, STRIPS, STALE])
    scenario.check_counters()


def probe_strip(scenario, lead, angle):
    """One sample and its strip, to show which READOUT_DELAY the clk side uses."""
    origin = scenario.now()
    scenario.encoder(origin, angle)
    scenario.strip(origin + lead, scenario.random_levels())
    scenario.advance(origin + lead + 5)
    scenario.settle()


def case_handshake(seed):
    """Resets in every cycle of a configuration copy, and the landing of a write from idle."""
    scenario = Scenario("handshake", seed)
    start(scenario, radius_cells=1000, readout_delay=20)
    angle = 0x080000

    # Main reset swept over the clk cycles after a READOUT_DELAY write
    for offset in range(16):
        delay = 28 if offset % 2 == 0 else 20
        scenario.settle()
        scenario.model.apb_write(READOUT_DELAY, delay)
        payload = READOUT_DELAY | (delay << 12) | (offset << 48) | (RESET_CLK_CYCLES << 56)
        scenario.end_epoch(OP_WRITE_RST, payload, offset + RESET_CLK_CYCLES + 10)
        scenario.model.reset_clk_domain(scenario.base - 1)
        scenario.model.clk_in_reset_until = scenario.base + 3
        scenario.reset_windows.append((scenario.base, scenario.base + 2))
        scenario.quiet_cells(0, True)
        scenario.quiet(4)
        scenario.wait_ready()
        scenario.quiet_cells(0, False)
        scenario.quiet(SETTLE_CYCLES)
        probe_strip(scenario, delay, angle)
        angle += 2000
        scenario.check_registers([READOUT_DELAY, CTRL])
        scenario.check_counters()

    # APB reset swept over the pclk periods after an enable write
    scenario.disable_and_flush()
    for offset in range(8):
        scenario.settle()
        scenario.model.apb_write(CTRL, 1)
        scenario.model.reset_apb_domain()
        payload = CTRL | (1 << 12) | (offset << 48) | (RESET_APB_PERIODS << 56)
        scenario.emit(scenario.now(), OP_WRITE_PRST, payload)
        scenario.quiet(150)
        scenario.model.flush_done()
        scenario.poll(STATUS, ref.STATUS_READY, ref.STATUS_READY | ref.STATUS_FLUSH_BUSY,
                      limit=16384, duration=1200)
        scenario.check_registers([CTRL, READOUT_DELAY, R0])
        scenario.quiet(SETTLE_CYCLES)
        probe_strip(scenario, 16, angle)
        angle += 2000
        scenario.check_counters()

    # Center writes while enabled, each used by a sample at the latest landing time
    scenario.configure(base_settings(radius_cells=1000, readout_delay=24))
    for address, center in ((CENTER_X, GRID_CENTER + (10 << 8)), (CENTER_Y, GRID_CENTER - (7 << 8))):
        scenario.write(address, center)
        scenario.apb_wait()
        scenario.quiet(LANDING_CYCLES)
        probe_strip(scenario, 24, angle)
        angle += 2000
    scenario.check_counters()

    # Normal operation again
    scenario.configure([(CENTER_X, GRID_CENTER), (CENTER_Y, GRID_CENTER)])
    origin = scenario.now()
    scenario.stream(origin, 60, angle, angle_for_advance(1000, 0.15), 24, 0x3001 + seed)
    scenario.advance(origin + 24 + 5 * 60)
    scenario.disable_and_flush()
    scenario.check_counters()
    copy_latency_idle(scenario)
    return scenario


# A write with no copy in flight lands at most one pclk period and seven clk
# periods after its access phase (interface 8.4). The bench starts a write
# posted in clk cycle w on the next falling pclk edge and ends its access
# phase on the rising edge 1.5 pclk periods later, at most 2.5 pclk periods
# (50 ns) after cycle w, with no wait state. The landing cycle L therefore
# lies at most 70 ns + 7 clk periods, 15.2 clk periods, after cycle w, and
# COPY_IDLE_LANDING whole cycles bound L - w.
COPY_IDLE_REPS = 12
COPY_IDLE_WINDOW = 40
COPY_IDLE_LANDING = 16


def copy_latency_idle(scenario):
    """A write that finds no copy in flight lands within its bound (interface 8.4).

    Each repetition starts from rst_n alone and a quiet interval, so that
    the copy of the defaults has landed and no copy is in flight, and writes
    CTRL.enable 1 in cycle w, one cycle later in each repetition, so that the
    write meets the copy at other phases of the two clocks. A disagreeing
    start is on pix_ in every cycle from w + 1 to the window's end
    E = w + COPY_IDLE_WINDOW, so that DROPPED counts the starts from the
    landing cycle L on: L = E + 1 - DROPPED, and L <= w + COPY_IDLE_LANDING
    when DROPPED >= COPY_IDLE_WINDOW + 1 - COPY_IDLE_LANDING. A copy that
    starts only after another copy has ended, as when copies run back to
    back, lands up to a full copy later.
    """
    scenario.configure(base_settings(radius_cells=1000, readout_delay=40, enable=False))
    scenario.disable_and_flush()
    threshold = COPY_IDLE_WINDOW + 1 - COPY_IDLE_LANDING
    for rep in range(COPY_IDLE_REPS):
        fresh_clk_domain(scenario)
        w = scenario.now() + 10 + rep
        end = w + COPY_IDLE_WINDOW
        scenario.write(CTRL, 1, stamp=w)
        for cycle in range(w + 1, end + 1):
            scenario.pixel_cycle(cycle, 0xF, 0x1, [0, 0, 0, 0])
        scenario.advance(end + 5)
        scenario.settle()
        stamp = scenario.now()
        # STRIPS is 0 here: the read expects 0 when DROPPED reaches the
        # threshold and 0xFFFF, which it cannot read, when it does not
        read_if(scenario, stamp, DROPPED, threshold, STRIPS, 0, 0xFFFF)
        scenario.apb_wait()
        scenario.write(CTRL, 0)
        scenario.apb_wait()
        scenario.quiet(80)
        scenario.model.flush_done()
        scenario.poll(STATUS, ref.STATUS_READY, ref.STATUS_READY | ref.STATUS_FLUSH_BUSY,
                      limit=16384, duration=2400)
    fresh_clk_domain(scenario)


def case_encoder(seed):
    """Extra, missing, late and early samples, and a full queue."""
    scenario = Scenario("encoder", seed)
    start(scenario, radius_cells=1000, readout_delay=24)
    delay = 24
    step = angle_for_advance(1000, 0.15)
    angle = 0x140000
    origin = scenario.now() + 30

    # Strip j starts at origin + 5j; its sample leads by `lead`
    leads = {20: None, 26: delay - 3, 32: delay + 1, 36: delay - 1, 40: delay + 2}
    for strip in range(60):
        begin = origin + 5 * strip
        lead = leads.get(strip, delay)
        strip_angle = angle + step * strip
        if lead is not None:
            scenario.encoder(begin - lead, strip_angle)
        if strip == 10:
            scenario.encoder(begin - delay + 2, strip_angle + step // 2)
        if strip == 14:
            scenario.encoder(begin - delay + 1, strip_angle + step // 2)
        scenario.strip(begin, scenario.random_levels())
    scenario.advance(origin + 5 * 60)
    scenario.settle()
    scenario.check_counters()

    # Ten samples on ten cycles overflow the queue by two
    angle += 60 * step
    burst = scenario.now()
    for index in range(10):
        scenario.encoder(burst + index, angle + index)
    angle += 10 + step
    scenario.advance(burst + 10)
    scenario.settle()
    scenario.check_counters()

    # Later strips are placed as before
    origin = scenario.now()
    scenario.stream(origin, 60, angle, step, delay, 0x4001 + seed)
    scenario.advance(origin + delay + 5 * 60)
    scenario.disable_and_flush()
    scenario.check_counters()
    queue_checks(scenario)
    return scenario


def case_strips(seed):
    """Strip checks, drops and aborts, and APB access errors."""
    scenario = Scenario("strips", seed)
    start(scenario, radius_cells=1000, readout_delay=24)
    delay = 24

    # Register access errors and reset values
    scenario.settle()
    for address in (0x030, 0x060, 0x0F8, 0x800, 0xFFC):
        scenario.read(address)
    scenario.write(0x030, 0x12345678)
    scenario.write(STRIPS, 0xFFFF)
    scenario.write(ID, 0)
    scenario.write(STATUS, 0x103)
    scenario.read(ID)
    scenario.read(PIXEL_STEP)
    scenario.write(TRACK_RADIUS | 2, 0xFFFFFFFF)
    scenario.read(TRACK_RADIUS)
    scenario.write(TRACK_RADIUS, 0)
    scenario.read(TRACK_RADIUS)
    scenario.apb_wait()
    scenario.quiet(SETTLE_CYCLES)

    step = angle_for_advance(1000, 0.12)
    angle = 0x1C0000
    origin = scenario.now() + 30
    pixels = scenario.random_pixels

    def sample(begin, index):
        scenario.encoder(begin - delay, angle + step * index)

    index = 0
    begin = origin

    # Normal strips, then faults between normal strips
    def normal():
        nonlocal index, begin
        sample(begin, index)
        scenario.strip(begin, scenario.random_levels())
        index += 1
        begin += 5

    for _ in range(6):
        normal()

    # Channel 2 one cycle late: two disagreeing starts
    sample(begin, index)
    data = pixels()
    scenario.pixel_cycle(begin, 0b1011, 0b1011, data[0])
    scenario.pixel_cycle(begin + 1, 0xF, 0b0100, data[1])
    scenario.pixel_cycle(begin + 2, 0xF, 0, data[2])
    scenario.pixel_cycle(begin + 3, 0xF, 0, data[3])
    scenario.pixel_cycle(begin + 4, 0b0100, 0, data[3])
    index += 1
    begin += 10
    normal()

    # Short strip, aborted in pixel 3's slot
    sample(begin, index)
    data = pixels()
    for k in range(3):
        scenario.pixel_cycle(begin + k, 0xF, 0xF if k == 0 else 0, data[k])
    index += 1
    begin += 5
    normal()

    # Strips four cycles apart: the second is dropped
    normal()
    begin -= 1
    sample(begin, index)
    scenario.strip(begin, scenario.random_levels())
    index += 1
    begin += 6
    normal()

    # Missing pixel 1
    sample(begin, index)
    data = pixels()
    scenario.pixel_cycle(begin, 0xF, 0xF, data[0])
    scenario.pixel_cycle(begin + 2, 0xF, 0, data[2])
    scenario.pixel_cycle(begin + 3, 0xF, 0, data[3])
    index += 1
    begin += 5
    normal()

    # Channel 1 out of step in pixel 1
    sample(begin, index)
    data = pixels()
    scenario.pixel_cycle(begin, 0xF, 0xF, data[0])
    scenario.pixel_cycle(begin + 1, 0b1101, 0, data[1])
    scenario.pixel_cycle(begin + 2, 0xF, 0, data[2])
    scenario.pixel_cycle(begin + 3, 0xF, 0, data[3])
    index += 1
    begin += 5
    normal()

    # New first in pixel 2's slot: abort and spacing drop
    sample(begin, index)
    data = pixels()
    scenario.pixel_cycle(begin, 0xF, 0xF, data[0])
    scenario.pixel_cycle(begin + 1, 0xF, 0, data[1])
    index += 1
    sample(begin + 2, index)
    scenario.strip(begin + 2, scenario.random_levels())
    index += 1
    begin += 10
    for _ in range(30):
        normal()
    scenario.advance(begin)
    scenario.settle()
    if not scenario.model.strip_error:
        raise ref.ScenarioError("strip faults set no flag")
    scenario.check_counters()

    # Sticky flag clear
    scenario.configure([(STATUS, ref.STATUS_STRIP_ERROR)])
    scenario.check_registers([STATUS])
    scenario.disable_and_flush()
    scenario.check_counters()
    return scenario


def case_saturation(seed):
    """Slow scan saturating the weight, sticky flags and their clear."""
    scenario = Scenario("saturation", seed)
    start(scenario, radius_cells=1000, readout_delay=24)
    levels = (2048, 4000, 100, 0)
    origin = scenario.now() + 30
    angle = 0x1E0000

    def strips(first, count):
        for strip in range(first, first + count):
            begin = origin + 5 * strip
            scenario.encoder(begin - 24, angle + strip)
            scenario.strip(begin, levels, per_channel=True, noise_bits=6)

    strips(0, 160)
    scenario.advance(origin + 5 * 160)
    scenario.settle()
    if scenario.model.saturated != [True] * 4:
        raise ref.ScenarioError("saturation run does not saturate every channel")
    scenario.check_registers([STATUS])
    scenario.configure([(STATUS, 0x10)])
    scenario.check_registers([STATUS])

    origin = scenario.now() + 30 - 5 * 160
    strips(160, 40)
    scenario.advance(origin + 5 * 200)
    scenario.settle()
    scenario.check_registers([STATUS])
    scenario.disable_and_flush()
    scenario.check_counters()
    return scenario


def case_drain(seed):
    """Drain at the speed limit, at the smallest radius, and overspeed."""
    scenario = Scenario("drain", seed)
    start(scenario, radius_cells=1000, readout_delay=24)

    # Four directions at just under 1/6 cell per strip
    for part, angle in enumerate((0x020000, 0x130000, 0x250000, 0x370000)):
        origin = scenario.now()
        step = fastest_step(1000, angle, 60)
        scenario.notes.append(f"drain: angle step {step} at radius 1000, "
                              f"{step * 2 * math.pi * 1000 / (1 << 22):.4f} cell per strip")
        scenario.stream(origin, 60, angle, step, 24, 0x5001 + 16 * seed + part)
        scenario.advance(origin + 24 + 5 * 60)
        scenario.settle()
        scenario.disable_and_flush()
        scenario.configure([(CTRL, 1)])
    if scenario.model.overspeed:
        raise ref.ScenarioError("speed-limit strips set overspeed")
    scenario.check_registers([STATUS])

    # Radius 64 cells with D x |step| = 8 cells
    scenario.disable_and_flush()
    scenario.configure(base_settings(radius_cells=64, readout_delay=24, drain_lag=32))
    origin = scenario.now()
    step = fastest_step(64, 0x2C0000, 200)
    scenario.notes.append(f"drain: angle step {step} at radius 64")
    scenario.stream(origin, 200, 0x2C0000, step, 24, 0x5101 + seed)
    scenario.advance(origin + 24 + 5 * 200)
    scenario.settle()
    if scenario.model.overspeed:
        raise ref.ScenarioError("radius-64 strips set overspeed")
    scenario.check_registers([STATUS])

    # Shorter radial steps, D x |step| about 4 cells
    for pixel_step, drain_lag in ((700, 24), (256, 64)):
        scenario.disable_and_flush()
        scenario.configure(base_settings(radius_cells=1000, readout_delay=24, drain_lag=drain_lag,
                                         pixel_step=pixel_step))
        origin = scenario.now()
        step = fastest_step(1000, 0x2A0000, 80)
        scenario.stream(origin, 80, 0x2A0000, step, 24, 0x5141 + pixel_step + seed)
        scenario.advance(origin + 24 + 5 * 80)
        scenario.settle()
    if scenario.model.overspeed:
        raise ref.ScenarioError("short-step strips set overspeed")
    scenario.check_registers([STATUS])

    # Falling angle with a negative drain lag: no wraps, radius grows with 1 - f
    scenario.disable_and_flush()
    scenario.configure(base_settings(radius_cells=1000, readout_delay=24, drain_lag=0x3F0,
                                     pitch=PITCH_CELLS << 16))
    origin = scenario.now()
    step = fastest_step(1000, 0x300000, 100)
    scenario.stream(origin, 100, 0x300000, -step, 24, 0x5181 + seed)
    scenario.advance(origin + 24 + 5 * 100)
    scenario.settle()
    if scenario.model.overspeed or scenario.model.turns_saturating != 0:
        raise ref.ScenarioError("falling-angle strips overspeed or wrap")
    scenario.check_registers([STATUS, PEAK])

    # Over the limit
    scenario.disable_and_flush()
    scenario.configure(base_settings(radius_cells=1000, readout_delay=24))
    origin = scenario.now()
    scenario.stream(origin, 40, 0x300000, angle_for_advance(1000, 0.2), 24, 0x5201 + seed)
    scenario.advance(origin + 24 + 5 * 40)
    scenario.settle()
    if not scenario.model.overspeed:
        raise ref.ScenarioError("fast strips do not set overspeed")
    scenario.check_registers([STATUS])
    scenario.configure([(STATUS, ref.STATUS_OVERSPEED)])
    scenario.check_registers([STATUS])

    # Stationary strips with no drain lag, the trailing point of the sixth
    # radial offset on a cell corner from above and from below, 15 cycles apart
    scenario.disable_and_flush()
    scenario.configure(base_settings(radius_cells=1000, readout_delay=24, drain_lag=0))
    for index in range(16):
        angle = 0x40000 * index + 0x1234 + 0x2B7 * index
        center_x, center_y = corner_center(angle, 1000)
        for side in (0, 1):
            scenario.configure([(CENTER_X, center_x - side), (CENTER_Y, center_y - side)])
            origin = scenario.now()
            for strip in range(8):
                scenario.encoder(origin + 15 * strip, angle)
                scenario.strip(origin + 15 * strip + 24, scenario.random_levels())
            scenario.advance(origin + 15 * 8 + 24)
            scenario.settle()
    scenario.disable_and_flush()
    scenario.check_counters()
    return scenario


def case_flush(seed):
    """End of scan: every cell leaves, no strip during the sweep."""
    scenario = Scenario("flush", seed)
    start(scenario, radius_cells=2000, readout_delay=24)
    step = angle_for_advance(2000, 0.15)
    origin = scenario.now()
    scenario.stream(origin, 200, 0x0A0000, step, 24, 0x6001 + seed)
    scenario.advance(origin + 24 + 5 * 200)
    scenario.settle()

    # Enable falls; busy is seen, enable rises again inside the sweep
    scenario.write(CTRL, 0)
    scenario.apb_wait()
    scenario.read(STATUS, mask=ref.STATUS_FLUSH_BUSY | ref.STATUS_READY, stamp=100)
    scenario.write(CTRL, 1, stamp=150)
    probe = scenario.now() + 300
    scenario.encoder(probe, 0x0A0000 + 200 * step)
    scenario.strip(probe + 24, scenario.random_levels())
    scenario.advance(probe + 60)
    scenario.settle()
    scenario.quiet(40)
    scenario.model.flush_done()
    scenario.poll(STATUS, ref.STATUS_READY, ref.STATUS_READY | ref.STATUS_FLUSH_BUSY,
                  limit=16384, duration=2400)
    scenario.check_counters()

    # A scan after the sweep is accepted and flushed in turn
    scenario.quiet(SETTLE_CYCLES)
    origin = scenario.now()
    scenario.stream(origin, 100, 0x0A0000 + 300 * step, step, 24, 0x6002 + seed)
    scenario.advance(origin + 24 + 5 * 100)
    scenario.disable_and_flush()
    scenario.check_counters()
    two_flushes(scenario)
    overspeed_at_close(scenario)
    return scenario


# ============================================================================
# Geometry and registers
# ============================================================================

GEOMETRY_SEGMENTS = (
    # radius, center x, center y, pixel step, drain lag, start angle, strips
    (300,   32768, 32768, 1024, 0x010, 0x060000,   60),
    (300,   32768, 32768, 1024, 0x3F0, 0x160000,   60),
    (1500,  20000, 45000,  600, 0x020, 0x260000,   60),
    (1500,  20000, 45000,  600, 0x3E0, 0x360000,   60),
    (4000,  40000, 30000,  300, 0x3F6, 0x0E0000,   60),
    (4000,  40000, 30000,  300, 0x00A, 0x1E0000,   60),
    (9000,  32768, 32768,  900, 0x018, 0x2E0000,   60),
    (9000,  32768, 32768,  900, 0x3E8, 0x3E0000,   60),
    (13000, 30000, 34000, 1024, 0x010, 0x3A0000,   60),
    (13000, 30000, 34000, 1024, 0x3F0, 0x1A0000,   60),
    (700,   32768, 32768, 1024, 0x010, 0x010000, 2000),
    (2500,  25000, 40000,  800, 0x3F0, 0x1F0000, 2000),
    (6000,  38000, 28000, 1024, 0x014, 0x220000, 2000),
    (12000, 32768, 32768,  500, 0x3EC, 0x3F0000, 2000),
)

# The largest radius across each quadrant edge, where the CORDIC's start axis
# changes, turning each way
LARGEST_RADIUS = 32767
QUADRANT_EDGE_SEGMENTS = (
    # drain lag, quadrant edge
    (0x010, 0x080000),
    (0x3F0, 0x180000),
    (0x010, 0x280000),
    (0x3F0, 0x380000),
)


def burst_strips(scenario, origin, groups, angle, step):
    """Samples in threes 5 and 3 cycles apart, the middle one without a strip."""
    rate = step / 8
    for group in range(groups):
        stamp = origin + 13 * group
        for offset in (0, 5, 8):
            scenario.encoder(stamp + offset, angle + round(rate * (13 * group + offset)))
        scenario.strip(stamp + 24, scenario.random_levels())
        scenario.strip(stamp + 32, scenario.random_levels())
    scenario.advance(origin + 13 * groups + 40)


def case_geometry(seed):
    """Strips in every quadrant at several radii, centers and steps; APB errors."""
    scenario = Scenario("geometry", seed)
    scenario.wait_ready()

    # Refused writes leave CTRL and the configuration alone
    scenario.write(CTRL, 2)
    scenario.write(R0, 0x123456)
    scenario.write(STRIPS, 3)
    scenario.read(ID)
    scenario.write(0x100, 1)
    scenario.read(CTRL)
    scenario.read(0x200)
    scenario.read(R0)
    scenario.read(R0)
    scenario.write(PEAK, 0)
    scenario.read(CTRL)
    scenario.read(CTRL)
    scenario.write(ID, 0)
    scenario.read(PITCH)
    scenario.read(PITCH)
    scenario.read(ID)
    scenario.apb_wait()
    scenario.quiet(SETTLE_CYCLES)

    # Segments spread over the grid, turning in the sense of the drain lag
    for part, (radius, center_x, center_y, pixel_step, drain_lag, angle, count) in \
            enumerate(GEOMETRY_SEGMENTS):
        scenario.disable_and_flush()
        settings = base_settings(radius_cells=radius, readout_delay=24, pixel_step=pixel_step,
                                 drain_lag=drain_lag)
        settings[0] = (CENTER_X, (center_x << 8) | (0x5A + part))
        settings[1] = (CENTER_Y, (center_y << 8) | (0xA3 - part))
        settings[2] = (R0, (radius << 8) | (17 * part + 9))
        scenario.configure(settings)
        direction = -1 if drain_lag & 0x200 else 1
        step = direction * angle_for_advance(radius, 0.15)
        origin = scenario.now()
        if count < 1000:
            scenario.stream(origin, count, angle, step, 24, 0x7001 + 16 * seed + part)
            scenario.advance(origin + 24 + 5 * count)
        else:
            burst_strips(scenario, origin, count // 2, angle, step)
        scenario.settle()

    # Largest radius, 30 strips on each side of a quadrant edge
    for part, (drain_lag, edge) in enumerate(QUADRANT_EDGE_SEGMENTS):
        scenario.disable_and_flush()
        settings = base_settings(radius_cells=LARGEST_RADIUS, readout_delay=24, drain_lag=drain_lag)
        settings[2] = (R0, (LARGEST_RADIUS << 8) | (0x31 * part + 0x40))
        scenario.configure(settings)
        direction = -1 if drain_lag & 0x200 else 1
        step = direction * angle_for_advance(LARGEST_RADIUS, 0.15)
        origin = scenario.now()
        scenario.stream(origin, 60, edge - 30 * step, step, 24, 0x7081 + 16 * seed + part)
        scenario.advance(origin + 24 + 5 * 60)
        scenario.settle()

    # Samples in threes on their own
    scenario.disable_and_flush()
    scenario.configure(base_settings(radius_cells=2200, readout_delay=24))
    burst_strips(scenario, scenario.now(), 300, 0x2A0000, angle_for_advance(2200, 0.15))
    scenario.settle()

    # Flush window around a last strip far from the earlier ones, then stale samples
    scenario.disable_and_flush()
    scenario.configure(base_settings(radius_cells=1500, readout_delay=24))
    angle = 0x020000
    step = angle_for_advance(1500, 0.12)
    origin = scenario.now()
    scenario.stream(origin, 20, angle, step, 24, 0x7101 + seed)
    scenario.advance(origin + 24 + 5 * 20)
    scenario.settle()
    for jump in (angle_for_advance(1500, 9), angle_for_advance(1500, 21)):
        origin = scenario.now()
        scenario.encoder(origin, angle + 20 * step + jump)
        scenario.strip(origin + 24, scenario.random_levels())
        scenario.advance(origin + 40)
        scenario.settle()
    origin = scenario.now()
    for index in range(6):
        scenario.encoder(origin + 5 * index, angle - 40 * step * (index + 1))
    scenario.advance(origin + 30)
    scenario.settle()
    scenario.disable_and_flush()
    scenario.check_counters()
    scenario.check_registers([CTRL, R0, CENTER_X, PIXEL_STEP, ID])
    pitch_copy(scenario)
    wrap_neighbours(scenario)
    return scenario


# ============================================================================
# Correlator runs
# ============================================================================

TURN_BINS = 8
STRIPS_PER_BIN = 3
FIRST_BIN = 400
PITCH_CELLS = 2
TURN_CYCLES = 2100
TRANSIT_ANGLES = (0x1C0000, 0x300000)

# Upper history SRAM: bins from 1024, transit angles that still give one wrap per turn
UPPER_BIN_OFFSET = 1024
UPPER_TRANSIT_ANGLES = (0x180000, 0x040000)
history_bin_offset = 0
transit_angles = TRANSIT_ANGLES


def use_history_half(upper):
    global history_bin_offset, transit_angles
    history_bin_offset = UPPER_BIN_OFFSET if upper else 0
    transit_angles = UPPER_TRANSIT_ANGLES if upper else TRANSIT_ANGLES
STRIP_LEAD = 24

# Turn layout in cycles from the wrap sample
READ_OFFSET = ref.TRACK_UPDATE + SETTLE_CYCLES
INNER_WRAP_OFFSET = 700
TRANSIT_OFFSET = 2040

# Scan angle between the strips of one bin
STRIP_ANGLE_STEP = 680

# Strips on a bin whose history holds zero samples add nothing to any lag sum,
# though they count among the correlated strips
PROBE_ANGLE = 0x180000


def strip_radius(turn, angle):
    """Radius of a strip on the wafer, cells, before drift."""
    return 64 + PITCH_CELLS * (turn + angle / (1 << 22))


def bin_angle(angle_bin, strip, angle_step=STRIP_ANGLE_STEP):
    return (angle_bin << 11) + 100 + angle_step * strip


def encoder_angle(angle, descending):
    """enc_angle of scan angle f, mirrored on a descending scan."""
    return (1 << 22) - 1 - angle if descending else angle


def prepared_bins(turn):
    """Bins laid down in the peak window of `turn`, correlated in the next.

    Each turn's bins lie below the previous turn's, so the angle rises
    through a turn and falls only at the wrap.
    """
    first = history_bin_offset + FIRST_BIN - TURN_BINS * (turn + 1)
    return range(first, first + TURN_BINS)


class Wafer:
    """Radial texture per angle bin, linear between knots on whole pixels.

    Every bin is laid down once in a peak window (history written, no
    correlation) and correlated in the next turn, with its knots on the
    positions of the stored samples. With `select`, a bin group's knots are
    drawn again until the model's fit finds the planned shift to within
    SHIFT_TOLERANCE, or an outer limit for a shift of 7 lags or more, so that
    every planned kind of peak is seen. Without it every texture is drawn
    once, as in a closed loop.
    """

    KNOTS = 7
    SHIFT_TOLERANCE = 24

    def __init__(self, rng, shifts, spacing=5, select=True, angle_step=STRIP_ANGLE_STEP):
        self.rng = rng
        self.spacing = spacing
        self.select = select
        self.angle_step = angle_step
        self.shifts = list(shifts)
        self.drift = [0.0]
        for turn in range(1, len(self.shifts)):
            self.drift.append(self.drift[-1] + self.shifts[turn] / 8.0)
        self.knots = {}
        self.noise = {}

    def extend(self, shifts):
        for shift in shifts:
            self.shifts.append(shift)
            self.drift.append(self.drift[-1] + shift / 8.0)

    def angle(self, angle_bin, strip):
        return bin_angle(angle_bin, strip, self.angle_step)

    def physical(self, turn, angle):
        return strip_radius(turn, angle) + self.drift[turn]

    def levels(self, turn, angle_bin, strip, angle, laid_turn):
        """Base levels and noise seed of one strip."""
        offset = self.physical(turn, angle) - self.physical(laid_turn, bin_angle(angle_bin, 0))
        key = (turn, angle_bin, strip)
        if key not in self.noise:
            self.noise[key] = int(self.rng.integers(0, 1 << 16))
        knots = self.knots[angle_bin]
        levels = []
        for k in range(4):
            position = min(max(offset + k, 0.0), self.KNOTS - 1.0)
            base = min(int(math.floor(position)), self.KNOTS - 2)
            fraction = position - base
            level = knots[base] * (1.0 - fraction) + knots[base + 1] * fraction
            levels.append(int(max(0, min(4094, round(2048 + 1500 * level)))))
        return levels, self.noise[key]

    def samples(self, *arguments):
        levels, seed = self.levels(*arguments)
        return [ref.correlator_sample(row) for row in strip_data(levels, seed)]

    def draw(self, turn):
        for angle_bin in prepared_bins(turn):
            self.knots[angle_bin] = [float(v) for v in self.rng.uniform(-1.0, 1.0, self.KNOTS)]
            for strip in range(STRIPS_PER_BIN):
                self.noise.pop((turn + 1, angle_bin, strip), None)
            self.noise.pop((turn, angle_bin, 0), None)

    def peak(self, turn):
        """The model's V and E of turn + 1 over the bins laid down in `turn`."""
        sums = [0] * len(ref.LAGS)
        for angle_bin in prepared_bins(turn):
            held = self.samples(turn, angle_bin, 0, bin_angle(angle_bin, 0), turn)
            for strip in range(STRIPS_PER_BIN):
                samples = self.samples(turn + 1, angle_bin, strip, self.angle(angle_bin, strip), turn)
                sums = [total + add for total, add in zip(sums, ref.strip_increments(samples, held))]
        vertex, edge, _ = ref.fit_peak(sums)
        return vertex, edge

    def planned(self, shift, vertex, edge):
        """True when V and E are the planned peak of a shift in lags."""
        if abs(shift) >= 7:
            return bool(edge) and abs(vertex) == 448
        return not edge and abs(vertex - 64 * shift) <= self.SHIFT_TOLERANCE

    def plan(self, turn):
        """Draw the bins of `turn`'s window so that turn + 1 peaks as planned."""
        for _ in range(2000):
            self.draw(turn)
            if not self.select or turn + 1 < 2 or turn + 1 >= len(self.shifts):
                return
            if self.planned(self.shifts[turn + 1], *self.peak(turn)):
                return
        raise ref.ScenarioError(f"no texture peaks at {self.shifts[turn + 1]} lags")


def run_turn(scenario, wafer, turn, reads=(), read_masks=None, inner_wrap=False, probe=False,
             descending=False):
    """One compressed turn, starting with its wrap sample.

    Inside the peak window one strip in each of the next turn's bins writes
    the history. The first strip after the window has its pixel 3 in the
    window's first free cycle, and three strips in each bin of the previous
    window follow it, wafer.spacing cycles apart. The registers are read once
    the tracker update has landed. Two transit samples half a turn apart make
    the next turn's first sample a wrap. No strip follows them, so each ends
    in STALE.

    The layout and the wafer are given in the scan angle f. On a descending
    scan every sample on enc_ carries (2^22 - 1) - f, so that its bins and
    the order of its strips are the mirror of the ascending scan's.
    """
    wafer.plan(turn)
    origin = scenario.now()
    stamp = origin
    for angle_bin in prepared_bins(turn):
        angle = bin_angle(angle_bin, 0)
        scenario.encoder(stamp, encoder_angle(angle, descending))
        levels, seed = wafer.levels(turn, angle_bin, 0, angle, turn)
        scenario.strip(stamp + STRIP_LEAD, levels, seed)
        stamp += 5

    # A wrap and its return inside the window count two turns and start nothing
    if inner_wrap:
        scenario.encoder(origin + INNER_WRAP_OFFSET, encoder_angle(transit_angles[1], descending))
        scenario.encoder(origin + INNER_WRAP_OFFSET + 5,
                         encoder_angle(bin_angle(prepared_bins(turn)[0], 0), descending))

    stamp = origin + ref.PEAK_WINDOW - STRIP_LEAD - 3
    for angle_bin in prepared_bins(turn - 1):
        for strip in range(STRIPS_PER_BIN):
            angle = wafer.angle(angle_bin, strip)
            scenario.encoder(stamp, encoder_angle(angle, descending))
            if angle_bin in wafer.knots:
                levels, seed = wafer.levels(turn, angle_bin, strip, angle, turn - 1)
            else:
                levels, seed = scenario.random_levels(), None
            scenario.strip(stamp + STRIP_LEAD, levels, seed)
            stamp += wafer.spacing
    if probe:
        stamp = origin + ref.TRACK_UPDATE - 1 + turn % 2
        scenario.encoder(stamp, encoder_angle(PROBE_ANGLE, descending))
        scenario.strip(stamp + STRIP_LEAD, [2048] * 4, noise_bits=0)
    for address in reads:
        mask = ALL_ONES if read_masks is None else read_masks.get(address, ALL_ONES)
        scenario.read(address, mask=mask, stamp=origin + READ_OFFSET)
    scenario.encoder(origin + TRANSIT_OFFSET, encoder_angle(transit_angles[0], descending))
    scenario.encoder(origin + TRANSIT_OFFSET + 5, encoder_angle(transit_angles[1], descending))
    scenario.advance(origin + TURN_CYCLES)
    return origin


def sample_strip(scenario, origin, offset, angle_bin, samples):
    """A strip with pixel 3 at origin + offset and exact correlator samples."""
    stamp = origin + offset - STRIP_LEAD - 3
    scenario.encoder(stamp, bin_angle(angle_bin, 0))
    levels = [16 * (sample + 128) for sample in samples]
    scenario.strip(stamp + STRIP_LEAD, levels, noise_bits=0)


def exact_turns(scenario, plan):
    """Turns of strips with exact correlator samples, one per entry of `plan`.

    Each entry holds the history written in the window as (bin, samples),
    the strips as (bin, samples, cycle of pixel 3 from the wrap sample), the
    (old, new) sample pairs that the strips correlate, pairs that the window
    keeps out, and the peak (V, E) expected with the model's fit, or None for
    a turn that must leave PEAK as it is. Spacer strips start and end the
    window's history, so that its first bin is written again and the first
    strip after it reads its bin afresh. The PEAK read of each turn shows
    the peak of the turn before it.
    """
    closing = None
    for name, window, strips, pairs, excluded, expected in tuple(plan) + (("close", (), (), (), (), None),):
        origin = scenario.now()
        spacer = ((SPACER_BIN_TOP, (0,) * 4),)
        for index, (angle_bin, history) in enumerate(spacer + tuple(window) + spacer):
            sample_strip(scenario, origin, STRIP_LEAD + 3 + 5 * index, angle_bin, history)
        for angle_bin, samples, offset in strips:
            sample_strip(scenario, origin, offset, angle_bin, samples)
        scenario.read(PEAK, stamp=origin + READ_OFFSET)
        scenario.encoder(origin + TRANSIT_OFFSET, TRANSIT_ANGLES[0])
        scenario.encoder(origin + TRANSIT_OFFSET + 5, TRANSIT_ANGLES[1])
        before = (scenario.model.peak_vertex, scenario.model.peak_edge)
        scenario.advance(origin + TURN_CYCLES)
        if closing is not None:
            peak = (scenario.model.peak_vertex, bool(scenario.model.peak_edge))
            if closing[0] is not None and peak != closing[0]:
                raise ref.ScenarioError(f"{closing[1]}: model peaks at {peak}, planned {closing[0]}")
            if closing[0] is None and (scenario.model.peak_vertex, scenario.model.peak_edge) != before:
                raise ref.ScenarioError(f"{closing[1]}: PEAK changes in a turn without correlated strips")
        if expected is not None:
            expected = (expected[0], bool(expected[1]))
            if model_peak(pairs) != expected:
                raise ref.ScenarioError(f"{name}: fit gives {model_peak(pairs)}, planned {expected}")
            if excluded and model_peak(tuple(pairs) + tuple(excluded)) == expected:
                raise ref.ScenarioError(f"{name}: the strips kept out of the turn would not show")
        closing = (expected, name)


def model_peak(pairs):
    """The model's (V, E) of strips given as (old samples, new samples)."""
    sums = [0] * len(ref.LAGS)
    for old, new in pairs:
        sums = [total + add for total, add in zip(sums, ref.strip_increments(new, old))]
    vertex, edge, _ = ref.fit_peak(sums)
    return vertex, bool(edge)


# Bins of the exact turns, below the prepared bins of every textured turn
SPACER_BIN_TOP = 200
HISTORY_A = (30, -20, 10, 5)
RAMP_RIGHT = (0, 0, 0, 64)
RAMP_LEFT = (0, 64, 0, 0)

# Right side with D = -36 and C = -16, so D - 4C = 28. Its low three bits
# enter the division as the first dividend bits. Without them V would be 64
# in place of 80.
SHALLOW_RIGHT = (0, 66, -15, -16)

# Strips with pixel 3 in the window's last cycle and in its first free cycle
EDGE_PLAN = (
    ("window_last_cycle",
     ((120, (0, 0, -128, -128)), (122, HISTORY_A)),
     ((120, (-128, 0, 20, 0), ref.PEAK_WINDOW - 1), (122, (-120, -20, 0, 0), ref.PEAK_WINDOW + 7)),
     ((HISTORY_A, (-120, -20, 0, 0)),), (((0, 0, -128, -128), (-128, 0, 20, 0)),), (-448, 1)),
    ("window_first_cycle",
     ((124, HISTORY_A),),
     ((124, (0, -128, -128, 0), ref.PEAK_WINDOW),),
     ((HISTORY_A, (0, -128, -128, 0)),), (), None),
)

# Peaks of the fit: on each side, on each outer limit, at lag 0 with no rise,
# equal rises, no concave side, a turn with no correlated strip, and a
# shallow right side. On the ramps w = 16 lag, so that the vertex of new
# sample n lies at n/8 lag on the right and at -n/8 lag on the left.
FIT_PLAN = (
    ("fit_right", ((121, RAMP_RIGHT),), ((121, (20, 0, 0, 0), ref.PEAK_WINDOW + 7),),
     ((RAMP_RIGHT, (20, 0, 0, 0)),), (), (160, 0)),
    ("fit_left", ((123, RAMP_LEFT),), ((123, (20, 0, 0, 0), ref.PEAK_WINDOW + 7),),
     ((RAMP_LEFT, (20, 0, 0, 0)),), (), (-160, 0)),
    ("fit_right_limit", ((125, RAMP_RIGHT),), ((125, (60, 0, 0, 0), ref.PEAK_WINDOW + 7),),
     ((RAMP_RIGHT, (60, 0, 0, 0)),), (), (448, 1)),
    ("fit_left_limit", ((127, RAMP_LEFT),), ((127, (60, 0, 0, 0), ref.PEAK_WINDOW + 7),),
     ((RAMP_LEFT, (60, 0, 0, 0)),), (), (-448, 1)),
    ("fit_zero", ((126, (0, -59, 25, 89)),), ((126, (25, 0, 0, 0), ref.PEAK_WINDOW + 7),),
     (((0, -59, 25, 89), (25, 0, 0, 0)),), (), (0, 0)),
    ("fit_equal_rises", ((121, RAMP_RIGHT), (123, RAMP_LEFT)),
     ((121, (20, 0, 0, 0), ref.PEAK_WINDOW + 7), (123, (20, 0, 0, 0), ref.PEAK_WINDOW + 12)),
     ((RAMP_RIGHT, (20, 0, 0, 0)), (RAMP_LEFT, (20, 0, 0, 0))), (), (0, 1)),
    ("fit_unequal_rises", ((121, RAMP_RIGHT), (123, RAMP_LEFT)),
     ((121, (21, 0, 0, 0), ref.PEAK_WINDOW + 7), (123, (20, 0, 0, 0), ref.PEAK_WINDOW + 12)),
     ((RAMP_RIGHT, (21, 0, 0, 0)), (RAMP_LEFT, (20, 0, 0, 0))), (), (168, 0)),
    ("fit_flat", ((125, (0, 17, 17, 17)),), ((125, (90, 0, 0, 0), ref.PEAK_WINDOW + 7),),
     (((0, 17, 17, 17), (90, 0, 0, 0)),), (), (0, 1)),
    ("fit_right_again", ((121, RAMP_RIGHT),), ((121, (-20, 0, 0, 0), ref.PEAK_WINDOW + 7),),
     ((RAMP_RIGHT, (-20, 0, 0, 0)),), (), None),
    ("fit_no_correlated_strip", ((123, RAMP_LEFT),), ((123, (30, 0, 0, 0), ref.PEAK_WINDOW - 20),),
     (), (), None),
    ("fit_right_shallow", ((121, SHALLOW_RIGHT),), ((121, (-15, 0, 0, 0), ref.PEAK_WINDOW + 7),),
     ((SHALLOW_RIGHT, (-15, 0, 0, 0)),), (), (80, 0)),
)


def correlator_start(scenario, track, alpha=0, beta=0):
    start(scenario, radius_cells=64, readout_delay=24, pitch=PITCH_CELLS << 16,
          track=track, alpha=alpha, beta=beta)


# Textured turns, shifts in lags, planned to the fit's V within 3/8 lag or to an outer limit
LAG_SHIFTS = (-6, 0.5, 6, -7.5, -4.5, -2.25, -1, -0.25, 1.25, 2, 3.5, 5, 7.5)


def case_lags(seed):
    """Textured peaks over the window's range, its edges, and exact peaks of the fit."""
    use_history_half(False)
    scenario = Scenario("lags", seed)
    correlator_start(scenario, track=False)
    shifts = [0, 0] + list(LAG_SHIFTS)
    wafer = Wafer(scenario.rng, shifts)
    for turn in range(len(shifts)):
        run_turn(scenario, wafer, turn, reads=(PEAK,) if turn > 2 else (), inner_wrap=turn == 7)
        if turn > 2 and not wafer.planned(shifts[turn - 1], scenario.model.peak_vertex,
                                          scenario.model.peak_edge):
            raise ref.ScenarioError(f"lags: turn {turn - 1} peaks at V {scenario.model.peak_vertex}")
    wafer.extend([0])
    run_turn(scenario, wafer, len(shifts), reads=(PEAK,))
    if not wafer.planned(shifts[-1], scenario.model.peak_vertex, scenario.model.peak_edge):
        raise ref.ScenarioError("lags: last turn peaks wrong")
    exact_turns(scenario, EDGE_PLAN + FIT_PLAN)
    scenario.settle()
    scenario.disable_and_flush()
    scenario.check_registers([PEAK, CORRECTION, RATE])
    scenario.check_counters()
    return scenario


def case_tracker(seed):
    """Tracker on a drift that stops, its hold, the turns after rst_n, and the closed loop in both senses."""
    use_history_half(True)
    scenario = Scenario("tracker", seed)
    correlator_start(scenario, track=True, alpha=0x8000, beta=0x2000)
    shifts = [0, 0, 0, 2, 2, 2, 2, 0, 0, 0, 0, 0, 0, 0, 6, 0, 0]
    wafer = Wafer(scenario.rng, shifts)
    watched = (PEAK, CORRECTION, RATE, STATUS)
    masks = {STATUS: ref.STATUS_TRACKING}
    corrections = []
    for turn in range(len(shifts)):
        if turn == 8:
            scenario.write(TRACK_RADIUS, 2000)
        if turn == 9:
            scenario.write(TRACK_RADIUS, 0)
        run_turn(scenario, wafer, turn, reads=watched, read_masks=masks, inner_wrap=turn == 4,
                 probe=True)
        corrections.append(scenario.model.c)
    scenario.notes.append("tracker corrections " + ", ".join(f"{c / 65536:.3f}" for c in corrections))

    # Once the drift has stopped, the correction must stop growing, and a
    # step of 6 lags at full PIXEL_STEP moves it by the largest change
    settled = corrections[12:15]
    if any(later > earlier for earlier, later in zip(settled, settled[1:])):
        raise ref.ScenarioError("tracker correction still grows after the drift stops")
    if corrections[15] - corrections[14] != ref.CORRECTION_STEP_LIMIT:
        raise ref.ScenarioError("tracker step of 6 lags is not clamped")
    scenario.settle()
    scenario.check_counters()

    # Main reset: no correlation before two more turns, history kept
    scenario.reset_clk(scenario.now() + 10)
    scenario.quiet(40)
    scenario.settle()
    scenario.wait_ready()
    scenario.quiet(SETTLE_CYCLES)
    restart = len(shifts)
    more = [0, 0, 1, 0]
    wafer.extend(more)
    for turn in range(restart, restart + len(more)):
        run_turn(scenario, wafer, turn, reads=watched, read_masks=masks, probe=True)
    scenario.settle()
    scenario.check_counters()

    # A rise of enable restarts the correlator: two turns without a peak.
    # PIXEL_STEP just below one cell a pixel sets its low bits, which the
    # tracker's step multiplies.
    scenario.disable_and_flush()
    scenario.configure([(PIXEL_STEP, 1022), (CTRL, 3)])
    restart = len(wafer.shifts)
    more = [0, 0, -3, 0]
    wafer.extend(more)
    for turn in range(restart, restart + len(more)):
        run_turn(scenario, wafer, turn, reads=watched, read_masks=masks, probe=True)
    if not wafer.planned(-3, scenario.model.peak_vertex, scenario.model.peak_edge):
        raise ref.ScenarioError("tracker: no peak after the enable restart")
    scenario.settle()
    scenario.disable_and_flush()
    scenario.check_registers([PEAK, CORRECTION, RATE])
    scenario.check_counters()

    # Closed loop from a main reset, which clears M, c and rate
    scenario.configure([(PIXEL_STEP, 1024), (CTRL, 3)])
    scenario.reset_clk(scenario.now() + 10)
    scenario.quiet(40)
    scenario.settle()
    scenario.wait_ready()
    scenario.quiet(SETTLE_CYCLES)
    loop_turns(scenario)

    # Closed loop on a descending scan, which must track exactly as its ascending twin
    scenario.configure([(DRAIN_LAG, DESCENDING_DRAIN_LAG), (CTRL, 3)])
    scenario.reset_clk(scenario.now() + 10)
    scenario.quiet(40)
    scenario.settle()
    scenario.wait_ready()
    scenario.quiet(SETTLE_CYCLES)
    twin_rng = copy.deepcopy(scenario.rng)
    states = loop_turns(scenario, DESCENDING_TURNS, descending=True, angle_step=DESCENDING_ANGLE_STEP)
    twin = descending_twin(seed, twin_rng)
    for update, (falling, rising) in enumerate(zip(states, twin)):
        if falling != rising:
            raise ref.ScenarioError(f"descending loop: update {update} gives M, c, rate, V, E "
                                    f"{falling}, the ascending twin {rising}")
    if len(states) != len(twin):
        raise ref.ScenarioError(f"descending loop: {len(states)} updates, the twin {len(twin)}")
    scenario.notes.append(f"descending loop: equal to the ascending twin in all {len(states)} updates")
    return scenario


LOOP_TURNS = 36
LOOP_DRIFT = 0.25
LOOP_BOUND = 0.5

# Descending loop. With the strips of a bin 680 apart, as in the other runs,
# offsets taken in the wrong sense average 685 where 680 is right and give
# the same adv, so the strips lie 300 apart here (1,065 in the wrong sense).
DESCENDING_TURNS = 16
DESCENDING_ANGLE_STEP = 300
DESCENDING_DRAIN_LAG = 0x3F0


def loop_turns(scenario, turns=LOOP_TURNS, descending=False, angle_step=STRIP_ANGLE_STEP):
    """Closed-loop tracking of a steady drift of 1/4 lag per turn.

    Every texture is drawn once. The first sample after rst_n is no wrap,
    so turn 1 lays the first history that is correlated and the first update
    lands in turn 3. The update that closes turn k - 1 lands in turn k, so the
    correction after turn k is held against the true offset of turn k from
    turn 1. Returns M, c, rate, V and E after every update.
    """
    use_history_half(False)
    wafer = Wafer(scenario.rng, [0.0] + [LOOP_DRIFT] * turns, select=False, angle_step=angle_step)
    model = scenario.model
    updates = []
    states = []
    track = model.track

    def counted(*values):
        updates.append(values)
        track(*values)

    model.track = counted
    worst = 0.0
    for turn in range(turns):
        run_turn(scenario, wafer, turn, reads=(CORRECTION, RATE, PEAK) if turn >= 3 else (),
                 descending=descending)
        if turn >= 3:
            if len(updates) != turn - 2:
                raise ref.ScenarioError(f"loop: {len(updates)} updates after turn {turn}")
            error = model.c / 65536 - (wafer.drift[turn] - wafer.drift[1])
            worst = max(worst, abs(error))
            states.append((model.measured, model.c, model.rate, model.peak_vertex, model.peak_edge))
    name = "descending loop" if descending else "loop"
    if worst > LOOP_BOUND:
        raise ref.ScenarioError(f"{name}: tracked error {worst:.3f} cells beyond {LOOP_BOUND}")
    scenario.notes.append(f"{name}: {len(updates)} updates, largest tracked error {worst:.3f} cell")
    model.track = track
    scenario.settle()
    scenario.disable_and_flush()
    scenario.check_registers([PEAK, CORRECTION, RATE])
    scenario.check_counters()
    return states


def descending_twin(seed, rng):
    """The descending loop's states on an ascending scan of the same wafer, model only."""
    twin = Scenario("tracker_twin", seed)
    twin.rng = rng
    correlator_start(twin, track=True, alpha=0x8000, beta=0x2000)
    return loop_turns(twin, DESCENDING_TURNS, angle_step=DESCENDING_ANGLE_STEP)

# ============================================================================
# Tracker unit vectors
# ============================================================================
# The unit testbench of tda_track replays these. The correlator, fit and
# tracker formulas are written out again here rather than taken from the
# reference model, so that the unit bench checks the model as well as the RTL.

# turn_end and strip_valid reach tda_track 2 cycles after the wrap sample on
# enc_ and pixel 3 on pix_, so each cycle below is 2 less than the same event
# counted on the ports of the top
UNIT_WINDOW = 1538
UNIT_PITCH_READ = (14, 1537)
UNIT_RESULT = 1537
UNIT_PEAK = 1538
UNIT_GAINS_READ = (1538, 1894)
UNIT_UPDATE = 1895

UNIT_COLUMNS = 4
UNIT_STRIP_SPACING = 4
UNIT_LIMIT = 65535
UNIT_TURN = 2100
UNIT_LAGS = tuple(range(-8, 8))
FIT_WEIGHTS = (7, 1, -3, -5, -5, -3, 1, 7)
STATE_BITS = 40
STEP_LIMIT = 1 << 14
SPACER_BIN = 2047
UNIT_VECTORS = os.path.join(CASES_DIR, "track_vectors.hex")


def signed_bits(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_samples(samples):
    return sum((sample & 0xFF) << (8 * index) for index, sample in enumerate(samples))


def lag_entry(old, lag):
    """Old sample interpolated at position 2 + lag/8, in half LSBs."""
    position = 16 + lag
    base = position >> 3
    fraction = position & 7
    if fraction == 0:
        return 2 * old[base]
    return ((8 - fraction) * old[base] + fraction * old[base + 1] + 2) >> 2


def lag_products(old, new):
    products = []
    for lag in UNIT_LAGS:
        entry = lag_entry(old, lag)
        products.append(entry * (4 * new - entry))
    return products


def within(value, bits, name, signed=True):
    low, high = (-(1 << (bits - 1)), 1 << (bits - 1)) if signed else (0, 1 << bits)
    if not low <= value < high:
        raise ref.ScenarioError(f"track unit: {name} {value} beyond {bits} bits")
    return value


def side_fit(values, left):
    """Vertex V (1/64 lag), fine vertex Vf (1/4096 lag) and rise R of one side."""
    center, offset, low, high = (-7, 7, -448, 0) if left else (7, -7, 0, 448)
    slope = within(sum((2 * k - 7) * y for k, y in enumerate(values)), 39, "D")
    curve = within(sum(q * y for q, y in zip(FIT_WEIGHTS, values)), 39, "C")
    if curve >= 0:
        return 0, 0, 0
    vertex = 32 * center + (128 * slope - curve) // (-2 * curve)
    fine = 2048 * center + (8192 * slope - curve) // (-2 * curve)

    # Both vertices from the one quotient that the text allows the RTL
    quotient = (8192 * slope) // (-curve)
    if vertex != (2048 * center + (quotient >> 1) + 32) >> 6 or fine != (4096 * center + quotient + 1) >> 1:
        raise ref.ScenarioError("track unit: the single quotient gives other vertices")

    vertex = max(low, min(high, vertex))
    fine = within(max(64 * low, min(64 * high, fine)), 16, "Vf")
    rise = within(vertex * (curve * (vertex + 64 * offset) + 128 * slope), 55, "R", signed=False)
    return vertex, fine, rise


def at_rest(sums):
    """Both sides concave with no rise, so that the vertex lies at lag 0."""
    sides = ([sums[k + 1] for k in range(8)], [sums[k + 8] for k in range(8)])
    concave = all(sum(q * y for q, y in zip(FIT_WEIGHTS, values)) < 0 for values in sides)
    return concave and side_fit(sides[0], True)[2] == 0 and side_fit(sides[1], False)[2] == 0


def fit_peak(sums):
    """Peak (V, Vf, E) and both sides' (V, Vf, R) from the 16 lag sums.

    A turn at rest gives V = 0 and E = 0, and its step is 0. Other equal
    rises leave no peak, which the tracker treats as a vertex on the limit.
    """
    left = side_fit([sums[k + 1] for k in range(8)], True)
    right = side_fit([sums[k + 8] for k in range(8)], False)
    if at_rest(sums):
        return (0, 0, 0), left, right
    if left[2] == right[2]:
        return (0, 0, 1), left, right
    taken = left if left[2] > right[2] else right
    return (taken[0], taken[1], int(abs(taken[0]) == 448)), left, right


def pair_sums(pairs):
    """Lag sums of strips given as (old samples, new sample 0)."""
    sums = [0] * len(UNIT_LAGS)
    for old, new in pairs:
        sums = [s + p for s, p in zip(sums, lag_products(old, new))]
    return sums


def peak_of_sums(sums):
    vertex, _, edge = fit_peak(sums)[0]
    return vertex, edge


def peak_of(pairs):
    """(V, E) of strips given as (old samples, new sample 0)."""
    return peak_of_sums(pair_sums(pairs))


def differs(pairs, others, what):
    if peak_of(pairs) == peak_of(others):
        raise ref.ScenarioError(f"track unit: {what} does not change the peak")


def mean_advance(pitch, offset_sum, count):
    return (pitch * ((offset_sum << 8) // count) + (1 << 29)) >> 30


class TrackWindow:
    def __init__(self, start, sums, offset_sum, count, expect):
        self.start = start
        self.sums = sums
        self.offset_sum = offset_sum
        self.count = count
        self.expect = expect
        self.cancelled = False
        self.fit = None
        self.result = None


class TrackUnit:
    """Outputs of tda_track over the stimulus, from the formulas."""

    def __init__(self):
        self.history = {}
        self.config_timeline = []
        self.notes = []
        self.clamps = {"up": 0, "down": 0, "rate": 0}
        self.fine_seen = 0
        self.updates = []
        self.power_on()

    def power_on(self):
        self.correction = 0
        self.rate = 0
        self.measured = 0
        self.peak = 0
        self.wraps = 0
        self.scan_wraps = 0
        self.window = None
        self.pending = []
        self.clear_turn()
        self.previous_bin = None
        self.held = None
        self.first_offset = 0
        self.last_strip = None
        self.restart_cycle = None

    def clear_turn(self):
        self.sums = [0] * len(UNIT_LAGS)
        self.offset_sum = 0
        self.count = 0

    # ------------------------------------------------------------------------
    # Settings in force
    # ------------------------------------------------------------------------

    def config_at(self, cycle):
        current = None
        for stamp, values in self.config_timeline:
            if stamp <= cycle:
                current = values
        return current

    def steady_config(self, first, last, keys):
        values = self.config_at(first)
        for stamp, later in self.config_timeline:
            if first < stamp <= last and any(later[key] != values[key] for key in keys):
                raise ref.ScenarioError(f"track unit: {', '.join(keys)} change in cycles {first} to {last}")
        return values

    def tracking_allowed(self, cycle):
        config = self.config_at(cycle)
        return (config["track_enable"] == 1 and self.wraps >= 2
                and config["radius"] >= config["track_radius"] << 8)

    # ------------------------------------------------------------------------
    # Landings
    # ------------------------------------------------------------------------

    def schedule(self, cycle, kind, window):
        self.pending.append((cycle, kind, window))
        self.pending.sort(key=lambda item: item[0])

    def land(self, cycle):
        while self.pending and self.pending[0][0] <= cycle:
            _, kind, window = self.pending.pop(0)
            if kind == "peak":
                self.land_peak(window)
            else:
                self.land_update(window)

    def land_peak(self, window):
        expect = window.expect
        if expect.get("cancelled"):
            if not window.cancelled:
                raise ref.ScenarioError(f"track unit: {expect['name']} is not cancelled")
            if window.count and peak_of_sums(window.sums) == self.decoded_peak():
                raise ref.ScenarioError(f"track unit: {expect['name']} would keep PEAK anyway")
        if "count" in expect and window.count != expect["count"]:
            raise ref.ScenarioError(f"track unit: {expect['name']} correlates {window.count} strips, "
                                f"not {expect['count']}")
        if window.cancelled:
            self.notes.append(f"{window.start:08x} {expect['name']}: window cancelled")
            return
        if window.count == 0:
            self.notes.append(f"{window.start:08x} {expect['name']}: no correlated strip")
            return
        (vertex, fine, edge), left, right = fit_peak(window.sums)
        window.fit = (vertex, fine, edge)
        if "intent" in expect and not expect["intent"](vertex, edge):
            raise ref.ScenarioError(f"track unit: {expect['name']} peaks at V {vertex} E {edge}")
        self.peak = (edge << 10) | (vertex & 0x3FF)
        sums = " ".join(str(value) for value in window.sums)
        self.notes.append(f"{window.start:08x} {expect['name']}: N {window.count} A {window.offset_sum}, "
                          f"left V {left[0]} Vf {left[1]} R {left[2]}, "
                          f"right V {right[0]} Vf {right[1]} R {right[2]}, "
                          f"peak V {vertex} Vf {fine} E {edge}")
        self.notes.append(f"  lag sums -8 to 7: {sums}")
        allowed = self.tracking_allowed(window.start + UNIT_RESULT)
        if "update" in expect and allowed != expect["update"]:
            raise ref.ScenarioError(f"track unit: {expect['name']} tracking allowed {allowed}")
        if allowed:
            self.schedule(window.start + UNIT_UPDATE, "update", window)

    def decoded_peak(self):
        return signed_bits(self.peak & 0x3FF, 10), self.peak >> 10

    def tracker_step(self, window, pitch, gains, coarse=False):
        """M, c and rate after the update of `window` with these settings.

        With `coarse` the step takes the 1/64-lag vertex, which the fine
        vertex must differ from in most updates for the bench to tell them apart.
        """
        vertex, fine, edge = window.fit
        advance = within(mean_advance(pitch, window.offset_sum, window.count), 13, "adv", signed=False)
        if coarse:
            fine = 64 * vertex
        if edge:
            step = self.rate
        elif at_rest(window.sums):
            step = 0
        else:
            step = ((fine * gains["pixel_step"]) >> 9) - advance
        measured = signed_bits(self.measured + step, STATE_BITS)
        predicted = signed_bits(self.correction + self.rate, STATE_BITS)
        residual = signed_bits(measured - predicted, STATE_BITS)
        change = predicted + ((gains["alpha"] * residual) >> 16) - self.correction
        if change != signed_bits(change, STATE_BITS):
            raise ref.ScenarioError("track unit: correction change beyond 40 bits")
        limited = max(-STEP_LIMIT, min(STEP_LIMIT, change))
        correction = signed_bits(self.correction + limited, STATE_BITS)
        rate_change = self.rate + ((gains["beta"] * residual) >> 16)
        rate = max(-STEP_LIMIT, min(STEP_LIMIT, rate_change))
        return measured, correction, rate, (advance, step, change, limited, rate_change, rate)

    def land_update(self, window):
        if window.cancelled:
            return
        start = window.start
        pitch = self.steady_config(start + UNIT_PITCH_READ[0], start + UNIT_PITCH_READ[1],
                                   ("pitch",))["pitch"]
        gains = self.steady_config(start + UNIT_GAINS_READ[0], start + UNIT_GAINS_READ[1],
                                   ("pixel_step", "alpha", "beta"))
        measured, correction, rate, result = self.tracker_step(window, pitch, gains)
        expect = window.expect
        for variant in expect.get("variants", ()):
            other = self.tracker_step(window, variant.get("pitch", pitch), dict(gains, **variant))
            if other[1:3] == (correction, rate):
                raise ref.ScenarioError(f"track unit: {expect['name']} gives the same update with {variant}")
        if expect.get("result") is not None and not expect["result"](self, result):
            raise ref.ScenarioError(f"track unit: {expect['name']} update {result} rate {self.rate}")
        advance, step, change, limited, rate_change, _ = result
        if limited != change:
            self.clamps["up" if limited > 0 else "down"] += 1
        if rate != rate_change:
            self.clamps["rate"] += 1
        coarse = self.tracker_step(window, pitch, gains, coarse=True)
        if not window.fit[2] and coarse[1:3] != (correction, rate):
            self.fine_seen += 1
        self.measured, self.correction, self.rate = measured, correction, rate
        window.result = result
        self.updates.append(window)
        self.notes.append(f"{start + UNIT_UPDATE:08x} {expect['name']}: adv {advance} step {step} "
                          f"change {change} applied {limited}, rate change {rate_change}, "
                          f"c {correction} rate {rate}")

    # ------------------------------------------------------------------------
    # Inputs of one cycle
    # ------------------------------------------------------------------------

    def reset(self):
        for _, _, window in self.pending:
            window.cancelled = True
        if self.window is not None:
            self.window.cancelled = True
        self.power_on()

    def in_window(self, cycle):
        return self.window is not None and cycle <= self.window.start + UNIT_WINDOW - 1

    def restart(self, cycle):
        """Clears the turn and cancels a window whose result is not yet taken."""
        self.clear_turn()
        self.previous_bin = None
        self.scan_wraps = 0
        self.restart_cycle = cycle
        if self.window is not None and cycle < self.window.start + UNIT_RESULT:
            self.window.cancelled = True
            self.window = None

    def turn_end(self, cycle, expect):
        self.wraps = min(self.wraps + 1, 0xFFFF)
        if cycle == self.restart_cycle:
            if expect is not None:
                raise ref.ScenarioError(f"track unit: wrap at {cycle} on a restart closes {expect['name']}")
            return
        self.scan_wraps = min(self.scan_wraps + 1, 2)
        if self.in_window(cycle):
            if expect is not None:
                raise ref.ScenarioError(f"track unit: wrap at {cycle} in a window closes {expect['name']}")
            return
        window = TrackWindow(cycle, self.sums, self.offset_sum, self.count, expect or {"name": "wrap"})
        self.window = window
        self.clear_turn()
        self.schedule(cycle + UNIT_PEAK, "peak", window)

    def strip(self, cycle, strip_bin, samples, offset):
        if self.last_strip is not None and cycle - self.last_strip < UNIT_STRIP_SPACING:
            raise ref.ScenarioError(f"track unit: strips at {self.last_strip} and {cycle}")
        self.last_strip = cycle
        if self.previous_bin is None or strip_bin != self.previous_bin:
            self.held = self.history.get(strip_bin)
            self.first_offset = offset
            self.history[strip_bin] = list(samples)
            self.previous_bin = strip_bin
        if self.scan_wraps < 2 or self.in_window(cycle) or self.count >= UNIT_LIMIT:
            return
        if self.held is None:
            raise ref.ScenarioError(f"track unit: strip at {cycle} correlates bin {strip_bin} never written")
        self.sums = [s + p for s, p in zip(self.sums, lag_products(self.held, samples[0]))]
        self.offset_sum += (offset - self.first_offset) % 2048
        self.count += 1


class TrackVectors:
    """Stimulus and expected outputs of the tracker unit testbench."""

    CHECK, RESET, CONFIG, RESTART, TURN, STRIP = range(6)

    def __init__(self, seed):
        self.rng = np.random.default_rng(7001 + seed)
        self.records = []
        self.now = 0
        self.case_name = None
        self.measuring = None
        self.closing = ()
        self.config = {"track_enable": 0, "alpha": 0, "beta": 0, "pixel_step": 1024,
                       "pitch": 0, "radius": 64 << 8, "track_radius": 0}
        self.set_config(0)

    # ------------------------------------------------------------------------
    # Stimulus
    # ------------------------------------------------------------------------

    def record(self, cycle, order, kind, *fields):
        self.records.append((cycle, order, len(self.records), kind, fields))

    def case(self, name, note):
        self.case_name = name
        self.record(self.now, self.CHECK, "case", name, note)

    def reset(self, cycle, length):
        self.record(cycle, self.RESET, "rst", length)

    def set_config(self, cycle, **values):
        unknown = set(values) - set(self.config)
        if unknown:
            raise ref.ScenarioError(f"track unit: unknown setting {unknown}")
        self.config = dict(self.config, **values)
        self.record(cycle, self.CONFIG, "config", dict(self.config))

    def restart(self, cycle):
        self.record(cycle, self.RESTART, "restart")

    def turn_end(self, cycle, expect=None):
        self.record(cycle, self.TURN, "turn", expect)

    def strip(self, cycle, strip_bin, samples, offset=0):
        self.record(cycle, self.STRIP, "strip", strip_bin, tuple(samples), offset)

    def burst(self, cycle, count, spacing, strip_bin, samples, offset=0):
        self.record(cycle, self.STRIP, "burst", count, spacing, strip_bin, tuple(samples), offset)
        return cycle + count * spacing

    # ------------------------------------------------------------------------
    # Checks
    # ------------------------------------------------------------------------

    def check_peak(self, cycle, label, name=None):
        self.record(cycle, self.CHECK, "peak", label, name or self.case_name)

    def check_track(self, cycle, label, name=None):
        self.record(cycle, self.CHECK, "track", label, name or self.case_name)

    def check_tracking(self, cycle, label):
        self.record(cycle, self.CHECK, "tracking", label, self.case_name)

    def check_landing(self, start, name):
        """PEAK, CORRECTION and RATE on both sides of their landing cycles."""
        self.check_peak(start + UNIT_PEAK - 1, "before", name)
        self.check_peak(start + UNIT_PEAK, "landed", name)
        self.check_track(start + UNIT_UPDATE - 1, "before", name)
        self.check_track(start + UNIT_UPDATE, "landed", name)

    # ------------------------------------------------------------------------
    # Turns
    # ------------------------------------------------------------------------

    def turn(self, lay=(), strips=(), spacing=5, first=UNIT_WINDOW, length=UNIT_TURN, name=None,
             events=(), closing=(), **expect):
        """A turn_end at the cursor, history laid in its window, then strips.

        The turn_end closes the strips of the previous call, whose events in
        `closing` are placed now, from this turn_end. `expect` describes the
        landing of this call's own strips at the next turn_end. A spacer strip
        ends the laid history, so that the first strip after the window enters
        a new bin and reads the word afresh. Another spacer starts the window,
        so that a bin left by the previous strip is written again.
        """
        start = self.now
        self.turn_end(start, self.measuring)
        if self.measuring is not None:
            self.check_landing(start, self.measuring["name"])
        for offset, kind, *values in tuple(self.closing) + tuple(events):
            if kind == "restart":
                self.restart(start + offset)
            elif kind == "wrap":
                self.turn_end(start + offset)
            elif kind == "reset":
                self.reset(start + offset, values[0])
            elif kind == "config":
                self.set_config(start + offset, **values[0])
            elif kind == "strip":
                self.strip(start + offset, *values)
        self.strip(start + 4, SPACER_BIN, (0, 0, 0, 0))
        stamp = start + 8
        for strip_bin, samples in lay:
            self.strip(stamp, strip_bin, samples)
            stamp += 5
        if stamp > start + UNIT_WINDOW - 10:
            raise ref.ScenarioError("track unit: laid history overruns the window")
        self.strip(start + UNIT_WINDOW - 8, SPACER_BIN, (0, 0, 0, 0))
        stamp = start + first
        for strip_bin, samples, offset in strips:
            self.strip(stamp, strip_bin, samples, offset)
            stamp += spacing
        self.measuring = dict(expect, name=name or self.case_name)
        self.closing = closing
        self.now = max(start + length, stamp + 20)
        return start

    # ------------------------------------------------------------------------
    # Replay
    # ------------------------------------------------------------------------

    def replay(self):
        """Vector lines with the expected outputs at every check."""
        unit = TrackUnit()
        lines = []
        checks = 0
        stable_from = 0
        busy_until = -1
        for cycle, _, _, kind, fields in sorted(self.records, key=lambda item: item[:3]):
            unit.land(cycle)
            lines.extend(f"// {note}" for note in unit.notes)
            unit.notes = []
            if cycle < busy_until and kind not in ("peak", "track", "case"):
                raise ref.ScenarioError(f"track unit: {kind} at {cycle} inside a burst")
            if kind == "case":
                lines.append(f"// {fields[0]}: {fields[1]}")
            elif kind == "peak":
                lines.append(f"{cycle:08x} peak {unit.peak:03x} {fields[0]} {fields[1]}")
                checks += 1
            elif kind == "track":
                lines.append(f"{cycle:08x} track {unit.correction & (1 << 40) - 1:010x} "
                             f"{unit.rate & (1 << 40) - 1:010x} {fields[0]} {fields[1]}")
                checks += 1
            elif kind == "tracking":
                if cycle - stable_from < 4:
                    raise ref.ScenarioError(f"track unit: tracking checked at {cycle}, "
                                        f"{cycle - stable_from} cycles after a change")
                lines.append(f"{cycle:08x} tracking {int(unit.tracking_allowed(cycle - 1))} "
                             f"{fields[0]} {fields[1]}")
                checks += 1
            elif kind == "rst":
                unit.reset()
                stable_from = cycle + fields[0]
                lines.append(f"{cycle:08x} rst {fields[0]:x}")
            elif kind == "config":
                values = fields[0]
                unit.config_timeline.append((cycle, values))
                stable_from = cycle
                lines.append(f"{cycle:08x} config {values['track_enable']:x} {values['alpha']:04x} "
                             f"{values['beta']:04x} {values['pixel_step']:03x} {values['pitch']:06x} "
                             f"{values['radius']:06x} {values['track_radius']:04x}")
            elif kind == "restart":
                unit.restart(cycle)
                lines.append(f"{cycle:08x} restart")
            elif kind == "turn":
                unit.turn_end(cycle, fields[0])
                stable_from = cycle
                lines.append(f"{cycle:08x} turn")
            elif kind == "strip":
                strip_bin, samples, offset = fields
                unit.strip(cycle, strip_bin, samples, offset)
                lines.append(f"{cycle:08x} strip {pack_samples(samples):08x} {strip_bin:03x} {offset:03x}")
            elif kind == "burst":
                count, spacing, strip_bin, samples, offset = fields
                for index in range(count):
                    unit.strip(cycle + index * spacing, strip_bin, samples, offset)
                busy_until = cycle + count * spacing
                lines.append(f"{cycle:08x} burst {count:05x} {spacing:x} {pack_samples(samples):08x} "
                             f"{strip_bin:03x} {offset:03x}")
        unit.land(1 << 40)
        lines.extend(f"// {note}" for note in unit.notes)
        return lines, checks, unit

    def write(self, path=UNIT_VECTORS):
        lines, checks, unit = self.replay()
        with open(path, "w") as handle:
            handle.write("// Generated by tests/gen_cases.py, do not edit\n")
            handle.write("// tda_track unit: cycle, record, fields in hex, expected outputs\n")
            handle.write(f"{0:08x} columns {UNIT_COLUMNS:x}\n")
            for line in lines:
                handle.write(line + "\n")
            handle.write(f"{self.now:08x} end {checks:x}\n")
        return checks, unit


def random_samples(rng):
    return tuple(int(v) for v in rng.integers(-128, 128, 4))


def mirrored(samples):
    """History whose lag sums mirror those of `samples` about lag 0."""
    return (samples[0], samples[3], samples[2], samples[1])


def fit_sides(pairs):
    return fit_peak(pair_sums(pairs))


def draw_strips(rng, count, accept):
    """Random history and `count` new samples whose fit `accept` takes."""
    while True:
        old = random_samples(rng)
        news = [int(v) for v in rng.integers(-128, 128, count)]
        if accept(old, news, *fit_sides([(old, new) for new in news])):
            return old, news


def any_peak(old, news, peak, left, right):
    return peak[0] != 0 and peak[2] == 0


def peak_is(expected):
    return lambda vertex, edge: (vertex, edge) == expected


def unclamped(unit, result):
    return result[2] == result[3] and result[4] == result[5]


def follows_rate(unit, result):
    return result[1] == unit.rate != 0


def track_unit_cases(seed):
    vectors = TrackVectors(seed)
    rng = vectors.rng
    turn = vectors.turn
    tracked = {"track_enable": 1, "alpha": 0x6000, "beta": 0x1000, "pixel_step": 256,
               "pitch": 0x020000, "radius": 200 << 8, "track_radius": 100}

    def config(offset, **values):
        return (offset, "config", values)

    def measured(strip_bin, name, count=2, offsets=(0, 900), **expect):
        """Lay and strips of a turn with a peak inside the limits."""
        history, news = draw_strips(rng, count, any_peak)
        return dict(lay=[(strip_bin, history)], name=name, count=count,
                    strips=[(strip_bin, (new, 0, 0, 0), offset) for new, offset in zip(news, offsets)],
                    intent=peak_is(peak_of([(history, new) for new in news])), **expect)

    # ------------------------------------------------------------------------
    # Reset values and the first two turns
    # ------------------------------------------------------------------------
    vectors.case("reset", "outputs after rst_n, tracking after two wraps, correlation from the third turn")
    vectors.reset(0, 10)
    vectors.check_peak(12, "reset")
    vectors.check_track(12, "reset")
    vectors.check_tracking(20, "disabled")
    vectors.set_config(24, **tracked)
    vectors.check_tracking(40, "no_wrap")
    vectors.now = 60
    start = turn(**measured(30, "reset_first_turn", count=1), )
    vectors.measuring["count"] = 0
    vectors.measuring.pop("intent")
    vectors.check_tracking(start + 100, "one_wrap")
    start = turn(**measured(31, "reset_second_turn", count=1))
    vectors.check_tracking(start + 100, "two_wraps")

    # ------------------------------------------------------------------------
    # Lag sums of known strips
    # ------------------------------------------------------------------------
    # Bins 20 and 21 share a word of the lower SRAM, 1044 and 1045 one of the upper
    vectors.case("sums", "one known strip per turn, its 16 lag sums listed with the peak")
    for strip_bin in (20, 21, 1044, 1045):
        history, news = draw_strips(rng, 1, any_peak)
        new = (news[0],) + random_samples(rng)[1:]
        turn(lay=[(strip_bin, history)], strips=[(strip_bin, new, 0)], name=f"sums_bin_{strip_bin}",
             count=1, intent=peak_is(peak_of([(history, new[0])])))

    # Products at both bounds, -195,584 at lag 0 of bin 1500 and +65,536 at lag 0 of bin 1501
    bounds = [((0, 40, -128, 90), 127), ((0, -100, -128, 30), -128)]
    if lag_products(*bounds[0])[8] != -195584 or lag_products(*bounds[1])[8] != 65536:
        raise ref.ScenarioError("track unit: bound strips miss the product bounds")
    turn(lay=[(1500, bounds[0][0]), (1501, bounds[1][0])],
         strips=[(1500, (127, -1, -1, -1), 0), (1501, (-128, 0, 0, 0), 0)], name="sums_bounds", count=2,
         intent=peak_is(peak_of(bounds)))

    # Entering a bin again within a turn reads the word that its first strip wrote
    while True:
        olds = [random_samples(rng) for _ in range(2)]
        news = [random_samples(rng) for _ in range(3)]
        pairs = [(olds[0], news[0][0]), (olds[1], news[1][0]), (news[0], news[2][0])]
        if peak_of(pairs) != peak_of(pairs[:2] + [(olds[0], news[2][0])]):
            break
    turn(lay=[(20, olds[0]), (21, olds[1])],
         strips=[(20, news[0], 0), (21, news[1], 0), (20, news[2], 0)], name="sums_reentry", count=3,
         intent=peak_is(peak_of(pairs)))

    # ------------------------------------------------------------------------
    # Fit
    # ------------------------------------------------------------------------
    vectors.case("fit", "peaks on each side, the limits, no concave side, equal rises")

    def competing(left_wins):
        def accept(old, news, peak, left, right):
            return (left[2] > 0 and right[2] > 0 and peak[2] == 0 and peak[0] != 0
                    and (peak[0] < 0) == left_wins)
        return draw_strips(rng, 2, accept)

    history, news = competing(False)
    turn(lay=[(40, history)], strips=[(40, (new, 0, 0, 0), 0) for new in news], name="fit_right",
         intent=lambda vertex, edge: 0 < vertex < 448 and edge == 0)
    history, news = competing(True)
    turn(lay=[(41, history)], strips=[(41, (new, 0, 0, 0), 0) for new in news], name="fit_left",
         intent=lambda vertex, edge: -448 < vertex < 0 and edge == 0)

    # New sample equal to old sample 2, old samples 1 and 3 on either side in
    # steps of 4, so that w needs no rounding: the vertex lies on lag 0
    zero = (0, -59, 25, 89)
    if fit_sides([(zero, 25)])[1:] != ((0, 0, 0), (0, 0, 0)):
        raise ref.ScenarioError("track unit: the lag 0 strip rises on a side")
    turn(lay=[(42, zero)], strips=[(42, (25, 0, 0, 0), 0), (42, (25, 3, 3, 3), 0)], name="fit_zero",
         intent=peak_is((0, 0)), result=lambda unit, result: result[1] == 0)

    # Both sides concave with no rise and a side's fine vertex off lag 0
    # Drawn from a stream of its own, to leave the later draws as they were
    rest_rng = np.random.default_rng(7101 + seed)
    history, news = draw_strips(rest_rng, 3, lambda old, news, peak, left, right:
                                peak == (0, 0, 0) and (left[1], right[1]) != (0, 0))
    turn(lay=[(43, history)], strips=[(43, (new, 0, 0, 0), 0) for new in news], name="fit_rest",
         intent=peak_is((0, 0)), result=lambda unit, result: result[1] == 0)

    # Old samples giving w = 16 lag: each fit is exact, with its vertex at n/8
    # lag on the right and at -n/8 lag on the left
    ramp_right = (0, 0, 0, 64)
    ramp_left = (0, 64, 0, 0)
    for name, ramp, news, expected in (
            ("fit_right_inside", ramp_right, [56] * 7 + [55], (447, 0)),
            ("fit_right_limit", ramp_right, [56] * 8, (448, 1)),
            ("fit_right_beyond", ramp_right, [60], (448, 1)),
            ("fit_left_inside", ramp_left, [56] * 7 + [55], (-447, 0)),
            ("fit_left_limit", ramp_left, [56] * 8, (-448, 1)),
            ("fit_left_beyond", ramp_left, [62], (-448, 1))):
        turn(lay=[(44, ramp)], strips=[(44, (new, 0, 0, 0), 9 * index) for index, new in enumerate(news)],
             spacing=4, name=name, intent=peak_is(expected), result=follows_rate if expected[1] else None)

    # A vertex at exactly 1/128 lag rounds to V = 1 with no rise
    half = [(ramp_right, 1)] + [(ramp_right, 0)] * 15
    if fit_sides(half)[2] != (1, 32, 0):
        raise ref.ScenarioError("track unit: the half-step vertex does not round to V = 1")
    turn(lay=[(45, ramp_right)], strips=[(45, (new, 0, 0, 0), 0) for _, new in half], spacing=4,
         name="fit_half_step", intent=peak_is((0, 1)), result=follows_rate)

    # No concave side: a flat history, and one whose rounding bends both sides upward
    turn(lay=[(46, (0, 17, 17, 17))], strips=[(46, (90, 0, 0, 0), 0), (46, (-3, 0, 0, 0), 700)],
         name="fit_flat", intent=peak_is((0, 1)), result=follows_rate)
    convex = (0, -6, -5, -6)
    sums = pair_sums([(convex, -128)])
    if sum(q * y for q, y in zip(FIT_WEIGHTS, sums[1:9])) <= 0 or \
            sum(q * y for q, y in zip(FIT_WEIGHTS, sums[8:16])) <= 0:
        raise ref.ScenarioError("track unit: the convex strip has a concave side")
    turn(lay=[(47, convex)], strips=[(47, (-128, 0, 0, 0), 0), (47, (-128, 0, 0, 0), 1500)],
         name="fit_convex", intent=peak_is((0, 1)), result=follows_rate)

    # A concave side with no rise beside a convex one has no peak
    one_side = (-106, 15, -67, -68)
    if at_rest(pair_sums([(one_side, -93), (one_side, -88)])):
        raise ref.ScenarioError("track unit: the one-sided strip is at rest")
    turn(lay=[(52, one_side)], strips=[(52, (-93, 0, 0, 0), 0), (52, (-88, 0, 0, 0), 0)],
         name="fit_one_side", intent=peak_is((0, 1)), result=follows_rate)

    # Equal rises from mirrored histories, then the same pair one LSB apart
    pairs = [(ramp_right, 20), (ramp_left, 20)]
    if fit_sides(pairs)[1][2] != fit_sides(pairs)[2][2]:
        raise ref.ScenarioError("track unit: ramps do not rise equally")
    turn(lay=[(48, ramp_right), (49, ramp_left)], strips=[(48, (20, 0, 0, 0), 0), (49, (20, 0, 0, 0), 0)],
         name="fit_equal_ramps", intent=peak_is((0, 1)), result=follows_rate)
    while True:
        history = random_samples(rng)
        new = int(rng.integers(-128, 128))
        (_, _, _), left, right = fit_sides([(history, new), (mirrored(history), new)])
        if left[2] == right[2] > 0:
            break
    turn(lay=[(50, history), (51, mirrored(history))],
         strips=[(50, (new, 0, 0, 0), 0), (51, (new, 0, 0, 0), 0)], name="fit_equal_random",
         intent=peak_is((0, 1)), result=follows_rate)
    turn(lay=[(48, ramp_right), (49, ramp_left)], strips=[(48, (21, 0, 0, 0), 0), (49, (20, 0, 0, 0), 0)],
         name="fit_unequal", intent=peak_is((168, 0)))

    # ------------------------------------------------------------------------
    # Angle advance
    # ------------------------------------------------------------------------
    vectors.case("advance", "several strips per bin at rising offsets, the mean advance taken off")
    strips = []
    lay = []
    for strip_bin, offsets in ((60, (100, 400, 700, 1000)), (61, (1900, 2000, 50, 300)),
                               (62, (5, 5, 2047, 1024))):
        history, news = draw_strips(rng, 4, any_peak)
        lay.append((strip_bin, history))
        strips += [(strip_bin, (new, 0, 0, 0), offset) for new, offset in zip(news, offsets)]
    turn(lay=lay, strips=strips, name="advance_ascending", closing=(config(-10, pitch=0x400000),),
         intent=lambda vertex, edge: edge == 0,
         result=lambda unit, result: result[0] > 100 and unclamped(unit, result), variants=({"pitch": 0},))

    # A falling angle as the top delivers it: bins fall, offsets (bits 10:0 of f) rise in a bin
    strips = []
    lay = []
    for strip_bin in (600, 599, 598):
        history, news = draw_strips(rng, 4, any_peak)
        lay.append((strip_bin, history))
        for index, new in enumerate(news):
            angle = (strip_bin << 11) + 2000 - 600 * index
            strips.append((strip_bin, (new, 0, 0, 0), ~angle & 0x7FF))
    turn(lay=lay, strips=strips, name="advance_descending", intent=lambda vertex, edge: edge == 0,
         result=lambda unit, result: result[0] > 100 and unclamped(unit, result), variants=({"pitch": 0},))

    # ------------------------------------------------------------------------
    # Strip spacing
    # ------------------------------------------------------------------------
    vectors.case("spacing", "strips 4 and 5 cycles apart, every one correlated")

    def spaced(old, news, peak, left, right):
        every = [(old, new) for new in news]
        return peak[2] == 0 and peak_of(every) != peak_of(every[::2])

    for spacing, count in ((4, 9), (5, 7)):
        history, news = draw_strips(rng, count, spaced)
        turn(lay=[(70 + spacing, history)],
             strips=[(70 + spacing, (new, 0, 0, 0), 40 * index) for index, new in enumerate(news)],
             spacing=spacing, name=f"spacing_{spacing}", count=count,
             intent=peak_is(peak_of([(history, new) for new in news])))

    # ------------------------------------------------------------------------
    # Peak window
    # ------------------------------------------------------------------------
    vectors.case("window", "strips and wraps on the first and last cycles of the peak window")
    # Strips are at least 4 cycles apart, so each edge pair spans two turns: the
    # first cycle after a window and the cycle before the next wrap, then the
    # window's last cycle, then its first cycle
    while True:
        histories = [random_samples(rng) for _ in range(4)]
        samples = [random_samples(rng) for _ in range(6)]
        first = [(histories[0], samples[0][0]), (histories[1], samples[1][0])]
        second = [(samples[1], samples[4][0])]
        third = [(samples[2], samples[5][0])]
        others = ((first, first[1:]), (first, first[:1]),
                  (second, second + [(histories[3], samples[3][0])]),
                  (second, second + [(histories[2], samples[2][0])]),
                  (third, [(histories[2], samples[5][0])]))
        if all(peak_of(one) != peak_of(other) for one, other in others):
            break
    turn(lay=list(zip((80, 81, 82, 83), histories)), strips=[(80, samples[0], 0)],
         name="window_first_and_before_wrap", count=2, intent=peak_is(peak_of(first)),
         closing=((UNIT_WINDOW - 1, "strip", 83, samples[3], 0),))
    vectors.strip(vectors.now - 1, 81, samples[1])
    turn(strips=[(81, samples[4], 0)], first=UNIT_WINDOW + 4, name="window_last_cycle", count=1,
         intent=peak_is(peak_of(second)), closing=((0, "strip", 82, samples[2], 0),))
    turn(strips=[(82, samples[5], 0)], name="window_first_cycle", count=1, intent=peak_is(peak_of(third)))

    # Wraps inside the window count as turns only
    for wrap in (700, UNIT_WINDOW - 1):
        turn(**measured(84, f"window_inner_wrap_{wrap}", count=3, offsets=(0, 0, 0)),
             events=((wrap, "wrap"),))

    # A wrap in the first cycle after the window opens the next one
    history, news = draw_strips(rng, 2, any_peak)
    turn(lay=[(85, history)], strips=[(85, (new, 0, 0, 0), 0) for new in news], name="window_before_rewrap",
         intent=peak_is(peak_of([(history, new) for new in news])))
    start = turn(lay=[(86, history)], strips=[(86, (news[0], 0, 0, 0), 0)])
    vectors.turn_end(start + UNIT_WINDOW, None)
    vectors.check_landing(start + UNIT_WINDOW, "window_rewrap")
    vectors.measuring = {"name": "window_rewrap_strips", "count": 0}
    vectors.now = start + UNIT_WINDOW + UNIT_TURN

    # ------------------------------------------------------------------------
    # Turn without correlated strips
    # ------------------------------------------------------------------------
    vectors.case("empty", "a turn whose strips all fall in the window: PEAK kept, no update")
    turn(**measured(87, "empty_before"))
    turn(lay=[(88, random_samples(rng)), (89, random_samples(rng))], name="empty_turn", count=0)
    start = turn(name="empty_after")
    vectors.check_peak(start + 2000, "kept", "empty_turn")
    vectors.check_track(start + 2000, "kept", "empty_turn")

    # ------------------------------------------------------------------------
    # Restart
    # ------------------------------------------------------------------------
    vectors.case("restart", "restart in the window, at the result and in the update, two turns after it")

    # Inside the window, between a strip that enters bin 92 and one that enters it again
    forgotten = [random_samples(rng) for _ in range(2)]
    turn(**measured(90, "restart_in_window", cancelled=True),
         closing=((90, "strip", 92, forgotten[0], 0), (100, "restart"), (110, "strip", 92, forgotten[1], 0),
                  (1600, "strip", 90, (50, 0, 0, 0), 0)))
    turn(strips=[(90, (-50, 0, 0, 0), 0)], name="restart_first_turn", count=0)
    turn(strips=[(90, (-40, 0, 0, 0), 0)], name="restart_second_turn", count=0)
    while True:
        history = random_samples(rng)
        probes = [random_samples(rng) for _ in range(2)]
        pairs = [(forgotten[1], probes[0][0]), (history, probes[1][0])]
        if peak_of(pairs) != peak_of([(forgotten[0], probes[0][0])] + pairs[1:]):
            break
    turn(lay=[(93, history)], strips=[(92, probes[0], 0), (93, probes[1], 0)], name="restart_third_turn",
         count=2, intent=peak_is(peak_of(pairs)))

    # In the last cycle before the result is taken, and in the cycle it is taken
    turn(**measured(97, "restart_before_result", cancelled=True), closing=((UNIT_RESULT - 1, "restart"),))
    turn(name="restart_edge_first", count=0)
    turn(name="restart_edge_second", count=0)
    turn(**measured(98, "restart_at_result", update=True), closing=((UNIT_RESULT, "restart"),))
    turn(name="restart_late_first", count=0)
    turn(name="restart_late_second", count=0)

    # During the update, with a wrap in the restart's own cycle, which is not counted
    turn(**measured(94, "restart_in_update", update=True),
         closing=((1700, "restart"), (1700, "wrap"), (1710, "strip", 94, (30, 0, 0, 0), 0)))
    turn(lay=[(95, random_samples(rng))], name="restart_after_update", count=0)
    turn(strips=[(95, (60, 0, 0, 0), 0), (95, (-60, 0, 0, 0), 0)], name="restart_wrap_not_counted", count=0,
         closing=((1700, "restart"),))

    # A wrap inside the window counts towards the two turns
    history, news = draw_strips(rng, 2, any_peak)
    turn(lay=[(96, history)], name="restart_before_inner_wrap", count=0)
    turn(events=((700, "wrap"),), strips=[(96, (new, 0, 0, 0), 0) for new in news],
         name="restart_wrap_counted", count=2, intent=peak_is(peak_of([(history, new) for new in news])))

    # ------------------------------------------------------------------------
    # Tracker settings
    # ------------------------------------------------------------------------
    vectors.case("settings", "tracking decided with the result, PITCH and the gains read in their cycles")
    low_radius = 99 << 8
    gains = {"pixel_step": 1024, "alpha": 0x2000, "beta": 0x4000}
    turn(**measured(101, "settings_enable_falls_after", update=True),
         closing=(config(UNIT_RESULT + 1, track_enable=0), config(2000, track_enable=1)))
    turn(**measured(102, "settings_enable_low_at_result", update=False),
         closing=(config(UNIT_RESULT, track_enable=0), config(UNIT_RESULT + 1, track_enable=1)))
    turn(**measured(103, "settings_radius_falls_after", update=True),
         closing=(config(UNIT_RESULT + 1, radius=low_radius), config(2000, radius=200 << 8)))
    turn(**measured(104, "settings_radius_low_at_result", update=False),
         closing=(config(UNIT_RESULT, radius=low_radius), config(UNIT_RESULT + 1, radius=200 << 8)))
    turn(**measured(105, "settings_gains_after_update", update=True, variants=(gains,)),
         closing=(config(UNIT_UPDATE, **gains),))
    turn(**measured(106, "settings_gains_before_read", update=True, variants=(gains,)),
         closing=(config(UNIT_GAINS_READ[0] - 1, pixel_step=600, alpha=0x7000, beta=0x0800),))
    turn(**measured(107, "settings_pitch_after_read", update=True, variants=({"pitch": 0x7FFFFF},)),
         closing=(config(UNIT_PITCH_READ[1] + 1, pitch=0x7FFFFF),))
    turn(**measured(108, "settings_pitch_before_read", update=True, variants=({"pitch": 0x7FFFFF},)),
         closing=(config(UNIT_PITCH_READ[0] - 1, pitch=0x100000),))

    # ------------------------------------------------------------------------
    # Limits of the correction change and the rate
    # ------------------------------------------------------------------------
    vectors.case("clamp", "large steps at full PIXEL_STEP hit the limits of the change of c and of the rate")
    # The turn before each clamped one brings M back towards c
    def change_limited(limit):
        return lambda unit, result: result[3] == limit != result[2]

    def rate_limited(limit):
        return lambda unit, result: result[5] == limit != result[4]

    for name, ramp, alpha, beta, limited in (
            ("clamp_up", ramp_right, 0x8000, 0x2000, change_limited(STEP_LIMIT)),
            ("clamp_return", ramp_left, 0x8000, 0x2000, None),
            ("clamp_down", ramp_left, 0x8000, 0x2000, change_limited(-STEP_LIMIT)),
            ("clamp_rate_return", ramp_right, 0x8000, 0x2000, None),
            ("clamp_rate_up", ramp_right, 0x1000, 0xFFFF, rate_limited(STEP_LIMIT)),
            ("clamp_rate_down", ramp_left, 0x1000, 0xFFFF, None),
            ("clamp_rate_down_again", ramp_left, 0x1000, 0xFFFF, rate_limited(-STEP_LIMIT))):
        turn(lay=[(120, ramp)], strips=[(120, (new, 0, 0, 0), 0) for new in [56] * 7 + [55]], spacing=4,
             name=name, closing=(config(-10, pixel_step=1024, alpha=alpha, beta=beta),), result=limited)

    # ------------------------------------------------------------------------
    # Main reset
    # ------------------------------------------------------------------------
    vectors.case("rst_n", "rst_n during an update: outputs clear, history kept")
    kept, news = draw_strips(rng, 1, any_peak)
    probe = (news[0],) + random_samples(rng)[1:]
    history, news = draw_strips(rng, 2, any_peak)
    turn(lay=[(130, history), (131, kept)], strips=[(130, (new, 0, 0, 0), 0) for new in news],
         name="rst_n_in_update",
         closing=(config(-10, pixel_step=256, alpha=0x6000, beta=0x1000), (1700, "reset", 16)))
    start = turn(name="rst_n_reset_turn", count=0)
    vectors.check_peak(start + 1720, "reset")
    vectors.check_track(start + 1720, "reset")
    vectors.check_tracking(start + 1730, "reset")
    start = turn(name="rst_n_first_turn", count=0)
    vectors.check_tracking(start + 100, "one_wrap")
    start = turn(strips=[(131, probe, 0)], name="rst_n_kept_history", count=1,
                 intent=peak_is(peak_of([(kept, probe[0])])))
    vectors.check_tracking(start + 100, "two_wraps")
    differs([(kept, probe[0])], [((0, 0, 0, 0), probe[0])], "clearing the history")

    # ------------------------------------------------------------------------
    # Limit of 65,535 strips per turn
    # ------------------------------------------------------------------------
    # Sums beyond 34 bits at lags -8 to -6 with the advance sum at its largest,
    # then a turn whose 65,536th strip would leave a peak where there is none
    vectors.case("limit", "65,535 strips at the sum and advance bounds, then a turn stopped at the limit")
    extreme = (0, -128, 127, 127)
    sums = [UNIT_LIMIT * value for value in lag_products(extreme, 126)]
    peak = peak_of_sums(sums)
    if peak[1] != 0 or min(sums) >= -(1 << 33) or any(
            peak_of_sums([signed_bits(value, bits) for value in sums]) == peak for bits in (32, 34)):
        raise ref.ScenarioError("track unit: the bound strips do not need 35-bit sums")
    start = turn(lay=[(140, extreme)], length=UNIT_WINDOW + 4 * UNIT_LIMIT + 200, name="limit_bound_sums",
                 count=UNIT_LIMIT, intent=peak_is(peak), closing=(config(-10, pitch=0xFFFFFF),),
                 result=lambda unit, result: result[0] > 8000)
    vectors.strip(start + UNIT_WINDOW, 140, (126, 0, 0, 0), 1)
    vectors.burst(start + UNIT_WINDOW + 4, UNIT_LIMIT - 1, 4, 140, (126, 0, 0, 0), 0)

    strong = ramp_right
    if peak_of([(strong, 20)]) == (0, 1):
        raise ref.ScenarioError("track unit: the strip past the limit leaves no peak")
    start = turn(lay=[(141, (0, 0, 0, 0)), (142, strong)], length=UNIT_WINDOW + 4 * UNIT_LIMIT + 200,
                 name="limit_stop", count=UNIT_LIMIT, intent=peak_is((0, 1)), result=follows_rate,
                 closing=(config(-10, pitch=0x020000),))
    end = vectors.burst(start + UNIT_WINDOW, UNIT_LIMIT, 4, 141, (100, 0, 0, 0))
    vectors.strip(end, 142, (20, 0, 0, 0))

    # Sums and count cleared after the limit
    turn(**measured(143, "limit_cleared"))
    turn(name="final")
    return vectors


def write_track_unit(seed):
    vectors = track_unit_cases(seed)
    checks, unit = vectors.write()
    measured = sum(1 for window in unit.updates if not window.fit[2])
    if min(unit.clamps.values()) < 1 or unit.fine_seen < measured // 2:
        raise ref.ScenarioError(f"track unit: clamps {unit.clamps}, fine vertex seen in {unit.fine_seen} "
                                f"of {measured} updates")
    return checks, unit


# ============================================================================
# Directed checks of the queue, flush, overspeed and PITCH copy rules
# ============================================================================
#
# Each phase follows the existing scenario of its run. The expected counter
# and flag values are stated here from the interface datasheet, not taken
# from the reference model, and read with expect_read. A phase starts with
# rst_n alone, which clears the counters, flags, turns and queue (interface
# 9.2), so that its reads are absolute, and its strips lie at one position,
# so that no drain reaches their cells before the next rst_n loses them.
# Where the outcome depends on a landing cycle that the stimulus cannot fix,
# the phase sweeps the write over the cycles around the event and checks
# each outcome with a conditional read (OP_READ_IF).

OP_READ_IF = 0x11

QUEUE_ANGLE = 0x0C4000


def read_if(scenario, stamp, address, threshold, address_b, value_high, value_low, mask=0xFFFF):
    """B under mask reads value_high when A[15:0] >= threshold, else value_low."""
    scenario.emit(stamp, OP_READ_IF, (address & 0xFFF) | ((address_b & 0xFFF) << 12)
                  | ((threshold & 0xFFFF) << 24) | ((value_high & 0xFFFF) << 40)
                  | ((value_low & 0xFFFF) << 56) | ((mask & 0xFFFF) << 72))


def expect_values(scenario, values, label):
    """Settle, read each address with the datasheet's value, and note where the model differs."""
    scenario.settle()
    stamp = scenario.now()
    for address, value in values.items():
        expect_read(scenario, stamp, address, value)
        model_value = scenario.model.apb_read(address)[0]
        if model_value != value:
            scenario.notes.append(f"{label}: the reference model reads {model_value:#x} at "
                                  f"{address:03x}, the datasheet {value:#x}")
    scenario.apb_wait()


def fresh_clk_domain(scenario):
    """rst_n alone: counters, flags, turns and queue cleared, the configuration copied again."""
    scenario.settle()
    stamp = scenario.now()
    scenario.reset_clk(stamp, RESET_CLK_CYCLES)
    scenario.quiet_cells(stamp + 1, True)
    scenario.advance(stamp + RESET_CLK_CYCLES + 4)
    scenario.wait_ready()
    scenario.quiet_cells(0, False)
    scenario.quiet(SETTLE_CYCLES)


def quiet_strip(scenario, stamp):
    """A strip of zero pixels at the queue checks' one position."""
    scenario.strip(stamp, [0, 0, 0, 0], seed=1, noise_bits=0)


def queue_checks(scenario):
    """Queue arrivals after the removals of their cycle, and several discards a cycle (interface 6.2)."""
    scenario.disable_and_flush()
    settings = base_settings(radius_cells=1000, readout_delay=40)

    # (a) READOUT_DELAY 40: samples at t to t + 7 fill the queue, a ninth at
    # t + 28 arrives at t + 42, the cycle in which the entry of t is
    # discarded at age 42. It is pushed, and all nine age out.
    fresh_clk_domain(scenario)
    scenario.configure(settings)
    t = scenario.now() + 10
    for index in range(8):
        scenario.encoder(t + index, QUEUE_ANGLE)
    scenario.encoder(t + 28, QUEUE_ANGLE)
    scenario.advance(t + 29)
    expect_values(scenario, {OVERFLOW: 0, STALE: 9, STRIPS: 0, NO_POSITION: 0}, "queue (a)")

    # (a) with a lookup: a strip at t + 41 takes the entry of t, and the
    # ninth sample, at t + 27, arrives in the same cycle
    fresh_clk_domain(scenario)
    scenario.configure(settings)
    t = scenario.now() + 10
    for index in range(8):
        scenario.encoder(t + index, QUEUE_ANGLE)
    scenario.encoder(t + 27, QUEUE_ANGLE)
    quiet_strip(scenario, t + 41)
    scenario.advance(t + 46)
    expect_values(scenario, {OVERFLOW: 0, STALE: 8, STRIPS: 1, NO_POSITION: 0}, "queue (a) lookup")

    # (b) the strip at L = t + 40 takes the oldest entry at age 40, and a
    # ninth sample arrives at L + 1 with seven entries queued
    fresh_clk_domain(scenario)
    scenario.configure(settings)
    t = scenario.now() + 10
    for index in range(8):
        scenario.encoder(t + index, QUEUE_ANGLE)
    scenario.encoder(t + 27, QUEUE_ANGLE)
    quiet_strip(scenario, t + 40)
    scenario.advance(t + 45)
    expect_values(scenario, {OVERFLOW: 0, STALE: 8, STRIPS: 1, NO_POSITION: 0}, "queue (b)")

    # (b) at full rate: READOUT_DELAY 53, each sample 53 cycles before its
    # strip, strips every 5 cycles at one position
    fresh_clk_domain(scenario)
    scenario.configure(base_settings(radius_cells=1000, readout_delay=53))
    origin = scenario.now()
    scenario.stream(origin, 60, QUEUE_ANGLE, 0, 53, 0x5301)
    scenario.advance(origin + 53 + 5 * 60)
    expect_values(scenario, {OVERFLOW: 0, NO_POSITION: 0, STRIPS: 60, STALE: 0, DROPPED: 0},
                  "queue (b) full rate")

    # (c) enable rises with a disagreeing start in every cycle from the write
    # on, so that DROPPED counts the starts from the landing cycle L to the
    # window's end E: L = E + 1 - DROPPED. A sample at s arrives at s + 14,
    # and its strip follows at s + 40, after the window. The entry is queued
    # and the strip accepted exactly when the arrival is in the landing
    # cycle or later, L <= s + 14, that is DROPPED >= E - s - 13.
    scenario.configure(base_settings(radius_cells=1000, readout_delay=40, enable=False))
    scenario.disable_and_flush()
    for rep in range(QUEUE_RISE_REPS):
        fresh_clk_domain(scenario)
        w = scenario.now() + 10
        s = w + QUEUE_RISE_FIRST + rep
        end = s + 39
        scenario.encoder(s, QUEUE_ANGLE)
        scenario.write(CTRL, 1, stamp=w)
        for cycle in range(w + 1, end + 1):
            scenario.pixel_cycle(cycle, 0xF, 0x1, [0, 0, 0, 0])
        quiet_strip(scenario, s + 40)
        scenario.advance(s + 45)
        scenario.settle()
        stamp = scenario.now()
        threshold = end - s - 13
        read_if(scenario, stamp, DROPPED, threshold, STRIPS, 1, 0)
        read_if(scenario, stamp, DROPPED, threshold, NO_POSITION, 0, 1)
        scenario.apb_wait()
        # The sweep emits the strip's cells when it was accepted, which the
        # conditional reads check
        first = len(scenario.model.emissions)
        scenario.write(CTRL, 0)
        for emission in scenario.model.emissions[first:]:
            emission.optional = True
        scenario.apb_wait()
        scenario.quiet(80)
        scenario.model.flush_done()
        scenario.poll(STATUS, ref.STATUS_READY, ref.STATUS_READY | ref.STATUS_FLUSH_BUSY,
                      limit=16384, duration=2400)

    # (c) at the end of a flush: enable falls and rises again at once, so
    # that the input opens in the cycle F after the sweep, which DROPPED
    # gives as above. The strip's cells are allowed in the next sweep.
    quiet_cells = strip_cells(dict(base_settings(radius_cells=1000, readout_delay=40)), 0,
                              QUEUE_ANGLE, [0, 0, 0, 0], 1, noise_bits=0)
    for rep in range(QUEUE_FLUSH_REPS):
        fresh_clk_domain(scenario)
        scenario.configure([(CTRL, 1)])
        w = scenario.now()
        scenario.write(CTRL, 0, stamp=w)
        scenario.write(CTRL, 1, stamp=w + 100)
        s = w + QUEUE_FLUSH_FIRST + rep
        end = s + 39
        for cycle in range(s - 30, end + 1):
            scenario.pixel_cycle(cycle, 0xF, 0x1, [0, 0, 0, 0])
        scenario.encoder(s, QUEUE_ANGLE)
        quiet_strip(scenario, s + 40)
        scenario.advance(s + 45)
        scenario.model.flush_done()
        scenario.settle()
        stamp = scenario.now()
        threshold = end - s - 13
        read_if(scenario, stamp, DROPPED, threshold, STRIPS, 1, 0)
        read_if(scenario, stamp, DROPPED, threshold, NO_POSITION, 0, 1)
        scenario.apb_wait()
        scenario.write(CTRL, 0)
        for channel, x, y, data in sorted(quiet_cells):
            scenario.model.emissions.append(ref.Emission(channel, x, y, data, -1, (None, None),
                                                         optional=True))
        scenario.apb_wait()
        scenario.quiet(80)
        scenario.model.flush_done()
        scenario.poll(STATUS, ref.STATUS_READY, ref.STATUS_READY | ref.STATUS_FLUSH_BUSY,
                      limit=16384, duration=2400)

    # (d) entries of 40, 35, 30, 25, 20 and 15 cycles before a strip, and
    # READOUT_DELAY lowered from 40 to 16 to land at or before the strip.
    # Whatever the landing cycle, the five older entries age out (STALE 5)
    # and the strip takes the entry of 15 cycles.
    for rep in range(QUEUE_DELAY_REPS):
        fresh_clk_domain(scenario)
        scenario.configure(base_settings(radius_cells=1000, readout_delay=40))
        origin = scenario.now() + 10
        strip = origin + 40
        for lead in (40, 35, 30, 25, 20, 15):
            scenario.encoder(strip - lead, QUEUE_ANGLE)
        scenario.write(READOUT_DELAY, 16, stamp=strip - QUEUE_DELAY_FIRST - rep)
        quiet_strip(scenario, strip)
        scenario.advance(strip + 5)
        expect_values(scenario, {STALE: 5, STRIPS: 1, NO_POSITION: 0, OVERFLOW: 0},
                      f"queue (d) write {QUEUE_DELAY_FIRST + rep} cycles before the strip")

    # Leave the grid empty
    fresh_clk_domain(scenario)


QUEUE_RISE_FIRST = -6
QUEUE_RISE_REPS = 16
QUEUE_DELAY_FIRST = 6
QUEUE_FLUSH_FIRST = 2076
QUEUE_FLUSH_REPS = 18
QUEUE_DELAY_REPS = 24


def two_flushes(scenario):
    """flush_busy stays 1 from the first fall to the end of the second flush (interface 8.3, 10)."""
    scenario.disable_and_flush()
    fresh_clk_domain(scenario)
    scenario.configure(base_settings(radius_cells=2000, readout_delay=24))
    s0 = scenario.now()
    scenario.write(CTRL, 0, stamp=s0)
    scenario.write(CTRL, 1, stamp=s0 + 200)
    scenario.write(CTRL, 0, stamp=s0 + 300)
    scenario.write(CTRL, 1, stamp=s0 + 400)
    # An agreeing start in every cycle around the end of the first flush
    # (its fall lands by s0 + 38 and the sweep of 2,048 pairs ends after
    # s0 + 2,060) and well before the end of the second
    for cycle in range(s0 + 1200, s0 + 3400):
        scenario.pixel_cycle(cycle, 0xF, 0xF, [0, 0, 0, 0])
    scenario.advance(s0 + 3400)
    scenario.quiet(80)
    scenario.model.flush_done()
    scenario.poll(STATUS, ref.STATUS_READY, ref.STATUS_READY | ref.STATUS_FLUSH_BUSY,
                  limit=16384, duration=4800)
    expect_values(scenario, {NO_POSITION: 0, DROPPED: 0, STRIPS: 0, STATUS: ref.STATUS_READY},
                  "two flushes")


OVERSPEED_ANGLE = 0x060000
OVERSPEED_JUMP = 0x2000
OVERSPEED_FIRST = 0
OVERSPEED_REPS = 18
OVERSPEED_PRESETN_FIRST = 0
OVERSPEED_PRESETN_SPAN = 30
OVERSPEED_PRESETN_REPS = 60


def overspeed_at_close(scenario):
    """A strip accepted one or two cycles before the input closes is checked for overspeed (interface 13.4)."""
    scenario.disable_and_flush()
    scenario.configure(base_settings(radius_cells=300, readout_delay=24))
    for rep in range(OVERSPEED_REPS):
        fresh_clk_domain(scenario)
        scenario.configure([(CTRL, 1)])
        origin = scenario.now()
        # Two strips at one angle, then the strip at A = origin + 34 whose
        # sample lies 0x2000 (3.7 cells) further
        scenario.encoder(origin, OVERSPEED_ANGLE)
        scenario.strip(origin + 24, scenario.random_levels())
        scenario.encoder(origin + 5, OVERSPEED_ANGLE)
        scenario.strip(origin + 29, scenario.random_levels())
        scenario.encoder(origin + 10, OVERSPEED_ANGLE + OVERSPEED_JUMP)
        strip_a = origin + 34
        scenario.strip(strip_a, scenario.random_levels())
        # enable written 0, unknown to the model, to land around A
        write = strip_a - OVERSPEED_FIRST - rep
        scenario.emit(write, OP_APB_WRITE, CTRL | (0 << 12))
        scenario.advance(strip_a + 6)
        scenario.settle()
        entry = scenario.model.previous_position
        footprint = set()
        geometry = geo.strip_geometry(OVERSPEED_ANGLE + OVERSPEED_JUMP, 300 << 8, 1024,
                                      GRID_CENTER, GRID_CENTER)
        for index in range(4):
            footprint.update((x, y) for x, y, _ in
                             geo.bilinear_split(*geo.pixel_position(*geometry[:4], index)))
        if entry != geometry[:2]:
            raise ref.ScenarioError("overspeed check: strip A not where expected")
        # The sweep: A's cells leave when A was accepted
        first = len(scenario.model.emissions)
        scenario.model.flush()
        for emission in scenario.model.emissions[first:]:
            if (emission.x, emission.y) in footprint:
                emission.optional = True
        scenario.model.registers[CTRL] = 0
        scenario.quiet(80)
        scenario.model.flush_done()
        scenario.poll(STATUS, ref.STATUS_READY, ref.STATUS_READY | ref.STATUS_FLUSH_BUSY,
                      limit=16384, duration=2400)
        scenario.settle()
        # A was accepted when STRIPS reads 3; then overspeed must be set
        read_if(scenario, scenario.now(), STRIPS, 3, STATUS, ref.STATUS_OVERSPEED, 0,
                ref.STATUS_OVERSPEED)
        scenario.apb_wait()

    # The same with presetn alone, whose copy of the defaults closes the
    # input (interface 9.2); the flags are kept. presetn starts from 0 to
    # 29 cycles before A, twice, so that some closings fall before A or the
    # second strip; the sweep may hold the cells of any leading strips.
    for rep in range(OVERSPEED_PRESETN_REPS):
        fresh_clk_domain(scenario)
        scenario.configure(base_settings(radius_cells=300, readout_delay=24))
        origin = scenario.now() + 40
        strips = [(OVERSPEED_ANGLE, scenario.random_levels(), int(scenario.rng.integers(0, 1 << 16))),
                  (OVERSPEED_ANGLE, scenario.random_levels(), int(scenario.rng.integers(0, 1 << 16))),
                  (OVERSPEED_ANGLE + OVERSPEED_JUMP, scenario.random_levels(),
                   int(scenario.rng.integers(0, 1 << 16)))]
        for index, (angle, levels, seed) in enumerate(strips):
            scenario.encoder(origin + 5 * index, angle)
            scenario.strip(origin + 24 + 5 * index, levels, seed)
        strip_a = origin + 34
        scenario.emit(strip_a - OVERSPEED_PRESETN_FIRST - rep % OVERSPEED_PRESETN_SPAN,
                      OP_RESET_APB, RESET_APB_PERIODS)
        # The drain and the sweep leave the cells of the strips accepted
        # before the closing: none, the first, the first two, or all three
        first = len(scenario.model.emissions)
        scenario.advance(strip_a + 6)
        scenario.settle()
        scenario.model.flush()
        del scenario.model.emissions[first:]
        config = dict(base_settings(radius_cells=300, readout_delay=24))
        allowed = set()
        for count in (1, 2):
            allowed |= strips_cells(config, 0, strips[:count])
        allowed |= strips_cells(config, 0, strips[2:])
        for channel, x, y, data in sorted(allowed):
            scenario.model.emissions.append(ref.Emission(channel, x, y, data, -1, (None, None),
                                                         optional=True))
        scenario.model.registers = {offset: reset for offset, (_, reset) in ref.CONFIG_FIELDS.items()}
        scenario.quiet(120)
        scenario.model.flush_done()
        scenario.poll(STATUS, ref.STATUS_READY, ref.STATUS_READY | ref.STATUS_FLUSH_BUSY,
                      limit=16384, duration=2400)
        scenario.settle()
        read_if(scenario, scenario.now(), STRIPS, 3, STATUS, ref.STATUS_OVERSPEED, 0,
                ref.STATUS_OVERSPEED)
        scenario.apb_wait()
    fresh_clk_domain(scenario)
    scenario.configure(base_settings(radius_cells=300, readout_delay=24))


PITCH_TEST_REPS = 36
PITCH_TEST_ANGLE = (1 << 20) - 4096
PITCH_VALUES = (0x35000, 0x5000)


def strips_cells(config, turns, strips, noise_bits=4):
    """Cells of strips (angle, levels, seed) on an empty grid: {(channel, x, y, data)}."""
    grid = {}
    for angle, levels, seed in strips:
        radius = geo.spiral_radius(config[R0], config[PITCH], turns, 0, angle, False)
        pos_x, pos_y, step_x, step_y, _, _ = geo.strip_geometry(angle, radius, config[PIXEL_STEP],
                                                                config[CENTER_X], config[CENTER_Y])
        for index, data in enumerate(strip_data(levels, seed, noise_bits=noise_bits)):
            x, y = geo.pixel_position(pos_x, pos_y, step_x, step_y, index)
            for cell_x, cell_y, weight in geo.bilinear_split(x, y):
                for channel in range(4):
                    intensity, total = grid.get((channel, cell_x, cell_y), (0, 0))
                    intensity, total, _ = geo.cell_update(intensity, total, data[channel], weight)
                    grid[(channel, cell_x, cell_y)] = (intensity, total)
    return {(channel, x, y, (intensity << 12) | total)
            for (channel, x, y), (intensity, total) in grid.items() if intensity or total}


def strip_cells(config, turns, angle, levels, seed, noise_bits=4):
    """Cells of one strip alone on an empty grid."""
    return strips_cells(config, turns, [(angle, levels, seed)], noise_bits)


def pitch_copy(scenario):
    """A sample next to a PITCH copy takes the old or the new PITCH, never both (interface 8.4)."""
    scenario.disable_and_flush()
    fresh_clk_domain(scenario)
    settings = [
        (CENTER_X, 20000 << 8),
        (CENTER_Y, 20000 << 8),
        (R0, 400 << 8),
        (PITCH, PITCH_VALUES[1]),
        (PIXEL_STEP, 0x300),
        (DRAIN_LAG, 0x018),
        (READOUT_DELAY, 20),
        (ALPHA, 0),
        (BETA, 0),
        (TRACK_RADIUS, 0),
        (CTRL, 1),
    ]
    scenario.configure(settings)
    # One wrap, so that the turn count is 1
    origin = scenario.now()
    scenario.encoder(origin, 0x300000)
    scenario.encoder(origin + 5, 0x000000)
    scenario.advance(origin + 10)
    scenario.settle()
    if scenario.model.turns != 1:
        raise ref.ScenarioError("PITCH check: turn count not 1")
    for rep in range(PITCH_TEST_REPS):
        new = PITCH_VALUES[rep % 2]
        old = scenario.model.config[PITCH]
        config_old = dict(scenario.model.config)
        scenario.settle()
        write = scenario.now()
        scenario.write(PITCH, new, stamp=write)
        sample = write + rep
        levels = scenario.random_levels()
        seed = int(scenario.rng.integers(0, 1 << 16))
        scenario.encoder(sample, PITCH_TEST_ANGLE)
        scenario.strip(sample + 20, levels, seed)
        scenario.advance(sample + 26)
        first = len(scenario.model.emissions)
        scenario.disable_and_flush()
        config_new = dict(config_old)
        config_new[PITCH] = new
        cells_old = strip_cells(config_old, 1, PITCH_TEST_ANGLE, levels, seed)
        cells_new = strip_cells(config_new, 1, PITCH_TEST_ANGLE, levels, seed)
        model_cells = {(e.channel, e.x, e.y, e.data) for e in scenario.model.emissions[first:]}
        if model_cells != cells_new or old == new:
            raise ref.ScenarioError("PITCH check: the model's cells are not those of the new PITCH")
        # Either PITCH, in both terms of r16, is allowed; a mix is not
        del scenario.model.emissions[first:]
        for channel, x, y, data in sorted(cells_old | cells_new):
            scenario.model.emissions.append(ref.Emission(channel, x, y, data, -1, (None, None),
                                                         optional=True))
        scenario.configure([(CTRL, 1)])
    expect_values(scenario, {STRIPS: PITCH_TEST_REPS, NO_POSITION: 0, DROPPED: 0}, "PITCH copy")
    fresh_clk_domain(scenario)


WRAP_NEIGHBOUR_REPS = 8
WRAP_LOW_ANGLE = 0x000800
WRAP_HIGH_ANGLE = 0x300000


def wrap_neighbours(scenario):
    """A sample in the cycle after a wrap sample takes the new turn count (interface 13.2).

    Every second neighbour is a wrap itself and takes the count of both wraps.
    """
    scenario.disable_and_flush()
    fresh_clk_domain(scenario)
    settings = [
        (CENTER_X, 20000 << 8),
        (CENTER_Y, 20000 << 8),
        (R0, 400 << 8),
        (PITCH, PITCH_VALUES[0]),
        (PIXEL_STEP, 0x300),
        (DRAIN_LAG, 0x018),
        (READOUT_DELAY, 20),
        (ALPHA, 0),
        (BETA, 0),
        (TRACK_RADIUS, 0),
        (CTRL, 1),
    ]
    scenario.configure(settings)
    origin = scenario.now()
    scenario.encoder(origin, WRAP_HIGH_ANGLE)
    scenario.advance(origin + 5)
    scenario.settle()
    high = True
    for rep in range(WRAP_NEIGHBOUR_REPS):
        double = rep % 2 == 1
        # A step of more than half a turn from the latest angle is a wrap
        wrap_angle = WRAP_LOW_ANGLE if high else WRAP_HIGH_ANGLE
        if double:
            neighbour = WRAP_HIGH_ANGLE if high else WRAP_LOW_ANGLE
        else:
            neighbour = wrap_angle + 0x0F0000
            high = not high
        turns_before = scenario.model.turns
        levels = scenario.random_levels()
        seed = int(scenario.rng.integers(0, 1 << 16))
        wrap = scenario.now()
        scenario.encoder(wrap, wrap_angle)
        scenario.encoder(wrap + 1, neighbour)
        # The wrap sample's entry is past READOUT_DELAY + 1 when the strip takes
        # the neighbour's at READOUT_DELAY + 1, so only the neighbour can match
        scenario.strip(wrap + 22, levels, seed)
        scenario.advance(wrap + 28)
        first = len(scenario.model.emissions)
        scenario.disable_and_flush()
        if scenario.model.turns != turns_before + (2 if double else 1):
            raise ref.ScenarioError("wrap neighbour check: the turn count did not step")
        cells = strip_cells(scenario.model.config, scenario.model.turns, neighbour, levels, seed)
        model_cells = {(e.channel, e.x, e.y, e.data) for e in scenario.model.emissions[first:]}
        if model_cells != cells:
            raise ref.ScenarioError("wrap neighbour check: the model's cells are not those of "
                                    "the new turn count")
        scenario.configure([(CTRL, 1)])
    expect_values(scenario, {STRIPS: WRAP_NEIGHBOUR_REPS, NO_POSITION: 0, DROPPED: 0},
                  "wrap neighbour")
    fresh_clk_domain(scenario)


BUILDERS = {
    "workload": case_workload,
    "resets": case_resets,
    "handshake": case_handshake,
    "encoder": case_encoder,
    "strips": case_strips,
    "saturation": case_saturation,
    "drain": case_drain,
    "flush": case_flush,
    "lags": case_lags,
    "tracker": case_tracker,
    "geometry": case_geometry,
}

UNIT_RUNS = {
    "track_unit": write_track_unit,
}


# ============================================================================
# Main
# ============================================================================

# The encoder run checks the position queue's removals and arrivals in the
# cycle of arrival, which the interface fixes at age 14
ARRIVAL_RUNS = ("encoder",)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to build (default: all)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check-latency", action="store_true",
                        help="also build with entries arriving at age 13 and compare")
    options = parser.parse_args()

    names = options.runs or list(BUILDERS) + list(UNIT_RUNS)
    os.makedirs(CASES_DIR, exist_ok=True)
    status = 0
    for name in names:
        if name in UNIT_RUNS:
            checks, unit = UNIT_RUNS[name](options.seed)
            print(f"{name:12s} seed {options.seed}: {checks:6d} checks, {len(unit.updates)} updates, "
                  f"change of c clamped {unit.clamps['up']} up and {unit.clamps['down']} down, "
                  f"rate {unit.clamps['rate']}, fine vertex seen in {unit.fine_seen}")
            continue
        scenario = BUILDERS[name](options.seed)
        if options.check_latency and name in ARRIVAL_RUNS:
            print(f"{name}: expectations rest on the arrival age of 14, not compared at 13")
        elif options.check_latency:
            # Expectations must not depend on the arrival age (14 or 13)
            Scenario.default_latency = 13
            other = BUILDERS[name](options.seed)
            Scenario.default_latency = 14
            same_words = other.words == scenario.words
            same_cells = [(e.channel, e.x, e.y, e.data, e.optional) for e in other.model.emissions] == \
                [(e.channel, e.x, e.y, e.data, e.optional) for e in scenario.model.emissions]
            if not (same_words and same_cells):
                print(f"{name}: expectations change with arrivals at age 13")
                status = 1
        summary = scenario.finish()
        print(f"{name:12s} seed {options.seed}: {summary['commands']:6d} commands "
              f"{summary['cells']:6d} cells ({summary['optional']} optional) "
              f"about {summary['cycles']} cycles")
        for note in scenario.notes:
            print(f"  {note}")
    sys.exit(status)


if __name__ == "__main__":
    main()
