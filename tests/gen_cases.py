#!/usr/bin/env python3
# ============================================================================
# gen_cases.py  Testbench stimulus and expected results from the model
# ============================================================================

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import DISABLE, Config, Transfer, decode_result, run          # noqa: E402
from model import shapes                                                 # noqa: E402
from model.stx_model import (COUNTER_NAMES, cfd_pulse, correct_channel,  # noqa: E402
                             fit_pulse)

OUTPUT = ROOT / "tests" / "cases"

# ----------------------------------------------------------------------------
# File layout shared with tb/stx_tb.sv
# ----------------------------------------------------------------------------

PHASE_WORDS  = 24
MEMORY_WORDS = 2048 + 256
MAX_PHASES   = 8
MAX_SETS     = 4
MAX_OPS      = 8192
MAX_RESULTS  = 2048

OP_TRANSFER = 0
OP_IDLE     = 1
OP_DISABLE  = 2

REGISTERS = ("noise_thr", "amp_thr", "cfd_frac", "cfd_offset", "chi_thr", "velocity",
             "ring_period")

DEFAULTS = dict(noise_thr=40, amp_thr=150, cfd_frac=0x80,
                cfd_offset=shapes.crossing_offset(0x80), chi_thr=0xFFFFFFFF,
                velocity=0x100, ring_period=0x10000)

TEMPLATE = shapes.make_template()


# ----------------------------------------------------------------------------
# Stream items and cases
# ----------------------------------------------------------------------------

class Idle:
    def __init__(self, cycles, check):
        self.cycles = cycles
        self.check = check
        self.expected = 0


class Memory:
    def __init__(self, cal, tpl=TEMPLATE):
        if len(cal) != 2048 or len(tpl) != 256:
            raise ValueError("memory set must hold 2048 calibration and 256 template words")
        self.cal = list(cal)
        self.tpl = list(tpl)


class Phase:
    def __init__(self, memory, rng, **registers):
        unknown = set(registers) - set(REGISTERS)
        if unknown:
            raise ValueError(f"unknown registers {sorted(unknown)}")
        self.registers = dict(DEFAULTS, **registers)
        self.memory = memory
        self.rng = rng
        self.items = []
        self.outcome = None

    def config(self, set_memory):
        return Config(cal=set_memory.cal, tpl=set_memory.tpl, **self.registers)

    def window(self, first_cell, tag, words, cells=20):
        """Adds a window's transfers, cut to `cells` or padded past 20 cells."""
        items = shapes.transfers(first_cell, tag, words)[:cells]
        for index in range(20, cells):
            items.append(Transfer(False, (first_cell + index) % 256,
                                  self.rng.randrange(1 << 16), self.rng.getrandbits(96)))
        # Only the first cell's tag counts, so every other cell carries a stray one.
        for item in items[1:]:
            item.tag = self.rng.randrange(1 << 16)
        self.items.extend(items)

    def stray(self, count, first_cell=0):
        for index in range(count):
            self.items.append(Transfer(False, (first_cell + index) % 256,
                                       self.rng.randrange(1 << 16), self.rng.getrandbits(96)))

    def idle(self, cycles, check=False):
        self.items.append(Idle(cycles, check))

    def disable(self):
        self.items.append(DISABLE)


class Case:
    def __init__(self, name, title, seed):
        self.name = name
        self.title = title
        self.rng = random.Random(seed)
        self.memories = []
        self.phases = []

    def memory(self, cal, tpl=TEMPLATE):
        self.memories.append(Memory(cal, tpl))
        return len(self.memories) - 1

    def phase(self, memory, **registers):
        self.phases.append(Phase(memory, self.rng, **registers))
        return self.phases[-1]


# ----------------------------------------------------------------------------
# Model runs
# ----------------------------------------------------------------------------

def model_stream(items):
    return [item for item in items if not isinstance(item, Idle)]


def evaluate(case):
    for phase in case.phases:
        config = phase.config(case.memories[phase.memory])
        # The testbench clears CTRL.enable at the end of every phase.
        phase.outcome = run(config, model_stream(phase.items) + [DISABLE])
        for index, item in enumerate(phase.items):
            if isinstance(item, Idle) and item.check:
                item.expected = len(run(config, model_stream(phase.items[:index])).results)


