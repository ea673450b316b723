#!/usr/bin/env python3
"""Netlist and SDF for Icarus"""

import re
import sys

ESCAPED_VERILOG = re.compile(r"\\(\S+)(?=\s)")
ESCAPED_SDF = re.compile(r"(?:[A-Za-z0-9_]|\\.)*\\.(?:[A-Za-z0-9_]|\\.)*")
PLAIN = re.compile(r"\b[A-Za-z_][A-Za-z0-9_$]*\b")
INSTANCE = re.compile(r"^ (\w+) (\w+)\s*\((.*?)\);$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+)((?: \([^()]*\))+)\)\n", re.M)
TRIPLE = re.compile(r"\(([^()]*)\)")


def plain(name):
    name = name.replace(".", "__")
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def latest(triple):
    values = [float(value) for value in triple.split(":") if value]
    return max(values) if values else 0.0


def main():
    if len(sys.argv) not in (3, 7):
        sys.exit("usage: icarus_views.py NETLIST PLAIN_NETLIST [SDF PLAIN_SDF MACRO_DELAYS LEFT_OUT]")
    netlist_in, netlist_out = sys.argv[1:3]

    # Map every escaped name of the netlist
    # Icarus splits an SDF name at every dot, escaped or not, so no name may
    # hold one.
    with open(netlist_in) as handle:
        netlist = handle.read()
    escaped = set(ESCAPED_VERILOG.findall(netlist))
    mapping = {name: plain(name) for name in escaped}

    # Refuse a name that two escaped names share or that already exists
    taken = set(PLAIN.findall(ESCAPED_VERILOG.sub(" ", netlist)))
    seen = {}
    for name, new in mapping.items():
        if new in seen or new in taken:
            sys.exit(f"bist: plain name {new} of {name} is taken")
        seen[new] = name
    print(f"bist: {len(mapping)} escaped names made plain")
    netlist = ESCAPED_VERILOG.sub(lambda match: mapping[match.group(1)], netlist)

    if len(sys.argv) == 3:
        with open(netlist_out, "w") as handle:
            handle.write(netlist)
        print(f"bist: wrote {netlist_out}")
        return
    sdf_in, sdf_out, macro_out, left_out_in = sys.argv[3:7]
    # Instances of cells without a model (fill, tap, decap, antenna diodes),
    # which no netlist holds
    with open(left_out_in) as handle:
        left_out = set(handle.read().split())

    # Rename the same instances in the SDF
    # An SDF name escapes each special character on its own, and a pin's
    # bus index after the divider stays unescaped.
    unknown = set()

    def rename(match):
        name = re.sub(r"\\(.)", r"\1", match.group(0))
        if name not in mapping:
            unknown.add(name)
            return match.group(0)
        return mapping[name]

    with open(sdf_in) as handle:
        sdf = handle.read()
    sdf = ESCAPED_SDF.sub(rename, sdf)
    if unknown:
        sys.exit(f"bist: {len(unknown)} SDF names not in the netlist, for example {sorted(unknown)[0]}")

    # Take the wire delays out of the SDF
    # Icarus looks up both ends of every INTERCONNECT by a linear search of the
    # flat scope, which takes about half an hour here. Each wire delay becomes
    # a delayed assign in front of its load pin instead, and the few wires
    # that end on a block port are left out.
    wires = {}
    to_ports = []
    for source, load, triples in INTERCONNECT.findall(sdf):
        delays = [latest(triple) for triple in TRIPLE.findall(triples)]
        rise, fall = (delays[0], delays[0]) if len(delays) == 1 else delays[:2]
        if "/" not in load:
            to_ports.append((load, max(rise, fall)))
            continue
        instance, pin = load.rsplit("/", 1)
        wires[(instance, pin)] = (rise, fall)
    sdf = INTERCONNECT.sub("", sdf)
    sdf, emptied = re.subn(r"^ \(CELL\n  \(CELLTYPE \"[^\"]*\"\)\n  \(INSTANCE\)\n  \(DELAY\n   \(ABSOLUTE\n   \)\n  \)\n \)\n",
                           "", sdf, flags=re.M)
    if emptied != 1:
        sys.exit("bist: the block's own cell is not left empty by the wire delays")
    print(f"bist: {len(wires)} wire delays moved into the netlist")
    if to_ports:
        port, delay = max(to_ports, key=lambda entry: entry[1])
        print(f"bist: left out {len(to_ports)} wire delays into ports, at most {delay:.4f} ns ({port})")

    declarations = []
    placed = set()

    def delay_pins(match):
        cell, instance, body = match.groups()

        def delay_pin(pin_match):
            pin, connection = pin_match.groups()
            if connection.startswith("{"):
                parts = [part.strip() for part in connection[1:-1].split(",")]
                width = len(parts)
                for position in range(width):
                    key = (instance, f"{pin}[{width - 1 - position}]")
                    if key in wires:
                        parts[position] = wire_for(key, parts[position])
                return f".{pin}({{{', '.join(parts)}}})"
            key = (instance, pin)
            if key in wires and connection:
                return f".{pin}({wire_for(key, connection)})"
            return pin_match.group(0)

        return f" {cell} {instance} ({PIN.sub(delay_pin, body)});"

    def wire_for(key, connection):
        rise, fall = wires[key]
        name = plain(f"{key[0]}__{key[1]}") + "__wire"
        declarations.append(f" wire {name};\n assign #({rise:.4f}, {fall:.4f}) {name} = {connection};\n")
        placed.add(key)
        return name

    if netlist.count("endmodule") != 1:
        sys.exit("bist: the netlist must hold exactly one module")
    first = INSTANCE.search(netlist).start()
    netlist = netlist[:first] + INSTANCE.sub(delay_pins, netlist[first:])
    missing = set(wires) - placed
    # A diode's pin is a load with no function, so its wire delay changes no
    # simulated value; any other delay that finds no pin is an error.
    unmodelled = {key for key in missing if key[0] in left_out}
    missing -= unmodelled
    if unmodelled:
        longest = max(unmodelled, key=lambda key: max(wires[key]))
        print(f"bist: left out {len(unmodelled)} wire delays into cells without a model, "
              f"at most {max(wires[longest]):.4f} ns ({longest[0]}/{longest[1]})")
    if missing:
        sys.exit(f"bist: {len(missing)} wire delays found no pin, for example {sorted(missing)[0]}")

    # Declare the delayed wires ahead of the first cell
    netlist = "`timescale 1ns / 1ps\n" + netlist[:first] + "".join(declarations) + netlist[first:]
    with open(netlist_out, "w") as handle:
        handle.write(netlist)
    print(f"bist: wrote {netlist_out}")

    # Take the macro read delays out of the SDF
    # Icarus stops reading an SDF at a bit-indexed port such as A_DOUT[0], and
    # a bus-wide IOPATH is read but not applied to the model's path. The
    # latest read delay of each macro type goes to a run-time copy of its
    # model instead, for A_CLK and for A_BIST_CLK, which shares its net.
    reads = {}

    def macro_cell(match):
        cell = match.group(1)
        for rise, fall in re.findall(r"\(IOPATH A_CLK A_DOUT\[\d+\] \(([^()]*)\) \(([^()]*)\)\)", match.group(0)):
            latest_rise, latest_fall = reads.get(cell, (0.0, 0.0))
            reads[cell] = (max(latest_rise, latest(rise)), max(latest_fall, latest(fall)))
        return ""

    sdf = re.sub(r'^ \(CELL\n  \(CELLTYPE "(RM_\w+)"\)\n.*?^ \)\n', macro_cell, sdf, flags=re.M | re.S)
    if not reads:
        sys.exit("bist: no macro read delay in the SDF")
    with open(macro_out, "w") as handle:
        for cell, (rise, fall) in sorted(reads.items()):
            handle.write(f"{cell} {rise:.4f} {fall:.4f}\n")
            print(f"bist: {cell} read delay {rise:.4f} ns rising, {fall:.4f} ns falling")
    with open(sdf_out, "w") as handle:
        handle.write(sdf)
    print(f"bist: wrote {sdf_out}")


if __name__ == "__main__":
    main()
