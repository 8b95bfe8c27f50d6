"""Grebe-BTC model tests"""

import math
import os
import random
import subprocess
import sys
import time
import traceback
from fractions import Fraction

import grebe_arith as arith
import grebe_model as model

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def fresh():
    return model.Compositor()


def send(compositor, beats):
    for data, last in beats:
        compositor.beat(data, last)


def paint_page(compositor, color, shape=255, opacity=255, mode=arith.NORMAL, constant=255):
    send(compositor, model.span_beats(0, [model.pixel(*color, shape, opacity)] * 256, mode, constant))


def channels(word):
    return arith.unpack_word(word)


# Arithmetic against exact and floating-point references

@check
def multiply_rounding():
    half = Fraction(1, 2)
    for a in range(256):
        for b in range(256):
            expected = math.floor(Fraction(a * b, 255) + half)
            assert arith.mul(a, b) == expected, "mul(%d, %d) = %d, expected %d" % (a, b, arith.mul(a, b), expected)


@check
def reciprocal_table():
    assert len(arith.RECIP) == 256 and arith.RECIP[0] == 0
    for d in range(1, 256):
        expected = math.floor(Fraction(65280, d) + Fraction(1, 2))
        assert arith.RECIP[d] == expected, "R[%d] = %d, expected %d" % (d, arith.RECIP[d], expected)
        assert abs(arith.RECIP[d] - 65280.0 / d) <= 1, "R[%d] off the float reference" % d
        assert arith.RECIP[d] < 1 << 16

    # Check div on the range that un-premultiply and the dodge and burn use
    for d in range(1, 256):
        for n in range(d + 1):
            assert abs(arith.div(n, d) - 255.0 * n / d) <= 1, "div(%d, %d) = %d" % (n, d, arith.div(n, d))
    assert arith.unpremultiply(200, 0) == 0


@check
def square_root_table():
    assert len(arith.SQRT) == 256
    for i in range(256):
        value = arith.SQRT[i]
        assert max(0, 2 * value - 1) ** 2 <= 1020 * i < (2 * value + 1) ** 2, "S[%d] = %d is not nearest" % (i, value)
        assert abs(value - math.sqrt(255.0 * i)) <= 1, "S[%d] off the float reference" % i


def separable_reference(mode, b, s):
    if mode == arith.NORMAL:
        return s
    if mode == arith.MULTIPLY:
        return b * s
    if mode == arith.SCREEN:
        return b + s - b * s
    if mode == arith.OVERLAY:
        return separable_reference(arith.HARD_LIGHT, s, b)
    if mode == arith.DARKEN:
        return min(b, s)
    if mode == arith.LIGHTEN:
        return max(b, s)
    if mode == arith.COLOR_DODGE:
        if b == 0:
            return 0.0
        return 1.0 if b >= 1 - s else b / (1 - s)
    if mode == arith.COLOR_BURN:
        if b == 1:
            return 1.0
        return 0.0 if 1 - b >= s else 1 - (1 - b) / s
    if mode == arith.HARD_LIGHT:
        if s <= 0.5:
            return 2 * b * s
        return separable_reference(arith.SCREEN, b, 2 * s - 1)
    if mode == arith.SOFT_LIGHT:
        if s <= 0.5:
            return b - (1 - 2 * s) * b * (1 - b)
        d = math.sqrt(b) if b > 0.25 else ((16 * b - 12) * b + 4) * b
        return b + (2 * s - 1) * (d - b)
    if mode == arith.DIFFERENCE:
        return abs(b - s)
    return b + s - 2 * b * s


SEPARABLE_TOLERANCE = 1


@check
def separable_blend_reference():
    for mode in range(12):
        function = arith.SEPARABLE[mode]
        for b in range(256):
            for s in range(256):
                value = function(b, s)
                expected = 255 * separable_reference(mode, b / 255, s / 255)
                assert 0 <= value <= 255 and abs(value - expected) <= SEPARABLE_TOLERANCE, \
                    "%s(%d, %d) = %d, float %.2f" % (arith.MODE_NAMES[mode], b, s, value, expected)

    # Complement CMYK channels around each function
    assert arith.blend(arith.MULTIPLY, (0, 0, 0, 0), (10, 20, 30, 40)) == (10, 20, 30, 40)
    assert arith.blend(arith.DARKEN, (100, 0, 50, 9), (20, 30, 60, 0)) == (100, 30, 60, 9)


def reference_lum(color):
    return 0.3 * color[0] + 0.59 * color[1] + 0.11 * color[2]


def reference_set_lum(color, luminance):
    shift = luminance - reference_lum(color)
    color = [channel + shift for channel in color]
    low = min(color)
    high = max(color)
    if low < 0:
        color = [luminance + (channel - luminance) * luminance / (luminance - low) for channel in color]
    if high > 1:
        color = [luminance + (channel - luminance) * (1 - luminance) / (high - luminance) for channel in color]
    return color


def reference_set_sat(color, saturation):
    high = max(color)
    low = min(color)
    if high == low:
        return [0.0, 0.0, 0.0]
    return [(channel - low) * saturation / (high - low) for channel in color]


def nonseparable_reference(mode, b, s):
    def saturation(color):
        return max(color) - min(color)
    if mode == arith.HUE:
        return reference_set_lum(reference_set_sat(s, saturation(b)), reference_lum(b))
    if mode == arith.SATURATION:
        return reference_set_lum(reference_set_sat(b, saturation(s)), reference_lum(b))
    if mode == arith.COLOR:
        return reference_set_lum(s, reference_lum(b))
    return reference_set_lum(b, reference_lum(s))


# Lum rounded to 8 bits moves the clip point of SetLum near black and white
NONSEPARABLE_TOLERANCE = 10


