"""Grebe-BTC command model"""

import grebe_arith as arith

SEGMENT_PIXELS = 256
FLATTEN_BEATS = 128
DEFAULT_LEVELS = 4
LEVEL_CHOICES = (4, 6)
WORD_MASK = (1 << 64) - 1
COUNTER_MASK = (1 << 32) - 1

OPCODE_SPAN, OPCODE_PUSH, OPCODE_POP, OPCODE_FLATTEN = 0, 1, 2, 3

REGISTER_ID = 0x00
REGISTER_CONTROL = 0x01
REGISTER_STATUS = 0x02
REGISTER_SPANS = 0x03
REGISTER_PIXELS = 0x04
REGISTER_LEVEL_OPS = 0x05
REGISTER_FLATTENS = 0x06
REGISTER_ERRORS = 0x07
REGISTER_HAZARD_HOLDS = 0x08
REGISTER_OUT_STALLS = 0x09
REGISTER_STACK_LEVELS = 0x0B

ID_VALUE = 0x47524542
CONTROL_PAUSE = 1 << 0
CONTROL_KEEP_PAGE = 1 << 1
CONTROL_STOP_ON_ERROR = 1 << 2
STATUS_ERROR_STOPPED = 1 << 5

COUNTERS = (
    REGISTER_SPANS, REGISTER_PIXELS, REGISTER_LEVEL_OPS, REGISTER_FLATTENS,
    REGISTER_ERRORS, REGISTER_HAZARD_HOLDS, REGISTER_OUT_STALLS,
)

# These depend on cycle timing, which the model does not keep
TIMED_REGISTERS = (REGISTER_HAZARD_HOLDS, REGISTER_OUT_STALLS)
TIMED_STATUS_BITS = 0x18

# Input states
EXPECT_HEADER = "header"
EXPECT_PIXELS = "pixels"
DROP_TO_LAST = "drop to last"
DROP_TO_MARKER = "drop to marker"


def pixel(c, m, y, k, shape=255, opacity=255):
    return c | m << 8 | y << 16 | k << 24 | shape << 32 | opacity << 40


def header_beat(opcode, x=0, length=0, mode=0, opacity=255, isolated=False, knockout=False):
    return (opcode | x << 8 | length << 16 | mode << 32 | opacity << 40
            | int(isolated) << 48 | int(knockout) << 49 | 1 << 63)


def pixel_beat(even=0, odd=0):
    return even | odd << 64


