#!/usr/bin/env python3
"""Grebe-BTC smoke vectors"""

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import grebe_arith as arith  # noqa: E402
import grebe_model as model  # noqa: E402

REGISTERS = (
    model.REGISTER_SPANS, model.REGISTER_PIXELS, model.REGISTER_LEVEL_OPS,
    model.REGISTER_FLATTENS, model.REGISTER_ERRORS,
)


def pixels(count, seed):
    values = []
    for index in range(count):
        step = seed * 37 + index * 53
        values.append(model.pixel(step % 256, (step * 3) % 256, (step * 7) % 256,
                                  (step * 11) % 256, 255 - index % 3, 200 + index))
    return values


def one_beat(opcode, **fields):
    return [(model.header_beat(opcode, **fields), True)]


def commands():
    beats = []

    # A pair at x 0, then at once a copy of it into a non-isolated group
    beats += model.span_beats(0, pixels(2, 1))
    beats += one_beat(model.OPCODE_PUSH)
    beats += model.span_beats(1, pixels(5, 2), arith.MULTIPLY, 200)
    beats += one_beat(model.OPCODE_POP, mode=arith.SCREEN, opacity=180)

    # The same pair painted twice at once, which must wait for the first write
    beats += model.span_beats(10, pixels(2, 6))
    beats += model.span_beats(10, pixels(2, 7), arith.MULTIPLY, 230)

    # Overlapping spans in an isolated knockout group
    beats += one_beat(model.OPCODE_PUSH, isolated=True, knockout=True)
    beats += model.span_beats(250, pixels(6, 3))
    beats += model.span_beats(252, pixels(2, 4), arith.DARKEN, 128)
    beats += one_beat(model.OPCODE_POP, mode=arith.NORMAL, opacity=255)

    # Two nonseparable pops back to back, which share the blend unit
    beats += one_beat(model.OPCODE_PUSH)
    beats += one_beat(model.OPCODE_PUSH, knockout=True)
    beats += model.span_beats(100, pixels(9, 5), arith.LUMINOSITY)
    beats += one_beat(model.OPCODE_POP, mode=arith.HUE, opacity=220)
    beats += one_beat(model.OPCODE_POP, mode=arith.COLOR, opacity=240)

    # One protocol error, then the flatten
    beats += one_beat(model.OPCODE_POP)
    beats += one_beat(model.OPCODE_FLATTEN)
    return beats


def main(directory):
    os.makedirs(directory, exist_ok=True)
    compositor = model.Compositor()
    beats = commands()
    for data, last in beats:
        compositor.beat(data, last)
    flatten_index = len(beats) - 1

    with open(os.path.join(directory, "beats.hex"), "w") as handle:
        for data, last in beats:
            handle.write("%d%032x\n" % (int(last), data))
    with open(os.path.join(directory, "expect.hex"), "w") as handle:
        for data, last in compositor.output:
            handle.write("%d%016x\n" % (int(last), data))
    with open(os.path.join(directory, "counters.hex"), "w") as handle:
        handle.write("%08x\n" % len(beats))
        handle.write("%08x\n" % flatten_index)
        for register in REGISTERS:
            handle.write("%08x\n" % compositor.read_reg(register))
    print("make_vectors: %d beats, %d flattened beats" % (len(beats), len(compositor.output)))


if __name__ == "__main__":
    main(sys.argv[1])