@check
def nonseparable_blend_reference():
    generator = random.Random(12)
    for mode in range(arith.HUE, arith.LUMINOSITY + 1):
        for _ in range(20000):
            backdrop = tuple(arith.random_byte(generator) for _ in range(4))
            source = tuple(arith.random_byte(generator) for _ in range(4))
            value = arith.blend(mode, backdrop, source)
            rgb_b = [(255 - c) / 255 for c in backdrop[:3]]
            rgb_s = [(255 - c) / 255 for c in source[:3]]
            expected = [255 - 255 * c for c in nonseparable_reference(mode, rgb_b, rgb_s)]
            for i in range(3):
                assert 0 <= value[i] <= 255 and abs(value[i] - expected[i]) <= NONSEPARABLE_TOLERANCE, \
                    "%s(%s, %s) = %s, float %s" % (arith.MODE_NAMES[mode], backdrop, source, value,
                                                   [round(c, 1) for c in expected])

            # Take K from the backdrop, or from the source in Luminosity
            black = source[3] if mode == arith.LUMINOSITY else backdrop[3]
            assert value[3] == black, "%s K = %d" % (arith.MODE_NAMES[mode], value[3])


# Compositing properties

@check
def normal_opaque_source():
    generator = random.Random(3)
    for _ in range(5000):
        source = tuple(generator.randrange(256) for _ in range(4))
        prev = arith.random_stack_word(generator) & ((1 << 56) - 1)
        back = arith.random_stack_word(generator) & ((1 << 56) - 1)
        knockout = generator.randrange(2)
        word = arith.lane_word(arith.SPAN, arith.NORMAL, 255, knockout, 0,
                               model.pixel(*source), prev, back if knockout else prev, 0)
        assert channels(word)[:4] == source and channels(word)[arith.ALPHA] == 255, \
            "Normal opaque %s over %016x gives %016x" % (source, prev, word)
        assert word >> 56 == 0

    # Give the source in every mode over a transparent backdrop
    for mode in range(16):
        word = arith.lane_word(arith.SPAN, mode, 255, 0, 0, model.pixel(10, 140, 250, 3), 0, 0, 0)
        assert channels(word)[:4] == (10, 140, 250, 3), "%s over transparent" % arith.MODE_NAMES[mode]


@check
def push_words():
    compositor = fresh()
    paint_page(compositor, (10, 20, 30, 40), shape=200, opacity=100)
    page = list(compositor.levels[0])
    assert channels(page[7])[arith.SHAPE] == 200 and channels(page[7])[arith.GROUP_ALPHA] != 0

    # Push an isolated group, then a non-isolated one
    send(compositor, [(model.header_beat(model.OPCODE_PUSH, isolated=True), True)])
    assert compositor.depth == 2
    assert all(word == 0 for word in compositor.levels[1]), "isolated push is not transparent"
    send(compositor, [(model.header_beat(model.OPCODE_POP), True)])
    send(compositor, [(model.header_beat(model.OPCODE_PUSH), True)])
    for x in range(256):
        expected = page[x] & 0x0000_FF00_FFFF_FFFF
        assert compositor.levels[1][x] == expected, \
            "non-isolated push word %016x, expected %016x" % (compositor.levels[1][x], expected)


@check
def empty_group_over_half_alpha():
    # Pop an empty non-isolated group in every mode
    for mode in range(16):
        compositor = fresh()
        paint_page(compositor, (0, 200, 100, 0), opacity=128)
        page = list(compositor.levels[0])
        assert channels(page[0])[arith.ALPHA] == 128
        send(compositor, [(model.header_beat(model.OPCODE_PUSH), True)])
        send(compositor, [(model.header_beat(model.OPCODE_POP, mode=mode, opacity=255), True)])
        assert compositor.levels[0] == page, \
            "%s: page %016x became %016x" % (arith.MODE_NAMES[mode], page[0], compositor.levels[0][0])


YELLOW = (0, 0, 255, 0)
CYAN = (255, 0, 0, 0)
MAGENTA = (0, 255, 0, 0)
BLACK = (0, 0, 0, 255)


@check
def knockout_initial_backdrop():
    compositor = fresh()
    paint_page(compositor, YELLOW)

    # Paint cyan into knockout group K
    send(compositor, [(model.header_beat(model.OPCODE_PUSH, knockout=True), True)])
    paint_page(compositor, CYAN)
    assert channels(compositor.levels[1][9])[:4] == CYAN

    # Push G, which copies K's initial backdrop
    send(compositor, [(model.header_beat(model.OPCODE_PUSH), True)])
    word = channels(compositor.levels[2][9])
    assert word == YELLOW + (0, 255, 0), "G starts as %s, expected yellow" % (word,)

    # Paint half magenta into G and pop it into K
    paint_page(compositor, MAGENTA, constant=128)
    send(compositor, [(model.header_beat(model.OPCODE_POP, mode=arith.NORMAL, opacity=255), True)])
    word = channels(compositor.levels[1][9])
    assert word[:4] == (0, 128, 127, 0) and word[arith.ALPHA] == 255, "K holds %s after the pop" % (word,)
    assert word[arith.GROUP_ALPHA] == 128

    # Pop K onto the page
    send(compositor, [(model.header_beat(model.OPCODE_POP), True)])
    word = channels(compositor.levels[0][9])
    assert word[:4] == (0, 128, 127, 0), "page holds %s" % (word,)

    # Give an isolated group inside K a transparent start
    compositor = fresh()
    paint_page(compositor, YELLOW)
    send(compositor, [(model.header_beat(model.OPCODE_PUSH, knockout=True), True)])
    send(compositor, [(model.header_beat(model.OPCODE_PUSH, isolated=True), True)])
    assert all(word == 0 for word in compositor.levels[2])


