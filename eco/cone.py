#!/usr/bin/env python3
# ==============================================================================
# cone.py
# Next-state cones of named registers in a netlist
# ==============================================================================

"""Write the fan-in cones of the D pins of the named registers as JSON.

The cone stops at register outputs, ports and clock gates. Tie cells inside
it are copied once for each load, since the flow gives every load its own.
"""

import argparse
import json
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
TIE        = re.compile(r"^TIE(HI|LO)")


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        name, _, rest = text[1:].partition(" ")
        return name + rest.strip()
    return text


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    start = text.index("module ")
    body = text[text.index(";", start) + 1:text.rindex("endmodule")]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "wire", "inout"):
            continue
        if statement.startswith("assign"):
            sys.exit(f"cone.py: assign statements are not handled: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            sys.exit(f"cone.py: unparsed statement: {statement[:80]}")
        master, name, pins = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(((?:\\\S+\s)?[^()]*)\)", pins):
            if net.strip():
                connections[pin] = net_name(net)
        instances[name.lstrip("\\")] = (master, connections)
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--registers", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    instances = read_netlist(args.netlist)

    drivers = {}
    for name, (master, connections) in instances.items():
        if master not in directions:
            sys.exit(f"cone.py: no LEF for {master} ({name})")
        for pin, net in connections.items():
            if directions[master].get(pin) == "OUTPUT":
                drivers[net] = (name, pin)

    # Registers and their D nets
    targets = []
    for name, (master, connections) in sorted(instances.items()):
        base = name.split("$")[0]
        if any(re.fullmatch(pattern, base) for pattern in args.registers):
            if not SEQUENTIAL.match(master) or "D" not in connections:
                sys.exit(f"cone.py: {name} is not a register with a D pin")
            targets.append({"register": name, "base": base, "net": connections["D"]})
    if not targets:
        sys.exit("cone.py: no register matches")

    # Cone by breadth-first search from the D nets
    cells = {}
    boundary = {}
    ties = []
    queue = [target["net"] for target in targets]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            boundary[net] = {"port": net}
            continue
        name, pin = drivers[net]
        master, connections = instances[name]
        if SEQUENTIAL.match(master):
            boundary[net] = {"instance": name, "pin": pin}
            continue
        if TIE.match(master):
            ties.append(net)
            continue
        cells[name] = {"master": master, "pins": connections}
        for input_pin, input_net in connections.items():
            if directions[master].get(input_pin) == "INPUT":
                queue.append(input_net)

    # One tie cell for each load
    for net in ties:
        name, _ = drivers[net]
        master, connections = instances[name]
        loads = 0
        for cell_name, cell in list(cells.items()):
            for pin, load_net in cell["pins"].items():
                if load_net == net and directions[cell["master"]].get(pin) == "INPUT":
                    loads += 1
                    tie_net = f"{net}_tie{loads}"
                    cell["pins"][pin] = tie_net
                    cells[f"{name}_tie{loads}"] = {"master": master,
                                                   "pins": {p: tie_net for p in connections}}

    internal = sorted({net for cell in cells.values() for net in cell["pins"].values()} - set(boundary))
    json.dump({"netlist": args.netlist, "targets": targets, "cells": cells,
               "boundary": boundary, "nets": internal}, open(args.output, "w"), indent=1)
    masters = {}
    for cell in cells.values():
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    print(f"cone.py: {len(targets)} registers, {len(cells)} cells, {len(internal)} nets, "
          f"{len(boundary)} inputs")
    for master, count in sorted(masters.items(), key=lambda item: -item[1]):
        print(f"  {count:4d} {master}")
    for net, source in sorted(boundary.items()):
        print(f"  input {net}: {source}")


if __name__ == "__main__":
    main()
