"""Bit-exact reference model of the motion-compensated interpolator chip."""

import bisect
from dataclasses import dataclass, field

# Register map
ADDR_ID = 0x00
ADDR_CTRL = 0x01
ADDR_PHASE = 0x02
ADDR_WIDTH = 0x03
ADDR_HEIGHT = 0x04
ADDR_OUT_DELAY = 0x05
ADDR_OUT_LINE_PERIOD = 0x06
ADDR_STATUS = 0x07
ADDR_LINE_CYCLES = 0x08
ADDR_FETCH_LATENCY = 0x09
ADDR_FRAME_COUNT = 0x0A

CHIP_ID = 0x4D43
RESET_VALUES = {
    ADDR_CTRL: 0x0000,
    ADDR_PHASE: 32,
    ADDR_WIDTH: 160,
    ADDR_HEIGHT: 15,
    ADDR_OUT_DELAY: 8700,
    ADDR_OUT_LINE_PERIOD: 1333,
}

MODE_IDLE = 0
MODE_CONVERT = 1
MODE_PASS_PREV = 2
MODE_PASS_NEXT = 3
MODE_STREAMS = {
    MODE_IDLE: (),
    MODE_CONVERT: ("prev", "next"),
    MODE_PASS_PREV: ("prev",),
    MODE_PASS_NEXT: ("next",),
}

CTRL_SOFT_RESET_CORE = 1 << 4
CTRL_SOFT_RESET_VIDEO = 1 << 5

FLAG_OVERRUN = {"prev": 1 << 0, "next": 1 << 1}
FLAG_VEC_LATE = 1 << 2
FLAG_VEC_OVERFLOW = 1 << 3
FLAG_UNDERFLOW = 1 << 4
FLAG_FIFO_OVERFLOW = 1 << 5
FLAG_FRAME_SHORT = 1 << 6
FLAG_ALL = 0x7F
CORE_FLAGS = FLAG_OVERRUN["prev"] | FLAG_OVERRUN["next"] | FLAG_VEC_LATE | FLAG_FRAME_SHORT
VIDEO_FLAGS = FLAG_VEC_OVERFLOW | FLAG_UNDERFLOW | FLAG_FIFO_OVERFLOW

# SPI transfer timing in video cycles after the command's cycle
SPI_WRITE_END = 95
SPI_READ_SAMPLE = 30
SPI_STATUS_SAMPLE = 10
SPI_TRANSFER_CYCLES = 107

# Bounds that the specification leaves to the design. Where an outcome depends on
# them, the model checks only what holds for every value in the range: how far the
# core may run ahead of the output (output FIFO and pipeline), how long it may take
# for a line once its source lines are in, and how long a flag, a vector or a reset
# takes to cross between clocks.
SETTINGS_MARGIN = 16
CROSSING_MARGIN = 8
CORE_LEAD_MAX = 160
CORE_LINE_LATENCY = 64
VECTOR_LATENCY = 8
RESET_SETTLE = 12

# Output sample range. From release 2.1 every Y and C sample sent with valid high is
# limited to it, because the serial interfaces that the output feeds keep codes 0 to 3
# and 1020 to 1023 for timing references. Black pairs already lie inside.
SAMPLE_MIN = 4
SAMPLE_MAX = 1019

# Check kinds of an expected output segment
KIND_EXACT = 1
KIND_BLACK_OR_EXACT = 2
KIND_LOOSE = 3
KIND_BLACK = 4
KIND_FREE = 5
KIND_CHOICE = 6


class Undetermined(Exception):
    """A pixel needs a source line whose content the specification leaves open."""


def legal_delay_range(width, period):
    return 5 * period + width + 64, 8 * period - width - 32


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def median5(values):
    return sorted(values)[2]


def limit_pixel(pixel):
    return tuple(clamp(value, SAMPLE_MIN, SAMPLE_MAX) for value in pixel)


# Register fields

def phase_field(value):
    return min(value & 0x7F, 64)


def width_field(value):
    return clamp(value & 0xFF, 1, 160)


def height_field(value):
    return clamp(value & 0xF, 1, 15)


def read_value(address, value):
    """Register file contents as seen by a read, with unused bits zero."""
    if address == ADDR_CTRL:
        return value & 0x33
    if address == ADDR_PHASE:
        return phase_field(value)
    if address == ADDR_WIDTH:
        return value & 0xFF
    if address == ADDR_HEIGHT:
        return value & 0xF
    return value & 0xFFFF


def read_alternative(address, value):
    """WIDTH and HEIGHT may read back either as written or as they act."""
    if address == ADDR_WIDTH:
        return width_field(value)
    if address == ADDR_HEIGHT:
        return height_field(value)
    return read_value(address, value)


@dataclass(frozen=True)
class Settings:
    mode: int
    phase: int
    width: int
    height: int
    delay: int
    period: int

    @staticmethod
    def from_registers(registers):
        return Settings(
            mode=registers[ADDR_CTRL] & 3,
            phase=phase_field(registers[ADDR_PHASE]),
            width=8 * width_field(registers[ADDR_WIDTH]),
            height=48 * height_field(registers[ADDR_HEIGHT]),
            delay=registers[ADDR_OUT_DELAY] & 0xFFFF,
            period=registers[ADDR_OUT_LINE_PERIOD] & 0xFFFF,
        )


# Vectors