def completes_window(items):
    """Marks each transfer that is the 20th cell of a window, as the framer counts."""
    marks = []
    discarding, length = True, None
    for item in items:
        mark = False
        if item == DISABLE:
            discarding, length = True, None
        elif isinstance(item, Transfer):
            if item.first:
                discarding, length = False, 1
            elif discarding:
                pass
            elif length is not None:
                length += 1
                if length == 20:
                    mark, length = True, None
            else:
                discarding = True
        marks.append(mark)
    return marks


# ----------------------------------------------------------------------------
# Hex files
# ----------------------------------------------------------------------------

def probe_words(phase):
    """A calibration word and a template word that the phase's first pulse reads.

    Refused and partial writes are aimed at these, so a write that got through
    would change the results.
    """
    if not phase.outcome.pulses:
        return [0xFFFFFFFF, 0xFFFFFFFF]
    pulse = phase.outcome.pulses[0]
    cal_word = 8 * ((pulse.first_cell + 4) % 256) + pulse.channel
    t0 = pulse.fit.rounds[0].t0_in
    grid = [(time - t0) >> 4 for time in pulse.times if 0 <= time - t0 <= 4095]
    return [cal_word, grid[0] if grid else 0xFFFFFFFF]


def op_word(item, completes):
    if item == DISABLE:
        return OP_DISABLE << 124
    if isinstance(item, Idle):
        return ((OP_IDLE << 124) | (item.expected << 64) | (int(item.check) << 32)
                | item.cycles)
    return ((OP_TRANSFER << 124) | (int(completes) << 121) | (int(item.first) << 120)
            | ((item.cell & 0xFF) << 112) | ((item.tag & 0xFFFF) << 96)
            | (item.data & ((1 << 96) - 1)))


