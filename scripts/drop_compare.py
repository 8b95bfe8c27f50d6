# Static drop of two sign-off runs compared

import argparse
import csv
import json
import math
import re
import sys
from collections import defaultdict

RAILS = ("VDD", "VSS")

CLASSES = (
    ("SRAMs", lambda name, cell: name.endswith("u_macro")),
    ("SRAM clock buffers", lambda name, cell: name.startswith("sram_clock_")),
    ("west gate buffers", lambda name, cell: name.startswith("west_clock_")),
    ("ring delay buffers", lambda name, cell: name.startswith("ring_clock_delay_")),
    ("tree buffers", lambda name, cell: name.startswith(("clkbuf_", "clkload"))),
    ("clock gates", lambda name, cell: cell.startswith("ICG")),
    ("hold buffers", lambda name, cell: re.match(r"hold\d+$", name) is not None),
    ("flops", lambda name, cell: cell.startswith(("SDF", "DFF", "DHL", "DLL"))),
)


def fail(message):
    sys.exit(f"drop_compare: {message}")


def cell_class(name, cell):
    for label, test in CLASSES:
        if test(name, cell):
            return label
    return "other logic"


def open_input(path):
    try:
        return open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


def read_summary(run, rail):
    path = f"{run}/ir/{rail}.log"
    wanted = {
        "supply": ("Supply voltage", "V"),
        "average": ("Average IR drop", "V"),
        "power": ("Total power", "W"),
    }
    with open_input(path) as log:
        text = log.read()
    summary = {}
    for key, (label, unit) in wanted.items():
        found = re.search(rf"{label}\s*:\s*(\S+) {unit}", text)
        if not found:
            fail(f"{path} has no '{label}' line; the solver did not finish")
        summary[key] = float(found.group(1))
    return summary


