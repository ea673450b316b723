#!/usr/bin/env python3
# Netlist copy for simulation

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()

    # Find nets that share a name with an instance
    # Verilator rejects such a netlist. Only the net is renamed, so every
    # instance keeps the name that the database and the SPEF give it.
    wires = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?([A-Za-z_][\w$]*)\s*;", text, re.M))
    instances = set(re.findall(r"^\s*[A-Za-z_]\w*\s+([A-Za-z_][\w$]*)\s*\(", text, re.M))
    clashes = sorted(wires & instances)

    for name in clashes:
        text = re.sub(r"(^\s*wire\s+(?:\[[^\]]*\]\s*)?)%s(\s*;)" % re.escape(name), r"\g<1>%s_net\2" % name, text, flags=re.M)
        text = re.sub(r"\(\s*%s(\s*[\)\[])" % re.escape(name), r"(%s_net\1" % name, text)
        text = re.sub(r"(\bassign\s+)%s\b" % re.escape(name), r"\g<1>%s_net" % name, text)
        text = re.sub(r"(=\s*)%s\b" % re.escape(name), r"\g<1>%s_net" % name, text)

    open(target, "w").write(text)
    print("netlist_copy: %d nets renamed (%s)" % (len(clashes), " ".join(clashes) or "none"))


if __name__ == "__main__":
    main()
