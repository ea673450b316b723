#!/usr/bin/env python3
# Static drop at the clock cells

import argparse
import csv
import json
import math
import re
import statistics
import sys
from pathlib import Path

ROLES = [
    ("macro head", re.compile(r"_clk_head_buffer$")),
    ("macro leaf", re.compile(r"_u_macro_clk_buffer$")),
    ("gate leaf", re.compile(r"_leaf_buffer_\d+$")),
    ("balancing", re.compile(r"^clock_delay_\d+$")),
    ("split", re.compile(r"^clock_split_\d+$")),
    ("feed", re.compile(r"^clock_feed_\d+$")),
    ("dummy load", re.compile(r"^clkload\d+$")),
    ("planned tap", re.compile(r"^clk_")),
    ("tree", re.compile(r"^clkbuf_")),
]


def fail(message):
    print(f"clock_drop: FAIL {message}")
    sys.exit(1)


def role_of(name, master):
    if master.startswith("sg13g2_slgcp_"):
        return "clock gate"
    for role, pattern in ROLES:
        if pattern.search(name):
            return role
    return "other"


def drive_of(master):
    found = re.search(r"_(\d+)$", master)
    if not found:
        fail(f"cannot read a drive size from {master}")
    return int(found.group(1))


def read_rail(path, nominal):
    if not path.is_file():
        fail(f"missing {path}")
    points = []
    by_instance = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        missing = {"Instance", "X location", "Y location", "Voltage"} - set(reader.fieldnames or [])
        if missing:
            fail(f"{path} has no column {', '.join(sorted(missing))}")
        for number, row in enumerate(reader, start=2):
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (TypeError, ValueError):
                fail(f"{path} line {number} cannot be read: {row}")
            name = row["Instance"].replace("\\", "")
            drop = abs(volts - nominal)
            points.append((x, y, drop))
            if drop >= by_instance.get(name, (-1.0,))[0]:
                by_instance[name] = (drop, x, y)
    if not points:
        fail(f"{path} holds no voltage")
    return points, by_instance


def read_cells(path):
    if not path.is_file():
        fail(f"missing {path}")
    cells = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        missing = {"instance", "master", "x", "y"} - set(reader.fieldnames or [])
        if missing:
            fail(f"{path} has no column {', '.join(sorted(missing))}")
        for number, row in enumerate(reader, start=2):
            if None in row or None in row.values():
                fail(f"{path} line {number} has the wrong number of fields")
            try:
                x, y = float(row["x"]), float(row["y"])
            except ValueError:
                fail(f"{path} line {number} cannot be read: {row}")
            name = row["instance"].replace("\\", "")
            cells.append({"name": name, "master": row["master"], "x": x, "y": y,
                          "role": role_of(name, row["master"]), "drive": drive_of(row["master"])})
    if not cells:
        fail(f"{path} holds no clock cell")
    return cells


