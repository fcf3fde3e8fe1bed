"""Bit-exact, timing-free reference model of the SCE, one function per evaluator stage."""

from collections import namedtuple

Shot = namedtuple("Shot", "x y w h dose")
Rect = namedtuple("Rect", "x0 y0 x1 y1 dose")
Job = namedtuple("Job", "count first last code record")
Beat = namedtuple("Beat", "tuser tlast data gap", defaults=(0,))

# packet kinds
KIND_SHOTS = 0
KIND_BACKGROUND = 1
KIND_CONFIG = 2
KIND_RESERVED = 3

# egress tuser
TUSER_SHOT = 0
TUSER_TRAILER = 2

# trailer flags
MISSING_BG = 1 << 0
SHORT_BG = 1 << 1
LONG_BG = 1 << 2
OVERSIZE = 1 << 3
UNKNOWN_KIND = 1 << 4
STRAY_BG = 1 << 5
CUT = 1 << 6

# register addresses
ADDR_PROFILE = 0x0000
ADDR_THR_LOW = 0x0010
ADDR_THR_HIGH = 0x0011
ADDR_STEP_SHIFT = 0x0012
ADDR_SPACING = 0x0013
ADDR_LINE_WIDTH = 0x0014
ADDR_SERIF = 0x0020
ADDR_ASSIST = 0x0028

FRAME_JOBS = 256
MENU_ENTRIES = 8
MAX_DECISIONS = 5
WINDOW_BEFORE = 12
WINDOW_AFTER = 11
SAT_MAX = (1 << 23) - 1
SAT_MIN = -(1 << 23)
COORD_MAX = 65535


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def sat24(value):
    return clamp(value, SAT_MIN, SAT_MAX)


# shot words

def pack_shot(shot):
    return ((shot.x & 0xFFFF) << 48 | (shot.y & 0xFFFF) << 32
            | (shot.w & 0xFFF) << 20 | (shot.h & 0xFFF) << 8 | (shot.dose & 0xFF))


def unpack_shot(word):
    return Shot((word >> 48) & 0xFFFF, (word >> 32) & 0xFFFF,
                (word >> 20) & 0xFFF, (word >> 8) & 0xFFF, word & 0xFF)


def pack_record_beats(record):
    low = 0
    high = 0
    for k in range(4):
        low |= (record[k] & 0xFFFF) << (16 * k)
        high |= (record[k + 4] & 0xFFFF) << (16 * k)
    return low, high


def unpack_record(low, high):
    return tuple((low >> (16 * k)) & 0xFFFF for k in range(4)) + \
        tuple((high >> (16 * k)) & 0xFFFF for k in range(4))


def pack_trailer(flags, shots, jobs, added):
    return (flags & 0xFF) << 48 | (shots & 0xFFFF) << 32 | (jobs & 0xFFFF) << 16 | (added & 0xFFFF)


def unpack_trailer(word):
    return {"flags": (word >> 48) & 0xFF, "shots": (word >> 32) & 0xFFFF,
            "jobs": (word >> 16) & 0xFFFF, "added": word & 0xFFFF}


def pack_dispatch(tag, job):
    """The five 32-bit dispatch beats of a job."""
    record = job.record
    head = ((tag & 0xF) << 28 | (job.count & 0xFF) << 20 | (job.first & 0xFF) << 12
            | (job.last & 0xFF) << 4 | (job.code & 0x7) << 1)
    return [head] + [(record[k + 1] & 0xFFFF) << 16 | (record[k] & 0xFFFF) for k in range(0, 8, 2)]


def unpack_dispatch(beats):
    head = beats[0]
    record = []
    for word in beats[1:5]:
        record += [word & 0xFFFF, (word >> 16) & 0xFFFF]
    job = Job((head >> 20) & 0xFF, (head >> 12) & 0xFF, (head >> 4) & 0xFF, (head >> 1) & 0x7, tuple(record))
    return (head >> 28) & 0xF, job


def pack_result(tag, added):
    """The three 32-bit result beats of a finished job."""
    word = pack_shot(added) if added is not None else 0
    flag = int(added is not None)
    return [(tag & 0xF) << 28 | flag << 27, word >> 32, word & 0xFFFFFFFF]


# configuration