@check
def three_level_knockout_pop():
    compositor = fresh()
    paint_page(compositor, YELLOW)
    send(compositor, [(model.header_beat(model.OPCODE_PUSH, knockout=True), True)])
    paint_page(compositor, CYAN)

    # Nest knockout group K2 in K, both over the page
    send(compositor, [(model.header_beat(model.OPCODE_PUSH, knockout=True), True)])
    assert channels(compositor.levels[2][0])[:4] == YELLOW, "K2 did not copy the page"
    paint_page(compositor, BLACK, constant=128)
    word = channels(compositor.levels[2][0])
    assert word[:4] == (0, 0, 127, 128), "K2 holds %s" % (word,)

    # Pop G into K2, reading G, K2 and the page
    send(compositor, [(model.header_beat(model.OPCODE_PUSH), True)])
    assert channels(compositor.levels[3][0])[:4] == YELLOW, "G did not copy the page"
    paint_page(compositor, MAGENTA, constant=128)
    send(compositor, [(model.header_beat(model.OPCODE_POP), True)])
    word = channels(compositor.levels[2][0])
    assert word[:4] == (0, 128, 127, 0), "K2 holds %s after the pop" % (word,)

    # Close K2 and K
    send(compositor, [(model.header_beat(model.OPCODE_POP), True)])
    send(compositor, [(model.header_beat(model.OPCODE_POP), True)])
    assert compositor.depth == 1
    word = channels(compositor.levels[0][0])
    assert word[:4] == (0, 128, 127, 0), "page holds %s" % (word,)


def spec_lum(cmy):
    r, g, b = (255 - c for c in cmy)
    return (77 * r + 151 * g + 28 * b + 128) >> 8


@check
def nonseparable_pops():
    page_color = (200, 50, 0, 10)
    gray = (128, 128, 128, 77)

    # Pop a gray isolated group in Luminosity
    compositor = fresh()
    paint_page(compositor, page_color)
    send(compositor, [(model.header_beat(model.OPCODE_PUSH, isolated=True), True)])
    paint_page(compositor, gray)
    send(compositor, [(model.header_beat(model.OPCODE_POP, mode=arith.LUMINOSITY), True)])
    word = channels(compositor.levels[0][3])
    assert word[3] == 77, "Luminosity pop K = %d, expected the source K" % word[3]
    assert abs(spec_lum(word[:3]) - spec_lum(gray[:3])) <= 1, "Luminosity pop gives %s" % (word,)

    # Pop in Hue, Saturation and Color, which keep the backdrop K
    for mode in (arith.HUE, arith.SATURATION, arith.COLOR):
        compositor = fresh()
        paint_page(compositor, page_color)
        send(compositor, [(model.header_beat(model.OPCODE_PUSH, isolated=True), True)])
        paint_page(compositor, (0, 90, 180, 200))
        send(compositor, [(model.header_beat(model.OPCODE_POP, mode=mode), True)])
        word = channels(compositor.levels[0][3])
        assert word[3] == 10, "%s pop K = %d" % (arith.MODE_NAMES[mode], word[3])
        assert abs(spec_lum(word[:3]) - spec_lum(page_color[:3])) <= 1, \
            "%s pop changes the backdrop luminosity: %s" % (arith.MODE_NAMES[mode], word)