def span_beats(x, pixels, mode=0, opacity=255):
    """Return the (data, last) beats of a well-formed span."""
    beats = [header_beat(OPCODE_SPAN, x, len(pixels), mode, opacity)]
    pairs = {}
    for offset, value in enumerate(pixels):
        pairs.setdefault((x + offset) // 2, [0, 0])[(x + offset) % 2] = value
    for pair in sorted(pairs):
        beats.append(pixel_beat(*pairs[pair]))
    return [(data, index == len(beats) - 1) for index, data in enumerate(beats)]


class Compositor:
    def __init__(self, levels=DEFAULT_LEVELS):
        if levels not in LEVEL_CHOICES:
            raise ValueError("the stack has 4 or 6 levels, not %r" % (levels,))
        self.maximum_depth = levels
        self.levels = [[0] * SEGMENT_PIXELS for _ in range(levels)]
        self.output = []
        self.core_reset()

    # Reset and registers

    def core_reset(self):
        self.levels[0] = [0] * SEGMENT_PIXELS
        self.depth = 1
        self.isolated = [False] * self.maximum_depth
        self.knockout = [False] * self.maximum_depth
        self.backdrop_level = [None] * self.maximum_depth
        self.control = 0
        self.error_stopped = False
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.span = None

        # The rest of a span cut by the reset carries marker 0 and is dropped
        self.state = DROP_TO_MARKER

    def read_reg(self, address):
        if address == REGISTER_ID:
            return ID_VALUE
        if address == REGISTER_CONTROL:
            return self.control
        if address == REGISTER_STATUS:
            return self.depth | (STATUS_ERROR_STOPPED if self.error_stopped else 0)

        # The four-level block leaves STACK_LEVELS unlisted, so there it reads 0
        if address == REGISTER_STACK_LEVELS and self.maximum_depth != DEFAULT_LEVELS:
            return self.maximum_depth
        return self.counters.get(address, 0)

    def write_reg(self, address, value):
        if address == REGISTER_CONTROL:
            self.control = value & (CONTROL_PAUSE | CONTROL_KEEP_PAGE | CONTROL_STOP_ON_ERROR)
            if not value & CONTROL_PAUSE:
                self.error_stopped = False
        elif address in self.counters:
            self.counters[address] = 0

    def count(self, register, amount=1):
        self.counters[register] = (self.counters[register] + amount) & COUNTER_MASK

    # Pause the input on an error while stop_on_error is set, and record the
    # stop in STATUS. Beats go on through the model, which has no cycles, as
    # they do in the block once the pause is cleared.
    def error(self):
        self.count(REGISTER_ERRORS)
        if self.control & CONTROL_STOP_ON_ERROR:
            self.control |= CONTROL_PAUSE
            self.error_stopped = True

    def stack_word(self, level, x):
        return self.levels[level][x]

    # Input beats

    def beat(self, data, last):
        data &= (1 << 128) - 1
        marker = (data >> 63) & 1

        if self.state == DROP_TO_MARKER:
            if not marker:
                return
            self.state = EXPECT_HEADER

        if self.state == DROP_TO_LAST:
            if last:
                self.state = EXPECT_HEADER
            return

        if self.state == EXPECT_PIXELS:
            self.paint_beat(data, last)
            return

        if not marker:
            self.error()
            self.state = DROP_TO_MARKER
            return
        self.decode_header(data, last)

    def decode_header(self, data, last):
        opcode = data & 3
        if opcode == OPCODE_SPAN:
            self.start_span(data, last)
            return

        # Run a one-beat command, then drop up to its last beat
        if opcode == OPCODE_PUSH:
            performed = self.push(bool((data >> 48) & 1), bool((data >> 49) & 1))
        elif opcode == OPCODE_POP:
            performed = self.pop((data >> 32) & 15, (data >> 40) & 255)
        else:
            performed = self.flatten()

        # Count one error a command, so a dropped command without last counts once
        if not performed or not last:
            self.error()
        self.state = EXPECT_HEADER if last else DROP_TO_LAST

    # Spans

    def start_span(self, data, last):
        x = (data >> 8) & 255
        length = (data >> 16) & 511
        if length == 0 or x + length > SEGMENT_PIXELS:
            self.error()
            self.state = EXPECT_HEADER if last else DROP_TO_LAST
            return

        self.count(REGISTER_SPANS)
        if last:
            self.error()
            self.state = EXPECT_HEADER
            return
        self.span = {
            "next": x,
            "end": x + length,
            "mode": (data >> 32) & 15,
            "opacity": (data >> 40) & 255,
        }
        self.state = EXPECT_PIXELS

    def paint_beat(self, data, last):
        span = self.span
        pair = span["next"] // 2
        for half in range(2):
            x = 2 * pair + half
            if span["next"] <= x < span["end"]:
                source = (data >> (64 * half)) & ((1 << 48) - 1)
                self.paint_pixel(x, source, span["mode"], span["opacity"])
        span["next"] = 2 * pair + 2

        # Close the span on its last pixel or on an early last beat
        finished = span["next"] >= span["end"]
        if finished and last:
            self.state = EXPECT_HEADER
        elif finished:
            self.error()
            self.state = DROP_TO_LAST
        elif last:
            self.error()
            self.state = EXPECT_HEADER
        if self.state != EXPECT_PIXELS:
            self.span = None

    def paint_pixel(self, x, source, mode, opacity):
        level = self.depth - 1
        previous = self.levels[level][x]
        knockout = self.knockout[level]
        backdrop = self.initial_backdrop(level, x) if knockout else previous
        self.levels[level][x] = arith.lane_word(
            arith.SPAN, mode, opacity, knockout, self.isolated[level],
            source, previous, backdrop, 0)
        self.count(REGISTER_PIXELS)

    def initial_backdrop(self, level, x):
        source_level = self.backdrop_level[level]
        return 0 if source_level is None else self.levels[source_level][x]

    # Level operations

    def push(self, isolated, knockout):
        if self.depth == self.maximum_depth:
            return False
        parent = self.depth - 1
        level = self.depth

        # Find the level that holds the initial backdrop
        if isolated:
            source_level = None
        elif self.knockout[parent]:
            source_level = self.backdrop_level[parent]
        else:
            source_level = parent
        self.isolated[level] = isolated
        self.knockout[level] = knockout
        self.backdrop_level[level] = source_level

        for x in range(SEGMENT_PIXELS):
            self.levels[level][x] = arith.lane_word(
                arith.PUSH, 0, 0, knockout, isolated,
                0, 0, self.initial_backdrop(level, x), 0)
        self.depth += 1
        self.count(REGISTER_LEVEL_OPS)
        return True

    def pop(self, mode, opacity):
        if self.depth == 1:
            return False
        child = self.depth - 1
        parent = child - 1
        knockout = self.knockout[parent]
        isolated = self.isolated[child]

        # Leave the child's words in place, because the next push overwrites them
        for x in range(SEGMENT_PIXELS):
            previous = self.levels[parent][x]
            backdrop = self.initial_backdrop(parent, x) if knockout else previous
            self.levels[parent][x] = arith.lane_word(
                arith.POP, mode, opacity, knockout, isolated,
                0, previous, backdrop, self.levels[child][x])

        self.isolated[child] = False
        self.knockout[child] = False
        self.backdrop_level[child] = None
        self.depth -= 1
        self.count(REGISTER_LEVEL_OPS)
        return True

    def flatten(self):
        if self.depth != 1:
            return False
        page = self.levels[0]

        # Send premultiplied CMYK, which is the page over white paper
        for index in range(FLATTEN_BEATS):
            even = page[2 * index] & 0xFFFF_FFFF
            odd = page[2 * index + 1] & 0xFFFF_FFFF
            self.output.append((even | odd << 32, index == FLATTEN_BEATS - 1))

        if not self.control & CONTROL_KEEP_PAGE:
            self.levels[0] = [0] * SEGMENT_PIXELS
        self.count(REGISTER_FLATTENS)
        return True
