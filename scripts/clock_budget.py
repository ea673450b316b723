#!/usr/bin/env python3
"""Skew budget by tap from two clock arrival files."""
import csv
import statistics
import sys


def load(path):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row["pin"].endswith("A_BIST_CLK"):
                continue
            row["arrival"] = float(row["arrival"])
            row["chain"] = row["chain"].split()
            rows[row["pin"]] = row
    if not rows:
        sys.exit(f"clock_budget: FAIL no clock pin in {path}")
    return rows


def tap_of(chain):
    for name in chain:
        if name.startswith("clk_tap_"):
            return name[len("clk_tap_"):]
    for name in chain:
        if name.startswith("clk_quadrant_") or name.startswith("clk_arm_"):
            return "beside " + name[len("clk_"):]
    return "none"


def kind_of(row):
    if row["kind"] == "macro":
        return "macro"
    if any("_leaf_" in name for name in row["chain"]):
        return "gated"
    return "free"


def span(values):
    if not values:
        return "-"
    return f"{min(values):.3f} to {max(values):.3f}"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_budget.py TREE_CSV ROUTED_CSV")
    tree = load(sys.argv[1])
    routed = load(sys.argv[2])
    missing = [pin for pin in routed if pin not in tree]
    if len(missing) > len(routed) // 100:
        sys.exit(f"clock_budget: FAIL {len(missing)} clock pins have no tree-stage arrival")

    # Group the pins by tap
    taps = {}
    for pin, row in routed.items():
        tap = tap_of(row["chain"])
        entry = taps.setdefault(tap, {"free": [], "gated": [], "macro": [], "delays": set()})
        kind = kind_of(row)
        before = tree[pin]["arrival"] if pin in tree else None
        entry[kind].append((before, row["arrival"], pin))
        chain = row["chain"]
        top = next((i for i, name in enumerate(chain) if name.startswith("clk_tap_")), len(chain))
        entry["delays"].add(sum(1 for name in chain[top:] if name.startswith("clock_delay_")))

    # Print the table
    print("tap | pins | tree free | tree gated | routed free | routed gated | macros routed | balancing buffers")
    for tap in sorted(taps):
        entry = taps[tap]
        pins = len(entry["free"]) + len(entry["gated"]) + len(entry["macro"])
        macros = " ".join(f"{pin.split('.')[0]} {after:.3f}" for _, after, pin in entry["macro"]) or "-"
        print(f"{tap} | {pins} | {span([b for b, _, _ in entry['free'] if b is not None])} | "
              f"{span([b for b, _, _ in entry['gated'] if b is not None])} | "
              f"{span([a for _, a, _ in entry['free']])} | {span([a for _, a, _ in entry['gated']])} | "
              f"{macros} | {'/'.join(str(d) for d in sorted(entry['delays']))}")

    # Size the parts of the window
    registers = [row for row in routed.values() if row["kind"] != "macro"]
    macros = [row for row in routed.values() if row["kind"] == "macro"]
    low = min(row["arrival"] for row in registers + macros)
    high = max(row["arrival"] for row in registers + macros)
    register_low = min(row["arrival"] for row in registers)
    print(f"window: {low:.3f} to {high:.3f} ns, skew {high - low:.3f} ns")
    print(f"registers alone: {register_low:.3f} to {high:.3f} ns, {high - register_low:.3f} ns")
    inside = max(max(a for _, a, _ in e["free"] + e["gated"]) - min(a for _, a, _ in e["free"] + e["gated"])
                 for e in taps.values() if e["free"] + e["gated"])
    print(f"spread inside one tap, largest: {inside:.3f} ns")
    middles = [statistics.median(a for _, a, _ in e["free"]) for e in taps.values() if e["free"]]
    print(f"tap-to-tap offsets of the ungated registers' medians: {max(middles) - min(middles):.3f} ns")
    chains = [statistics.median(a for _, a, _ in e["gated"]) - statistics.median(a for _, a, _ in e["free"])
              for e in taps.values() if e["free"] and e["gated"]]
    print(f"clone and leaf chains against their tap's ungated registers: {min(chains):+.3f} to {max(chains):+.3f} ns")
    box = [row["arrival"] for pin, row in routed.items() if pin.startswith("u_waveform.") and row["kind"] != "macro"]
    print(f"waveform registers: {span(box)} ns")
    shifts = sorted(row["arrival"] - tree[pin]["arrival"] for pin, row in routed.items() if pin in tree)
    cut = len(shifts) // 100
    print(f"routed against the tree stage's estimate: median {statistics.median(shifts):+.3f} ns, "
          f"1st to 99th percentile {shifts[cut]:+.3f} to {shifts[-cut - 1]:+.3f} ns")
    leads = []
    for row in macros:
        leads.append((row["pin"].split(".")[0], row["arrival"]))
    earliest = min(leads, key=lambda item: item[1])

    # Give each macro's lead over its output registers
    for name, arrival in sorted(leads):
        line = f"macro {name}:"
        for stage, rows in (("tree", tree), ("routed", routed)):
            clock = [row["arrival"] for pin, row in rows.items() if pin.startswith(name + ".") and row["kind"] == "macro"]
            outputs = [row["arrival"] for pin, row in rows.items()
                       if pin.startswith(name + ".dout_q") and row["kind"] != "macro"]
            if not clock or not outputs:
                sys.exit(f"clock_budget: FAIL no clock or output register found for {name} in the {stage} file")
            line += (f" {stage} clock {clock[0]:.3f} ns, earliest output register {min(outputs):.3f} ns,"
                     f" lead {min(outputs) - clock[0]:+.3f} ns;")
        print(line.rstrip(";"))
    print(f"earliest macro: {earliest[0]} at {earliest[1]:.3f} ns, {register_low - earliest[1]:.3f} ns ahead of the earliest register")


if __name__ == "__main__":
    main()
