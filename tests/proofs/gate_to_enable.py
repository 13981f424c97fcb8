#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gate_to_enable.py   Turns clock-gated flops into enabled flops
# ---------------------------------------------------------------------------
"""Moves every flop on a gated clock of a flattened netlist to the gate's
clock, enabled by the gate's ENA or SE. The gate's latch takes the enable
while the clock is low, which is what an enabled flop sees at its edge, and
the result needs no multi-clock model. Exits 1 on a flop it cannot move."""

import json
import sys

GATE = "ICGx1_ASAP7_75t_R"
ONE = "00000000000000000000000000000001"


def main():
    source, target = sys.argv[1:3]
    design = json.load(open(source))
    tops = [name for name, module in design["modules"].items()
            if module.get("attributes", {}).get("top") not in (None, "0", 0,
                                                                "00000000000000000000000000000000")]
    if len(tops) != 1:
        sys.exit("expected one top module, found %s" % tops)
    module = design["modules"][tops[0]]
    cells = module["cells"]
    next_bit = 1 + max(bit for net in module["netnames"].values()
                       for bit in net["bits"] if isinstance(bit, int))

    def new_bit():
        nonlocal next_bit
        next_bit += 1
        return next_bit - 1

    def add_cell(kind, inputs, name):
        output = new_bit()
        connections = dict(inputs)
        connections["Y"] = [output]
        parameters = {"Y_WIDTH": ONE}
        for port in inputs:
            parameters[port + "_WIDTH"] = ONE
            parameters[port + "_SIGNED"] = "0"
        cells[name] = {"hide_name": 1, "type": kind, "parameters": parameters,
                       "attributes": {}, "port_directions": {p: "input" for p in inputs} | {"Y": "output"},
                       "connections": connections}
        return output

    # gated clock bit -> (clock bit, enable bit)
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] != GATE:
            continue
        connection = cell["connections"]
        enable = connection["ENA"][0]
        if connection["SE"][0] != "0":
            enable = add_cell("$or", {"A": connection["ENA"], "B": connection["SE"]}, name + "$enable")
        gates[connection["GCLK"][0]] = (connection["CLK"][0], enable)
        del cells[name]

    converted = 0
    for name, cell in list(cells.items()):
        clock = cell["connections"].get("CLK")
        if not clock or clock[0] not in gates:
            continue
        kind = cell["type"]
        parameters = cell["parameters"]
        if int(parameters.get("CLK_POLARITY", ONE), 2) != 1:
            sys.exit("%s: %s on a falling gated clock" % (name, kind))
        base_clock, gate = gates[clock[0]]
        connections = cell["connections"]
        connections["CLK"] = [base_clock]
        enable = gate
        if kind in ("$dffe", "$sdffe", "$sdffce"):
            own = connections["EN"][0]
            if int(parameters["EN_POLARITY"], 2) != 1:
                own = add_cell("$not", {"A": [own]}, name + "$enable_not")
            if kind == "$sdffe":
                reset = connections["SRST"][0]
                if int(parameters["SRST_POLARITY"], 2) != 1:
                    reset = add_cell("$not", {"A": [reset]}, name + "$reset_not")
                own = add_cell("$or", {"A": [own], "B": [reset]}, name + "$reset_or")
            enable = add_cell("$and", {"A": [own], "B": [gate]}, name + "$enable_and")
        elif kind not in ("$dff", "$sdff"):
            sys.exit("%s: %s on a gated clock is not converted" % (name, kind))
        cell["type"] = {"$dff": "$dffe", "$dffe": "$dffe", "$sdff": "$sdffce",
                        "$sdffe": "$sdffce", "$sdffce": "$sdffce"}[kind]
        connections["EN"] = [enable]
        parameters["EN_POLARITY"] = ONE
        cell["port_directions"]["EN"] = "input"
        converted += 1

    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input" and any(bit in gates for bit in bits):
                sys.exit("%s (%s) still reads a gated clock on %s" % (name, cell["type"], port))

    json.dump(design, open(target, "w"))
    print("%d clock gates, %d flops moved to their enables" % (len(gates), converted))


if __name__ == "__main__":
    main()
