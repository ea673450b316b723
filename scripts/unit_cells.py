#!/usr/bin/env python3
"""Synthesized cells by unit"""

import argparse
import collections
import os
import re
import sys

UNITS = [
    ("hit_port", r"u_hit_port"),
    ("config_decoder", r"u_config"),
    ("calibration", r"u_calibration"),
    ("centroid", r"u_centroid"),
    ("event_store", r"u_event_store"),
    ("pass_control", r"u_pass_control"),
    ("vertex_lane", r"u_lane_[0-7]"),
    ("score_compare", r"u_score_compare"),
    ("waveform", r"u_waveform"),
    ("divider", r"u_divider"),
    ("result_port", r"u_result_port"),
    ("tap_controller", r"u_tap"),
    ("mbist_controller, mbist_collar", r"u_mbist|u_collar_\w+"),
    ("wrappers", r"grid_[0-7]|cal_even|cal_odd|event_[ab]_(low|high)|u_reset_core"),
]

# The floorplan step of the flow removes these before placement.
BUFFERS = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
FLOPS = re.compile(r"sg13g2_(s?dfr\w*|dfrbp\w*|sdf\w*|dlh\w*|dll\w*)$")


def fail(message):
    print(f"unit_cells: FAIL {message}")
    sys.exit(1)


def config_path(config, key):
    try:
        text = open(config).read()
    except OSError as error:
        fail(f"cannot read {config}: {error}")
    match = re.search(rf'^{key}\s*=\s*"([^"]+)"', text, re.M)
    if not match:
        fail(f"{config} has no {key} under [files]")
    return match.group(1)


def output_pins(paths):
    outputs = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text):
            name = cell.group(1)
            start = cell.end()
            following = re.compile(r'\bcell\s*\(').search(text, start)
            body = text[start:following.start() if following else len(text)]
            pins = set()
            for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                block = body[pin.end():pin.end() + 400]
                if re.match(r'[^{}]*?direction\s*:\s*"?output', block, re.S):
                    pins.add(pin.group(2))
            outputs[name] = pins
    return outputs


