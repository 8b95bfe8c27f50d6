#!/usr/bin/env python3
"""Arithmetic unit vectors"""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import grebe_arith as model  # noqa: E402


def main(arguments):
    if len(arguments) != 1:
        print("usage: arith_vectors.py OUT_DIR", file=sys.stderr)
        return 2
    folder = pathlib.Path(arguments[0])
    folder.mkdir(parents=True, exist_ok=True)

    # Write every operand pair of the product
    with open(folder / "mul.txt", "w") as handle:
        for a in range(256):
            for b in range(256):
                handle.write("%02x %02x %02x\n" % (a, b, model.mul(a, b)))

    # Write both tables
    with open(folder / "recip.txt", "w") as handle:
        for d in range(256):
            handle.write("%02x %04x\n" % (d, model.RECIP[d]))
    with open(folder / "sqrt.txt", "w") as handle:
        for i in range(256):
            handle.write("%02x %02x\n" % (i, model.SQRT[i]))

    print("arith_vectors: wrote 65536 products and 2 x 256 table entries to %s" % folder)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
