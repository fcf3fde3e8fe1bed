#!/usr/bin/env python3
"""Writes the testbench's stimulus and expected output into tests/cases."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sce_model as m
from sce_model import Beat, Job, Shot

MAX_LINES = 20000
END_MARKER = 1 << 79


# stimulus

class Stimulus:

    def __init__(self):
        self.beats = []

    def packet(self, kind, words, gap=0, tusers=None):
        for k, word in enumerate(words):
            tuser = kind if tusers is None else tusers[k]
            self.beats.append(Beat(tuser, int(k == len(words) - 1), word, gap if k == 0 else 0))

    def config(self, config, addresses=None, gap=0):
        writes = [(address, data) for address, data in config.writes()
                  if addresses is None or address in addresses]
        self.packet(m.KIND_CONFIG, [m.config_word(address, data) for address, data in writes], gap)

    def shots(self, shots, gap=0):
        self.packet(m.KIND_SHOTS, [m.pack_shot(shot) for shot in shots], gap)

    def background(self, records, gap=0, extra_beats=0, cut_beats=0):
        words = []
        for record in records:
            words.extend(m.pack_record_beats(record))
        words += [0x5A5A_0000_FFFF_1234] * extra_beats
        if cut_beats:
            words = words[:-cut_beats]
        self.packet(m.KIND_BACKGROUND, words, gap)

    def frame(self, frame, gap=0):
        self.shots(frame.shots, gap)
        self.background(frame.records)


def in_line(beat):
    return beat.gap << 72 | (beat.tuser & 3) << 65 | beat.tlast << 64 | beat.data


def out_line(beat):
    return (beat.tuser & 3) << 65 | beat.tlast << 64 | beat.data


def write_hex(path, values):
    if len(values) + 1 > MAX_LINES:
        raise SystemExit(f"{path}: {len(values) + 1} lines, more than {MAX_LINES}")
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:020x}\n")
        handle.write(f"{END_MARKER:020x}\n")


# frames under construction

class Frame:
    """A frame's shots and records, evaluated as if its counts started at 0."""

    def __init__(self, shots, config):
        self.shots = list(shots)
        self.config = config
        self.window = dict(enumerate(self.shots))
        self.jobs = []
        for index, shot in enumerate(self.shots):
            for code in m.jobs_of(shot, config.line_width):
                self.jobs.append((index, code))
        self.records = [(0,) * 8] * len(self.jobs)

    def job(self, number, record=None):
        index, code = self.jobs[number]
        if record is None:
            record = self.records[number]
        return Job(index, 0, len(self.shots) - 1, code, record)

    def point(self, number):
        index, code = self.jobs[number]
        return m.point(self.shots[index], code)

    def run(self, number, record=None, config=None, trace=None):
        return m.run_job(self.window, self.job(number, record), config or self.config, trace)

    def total(self, number, record=None, config=None):
        trace = []
        self.run(number, record, config, trace)
        return trace[0]["T"]

    def tune(self, number, predicate, config=None, limit=512):
        """Raises the job's record level by steps of 64 in G until predicate(added, trace) holds."""
        base = self.records[number]
        for level in range(limit):
            record = lift(base, level)
            trace = []
            added, _ = self.run(number, record, config, trace)
            if predicate(added, trace):
                self.records[number] = record
                return trace
        return None


def lift(record, level):
    # adding t to every point of a layer adds exactly t to its interpolated value
    low = (level + 1) // 2
    high = level // 2
    return tuple(min(65535, value + low) for value in record[:4]) + \
        tuple(min(65535, value + high) for value in record[4:])


# background field

def smooth_field(x, y, level, seed):
    phase = seed * 0.7
    wave = math.sin(x / 2300.0 + phase) * math.cos(y / 1700.0 - phase) + 0.5 * math.sin((x + y) / 5100.0)
    return max(0, int(round(level * (1.0 + 0.45 * wave))))


