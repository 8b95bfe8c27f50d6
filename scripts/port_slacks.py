#!/usr/bin/env python3
"""Worst setup (SS) and hold (FF) slack of the port paths at each edge, from a sign-off run's timing tables."""

import argparse
import os
import re
import sys

EDGES = [
    ("west inputs", "start", r"^s_axis_(tdata\[\d+\]|tvalid|tlast)$"),
    ("west output", "end", r"^s_axis_tready$"),
    ("east outputs", "end", r"^m_axis_(tdata\[\d+\]|tvalid|tlast)$"),
    ("east input", "start", r"^m_axis_tready$"),
]


def worst(table, kind):
    found = {}
    with open(table) as rows:
        for line in rows:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != kind:
                continue
            if len(fields) < 7:
                sys.exit(f"port slacks: unread line in {table}: {line.strip()}")
            slack, end, start = float(fields[4]) * 1000.0, fields[5], fields[6]
            for edge, side, pattern in EDGES:
                if re.match(pattern, start if side == "start" else end):
                    if edge not in found or slack < found[edge]:
                        found[edge] = slack
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="a sign-off run's output folder")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    setup = worst(os.path.join(args.run, "timing", args.mode, "SS", "sta.tsv"), "max")
    hold = worst(os.path.join(args.run, "timing", args.mode, "FF", "sta.tsv"), "min")
    for edge, _, _ in EDGES:
        if edge not in setup or edge not in hold:
            sys.exit(f"port slacks: no {edge} path in the run's tables")
        print(f"port slacks: sign-off, {edge:12s} setup {setup[edge]:7.1f} ps (SS), hold {hold[edge]:7.1f} ps (FF)")


if __name__ == "__main__":
    main()
