# ---------------------------------------------------------------------------
# netlist.py   Gate netlist reader and scan chain tracer
# ---------------------------------------------------------------------------

import re
from dataclasses import dataclass, field
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:#=]")


class NetlistError(Exception):
    pass


@dataclass
class Module:
    name:      str
    ports:     list = field(default_factory=list)
    vectors:   dict = field(default_factory=dict)
    instances: list = field(default_factory=list)

    def port_bits(self, direction):
        bits = []
        for port_direction, name, msb, lsb in self.ports:
            if port_direction == direction:
                bits += vector_bits(name, msb, lsb)
        return bits


def vector_bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# ---------------------------------------------------------------------------
# Reader
# ---------------------------------------------------------------------------

def read(path):
    """Every module of a flat gate netlist, by name."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] == "module":
            module, position = read_module(tokens, position + 1)
            modules[module.name] = module
        else:
            position += 1
    if not modules:
        raise NetlistError(f"{path} holds no module")
    return modules


def read_module(tokens, position):
    module = Module(name=tokens[position].lstrip("\\"))
    while tokens[position] != ";":
        position += 1
    position += 1

    declared = {}
    while tokens[position] != "endmodule":
        start = position
        while tokens[position] != ";":
            position += 1
        statement = tokens[start:position]
        position += 1
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire"):
            msb = lsb = None
            rest = statement[1:]
            if rest and rest[0] == "[":
                msb, lsb = int(rest[1]), int(rest[3])
                rest = rest[5:]
            for name in rest:
                if name == ",":
                    continue
                if msb is not None:
                    module.vectors[name] = (msb, lsb)
                if keyword != "wire":
                    declared[name] = (keyword, name, msb, lsb)
        elif keyword == "assign":
            raise NetlistError(f"{module.name}: assign statements are not read ({' '.join(statement[:6])})")
        else:
            module.instances.append(read_instance(module, statement))
    module.ports = list(declared.values())
    return module, position + 1


def read_instance(module, statement):
    cell, name = statement[0], statement[1]
    if name == "#":
        raise NetlistError(f"{module.name}: parameters on {cell} are not read")
    pins = {}
    position = 3
    while position < len(statement) - 1:
        if statement[position] == ".":
            pin = statement[position + 1]
            depth, end = 0, position + 2
            while True:
                if statement[end] == "(":
                    depth += 1
                elif statement[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = expression_bits(module, statement[position + 3:end])
            position = end + 1
        else:
            position += 1
    return cell, name, pins


def expression_bits(module, tokens):
    """Bits of a connection, most significant first."""
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in "{},":
            position += 1
        elif "'" in token:
            width, value = token.split("'")
            value = value.lstrip("sS")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            bits += [f"const{(number >> index) & 1}" for index in reversed(range(int(width)))]
            position += 1
        elif position + 1 < len(tokens) and tokens[position + 1] == "[":
            if tokens[position + 3] == ":":
                bits += vector_bits(token, int(tokens[position + 2]), int(tokens[position + 4]))
                position += 6
            else:
                bits.append(f"{token}[{tokens[position + 2]}]")
                position += 4
        else:
            if token in module.vectors:
                bits += vector_bits(token, *module.vectors[token])
            else:
                bits.append(token)
            position += 1
    return bits


def pin_bits(pins, pin):
    """A bus pin's bits by index, least significant first."""
    return list(reversed(pins.get(pin, [])))


# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

@dataclass
class Chain:
    index:    int
    length:   int = 0
    inverted: bool = False
    flops:    list = field(default_factory=list)
    error:    str = ""


def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_plain_register(cell):
    return re.match(r"^(DFF|DHL|DLL)", cell) is not None


# Cells that pass a scan bit on from A to Y: buffers, delay cells, and
# inverters, among them the clock inverter CKINVDC that repair may size a
# plain inverter to.
BUFFER_CELL = re.compile(r"^(BUF|HB)")
INVERTER_CELL = re.compile(r"^(INV|CKINVDC)")


def trace(module, chains, blocks=None):
    """Follow scan_in[i] to scan_out[i] through scan flops, buffers,
    inverters and hardened blocks whose own chains are already traced.
    blocks maps a cell name to its list of Chain."""
    blocks = blocks or {}
    loads = {}
    for cell, name, pins in module.instances:
        if is_scan_flop(cell):
            for bit in pins.get("SI", []):
                loads.setdefault(bit, []).append(("flop", cell, name, pins))
        elif BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell):
            for bit in pins.get("A", []):
                loads.setdefault(bit, []).append(("gate", cell, name, pins))
        elif cell in blocks:
            for index, bit in enumerate(pin_bits(pins, "scan_in")):
                loads.setdefault(bit, []).append(("block", cell, name, (pins, index)))

    outputs = {bit for bit in module.port_bits("output") if bit.startswith("scan_out")}
    result = []
    for index in range(chains):
        chain = Chain(index)
        net = f"scan_in[{index}]"
        seen = set()
        while True:
            stops = next_elements(net, loads, outputs)
            if len(stops) != 1:
                where = "no scan element" if not stops else f"{len(stops)} scan elements"
                chain.error = f"after {chain.length} flops the chain reaches {where} from net {net}"
                break
            kind, item, inverted = stops[0]
            chain.inverted ^= inverted
            if kind == "port":
                if item != f"scan_out[{index}]":
                    chain.error = f"ends at {item} after {chain.length} flops"
                break
            cell, name, detail = item
            if name in seen:
                chain.error = f"loops back to {name}"
                break
            seen.add(name)
            if kind == "flop":
                chain.length += 1
                chain.flops.append(name)
                output = "QN" if "QN" in detail else "Q"
                chain.inverted ^= output == "QN"
                net = detail[output][0]
            else:
                pins, block_index = detail
                inner = blocks[cell][block_index]
                chain.length += inner.length
                chain.inverted ^= inner.inverted
                seen.discard(name)
                net = pin_bits(pins, "scan_out")[block_index]
        result.append(chain)
    return result


def next_elements(net, loads, outputs):
    """Scan elements reached from a net through buffers and inverters, with
    the inversion on the way."""
    found = []
    stack = [(net, False, 0)]
    while stack:
        current, inverted, depth = stack.pop()
        if current in outputs:
            found.append(("port", current, inverted))
            continue
        for kind, cell, name, detail in loads.get(current, []):
            if kind == "gate":
                if depth < 64:
                    stack.append((detail["Y"][0], inverted ^ bool(INVERTER_CELL.match(cell)), depth + 1))
            else:
                found.append((kind, (cell, name, detail), inverted))
    return found


def scan_ports(module):
    widths = {name: abs(msb - lsb) + 1 for _, name, msb, lsb in module.ports if msb is not None}
    return widths.get("scan_in", 1 if any(p[1] == "scan_in" for p in module.ports) else 0)