def field_record(px, py, spacing, level, seed):
    pitch = 1 << spacing
    record = []
    for layer_pitch, layer_level in ((pitch, level), (pitch * 4, level // 2)):
        x0 = (px // layer_pitch) * layer_pitch
        y0 = (py // layer_pitch) * layer_pitch
        for cx, cy in ((x0, y0), (x0 + layer_pitch, y0), (x0, y0 + layer_pitch),
                       (x0 + layer_pitch, y0 + layer_pitch)):
            record.append(min(65535, smooth_field(cx, cy, layer_level, seed)))
    return tuple(record)


def field_records(frame, level, seed):
    return [field_record(*frame.point(number), frame.config.spacing, level, seed)
            for number in range(len(frame.jobs))]


# layouts

def vertical_line(rng, x, y, height, line_width):
    return [Shot(x, y, rng.randint(line_width - 50, line_width - 10),
                 rng.randint(height * 3 // 5, height), dose(rng))]


def horizontal_lines(rng, x, y, height, line_width):
    shots = []
    width = rng.randint(250, 480)
    top = y
    for _ in range(rng.randint(2, 3)):
        thickness = rng.randint(line_width - 50, line_width - 10)
        if top + thickness > y + height:
            break
        shots.append(Shot(x + rng.randint(0, 30), top, width, thickness, dose(rng)))
        top += thickness + rng.randint(50, 120)
    return shots


def pad(rng, x, y, height, line_width):
    size = min(height, rng.randint(line_width + 10, 320))
    return [Shot(x, y + rng.randint(0, height - size), rng.randint(line_width + 10, 320), size, dose(rng))]


def ell(rng, x, y, height, line_width):
    bar = rng.randint(line_width + 10, line_width + 50)
    foot_height = rng.randint(line_width + 10, line_width + 50)
    overlap = rng.randint(0, 16)
    return [Shot(x, y, bar, rng.randint(height * 3 // 5, height), dose(rng)),
            Shot(x + bar - overlap, y, rng.randint(200, 380), foot_height, dose(rng))]


def fractured(rng, x, y, height, line_width):
    pieces = rng.randint(2, 3)
    shape_height = rng.randint(height * 2 // 3, height)
    shots = []
    left = x
    for _ in range(pieces):
        width = rng.randint(150, 260)
        shots.append(Shot(left, y, width, shape_height, 255))
        left += width - rng.choice((0, 0, 4, 8))
    return shots


FEATURES = [(vertical_line, 5), (horizontal_lines, 2), (pad, 3), (ell, 2), (fractured, 1)]


def dose(rng):
    return 255 if rng.random() < 0.7 else rng.randint(180, 254)


def dense_layout(rng, origin, low_jobs, high_jobs, line_width, row_width=1400):
    target = rng.randint(low_jobs, high_jobs)
    makers = [maker for maker, weight in FEATURES for _ in range(weight)]
    shots = []
    jobs = 0
    row_y = origin[1]
    while True:
        height = rng.randint(300, 560)
        cursor = origin[0]
        while cursor < origin[0] + row_width:
            group = rng.choice(makers)(rng, cursor, row_y, height, line_width)
            group_jobs = sum(len(m.jobs_of(shot, line_width)) for shot in group)
            if jobs + group_jobs > target:
                group = vertical_line(rng, cursor, row_y, height, line_width)
                group_jobs = 2
            if jobs + group_jobs > target:
                return shots
            shots += group
            jobs += group_jobs
            right = max(shot.x + shot.w for shot in group)
            cursor = right + (rng.randint(-12, 0) if rng.random() < 0.15 else rng.randint(40, 140))
        row_y += height + rng.randint(30, 120)


# configurations

def edge_profile(amplitude, sigma):
    values = [amplitude * 0.5 * (1.0 + math.erf((16 * k - 128) / (sigma * math.sqrt(2.0))))
              for k in range(17)]
    table = []
    for k in range(16):
        base = min(4095, int(round(values[k])))
        slope = max(0, min(255, int(round(values[k + 1])) - base))
        table.append((base, slope))
    return table


def standard_config():
    config = m.Config()
    config.profile = edge_profile(4000, 100)
    config.thr_low = 1550
    config.thr_high = 1710
    config.step_shift = 7
    config.spacing = 8
    config.line_width = 110
    config.serif = [(side, side, 255) for side in (40, 64, 88, 112, 136, 160, 184, 208)]
    config.assist = [(80, 40, 255), (100, 60, 255), (120, 80, 255), (140, 100, 255),
                     (160, 120, 255), (180, 140, 255), (200, 160, 255), (240, 200, 255)]
    return config


def probe_config(config, frame, number):
    """Puts thr_low 3 above the job's first total, so that its added shot shows the total exactly."""
    probe = config.copy()
    probe.step_shift = 0
    probe.thr_high = m.SAT_MAX
    probe.thr_low = frame.total(number, config=probe) + 3
    outcome = frame.run(number, config=probe)
    for offset in (-3, -2, -1, 1, 2, 3):
        moved = probe.copy()
        moved.thr_low += offset
        if frame.run(number, config=moved) == outcome:
            raise SystemExit(f"probe on job {number} does not tell a total {offset} away")
    return probe


PROBE_REGISTERS = (m.ADDR_THR_LOW, m.ADDR_THR_HIGH, m.ADDR_STEP_SHIFT)


def place(layout, dx, dy):
    return [shot._replace(x=shot.x + dx, y=shot.y + dy) for shot in layout]


# case output

def summarize(name, engine):
    decisions = [taken for frame in engine.frames for _, taken in frame.results]
    histogram = [decisions.count(k) for k in range(1, 6)]
    mean = sum(decisions) / len(decisions) if decisions else 0.0
    added = sum(1 for frame in engine.frames for shot, _ in frame.results if shot is not None)
    shots = sum(len(frame.shots) for frame in engine.frames)
    return (f"{name:<13} {len(engine.frames):>6} {shots:>6} {len(decisions):>6} {added:>6}"
            f" {mean:>6.2f}  " + " ".join(f"{count:>5}" for count in histogram))


SUMMARY_HEAD = [
    "Generated by model/gen_cases.py (make model). Do not edit.",
    "",
    "case          frames  shots   jobs  added   mean      1     2     3     4     5",
]


def write_case(directory, name, stimulus):
    engine = m.Engine()
    engine.feed(stimulus.beats)
    if engine.waiting is not None:
        raise SystemExit(f"{name}: the last frame has no background")
    write_hex(os.path.join(directory, name + ".in.hex"), [in_line(beat) for beat in stimulus.beats])
    write_hex(os.path.join(directory, name + ".out.hex"), [out_line(beat) for beat in engine.output])
    return engine


def expect(condition, message):
    if not condition:
        raise SystemExit("case check failed: " + message)


def check_frames(engine, frames, first):
    """The stream gives the same results as the frames evaluated on their own."""
    for offset, frame in enumerate(frames):
        results = engine.frames[first + offset].results
        expect(results == [frame.run(number) for number in range(len(frame.jobs))],
               f"frame {first + offset} differs from its own evaluation")


# cases

def workload_config():
    """The full load of the requirements: three iterations a corner, which is
    a mean of at least four decisions a job. A coarser first guess of the
    menu entry (step_shift 8) and serif sides 32 apart leave most jobs four
    or five decisions."""
    config = standard_config()
    config.step_shift = 8
    config.serif = [(side, side, 255) for side in range(40, 40 + 8 * 32, 32)]
    return config


def case_workload(rng):
    config = workload_config()
    stimulus = Stimulus()
    stimulus.config(config)
    for k in range(8):
        origin = (rng.randint(2000, 50000), rng.randint(2000, 50000))
        frame = Frame(dense_layout(rng, origin, 200, 256, config.line_width), config)
        frame.records = field_records(frame, 3, k)
        codes = [code for _, code in frame.jobs]
        expect(200 <= len(codes) <= 256, "workload frame size")
        expect(min(codes) < 4 <= max(codes), "workload frame mixes corners and line ends")
        stimulus.frame(frame)

    def verify(engine):
        decisions = [taken for frame in engine.frames for _, taken in frame.results]
        mean = sum(decisions) / len(decisions)
        expect(4.0 <= mean <= 4.2, f"workload mean of {mean:.2f} decisions a job")

    return stimulus, verify


def case_idle(rng):
    config = standard_config()
    stimulus = Stimulus()
    stimulus.config(config)
    frame = Frame([Shot(12000, 12000, 80, 400, 255), Shot(12140, 12000, 240, 200, 255),
                   Shot(12420, 12100, 360, 90, 230)], config)
    frame.records = field_records(frame, 3, 1)
    stimulus.frame(frame)
    return stimulus, None


def line_shot(rng, x, y, line_width):
    thickness = rng.randint(line_width - 50, line_width - 10)
    length = rng.randint(200, 600)
    if rng.random() < 0.5:
        return Shot(x, y, thickness, length, dose(rng))
    return Shot(x, y, length, thickness, dose(rng))


def case_two_tile(rng):
    config = standard_config()
    stimulus = Stimulus()
    stimulus.config(config)
    for k in range(40):
        shot = line_shot(rng, rng.randint(1000, 60000), rng.randint(1000, 60000), config.line_width)
        frame = Frame([shot], config)
        frame.records = field_records(frame, rng.randint(1, 8), k)
        stimulus.frame(frame, gap=120)

    def verify(engine):
        expect(all(frame.jobs == 2 for frame in engine.frames), "two-tile frames hold two jobs")

    return stimulus, verify


def case_reset_tail(rng):
    # Only registers that are not zero are written, so the rest must come from the reset. A tile
    # that missed the reset keeps the traffic's spacing of 8, and its tuned totals then move.
    config = tuned_config(edge_profile(4000, 100), 0, (16, 24, 32, 40, 48, 56, 64, 72),
                          (40, 60, 80, 100, 120, 140, 160, 180))
    stimulus = Stimulus()
    stimulus.config(config, [address for address, data in config.writes() if data != 0])
    frames = []
    for k in range(2):
        frame = Frame(cluster_layout(rng, (20000 + 3000 * k, 20000), 50, config.line_width), config)
        tune_records(frame, rng, 3000)
        stimulus.frame(frame)
        frames.append(frame)

    stale = config.copy()
    stale.spacing = 8
    for frame in frames:
        changed = sum(frame.run(number, config=stale) != frame.run(number) for number in range(len(frame.jobs)))
        expect(changed >= 0.8 * len(frame.jobs), f"reset_tail: a stale spacing changes only {changed} jobs")

    def verify(engine):
        check_frames(engine, frames, 0)

    return stimulus, verify


def case_small_frames(rng):
    config = standard_config()
    stimulus = Stimulus()
    stimulus.config(config)
    for k in range(60):
        shots = []
        for _ in range(1 + k % 2):
            x = 40000 + rng.randint(-300, 300)
            y = 25000 + rng.randint(-300, 300)
            if rng.random() < 0.6:
                shots.append(line_shot(rng, x, y, config.line_width))
            else:
                shots.append(Shot(x, y, rng.randint(120, 300), rng.randint(120, 300), dose(rng)))
        frame = Frame(shots, config)
        frame.records = field_records(frame, 3, k)
        stimulus.frame(frame)
    return stimulus, None


def case_limits(rng):
    config = standard_config()
    config.thr_low = 4000
    config.thr_high = m.SAT_MAX
    stimulus = Stimulus()
    stimulus.config(config)

    lines = [Shot(10000 + 300 * (k % 16), 10000 + 600 * (k // 16), 80, 300, 255) for k in range(128)]
    pads = [Shot(30000 + 500 * (k % 8), 10000 + 500 * (k // 8), 200, 200, 255) for k in range(64)]
    frames = []
    for k, shots in enumerate((lines, pads)):
        frame = Frame(shots, config)
        frame.records = field_records(frame, 3, k)
        stimulus.frame(frame)
        frames.append(frame)

    def verify(engine):
        for frame in engine.frames:
            expect(frame.jobs == 256, "largest frame holds 256 jobs")
            expect(all(shot is not None for shot, _ in frame.results), "every job of a limit frame adds")
        expect(len(engine.output) == 385 + 321, "limit frames give 385 and 321 words")

    return stimulus, verify


def case_stall(rng):
    config = standard_config()
    stimulus = Stimulus()
    stimulus.config(config)

    # the first shot's corner is crowded by a neighbour, so its serifs stay small
    five = lambda added, trace: len(trace) == 5
    unit, record = find_unit(config, 20000, 20000, five)
    layout = dense_layout(rng, (25000, 20000), 100, 120, config.line_width)
    frame = Frame(unit[::-1] + layout, config)
    frame.records = field_records(frame, 3, 1)
    frame.records[0] = record
    expect(frame.tune(0, five, limit=1) is not None, "stall: first job takes five decisions")
    for number in range(1, len(frame.jobs)):
        if not frame.tune(number, lambda added, trace: len(trace) == 1):
            raise SystemExit(f"stall: job {number} cannot end at its first decision")
    stimulus.frame(frame)

    tail = Frame(dense_layout(rng, (30000, 30000), 60, 80, config.line_width), config)
    tail.records = field_records(tail, 3, 99)
    stimulus.frame(tail)

    def verify(engine):
        decisions = [taken for _, taken in engine.frames[0].results]
        expect(decisions[0] == 5 and set(decisions[1:]) == {1}, "stall frame decisions")

    return stimulus, verify


FULL_TILES_KINDS = "CLCLCCLLLCLLLLLLLCCCLLLLLCCLC"
FULL_TILES_RUNS = [(5, 19), (1, 8), (5, 1), (1, 10), (5, 1), (1, 11), (5, 4), (1, 7), (5, 18), (1, 1)]


def case_full_tiles(rng):
    # These runs of long and short jobs were found by a search on the RTL bench, and they reach
    # tile 7 with two jobs only on exact cycles. Check the case on the bench again after any change.
    config = standard_config()
    config.step_shift = 20
    config.thr_high = m.SAT_MAX
    config.serif = [(side, side, 255) for side in range(20, 100, 10)]
    config.assist = [(side + 20, side, 255) for side in range(20, 100, 10)]
    stimulus = Stimulus()
    stimulus.config(config)

    shots = []
    for k, kind in enumerate(FULL_TILES_KINDS):
        if kind == "C":
            shots.append(Shot(2000 + 1500 * k, 2000, 200, 200, 255))
        else:
            shots.append(Shot(2000 + 1500 * k, 2000, 80, 300, 255))
    frame = Frame(shots, config)

    # one decision with the background raised, five with none
    decisions = [taken for taken, count in FULL_TILES_RUNS for _ in range(count)]
    expect(len(decisions) == len(frame.jobs), "full_tiles: one run length a job")
    for number, taken in enumerate(decisions):
        frame.records[number] = lift((0,) * 8, 24 if taken == 1 else 0)
        trace = []
        frame.run(number, trace=trace)
        expect(len(trace) == taken, f"full_tiles: job {number} takes {len(trace)} decisions, not {taken}")
    stimulus.frame(frame)

    def verify(engine):
        expect([taken for _, taken in engine.frames[0].results] == decisions, "full_tiles decisions")

    return stimulus, verify


def leaky_window(frame, others, start):
    """Frame shots at counts start.., with other frames' shots at the counts around them."""
    window = {}
    for count, shot in others:
        window[count % 256] = shot
    for index, shot in enumerate(frame.shots):
        window[(start + index) % 256] = shot
    return window


def differs_with(frame, numbers, window, start):
    changed = 0
    for number in numbers:
        index, code = frame.jobs[number]
        job = Job((start + index) % 256, (start - 16) % 256, (start + len(frame.shots) + 15) % 256,
                  code, frame.records[number])
        changed += m.run_job(window, job, frame.config) != frame.run(number)
    return changed


def reach_frame(config):
    """Shot i = 13 has intruders at i - 13 and i + 12 to i + 15, and in-range ones at i - 12 and i + 11."""
    x0, y0 = 36000, 30000
    far = [Shot(x0 + 3000 + 260 * k, y0 + 3000, 120, 160, 255) for k in range(40)]
    shots = list(far)
    shots[13] = Shot(x0, y0, 200, 200, 255)
    shots[0] = Shot(x0 - 70, y0 - 70, 50, 50, 255)
    shots[1] = Shot(x0 + 220, y0 - 70, 50, 50, 255)
    shots[24] = Shot(x0 + 220, y0 + 220, 50, 50, 255)
    shots[25] = Shot(x0 - 70, y0 + 220, 50, 50, 255)
    shots[26] = Shot(x0 + 30, y0 - 60, 40, 45, 255)
    shots[27] = Shot(x0 - 60, y0 + 120, 45, 40, 255)
    shots[28] = Shot(x0 + 150, y0 + 225, 40, 45, 200)
    return Frame(shots, config)


def case_edges(rng):
    config = standard_config()
    stimulus = Stimulus()
    stimulus.config(config)
    region = (30000, 30000)

    # the frame before ends where the middle one starts, and the one after starts where it ends
    middle = Frame(dense_layout(rng, region, 60, 80, config.line_width, row_width=900), config)
    layout = dense_layout(rng, region, 60, 80, config.line_width, row_width=900)
    before = Frame(layout[::-1], config)
    end = (region[0], middle.shots[-1].y)
    after = Frame(dense_layout(rng, end, 60, 80, config.line_width, row_width=900), config)
    group = [before, middle, after]
    for k, frame in enumerate(group):
        frame.records = field_records(frame, 3, k)
    start = 100
    others = [(start - len(before.shots) + k, shot) for k, shot in enumerate(before.shots)]
    others += [(start + len(middle.shots) + k, shot) for k, shot in enumerate(after.shots)]
    last = len(middle.shots) - 1
    directed = [number for number, (index, _) in enumerate(middle.jobs)
                if index in (0, 3, last - 1, last)]
    changed = differs_with(middle, directed, leaky_window(middle, others, start), start)
    expect(changed >= 4, f"edge jobs see the other frames ({changed} changed)")

    # neighbours just outside the range
    reach = reach_frame(config)
    reach.records = field_records(reach, 3, 7)
    own_jobs = [number for number, (index, _) in enumerate(reach.jobs) if index == 13]
    moved = dict(reach.window)
    for source, target in ((0, 12), (25, 14), (26, 15), (27, 16), (28, 17)):
        moved[target] = reach.shots[source]
    changed = sum(m.run_job(moved, reach.job(number), config) != reach.run(number) for number in own_jobs)
    expect(changed >= 3, f"shots at i - 13 and i + 12 to i + 15 would change shot i ({changed})")
    kept = dict(reach.window)
    kept[1] = kept[24] = reach.shots[2]
    changed = sum(m.run_job(kept, reach.job(number), config) != reach.run(number) for number in own_jobs)
    expect(changed >= 2, f"shots at i - 12 and i + 11 clip shot i ({changed})")

    # fillers up to a running count of 250
    fillers = []
    remaining = 250 - sum(len(frame.shots) for frame in group + [reach])
    while remaining > 0:
        layout = dense_layout(rng, region, 240, 256, config.line_width, row_width=1800)
        frame = Frame(layout[:min(remaining, 70)], config)
        frame.records = field_records(frame, 3, 10 + len(fillers))
        fillers.append(frame)
        remaining -= len(frame.shots)

    wrap = Frame(dense_layout(rng, region, 200, 256, config.line_width)[:27], config)
    wrap.records = field_records(wrap, 3, 20)
    tail = Frame(dense_layout(rng, region, 40, 60, config.line_width), config)
    tail.records = field_records(tail, 3, 21)

    frames = group + [reach] + fillers + [wrap, tail]
    for frame in frames:
        stimulus.frame(frame)

    def verify(engine):
        check_frames(engine, frames, 0)
        counts = engine.frames[len(frames) - 2].counts
        expect((counts[0], counts[-1]) == (250, 20), "wrapping frame runs from 250 to 20")

    return stimulus, verify


def junk_config_words(config, rng):
    """Every register with its unused data bits set, and writes to unlisted addresses."""
    field_bits = {m.ADDR_THR_LOW: 24, m.ADDR_THR_HIGH: 24, m.ADDR_STEP_SHIFT: 5,
                  m.ADDR_SPACING: 4, m.ADDR_LINE_WIDTH: 12}
    words = []
    for address, data in config.writes():
        if address < 0x10:
            bits = 20
        elif address >= m.ADDR_SERIF:
            bits = 32
        else:
            bits = field_bits[address]
        junk = rng.getrandbits(48) >> bits << bits
        words.append(m.config_word(address, data | junk))
    for address in (0x0015, 0x001F, 0x0030, 0x00FF, 0x8010, 0xFFFF):
        words.insert(rng.randint(0, len(words)), m.config_word(address, rng.getrandbits(48)))
    return words


def case_errors(rng):
    config = standard_config()
    stimulus = Stimulus()
    stimulus.config(config)
    expected = []

    def small(jobs_low=16, jobs_high=40, seed=0):
        origin = (rng.randint(5000, 50000), rng.randint(5000, 50000))
        frame = Frame(dense_layout(rng, origin, jobs_low, jobs_high, config.line_width), config)
        frame.records = field_records(frame, 3, seed)
        return frame

    # normal frame
    frame = small()
    stimulus.frame(frame)
    expected.append(0)

    # short and long background packets
    frame = small()
    stimulus.shots(frame.shots)
    stimulus.background(frame.records[:-5])
    expected.append(m.SHORT_BG)
    frame = small()
    stimulus.shots(frame.shots)
    stimulus.background(frame.records + frame.records[:2])
    expected.append(m.LONG_BG)

    # odd last beat, one beat short of the last record and one beat over
    frame = small()
    stimulus.shots(frame.shots)
    stimulus.background(frame.records, cut_beats=1)
    expected.append(m.SHORT_BG)
    frame = small()
    stimulus.shots(frame.shots)
    stimulus.background(frame.records, extra_beats=1)
    expected.append(0)

    # oversize packets: 100 corner shots, and a drop that a later line shot cannot undo
    pads = [Shot(20000 + 300 * (k % 10), 20000 + 300 * (k // 10), 160, 160, 255) for k in range(100)]
    frame = Frame(pads[:64], config)
    frame.records = field_records(frame, 3, 3)
    stimulus.shots(pads)
    stimulus.background(frame.records)
    expected.append(m.OVERSIZE)
    mixed = pads[:63] + [Shot(23000, 20000, 60, 300, 255), pads[63], Shot(23300, 20000, 60, 300, 255)]
    frame = Frame(mixed[:64], config)
    frame.records = field_records(frame, 3, 4)
    stimulus.shots(mixed)
    stimulus.background(frame.records)
    expected.append(m.OVERSIZE)

    # a kind-3 packet between frames, then one while a frame waits for its background
    stimulus.packet(m.KIND_RESERVED, [rng.getrandbits(64) for _ in range(3)], tusers=[3, 0, 1])
    frame = small()
    stimulus.frame(frame)
    expected.append(m.UNKNOWN_KIND)
    frame = small()
    stimulus.shots(frame.shots)
    stimulus.packet(m.KIND_RESERVED, [rng.getrandbits(64)])
    stimulus.background(frame.records)
    expected.append(m.UNKNOWN_KIND)

    # configuration inside a frame, which leaves the background stray
    frame = small()
    stimulus.shots(frame.shots)
    stimulus.config(config, addresses=(m.ADDR_THR_LOW,))
    stimulus.background(frame.records)
    expected.append(m.MISSING_BG)
    frame = small()
    stimulus.frame(frame)
    expected.append(m.STRAY_BG)

    # stray background between frames
    stimulus.background(small().records)
    frame = small()
    stimulus.frame(frame)
    expected.append(m.STRAY_BG)

    # a shot packet closes a frame that lacks its background
    frame = small()
    stimulus.shots(frame.shots)
    frame = small()
    stimulus.frame(frame)
    expected += [m.MISSING_BG, 0]

    # packet kind comes from the first beat
    frame = small()
    tusers = [0] * len(frame.shots)
    tusers[len(tusers) // 2:] = [1] * (len(tusers) - len(tusers) // 2)
    stimulus.packet(m.KIND_SHOTS, [m.pack_shot(shot) for shot in frame.shots], tusers=tusers)
    words = [word for record in frame.records for word in m.pack_record_beats(record)]
    stimulus.packet(m.KIND_BACKGROUND, words, tusers=[1] + [2] * (len(words) - 1))
    expected.append(0)

    # configuration change between frames, with junk in unused bits and unlisted addresses
    changed = standard_config()
    changed.line_width = 90
    changed.thr_low = 1400
    changed.thr_high = 1500
    changed.step_shift = 6
    changed.spacing = 7
    changed.serif = changed.serif[::-1]
    stimulus.packet(m.KIND_CONFIG, junk_config_words(changed, rng))
    normal = []
    for k in range(3):
        origin = (rng.randint(5000, 50000), rng.randint(5000, 50000))
        frame = Frame(dense_layout(rng, origin, 60, 100, changed.line_width), changed)
        frame.records = field_records(frame, 3, 30 + k)
        stimulus.frame(frame)
        normal.append(frame)
        expected.append(0)

    def verify(engine):
        flags = [frame.flags for frame in engine.frames]
        expect(flags == expected, f"error flags {flags}")
        expect(engine.frames[5].jobs == 256 and len(engine.frames[5].shots) == 64, "oversize frame")
        expect(engine.frames[6].jobs == 254 and len(engine.frames[6].shots) == 64, "sticky drop")
        check_frames(engine, normal, len(engine.frames) - 3)
        widths = [shot.w for frame in normal for shot in frame.shots]
        expect(any(90 <= width < 110 for width in widths), "line_width change reclassifies shots")

    return stimulus, verify


# review case

def unit_shots(x, y, shot_dose, neighbour, gap):
    main = Shot(x, y, 200, 200, shot_dose)
    if neighbour == "left":
        return [Shot(x - gap - 100, y - 50, 100, 300, 255), main]
    if neighbour == "below":
        return [Shot(x - 100, y - gap - 100, 300, 100, 255), main]
    return [main]


def find_unit(config, x, y, predicate, record=(0,) * 8, levels=160, lowest_dose=100):
    """A lone corner, perhaps with one neighbour, whose lower-left job meets predicate."""
    for neighbour, gaps in ((None, (0,)), ("left", (20, 40, 60, 90)), ("below", (20, 40, 60, 90))):
        for gap in gaps:
            for shot_dose in range(255, lowest_dose, -5):
                shots = unit_shots(x, y, shot_dose, neighbour, gap)
                frame = Frame(shots, config)
                number = len(frame.jobs) - 4
                frame.records[number] = record
                if frame.tune(number, predicate, limit=levels):
                    return shots, frame.records[number]
    raise SystemExit(f"review: no unit at ({x}, {y}) meets its condition")


def assemble(config, units):
    """Units of (shots, code of the directed job on the last shot, record, predicate)."""
    shots = [shot for unit in units for shot in unit[0]]
    frame = Frame(shots, config)
    directed = []
    first = 0
    for unit_shots_list, code, record, predicate in units:
        first += len(unit_shots_list)
        number = frame.jobs.index((first - 1, code))
        frame.records[number] = record
        directed.append((number, predicate))
    for number, predicate in directed:
        trace = []
        added, _ = frame.run(number, trace=trace)
        expect(predicate(added, trace), f"review job {number} in its frame")
    return frame


def truncating_total(frame, number):
    """First total with E6 and E7 rounding towards zero, as a wrong pipeline would give."""
    job = frame.job(number)
    px, py = frame.point(number)
    base = 0
    for shot in m.neighbours(frame.window, job):
        fx, fy = m.intensity_stages(shot, px, py, frame.config.profile)["E5"]
        q = int(fx * fy / 4096)
        base += int(q * shot.dose / 256)
    return m.sat24(base + m.background(job.record, px, py, frame.config.spacing))


def ringing_profile():
    bases = [0, 50, 200, 500, 1000, 1700, 2500, 3200, 3000, 2600, 2300, 2200, 2300, 2400, 2400, 2400]
    slopes = [50, 150, 255, 255, 255, 255, 255, 255, 0, 0, 0, 80, 100, 0, 0, 0]
    return list(zip(bases, slopes))


def case_review(rng):
    config = standard_config()
    stimulus = Stimulus()
    stimulus.config(config)
    frames = []

    # decisions and menu stepping, with a narrower window and a finer step so that candidates can overshoot
    decide = config.copy()
    decide.thr_high = decide.thr_low + 60
    decide.step_shift = 6
    thr_low, thr_high = decide.thr_low, decide.thr_high
    conditions = [
        lambda r, t: len(t) == 5 and t[-1]["verdict"] == "in",
        lambda r, t: len(t) == 2 and t[1]["verdict"] == "high",
        lambda r, t: len(t) >= 3 and t[-1]["verdict"] == "high" and r is not None,
        lambda r, t: len(t) == 2 and t[1]["m"] == 4 and t[1]["verdict"] == "in",
        lambda r, t: len(t) == 2 and t[1]["m"] == 7 and t[1]["verdict"] == "low"
        and (thr_low - t[0]["T"]) >> decide.step_shift > 7,
        lambda r, t: len(t) == 4 and t[1]["m"] == 5 and t[-1]["verdict"] == "low",
        lambda r, t: len(t) == 1 and t[0]["T"] == thr_low,
        lambda r, t: t[0]["T"] == thr_low - 1 and t[1]["m"] == 0,
        lambda r, t: t[-1]["T"] == thr_high and t[-1]["verdict"] == "in",
        lambda r, t: t[-1]["T"] == thr_high + 1 and t[-1]["verdict"] == "high",
    ]
    units = []
    for k, condition in enumerate(conditions):
        shots, record = find_unit(decide, 5000 + 5000 * k, 5000 + 1000 * k, condition)
        units.append((shots, 0, record, condition))
    frame = assemble(decide, units)
    stimulus.config(decide, (m.ADDR_THR_HIGH, m.ADDR_STEP_SHIFT))
    stimulus.frame(frame)
    stimulus.config(config, (m.ADDR_THR_HIGH, m.ADDR_STEP_SHIFT))
    frames.append(frame)

    # clamps at the field edges and empty candidates
    def clamped(test):
        return lambda r, t: r is not None and test(r)

    def empty(r, t):
        return r is None and len(t) >= 2 and all(step["shot"] is None for step in t[1:])

    geometry = [
        ([Shot(10, 30000, 150, 150, 255)], 3, clamped(lambda s: s.x == 0)),
        ([Shot(30000, 8, 150, 150, 255)], 1, clamped(lambda s: s.y == 0)),
        ([Shot(65400, 31000, 130, 150, 255)], 2, clamped(lambda s: s.x + s.w == 65535)),
        ([Shot(31000, 65380, 150, 150, 255)], 3, clamped(lambda s: s.y + s.h == 65535)),
        ([Shot(0, 0, 150, 150, 255)], 0, empty),
        ([Shot(65500, 40000, 400, 150, 255)], 1, empty),
        ([Shot(39900, 65500, 200, 280, 255), Shot(40000, 65500, 150, 300, 255)], 3, empty),
        ([Shot(20000, 50000, 150, 150, 255), Shot(20150, 50000, 150, 300, 255)], 0, empty),
    ]
    units = []
    for shots, code, condition in geometry:
        frame = Frame(shots, config)
        number = frame.jobs.index((len(shots) - 1, code))
        expect(frame.tune(number, condition, limit=160) is not None, f"clamp unit {shots[-1]}")
        units.append((shots, code, frame.records[number], condition))
    frame = assemble(config, units)
    stimulus.frame(frame)
    frames.append(frame)

    # the wrap-around field example under a probe
    corner = Shot(65500, 20000, 35, 35, 255)
    neighbour = Shot(0, 20000, 200, 150, 255)
    frame = Frame([corner, neighbour], config)
    frame.records = field_records(frame, 3, 5)
    probe = probe_config(config, frame, 0)
    wrapped = dict(frame.window)
    wrapped[1] = neighbour._replace(x=65536)
    expect(m.run_job(wrapped, frame.job(0), probe) != frame.run(0, config=probe), "wrap example")
    frame.config = probe
    stimulus.config(probe, PROBE_REGISTERS)
    stimulus.frame(frame)
    frames.append(frame)

    # edges at the ends of the profile table under a probe
    px, py = 40000, 40000
    frame = Frame([Shot(px - 127, py - 50, 100, 100, 255), Shot(px - 128, py - 128, 100, 150, 240),
                   Shot(px + 28, py - 129, 100, 200, 255), Shot(px + 29, py + 28, 100, 100, 220),
                   Shot(px - 129, py - 60, 2, 120, 255), Shot(px, py, 200, 200, 255)], config)
    frame.records = field_records(frame, 3, 6)
    number = frame.jobs.index((5, 0))
    probe = probe_config(config, frame, number)
    frame.config = probe
    stimulus.config(probe, PROBE_REGISTERS)
    stimulus.frame(frame)
    frames.append(frame)

    # sat24 at the top of the range
    saturating = config.copy()
    saturating.thr_low = m.SAT_MAX - 7
    saturating.thr_high = m.SAT_MAX
    top = (65535,) * 8
    low_total = lambda r, t: (len(t) == 2 and t[1]["T"] == m.SAT_MAX and t[1]["verdict"] == "in"
                              and t[0]["B"] + t[1]["C"] + t[0]["G"] > m.SAT_MAX)
    shots, record = find_unit(saturating, 9000, 60000, low_total, top, levels=1, lowest_dose=5)
    high_total = lambda r, t: len(t) == 1 and t[0]["B"] + t[0]["G"] > m.SAT_MAX
    units = [(shots, 0, record, low_total),
             ([Shot(15000, 60000, 200, 200, 255)], 0, top, high_total)]
    frame = assemble(saturating, units)
    stimulus.config(saturating, PROBE_REGISTERS)
    stimulus.frame(frame)
    frames.append(frame)

    # full-scale profile and 24 overlapping shots under a probe
    full = config.copy()
    full.profile = [(0, 0)] * 8 + [(4095, 255)] * 8
    covering = [Shot(49000, 49000, 2000, 2000, 255)] * 12
    frame = Frame(covering + [Shot(50000, 50000, 60, 60, 255)] + covering[:11], full)
    frame.records = field_records(frame, 3, 8)
    number = frame.jobs.index((12, 0))
    trace = []
    frame.run(number, trace=trace)
    expect(trace[0]["near"] == 24 and trace[0]["B"] == 23 * 4567 + 4078, "full-scale base total")
    probe = probe_config(full, frame, number)
    frame.config = probe
    stimulus.config(probe, tuple(range(16)) + PROBE_REGISTERS)
    stimulus.frame(frame)
    frames.append(frame)

    # a ringing profile, negative intensities and a negative threshold under a probe
    ringing = config.copy()
    ringing.profile = ringing_profile()
    lines = [Shot(29976 - 2 * k, 44880 + 9 * k, 32 + k, 300, 180 + 9 * k) for k in range(8)]
    frame = Frame(lines + [Shot(30000, 45000, 20, 300, 255)], ringing)
    number = frame.jobs.index((8, 4))
    probe = probe_config(ringing, frame, number)
    expect(probe.thr_low < 0, "ringing total is negative")
    expect(truncating_total(frame, number) != frame.total(number), "rounding towards zero shows")
    frame.config = probe
    stimulus.config(probe, tuple(range(16)) + PROBE_REGISTERS)
    stimulus.frame(frame)
    frames.append(frame)

    def verify(engine):
        check_frames(engine, frames, 0)

    return stimulus, verify


# tuned frames

def cluster_layout(rng, origin, jobs, line_width, size=220, step=300):
    """Clusters of small shots and short lines, in count order, so that the neighbours of every job have
    edges at all distances of the profile table, on every side of the point."""
    shots = []
    total = 0
    x, y = origin
    while True:
        for _ in range(rng.randint(10, 16)):
            width = rng.randint(8, 70)
            height = rng.randint(8, 70)
            if rng.random() < 0.25:
                if rng.random() < 0.5:
                    height = rng.randint(line_width, 220)
                else:
                    width = rng.randint(line_width, 220)
            shot = Shot(x + rng.randint(0, size), y + rng.randint(0, size), width, height, dose(rng))
            count = len(m.jobs_of(shot, line_width))
            if total + count > jobs:
                return shots
            shots.append(shot)
            total += count
        x += step


def bar_layout(rng, origin, jobs, line_width, size=400, step=600):
    """Groups of 24 crossing bars and pads, in count order, so that the whole window of a job lies
    around its point and any window position can hold the nearest bound of a candidate."""
    shots = []
    total = 0
    x, y = origin
    while True:
        for _ in range(24):
            kind = rng.random()
            if kind < 0.5:
                width, height = rng.randint(8, 60), rng.randint(150, size)
            elif kind < 0.8:
                width, height = rng.randint(150, size), rng.randint(8, 60)
            else:
                width, height = rng.randint(line_width, 160), rng.randint(line_width, 160)
            shot = Shot(x + rng.randint(0, size - width), y + rng.randint(0, size - height), width, height,
                        dose(rng))
            count = len(m.jobs_of(shot, line_width))
            if total + count > jobs:
                return shots
            shots.append(shot)
            total += count
        x += step


def neighbour_order(rng, length):
    """Count offsets for the bars of a row, left to right. Each step to the next bar is drawn from
    the window's reach of -12 to +11, so that a bar's side neighbours sit at every window position."""
    remaining = set(range(1, length))
    order = [0]
    while remaining:
        near = [count for count in remaining if -12 <= count - order[-1] <= 11]
        order.append(rng.choice(near) if near else min(remaining))
        remaining.discard(order[-1])
    return order


def row_layout(rng, origin, jobs, line_width, length=48):
    """Rows of bars side by side, whose counts are placed by neighbour_order. Rows of horizontal bars
    alternate with rows of staggered vertical bars, whose ends have a bound on both sides."""
    shots = []
    total = 0
    x, y = origin
    across = True
    while True:
        row = []
        cursor = 0
        for _ in range(length):
            thin = rng.randint(40, 90)
            long = rng.randint(150, 260)
            if across:
                row.append(Shot(x + cursor, y + rng.randint(0, 10), long, thin, dose(rng)))
                cursor += long
            else:
                row.append(Shot(x + cursor, y + rng.randint(0, 60), thin, long + 100, dose(rng)))
                cursor += thin
            cursor += rng.randint(4, 16)
        placed = [None] * length
        for bar, count in zip(row, neighbour_order(rng, length)):
            placed[count] = bar
        for shot in placed:
            count = len(m.jobs_of(shot, line_width))
            if total + count > jobs:
                return shots
            shots.append(shot)
            total += count
        y += 500
        across = not across


def tune_records(frame, rng, spread):
    """Random control points, lifted so that every job's first total lies 1 to 64 below thr_low."""
    thr_low = frame.config.thr_low
    for number in range(len(frame.jobs)):
        record = tuple(rng.randint(0, spread) for _ in range(8))
        level = (thr_low - 1 - frame.total(number, record)) // 64
        expect(level >= 0, "tuned job starts below thr_low")
        frame.records[number] = lift(record, level)
        expect(thr_low - 64 <= frame.total(number) < thr_low, "tuned total within 64 of thr_low")


def tuned_config(profile, spacing, sizes, doses):
    config = standard_config()
    config.profile = profile
    config.spacing = spacing
    config.step_shift = 3
    config.thr_low = 2000000
    config.thr_high = config.thr_low + 40
    config.serif = [(size, size, level) for size, level in zip(sizes, doses)]
    config.assist = [(size + 20, size, level) for size, level in zip(sizes, doses)]
    return config


def shifted(config, delta):
    """Thresholds moved down by delta, which judges every total as if it were delta higher."""
    moved = config.copy()
    moved.thr_low -= delta
    moved.thr_high -= delta
    return moved


def changed_jobs(frame, config, results):
    return sum(frame.run(number, config=config) != result for number, result in enumerate(results))


def check_tuned(frame, name):
    jobs = len(frame.jobs)
    results = [frame.run(number) for number in range(jobs)]
    for delta, share in ((1, 0.05), (-1, 0.05), (8, 0.6), (-8, 0.6)):
        changed = changed_jobs(frame, shifted(frame.config, delta), results)
        expect(changed >= share * jobs, f"{name}: a total moved by {delta} changes {changed} of {jobs} jobs")
    for segment in range(16):
        base, slope = frame.config.profile[segment]
        for entry in ((base ^ 8, slope), (base, slope ^ 16)):
            flipped = frame.config.copy()
            flipped.profile[segment] = entry
            changed = changed_jobs(frame, flipped, results)
            expect(changed >= 8, f"{name}: one bit of segment {segment} changes only {changed} jobs")


def case_tuned(rng):
    stimulus = Stimulus()
    frames = []

    # crossing bars on one spot, frames back to back
    bars = tuned_config(edge_profile(4000, 100), 5, (24, 36, 48, 60, 72, 84, 96, 108),
                        (40, 60, 80, 100, 120, 140, 160, 180))
    stimulus.config(bars)
    for _ in range(2):
        frame = Frame(bar_layout(rng, (30000, 30000), 256, bars.line_width, step=0), bars)
        tune_records(frame, rng, 3000)
        stimulus.frame(frame)
        frames.append(frame)

    # Rows of bars cut into frames of 24 shots, so that most jobs sit near a frame end and the
    # window slots just outside their frame hold the bars beside them.
    rows = tuned_config(edge_profile(4000, 100), 6, (60, 70, 80, 90, 100, 110, 120, 130),
                        (40, 60, 80, 100, 120, 140, 160, 180))
    stimulus.config(rows)
    layout = row_layout(rng, (12000, 30000), 48 * 14, rows.line_width)
    for start in range(0, len(layout), 24):
        frame = Frame(layout[start:start + 24], rows)
        tune_records(frame, rng, 3000)
        stimulus.frame(frame)
        frames.append(frame)

    # clusters under three profiles, one of them ringing
    groups = [
        (tuned_config(edge_profile(4000, 100), 8, (16, 24, 32, 40, 48, 56, 64, 72),
                      (40, 60, 80, 100, 120, 140, 160, 180)), (20000, 20000)),
        (tuned_config(ringing_profile(), 3, (20, 28, 36, 44, 52, 60, 68, 76),
                      (60, 75, 90, 105, 120, 135, 150, 165)), (40000, 9000)),
        (tuned_config(edge_profile(4095, 70), 13, (12, 22, 32, 42, 52, 62, 72, 82),
                      (30, 55, 80, 105, 130, 155, 180, 205)), (9000, 52000)),
    ]
    negative = 0
    for number, (config, origin) in enumerate(groups):
        stimulus.config(config)

        # The second frame starts on the cluster where the first one ends and runs back, so that
        # the jobs at the end of one frame find the other frame's shots in their window slots.
        turn = None
        for step in (300, -300):
            start = origin if turn is None else turn
            frame = Frame(cluster_layout(rng, start, 256, config.line_width, step=step), config)
            last = frame.shots[-1]
            turn = (origin[0] + (last.x - origin[0]) // 300 * 300, origin[1])
            tune_records(frame, rng, 3000)
            stimulus.frame(frame)
            frames.append(frame)
            for job in range(len(frame.jobs)):
                trace = []
                frame.run(job, trace=trace)
                negative += trace[0]["B"] < 0
        check_tuned(frames[-1], f"tuned group {number}")
    expect(negative >= 100, f"only {negative} tuned jobs have a negative base total")

    def verify(engine):
        check_frames(engine, frames, 0)

    return stimulus, verify


CASES = [
    ("workload", case_workload, 11),
    ("idle", case_idle, 12),
    ("two_tile", case_two_tile, 13),
    ("errors", case_errors, 14),
    ("limits", case_limits, 15),
    ("edges", case_edges, 16),
    ("small_frames", case_small_frames, 17),
    ("stall", case_stall, 18),
    ("review", case_review, 19),
    ("reset_tail", case_reset_tail, 20),
    ("tuned", case_tuned, 21),
    ("full_tiles", case_full_tiles, 22),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--only", nargs="*", help="case names to write, default all")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    lines = list(SUMMARY_HEAD)
    for name, build, seed in CASES:
        stimulus, verify = build(random.Random(seed))
        if arguments.only and name not in arguments.only:
            continue
        expect(stimulus.beats[0].tuser == m.KIND_CONFIG, f"{name} starts with a configuration packet")
        engine = write_case(arguments.out, name, stimulus)
        if verify:
            verify(engine)
        lines.append(summarize(name, engine))
        print(lines[-1], flush=True)

    if not arguments.only:
        with open(os.path.join(arguments.out, "SUMMARY.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
