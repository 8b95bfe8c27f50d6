#!/usr/bin/env python3
"""Directed lane vectors"""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import grebe_arith as model  # noqa: E402

OPAQUE = 255 << 40 | 255 << 32


def case(op, mode, opacity, knockout, isolated, pixel, prev, back, child):
    expected = model.lane_word(op, mode, opacity, knockout, isolated, pixel, prev, back, child)
    return model.format_case((op, mode, opacity, knockout, isolated, pixel, prev, back, child, expected))


def pack_channels(values):
    word = 0
    for i, value in enumerate(values):
        word |= value << (8 * i)
    return word


def separable_pairs(generator):
    # Cover every separable pair
    for mode in range(model.HUE):
        pairs = [(b, s) for b in range(256) for s in range(256)]
        for start in range(0, len(pairs), 4):
            group = pairs[start:start + 4]
            source = pack_channels([s for _, s in group])
            word = model.pack_word([b for b, _ in group], generator.randrange(256), 255, generator.randrange(256))
            yield case(model.SPAN, mode, 255, 0, 0, OPAQUE | source, word, word, 0)


def nonseparable_colors(generator, count):
    # Blend opaque nonseparable pixels
    for index in range(count):
        mode = model.HUE + index % 4
        colors = [[model.random_byte(generator) for _ in range(4)] for _ in range(2)]
        if index % 8 == 0:
            colors[1][:3] = [colors[1][0]] * 3
        word = model.pack_word(colors[0], 255, 255, generator.randrange(256))
        yield case(model.SPAN, mode, 255, 0, 0, OPAQUE | pack_channels(colors[1]), word, word, 0)


def group_removal(generator):
    # Cover every group alpha
    for base in (0, 1, 128, 129, 255):
        for group_alpha in range(256):
            for start in range(0, 256, 4):
                child = model.pack_word(range(start, start + 4), 255, generator.randrange(256), group_alpha)
                backdrop = model.pack_word([base] * 4, generator.randrange(256), 0, generator.randrange(256))
                isolated = 1 if base == 0 and group_alpha % 2 else 0
                mode = generator.randrange(16)
                yield case(model.POP, mode, 255, 0, isolated, 0, backdrop, backdrop, child)


def main(arguments):
    if len(arguments) != 2:
        print("usage: lane_corners.py SEED OUT", file=sys.stderr)
        return 2
    generator = random.Random(int(arguments[0]))
    count = 0
    with open(arguments[1], "w") as handle:
        for source in (separable_pairs(generator), nonseparable_colors(generator, 60000),
                       group_removal(generator)):
            for line in source:
                handle.write(line + "\n")
                count += 1
            print("lane_corners: %d cases" % count)
    print("lane_corners: wrote %d cases to %s" % (count, arguments[1]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