class Config:
    """Register file as every tile and the top hold it. All fields reset to zero."""

    def __init__(self):
        self.profile = [(0, 0)] * 16
        self.thr_low = 0
        self.thr_high = 0
        self.step_shift = 0
        self.spacing = 0
        self.line_width = 0
        self.serif = [(0, 0, 0)] * MENU_ENTRIES
        self.assist = [(0, 0, 0)] * MENU_ENTRIES

    def copy(self):
        other = Config()
        other.__dict__.update({key: (list(value) if isinstance(value, list) else value)
                               for key, value in self.__dict__.items()})
        return other

    def write(self, address, data):
        data &= (1 << 48) - 1
        if ADDR_PROFILE <= address < ADDR_PROFILE + 16:
            self.profile[address - ADDR_PROFILE] = ((data >> 8) & 0xFFF, data & 0xFF)
        elif address == ADDR_THR_LOW:
            self.thr_low = signed(data, 24)
        elif address == ADDR_THR_HIGH:
            self.thr_high = signed(data, 24)
        elif address == ADDR_STEP_SHIFT:
            self.step_shift = data & 0x1F
        elif address == ADDR_SPACING:
            self.spacing = data & 0xF
        elif address == ADDR_LINE_WIDTH:
            self.line_width = data & 0xFFF
        elif ADDR_SERIF <= address < ADDR_SERIF + MENU_ENTRIES:
            self.serif[address - ADDR_SERIF] = menu_entry(data)
        elif ADDR_ASSIST <= address < ADDR_ASSIST + MENU_ENTRIES:
            self.assist[address - ADDR_ASSIST] = menu_entry(data)

    def writes(self):
        """Every register as (address, data), in address order."""
        beats = []
        for k, (base, slope) in enumerate(self.profile):
            beats.append((ADDR_PROFILE + k, (base & 0xFFF) << 8 | (slope & 0xFF)))
        beats.append((ADDR_THR_LOW, self.thr_low & 0xFFFFFF))
        beats.append((ADDR_THR_HIGH, self.thr_high & 0xFFFFFF))
        beats.append((ADDR_STEP_SHIFT, self.step_shift & 0x1F))
        beats.append((ADDR_SPACING, self.spacing & 0xF))
        beats.append((ADDR_LINE_WIDTH, self.line_width & 0xFFF))
        for k, entry in enumerate(self.serif):
            beats.append((ADDR_SERIF + k, pack_menu_entry(entry)))
        for k, entry in enumerate(self.assist):
            beats.append((ADDR_ASSIST + k, pack_menu_entry(entry)))
        return beats


def menu_entry(data):
    return ((data >> 20) & 0xFFF, (data >> 8) & 0xFFF, data & 0xFF)


def pack_menu_entry(entry):
    width, height, dose = entry
    return (width & 0xFFF) << 20 | (height & 0xFFF) << 8 | (dose & 0xFF)


def config_word(address, data):
    return (address & 0xFFFF) << 48 | (data & ((1 << 48) - 1))


# jobs and points

def jobs_of(shot, line_width):
    narrow_x = shot.w < line_width
    narrow_y = shot.h < line_width
    if narrow_x and not narrow_y:
        return [4, 5]
    if narrow_y and not narrow_x:
        return [6, 7]
    return [0, 1, 2, 3]


def point(shot, code):
    x, y, w, h = shot.x, shot.y, shot.w, shot.h
    return [
        (x, y),
        (x + w, y),
        (x + w, y + h),
        (x, y + h),
        (x + (w >> 1), y),
        (x + (w >> 1), y + h),
        (x, y + (h >> 1)),
        (x + w, y + (h >> 1)),
    ][code]


# edge profile

def e2_segment(d):
    u = clamp(d, -128, 127) + 128
    return u >> 4, u & 15


def e4_profile(entry, frac):
    base, slope = entry
    return base + ((slope * frac) >> 4)


def profile(d, table):
    seg, frac = e2_segment(d)
    return e4_profile(table[seg], frac)


# intensity of one shot at a point

def e1_differences(shot, px, py):
    dx0 = signed(px - shot.x, 18)
    dx1 = signed(px - (shot.x + shot.w), 18)
    dy0 = signed(py - shot.y, 18)
    dy1 = signed(py - (shot.y + shot.h), 18)
    return dx0, dx1, dy0, dy1


def e5_differences(p_dx0, p_dx1, p_dy0, p_dy1):
    return p_dx0 - p_dx1, p_dy0 - p_dy1


