#!/usr/bin/env python3
"""Clock gates by class: registers, buffers and levels behind them."""

import argparse
import csv
import re
import sys

CLASSES = [
    ("west input gates", r"^u_front\.(g_e0\\?\[\d+\\?\]\.u_gate|u_e0_control_gate|u_stall_gate)\."),
    ("lane blend gates", r"^g_lane.*g_blend_gate"),
    ("lane stage gates", r"^g_lane.*\.g_stage\\?\[\d+\\?\]\.u_gate"),
    ("lane pixel gates", r"u_gate_pixel_e2"),
    ("stack gates", r"^u_stack\."),
    ("other gates", r""),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="subtree table of the clock subtree report")
    args = parser.parse_args()

    reader = csv.DictReader(open(args.table), delimiter="\t")
    if not reader.fieldnames or "gate" not in reader.fieldnames:
        sys.exit("gate classes: the table has no header")
    rows = list(reader)
    if not rows or rows[0]["gate"] != "clk":
        sys.exit("gate classes: the table does not start with the root's subtree")

    print(f"{'class':20} {'gates':>5} {'registers':>9} {'buffers':>7} {'levels 0/1/2/3+':>16} {'widest span um':>14}")
    totals = {}
    for row in rows[1:]:
        name = next(label for label, pattern in CLASSES if re.search(pattern, row["gate"]))
        entry = totals.setdefault(name, {"gates": 0, "sinks": 0, "buffers": 0, "levels": [0, 0, 0, 0], "span": 0.0})
        entry["gates"] += 1
        entry["sinks"] += int(row["sinks"])
        entry["buffers"] += int(row["buffers"])
        deepest = int(row["levels"].split("-")[1])
        entry["levels"][min(deepest, 3)] += 1
        entry["span"] = max(entry["span"], float(row["width_um"]) + float(row["height_um"]))
    for name, _ in CLASSES:
        if name in totals:
            entry = totals[name]
            levels = "/".join(str(count) for count in entry["levels"])
            print(f"{name:20} {entry['gates']:5d} {entry['sinks']:9d} {entry['buffers']:7d} {levels:>16} {entry['span']:14.1f}")
    root = rows[0]
    print(f"{'root, ungated':20} {'':5} {int(root['sinks']):9d} {int(root['buffers']):7d}")


if __name__ == "__main__":
    main()
