"""Grebe-BTC arithmetic"""

import math
import random
import sys

SPAN, PUSH, POP = 0, 1, 2

NORMAL, MULTIPLY, SCREEN, OVERLAY = 0, 1, 2, 3
DARKEN, LIGHTEN, COLOR_DODGE, COLOR_BURN = 4, 5, 6, 7
HARD_LIGHT, SOFT_LIGHT, DIFFERENCE, EXCLUSION = 8, 9, 10, 11
HUE, SATURATION, COLOR, LUMINOSITY = 12, 13, 14, 15

MODE_NAMES = (
    "Normal", "Multiply", "Screen", "Overlay",
    "Darken", "Lighten", "ColorDodge", "ColorBurn",
    "HardLight", "SoftLight", "Difference", "Exclusion",
    "Hue", "Saturation", "Color", "Luminosity",
)

# Stack word byte positions
SHAPE, ALPHA, GROUP_ALPHA = 4, 5, 6

# A non-isolated push keeps C', M', Y', K' and alpha
PUSH_COPY_MASK = 0x0000_FF00_FFFF_FFFF


def clamp(value):
    return 0 if value < 0 else 255 if value > 255 else value


def mul(a, b):
    return (a * b + 127) // 255


def reciprocal_entry(d):
    if d == 0:
        return 0
    return (65280 + d // 2) // d


def square_root_entry(i):
    return (math.isqrt(1020 * i) + 1) >> 1


def soft_cubic_entry(b):
    return (16 * b ** 3 - 3060 * b ** 2 + 260100 * b + 32512) // 65025


RECIP = tuple(reciprocal_entry(d) for d in range(256))
SQRT = tuple(square_root_entry(i) for i in range(256))
SOFT_CUBIC = tuple(soft_cubic_entry(b) for b in range(64))


def div(n, d):
    return min(255, (n * RECIP[d] + 128) >> 8)


def unpremultiply(channel, alpha):
    return div(channel, alpha)


# Separable blend functions on complemented channels

def blend_normal(b, s):
    return s


def blend_multiply(b, s):
    return mul(b, s)


def blend_screen(b, s):
    return b + s - mul(b, s)


def blend_overlay(b, s):
    return blend_hard_light(s, b)


def blend_darken(b, s):
    return min(b, s)


def blend_lighten(b, s):
    return max(b, s)


def blend_color_dodge(b, s):
    if b == 0:
        return 0
    if b + s >= 255:
        return 255
    return div(b, 255 - s)


def blend_color_burn(b, s):
    if b == 255:
        return 255
    if 255 - b >= s:
        return 0
    return 255 - div(255 - b, s)


def blend_hard_light(b, s):
    if s <= 127:
        return mul(b, 2 * s)
    t = 2 * s - 255
    return b + t - mul(b, t)


def blend_soft_light(b, s):
    if s <= 127:
        return max(0, b - mul(mul(255 - 2 * s, b), 255 - b))
    d = SQRT[b] if b >= 64 else SOFT_CUBIC[b]
    return min(255, b + mul(2 * s - 255, max(0, d - b)))


def blend_difference(b, s):
    return abs(b - s)


def blend_exclusion(b, s):
    return max(0, b + s - 2 * mul(b, s))


SEPARABLE = (
    blend_normal, blend_multiply, blend_screen, blend_overlay,
    blend_darken, blend_lighten, blend_color_dodge, blend_color_burn,
    blend_hard_light, blend_soft_light, blend_difference, blend_exclusion,
)


# Nonseparable helpers on additive R, G, B

def luminosity(color):
    r, g, b = color
    return (77 * r + 151 * g + 28 * b + 128) >> 8


def saturation(color):
    return max(color) - min(color)


def signed_mul(a, k):
    return mul(a, k) if a >= 0 else -mul(-a, k)


def set_saturation(color, target):
    high = max(color)
    low = min(color)
    if high == low:
        return (0, 0, 0)
    result = []
    for channel in color:
        if channel == high:
            result.append(target)
        elif channel == low:
            result.append(0)
        else:
            # Scale the middle channel's position between low and high,
            # so the product never needs a factor above 1.
            result.append(mul(div(channel - low, high - low), target))
    return tuple(result)


def set_luminosity(color, target):
    shift = target - luminosity(color)
    shifted = [channel + shift for channel in color]
    low = min(shifted)
    high = max(shifted)
    if low < 0:
        scale = div(target, target - low)
        shifted = [target + signed_mul(channel - target, scale) for channel in shifted]
    elif high > 255:
        scale = div(255 - target, high - target)
        shifted = [target + signed_mul(channel - target, scale) for channel in shifted]
    return tuple(clamp(channel) for channel in shifted)


def blend_nonseparable(mode, backdrop, source):
    b = (255 - backdrop[0], 255 - backdrop[1], 255 - backdrop[2])
    s = (255 - source[0], 255 - source[1], 255 - source[2])
    if mode == HUE:
        rgb = set_luminosity(set_saturation(s, saturation(b)), luminosity(b))
        black = backdrop[3]
    elif mode == SATURATION:
        rgb = set_luminosity(set_saturation(b, saturation(s)), luminosity(b))
        black = backdrop[3]
    elif mode == COLOR:
        rgb = set_luminosity(s, luminosity(b))
        black = backdrop[3]
    elif mode == LUMINOSITY:
        rgb = set_luminosity(b, luminosity(s))
        black = source[3]
    else:
        raise ValueError("not a nonseparable mode: %d" % mode)
    return (255 - rgb[0], 255 - rgb[1], 255 - rgb[2], black)


def blend(mode, backdrop, source):
    if mode < HUE:
        function = SEPARABLE[mode]
        return tuple(255 - function(255 - b, 255 - s) for b, s in zip(backdrop, source))
    return blend_nonseparable(mode, backdrop, source)


# Stack words and source pixels

def unpack_word(word):
    return tuple((word >> (8 * i)) & 255 for i in range(7))


def pack_word(channels, shape, alpha, group_alpha):
    word = 0
    for i, channel in enumerate(channels):
        word |= channel << (8 * i)
    return word | shape << 32 | alpha << 40 | group_alpha << 48


def span_source(pixel, opacity):
    color = tuple((pixel >> (8 * i)) & 255 for i in range(4))
    shape = (pixel >> 32) & 255
    pixel_opacity = (pixel >> 40) & 255
    alpha = mul(shape, mul(pixel_opacity, opacity))
    return color, shape, alpha


def group_source(child, backdrop, isolated, opacity):
    group = unpack_word(child)
    group_alpha = group[GROUP_ALPHA]
    color = []
    for i in range(4):
        initial = 0 if isolated else backdrop[i]
        removed = (group[i] - initial) * RECIP[group_alpha]
        color.append(clamp(initial + ((removed + 128) >> 8)))
    return tuple(color), group[SHAPE], mul(group_alpha, opacity)


def composite(mode, color, shape, alpha, previous, backdrop, knockout):
    backdrop_alpha = backdrop[ALPHA]
    backdrop_color = tuple(unpremultiply(backdrop[i], backdrop_alpha) for i in range(4))
    blended = blend(mode, backdrop_color, color)
    keep = 255 - shape
    knock = max(0, shape - alpha)

    channels = []
    for i in range(4):
        mixed = mul(255 - backdrop_alpha, color[i]) + mul(backdrop_alpha, blended[i])
        value = mul(keep, previous[i]) + mul(knock, backdrop[i]) + mul(alpha, mixed)
        channels.append(min(255, value))

    result_alpha = min(255, mul(keep, previous[ALPHA]) + mul(knock, backdrop_alpha) + alpha)
    result_shape = previous[SHAPE] + shape - mul(previous[SHAPE], shape)
    group_backdrop = 0 if knockout else backdrop[GROUP_ALPHA]
    result_group = min(255, mul(keep, previous[GROUP_ALPHA]) + mul(knock, group_backdrop) + alpha)
    return pack_word(channels, result_shape, result_alpha, result_group)


def lane_word(op, mode, opacity, knockout, isolated, pixel, prev, back, child):
    # Copy or clear on a push
    if op == PUSH:
        return 0 if isolated else back & PUSH_COPY_MASK

    # Use the previous result as backdrop outside knockout groups
    previous = unpack_word(prev)
    backdrop = unpack_word(back) if knockout else previous

    if op == SPAN:
        color, shape, alpha = span_source(pixel, opacity)
    elif op == POP:
        color, shape, alpha = group_source(child, backdrop, isolated, opacity)
    else:
        raise ValueError("not a lane operation: %d" % op)
    return composite(mode, color, shape, alpha, previous, backdrop, knockout)


# Random lane cases

CORNERS = (0, 1, 127, 128, 254, 255)


def random_byte(generator):
    if generator.random() < 0.4:
        return generator.choice(CORNERS)
    return generator.randrange(256)


def random_pixel(generator):
    value = 0
    for i in range(6):
        value |= random_byte(generator) << (8 * i)
    return value


def random_stack_word(generator):
    # Draw mostly premultiplied words, some arbitrary and some with spare bits
    alpha = generator.choice((0, 255, random_byte(generator)))
    if generator.random() < 0.75:
        channels = [mul(random_byte(generator), alpha) for _ in range(4)]
        group_alpha = mul(random_byte(generator), alpha)
    else:
        channels = [random_byte(generator) for _ in range(4)]
        group_alpha = random_byte(generator)
    word = pack_word(channels, random_byte(generator), alpha, group_alpha)
    if generator.random() < 0.125:
        word |= generator.randrange(256) << 56
    return word


def random_case(generator, index):
    op = index % 3
    mode = (index // 3) % 16
    knockout = (index // 48) % 2
    isolated = (index // 96) % 2
    opacity = random_byte(generator)
    pixel = random_pixel(generator)
    prev = random_stack_word(generator)
    back = random_stack_word(generator)
    child = random_stack_word(generator)

    # Keep back equal to prev where the lane reads one level only
    if op != PUSH and not knockout:
        back = prev
    expected = lane_word(op, mode, opacity, knockout, isolated, pixel, prev, back, child)
    return op, mode, opacity, knockout, isolated, pixel, prev, back, child, expected


def format_case(case):
    op, mode, opacity, knockout, isolated, pixel, prev, back, child, expected = case
    return "%01x %01x %02x %01x %01x %012x %016x %016x %016x %016x" % (
        op, mode, opacity, knockout, isolated, pixel, prev, back, child, expected)


def write_vectors(count, seed, path):
    generator = random.Random(seed)
    with open(path, "w") as handle:
        for index in range(count):
            handle.write(format_case(random_case(generator, index)) + "\n")
            if (index + 1) % 10000 == 0:
                print("grebe_arith: %d of %d cases" % (index + 1, count))
    print("grebe_arith: wrote %d cases to %s" % (count, path))


def main(arguments):
    if len(arguments) != 4 or arguments[0] != "vectors":
        print("usage: grebe_arith.py vectors COUNT SEED OUT", file=sys.stderr)
        return 2
    write_vectors(int(arguments[1]), int(arguments[2]), arguments[3])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
