# ---------------------------------------------------------------------------
# layout_views.py   LEF, DEF and netlist readers for the checks
# ---------------------------------------------------------------------------

import glob
import os
import re
import sys
import tomllib
from dataclasses import dataclass, field
from pathlib import Path

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LEF     = f"{FLOW_HOME}/platforms/asap7/lef"
SPARE_CELLS = re.compile(r"^(FILLER|DECAP)\w*_ASAP7")


class CannotRun(Exception):
    pass


# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

class Verdict:
    def __init__(self, name):
        self.name = name
        self.failures = []
        self.lines = []

    def passed(self, text):
        self.lines.append(f"  pass  {text}")

    def failed(self, text):
        self.failures.append(text)
        self.lines.append(f"  FAIL  {text}")

    def note(self, text):
        self.lines.append(f"  note  {text}")

    def judge(self, ok, text):
        (self.passed if ok else self.failed)(text)
        return ok

    def finish(self, pending=None):
        print("\n".join(self.lines))
        reason = listed_reason(pending, self.name) if pending else None
        if self.failures and reason:
            print(f"{self.name}: OPEN ({len(self.failures)} failed, listed in {pending}: {reason})")
            return 0
        if self.failures:
            print(f"{self.name}: FAIL ({len(self.failures)} failed: {'; '.join(self.failures)})")
            return 1
        if reason:
            print(f"{self.name}: FAIL (nothing failed, so its row in {pending} must be removed)")
            return 1
        print(f"{self.name}: PASS")
        return 0


def listed_reason(path, name):
    """The reason of the pending row whose key is name, or None."""
    if not Path(path).is_file():
        return None
    for line in Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if words and not words[0].startswith("#") and words[0] == name:
            return words[1].strip() if len(words) > 1 else ""
    return None


def run_main(name, body):
    """Run a check; a missing input or a crash is a failure, never a pass.

    With --pending FILE, a failure whose check has a row in FILE is reported as open and exits 0.
    """
    pending = None
    if "--pending" in sys.argv:
        place = sys.argv.index("--pending")
        pending = sys.argv[place + 1] if place + 1 < len(sys.argv) else "signoff/pending"
        del sys.argv[place:place + 2]
    verdict = Verdict(name)
    try:
        body(verdict)
    except CannotRun as error:
        verdict.failed(f"cannot run: {error}")
    except Exception as error:
        verdict.failed(f"cannot run: {type(error).__name__}: {error}")
    sys.exit(verdict.finish(pending))


def need_file(path, what):
    if not Path(path).is_file():
        raise CannotRun(f"no {what} ({path})")
    return Path(path)


def configuration(path, variables=None):
    """The sign-off configuration, with its included files. Entries of its
    [vars], or VARIABLES in their place, are put into the included paths."""
    data = tomllib.loads(need_file(path, "sign-off configuration").read_text())
    values = dict(data.get("vars", {}))
    values.update(variables or {})
    for name in [data.get("include")] if isinstance(data.get("include"), str) else data.get("include", []):
        for key in sorted(values, key=len, reverse=True):
            name = name.replace(f"${key}", values[key])
        included = tomllib.loads(need_file(name, "included file").read_text())
        for key, value in included.items():
            data.setdefault(key, value)
    return data


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

@dataclass
class Box:
    x0: float
    y0: float
    x1: float
    y1: float

    @property
    def width(self):
        return self.x1 - self.x0

    @property
    def height(self):
        return self.y1 - self.y0

    @property
    def area(self):
        return self.width * self.height

    @property
    def centre(self):
        return ((self.x0 + self.x1) / 2, (self.y0 + self.y1) / 2)

    def grown(self, left, bottom, right, top):
        return Box(self.x0 - left, self.y0 - bottom, self.x1 + right, self.y1 + top)

    def gap(self, other):
        """Largest of the x and y gaps between two boxes; 0 where they touch or overlap."""
        dx = max(0.0, other.x0 - self.x1, self.x0 - other.x1)
        dy = max(0.0, other.y0 - self.y1, self.y0 - other.y1)
        return max(dx, dy)

    def union(self, other):
        return Box(min(self.x0, other.x0), min(self.y0, other.y0), max(self.x1, other.x1), max(self.y1, other.y1))


# DEF orientations as (x, y) -> (x', y') about the origin
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def turned(box, orient):
    corners = [ORIENTATIONS[orient](x, y) for x in (box.x0, box.x1) for y in (box.y0, box.y1)]
    xs, ys = zip(*corners)
    return Box(min(xs), min(ys), max(xs), max(ys))