def read_netlist(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    header = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\($")
    connection = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
    token = re.compile(r"\\\S+(?:\s\[\d+\])?|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+")
    cells = []
    index = 0
    while index < len(lines):
        line = lines[index]
        found = header.match(line)
        index += 1
        if not found:
            if re.match(r"^\s*(sg13g2_|RM_)", line):
                fail(f"{path}:{index}: unparsed instance line: {line.strip()}")
            continue
        master, name = found.groups()
        pins = {}
        while index < len(lines) and lines[index].strip() != ");":
            pin = connection.match(lines[index])
            if not pin:
                fail(f"{path}:{index + 1}: unparsed connection: {lines[index].strip()}")
            nets = [item.lstrip("\\").replace(" ", "") for item in token.findall(pin.group(2)) if "'" not in item]
            pins[pin.group(1)] = nets
            index += 1
        if index >= len(lines):
            fail(f"{path}: instance {name} has no end")
        cells.append((master, name.lstrip("\\"), pins))
    return cells


def main():
    parser = argparse.ArgumentParser(description="Count synthesized cells by unit")
    parser.add_argument("--config", default=os.environ.get("UNIT_CONFIG", "signoff/reconstructor.toml"))
    parser.add_argument("--netlist", default=os.environ.get("UNIT_NETLIST"))
    parser.add_argument("--liberty", nargs="*", default=None)
    arguments = parser.parse_args()

    netlist = arguments.netlist or config_path(arguments.config, "synth")
    libraries = arguments.liberty
    if not libraries:
        if "PDK_ROOT" not in os.environ:
            fail("PDK_ROOT is not set")
        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
        libraries = [os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")]
        libraries += [os.path.join(kit, "sg13g2_sram", "lib", f"{master}_slow_1p08V_125C.lib")
                      for master in ("RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist")]

    # Read the pin directions and the netlist
    print(f"unit_cells: reading {len(libraries)} Liberty files")
    outputs = output_pins(libraries)
    print(f"unit_cells: reading {netlist}")
    cells = read_netlist(netlist)
    if not cells:
        fail(f"{netlist} has no cells")
    unknown = sorted({master for master, _, _ in cells if master not in outputs})
    if unknown:
        fail(f"no Liberty view for {', '.join(unknown)}")
    print(f"unit_cells: {len(cells)} instances")

    # Connect drivers and sinks
    driver = {}
    sinks = collections.defaultdict(list)
    for number, (master, _, pins) in enumerate(cells):
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs[master]:
                    driver[net] = number
                else:
                    sinks[net].append(number)

    # Label by instance name, then by output net name
    # Labels are top-level instances (u_lane_3), which the units group.
    patterns = [(unit, re.compile(rf"^({prefix})$")) for unit, prefix in UNITS]

    def unit_of(name):
        instance = re.split(r"[./]", name, maxsplit=1)[0]
        for unit, pattern in patterns:
            if instance != name and pattern.match(instance):
                return instance
        return None

    def group(instance):
        for unit, pattern in patterns:
            if pattern.match(instance):
                return unit
        return "top level"

    label = {}
    rule = collections.Counter()
    for number, (master, name, pins) in enumerate(cells):
        unit = unit_of(name)
        if unit:
            label[number] = unit
            rule["instance name"] += 1
            continue
        for pin, nets in pins.items():
            if pin in outputs[master]:
                units = {unit_of(net) for net in nets} - {None}
                if len(units) == 1:
                    label[number] = units.pop()
                    rule["output net name"] += 1
                    break

    # Give each remaining cell the unit that most of its loads belong to
    # Logic ahead of a register is counted with that register's unit.
    def vote(number, toward_loads):
        votes = collections.Counter()
        master, _, pins = cells[number]
        for pin, nets in pins.items():
            if (pin in outputs[master]) != toward_loads:
                continue
            for net in nets:
                others = sinks[net] if toward_loads else [driver[net]] if net in driver else []
                for other in others:
                    if other in label:
                        votes[label[other]] += 1
        return votes.most_common(1)[0][0] if votes else None

    for toward_loads, name in ((True, "loads"), (False, "drivers")):
        rounds = 0
        while True:
            rounds += 1
            found = {}
            for number in range(len(cells)):
                if number not in label:
                    unit = vote(number, toward_loads)
                    if unit:
                        found[number] = unit
            if not found:
                break
            label.update(found)
            rule[name] += len(found)
        print(f"unit_cells: labelled by {name} in {rounds - 1} rounds")
    for number in range(len(cells)):
        if number not in label:
            label[number] = "top level"
            rule["top level"] += 1

    # Count by unit
    counts = collections.defaultdict(collections.Counter)
    lanes = collections.Counter()
    for number, (master, name, _) in enumerate(cells):
        unit = group(label[number])
        if master.startswith("RM_"):
            counts[unit]["macros"] += 1
            continue
        counts[unit]["cells"] += 1
        if BUFFERS.match(master):
            counts[unit]["buffers"] += 1
        if FLOPS.match(master):
            counts[unit]["flops"] += 1
        if unit == "vertex_lane" and not BUFFERS.match(master):
            lanes[label[number]] += 1
    missing = [unit for unit, _ in UNITS if counts[unit]["cells"] == 0]
    if missing:
        fail(f"no cells found for {', '.join(missing)}")

    print(f"unit_cells: rules {', '.join(f'{key} {value}' for key, value in rule.items())}")
    print(f"{'unit':32} {'cells':>7} {'buffers':>8} {'without':>8} {'flops':>6} {'macros':>6}")
    total = collections.Counter()
    for unit in [unit for unit, _ in UNITS] + ["top level"]:
        count = counts[unit]
        total.update(count)
        print(f"{unit:32} {count['cells']:7d} {count['buffers']:8d} {count['cells'] - count['buffers']:8d}"
              f" {count['flops']:6d} {count['macros']:6d}")
    print(f"unit_cells: lanes without buffers {', '.join(f'{lane} {lanes[lane]}' for lane in sorted(lanes))}")
    print(f"{'total':32} {total['cells']:7d} {total['buffers']:8d} {total['cells'] - total['buffers']:8d}"
          f" {total['flops']:6d} {total['macros']:6d}")
    print("unit_cells: PASS")


if __name__ == "__main__":
    main()