def e6_product(fx, fy):
    return (fx * fy) >> 12


def e7_dose(q, dose):
    return (q * dose) >> 8


def intensity_stages(shot, px, py, table):
    """Every intermediate value of one evaluation, by stage."""
    differences = e1_differences(shot, px, py)
    segments = [e2_segment(d) for d in differences]
    entries = [table[seg] for seg, _ in segments]
    values = [e4_profile(entry, frac) for entry, (_, frac) in zip(entries, segments)]
    fx, fy = e5_differences(*values)
    q = e6_product(fx, fy)
    r = e7_dose(q, shot.dose)
    return {"E1": differences, "E2": segments, "E3": entries, "E4": values,
            "E5": (fx, fy), "E6": q, "E7": r}


def intensity(shot, px, py, table):
    return intensity_stages(shot, px, py, table)["E7"]


# background

def fraction(p, shift):
    return ((p << 8) >> shift) & 255


def bilinear(a, b, c, d, fx, fy):
    return (a * (256 - fx) * (256 - fy) + b * fx * (256 - fy)
            + c * (256 - fx) * fy + d * fx * fy) >> 16


def background(record, px, py, spacing):
    fx1 = fraction(px, spacing)
    fy1 = fraction(py, spacing)
    fx2 = fraction(px, spacing + 2)
    fy2 = fraction(py, spacing + 2)
    backscatter = bilinear(record[0], record[1], record[2], record[3], fx1, fy1)
    fogging = bilinear(record[4], record[5], record[6], record[7], fx2, fy2)
    return (backscatter + fogging) << 6


# neighbourhood

def diff(a, b):
    return signed(a - b, 8)


def in_range(count, job):
    low = max(diff(job.first, job.count), -WINDOW_BEFORE)
    high = min(diff(job.last, job.count), WINDOW_AFTER)
    return low <= diff(count, job.count) <= high


def neighbours(window, job):
    """In-range shots of a window given as {running count: shot}."""
    return [shot for count, shot in sorted(window.items()) if in_range(count, job)]


def base_total(near, px, py, table):
    return sum(intensity(shot, px, py, table) for shot in near)


# candidates and clipping

def candidate(entry, px, py):
    width, height, dose = entry
    x0 = px - (width >> 1)
    y0 = py - (height >> 1)
    return Rect(x0, y0, x0 + width, y0 + height, dose)


def clip(rect, point_xy, near):
    px, py = point_xy
    left, bottom, right, top = rect.x0, rect.y0, rect.x1, rect.y1

    for n in near:
        overlaps = (n.x < rect.x1 and rect.x0 < n.x + n.w
                    and n.y < rect.y1 and rect.y0 < n.y + n.h)
        if not overlaps:
            continue
        if n.x + n.w <= px:
            left = max(left, n.x + n.w)
        elif n.x >= px:
            right = min(right, n.x)
        elif n.y + n.h <= py:
            bottom = max(bottom, n.y + n.h)
        elif n.y >= py:
            top = min(top, n.y)

    left = clamp(left, 0, COORD_MAX)
    right = clamp(right, 0, COORD_MAX)
    bottom = clamp(bottom, 0, COORD_MAX)
    top = clamp(top, 0, COORD_MAX)
    if right - left <= 0 or top - bottom <= 0:
        return None
    return Shot(left, bottom, right - left, top - bottom, rect.dose)


# decisions

def start_index(total, thr_low, step_shift):
    return min(MENU_ENTRIES - 1, (thr_low - total) >> step_shift)


def judge(total, config):
    """'high', 'in' or 'low' for a candidate. Above thr_high is tested first."""
    if total > config.thr_high:
        return "high"
    if total >= config.thr_low:
        return "in"
    return "low"