def placed_box(box, orient, outline, origin):
    """A box of a master, as it lies in an instance placed at origin (its lower-left corner)."""
    shape, frame = turned(box, orient), turned(outline, orient)
    return Box(shape.x0 - frame.x0 + origin[0], shape.y0 - frame.y0 + origin[1],
               shape.x1 - frame.x0 + origin[0], shape.y1 - frame.y0 + origin[1])


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

@dataclass
class Pin:
    name: str
    direction: str = "INPUT"
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)


@dataclass
class Master:
    name: str
    kind: str = "CORE"
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    @property
    def area(self):
        return self.width * self.height


class Library:
    def __init__(self):
        self.masters = {}
        self.sites = {}
        self.layers = []

    def read(self, path):
        """A line-based reader: LAYER, SITE, MACRO and PIN blocks end on 'END NAME'."""
        lines = [line.split("#", 1)[0].strip() for line in Path(path).read_text(errors="replace").split("\n")]
        master = pin = layer_block = site = None
        layer, obstruction = None, False
        for line in lines:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            head = words[0]
            if master is None and site is None and layer_block is None:
                if head == "MACRO" and len(words) == 2:
                    master = Master(words[1])
                    self.masters[master.name] = master
                elif head == "SITE" and len(words) == 2:
                    site = words[1]
                elif head == "LAYER" and len(words) == 2:
                    layer_block = words[1]
                continue
            if layer_block is not None:
                if head == "TYPE" and words[1] == "ROUTING" and layer_block not in self.layers:
                    self.layers.append(layer_block)
                elif head == "END" and words[1:2] == [layer_block]:
                    layer_block = None
                continue
            if site is not None:
                if head == "SIZE":
                    self.sites[site] = (float(words[1]), float(words[3]))
                elif head == "END" and words[1:2] == [site]:
                    site = None
                continue
            if obstruction:
                obstruction = head != "END"
                continue
            if pin is not None:
                if head == "DIRECTION":
                    pin.direction = words[1]
                elif head == "USE":
                    pin.use = words[1]
                elif head == "LAYER":
                    layer = words[1]
                elif head == "RECT":
                    x0, y0, x1, y1 = map(float, words[1:5])
                    pin.shapes.append((layer, Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                elif head == "END" and words[1:2] == [pin.name]:
                    pin = None
                continue
            if head == "CLASS":
                master.kind = " ".join(word for word in words[1:] if word != ";")
            elif head == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif head == "PIN":
                pin = Pin(words[1])
                master.pins[pin.name] = pin
            elif head == "OBS":
                obstruction = True
            elif head == "END" and words[1:2] == [master.name]:
                master = None


def kit_library(extra=()):
    library = Library()
    files = sorted(glob.glob(f"{KIT_LEF}/*.lef"))
    if not files:
        raise CannotRun(f"no kit LEF under {KIT_LEF}")
    tech = [name for name in files if "tech" in Path(name).name]
    for name in tech + [name for name in files if name not in tech] + list(extra):
        library.read(need_file(name, "LEF"))
    return library


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match[1]) if match else None


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

@dataclass
class Component:
    name: str
    master: str
    status: str
    origin: tuple
    orient: str
    halo: tuple = None


@dataclass
class Port:
    name: str
    net: str
    direction: str = "INPUT"
    use: str = "SIGNAL"
    special: bool = False
    shapes: list = field(default_factory=list)
    placed: bool = False


@dataclass
class Row:
    site: str
    x: float
    y: float
    count: int
    step: float


class Layout:
    """The parts of a DEF that the checks read, in microns."""

    def __init__(self, path):
        self.path = need_file(path, "DEF")
        text = self.path.read_text(errors="replace")
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
        self.scale = float(units[1]) if units else 1000.0
        design = re.search(r"^\s*DESIGN\s+(\S+)", text, re.M)
        self.design = design[1] if design else None
        die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if not die:
            raise CannotRun(f"{path} has no rectangular DIEAREA")
        self.die = Box(*(int(value) / self.scale for value in die.groups()))
        self.rows = [Row(site, int(x) / self.scale, int(y) / self.scale, int(count) * int(rows), int(step) / self.scale)
                     for site, x, y, count, rows, step in re.findall(
                         r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+\d+", text, re.M)]
        self.components = self._components(self._section(text, "COMPONENTS"))
        self.ports = self._ports(self._section(text, "PINS"))
        self.blockages = self._blockages(self._section(text, "BLOCKAGES"))
        self.nets = self._nets(self._section(text, "NETS"))
        self.special_layers = set(re.findall(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(M\d+)\b", self._section(text, "SPECIALNETS")))
        self.routed_layers = set(re.findall(r"\b(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\s+(M\d+)\b", self._section(text, "NETS")))

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
        return match[1] if match else ""

    def _statements(self, body):
        return [" ".join(part.split()) for part in re.split(r";\s*(?=-|\Z)", body) if part.strip().startswith("-")]

    def _components(self, body):
        found = {}
        for statement in self._statements(body):
            words = statement.split()
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
            halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", statement)
            name = words[1].replace("\\", "")
            found[name] = Component(
                name, words[2], place[1] if place else "UNPLACED",
                (int(place[2]) / self.scale, int(place[3]) / self.scale) if place else None,
                place[4] if place else "N",
                tuple(int(value) / self.scale for value in halo.groups()) if halo else None)
        return found

    def _ports(self, body):
        found = {}
        for statement in self._statements(body):
            words = statement.split()
            net = re.search(r"\+\s*NET\s+(\S+)", statement)
            direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
            use = re.search(r"\+\s*USE\s+(\w+)", statement)
            port = Port(words[1].replace("\\", ""), net[1] if net else words[1], direction[1] if direction else "INPUT",
                        use[1] if use else "SIGNAL", "+ SPECIAL" in statement)
            # Each PORT (or the whole pin) is a run of LAYER rectangles and one placement
            for part in re.split(r"\+\s*PORT\b", statement):
                place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", part)
                if not place:
                    continue
                port.placed = True
                origin = (int(place[1]) / self.scale, int(place[2]) / self.scale)
                for layer, *corners in re.findall(
                        r"\+\s*LAYER\s+(\S+)(?:\s+\w+\s+\d+)*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", part):
                    x0, y0, x1, y1 = (int(value) / self.scale for value in corners)
                    shape = turned(Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), place[3])
                    port.shapes.append((layer, Box(shape.x0 + origin[0], shape.y0 + origin[1],
                                                   shape.x1 + origin[0], shape.y1 + origin[1])))
            found[port.name] = port
        return found

    def _blockages(self, body):
        found = []
        for statement in self._statements(body):
            if not statement.startswith("- PLACEMENT") or "+ SOFT" in statement or "+ PARTIAL" in statement:
                continue
            for corners in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                x0, y0, x1, y1 = (int(value) / self.scale for value in corners)
                found.append(Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        return found

    def _nets(self, body):
        found = {}
        for statement in self._statements(body):
            name = statement.split()[1].replace("\\", "")
            head = statement.split("+", 1)[0]
            found[name] = [(instance.replace("\\", ""), pin.replace("\\", ""))
                           for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        return found


def row_boxes(layout, library):
    boxes = []
    for row in layout.rows:
        if row.site not in library.sites:
            raise CannotRun(f"site {row.site} of {layout.path} is in no LEF")
        height = library.sites[row.site][1]
        boxes.append(Box(row.x, row.y, row.x + row.count * row.step, row.y + height))
    if not boxes:
        raise CannotRun(f"{layout.path} has no rows")
    return boxes


def bounding(boxes):
    box = boxes[0]
    for other in boxes[1:]:
        box = box.union(other)
    return box


def macro_box(item, library):
    master = library.masters[item.master]
    if item.origin is None:
        raise CannotRun(f"{item.name} is not placed")
    outline = Box(0, 0, master.width, master.height)
    return placed_box(outline, item.orient, outline, item.origin)


def utilization(layout, library):
    """(percent, cell area, macro area, core box, rows); fill and decap cells are left out."""
    rows = row_boxes(layout, library)
    blocks = [item for item in layout.components.values() if library.masters[item.master].is_block]
    core = bounding(rows + [macro_box(item, library) for item in blocks])
    cells = sum(library.masters[item.master].area for item in layout.components.values()
                if not library.masters[item.master].is_block and not SPARE_CELLS.match(item.master))
    macros = sum(library.masters[item.master].area for item in blocks)
    return 100.0 * (cells + macros) / core.area, cells, macros, core, rows


def known_masters(layout, library):
    unknown = sorted({item.master for item in layout.components.values() if item.master not in library.masters})
    if unknown:
        raise CannotRun(f"masters of {layout.path} in no LEF: {', '.join(unknown[:5])}")


# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

def netlist_cells(path):
    """{instance: cell} of a flat structural Verilog netlist."""
    text = need_file(path, "netlist").read_text(errors="replace")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;#]", text)
    found = {}
    for cell, instance in re.findall(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\(", text, re.M):
        if cell in ("module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "endmodule"):
            continue
        if cell not in modules:
            found[instance] = cell
    if not found:
        raise CannotRun(f"{path} holds no cell instances")
    return found
