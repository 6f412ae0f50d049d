#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Test case generator for the top-level testbench
# ============================================================================

import argparse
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
OP_HEADER = 0xF0
OP_END = 0xFF

HEADER_MAGIC = 0x7DA07E57
NO_TAG = 0xFFF

# An epoch ends at a blocking command; the model skips ahead by this much
EPOCH_GAP = 10000

# Status reads follow the clk domain within 16 pclk periods (38 clk cycles)
SETTLE_CYCLES = 48

RESET_CLK_CYCLES = 16
RESET_APB_PERIODS = 4

GRID_CENTER = 32768 << 8
ALL_ONES = 0xFFFFFFFF


def command(stamp, opcode, payload=0):
    return (stamp << 96) | (opcode << 88) | payload


# ============================================================================
# Scenario builder
# ============================================================================

class Scenario:
    """Builds one bench run and its expectations from the reference model."""

    def __init__(self, name, seed=1, cordic_latency=11):
        self.name = name
        self.seed = seed
        self.model = ref.TdaModel(cordic_latency)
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

    def strip(self, stamp, pixels, tag=None):
        """A well-formed strip; pixels[k][channel]."""
        for index in range(4):
            self.pixel_cycle(stamp + index, 0xF, 0xF if index == 0 else 0, pixels[index], tag)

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
        """Poll until the zero sweep has ended and the copy has landed."""
        self.poll(STATUS, ref.STATUS_READY, ref.STATUS_READY | ref.STATUS_FLUSH_BUSY,
                  limit=8192, duration=700)
        self.model.zero_sweep_done()

    def reset_clk(self, stamp, length=RESET_CLK_CYCLES):
        self.advance(stamp)
        absolute = self.base + stamp
        self.model.reset_clk_domain(absolute)
        self.model.clk_in_reset_until = absolute + length + 3
        self.reset_windows.append((absolute + length - 1, absolute + length + 2))
        self.emit(stamp, OP_RESET_CLK, length)

    def reset_apb(self, stamp, length=RESET_APB_PERIODS):
        """presetn for `length` pclk periods from the first pclk edge after stamp."""
        self.emit(stamp, OP_RESET_APB, length)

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
        self.emit(self.cursor, OP_CHECK_CELLS)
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


# ============================================================================
# Runs
# ============================================================================

def case_workload(seed):
    """Sustained stream on all channels, throughput figure, end-of-scan flush."""
    scenario = Scenario("workload", seed)
    start(scenario, radius_cells=1000, readout_delay=24)
    count = 1000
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


BUILDERS = {
    "workload": case_workload,
}


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to build (default: all)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check-latency", action="store_true",
                        help="also build with a 12-cycle CORDIC and compare")
    options = parser.parse_args()

    names = options.runs or list(BUILDERS)
    os.makedirs(CASES_DIR, exist_ok=True)
    for name in names:
        scenario = BUILDERS[name](options.seed)
        summary = scenario.finish()
        print(f"{name:12s} seed {options.seed}: {summary['commands']:6d} commands "
              f"{summary['cells']:6d} cells ({summary['optional']} optional) "
              f"about {summary['cycles']} cycles")


if __name__ == "__main__":
    main()