@check
def flatten_output():
    compositor = fresh()
    send(compositor, model.span_beats(0, [model.pixel(x, 255 - x, x // 2, 7, 255, 128) for x in range(256)]))
    page = list(compositor.levels[0])
    send(compositor, [(model.header_beat(model.OPCODE_FLATTEN), True)])
    assert len(compositor.output) == 128
    for index, (data, last) in enumerate(compositor.output):
        assert last == (index == 127)
        assert data == (page[2 * index] & 0xFFFF_FFFF) | (page[2 * index + 1] & 0xFFFF_FFFF) << 32
    assert all(word == 0 for word in compositor.levels[0]), "flatten left the page"
    assert compositor.read_reg(model.REGISTER_FLATTENS) == 1

    # Keep the page with CONTROL.keep_page
    compositor = fresh()
    paint_page(compositor, MAGENTA)
    page = list(compositor.levels[0])
    compositor.write_reg(model.REGISTER_CONTROL, model.CONTROL_KEEP_PAGE)
    send(compositor, [(model.header_beat(model.OPCODE_FLATTEN), True)])
    send(compositor, [(model.header_beat(model.OPCODE_FLATTEN), True)])
    assert compositor.levels[0] == page, "keep_page flatten cleared the page"
    assert compositor.output[:128] == compositor.output[128:]


@check
def protocol_errors():
    pixel = model.pixel(255, 0, 0, 0)

    # Drop a header with marker 0 and beats up to the next marker
    compositor = fresh()
    send(compositor, model.span_beats(0, [pixel]))
    bad_header = model.header_beat(model.OPCODE_SPAN, 2, 2) & ~(1 << 63)
    send(compositor, [(bad_header, False), (model.pixel_beat(pixel, pixel), True)])
    send(compositor, model.span_beats(4, [pixel]))
    assert compositor.read_reg(model.REGISTER_ERRORS) == 1
    assert compositor.read_reg(model.REGISTER_SPANS) == 2
    assert [x for x in range(256) if compositor.levels[0][x]] == [0, 4]

    # Drop spans with length 0 or past the segment
    compositor = fresh()
    send(compositor, [(model.header_beat(model.OPCODE_SPAN, 0, 0), False),
                      (model.header_beat(model.OPCODE_PUSH), False),
                      (model.pixel_beat(pixel, pixel), True)])
    send(compositor, [(model.header_beat(model.OPCODE_SPAN, 200, 57), True)])
    assert compositor.read_reg(model.REGISTER_ERRORS) == 2
    assert compositor.depth == 1 and not any(compositor.levels[0])
    send(compositor, model.span_beats(200, [pixel] * 56))
    assert compositor.read_reg(model.REGISTER_ERRORS) == 2
    assert compositor.read_reg(model.REGISTER_PIXELS) == 56

    # End a span at an early last beat
    compositor = fresh()
    beats = model.span_beats(1, [pixel] * 6)
    send(compositor, [(beats[0][0], False), (beats[1][0], False), (beats[2][0], True)])
    send(compositor, model.span_beats(20, [pixel]))
    assert compositor.read_reg(model.REGISTER_ERRORS) == 1
    assert [x for x in range(256) if compositor.levels[0][x]] == [1, 2, 3, 20]
    assert compositor.read_reg(model.REGISTER_PIXELS) == 4
    assert compositor.read_reg(model.REGISTER_SPANS) == 2

    # Count a span header that carries last
    compositor = fresh()
    send(compositor, [(model.header_beat(model.OPCODE_SPAN, 0, 2), True)])
    send(compositor, [(model.header_beat(model.OPCODE_PUSH), True)])
    assert compositor.read_reg(model.REGISTER_ERRORS) == 1 and compositor.depth == 2

    # Drop beats after a span that misses its last
    compositor = fresh()
    beats = model.span_beats(0, [pixel] * 2)
    send(compositor, [(beats[0][0], False), (beats[1][0], False),
                      (model.header_beat(model.OPCODE_PUSH), False), (0, True)])
    assert compositor.read_reg(model.REGISTER_ERRORS) == 1
    assert compositor.depth == 1 and compositor.read_reg(model.REGISTER_PIXELS) == 2

    # Run a push without last, then drop up to last
    compositor = fresh()
    send(compositor, [(model.header_beat(model.OPCODE_PUSH), False),
                      (model.header_beat(model.OPCODE_PUSH), True)])
    assert compositor.depth == 2 and compositor.read_reg(model.REGISTER_ERRORS) == 1
    assert compositor.read_reg(model.REGISTER_LEVEL_OPS) == 1

    # Drop a push at depth 4 and a pop at depth 1
    compositor = fresh()
    send(compositor, [(model.header_beat(model.OPCODE_POP), True)])
    for _ in range(4):
        send(compositor, [(model.header_beat(model.OPCODE_PUSH), True)])
    assert compositor.depth == 4
    assert compositor.read_reg(model.REGISTER_ERRORS) == 2
    assert compositor.read_reg(model.REGISTER_LEVEL_OPS) == 3

    # Count a dropped push without last once
    send(compositor, [(model.header_beat(model.OPCODE_PUSH), False), (0, True)])
    assert compositor.read_reg(model.REGISTER_ERRORS) == 3

    # Drop a flatten with a group open
    send(compositor, [(model.header_beat(model.OPCODE_FLATTEN), True)])
    assert compositor.output == [] and compositor.read_reg(model.REGISTER_ERRORS) == 4
    assert compositor.read_reg(model.REGISTER_FLATTENS) == 0


@check
def registers():
    compositor = fresh()
    assert compositor.read_reg(model.REGISTER_ID) == 0x47524542
    compositor.write_reg(model.REGISTER_ID, 0)
    assert compositor.read_reg(model.REGISTER_ID) == 0x47524542
    compositor.write_reg(model.REGISTER_CONTROL, 0xFFFF_FFFF)
    assert compositor.read_reg(model.REGISTER_CONTROL) == 7
    assert compositor.read_reg(0x0A) == 0 and compositor.read_reg(0x3F) == 0
    assert compositor.read_reg(model.REGISTER_STATUS) == 1
    send(compositor, [(model.header_beat(model.OPCODE_PUSH), True)])
    assert compositor.read_reg(model.REGISTER_STATUS) == 2

    # Read without clearing, clear on any write
    send(compositor, model.span_beats(0, [model.pixel(1, 2, 3, 4)] * 3))
    assert compositor.read_reg(model.REGISTER_PIXELS) == 3
    assert compositor.read_reg(model.REGISTER_PIXELS) == 3
    compositor.write_reg(model.REGISTER_PIXELS, 0x1234)
    assert compositor.read_reg(model.REGISTER_PIXELS) == 0
    assert compositor.read_reg(model.REGISTER_SPANS) == 1

    # Wrap counters modulo 2^32
    compositor.counters[model.REGISTER_SPANS] = 0xFFFF_FFFF
    send(compositor, model.span_beats(0, [model.pixel(1, 2, 3, 4)]))
    assert compositor.read_reg(model.REGISTER_SPANS) == 0


@check
def stop_on_error():
    pixel = model.pixel(0, 0, 255, 0)
    bad_span = [(model.header_beat(model.OPCODE_SPAN, 4, 0), False), (0, False), (0, True)]

    # Leave pause alone on an error while the bit is 0
    compositor = fresh()
    send(compositor, bad_span)
    assert compositor.read_reg(model.REGISTER_CONTROL) == 0
    assert compositor.read_reg(model.REGISTER_ERRORS) == 1

    # Set pause on an error while the bit is 1, and keep the other bits
    compositor.write_reg(model.REGISTER_CONTROL, model.CONTROL_STOP_ON_ERROR | model.CONTROL_KEEP_PAGE)
    assert compositor.read_reg(model.REGISTER_CONTROL) == 6
    send(compositor, bad_span)
    assert compositor.read_reg(model.REGISTER_CONTROL) == 7
    assert compositor.read_reg(model.REGISTER_ERRORS) == 2

    # Count a second error while paused, and stay paused
    send(compositor, [(model.header_beat(model.OPCODE_POP), True)])
    assert compositor.read_reg(model.REGISTER_CONTROL) == 7
    assert compositor.read_reg(model.REGISTER_ERRORS) == 3

    # Clear pause by a write, then go on
    compositor.write_reg(model.REGISTER_CONTROL, model.CONTROL_STOP_ON_ERROR)
    send(compositor, model.span_beats(9, [pixel]))
    assert compositor.read_reg(model.REGISTER_CONTROL) == 4
    assert compositor.read_reg(model.REGISTER_ERRORS) == 3
    assert [x for x in range(256) if compositor.levels[0][x]] == [9]

    # Clear the bit on a core reset
    compositor.core_reset()
    send(compositor, [(model.header_beat(model.OPCODE_FLATTEN), False), (0, True)])
    assert compositor.read_reg(model.REGISTER_CONTROL) == 0
    assert compositor.read_reg(model.REGISTER_ERRORS) == 1


@check
def error_stopped():
    stopped = model.STATUS_ERROR_STOPPED
    bad_span = [(model.header_beat(model.OPCODE_SPAN, 4, 0), False), (0, True)]

    # Read 0 under a written pause and after an error with the bit at 0
    compositor = fresh()
    compositor.write_reg(model.REGISTER_CONTROL, model.CONTROL_PAUSE | model.CONTROL_STOP_ON_ERROR)
    assert compositor.read_reg(model.REGISTER_STATUS) == 1
    compositor.write_reg(model.REGISTER_CONTROL, model.CONTROL_PAUSE)
    send(compositor, bad_span)
    assert compositor.read_reg(model.REGISTER_STATUS) == 1

    # Set it on an error under a pause that a write set
    compositor.write_reg(model.REGISTER_CONTROL, model.CONTROL_PAUSE | model.CONTROL_STOP_ON_ERROR)
    send(compositor, bad_span)
    assert compositor.read_reg(model.REGISTER_STATUS) == 1 | stopped

    # Keep it over a write with pause at 1, a clear of ERRORS and a second error
    compositor.write_reg(model.REGISTER_CONTROL, model.CONTROL_PAUSE | model.CONTROL_KEEP_PAGE)
    compositor.write_reg(model.REGISTER_ERRORS, 0)
    send(compositor, bad_span)
    assert compositor.read_reg(model.REGISTER_STATUS) == 1 | stopped
    assert compositor.read_reg(model.REGISTER_CONTROL) == model.CONTROL_PAUSE | model.CONTROL_KEEP_PAGE

    # Clear it with pause, and leave it clear after errors with the bit at 0
    compositor.write_reg(model.REGISTER_CONTROL, model.CONTROL_KEEP_PAGE)
    assert compositor.read_reg(model.REGISTER_STATUS) == 1
    send(compositor, bad_span)
    assert compositor.read_reg(model.REGISTER_STATUS) == 1

    # Set it on a stop with pause at 0, beside the depth, then clear it by a core reset
    compositor.write_reg(model.REGISTER_CONTROL, model.CONTROL_STOP_ON_ERROR)
    for _ in range(4):
        send(compositor, [(model.header_beat(model.OPCODE_PUSH), True)])
    assert compositor.read_reg(model.REGISTER_STATUS) == 4 | stopped
    compositor.core_reset()
    assert compositor.read_reg(model.REGISTER_STATUS) == 1
    assert compositor.read_reg(model.REGISTER_CONTROL) == 0

    # Leave STATUS read-only
    compositor.write_reg(model.REGISTER_STATUS, 0xFFFF_FFFF)
    assert compositor.read_reg(model.REGISTER_STATUS) == 1


@check
def reset_resync():
    compositor = fresh()
    pixel = model.pixel(0, 255, 0, 0)
    paint_page(compositor, YELLOW)
    compositor.write_reg(model.REGISTER_CONTROL, model.CONTROL_KEEP_PAGE)
    send(compositor, [(model.header_beat(model.OPCODE_PUSH, knockout=True), True)])
    beats = model.span_beats(0, [pixel] * 10)
    send(compositor, beats[:2])

    # Reset in mid-span
    compositor.core_reset()
    assert compositor.depth == 1 and not any(compositor.levels[0])
    assert compositor.read_reg(model.REGISTER_CONTROL) == 0
    assert all(compositor.read_reg(address) == 0 for address in model.COUNTERS)
    assert not any(compositor.knockout)

    # Drop the cut span's beats, then take the next header
    send(compositor, beats[2:])
    assert compositor.read_reg(model.REGISTER_ERRORS) == 0 and not any(compositor.levels[0])
    send(compositor, model.span_beats(5, [pixel]))
    assert [x for x in range(256) if compositor.levels[0][x]] == [5]
    assert compositor.read_reg(model.REGISTER_SPANS) == 1 and compositor.read_reg(model.REGISTER_ERRORS) == 0

    # Take a header straight after a reset
    compositor.core_reset()
    send(compositor, [(model.header_beat(model.OPCODE_PUSH), True)])
    assert compositor.depth == 2 and compositor.read_reg(model.REGISTER_LEVEL_OPS) == 1


# Six-level stack

def command(compositor, opcode, **fields):
    send(compositor, [(model.header_beat(opcode, **fields), True)])


@check
def six_level_depth():
    compositor = model.Compositor(6)
    assert compositor.read_reg(model.REGISTER_STATUS) == 1

    # Push to depth 6, then once more
    for depth in range(2, 7):
        command(compositor, model.OPCODE_PUSH, isolated=depth % 2 == 0, knockout=depth % 3 == 0)
        assert compositor.read_reg(model.REGISTER_STATUS) == depth, "STATUS after push %d" % (depth - 1)
    assert compositor.read_reg(model.REGISTER_ERRORS) == 0
    command(compositor, model.OPCODE_PUSH)
    assert compositor.depth == 6, "a push at depth 6 ran"
    assert compositor.read_reg(model.REGISTER_ERRORS) == 1
    assert compositor.read_reg(model.REGISTER_LEVEL_OPS) == 5

    # Refuse a flatten at every depth on the way back to 1
    for depth in range(6, 1, -1):
        command(compositor, model.OPCODE_FLATTEN)
        assert compositor.output == [], "flatten ran at depth %d" % depth
        command(compositor, model.OPCODE_POP)
        assert compositor.read_reg(model.REGISTER_STATUS) == depth - 1
    command(compositor, model.OPCODE_POP)
    assert compositor.depth == 1
    assert compositor.read_reg(model.REGISTER_ERRORS) == 7
    assert compositor.read_reg(model.REGISTER_LEVEL_OPS) == 10
    command(compositor, model.OPCODE_FLATTEN)
    assert len(compositor.output) == 128

    # Keep the four-level limit on the default model
    compositor = fresh()
    for _ in range(4):
        command(compositor, model.OPCODE_PUSH)
    assert compositor.depth == 4 and compositor.read_reg(model.REGISTER_ERRORS) == 1

    # Take only the two built depths
    for levels in (0, 3, 5, 8):
        try:
            model.Compositor(levels)
        except ValueError:
            continue
        raise AssertionError("a model with %d levels was built" % levels)


@check
def stack_levels_register():
    four = fresh()
    six = model.Compositor(6)
    assert four.read_reg(model.REGISTER_STACK_LEVELS) == 0
    assert six.read_reg(model.REGISTER_STACK_LEVELS) == 6

    # Ignore writes, pushes and resets
    for compositor in (four, six):
        compositor.write_reg(model.REGISTER_STACK_LEVELS, 0x1234)
        command(compositor, model.OPCODE_PUSH)
        compositor.core_reset()
        compositor.write_reg(model.REGISTER_STACK_LEVELS, 0)
        assert compositor.read_reg(model.REGISTER_ID) == model.ID_VALUE
        for address in (0x0A, 0x0C, 0x10, 0x20, 0x3F):
            assert compositor.read_reg(address) == 0, "address 0x%02X reads nonzero" % address
    assert four.read_reg(model.REGISTER_STACK_LEVELS) == 0
    assert six.read_reg(model.REGISTER_STACK_LEVELS) == 6


def level_color(level):
    return (20 + 40 * level, 230 - 40 * level, 60 + 30 * level, 11 * level)


def expected_backdrop(flags, level):
    """Walk down from a pushed level to the level that holds its initial backdrop, or None."""
    isolated, _ = flags[level]
    if isolated:
        return None
    parent = level - 1
    while parent > 0 and flags[parent][1]:
        if flags[parent][0]:
            return None
        parent -= 1
    return parent


def flag_patterns():
    """Every knockout pattern of levels 1 to 5, with no isolated group and with one."""
    for isolated_shift in (None, 0, 1, 2, 3, 4):
        for knockout_bits in range(32):
            if isolated_shift is not None and knockout_bits % 5 != isolated_shift:
                continue
            isolated_bits = 0 if isolated_shift is None else 1 << isolated_shift
            yield [(False, False)] + [(isolated_bits >> level & 1 == 1, knockout_bits >> level & 1 == 1)
                                      for level in range(5)]


@check
def six_level_backdrops():
    half_magenta = model.pixel(0, 255, 0, 0, 255, 128)
    sources_seen = set()
    for flags in flag_patterns():
        compositor = model.Compositor(6)
        send(compositor, model.span_beats(0, [model.pixel(*level_color(0))]))
        send(compositor, model.span_beats(255, [model.pixel(*level_color(0))]))
        for level in range(1, 6):
            isolated, knockout = flags[level]
            command(compositor, model.OPCODE_PUSH, isolated=isolated, knockout=knockout)

            # Check the start words against the walked-down level
            source = expected_backdrop(flags, level)
            sources_seen.add((level, source))
            for x in (0, 255):
                word = compositor.levels[level][x]
                expected = 0 if source is None else compositor.levels[source][x] & 0x0000_FF00_FFFF_FFFF
                assert word == expected, "flags %s: level %d x %d starts %016x, expected %016x from level %s" % (
                    flags, level, x, word, expected, source)

            # Paint half magenta twice, which a knockout group takes only once
            send(compositor, model.span_beats(1, [half_magenta]))
            once = compositor.levels[level][1]
            send(compositor, model.span_beats(1, [half_magenta]))
            assert (compositor.levels[level][1] == once) == knockout, \
                "flags %s: level %d repainted as if knockout were %s" % (flags, level, not knockout)

            # Mark the level for the groups above it
            send(compositor, model.span_beats(0, [model.pixel(*level_color(level))]))
            send(compositor, model.span_beats(255, [model.pixel(*level_color(level))]))
        assert compositor.depth == 6

    # See that every level took its backdrop from every level below it, and from none
    assert len(sources_seen) == 2 + 3 + 4 + 5 + 6, "patterns miss some backdrops: %s" % sorted(sources_seen, key=str)


@check
def six_level_knockout_pop():
    compositor = model.Compositor(6)
    paint_page(compositor, YELLOW)

    # Nest knockout groups K1 to K5, each over the page
    for level in range(1, 6):
        command(compositor, model.OPCODE_PUSH, knockout=True)
        assert channels(compositor.levels[level][0])[:4] == YELLOW, "K%d did not copy the page" % level
        paint_page(compositor, CYAN)
    paint_page(compositor, BLACK, constant=128)
    word = channels(compositor.levels[5][0])
    assert word[:4] == (0, 0, 127, 128), "K5 holds %s" % (word,)

    # Pop K5 into K4, which composites against the page
    command(compositor, model.OPCODE_POP)
    word = channels(compositor.levels[4][0])
    assert word[:4] == (0, 0, 127, 128), "K4 holds %s after the pop" % (word,)

    # Put G at depth 6 under K4 and pop it in
    command(compositor, model.OPCODE_PUSH)
    assert channels(compositor.levels[5][0])[:4] == YELLOW, "G did not copy the page"
    paint_page(compositor, MAGENTA, constant=128)
    command(compositor, model.OPCODE_POP)
    word = channels(compositor.levels[4][0])
    assert word[:4] == (0, 128, 127, 0), "K4 holds %s after G" % (word,)

    # Close K4 to K1
    for _ in range(4):
        command(compositor, model.OPCODE_POP)
    assert compositor.depth == 1
    word = channels(compositor.levels[0][0])
    assert word[:4] == (0, 128, 127, 0), "page holds %s" % (word,)


@check
def four_levels_within_six():
    generator = random.Random(8)
    four = fresh()
    six = model.Compositor(6)
    for _ in range(150):
        choice = generator.random()
        if choice < 0.6:
            length = generator.randrange(1, 17)
            x = generator.randrange(0, 257 - length)
            beats = model.span_beats(x, [arith.random_pixel(generator) for _ in range(length)],
                                     generator.randrange(16), arith.random_byte(generator))
        elif choice < 0.75 and four.depth < 4:
            beats = [(model.header_beat(model.OPCODE_PUSH, isolated=generator.random() < 0.4,
                                        knockout=generator.random() < 0.4), True)]
        elif choice < 0.9:
            beats = [(model.header_beat(model.OPCODE_POP, mode=generator.randrange(16),
                                        opacity=arith.random_byte(generator)), True)]
        else:
            beats = [(model.header_beat(model.OPCODE_FLATTEN), True)]
        send(four, beats)
        send(six, beats)
    assert four.levels == six.levels[:4] and four.output == six.output and len(four.output) > 0
    for address in range(64):
        if address != model.REGISTER_STACK_LEVELS:
            assert four.read_reg(address) == six.read_reg(address), "address 0x%02X differs" % address


VECTOR_WIDTHS = (1, 1, 2, 1, 1, 12, 16, 16, 16, 16)


@check
def lane_vectors():
    path = os.path.join(build_folder(), "test_vectors.hex")
    arith.write_vectors(480, 5, path)
    seen = set()
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert len(lines) == 480
    for line in lines:
        fields = line.split(" ")
        assert tuple(len(field) for field in fields) == VECTOR_WIDTHS, "bad field widths: %s" % line
        op, mode, opacity, knockout, isolated, pixel, prev, back, child, expected = (int(f, 16) for f in fields)
        assert arith.lane_word(op, mode, opacity, knockout, isolated, pixel, prev, back, child) == expected
        if op != arith.PUSH and not knockout:
            assert back == prev
        seen.add((op, mode, knockout, isolated))
    assert len(seen) == 3 * 16 * 4, "vectors miss some op, mode and flag combinations"


@check
def model_speed():
    compositor = fresh()
    beats = model.span_beats(0, [model.pixel(30, 60, 90, 120, 200, 150)] * 256, arith.SOFT_LIGHT, 200)
    start = time.perf_counter()
    send(compositor, beats)
    rate = 256 / (time.perf_counter() - start)
    print("  %.0f pixels per second" % rate)
    assert rate >= 2000, "model paints only %.0f pixels per second" % rate


def build_folder():
    folder = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "build", "model"))
    os.makedirs(folder, exist_ok=True)
    return folder


# Deliberate faults, each with the checks that must catch it

def plan_set_saturation(color, target):
    high = max(color)
    low = min(color)
    if high == low:
        return (0, 0, 0)
    scale = min(255, (target * arith.RECIP[high - low] + 128) >> 8)
    return tuple(target if c == high else 0 if c == low else arith.mul(c - low, scale) for c in color)


# Round the cubic's terms to 8 bits before scaling them by 12 and 16
def rounded_soft_cubic(b):
    u = arith.mul(b, b)
    v = arith.mul(u, b)
    return arith.clamp(16 * v - 12 * u + 4 * b)


def luminosity_keeps_backdrop_black(original):
    def blend_nonseparable(mode, backdrop, source):
        result = original(mode, backdrop, source)
        return result[:3] + (backdrop[3],)
    return blend_nonseparable


# Slow only the painted pixels, because the pushes of the six-level checks
# would otherwise take the faulty run past twenty minutes
def slow_lane_word(original):
    def lane_word(*arguments):
        if arguments[0] == arith.SPAN:
            time.sleep(0.001)
        return original(*arguments)
    return lane_word


def patch_reset(original):
    def core_reset(self):
        original(self)
        self.state = model.EXPECT_HEADER
    return core_reset


def patch_count(original):
    def count(self, register, amount=1):
        if register != model.REGISTER_ERRORS:
            original(self, register, amount)
    return count


def patch_write_reg(original):
    def write_reg(self, address, value):
        if address == model.REGISTER_CONTROL:
            original(self, address, value)
    return write_reg


def patch_push(original):
    def push(self, isolated, knockout):
        if self.depth == 4:
            return False
        return original(self, isolated, knockout)
    return push


def status_from_pause(original):
    def read_reg(self, address):
        value = original(self, address)
        if address == model.REGISTER_STATUS:
            value &= ~model.STATUS_ERROR_STOPPED
            if self.control & model.CONTROL_PAUSE:
                value |= model.STATUS_ERROR_STOPPED
        return value
    return read_reg


def apply_fault(name):
    if name == "mul":
        arith.mul = lambda a, b: (a * b) // 255
    elif name == "recip":
        arith.RECIP = arith.RECIP[:77] + (arith.RECIP[77] + 1,) + arith.RECIP[78:]
    elif name == "sqrt":
        arith.SQRT = arith.SQRT[:100] + (arith.SQRT[100] - 1,) + arith.SQRT[101:]
    elif name == "soft_cubic":
        arith.SOFT_CUBIC = tuple(rounded_soft_cubic(b) for b in range(64))
    elif name == "screen":
        arith.SEPARABLE = arith.SEPARABLE[:2] + (lambda b, s: min(255, b + s),) + arith.SEPARABLE[3:]
    elif name == "set_saturation":
        arith.set_saturation = plan_set_saturation
    elif name == "normal":
        arith.SEPARABLE = (lambda b, s: b,) + arith.SEPARABLE[1:]
    elif name == "push_copy":
        arith.PUSH_COPY_MASK = (1 << 64) - 1
    elif name == "knockout_backdrop":
        model.Compositor.initial_backdrop = lambda self, level, x: self.levels[level - 1][x]
    elif name == "luminosity_black":
        arith.blend_nonseparable = luminosity_keeps_backdrop_black(arith.blend_nonseparable)
    elif name == "depth_limit":
        model.Compositor.push = patch_push(model.Compositor.push)
    elif name == "stack_levels":
        model.DEFAULT_LEVELS = 6
    elif name == "keep_page":
        model.CONTROL_KEEP_PAGE = 0
    elif name == "errors":
        model.Compositor.count = patch_count(model.Compositor.count)
    elif name == "counter_clear":
        model.Compositor.write_reg = patch_write_reg(model.Compositor.write_reg)
    elif name == "stop_on_error":
        model.Compositor.error = lambda self: self.count(model.REGISTER_ERRORS)
    elif name == "error_stopped":
        model.Compositor.read_reg = status_from_pause(model.Compositor.read_reg)
    elif name == "reset":
        model.Compositor.core_reset = patch_reset(model.Compositor.core_reset)
    elif name == "vector_format":
        original = arith.format_case
        arith.format_case = lambda case: original(case).replace(" ", "  ", 1)
    elif name == "slow":
        arith.lane_word = slow_lane_word(arith.lane_word)
    else:
        raise SystemExit("unknown fault %s" % name)


FAULTS = {
    "mul": ["multiply_rounding"],
    "recip": ["reciprocal_table"],
    "sqrt": ["square_root_table"],
    "soft_cubic": ["separable_blend_reference"],
    "screen": ["separable_blend_reference"],
    "set_saturation": ["nonseparable_blend_reference"],
    "normal": ["normal_opaque_source"],
    "push_copy": ["push_words", "empty_group_over_half_alpha"],
    "knockout_backdrop": ["knockout_initial_backdrop", "three_level_knockout_pop", "six_level_backdrops",
                          "six_level_knockout_pop"],
    "luminosity_black": ["nonseparable_pops"],
    "depth_limit": ["six_level_depth", "six_level_backdrops", "six_level_knockout_pop"],
    "stack_levels": ["stack_levels_register"],
    "keep_page": ["flatten_output"],
    "errors": ["protocol_errors"],
    "counter_clear": ["registers"],
    "stop_on_error": ["stop_on_error", "error_stopped"],
    "error_stopped": ["error_stopped"],
    "reset": ["reset_resync"],
    "vector_format": ["lane_vectors"],
    "slow": ["model_speed"],
}


def run_checks():
    failed = []
    for function in CHECKS:
        name = function.__name__
        print("check %s" % name, flush=True)
        try:
            function()
        except AssertionError as error:
            failed.append(name)
            line = traceback.extract_tb(error.__traceback__)[-1].lineno
            print("FAIL %s: line %d: %s" % (name, line, error), flush=True)
        except Exception:
            failed.append(name)
            print("FAIL %s: crashed" % name, flush=True)
            traceback.print_exc()
    return failed


def run_fault_selftest():
    script = os.path.abspath(__file__)
    missed = []
    for fault, expected in FAULTS.items():
        print("fault %s" % fault, flush=True)
        result = subprocess.run([sys.executable, script, "--bad", fault],
                                capture_output=True, text=True)
        caught = [line.split()[1].rstrip(":") for line in result.stdout.splitlines() if line.startswith("FAIL ")]
        print("  exit %d, failed checks: %s" % (result.returncode, ", ".join(caught) or "none"), flush=True)
        if result.returncode == 0 or not set(expected) <= set(caught):
            missed.append(fault)
    if missed:
        print("FAIL: faults not caught: %s" % ", ".join(missed))
        return 1
    print("PASS: every fault made its checks fail")
    return 0


def main(arguments):
    if arguments == ["--selftest-bad"]:
        return run_fault_selftest()
    if len(arguments) == 2 and arguments[0] == "--bad":
        print("applying fault %s" % arguments[1])
        apply_fault(arguments[1])
    elif arguments:
        print("usage: test_model.py [--bad FAULT | --selftest-bad]", file=sys.stderr)
        return 2

    failed = run_checks()
    if failed:
        print("FAIL: %d of %d checks failed" % (len(failed), len(CHECKS)))
        return 1
    print("PASS: %d checks" % len(CHECKS))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
