#!/usr/bin/env python3
# ==============================================================================
# feed_currents.py : current of each feed point from sign-off
# ==============================================================================
# A feed point supplies the branch currents that leave its 2 um square of
# M9. The points of a net must sum to the block's power over the supply
# voltage within 1%, which catches a point placed off its strap.
import argparse
import csv
import json
import os
import sys
import tomllib

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
HALF = 1.0          # half the side of a feed point's square, um
TOLERANCE = 0.01    # sum of the feed points against power / voltage


def fail(message):
    print(f"feed currents: FAIL {message}")
    sys.exit(1)


def sources(config_path):
    if not os.path.isfile(config_path):
        fail(f"no configuration {config_path}")
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    table = config.get("power", {}).get("sources")
    if not table:
        fail(f"{config_path}: no [power] sources")
    points = {}
    for net, entries in table.items():
        points[net] = []
        for entry in entries:
            if len(entry) != 3 or not isinstance(entry[0], str):
                fail(f"{config_path}: source {entry} of {net} is not [layer, x, y]")
            points[net].append((entry[0], float(entry[1]), float(entry[2])))
    return points


def feed_currents(path, points):
    if not os.path.isfile(path):
        fail(f"no current file {path}")
    totals = [0.0] * len(points)
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            fail(f"{path}: header {header} is not the drop analysis' {HEADER}")
        count = 0
        for number, row in enumerate(reader, start=2):
            if len(row) != 7:
                fail(f"{path}, line {number}: {len(row)} fields, not 7")
            try:
                x0, y0, x1, y1, current = (float(row[i]) for i in (1, 2, 4, 5, 6))
            except ValueError:
                fail(f"{path}, line {number}: cannot read {row}")
            count += 1
            for index, (layer, x, y) in enumerate(points):
                inside0 = row[0] == layer and abs(x0 - x) <= HALF and abs(y0 - y) <= HALF
                inside1 = row[3] == layer and abs(x1 - x) <= HALF and abs(y1 - y) <= HALF
                if inside0 != inside1:
                    totals[index] += abs(current)
    if count == 0:
        fail(f"{path}: no branch")
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration with [power] sources")
    parser.add_argument("--ir", required=True, help="sign-off's ir folder with NET.current.csv")
    parser.add_argument("--report", required=True, help="report.json of the same sign-off run")
    parser.add_argument("--volts", type=float, required=True, help="supply voltage of the power corner")
    args = parser.parse_args()

    if not os.path.isfile(args.report):
        fail(f"no report {args.report}")
    with open(args.report) as handle:
        power = json.load(handle).get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)) or power <= 0:
        fail(f"{args.report}: no power_mw figure")
    expected = power / args.volts
    status = 0
    for net, points in sources(args.config).items():
        totals = [value * 1e3 for value in feed_currents(os.path.join(args.ir, f"{net}.current.csv"), points)]
        for (layer, x, y), value in zip(points, totals):
            print(f"{net}  {layer}  ({x:7.2f}, {y:7.2f})  {value:6.2f} mA")
        total = sum(totals)
        largest = max(range(len(totals)), key=lambda i: totals[i])
        print(f"{net}  {len(points)} points, sum {total:.1f} mA against {expected:.1f} mA; "
              f"mean {total / len(points):.2f} mA, largest {totals[largest]:.2f} mA at "
              f"({points[largest][1]:.2f}, {points[largest][2]:.2f})")
        if min(totals) <= 0.0:
            print(f"feed currents: FAIL {net}: a feed point supplies nothing")
            status = 1
        if abs(total - expected) > TOLERANCE * expected:
            print(f"feed currents: FAIL {net}: the points sum to {total:.1f} mA, not {expected:.1f} mA")
            status = 1
    print("feed currents: " + ("FAIL" if status else "PASS"))
    return status


if __name__ == "__main__":
    sys.exit(main())
