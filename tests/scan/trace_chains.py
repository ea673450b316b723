#!/usr/bin/env python3
# Scan chain tracer

import re
import sys

CHAINS = 8
SCAN_FLOP = re.compile(r"^sg13g2_(sdfrbpq|sdfbbp)_")
PASS_CELL = re.compile(r"^sg13g2_(buf|dlygate)")
SPARE_REGISTER = re.compile(r"^spare_.+_reg_\d+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bdh][0-9a-fA-FxXzZ]+|[().,;{}=\[\]:]|\S")


def fail(reason):
    print(f"SCAN FAIL: {reason}")
    sys.exit(1)


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    tokens = TOKEN.findall(text)

    cells = {}
    aliases = []
    position = 0
    while position < len(tokens):
        token = tokens[position]

        # Skip the header and declarations
        if token in ("module", "input", "output", "inout", "wire"):
            while tokens[position] != ";":
                position += 1
            position += 1
            continue
        if token == "endmodule":
            break

        # Collect assigns as net aliases
        if token == "assign":
            left = net_name(tokens[position + 1])
            right = net_name(tokens[position + 3])
            aliases.append((left, right))
            position += 5
            continue

        # Read one instance with its named pins
        master = token
        name = net_name(tokens[position + 1])
        position += 3
        pins = {}
        while tokens[position] != ";":
            if tokens[position] == ".":
                pin = tokens[position + 1]
                position += 3
                nets = []
                depth = 0
                while depth > 0 or tokens[position] != ")":
                    item = tokens[position]
                    if item == "{":
                        depth += 1
                    elif item == "}":
                        depth -= 1
                    elif item != ",":
                        nets.append(net_name(item))
                    position += 1
                pins[pin] = nets
            position += 1
        position += 1
        cells[name] = (master, pins)
    return cells, aliases


def main():
    netlist = sys.argv[1]
    report = sys.argv[2]
    cells, aliases = read_netlist(netlist)

    # Merge nets joined by assigns
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[root(left)] = root(right)

    # Index the loads of every net
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            if pin in ("Q", "X", "Y", "GCLK", "L_HI", "L_LO", "Q_N") or pin.startswith("A_DOUT") or pin.startswith("A_BIST_DOUT"):
                continue
            for net in nets:
                loads.setdefault(root(net), []).append((name, pin))

    flops = {name for name, (master, pins) in cells.items() if SCAN_FLOP.match(master)}
    print(f"scan: {len(cells)} cells, {len(flops)} scan flops")
    if not flops:
        fail("no scan flops in the netlist")

    # Leave the unused spare registers out
    # Their data and scan inputs are tied low, so they join a chain only
    # when a fix passes one through it.
    spares = sorted(name for name in flops if SPARE_REGISTER.match(name))
    flops -= set(spares)
    if spares:
        print(f"scan: {len(spares)} spare registers left off the chains, since their inputs are tied: {spares[0]} .. {spares[-1]}")

    # Follow a net through buffers
    def reach(net):
        found = []
        pending = [root(net)]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            found.append(current)
            for name, pin in loads.get(current, []):
                master, pins = cells[name]
                if PASS_CELL.match(master):
                    pending.append(root(pins["X"][0]))
        return found

    outputs = {root(f"scan_out[{index}]"): index for index in range(CHAINS)}

    # Trace every chain from scan_in to scan_out
    chains = []
    on_chain = {}
    for index in range(CHAINS):
        members = []
        net = f"scan_in[{index}]"
        while True:
            nets = reach(net)
            next_flops = [name for current in nets for name, pin in loads.get(current, []) if pin == "SCD" and name in flops]
            spare_loads = [name for current in nets for name, pin in loads.get(current, []) if name in spares]
            if spare_loads:
                fail(f"chain {index} reaches spare register {spare_loads[0]}, which is counted as off the chains")
            ends = [outputs[current] for current in nets if current in outputs]
            if ends and next_flops:
                fail(f"chain {index} reaches scan_out[{ends[0]}] and continues into {next_flops[0]}")
            if ends:
                if ends != [index]:
                    fail(f"chain {index} ends on scan_out{ends}")
                break
            if len(next_flops) != 1:
                where = members[-1] if members else f"scan_in[{index}]"
                fail(f"chain {index} is broken after {where} ({len(next_flops)} SCD loads)")
            flop = next_flops[0]
            if flop in on_chain:
                fail(f"chain {index} loops through {flop}, already on chain {on_chain[flop]}")
            on_chain[flop] = index
            members.append(flop)
            net = cells[flop][1]["Q"][0]
        if not members:
            fail(f"chain {index} contains no flop")
        if "stage_1" in members[-1]:
            fail(f"chain {index} ends on synchronizer stage {members[-1]}")
        print(f"scan: chain {index}: {len(members)} flops, {members[0]} .. {members[-1]}")
        chains.append(members)

    # Check balance and coverage
    lengths = [len(members) for members in chains]
    if max(lengths) - min(lengths) > 1:
        fail(f"chain lengths {lengths} differ by more than one")
    missing = sorted(flops - set(on_chain))
    if missing:
        fail(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    print(f"scan: {len(chains)} chains cover all {len(flops)} scan flops, lengths {min(lengths)}..{max(lengths)}")

    with open(report, "w") as lengths_file:
        lengths_file.write(" ".join(str(length) for length in lengths) + "\n")


if __name__ == "__main__":
    main()
