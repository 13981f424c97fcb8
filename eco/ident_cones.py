#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ident_cones.py   Input cones of the registers that the patch adds
# ---------------------------------------------------------------------------
"""Compare the synthesized netlists of the frozen and the patched RTL, take
the registers that only the patched one has, and write a Tcl file that
rebuilds their input cones: cells, new nets, and the registers and ports at
which each cone ends, found by their names."""

import argparse
import re
import sys
from pathlib import Path

# Output pins of the kit's cells.
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
KIT_CELL = re.compile(r"_ASAP7_75t_[RLS]L?$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------------------
# Netlist reader
# ---------------------------------------------------------------------------
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bdh][0-9a-fA-FxXzZ_]+|\d+|[^\s]")
    return pattern.findall(text)


def read_netlist(path, top):
    words = tokens(Path(path).read_text())
    ports = {}
    cells = {}
    aliases = {}
    position = 0

    def clean(name):
        return name[1:] if name.startswith("\\") else name

    while position < len(words) and not (words[position] == "module" and words[position + 1] == top):
        position += 1
    if position == len(words):
        raise NetlistError(f"{path}: module {top} not found")
    while words[position] != ";":
        position += 1
    position += 1

    while words[position] != "endmodule":
        word = words[position]
        if word in ("input", "output", "wire"):
            end = words.index(";", position)
            declaration = words[position + 1:end]
            width = None
            if declaration and declaration[0] == "[":
                width = (int(declaration[1]), int(declaration[3]))
                declaration = declaration[5:]
            if word != "wire":
                for name in declaration:
                    if name == ",":
                        continue
                    if width:
                        high, low = width
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{clean(name)}[{bit}]"] = word
                    else:
                        ports[clean(name)] = word
            position = end + 1
        elif word == "assign":
            end = words.index(";", position)
            left, right = words[position + 1], words[position + 3]
            aliases[clean(left)] = clean(right)
            position = end + 1
        else:
            master = word
            name = clean(words[position + 1])
            end = position + 2
            depth = 0
            pins = {}
            while True:
                token = words[end]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                elif token == "." and depth == 1:
                    pin = words[end + 1]
                    if words[end + 3] == "{":
                        pins[pin] = None
                    elif words[end + 3] == ")":
                        pins[pin] = ""
                    else:
                        pins[pin] = clean(words[end + 3])
                end += 1
            cells[name] = (master, pins)
            position = words.index(";", end) + 1
    return ports, cells, aliases


def is_register(master):
    return bool(REGISTER.match(master)) and bool(KIT_CELL.search(master))


# ---------------------------------------------------------------------------
# Cones
# ---------------------------------------------------------------------------
def cones(ports, cells, aliases, registers):
    """Cells, connections and leaves of the input cones of REGISTERS."""
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    copied = []
    connections = []
    nets = {}

    def new_net(net):
        if net not in nets:
            nets[net] = f"eco_ident_net_{len(nets)}"
        return nets[net]

    def source(net):
        """Where a net of the cone comes from, as a Tcl list."""
        net = resolve(net)
        if net in ("1'b0", "1'b1"):
            raise NetlistError(f"a constant ({net}) reaches the cone")
        if net in ports and ports[net] == "input":
            return ["port", net]
        if net not in drivers:
            raise NetlistError(f"net {net} has no driver")
        cell, pin = drivers[net]
        master = cells[cell][0]
        if is_register(master):
            return ["register", cell, pin]
        if not KIT_CELL.search(master):
            raise NetlistError(f"the cone reaches {master} {cell}, which is no kit cell")
        if cell not in visited:
            visit(cell)
        return ["net", new_net(net)]

    visited = set()

    def visit(cell):
        visited.add(cell)
        master, pins = cells[cell]
        copied.append((cell, master))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                connections.append((cell, pin, ["net", new_net(resolve(net))]))
            else:
                connections.append((cell, pin, source(net)))

    register_inputs = []
    for register in registers:
        master, pins = cells[register]
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin == "CLK":
                continue
            register_inputs.append((register, pin, source(net)))
    return copied, connections, register_inputs


def tcl_list(items):
    return "{" + " ".join("{" + " ".join(str(item) if " " not in str(item) else "{" + str(item) + "}"
                                         for item in entry) + "}" for entry in items) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="Tcl file to write")
    arguments = parser.parse_args()

    try:
        _, base_cells, _ = read_netlist(arguments.base, arguments.top)
        ports, cells, aliases = read_netlist(arguments.patched, arguments.top)
        added = sorted(name for name, (master, _) in cells.items()
                       if is_register(master) and name not in base_cells)
        if not added:
            raise NetlistError("the patched netlist adds no register")
        copied, connections, register_inputs = cones(ports, cells, aliases, added)
    except NetlistError as error:
        print(f"ident_cones: {error}", file=sys.stderr)
        return 1

    # Cell names of the cone follow their order in it
    names = {cell: f"eco_ident_cell_{index}" for index, (cell, _) in enumerate(copied)}
    with open(arguments.out, "w") as out:
        out.write(f"# Written by eco/ident_cones.py from {arguments.patched}\n")
        out.write("set ident_registers " + tcl_list([(name, cells[name][0]) for name in added]) + "\n")
        out.write("set ident_cells " + tcl_list([(names[cell], master) for cell, master in copied]) + "\n")
        rows = [(names[cell], pin, *where) for cell, pin, where in connections]
        rows += [(register, pin, *where) for register, pin, where in register_inputs]
        out.write("set ident_connections " + tcl_list(rows) + "\n")
    print(f"ident_cones: {len(added)} registers, {len(copied)} cone cells, {len(rows)} connections")
    for name in added:
        print(f"  register {name} ({cells[name][0]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