class Buckets:
    def __init__(self, points, size):
        self.size = size
        self.table = {}
        for point in points:
            key = (int(point[0] // size), int(point[1] // size))
            self.table.setdefault(key, []).append(point)

    def near(self, x, y, reach):
        span = math.ceil(reach / self.size)
        column, row = int(x // self.size), int(y // self.size)
        for dx in range(-span, span + 1):
            for dy in range(-span, span + 1):
                yield from self.table.get((column + dx, row + dy), [])


def clusters_of(cells, reach):
    parent = list(range(len(cells)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    buckets = Buckets([(cell["x"], cell["y"], index) for index, cell in enumerate(cells)], reach)
    for index, cell in enumerate(cells):
        for x, y, other in buckets.near(cell["x"], cell["y"], reach):
            if other > index and math.hypot(x - cell["x"], y - cell["y"]) <= reach:
                parent[root(other)] = root(index)
    groups = {}
    for index in range(len(cells)):
        groups.setdefault(root(index), []).append(cells[index])
    return list(groups.values())


def ring_drops(members, buckets, inner, outer):
    # Take each map point once, by its distance to the nearest member.
    found = {}
    for member in members:
        for x, y, drop in buckets.near(member["x"], member["y"], outer):
            distance = math.hypot(x - member["x"], y - member["y"])
            key = (x, y)
            if distance < found.get(key, (math.inf,))[0]:
                found[key] = (distance, drop)
    return [drop for distance, drop in found.values() if inner < distance <= outer]


def main():
    parser = argparse.ArgumentParser(description="static drop at the clock cells against their surroundings")
    parser.add_argument("folder", type=Path, help="the --out folder of a sign-off run that included the drop check")
    parser.add_argument("--cells", type=Path, required=True, help="clock cells written by scripts/clock_cells.tcl")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--ground", nargs="+", default=["VSS"], help="nets at 0 V")
    parser.add_argument("--supply", type=float, default=1.2, help="supply in volts at the drop check's corner")
    parser.add_argument("--near", type=float, default=10.0, help="linkage distance of a cluster in um")
    parser.add_argument("--ring", type=float, default=50.0, help="outer radius of the ring around a cluster in um")
    # On release 1.5's map, 0.4% of the logic cells stand more than 20% above
    # their own ring on either rail, so a cluster past that is set apart from
    # the scatter of the logic around it.
    parser.add_argument("--excess", type=float, default=0.20,
                        help="fraction above the ring's median drop that makes a local hot spot")
    parser.add_argument("--limit", type=float, default=1.6, help="drop limit in percent of the supply")
    parser.add_argument("--table", type=Path, help="write the clusters to this csv")
    arguments = parser.parse_args()

    # Read the check's own worst drop
    report_path = arguments.folder / "report.json"
    if not report_path.is_file():
        fail(f"missing {report_path}")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        fail(f"cannot read {report_path}: {error}")
    items = {item["name"]: item for item in report.get("checks", {}).get("ir", {}).get("items", [])}

    # Read each rail and check the supply against the check's figure
    rails = {}
    for net in arguments.nets:
        path = arguments.folder / "ir" / f"{net}.voltage.csv"
        print(f"clock_drop: reading {path}")
        nominal = 0.0 if net in arguments.ground else arguments.supply
        points, by_instance = read_rail(path, nominal)
        worst = max(by_instance.items(), key=lambda entry: entry[1][0])
        item = items.get(f"drop/{net}")
        if item is None:
            fail(f"{report_path} has no item drop/{net}")
        found = re.search(r"([-+0-9.eE]+) mV at (\S+)", item.get("text", ""))
        if not found:
            fail(f"cannot read drop/{net} in {report_path}: {item.get('text')!r}")
        reported = float(found.group(1))
        # The check prints three significant digits.
        if abs(worst[1][0] * 1e3 - reported) > max(0.006 * reported, 0.01):
            fail(f"{net} worst drop is {worst[1][0] * 1e3:.3g} mV here and {reported:.3g} mV in the check")
        rails[net] = {"points": points, "instances": by_instance, "worst": worst,
                      "buckets": Buckets(points, arguments.ring)}
        print(f"clock_drop: {net} {len(points)} map points, worst {worst[1][0] * 1e3:.3f} mV at {worst[0]} "
              f"({worst[1][1]:.1f}, {worst[1][2]:.1f}), as the check reports")

    # Read the clock cells and their own drops
    cells = read_cells(arguments.cells)
    print(f"clock_drop: {len(cells)} clock cells from {arguments.cells}")
    offset = 0.0
    for cell in cells:
        for net, rail in rails.items():
            entry = rail["instances"].get(cell["name"])
            if entry is None:
                fail(f"{cell['name']} has no {net} point in the map")
            cell[net] = entry[0]
            offset = max(offset, math.hypot(entry[1] - cell["x"], entry[2] - cell["y"]))
    # A cell's rail point lies on its row edge, so a larger offset means
    # that the cells and the map come from different layouts.
    if offset > 10.0:
        fail(f"a clock cell stands {offset:.1f} um from its own map point, so the database does not match the map")
    print(f"clock_drop: every clock cell has its own map point, at most {offset:.1f} um from its centre")

    # Compare one group of cells with its ring
    def judge(members):
        result = {}
        for net, rail in rails.items():
            ring = ring_drops(members, rail["buckets"], arguments.near, arguments.ring)
            if not ring:
                fail(f"no map point within {arguments.ring} um of {members[0]['name']}")
            worst = max(members, key=lambda member: member[net])
            median = statistics.median(ring)
            result[net] = {"worst": worst[net], "at": worst["name"], "median": median,
                           "ring_worst": max(ring), "points": len(ring),
                           "over": worst[net] / median - 1 if median > 0 else math.inf}
        result["hot"] = any(result[net]["over"] > arguments.excess for net in rails)
        return result

    # Report the macro heads
    heads = sorted((cell for cell in cells if cell["role"] == "macro head"), key=lambda cell: cell["name"])
    if not heads:
        fail(f"no macro head (*_clk_head_buffer) in {arguments.cells}")
    print(f"clock_drop: {len(heads)} macro heads")
    header = "  ".join(f"{net} mV  ring mV  over" for net in rails)
    print(f"clock_drop: {'head':44s} {'x':>8s} {'y':>8s}  {header}")
    for head in heads:
        result = judge([head])
        figures = "  ".join(f"{result[net]['worst'] * 1e3:6.3f}  {result[net]['median'] * 1e3:7.3f}  {100 * result[net]['over']:+4.1f}%"
                            for net in rails)
        print(f"clock_drop: {head['name']:44s} {head['x']:8.1f} {head['y']:8.1f}  {figures}")

    # Gather clock cells within the linkage distance
    groups = [group for group in clusters_of(cells, arguments.near) if len(group) > 1]
    print(f"clock_drop: {len(groups)} clusters of clock cells within {arguments.near:g} um of one another, "
          f"{sum(len(group) for group in groups)} cells in them")

    # Judge every cluster against its ring
    rows = []
    for group in groups:
        result = judge(group)
        x = statistics.fmean(member["x"] for member in group)
        y = statistics.fmean(member["y"] for member in group)
        roles = sorted({member["role"] for member in group})
        rows.append({"group": group, "result": result, "x": x, "y": y, "roles": roles,
                     "drive": sum(member["drive"] for member in group),
                     "heads": [member["name"] for member in group if member["role"] == "macro head"]})
    rows.sort(key=lambda row: -max(row["result"][net]["over"] for net in rails))

    # Print the hot clusters and the next few
    shown = sum(row["result"]["hot"] for row in rows) + 3
    print(f"clock_drop: clusters by drop above their ring ({arguments.near:g} to {arguments.ring:g} um), highest first")
    for row in rows[:shown]:
        figures = "  ".join(f"{net} {row['result'][net]['worst'] * 1e3:.3f} mV ring {row['result'][net]['median'] * 1e3:.3f} "
                            f"({100 * row['result'][net]['over']:+.1f}%)" for net in rails)
        print(f"clock_drop: ({row['x']:7.1f}, {row['y']:7.1f}) {len(row['group']):2d} cells drive {row['drive']:3d}  {figures}"
              f"  {'HOT' if row['result']['hot'] else 'ok'}  {', '.join(row['roles'])}")
    for row in rows:
        if row["heads"]:
            figures = "  ".join(f"{net} {row['result'][net]['worst'] * 1e3:.3f} mV ({100 * row['result'][net]['over']:+.1f}%)" for net in rails)
            print(f"clock_drop: cluster with {', '.join(row['heads'])}: {len(row['group'])} cells drive {row['drive']}  {figures}")
    biggest = max(rows, key=lambda row: (len(row["group"]), row["drive"]))
    figures = "  ".join(f"{net} {biggest['result'][net]['worst'] * 1e3:.3f} mV ({100 * biggest['result'][net]['over']:+.1f}%)" for net in rails)
    print(f"clock_drop: biggest cluster {len(biggest['group'])} cells, drive {biggest['drive']}, "
          f"at ({biggest['x']:.1f}, {biggest['y']:.1f})  {figures}")
    for net, rail in rails.items():
        row = max(rows, key=lambda row: row["result"][net]["worst"])
        result = row["result"][net]
        name, (drop, x, y) = rail["worst"]
        print(f"clock_drop: {net} worst cluster {result['worst'] * 1e3:.3f} mV at {result['at']} ({len(row['group'])} cells, "
              f"ring {result['median'] * 1e3:.3f} mV, {100 * result['over']:+.1f}%), map worst {drop * 1e3:.3f} mV at {name} "
              f"({x:.1f}, {y:.1f}), limit {arguments.limit / 100 * arguments.supply * 1e3:.1f} mV")

    # Write the table
    if arguments.table:
        arguments.table.parent.mkdir(parents=True, exist_ok=True)
        with open(arguments.table, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["x", "y", "cells", "drive", "hot"]
                            + [f"{net}_{field}" for net in rails for field in ("worst_mV", "at", "ring_median_mV", "ring_worst_mV", "over")]
                            + ["members"])
            for row in rows:
                writer.writerow([f"{row['x']:.1f}", f"{row['y']:.1f}", len(row["group"]), row["drive"], int(row["result"]["hot"])]
                                + [value for net in rails for value in (
                                    f"{row['result'][net]['worst'] * 1e3:.3f}", row["result"][net]["at"],
                                    f"{row['result'][net]['median'] * 1e3:.3f}", f"{row['result'][net]['ring_worst'] * 1e3:.3f}",
                                    f"{row['result'][net]['over']:.4f}")]
                                + [" ".join(member["name"] for member in row["group"])])
        print(f"clock_drop: wrote {arguments.table}")

    # State the verdict
    hot = [row for row in rows if row["result"]["hot"]]
    print(f"clock_drop: rule: a cluster is a local hot spot when its worst drop on a rail is more than "
          f"{100 * arguments.excess:.0f}% above the median of the map points {arguments.near:g} to {arguments.ring:g} um from it")
    print(f"clock_drop: {len(hot)} of {len(rows)} clusters are local hot spots")


if __name__ == "__main__":
    main()