def write_hex(path, what, words, digits):
    lines = [f"// {path.parent.name}/{path.name}  {what}",
             "// Generated by tests/gen_cases.py from the reference model. Do not edit."]
    lines += [f"{word:0{digits}x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


def write_case(case, directory):
    if len(case.phases) > MAX_PHASES or len(case.memories) > MAX_SETS:
        raise ValueError(f"{case.name}: too many phases or memory sets")

    directory.mkdir(parents=True, exist_ok=True)
    ops, results, records = [], [], [len(case.phases)]
    for phase in case.phases:
        record = [phase.registers[name] & 0xFFFFFFFF for name in REGISTERS]
        record.append(phase.memory)
        record += [phase.outcome.counters[name] for name in COUNTER_NAMES]
        record += [len(ops), len(phase.items), len(results), len(phase.outcome.results)]
        record += probe_words(phase)
        record += [0] * (PHASE_WORDS - len(record))
        records += record

        marks = completes_window(phase.items)
        if sum(marks) != phase.outcome.counters["WINDOWS"]:
            raise AssertionError(f"{case.name}: window marks disagree with the model")
        ops += [op_word(item, mark) for item, mark in zip(phase.items, marks)]
        results += [(first << 64) | second for first, second in phase.outcome.results]

    if len(ops) > MAX_OPS or len(results) > MAX_RESULTS:
        raise ValueError(f"{case.name}: {len(ops)} operations, {len(results)} results")

    memory_words = []
    for memory in case.memories:
        memory_words += memory.cal + memory.tpl

    write_hex(directory / "phases.hex", f"phase records of the {case.title}", records, 8)
    write_hex(directory / "memories.hex", f"calibration and template sets of the {case.title}",
              memory_words, 8)
    write_hex(directory / "cells.hex", f"sample stream of the {case.title}", ops, 32)
    write_hex(directory / "results.hex", f"expected results of the {case.title}", results, 32)


# ----------------------------------------------------------------------------
# Window helpers
# ----------------------------------------------------------------------------

def calibration(seed, pedestal=400, pedestal_spread=30, time_spread=20, deviation=None):
    return shapes.make_calibration(pedestal=pedestal, pedestal_spread=pedestal_spread,
                                   time_spread=time_spread, deviation=deviation,
                                   origin=64, seed=seed)


def full_pulses(rng, channels=range(8), amplitude=(500.0, 3200.0), start=(1100.0, 2600.0)):
    return {channel: (rng.uniform(*amplitude), rng.uniform(*start)) for channel in channels}


def add_windows(phase, cal, count, rng, tag, pulses=None, noise=1.5, ring_period=0x10000):
    for _ in range(count):
        first_cell = rng.randrange(256)
        window_pulses = full_pulses(rng) if pulses is None else pulses(rng)
        words = shapes.synth_window(cal, first_cell, window_pulses, noise=noise,
                                    seed=rng.randrange(1 << 30), ring_period=ring_period)
        phase.window(first_cell, tag & 0xFFFF, words)
        tag += 1
    return tag


def pack(counts):
    return shapes.pack_cells(counts)


def results_of(phase):
    return [decode_result(first, second) for first, second in phase.outcome.results]


def require(condition, message):
    if not condition:
        raise AssertionError(message)


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def case_workload():
    case = Case("workload", "sustained workload", 101)
    rng = case.rng
    cal = calibration(11, pedestal=380, pedestal_spread=40, time_spread=24)
    memory = case.memory(cal)

    # Start every fit 24 units early, so the rounds move t0.
    phase = case.phase(memory, noise_thr=40, amp_thr=150,
                       cfd_offset=DEFAULTS["cfd_offset"] - 24, chi_thr=400, velocity=0x1A0)
    add_windows(phase, cal, 100, rng, tag=0x4000)

    evaluate(case)
    counters = phase.outcome.counters
    require(counters["RESULTS"] == 400 and counters["NOISE_DROPS"] == 0,
            "workload: every window must give four paired results")
    return case


def case_resets():
    case = Case("resets", "reset run", 202)
    rng = case.rng
    cal = calibration(31)
    cal_after = calibration(22, pedestal=310, pedestal_spread=50, time_spread=30)
    memory = case.memory(cal)
    after = case.memory(cal_after, shapes.make_template(peak=0.8))

    # AXI resets in mid-traffic, which must leave the datapath alone
    phase = case.phase(memory, noise_thr=45, amp_thr=260, cfd_frac=0x90,
                       cfd_offset=shapes.crossing_offset(0x90) + 12, chi_thr=180,
                       velocity=0x133)
    add_windows(phase, cal, 40, rng, tag=0x3300,
                pulses=lambda r: full_pulses(r, channels=[c for c in range(8)
                                                          if r.random() < 0.85]))

    # Traffic cut by the core reset
    phase = case.phase(memory, chi_thr=250)
    add_windows(phase, cal, 24, rng, tag=0x1100)

    # Offered while the core reset is still on, taken after the reload
    phase = case.phase(after, noise_thr=60, amp_thr=700, cfd_frac=0xA0,
                       cfd_offset=shapes.crossing_offset(0xA0), chi_thr=120, velocity=0x0F0)
    add_windows(phase, cal_after, 16, rng, tag=0x2200,
                pulses=lambda r: full_pulses(r, amplitude=(90.0, 3000.0)))

    evaluate(case)
    return case


def case_backpressure():
    case = Case("backpressure", "back-pressure run", 404)
    rng = case.rng
    cal = calibration(41)
    memory = case.memory(cal)

    phase = case.phase(memory, chi_thr=300)
    tag = add_windows(phase, cal, 3, rng, tag=0x4400)
    phase.idle(3000)
    tag = add_windows(phase, cal, 9, rng, tag)

    # A gap of 2,500 cycles inside a window
    first_cell = rng.randrange(256)
    words = shapes.synth_window(cal, first_cell, full_pulses(rng), noise=1.5, seed=7)
    transfers = shapes.transfers(first_cell, tag, words)
    tag += 1
    phase.items += transfers[:9]
    phase.idle(2500)
    phase.items += transfers[9:]

    tag = add_windows(phase, cal, 8, rng, tag)
    phase.idle(4000)
    tag = add_windows(phase, cal, 10, rng, tag)

    # The memories are left as they were, so refused writes must have changed nothing.
    check = case.phase(memory, chi_thr=300)
    add_windows(check, cal, 4, rng, tag)

    evaluate(case)
    return case


def case_framing():
    case = Case("framing", "framing run", 505)
    rng = case.rng
    ring_period = 0x10000 + 48
    r4_cells = (60, 100, 140, 180, 220)

    # Channels 0 and 1 get equal tables, then differ only at the R4 first cells.
    cal = calibration(51, time_spread=16)
    for cell in range(256):
        cal[8 * cell + 1] = cal[8 * cell]
    for cell in r4_cells:
        shapes.set_cal(cal, cell, 0, cell_time=(cal[8 * cell] >> 12) + 90)
        shapes.set_cal(cal, cell, 1, cell_time=(cal[8 * cell + 1] >> 12) - 90)
    memory = case.memory(cal)

    phase = case.phase(memory, ring_period=ring_period, chi_thr=350, velocity=0x180)

    def window(first_cell=None, cells=20, pulses=None, noise=1.5):
        nonlocal tag
        first_cell = rng.randrange(256) if first_cell is None else first_cell
        words = shapes.synth_window(cal, first_cell, pulses or full_pulses(rng), noise=noise,
                                    seed=rng.randrange(1 << 30), ring_period=ring_period)
        phase.window(first_cell, tag, words, cells)
        tag = (tag + 1) & 0xFFFF

    tag = 0x5500
    phase.stray(3, 17)
    window()
    window()

    # Short and long windows
    window(cells=19)
    window()
    window(cells=21)
    phase.stray(2, 90)
    window()
    window(cells=21)
    window()
    window(cells=1)
    window()

    # A lone window must finish during the gap, and a 21st cell can come after it.
    window()
    phase.idle(2000, check=True)
    phase.stray(1, 33)
    window(cells=22)
    phase.idle(2000, check=True)
    window()

    # Ring wrap
    for first_cell in (236, 244, 250, 255):
        window(first_cell)

    # R4: equal arrival at both ends of strip 0
    r4_tags = []
    for first_cell in r4_cells:
        pulses = full_pulses(rng)
        pulses[1] = pulses[0]
        r4_tags.append(tag)
        window(first_cell, pulses=pulses, noise=0.0)

    # Enable cleared in mid-window and between windows
    window(cells=10)
    phase.disable()
    phase.stray(2, 140)
    window()
    phase.disable()
    window()
    window()
    window(cells=7)

    evaluate(case)
    counters = phase.outcome.counters
    require(counters["FRAME_ERRORS"] == 4, f"framing: frame errors {counters['FRAME_ERRORS']}")
    require(counters["SHORT_WINDOWS"] == 4, f"framing: short windows {counters['SHORT_WINDOWS']}")
    for fields in results_of(phase):
        if fields["tag"] in r4_tags and fields["strip"] == 0:
            require(fields["position"] == 0 and fields["single"] == 0,
                    f"framing: R4 window {fields['tag']:#x} gives position {fields['position']}")
    return case


def add_pulse_mix(case):
    rng = case.rng
    cal = calibration(61)
    memory = case.memory(cal)
    frac = 0x99
    registers = dict(noise_thr=50, amp_thr=420, cfd_frac=frac,
                     cfd_offset=shapes.crossing_offset(frac) - 10, chi_thr=300, velocity=0x0C8)
    phase = case.phase(memory, **registers)

    def window(pulses, tag, first_cell=None, noise=1.5, extra=None):
        first_cell = rng.randrange(256) if first_cell is None else first_cell
        counts = {}
        for channel in range(8):
            amplitude, start = pulses.get(channel, (0.0, 0.0))
            counts[channel] = shapes.synth_channel(cal, channel, first_cell, amplitude, start,
                                                   noise=noise, seed=rng.randrange(1 << 30))
            if extra and channel in extra:
                amplitude, start = extra[channel]
                second = shapes.synth_channel(cal, channel, first_cell, amplitude, start)
                pedestal = [cal[8 * ((first_cell + i) % 256) + channel] & 0xFFF
                            for i in range(20)]
                counts[channel] = [min(4095, value + later - base) for value, later, base
                                   in zip(counts[channel], second, pedestal)]
        phase.window(first_cell, tag, pack(counts))
        return first_cell

    # Every channel firing
    tag = 0x6600
    for _ in range(6):
        window(full_pulses(rng), tag)
        tag += 1

    # R2: one end of a strip above the noise threshold
    for index in range(20):
        if index < 10:
            strips = [index % 4]
        else:
            strips = range(4)
        channels = [2 * strip + (index + strip) % 2 for strip in strips]
        window(full_pulses(rng, channels), tag)
        tag += 1

    # Amplitude-only ends
    for _ in range(6):
        pulses = full_pulses(rng, [2, 3, 6, 7])
        for channel in (0, 1, 2, 4):
            pulses[channel] = (rng.uniform(70.0, 300.0), rng.uniform(1100.0, 2600.0))
        window(pulses, tag)
        tag += 1

    # Chi-square flags from double pulses and heavy noise
    for index in range(6):
        pulses = full_pulses(rng)
        extra = {channel: (rng.uniform(600.0, 1500.0), pulses[channel][1] + rng.uniform(700, 1800))
                 for channel in (index % 8, (index + 3) % 8)}
        window(pulses, tag, noise=1.5 if index % 2 else 9.0, extra=extra)
        tag += 1

    # R8: the partner peaks at its first stored sample, across a tag wrap
    r8_tags = []
    tag = 0xFFF6
    for index in range(20):
        pulses = full_pulses(rng)
        early = 2 * (index % 4) + (index // 4) % 2
        pulses[early] = (rng.uniform(800.0, 3000.0), rng.uniform(350.0, 620.0))
        r8_tags.append((tag, early))
        window(pulses, tag)
        tag = (tag + 1) & 0xFFFF

    # Two windows with one tag: one end each, then two full ones
    first_cell = window({0: (1800.0, 1500.0)}, 0x1234)
    window({1: (1700.0, 1600.0)}, 0x1234, first_cell)
    pulses = full_pulses(rng)
    first_cell = window(pulses, 0x2222, noise=0.0)
    window(pulses, 0x2222, first_cell, noise=0.0)

    # R5: a clean full fit and an amplitude-only pulse
    r5_cell = rng.randrange(256)
    r5_pulses = {0: (2400.0, 1700.0), 1: (2200.0, 1760.0), 2: (300.0, 1900.0),
                 3: (2600.0, 1650.0)}
    r5_seed = rng.randrange(1 << 30)

    def r5_window(target):
        target.window(r5_cell, 0x0055, shapes.synth_window(cal, r5_cell, r5_pulses, noise=1.0,
                                                           seed=r5_seed))

    r5_window(phase)
    tag = 0x6700
    for _ in range(3):
        window(full_pulses(rng), tag)
        tag += 1

    evaluate(case)
    mix = phase
    results = results_of(phase)
    singles = sum(fields["single"] for fields in results)
    require(singles >= 50, f"pulses: {singles} single results")
    require(sum(fields["amp_only0"] + fields["amp_only1"] for fields in results) >= 18,
            "pulses: too few amplitude-only ends")
    require(phase.outcome.counters["CHI_FLAGS"] >= 6, "pulses: too few chi-square flags")
    early_pulses = [pulse for pulse in phase.outcome.pulses
                    if (pulse.tag, pulse.channel) in r8_tags]
    require(len(early_pulses) == 20 and all(pulse.no_cross and pulse.samples[0] == pulse.peak
                                            for pulse in early_pulses),
            "pulses: R8 partners must peak at their first sample")

    # Chi-square at its threshold, then one below it
    r5 = [pulse for pulse in phase.outcome.pulses if pulse.tag == 0x0055]
    chosen = max(r5, key=lambda pulse: pulse.fit.chi2 if not pulse.amp_only else -1)
    require(chosen.fit.chi2 > 0, "pulses: R5 pulse has no chi-square")
    pair = []
    for offset in (0, 1):
        pair.append(case.phase(memory, **dict(registers, chi_thr=chosen.fit.chi2 - offset)))
        r5_window(pair[-1])

    evaluate(case)
    flags = [check.outcome.counters["CHI_FLAGS"] for check in pair]
    require(flags[1] == flags[0] + 1, "pulses: chi-square threshold pair does not differ by one")
    require(mix.outcome.counters["RESULTS"] > 200, "pulses: mix phase lost its results")


# R10 corner search: channel data found by trial, each checked against the model.

def corner_kind(samples, times, peak, registers):
    if peak <= registers["noise_thr"]:
        return set()
    amp_only = peak < registers["amp_thr"]
    start, _ = cfd_pulse(samples, times, peak, registers["cfd_frac"], registers["cfd_offset"])
    fit = fit_pulse(samples, times, start, TEMPLATE, amp_only)
    in_range = sum(0 <= time - start <= 4095 for time in times)
    kinds = set()
    if amp_only:
        kinds.add("amp_zero" if fit.a == 0 else "amp_only")
    elif in_range == 1:
        kinds.add("one_in_range")
    elif in_range == 0:
        kinds.add("none_in_range")
    causes = [item.cause for item in fit.rounds]
    if not amp_only:
        if any(item.cause == "det" and item.det < 0 for item in fit.rounds) and in_range >= 2:
            kinds.add("negative_det")
        if "s" in causes:
            kinds.add("shift_overflow")
        if "a" in causes:
            kinds.add("bad_amplitude")
        if "b" in causes:
            kinds.add("b_overflow")
        if causes[0] == "" and any(causes[1:]):
            kinds.add("late_fail")
        if not any(causes) and fit.rounds[0].s != 0:
            kinds.add("moving")
    return kinds


def find_channel(cal, channel, first_cell, kind, registers, rng, start=(-600.0, 5200.0),
                 tries=40000):
    for _ in range(tries):
        amplitude = rng.choice((rng.uniform(40.0, 400.0), rng.uniform(300.0, 3400.0)))
        counts = shapes.synth_channel(cal, channel, first_cell, amplitude, rng.uniform(*start),
                                      noise=rng.choice((0.0, 1.5, 6.0, 20.0)),
                                      seed=rng.randrange(1 << 30))
        cells = [((first_cell + i) % 256, value << (12 * channel))
                 for i, value in enumerate(counts)]
        item = correct_channel(cells, channel, cal, 0x10000)
        if kind in corner_kind(item.samples, item.times, item.peak, registers):
            return counts
    raise AssertionError(f"divide: no {kind} case for channel {channel}")


def add_division_corners(case):
    rng = case.rng
    cal = calibration(71)
    memory = case.memory(cal)

    # A late start (negative offset) leaves few samples in the template's range. The
    # overflow cases are rare, so their search is held to the start times that give them.
    layouts = (
        (dict(cfd_offset=-2600, amp_thr=60), {},
         [("one_in_range", "none_in_range", "negative_det", "bad_amplitude",
           "amp_zero", "late_fail", "one_in_range", "negative_det"),
          ("negative_det", "one_in_range", "none_in_range", "amp_zero",
           "moving", "bad_amplitude", "amp_only", "none_in_range")]),
        (dict(cfd_offset=900, amp_thr=100),
         {"b_overflow": (340.0, 445.0), "shift_overflow": (1250.0, 1335.0)},
         [("shift_overflow", "moving", "late_fail", "b_overflow",
           "moving", "late_fail", "negative_det", "moving"),
          ("late_fail", "shift_overflow", "b_overflow", "moving",
           "shift_overflow", "moving", "late_fail", "bad_amplitude")]),
    )

    tag = 0x7700
    corners = []
    for settings, starts, windows in layouts:
        registers = dict(DEFAULTS, noise_thr=20, chi_thr=5000, **settings)
        phase = case.phase(memory, **{name: registers[name] for name in REGISTERS})
        corners.append(phase)
        for kinds in windows:
            first_cell = rng.randrange(256)
            counts = {}
            for channel, kind in enumerate(kinds):
                counts[channel] = find_channel(cal, channel, first_cell, kind, registers, rng,
                                               **({"start": starts[kind]} if kind in starts
                                                  else {}))
            phase.window(first_cell, tag, pack(counts))
            tag += 1

    evaluate(case)
    for phase in corners:
        require(phase.outcome.counters["FIT_FAILS"] >= 8, "divide: too few failed fits")


def case_channels():
    case = Case("channels", "channel and fit run", 606)
    add_pulse_mix(case)
    add_division_corners(case)
    return case


def case_registers():
    case = Case("registers", "register access run", 808)
    rng = case.rng
    cal = calibration(81)
    memory = case.memory(cal)

    phase = case.phase(memory, noise_thr=35, amp_thr=240, cfd_frac=0x70,
                       cfd_offset=shapes.crossing_offset(0x70), chi_thr=200,
                       velocity=0x155)
    first_cell = 0x20
    phase.window(first_cell, 0x8800, shapes.synth_window(cal, first_cell, full_pulses(rng),
                                                         noise=1.5, seed=3))
    tag = add_windows(phase, cal, 13, rng, tag=0x8801)
    add_windows(phase, cal, 2, rng, tag, pulses=lambda r: full_pulses(r, [1, 2, 7]))
    phase.window(0x40, 0x8900, shapes.synth_window(cal, 0x40, full_pulses(rng), seed=4), 21)
    phase.window(0x50, 0x8901, shapes.synth_window(cal, 0x50, full_pulses(rng), seed=5), 12)
    add_windows(phase, cal, 4, rng, 0x8902)

    evaluate(case)
    counters = phase.outcome.counters
    require(counters["NOISE_DROPS"] >= 2 and counters["FRAME_ERRORS"] == 1,
            "registers: the counter limits need drops and a framing error")
    return case


def case_throughput():
    case = Case("throughput", "throughput run", 909)
    rng = case.rng
    cal = shapes.make_calibration(pedestal=350, pedestal_spread=250, time_spread=40,
                                  origin=128, seed=91)
    memory = case.memory(cal)

    # Pulses start 5 to 9 cells into the window, so every peak is stored.
    def pulses(channels):
        return lambda r: full_pulses(r, channels, amplitude=(800.0, 3000.0),
                                     start=(128.0 + 5 * 256, 128.0 + 9 * 256))

    # Every pulse a full fit, for the hit interval
    phase = case.phase(memory, noise_thr=30, amp_thr=0)
    tag = add_windows(phase, cal, 160, rng, tag=0x9000, pulses=pulses(range(8)))

    # One round a pulse, for the window time with 8, 4, 2 and 1 kept channels
    for channels in ((0, 1, 2, 3, 4, 5, 6, 7), (0, 1, 6, 7), (2, 3), (5,)):
        phase = case.phase(memory, noise_thr=30, amp_thr=0x1FFF)
        tag = add_windows(phase, cal, 48, rng, tag, pulses=pulses(channels))

    evaluate(case)
    for phase, channels in zip(case.phases, (8, 8, 4, 2, 1)):
        counters = phase.outcome.counters
        require(counters["PULSES"] == channels * counters["WINDOWS"],
                f"throughput: {counters['PULSES']} pulses in {counters['WINDOWS']} windows")
    require(case.phases[0].outcome.counters["RESULTS"] == 640,
            "throughput: every full window must give four paired results")
    return case


CASES = {
    "workload":     case_workload,
    "resets":       case_resets,
    "backpressure": case_backpressure,
    "framing":      case_framing,
    "channels":     case_channels,
    "registers":    case_registers,
    "throughput":   case_throughput,
}


def main():
    parser = argparse.ArgumentParser(description="Writes tests/cases from the model.")
    parser.add_argument("names", nargs="*", help=f"runs to write (default all): {', '.join(CASES)}")
    parser.add_argument("--output", type=pathlib.Path, default=OUTPUT)
    arguments = parser.parse_args()
    unknown = set(arguments.names) - set(CASES)
    if unknown:
        parser.error(f"unknown runs: {', '.join(sorted(unknown))}")

    for name in arguments.names or CASES:
        case = CASES[name]()
        write_case(case, arguments.output / name)
        summary = ", ".join(f"{len(phase.outcome.results)} results" for phase in case.phases)
        print(f"{name}: {len(case.phases)} phases, {summary}")


if __name__ == "__main__":
    main()