def run_job(window, job, config, trace=None):
    """Returns (added shot or None, decisions taken).

    window maps running counts to shots and may hold out-of-range slots.
    A list passed as trace receives one dict per decision.
    """
    table = config.profile
    px, py = point(window[job.count], job.code)
    near = neighbours(window, job)
    base = base_total(near, px, py, table)
    ground = background(job.record, px, py, config.spacing)
    menu = config.serif if job.code < 4 else config.assist

    total = sat24(base + ground)
    if trace is not None:
        trace.append({"decision": 1, "point": (px, py), "B": base, "G": ground, "T": total,
                      "near": len(near)})
    if total >= config.thr_low:
        return None, 1

    index = start_index(total, config.thr_low, config.step_shift)
    previous = None
    decisions = 1
    while True:
        shot = clip(candidate(menu[index], px, py), (px, py), near)
        current = intensity(shot, px, py, table) if shot else 0
        total = sat24(base + current + ground)
        decisions += 1
        verdict = judge(total, config)
        if trace is not None:
            trace.append({"decision": decisions, "m": index, "shot": shot, "C": current,
                          "T": total, "verdict": verdict})
        if verdict == "high":
            return previous, decisions
        if verdict == "in":
            return shot, decisions
        if index == MENU_ENTRIES - 1 or decisions == MAX_DECISIONS:
            return shot, decisions
        previous = shot
        index += 1


# stream

class Frame:
    def __init__(self):
        self.shots = []
        self.counts = []
        self.codes = []
        self.records = []
        self.flags = 0
        self.dropping = False
        self.results = []

    @property
    def jobs(self):
        return sum(len(codes) for codes in self.codes)


class Engine:
    """The parser, the array and the collector as one timing-free machine."""

    def __init__(self):
        self.config = Config()
        self.count = 0
        self.waiting = None
        self.pending = 0
        self.output = []
        self.frames = []

    def feed(self, beats):
        packet = []
        for beat in beats:
            packet.append(beat)
            if beat.tlast:
                self.packet(packet)
                packet = []

    def packet(self, beats):
        kind = beats[0].tuser & 3
        if kind == KIND_SHOTS:
            self.shot_packet(beats)
        elif kind == KIND_BACKGROUND:
            self.background_packet(beats)
        elif kind == KIND_CONFIG:
            if self.waiting is not None:
                self.close(MISSING_BG)
            for beat in beats:
                self.config.write((beat.data >> 48) & 0xFFFF, beat.data)
        else:
            self.pending |= UNKNOWN_KIND

    def shot_packet(self, beats):
        if self.waiting is not None:
            self.close(MISSING_BG)
        frame = Frame()
        for beat in beats:
            shot = unpack_shot(beat.data)
            codes = jobs_of(shot, self.config.line_width)
            if frame.dropping or frame.jobs + len(codes) > FRAME_JOBS:
                frame.dropping = True
                frame.flags |= OVERSIZE
                continue
            frame.shots.append(shot)
            frame.counts.append(self.count)
            frame.codes.append(codes)
            self.count = (self.count + 1) & 0xFF
        self.waiting = frame

    def background_packet(self, beats):
        frame = self.waiting
        if frame is None:
            self.pending |= STRAY_BG
            return
        records = len(beats) // 2
        if records < frame.jobs:
            frame.flags |= SHORT_BG
        elif records > frame.jobs:
            frame.flags |= LONG_BG
        for k in range(min(records, frame.jobs)):
            frame.records.append(unpack_record(beats[2 * k].data, beats[2 * k + 1].data))
        self.close(0)

    def close(self, flags):
        frame = self.waiting
        self.waiting = None
        frame.flags |= flags | self.pending
        self.pending = 0
        self.run_frame(frame)
        self.frames.append(frame)

    def run_frame(self, frame):
        window = dict(zip(frame.counts, frame.shots))
        first = frame.counts[0]
        last = frame.counts[-1]
        zero = (0,) * 8
        job_index = 0
        added = 0

        for shot, count, codes in zip(frame.shots, frame.counts, frame.codes):
            self.output.append(Beat(TUSER_SHOT, 0, pack_shot(shot)))
            for code in codes:
                record = frame.records[job_index] if job_index < len(frame.records) else zero
                job = Job(count, first, last, code, record)
                shot_added, decisions = run_job(window, job, self.config)
                frame.results.append((shot_added, decisions))
                if shot_added is not None:
                    self.output.append(Beat(TUSER_SHOT, 0, pack_shot(shot_added)))
                    added += 1
                job_index += 1

        trailer = pack_trailer(frame.flags, len(frame.shots), frame.jobs, added)
        self.output.append(Beat(TUSER_TRAILER, 1, trailer))


def run_stream(beats):
    """Egress beats for an ingress stream. A packet still open at the end is ignored."""
    engine = Engine()
    engine.feed(beats)
    return engine.output