def read_voltages(run, rail, supply):
    path = f"{run}/ir/{rail}.voltage.csv"
    places = {}
    with open_input(path) as table:
        reader = csv.DictReader(table)
        needed = {"Instance", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            fail(f"{path} lacks the columns {sorted(needed)}")
        for row in reader:
            try:
                voltage = float(row["Voltage"])
                place = (float(row["X location"]), float(row["Y location"]))
            except (TypeError, ValueError):
                fail(f"{path} line {reader.line_num} is not a number row")
            drop = supply - voltage if rail == "VDD" else voltage
            name = row["Instance"].replace("\\", "")
            if name not in places or drop > places[name][2]:
                places[name] = (place[0], place[1], drop)
    if not places:
        fail(f"{path} holds no instance")
    return places


def read_power(run):
    path = f"{run}/power/instances.tsv"
    power = {}
    with open_input(path) as table:
        reader = csv.DictReader(table, delimiter="\t")
        needed = {"instance", "cell", "internal_w", "switching_w", "total_w"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            fail(f"{path} lacks the columns {sorted(needed)}")
        for row in reader:
            try:
                figures = (float(row["internal_w"]), float(row["switching_w"]), float(row["total_w"]))
            except (TypeError, ValueError):
                fail(f"{path} line {reader.line_num} is not a number row")
            power[row["instance"].replace("\\", "")] = (row["cell"], *figures)
    if not power:
        fail(f"{path} holds no instance")
    return power


def read_report(run):
    path = f"{run}/report.json"
    with open_input(path) as report:
        try:
            figures = json.load(report)["figures"]
            return figures["ir_drop_pct"], figures["ir_drop_mv"]
        except (ValueError, KeyError, TypeError):
            fail(f"{path} has no ir_drop_pct and ir_drop_mv figures")


def worst_of(places):
    name = max(places, key=lambda key: places[key][2])
    return name, places[name]


def near(places, power, x, y, radius):
    found = []
    for name, (px, py, drop) in places.items():
        if name in power and power[name][3] > 1e-9 and math.hypot(px - x, py - y) <= radius:
            found.append((name, px, py, drop, *power[name]))
    return sorted(found, key=lambda entry: -entry[7])


def tile_map(places, power, size):
    drops = defaultdict(float)
    watts = defaultdict(float)
    for name, (x, y, drop) in places.items():
        key = (int(x // size), int(y // size))
        drops[key] = max(drops[key], drop)
        if name in power and not name.endswith("u_macro"):
            watts[key] += power[name][3]
    return drops, watts


def main():
    parser = argparse.ArgumentParser(description="Compare the static drop of two sign-off runs")
    parser.add_argument("--before", required=True, help="sign-off output folder of the earlier run")
    parser.add_argument("--after", required=True, help="sign-off output folder of the later run")
    parser.add_argument("--radius", type=float, default=5.0, help="um around the worst point")
    parser.add_argument("--tile", type=float, default=10.0, help="um of a tile in the drop map")
    arguments = parser.parse_args()
    runs = {"before": arguments.before, "after": arguments.after}

    power = {}
    reports = {}
    for label, run in runs.items():
        print(f"drop_compare: reading {run}")
        reports[label] = read_report(run)
        power[label] = read_power(run)

    # Figures of each rail, as a share of the power rail's voltage
    nominal = {label: read_summary(run, "VDD")["supply"] for label, run in runs.items()}
    for rail in RAILS:
        summary = {}
        places = {}
        for label, run in runs.items():
            summary[label] = read_summary(run, rail)
            places[label] = read_voltages(run, rail, nominal[label])
        print(f"\n{rail}")
        print(f"  {'run':7} {'power mW':>9} {'worst mV':>9} {'worst %':>8} {'mean mV':>8}  worst instance and place (um)")
        worst = {}
        for label in runs:
            name, (x, y, drop) = worst_of(places[label])
            worst[label] = (name, x, y, drop)
            figures = summary[label]
            cell = power[label].get(name, ("?",))[0]
            percent = 100 * drop / nominal[label]
            print(f"  {label:7} {figures['power'] * 1e3:9.1f} {drop * 1e3:9.3f} {percent:8.3f}"
                  f" {figures['average'] * 1e3:8.3f}  {name} ({cell}) at {x:.2f} {y:.2f}")
        moved = math.hypot(worst["after"][1] - worst["before"][1], worst["after"][2] - worst["before"][2])
        print(f"  worst point moved by {moved:.2f} um")

        # Cells that draw current around the later run's worst point
        x, y = worst["after"][1], worst["after"][2]
        print(f"  cells within {arguments.radius:g} um of {x:.2f} {y:.2f} (uW: internal, switching, total; drop mV)")
        for label in runs:
            cells = near(places[label], power[label], x, y, arguments.radius)
            total = sum(entry[7] for entry in cells)
            print(f"    {label}: {len(cells)} cells, {total * 1e6:.2f} uW")
            for name, px, py, drop, cell, internal, switching, watts in cells[:6]:
                print(f"      {name:24} {cell:22} {px:7.2f} {py:7.2f} {internal * 1e6:7.2f} {switching * 1e6:7.2f}"
                      f" {watts * 1e6:7.2f} {drop * 1e3:7.3f}")
            if cells and total > 0:
                print(f"      worst drop per uW drawn here: {worst[label][3] * 1e3 / (total * 1e6):.4f} mV")

        # Tiles where the drop rose most
        before_drops, before_watts = tile_map(places["before"], power["before"], arguments.tile)
        after_drops, after_watts = tile_map(places["after"], power["after"], arguments.tile)
        rises = sorted(((after_drops[key] - before_drops[key], key) for key in after_drops if key in before_drops),
                       reverse=True)
        print(f"  tiles of {arguments.tile:g} um where the drop rose most (mV before, after, cell power change uW)")
        for rise, (column, row) in rises[:5]:
            key = (column, row)
            print(f"    x {column * arguments.tile:5.0f} y {row * arguments.tile:5.0f}  {before_drops[key] * 1e3:6.3f}"
                  f" {after_drops[key] * 1e3:6.3f}  {(after_watts[key] - before_watts[key]) * 1e6:+8.2f}")

    # Power of each class of cell over the die
    print("\npower by class (mW: internal, switching, total)")
    for label in runs:
        sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for name, (cell, internal, switching, watts) in power[label].items():
            entry = sums[cell_class(name, cell)]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += watts
        print(f"  {label} (sign-off drop {reports[label][0]:.3f}%, {reports[label][1]:.3f} mV)")
        for class_name, (count, internal, switching, watts) in sorted(sums.items()):
            print(f"    {class_name:20} {count:6d} {internal * 1e3:9.4f} {switching * 1e3:9.4f} {watts * 1e3:9.4f}")
    print("drop_compare: done")


if __name__ == "__main__":
    main()