def decode_vector(word):
    horizontal = (word >> 5) & 0x7FF
    if horizontal >= 1024:
        horizontal -= 2048
    vertical = word & 0x1F
    if vertical >= 16:
        vertical -= 32
    return clamp(horizontal, -256, 256), clamp(vertical, -8, 8)


def encode_vector(horizontal, vertical):
    return ((horizontal & 0x7FF) << 5) | (vertical & 0x1F)


def split_displacement(component, phase):
    forward = (component * phase + 32) >> 6
    return -forward, component - forward


# Pixel computation

class FrameStore:
    """Lines of one source frame as the line window holds them."""

    def __init__(self, width, height, lines):
        self.width = width
        self.height = height
        self.lines = lines

    def line(self, number):
        pixels = self.lines[number] if number < len(self.lines) else None
        if pixels is None:
            raise Undetermined(number)
        return pixels

    def luma(self, pixels, position):
        return pixels[clamp(position, 0, self.width - 1)][0]

    def chroma(self, pixels, position):
        if position < 0:
            return pixels[position & 1][1]
        if position > self.width - 1:
            return pixels[self.width - 2 + (position & 1)][1]
        return pixels[position][1]


def compensated_pair(frame, x, y, dx, dy):
    ix, hx = dx >> 1, dx & 1
    iy, hy = dy >> 1, dy & 1
    even = (x + ix) & ~1
    odd = x + ix - even
    weight = 2 * odd + hx

    rows = [clamp(y + iy, 0, frame.height - 1)]
    if hy:
        rows.append(clamp(y + iy + 1, 0, frame.height - 1))

    values = []
    for number in rows:
        pixels = frame.line(number)
        lumas = []
        for i in (0, 1):
            position = even + odd + i
            if hx:
                lumas.append((frame.luma(pixels, position) + frame.luma(pixels, position + 1) + 1) >> 1)
            else:
                lumas.append(frame.luma(pixels, position))
        cb = (frame.chroma(pixels, even) * (4 - weight) + frame.chroma(pixels, even + 2) * weight + 2) >> 2
        cr = (frame.chroma(pixels, even + 1) * (4 - weight) + frame.chroma(pixels, even + 3) * weight + 2) >> 2
        values.append((lumas[0], cb, lumas[1], cr))

    if hy:
        joined = tuple((a + b + 1) >> 1 for a, b in zip(values[0], values[1]))
    else:
        joined = values[0]
    return (joined[0], joined[1]), (joined[2], joined[3])


def static_pair(frame, x, y):
    pixels = frame.line(y)
    return pixels[x], pixels[x + 1]


def blend(previous, following, phase):
    return (previous * (64 - phase) + following * phase + 32) >> 6


def convert_pair(previous, following, x, y, vector, phase):
    vx, vy = vector
    prev_dx, next_dx = split_displacement(vx, phase)
    prev_dy, next_dy = split_displacement(vy, phase)
    forward = compensated_pair(previous, x, y, prev_dx, prev_dy)
    backward = compensated_pair(following, x, y, next_dx, next_dy)
    static_prev = static_pair(previous, x, y)
    static_next = static_pair(following, x, y)

    pair = []
    for i in (0, 1):
        pixel = []
        for c in (0, 1):
            p = forward[i][c]
            n = backward[i][c]
            b = blend(p, n, phase)
            pixel.append(median5((p, n, b, static_prev[i][c], static_next[i][c])))
        pair.append(tuple(pixel))
    return pair


def output_line(settings, frames, vector_row, y):
    """Pixels of output line y, or Undetermined."""
    width = settings.width
    pixels = []
    if settings.mode == MODE_CONVERT:
        for x in range(0, width, 2):
            vector = vector_row[x >> 3] if vector_row is not None else (0, 0)
            pixels.extend(convert_pair(frames["prev"], frames["next"], x, y, vector, settings.phase))
    else:
        stream = MODE_STREAMS[settings.mode][0]
        for x in range(0, width, 2):
            pixels.extend(static_pair(frames[stream], x, y))
    return [limit_pixel(pixel) for pixel in pixels]


# Tile cost

PIPE_TAIL = 9
FETCH_LATENCY = 10


