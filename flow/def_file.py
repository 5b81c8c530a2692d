"""Reader for the parts of a DEF file that the floorplan scripts and checks use."""

import re
from dataclasses import dataclass, field


@dataclass
class Component:
    name: str
    master: str
    status: str = "UNPLACED"
    x: int = 0
    y: int = 0
    orient: str = "N"


@dataclass
class Pin:
    name: str
    net: str
    direction: str = ""
    use: str = "SIGNAL"
    layer: str = ""
    rect: tuple = (0, 0, 0, 0)
    status: str = "UNPLACED"
    x: int = 0
    y: int = 0
    orient: str = "N"

    @property
    def bus(self):
        return bus_name(self.name)


@dataclass
class Row:
    name: str
    site: str
    x: int
    y: int
    orient: str
    count_x: int
    count_y: int
    step_x: int
    step_y: int


@dataclass
class Design:
    name: str = ""
    units: int = 1000
    die: tuple = (0, 0, 0, 0)
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)
    special_nets: set = field(default_factory=set)

    def um(self, value):
        return value / self.units

    def by_master(self, pattern):
        regex = re.compile(pattern)
        found = [c for c in self.components.values() if regex.fullmatch(c.master)]
        return sorted(found, key=lambda c: natural_key(c.name))

    def core(self):
        if not self.rows:
            return self.die
        heights = sorted({r.y for r in self.rows})
        pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0)
        x0 = min(r.x for r in self.rows)
        y0 = min(r.y for r in self.rows)
        x1 = max(r.x + r.count_x * r.step_x for r in self.rows)
        y1 = max(r.y + (r.count_y * r.step_y if r.step_y else pitch) for r in self.rows)
        return (x0, y0, x1, y1)


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name.replace("\\", ""))


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def natural_key(text):
    return [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", text)]


def _statements(lines):
    buffer = []
    for line in lines:
        buffer.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def _section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else None


def read(path, need=("COMPONENTS", "PINS")):
    with open(path) as handle:
        text = handle.read()
    design = Design()
    match = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    design.name = match.group(1) if match else ""
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if match:
        design.units = int(match.group(1))
    match = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not match:
        raise ValueError("%s: no DIEAREA" % path)
    design.die = tuple(int(v) for v in match.groups())

    for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
        name, site, x, y, orient, cx, cy, sx, sy = match.groups()
        design.rows.append(Row(name, site, int(x), int(y), orient, int(cx), int(cy),
                               int(sx or 0), int(sy or 0)))

    for section in need:
        if _section(text, section) is None:
            raise ValueError("%s: no %s section" % (path, section))

    body = _section(text, "COMPONENTS") or ""
    for statement in _statements(body.splitlines()):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = Component(words[1], words[2])
        for status in ("PLACED", "FIXED", "COVER", "FIRM"):
            if "+ " + status in statement:
                component.status = status
                where = re.search(r"\+\s*%s\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)" % status, statement)
                component.x, component.y, component.orient = int(where.group(1)), int(where.group(2)), where.group(3)
                break
        design.components[component.name] = component

    body = _section(text, "PINS") or ""
    for statement in _statements(body.splitlines()):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        pin = Pin(words[1], net.group(1) if net else words[1])
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
        pin.direction = direction.group(1) if direction else ""
        use = re.search(r"\+\s*USE\s+(\S+)", statement)
        pin.use = use.group(1) if use else "SIGNAL"
        layer = re.search(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          statement)
        if layer:
            pin.layer = layer.group(1)
            pin.rect = tuple(int(v) for v in layer.groups()[1:])
        where = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if where:
            pin.status = where.group(1)
            pin.x, pin.y, pin.orient = int(where.group(2)), int(where.group(3)), where.group(4)
        design.pins[pin.name] = pin

    body = _section(text, "NETS")
    if body is not None:
        for statement in _statements(body.splitlines()):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            head = statement.split("+", 1)[0]
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            design.nets[words[1]] = connections

    body = _section(text, "SPECIALNETS")
    if body is not None:
        for statement in _statements(body.splitlines()):
            words = statement.split()
            if len(words) >= 2 and words[0] == "-":
                design.special_nets.add(words[1])

    body = _section(text, "BLOCKAGES")
    if body is not None:
        for statement in _statements(body.splitlines()):
            if "PLACEMENT" not in statement:
                continue
            soft = "+ SOFT" in statement
            for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                design.blockages.append((tuple(int(v) for v in rect), soft))
    return design


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def placed_box(component, size, units):
    """Bounding box in database units of a placed macro of the given (w, h) size in microns."""
    width, height = round(size[0] * units), round(size[1] * units)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)
