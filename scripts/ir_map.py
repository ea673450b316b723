#!/usr/bin/env python3
# Static drop map

import argparse
import csv
import json
import math
import re
import struct
import sys
import zlib
from pathlib import Path

GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    " ": ["00000"] * 7,
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "a": ["00000", "00000", "01110", "00001", "01111", "10001", "01111"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10001", "10001"],
    "x": ["00000", "00000", "10001", "01010", "00100", "01010", "10001"],
}

VIRIDIS = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]
WHITE, BLACK, EMPTY, OVER, FIRST_SHADE = 0, 1, 2, 3, 4
SHADES = 64


def fail(message):
    print(f"ir_map: FAIL {message}")
    sys.exit(1)


def palette():
    colours = [(255, 255, 255), (0, 0, 0), (200, 200, 200), (230, 0, 200)]
    for index in range(SHADES):
        position = index / (SHADES - 1) * (len(VIRIDIS) - 1)
        low = min(int(position), len(VIRIDIS) - 2)
        part = position - low
        colours.append(tuple(round(a + (b - a) * part) for a, b in zip(VIRIDIS[low], VIRIDIS[low + 1])))
    return colours


def draw_text(pixels, text, left, top, scale=2):
    for offset, character in enumerate(text):
        glyph = GLYPHS[character]
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(scale):
                        for dx in range(scale):
                            pixels[top + row * scale + dy][left + (offset * 6 + column) * scale + dx] = BLACK


def write_png(path, pixels, colours):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    plte = b"".join(bytes(colour) for colour in colours)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", plte)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="worst static drop per rail and a map of it, from a sign-off drop run")
    parser.add_argument("folder", type=Path, help="the --out folder of 'signoff run ... --only ir'")
    parser.add_argument("--png", type=Path, required=True)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--ground", nargs="+", default=["VSS"], help="nets at 0 V")
    # The drop check runs at the typical corner unless [power] names another.
    parser.add_argument("--supply", type=float, default=1.2, help="supply in volts at the drop check's corner")
    parser.add_argument("--limit", type=float, default=1.6, help="drop limit in percent of the supply")
    parser.add_argument("--bin", type=float, default=20.0, help="edge of a map square in um")
    parser.add_argument("--pixels", type=int, default=3, help="pixels along the edge of a map square")
    parser.add_argument("--own-scale", action="store_true", help="scale the colours to the worst drop instead of the limit")
    arguments = parser.parse_args()

    # Read the check's own figures
    report_path = arguments.folder / "report.json"
    if not report_path.is_file():
        fail(f"missing {report_path}")
    items = {item["name"]: item for item in json.loads(report_path.read_text()).get("checks", {}).get("ir", {}).get("items", [])}

    # Read each rail's voltages
    rails = {}
    for net in arguments.nets:
        path = arguments.folder / "ir" / f"{net}.voltage.csv"
        if not path.is_file():
            fail(f"missing {path}")
        print(f"ir_map: reading {path}")
        nominal = 0.0 if net in arguments.ground else arguments.supply
        rows = []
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
                rows.append((row["Instance"].replace("\\", ""), x, y, abs(volts - nominal)))
        if not rows:
            fail(f"{path} holds no voltage")
        rails[net] = rows

        # Report the worst drop
        name, x, y, drop = max(rows, key=lambda row: row[3])
        share = 100 * drop / arguments.supply
        print(f"ir_map: {net} worst drop {drop * 1e3:.2f} mV ({share:.3f}% of {arguments.supply:.2f} V) at {name} ({x:.1f}, {y:.1f})")

        # Compare with the check's figure at its own instance
        item = items.get(f"drop/{net}")
        if item is None:
            fail(f"{report_path} has no item drop/{net}")
        found = re.search(r"([-+0-9.eE]+) mV at (\S+)", item.get("text", ""))
        if not found:
            fail(f"cannot read drop/{net} in {report_path}: {item.get('text')!r}")
        reported, instance = float(found.group(1)), found.group(2).replace("\\", "")
        at_instance = [row[3] for row in rows if row[0] == instance]
        if not at_instance:
            fail(f"the check's worst instance {instance} is not in {path}")
        mine = max(at_instance) * 1e3
        # The check prints three significant digits.
        if abs(mine - reported) > max(0.006 * reported, 0.01):
            fail(f"{net} drop at {instance} is {mine:.3g} mV here and {reported:.3g} mV in the check, so the supply of {arguments.supply} V is wrong")
        print(f"ir_map: {net} check figure {reported:.3g} mV at {instance} agrees with the file ({item.get('status')})")

    # Fit the panels to the placed area
    x_low = min(row[1] for rows in rails.values() for row in rows)
    x_high = max(row[1] for rows in rails.values() for row in rows)
    y_low = min(row[2] for rows in rails.values() for row in rows)
    y_high = max(row[2] for rows in rails.values() for row in rows)
    columns = math.ceil((x_high - x_low) / arguments.bin) or 1
    rows_of_bins = math.ceil((y_high - y_low) / arguments.bin) or 1
    scale = arguments.pixels
    panel_width, panel_height = columns * scale, rows_of_bins * scale
    margin, label, gap, bar = 16, 22, 24, 14
    width = 2 * margin + len(rails) * panel_width + (len(rails) - 1) * gap
    height = margin + label + panel_height + gap + bar + label + margin
    pixels = [[WHITE] * width for _ in range(height)]

    # Paint each square with its worst drop
    top_of_scale = arguments.limit / 100 * arguments.supply
    if arguments.own_scale:
        top_of_scale = max(row[3] for rows in rails.values() for row in rows)
        if top_of_scale <= 0:
            fail("no drop above zero to scale the map to")
    for index, (net, rows) in enumerate(rails.items()):
        left = margin + index * (panel_width + gap)
        top = margin + label
        worst = [[-1.0] * columns for _ in range(rows_of_bins)]
        for _, x, y, drop in rows:
            column = min(columns - 1, int((x - x_low) / arguments.bin))
            row = min(rows_of_bins - 1, int((y_high - y) / arguments.bin))
            worst[row][column] = max(worst[row][column], drop)
        for row in range(panel_height):
            for column in range(panel_width):
                drop = worst[row // scale][column // scale]
                if drop < 0:
                    shade = EMPTY
                elif drop > top_of_scale:
                    shade = OVER
                else:
                    shade = FIRST_SHADE + min(SHADES - 1, int(drop / top_of_scale * SHADES))
                pixels[top + row][left + column] = shade
        peak = max(row[3] for row in rows) * 1e3
        draw_text(pixels, f"{net}  max {peak:.1f} mV", left, margin)

    # Draw the scale from zero to the limit
    top = margin + label + panel_height + gap
    span = width - 2 * margin
    for column in range(span):
        shade = FIRST_SHADE + min(SHADES - 1, column * SHADES // span)
        for row in range(bar):
            pixels[top + row][margin + column] = shade
    draw_text(pixels, "0", margin, top + bar + 4)
    limit_text = f"{top_of_scale * 1e3:.1f} mV"
    draw_text(pixels, limit_text, width - margin - len(limit_text) * 12, top + bar + 4)

    # Write the picture
    arguments.png.parent.mkdir(parents=True, exist_ok=True)
    write_png(arguments.png, pixels, palette())
    size = arguments.png.stat().st_size
    print(f"ir_map: wrote {arguments.png}, {width} x {height} pixels, {math.ceil(size / 1024)} kB")
    if size > 100 * 1024:
        fail(f"{arguments.png} is over 100 kB")


if __name__ == "__main__":
    main()