def fetch_rows(settings, stream, x, y, vector, with_b):
    """Rows of one frame that a tile reads, as (row, line, words)."""
    width, height = settings.width, settings.height
    rows = []
    if settings.mode == MODE_CONVERT:
        vx, vy = vector
        dx = split_displacement(vx, settings.phase)[0 if stream == "prev" else 1]
        dy = split_displacement(vy, settings.phase)[0 if stream == "prev" else 1]
        base = clamp((x + (dx >> 1)) & ~1, 0, width - 4)
        words = {base // 3, base // 3 + 1}
        rows.append(("a", clamp(y + (dy >> 1), 0, height - 1), words))
        if dy & 1 or with_b:
            rows.append(("b", clamp(y + (dy >> 1) + 1, 0, height - 1), words))
    rows.append(("s", y, {x // 3, (x + 1) // 3}))
    return rows


def line_cost(settings, vector_row, y, with_b):
    """Core cycles of output line y by the tile cost rule when no write competes, as the
    list of tile costs, or None when two rows of one frame read the same line. Each row keeps
    the last word of each parity that it read, cleared at the line start, and a tile costs
    its largest number of new words on one RAM, at least one."""
    caches = {}
    costs = []
    for x in range(0, settings.width, 2):
        vector = vector_row[x >> 3] if vector_row is not None else (0, 0)
        cost = 1
        for stream in MODE_STREAMS[settings.mode]:
            rows = fetch_rows(settings, stream, x, y, vector, with_b)
            if len({line for _, line, _ in rows}) < len(rows):
                return None
            for row, line, words in rows:
                cache = caches.setdefault((stream, row), {})
                cost = max(cost, sum(1 for w in words if cache.get(w & 1) != (line, w)))
                for w in words:
                    cache[w & 1] = (line, w)
        costs.append(cost)
    return costs


# Scenario

@dataclass
class Command:
    cycle: int
    op: str
    address: int = 0
    data: int = 0
    bits: int = 24
    offset_ps: int = 0
    length_ps: int = 0
    figure: str = ""
    effect: int = None


@dataclass
class Scenario:
    name: str
    commands: list = field(default_factory=list)
    samples: dict = field(default_factory=lambda: {"prev": [], "next": [], "vec": []})
    breaks: dict = field(default_factory=lambda: {"prev": set(), "next": set(), "vec": set()})
    end: int = 0


@dataclass
class Segment:
    start: int
    length: int
    kind: int
    frame_start: bool = False
    pixels: list = None
    pair_phase: int = 0
    alternatives: tuple = None


@dataclass
class Read:
    expect: int
    mask: int
    alternative: int
    ranged: bool = False


class ScenarioError(Exception):
    """The scenario leaves an outcome open that the bench needs fixed."""


# Timeline model

class FlagLog:
    """Sticky flag events with the uncertainty of when, or whether, they are raised."""

    def __init__(self):
        self.events = []
        self.clears = []
        self.holds = []

    def raise_flag(self, bits, early, late=None):
        self.events.append((early, early if late is None else late, bits, "set"))

    def maybe(self, bits, early, late):
        self.events.append((early, late, bits, "maybe"))

    def unknown(self, bits, time):
        self.events.append((time, time, bits, "unknown"))

    def clear(self, time):
        self.clears.append(time)

    def hold(self, bits, start):
        """A soft reset holds the flags of its domain at zero until its release."""
        self.holds.append([bits, start, None])

    def release(self, bits, end):
        for hold in self.holds:
            if hold[0] == bits and hold[2] is None:
                hold[2] = end

    def expect(self, time):
        value = 0
        mask = FLAG_ALL
        for bit in range(7):
            state = self.state(1 << bit, time)
            if state is None:
                mask &= ~(1 << bit)
            elif state:
                value |= 1 << bit
        return value, mask

    def state(self, bit, time):
        for bits, start, end in self.holds:
            if bits & bit and start + CROSSING_MARGIN <= time and (end is None or time <= end):
                return 0
        clears = [c for c in self.clears if c <= time]
        last_clear = max(clears, default=None)
        state = 0
        for early, late, bits, kind in sorted(self.events):
            if not bits & bit or early > time:
                continue
            if last_clear is not None and late < last_clear - CROSSING_MARGIN:
                continue
            if last_clear is not None and early <= last_clear + CROSSING_MARGIN:
                state = None
                continue
            if kind == "set" and late + CROSSING_MARGIN <= time:
                state = 1
            elif kind == "set" or kind == "maybe":
                state = None if state != 1 else 1
            else:
                state = None
        return state


class SourceFrame:
    def __init__(self, stream, start, settings):
        self.stream = stream
        self.start = start
        self.settings = settings
        self.lines = []
        self.first = []
        self.last = []
        self.fate = []

    def complete_lines(self):
        return len(self.lines)


class OutputFrame:
    def __init__(self, start, settings):
        self.start = start
        self.settings = settings
        self.sources = {}
        self.vector_marker = None
        self.cut = None
        self.black_from = None
        self.rows = None

    def line_time(self, y):
        return self.start + self.settings.delay + y * self.settings.period

    def output_end(self):
        s = self.settings
        return self.line_time(s.height - 1) + s.width


class ChipModel:
    """Which frame starts the chip takes, with which settings, and what every output cycle,
    flag and register read must then show."""

    def __init__(self, scenario):
        self.scenario = scenario
        self.flags = FlagLog()
        self.frames = []
        self.free_windows = []
        self.read_events = []
        self.reads = {}
        self.register_history = []
        self.resets = []
        self.core_resets = []
        self.video_resets = []
        self.clears = []
        self.frame_starts = []
        self.short_checks = []
        self.last_source = {}
        self.segments = []

    # Register file

    def registers_at(self, time):
        registers = dict(RESET_VALUES)
        for when, address, value in self.register_history:
            if when > time:
                break
            if address is None:
                registers = dict(RESET_VALUES)
            else:
                registers[address] = value
        return registers

    # Events

    def build_events(self):
        events = []
        for index, command in enumerate(self.scenario.commands):
            if command.op in ("write", "long"):
                time = command.cycle + SPI_WRITE_END if command.effect is None else command.effect
                events.append((time, 2, "write", index))
            elif command.op == "read":
                events.append((command.cycle + SPI_READ_SAMPLE, 5, "read", index))
            elif command.op == "reset":
                start = command.cycle + (2000 + command.offset_ps) / 20000.0
                end = start + command.length_ps / 20000.0
                events.append((start, 0, "reset", (start, end)))
        for stream in ("prev", "next", "vec"):
            marker_bit = 1 << 20 if stream != "vec" else 1 << 8
            for cycle, word in self.scenario.samples[stream]:
                if word & marker_bit:
                    events.append((cycle, 3, "marker", stream))
        events.sort(key=lambda e: (e[0], e[1]))
        return events

    def in_reset(self, time):
        return any(start <= time <= end + 2 for start, end in self.resets)

    def run(self):
        self.video = Settings.from_registers(RESET_VALUES)
        self.current = None
        self.soft = 0

        for time, _, kind, payload in self.build_events():
            self.take_idle(time)
            if kind == "reset":
                self.hard_reset(*payload)
            elif kind == "write":
                self.write(self.scenario.commands[payload], time)
            elif kind == "read":
                self.read_events.append((payload, time))
            elif kind == "marker":
                self.marker(payload, time)

        self.sample_cycles = {stream: [c for c, _ in self.scenario.samples[stream]] for stream in ("prev", "next")}
        self.finish_frames()
        for index, time in self.read_events:
            self.reads[index] = self.expect_read(self.scenario.commands[index], time)

    def hard_reset(self, start, end):
        for interval in self.core_resets + self.video_resets:
            if interval[1] is None:
                interval[1] = start
        for hold in self.flags.holds:
            if hold[2] is None:
                hold[2] = start
        self.resets.append((start, end))
        self.register_history.append((start, None, None))
        self.flags.clear(start)
        self.clears.append(start)
        self.cut_current(start)
        self.free_windows.append((int(start) - 1, int(end) + 4))
        self.video = Settings.from_registers(RESET_VALUES)
        self.last_source = {}
        self.soft = 0

    def write(self, command, time):
        if self.in_reset(time):
            return
        address = command.address & 0x7F
        data = command.data & 0xFFFF
        if address == ADDR_STATUS:
            self.flags.clear(time)
            self.clears.append(time)
        elif address in RESET_VALUES:
            self.register_history.append((time, address, data))
            if address == ADDR_CTRL:
                self.soft_reset_change(time, data)

    # Soft resets

    def soft_reset_change(self, time, data):
        old = self.soft
        new = data & (CTRL_SOFT_RESET_CORE | CTRL_SOFT_RESET_VIDEO)
        self.soft = new
        core_flags = FLAG_OVERRUN["prev"] | FLAG_OVERRUN["next"] | FLAG_VEC_LATE | FLAG_VEC_OVERFLOW \
            | FLAG_FRAME_SHORT

        if new & CTRL_SOFT_RESET_CORE and not old & CTRL_SOFT_RESET_CORE:
            self.core_resets.append([time, None])
            self.flags.unknown(core_flags, time)
            self.flags.hold(CORE_FLAGS, time)
            if self.current is not None:
                frame = self.current
                if frame.black_from is None or frame.black_from > time:
                    frame.black_from = time
        if old & CTRL_SOFT_RESET_CORE and not new & CTRL_SOFT_RESET_CORE:
            self.core_resets[-1][1] = time
            self.flags.unknown(core_flags, time)
            self.flags.release(CORE_FLAGS, time)
            self.last_source = {}

        if new & CTRL_SOFT_RESET_VIDEO and not old & CTRL_SOFT_RESET_VIDEO:
            # The core flags stay as they are only when no frame is left in the core
            frame = self.current
            quiet = frame is None or time >= frame.output_end() + CORE_LINE_LATENCY
            self.video_resets.append([time, None])
            self.cut_current(time)
            self.free_windows.append((int(time) - 1, int(time) + RESET_SETTLE))
            self.flags.unknown(VIDEO_FLAGS if quiet else FLAG_ALL, time)
            self.flags.hold(VIDEO_FLAGS, time)
        if old & CTRL_SOFT_RESET_VIDEO and not new & CTRL_SOFT_RESET_VIDEO:
            self.video_resets[-1][1] = time
            self.video = Settings.from_registers(self.registers_at(time))
            self.flags.unknown(FLAG_ALL, time)
            self.flags.release(VIDEO_FLAGS, time)

    def core_in_reset(self, time, margin=0):
        return any(start - margin <= time and (end is None or time <= end + margin)
                   for start, end in self.core_resets)

    def video_in_reset(self, time, margin=0):
        return any(start - margin <= time and (end is None or time <= end + margin)
                   for start, end in self.video_resets)

    def core_held(self, time):
        """A core soft reset has held the counters at zero for a while at this time."""
        return any(start + CROSSING_MARGIN <= time and (end is None or time <= end)
                   for start, end in self.core_resets)

    def video_held(self, time):
        return any(start + CROSSING_MARGIN <= time and (end is None or time <= end)
                   for start, end in self.video_resets)

    def cut_current(self, time):
        if self.current is not None:
            frame = self.current
            if frame.cut is None or frame.cut > time:
                frame.cut = time
            self.current = None

    # Frame-timed settings

    def take_idle(self, time):
        if self.video.mode == MODE_IDLE:
            return
        registers = self.registers_at(time - SETTINGS_MARGIN)
        if registers[ADDR_CTRL] & 3 != MODE_IDLE:
            return
        frame = self.current
        if frame is None or time >= frame.output_end() + CROSSING_MARGIN:
            self.video = Settings.from_registers(registers)
            self.current = None

    def marker(self, stream, time):
        if self.in_reset(time):
            return
        for start, end in self.video_resets:
            if end is not None and end < time <= end + SETTINGS_MARGIN:
                raise ScenarioError(f"{stream} marker at {time} too close to a video reset release")
        if self.video_in_reset(time):
            return

        if stream == "vec":
            frame = self.current
            if frame is not None and frame.settings.mode == MODE_CONVERT and frame.vector_marker is None \
                    and 0 <= time - frame.start <= 64:
                frame.vector_marker = time
            return

        frame = self.current
        if frame is not None and time - frame.start <= 64 and stream in MODE_STREAMS[frame.settings.mode] \
                and stream not in frame.sources:
            self.open_source(frame, stream, time)
            return

        before = Settings.from_registers(self.registers_at(time - SETTINGS_MARGIN))
        after = Settings.from_registers(self.registers_at(time + 2))
        lead_before = before.mode if before.mode != MODE_IDLE else self.video.mode
        lead_after = after.mode if after.mode != MODE_IDLE else self.video.mode
        leading = stream in MODE_STREAMS[lead_before]
        if (leading or stream in MODE_STREAMS[lead_after]) and before != after:
            raise ScenarioError(f"settings write too close to the {stream} marker at {time}")
        if not leading:
            return

        for start, end in self.core_resets:
            if end is not None and end < time <= end + SETTINGS_MARGIN:
                raise ScenarioError(f"{stream} marker at {time} too close to a core reset release")

        self.current = None
        self.video = before
        frame = OutputFrame(time, before)
        if self.core_in_reset(time):
            frame.black_from = time
        self.frames.append(frame)
        self.current = frame
        if before.mode != MODE_IDLE:
            self.frame_starts.append(time)
        self.open_source(frame, stream, time)

    def open_source(self, frame, stream, time):
        source = SourceFrame(stream, time, frame.settings)
        self.short_checks.append((time, self.last_source.get(stream)))
        frame.sources[stream] = source
        self.last_source[stream] = (frame, source)

    # Source data

    def fill_sources(self):
        markers = {}
        for stream in ("prev", "next"):
            markers[stream] = [c for c, w in self.scenario.samples[stream] if w & (1 << 20)]
        for frame in self.frames:
            for stream, source in frame.sources.items():
                later = [m for m in markers[stream] if m > source.start]
                stop = later[0] if later else None
                if frame.cut is not None:
                    stop = frame.cut if stop is None else min(stop, frame.cut)
                width = frame.settings.width
                height = frame.settings.height
                line = []
                first = None
                for cycle, word in self.scenario.samples[stream]:
                    if cycle < source.start:
                        continue
                    if stop is not None and cycle >= stop:
                        break
                    if len(source.lines) >= height:
                        break
                    if first is None:
                        first = cycle
                    line.append(((word >> 10) & 0x3FF, word & 0x3FF))
                    if len(line) == width:
                        source.lines.append(line)
                        source.first.append(first)
                        source.last.append(cycle)
                        line = []
                        first = None

    def check_short_frames(self):
        for time, previous in self.short_checks:
            if previous is None:
                continue
            frame, source = previous
            if frame.cut is not None or frame.black_from is not None:
                self.flags.maybe(FLAG_FRAME_SHORT, time, time + 20)
            elif source.complete_lines() < frame.settings.height:
                self.flags.raise_flag(FLAG_FRAME_SHORT, time, time + 20)

    def source_written(self, frame, number):
        """Cycle in which source line number is complete in every stream used, or None."""
        latest = -1
        for source in frame.sources.values():
            if number >= len(source.lines):
                return None
            latest = max(latest, source.last[number])
        return latest

    def earliest_start(self, frame, y):
        s = frame.settings
        written = self.source_written(frame, min(y + 5, s.height - 1))
        if written is None:
            return None
        bound = written + 1
        if y > 0:
            bound = max(bound, frame.line_time(y - 1) + s.width - CORE_LEAD_MAX)
        return bound

    def earliest_done(self, frame, y):
        start = self.earliest_start(frame, y)
        if start is None:
            return None
        s = frame.settings
        return max(start + s.width // 4, frame.line_time(y) + s.width - CORE_LEAD_MAX)

    def latest_done(self, frame, y):
        """Latest cycle by which the core has fetched output line y: its output time, or later
        when the source lines come late. A line whose source lines never all arrive may never
        be fetched."""
        s = frame.settings
        written = self.source_written(frame, min(y + 5, s.height - 1))
        if written is None:
            return float("inf")
        bound = frame.line_time(y) + s.width
        if written + 32 > frame.line_time(y):
            bound = max(bound, written + s.width + CORE_LINE_LATENCY)
        return bound

    def line_fates(self, frame):
        """Kept or dropped for every source line. Lines 0 to 11 take the previous frame's
        slots, which the frame spacing rule has freed; line k >= 12 reuses the slot of
        line k-12, free once output line k-8 is fetched. When a stream of the frame stops
        early, the output lines that wait for it may never be fetched, so even the lines of
        the other stream that keep the timing rule may find their slot busy."""
        s = frame.settings
        complete = all(stream in frame.sources and len(frame.sources[stream].lines) >= s.height
                       for stream in MODE_STREAMS[s.mode])
        for stream, source in frame.sources.items():
            source.fate = []
            for k in range(len(source.lines)):
                on_time = source.first[k] >= source.start + k * s.period \
                    and source.last[k] <= source.start + k * s.period + s.width + 32
                if k < 12 or (on_time and complete):
                    source.fate.append("kept")
                    continue
                arrival = source.first[k]
                done = self.earliest_done(frame, k - 8)
                latest = self.latest_done(frame, k - 8)
                if done is not None and arrival + 4 < done:
                    source.fate.append("dropped")
                    self.frame_flag(frame, FLAG_OVERRUN[stream], arrival, arrival + 2 * s.width)
                elif arrival > latest + CROSSING_MARGIN:
                    source.fate.append("kept")
                else:
                    source.fate.append("unknown")
                    self.frame_flag(frame, FLAG_OVERRUN[stream], arrival, arrival + 2 * s.width, sure=False)
            if any(f != "kept" for f in source.fate):
                self.frame_flag(frame, FLAG_FIFO_OVERFLOW, source.start, source.start + s.height * s.period, sure=False)

    def frame_flag(self, frame, bits, early, late, sure=True):
        """Flags of an abandoned frame stop at the reset that cut it."""
        if frame.cut is not None and early >= frame.cut:
            return
        if sure:
            self.flags.raise_flag(bits, early, late)
        else:
            self.flags.maybe(bits, early, late)

    def frame_store(self, frame, stream):
        source = frame.sources.get(stream)
        s = frame.settings
        if source is None:
            return FrameStore(s.width, s.height, [])
        lines = [pixels if source.fate[k] == "kept" else None for k, pixels in enumerate(source.lines)]
        return FrameStore(s.width, s.height, lines)

    # Vectors

    def vector_rows(self, frame):
        """Vectors of each block row, and whether the row uses them, zero vectors, or is open."""
        s = frame.settings
        columns = s.width // 8
        rows = s.height // 8
        vectors = []
        restarted = False
        if frame.vector_marker is not None:
            samples = [(c, w) for c, w in self.scenario.samples["vec"] if c >= frame.vector_marker]
            stop = None
            for c, w in samples[1:]:
                if w & (1 << 8):
                    stop = c
                    break

            # A vector marker that belongs to no frame starts the vector stream again in
            # mid-frame, which the interface leaves open for every row of the frame
            claimed = {f.vector_marker for f in self.frames}
            following = min([f.start for f in self.frames if f.start > frame.start]
                            + [frame.start + s.delay + s.height * s.period])
            restarted = stop is not None and stop not in claimed and stop < following \
                and (frame.cut is None or stop < frame.cut)
            if frame.cut is not None:
                stop = frame.cut if stop is None else min(stop, frame.cut)
            high = None
            for c, w in samples:
                if stop is not None and c >= stop:
                    break
                if high is None:
                    high = w & 0xFF
                else:
                    vectors.append((c, decode_vector((high << 8) | (w & 0xFF))))
                    high = None
                if len(vectors) == rows * columns:
                    break

        states = []
        for r in range(rows):
            row = vectors[r * columns:(r + 1) * columns]
            first_line = 8 * r
            state = "used"

            # Early: the first vector comes before block row r-2 is fetched
            if r >= 2 and row:
                arrival = row[0][0]
                earliest = self.earliest_done(frame, 8 * r - 9)
                if earliest is not None and arrival + VECTOR_LATENCY < earliest:
                    state = "early"
                elif arrival <= self.latest_done(frame, 8 * r - 9) + VECTOR_LATENCY:
                    state = "open"

            # Late: not all in when the row's first output line starts
            if state != "early":
                earliest = self.earliest_start(frame, first_line)
                latest = frame.line_time(first_line)
                arrival = row[-1][0] if len(row) == columns else float("inf")
                if arrival > latest + CROSSING_MARGIN:
                    state = "late"
                elif earliest is None or arrival + VECTOR_LATENCY >= earliest:
                    state = "open"

            if restarted:
                state = "open"

            when = frame.line_time(first_line)
            if state == "early":
                self.frame_flag(frame, FLAG_VEC_LATE, row[0][0], when + 2)
            elif state == "late":
                self.frame_flag(frame, FLAG_VEC_LATE, when - CORE_LEAD_MAX, when + 2)
            elif state == "open":
                self.frame_flag(frame, FLAG_VEC_LATE, when - CORE_LEAD_MAX, when + 2, sure=False)
            states.append([state, [v for _, v in row]])
        return states

    # Expected output

    def finish_frames(self):
        self.fill_sources()
        self.check_short_frames()
        for index, frame in enumerate(self.frames):
            for start, _ in self.core_resets:
                if frame.start <= start < frame.output_end() + CORE_LEAD_MAX:
                    if frame.black_from is None or frame.black_from > start:
                        frame.black_from = start
            following = self.frames[index + 1] if index + 1 < len(self.frames) else None
            if following is not None and following.start < frame.output_end():
                if frame.cut is None or frame.cut > following.start:
                    frame.cut = following.start
            if frame.settings.mode != MODE_IDLE:
                self.frame_segments(frame)
        self.apply_free_windows()

    def frame_segments(self, frame):
        s = frame.settings
        self.line_fates(frame)
        stores = {stream: self.frame_store(frame, stream) for stream in ("prev", "next")}
        rows = self.vector_rows(frame) if s.mode == MODE_CONVERT else None
        frame.rows = rows

        damaged = False
        for y in range(s.height):
            start = frame.line_time(y)
            if start >= self.scenario.end:
                break
            if frame.cut is not None and start >= frame.cut:
                break

            # Whether the line's pairs can be ready in time. The interface rules leave the
            # core 32 cycles from source line y+5 to output line y; with less, a pair may be
            # late, and after that every pair of the frame may be black.
            kind = KIND_EXACT
            written = self.source_written(frame, min(y + 5, s.height - 1))
            if frame.black_from is not None and start + s.width > frame.black_from:
                if start > frame.black_from + RESET_SETTLE:
                    kind = KIND_BLACK
                else:
                    kind = KIND_BLACK_OR_EXACT
                    self.frame_flag(frame, FLAG_UNDERFLOW, start, start + s.width, sure=False)
            elif written is None:
                kind = KIND_BLACK
            elif self.earliest_start(frame, y) > start:
                kind = KIND_BLACK_OR_EXACT
                self.frame_flag(frame, FLAG_UNDERFLOW, start, start + 2)
                damaged = True
            elif written + 32 > start or damaged:
                kind = KIND_BLACK_OR_EXACT
                self.frame_flag(frame, FLAG_UNDERFLOW, start, start + s.width, sure=False)
                damaged = True
            if kind == KIND_BLACK:
                self.frame_flag(frame, FLAG_UNDERFLOW, start, start + 2)

            # Pixel values
            pixels = None
            if kind in (KIND_EXACT, KIND_BLACK_OR_EXACT):
                row = None
                if rows is not None:
                    state, vectors = rows[y >> 3]
                    if state == "used":
                        row = vectors
                    elif state == "open":
                        kind = KIND_LOOSE
                if kind != KIND_LOOSE:
                    try:
                        pixels = output_line(s, stores, row, y)
                    except Undetermined:
                        kind = KIND_LOOSE

            # Line cut short by a reset
            length = s.width
            if frame.cut is not None and start + length > frame.cut:
                length = int(frame.cut) - start + 1
            if pixels is not None:
                pixels = pixels[:length]
            self.segments.append(Segment(start, length, kind, y == 0, pixels))

    def apply_free_windows(self):
        """Nothing is checked for a few cycles where a reset cuts the output."""
        windows = []
        for low, high in sorted(self.free_windows):
            low = max(low, 0)
            if windows and low <= windows[-1][1] + 1:
                windows[-1][1] = max(windows[-1][1], high)
            else:
                windows.append([low, high])

        result = [Segment(low, high - low + 1, KIND_FREE) for low, high in windows]
        for segment in self.segments:
            pieces = [segment]
            for low, high in windows:
                remaining = []
                for piece in pieces:
                    end = piece.start + piece.length
                    if high < piece.start or low >= end:
                        remaining.append(piece)
                        continue
                    if low > piece.start:
                        cut = low - piece.start
                        remaining.append(Segment(piece.start, cut, piece.kind, piece.frame_start,
                                                 piece.pixels[:cut] if piece.pixels else None,
                                                 piece.pair_phase))
                    if high + 1 < end:
                        cut = high + 1 - piece.start
                        remaining.append(Segment(high + 1, end - high - 1, piece.kind, False,
                                                 piece.pixels[cut:] if piece.pixels else None,
                                                 (piece.pair_phase + cut) & 1))
                pieces = remaining
            result.extend(pieces)
        self.segments = sorted((g for g in result if g.length > 0), key=lambda g: g.start)

    # Register reads

    def expect_read(self, command, time):
        address = command.address & 0x7F
        if self.in_reset(time):
            raise ScenarioError(f"read at {time} during rst_n")
        if address == ADDR_ID:
            return Read(CHIP_ID, 0xFFFF, CHIP_ID)
        if address in RESET_VALUES:
            value = self.registers_at(time)[address]
            return Read(read_value(address, value), 0xFFFF, read_alternative(address, value))
        # Status is copied at the third rising edge of the transfer
        time = command.cycle + SPI_STATUS_SAMPLE
        if address == ADDR_STATUS:
            value, mask = self.flags.expect(time)
            return Read(value, mask, value)
        if address in (ADDR_LINE_CYCLES, ADDR_FETCH_LATENCY):
            return self.counter_read(address, time)
        if address == ADDR_FRAME_COUNT:
            if self.video_held(time):
                return Read(0, 0xFFFF, 0)
            last_reset = max([start for start, _ in self.resets if start <= time], default=-1)
            if any(last_reset < start <= time for start, _ in self.video_resets):
                return Read(0, 0, 0)
            starts = [t for t in self.frame_starts if last_reset < t <= time]
            if any(time - CROSSING_MARGIN <= t for t in starts):
                return Read(0, 0, 0)
            count = len(starts) & 0xFFFF
            return Read(count, 0xFFFF, count)
        return Read(0, 0xFFFF, 0)

    # Performance counters

    def frame_regular(self, frame):
        """Whether a frame keeps every source timing rule, so that the counter bounds hold."""
        s = frame.settings
        low, high = legal_delay_range(s.width, s.period)
        if frame.cut is not None or frame.black_from is not None or not low <= s.delay <= high:
            return False
        for stream in MODE_STREAMS[s.mode]:
            source = frame.sources.get(stream)
            if source is None or len(source.lines) < s.height or any(f != "kept" for f in source.fate):
                return False
            for k in range(s.height):
                if source.first[k] < source.start + k * s.period \
                        or source.last[k] > frame.start + k * s.period + s.width + 32:
                    return False
        return True

    def quiet(self, frame, y):
        """No source word can be waiting for a RAM while output line y is fetched."""
        number = min(y + 5, frame.settings.height - 1)
        end = self.latest_done(frame, y)
        for stream, source in frame.sources.items():
            cycles = self.sample_cycles[stream]
            following = bisect.bisect_right(cycles, source.last[number])
            if following < len(cycles) and cycles[following] <= end:
                return False
        return True

    def line_bounds(self, frame, y):
        """Bounds on the LINE_CYCLES count of output line y of a regular frame, and whether
        the line surely holds a tile whose requests are all served in their first cycle."""
        s = frame.settings
        pairs = s.width // 2
        low = pairs + PIPE_TAIL + (1 if s.mode == MODE_CONVERT else 0)
        high = 3 * pairs + PIPE_TAIL
        variants = [None]
        if s.mode == MODE_CONVERT:
            state, vectors = frame.rows[y >> 3]
            variants = {"used": [vectors], "open": [vectors, None]}.get(state, [None])
        costs = [line_cost(s, vectors, y, with_b) for vectors in variants for with_b in (False, True)]
        if any(c is None for c in costs):
            return low, high, False
        totals = [sum(c) + PIPE_TAIL for c in costs]
        if not self.quiet(frame, y):
            return min(totals), high, False
        return min(totals), max(totals), all(1 in c for c in costs)

    def counter_read(self, address, time):
        """LINE_CYCLES or FETCH_LATENCY as a range over the lines counted since the last clear."""
        last_clear = max([c for c in self.clears if c <= time], default=0)
        if self.core_held(time):
            return Read(0, 0xFFFF, 0, ranged=True)
        if any(last_clear - CROSSING_MARGIN <= start <= time for start, _ in self.core_resets):
            return Read(0, 0, 0)
        limit = FETCH_LATENCY if address == ADDR_FETCH_LATENCY else 0xFFFF
        low = high = 0
        for frame in self.frames:
            s = frame.settings
            if s.mode == MODE_IDLE or frame.start > time + CROSSING_MARGIN:
                continue
            regular = self.frame_regular(frame)
            end = frame.cut if frame.cut is not None else frame.output_end()
            for y in range(s.height):
                if regular:
                    start, done = self.earliest_start(frame, y), self.latest_done(frame, y)
                    line_low, line_high, conflict_free = self.line_bounds(frame, y)
                else:
                    start, done = frame.start, end + CORE_LINE_LATENCY
                    line_low, line_high, conflict_free = 0, 0xFFFF, False
                if done < last_clear - CROSSING_MARGIN or start > time + CROSSING_MARGIN:
                    continue
                sure = regular and start >= last_clear + CROSSING_MARGIN and done + CROSSING_MARGIN <= time
                if address == ADDR_FETCH_LATENCY:
                    high = FETCH_LATENCY
                    if sure and conflict_free:
                        low = FETCH_LATENCY
                else:
                    high = max(high, line_high)
                    if sure:
                        low = max(low, line_low)
        return Read(low, 0xFFFF, min(high, limit), ranged=True)


def expected(scenario):
    model = ChipModel(scenario)
    model.run()
    return model


# Outcomes left open

def segment_key(segment):
    return (segment.start, segment.length, segment.kind, segment.frame_start,
            tuple(segment.pixels) if segment.pixels else None, segment.pair_phase)


def segment_end(segment):
    return segment.start + segment.length


def merge_reads(first, second):
    """A read that the two outcomes predict alike is kept; otherwise only what they share is compared."""
    if first == second:
        return first
    if first.ranged or second.ranged:
        lows = [first.expect, second.expect]
        highs = [first.alternative if first.ranged else first.expect,
                 second.alternative if second.ranged else second.expect]
        return Read(min(lows), 0xFFFF, max(highs), ranged=True)
    mask = first.mask & second.mask & ~(first.expect ^ second.expect) & ~(first.alternative ^ second.alternative)
    return Read(first.expect, mask & 0xFFFF, first.alternative)


def expected_open(scenario, choices):
    """Expected output where writes may take effect at either of two frame starts. choices maps
    a command index to the write's effect cycle in the outcome where it is taken and in the one
    where it is missed. The bench then accepts either outcome over the cycles where the two differ,
    as one choice segment whose alternatives are whole segment lists."""
    for index, (taken, _) in choices.items():
        scenario.commands[index].effect = taken
    base = expected(scenario)
    base_keys = {segment_key(g) for g in base.segments}
    windows = []
    for index, (taken, missed) in choices.items():
        scenario.commands[index].effect = missed
        variant = expected(scenario)
        scenario.commands[index].effect = taken
        variant_keys = {segment_key(g) for g in variant.segments}
        differing = [g for g in base.segments if segment_key(g) not in variant_keys] \
            + [g for g in variant.segments if segment_key(g) not in base_keys]
        for number, read in variant.reads.items():
            base.reads[number] = merge_reads(base.reads[number], read)
        if not differing:
            continue

        # Widen the window until no segment of either outcome crosses its edges
        low = min(g.start for g in differing)
        high = max(segment_end(g) for g in differing)
        widened = True
        while widened:
            widened = False
            for g in base.segments + variant.segments:
                if g.start < high and segment_end(g) > low and (g.start < low or segment_end(g) > high):
                    low, high = min(low, g.start), max(high, segment_end(g))
                    widened = True
        if any(low < w_high and high > w_low for w_low, w_high, _ in windows):
            raise ScenarioError(f"{scenario.name}: open outcomes overlap around cycle {low}")
        if high - low > 0xFFFF:
            raise ScenarioError(f"{scenario.name}: open outcome from cycle {low} is too long")
        inside = [[g for g in outcome.segments if low <= g.start < high] for outcome in (base, variant)]
        windows.append((low, high, inside))

    kept = [g for g in base.segments if not any(low <= g.start < high for low, high, _ in windows)]
    choices_made = [Segment(low, high - low, KIND_CHOICE, alternatives=tuple(inside)) for low, high, inside in windows]
    base.segments = sorted(kept + choices_made, key=lambda g: g.start)
    return base
