import argparse
import re
import sys
from pathlib import Path

DESIGN = "dijon_wdrc"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
EDGES = ("west", "east", "north", "south")
ALONG = {"west": 1, "east": 1, "north": 0, "south": 0}

# Kit corners of flow/kit_corner.tcl: nominal voltage and temperature
CORNERS = {"slow": (1.08, 125.0), "fast": (1.32, -40.0)}


class ViewError(Exception):
    pass


# LEF

class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.shapes = []
        self.layers = set()


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.foreign = None
        self.size = None
        self.pins = {}
        self.obstructions = []
        self.obstruction_layers = set()


def number(word, where):
    try:
        return float(word)
    except ValueError:
        raise ViewError(f"{where}: '{word}' is not a number") from None


def read_lef(path):
    """Reads an abstract strictly: any statement it does not know stops it."""
    path = Path(path)
    if not path.is_file():
        raise ViewError(f"{path} does not exist")
    macros = {}
    macro = pin = None
    layer = None
    state = "top"
    for count, raw in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{count}"
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ; ").split()
        head = words[0]
        closed = words[-1] == ";"
        if state == "top":
            if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and closed:
                continue
            if head == "UNITS" and len(words) == 1:
                state = "units"
                continue
            if head == "MACRO" and len(words) == 2:
                macro = Macro(words[1])
                macros[macro.name] = macro
                state = "macro"
                continue
            if words == ["END", "LIBRARY"]:
                state = "done"
                continue
        elif state == "units":
            if head == "DATABASE" and closed:
                continue
            if words == ["END", "UNITS"]:
                state = "top"
                continue
        elif state == "macro":
            if head == "CLASS" and closed:
                macro.kind = " ".join(words[1:-1])
                continue
            if head == "FOREIGN" and closed:
                macro.foreign = words[1]
                continue
            if head == "SIZE" and len(words) == 5 and words[2] == "BY" and closed:
                macro.size = (number(words[1], where), number(words[3], where))
                continue
            if head in ("ORIGIN", "SYMMETRY", "SITE") and closed:
                continue
            if head == "PIN" and len(words) == 2:
                pin = Pin(words[1])
                if pin.name in macro.pins:
                    raise ViewError(f"{where}: pin {pin.name} a second time")
                macro.pins[pin.name] = pin
                state = "pin"
                continue
            if words == ["OBS"]:
                state = "obs"
                layer = None
                continue
            if words == ["END", macro.name]:
                state = "top"
                continue
        elif state == "pin":
            if head == "DIRECTION" and closed:
                pin.direction = words[1]
                continue
            if head == "USE" and closed:
                pin.use = words[1]
                continue
            if (head == "SHAPE" or head.startswith("ANTENNA")) and closed:
                continue
            if words == ["PORT"]:
                state = "port"
                layer = None
                continue
            if words == ["END", pin.name]:
                state = "macro"
                continue
        elif state in ("port", "obs"):
            if head == "LAYER" and len(words) == 3 and closed:
                layer = words[1]
                (pin.layers if state == "port" else macro.obstruction_layers).add(layer)
                continue
            if head == "RECT" and len(words) == 6 and closed and layer:
                x0, y0, x1, y1 = (number(word, where) for word in words[1:5])
                shape = (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                (pin.shapes if state == "port" else macro.obstructions).append(shape)
                continue
            if words == ["END"]:
                state = "pin" if state == "port" else "macro"
                continue
        raise ViewError(f"{where}: cannot read '{line}'")
    if state != "done":
        raise ViewError(f"{path}: ends before END LIBRARY")
    return macros


def routing_layers(tech_lef):
    if not Path(tech_lef).is_file():
        return []
    text = Path(tech_lef).read_text()
    return re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING\s*;", text, re.M)


def edges_touched(shape, size):
    _, x0, y0, x1, y1 = shape
    width, height = size
    touched = []
    if abs(x0) < 1e-6:
        touched.append("west")
    if abs(x1 - width) < 1e-6:
        touched.append("east")
    if abs(y1 - height) < 1e-6:
        touched.append("north")
    if abs(y0) < 1e-6:
        touched.append("south")
    return touched


def pin_edge(pin, size):
    """The one edge that every shape of the pin touches, else None."""
    found = set()
    for shape in pin.shapes:
        touched = edges_touched(shape, size)
        if len(touched) != 1:
            return None
        found.update(touched)
    return found.pop() if len(found) == 1 else None


def centre_along(pin, edge):
    axis = ALONG[edge]
    _, x0, y0, x1, y1 = pin.shapes[0]
    return (x0 + x1) / 2 if axis == 0 else (y0 + y1) / 2


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def signal_pins(macro):
    return {name: pin for name, pin in macro.pins.items() if name not in SUPPLIES}


def buses(names):
    """{base: [bit, ...]} with an empty list for a scalar."""
    found = {}
    for name in names:
        base, bit = split_bit(name)
        found.setdefault(base, [])
        if bit is not None:
            found[base].append(bit)
    return {base: sorted(bits) for base, bits in found.items()}


# INTERFACE TABLE

def simple_table_rows(lines, start):
    """Rows of the first reStructuredText simple table at or after start."""
    index = start
    while index < len(lines) and not re.fullmatch(r"=+( +=+)+", lines[index].strip()):
        index += 1
    if index == len(lines):
        return []
    border = lines[index]
    spans = [(m.start(), m.end()) for m in re.finditer(r"=+", border)]
    spans[-1] = (spans[-1][0], None)
    rows = []
    borders = 1
    for line in lines[index + 1:]:
        if line.strip() and re.fullmatch(r"[= ]+", line.strip()):
            borders += 1
            if borders == 3:
                break
            continue
        if borders == 2 and line.strip():
            rows.append([line[a:b].strip() if b else line[a:].strip() for a, b in spans])
    return rows


def interface_edges(path):
    """{port bit: edge} from the ports table of doc/interface.rst."""
    path = Path(path)
    if not path.is_file():
        raise ViewError(f"{path} does not exist")
    lines = path.read_text().splitlines()
    try:
        start = lines.index("Ports")
    except ValueError:
        raise ViewError(f"{path} has no Ports section") from None
    edges = {}
    for row in simple_table_rows(lines, start):
        if len(row) < 5 or not row[0].startswith("``"):
            continue
        name, width, edge = row[0].strip("`"), row[2], row[4]
        if not width.isdigit() or edge not in EDGES:
            raise ViewError(f"{path}: cannot read the port row of {name}")
        bits = [name] if int(width) == 1 else [f"{name}[{bit}]" for bit in range(int(width))]
        for bit in bits:
            edges[bit] = edge
    if not edges:
        raise ViewError(f"{path}: the Ports table lists no port")
    return edges


# LIBERTY

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, name, default=None):
        return self.attributes.get(name, default)


TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}():;,])|(\\\n)|([^\s{}():;,"\\]+))', re.S)


def liberty_tokens(text, path):
    position = 0
    line = 1
    tokens = []
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ViewError(f"{path}:{line}: cannot read '{text[position:position + 40].strip()}'")
            break
        blank = len(match.group(0)) - len(match.group(0).lstrip())
        start_line = line + text.count("\n", position, position + blank)
        line += text.count("\n", position, match.end())
        position = match.end()
        comment, string, punctuation, joined, word = match.groups()
        if comment or joined:
            continue
        if string is not None:
            tokens.append(("string", string[1:-1], start_line))
        elif punctuation:
            tokens.append((punctuation, punctuation, start_line))
        else:
            tokens.append(("word", word, start_line))
    return tokens


def read_liberty(path):
    """Reads a Liberty file into groups; a simple attribute may end at its line's end."""
    path = Path(path)
    if not path.is_file():
        raise ViewError(f"{path} does not exist")
    tokens = liberty_tokens(path.read_text(), path)
    index = 0

    def fail(message):
        where = tokens[min(index, len(tokens) - 1)][2] if tokens else 1
        raise ViewError(f"{path}:{where}: {message}")

    def take(kind):
        nonlocal index
        if index >= len(tokens) or tokens[index][0] != kind:
            fail(f"expected {kind}")
        index += 1
        return tokens[index - 1]

    def statements(group):
        nonlocal index
        while index < len(tokens) and tokens[index][0] != "}":
            name = take("word")
            if index < len(tokens) and tokens[index][0] == ":":
                index += 1
                if index >= len(tokens) or tokens[index][0] not in ("word", "string"):
                    fail(f"attribute {name[1]} has no value")
                value = tokens[index][1]
                index += 1
                if index < len(tokens) and tokens[index][0] == ";":
                    index += 1
                elif index < len(tokens) and tokens[index][2] == tokens[index - 1][2] and tokens[index][0] != "}":
                    fail(f"attribute {name[1]} does not end")
                group.attributes[name[1]] = value
                continue
            take("(")
            args = []
            while index < len(tokens) and tokens[index][0] != ")":
                if tokens[index][0] in ("word", "string"):
                    args.append(tokens[index][1])
                elif tokens[index][0] != ",":
                    fail(f"unexpected '{tokens[index][1]}' in {name[1]}(...)")
                index += 1
            take(")")
            if index < len(tokens) and tokens[index][0] == "{":
                index += 1
                child = Group(name[1], args)
                statements(child)
                take("}")
                group.groups.append(child)
            else:
                if index < len(tokens) and tokens[index][0] == ";":
                    index += 1
                group.attributes[name[1]] = args

    root = Group("root", [])
    statements(root)
    if index != len(tokens):
        fail("unbalanced braces")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups, one expected")
    return libraries[0]


def floats(text):
    return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]


def table(group, kind):
    """(index, values) of a timing table, the index empty for a scalar; None if unreadable."""
    found = group.find(kind)
    if len(found) != 1:
        return None
    try:
        values = floats(" ".join(found[0].value("values", [])))
        index = floats(" ".join(found[0].value("index_1", [])))
    except (TypeError, ValueError):
        return None
    if not values or (index and len(index) != len(values)):
        return None
    return index, values


def at_load(index_values, load):
    index, values = index_values
    if len(index) < 2:
        return values[0]
    upper = next((i for i, point in enumerate(index) if point >= load), len(index) - 1)
    upper = min(max(upper, 1), len(index) - 1)
    x0, x1 = index[upper - 1], index[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def liberty_pins(cell):
    pins = {}
    for group in cell.find("pin"):
        pins[group.args[0]] = group
    for bus in cell.find("bus"):
        for group in bus.find("pin"):
            pins[group.args[0]] = group
    return pins


def arcs(pin, related, kind):
    return [timing for timing in pin.find("timing")
            if timing.value("related_pin") == related and timing.value("timing_type") == kind]


# SDC (as write_sdc writes it)

def read_flat_sdc(path):
    path = Path(path)
    if not path.is_file():
        raise ViewError(f"{path} does not exist")
    text = re.sub(r"\\\n", " ", path.read_text())
    clocks = {}
    ports = {}
    loads = {}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "create_clock":
            match = re.match(r"create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]", line)
            if not match:
                raise ViewError(f"{path}: cannot read '{line}'")
            clocks[match.group(1)] = {"period": float(match.group(2)), "port": match.group(3)}
        elif words[0] == "set_clock_uncertainty":
            match = re.match(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)$", line)
            if not match or match.group(3) not in clocks:
                raise ViewError(f"{path}: cannot read '{line}'")
            clocks[match.group(3)][match.group(1)] = float(match.group(2))
        elif words[0] in ("set_input_delay", "set_output_delay"):
            match = re.match(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) "
                             r".*\[get_ports \{(\S+)\}\]$", line)
            if not match:
                raise ViewError(f"{path}: cannot read '{line}'")
            kind, value, clock, side, port = match.groups()
            budget = ports.setdefault(port, {"kind": kind, "clock": clock})
            if budget["kind"] != kind or budget["clock"] != clock or side in budget:
                raise ViewError(f"{path}: {port} has more than one {side} port delay")
            budget[side] = float(value)
        elif words[0] == "set_load":
            match = re.match(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$", line)
            if match:
                loads[match.group(2)] = float(match.group(1))
    for port, budget in ports.items():
        if "min" not in budget or "max" not in budget:
            raise ViewError(f"{path}: {port} lacks a min or max port delay")
    for name, clock in clocks.items():
        if "setup" not in clock or "hold" not in clock:
            raise ViewError(f"{path}: clock {name} lacks a setup or hold uncertainty")
    return {"clocks": clocks, "ports": ports, "loads": loads}


# SESSION FINDINGS

def read_findings(path):
    path = Path(path)
    if not path.is_file():
        return None, [f"FAIL session/{path.stem}: cannot run: {path} does not exist"]
    lines = path.read_text().splitlines()
    results = [line for line in lines if line.startswith(("PASS ", "FAIL "))]
    if not lines or lines[-1] != "END":
        results.append(f"FAIL session/{path.stem}: {path} stops before its END line, see the session's log")
    return lines, results


def records(lines, kind):
    return [line.split()[1:] for line in lines or [] if line.split()[:1] == [kind]]


def insertions(lines):
    """{(clock, corner): register mean clock arrival in ns}"""
    found = {}
    for fields in records(lines, "insertion"):
        if len(fields) == 3 and re.fullmatch(r"-?\d+\.\d+", fields[2]):
            found[(fields[0], fields[1])] = float(fields[2])
    return found


# CHECKS

class Report:
    def __init__(self):
        self.lines = []
        self.passed = 0
        self.failed = 0

    def result(self, name, ok, detail):
        self.add(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    def add(self, line):
        if line.startswith("PASS "):
            self.passed += 1
        elif line.startswith("FAIL "):
            self.failed += 1
        self.lines.append(line)

    def text(self, line=""):
        self.lines.append(line)


def check_lef(report, lef_path, tech_lef, interface, ports):
    """The abstract as the chip places it. Returns the macro or None."""
    report.text("LEF")
    try:
        macro = read_lef(lef_path).get(DESIGN)
    except ViewError as error:
        report.result("lef/read", False, f"cannot run: {error}")
        return None
    if macro is None:
        report.result("lef/read", False, f"{lef_path} holds no macro {DESIGN}")
        return None
    report.result("lef/read", True, f"{lef_path}, macro {DESIGN} with {len(macro.pins)} pins")

    width, height = macro.size or (0.0, 0.0)
    report.result("lef/macro", macro.kind == "BLOCK" and width > 0 and height > 0 and macro.foreign == DESIGN,
                  f"CLASS {macro.kind}, SIZE {width:g} x {height:g} um, FOREIGN {macro.foreign}")
    if not macro.size:
        return macro

    known = set(routing_layers(tech_lef))
    used = {shape[0] for pin in macro.pins.values() for shape in pin.shapes}
    used |= {layer for pin in macro.pins.values() for layer in pin.layers}
    used |= macro.obstruction_layers | {shape[0] for shape in macro.obstructions}
    report.result("lef/layers", bool(known) and used <= known,
                  f"layers {', '.join(sorted(used))}" + (f"; not routing layers of {tech_lef}: "
                                                          f"{', '.join(sorted(used - known))}" if used - known else ""))

    # Chip's layer
    chip_shapes = [f"pin {pin.name}" for pin in macro.pins.values()
                   if CHIP_LAYER in pin.layers or any(s[0] == CHIP_LAYER for s in pin.shapes)]
    if CHIP_LAYER in macro.obstruction_layers or any(s[0] == CHIP_LAYER for s in macro.obstructions):
        chip_shapes.append("OBS")
    report.result("lef/topmetal2", not chip_shapes,
                  f"nothing on {CHIP_LAYER}" if not chip_shapes else f"{CHIP_LAYER} in {', '.join(chip_shapes)}")

    # Supplies
    for name, use in SUPPLIES.items():
        pin = macro.pins.get(name)
        if pin is None:
            report.result(f"lef/supply/{name}", False, f"no pin {name}")
            continue
        layers = {shape[0] for shape in pin.shapes} | pin.layers
        xs = sorted((shape[1] + shape[3]) / 2 for shape in pin.shapes)
        pitch = f", pitch {xs[1] - xs[0]:.2f} um" if len(xs) > 1 else ""
        report.result(f"lef/supply/{name}", pin.use == use and layers == {SUPPLY_LAYER} and bool(pin.shapes),
                      f"USE {pin.use}, {len(pin.shapes)} shapes on {', '.join(sorted(layers)) or 'no layer'}{pitch}")

    # Ports against pins
    signals = signal_pins(macro)
    if ports is None:
        report.result("lef/pins", False, "cannot run: no port list from the netlist")
    else:
        missing = sorted(set(ports) - set(signals))
        extra = sorted(set(signals) - set(ports))
        report.result("lef/pins", not missing and not extra,
                      f"{len(ports)} ports of the netlist, {len(signals)} signal pins in the LEF"
                      + (f"; ports without a pin: {', '.join(missing)}" if missing else "")
                      + (f"; pins without a port: {', '.join(extra)}" if extra else ""))
        wrong = [f"{name} is {pin.direction} in the LEF, {ports[name]} in the netlist"
                 for name, pin in signals.items() if name in ports and pin.direction != ports[name]]
        report.result("lef/directions", not wrong, "; ".join(wrong) or "each pin's DIRECTION as its port's")

    # Edges
    outside = [name for name, pin in macro.pins.items() for _, x0, y0, x1, y1 in pin.shapes
               if x0 < -1e-6 or y0 < -1e-6 or x1 > width + 1e-6 or y1 > height + 1e-6]
    report.result("lef/outline", not outside, f"shapes outside the SIZE: {', '.join(sorted(set(outside)))}"
                  if outside else "every pin shape inside the SIZE")
    off = []
    moved = []
    for name, pin in sorted(signals.items()):
        edge = pin_edge(pin, macro.size)
        if edge is None:
            shape = pin.shapes[0] if pin.shapes else None
            off.append(f"{name} at {shape[1:] if shape else 'no shape'}")
        elif interface is not None and interface.get(name) != edge:
            moved.append(f"{name} on the {edge} edge, {interface.get(name, 'unlisted')} in doc/interface.rst")
    report.result("lef/edges", not off and not moved and interface is not None,
                  "; ".join(([f"off every edge: {', '.join(off)}"] if off else []) + moved)
                  or ("cannot run: no edge list from doc/interface.rst" if interface is None
                      else "every signal pin on one edge, the one doc/interface.rst gives"))

    overlaps = []
    names = sorted(signals)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            for a in signals[first].shapes:
                for b in signals[second].shapes:
                    if a[0] == b[0] and min(a[3], b[3]) > max(a[1], b[1]) and min(a[4], b[4]) > max(a[2], b[2]):
                        overlaps.append(f"{first} and {second} on {a[0]}")
    report.result("lef/overlaps", not overlaps, "; ".join(overlaps) or "no two signal pins overlap")

    # Counts by edge and layer
    counts = {}
    for name, pin in signals.items():
        edge = pin_edge(pin, macro.size) or "off edge"
        for layer in sorted({shape[0] for shape in pin.shapes}) or ["no shape"]:
            counts[(edge, layer)] = counts.get((edge, layer), 0) + 1
    report.text("  pins by edge and layer: " + ", ".join(f"{edge} {layer} {count}"
                                                       for (edge, layer), count in sorted(counts.items())))
    return macro


def check_netlists(report, work):
    """Each netlist session's results and its ports, {session: {port: direction}}."""
    report.text("NETLISTS")
    found = {}
    for name in ("netlist", "power"):
        lines, results = read_findings(Path(work) / f"{name}.txt")
        for line in results:
            report.add(line if " session/" in line else re.sub(r"^(PASS|FAIL) ", rf"\1 {name}/", line))
        ports = {fields[0]: fields[1] for fields in records(lines, "port") if len(fields) >= 2}
        if ports:
            found[name] = ports
        else:
            report.result(f"{name}/ports", False, "cannot run: the session lists no port")
    return found


def check_power_ports(report, lef, ports):
    if lef is None or ports is None:
        report.result("power/lef_pins", False, "cannot run: no LEF or no port list")
        return
    missing = sorted(set(lef.pins) - set(ports))
    extra = sorted(set(ports) - set(lef.pins))
    report.result("power/lef_pins", not missing and not extra,
                  f"the {len(ports)} ports are the LEF's pins, supplies included" if not missing and not extra
                  else f"LEF pins not ports: {', '.join(missing) or 'none'}; ports not LEF pins: "
                  f"{', '.join(extra) or 'none'}")


def check_timing_session(report, work, reference):
    """Mean clock arrivals and budgets from the block's timing session."""
    report.text("BLOCK TIMING")
    lines, results = read_findings(Path(work) / "timing.txt")
    for line in results:
        report.add(line if " session/" in line else re.sub(r"^(PASS|FAIL) ", r"\1 timing/", line))
    reference = Path(reference)
    if reference != Path(work):
        report.text(f"  register mean clock arrivals and budgets from {reference}")
        lines, results = read_findings(reference / "timing.txt")
        for line in results:
            if line.startswith("FAIL"):
                report.add(line.replace("FAIL ", "FAIL reference/", 1))
    insertion = insertions(lines)
    budgets = None
    try:
        budgets = read_flat_sdc(reference / "budgets.sdc")
    except ViewError as error:
        report.result("budgets", False, f"cannot run: {error}")
    return insertion, budgets


def check_sdc_view(report, views, budgets):
    path = Path(views) / f"{DESIGN}.sdc"
    try:
        view = read_flat_sdc(path)
    except ViewError as error:
        report.result("sdc_view", False, f"cannot run: {error}")
        return
    if budgets is None:
        report.result("sdc_view", False, "cannot run: no budgets from the constraints")
        return
    differ = sorted(port for port in set(view["ports"]) | set(budgets["ports"])
                    if view["ports"].get(port) != budgets["ports"].get(port))
    clocks = sorted(name for name in set(view["clocks"]) | set(budgets["clocks"])
                    if view["clocks"].get(name) != budgets["clocks"].get(name))
    report.result("sdc_view", not differ and not clocks,
                  f"{path} states the clocks and the port delays of the constraints"
                  if not differ and not clocks else
                  f"{path} differs from the constraints in " + ", ".join(clocks + differ[:8])
                  + (f" and {len(differ) - 8} more ports" if len(differ) > 8 else ""))


def port_margins(pin_group, budget, clock, insertion, load):
    """{check: (figure, limit, margin)} of one port, or a missing arc's name."""
    period, setup_uncertainty, hold_uncertainty = clock["period"], clock["setup"], clock["hold"]
    related = clock["port"]
    found = {}
    if budget["kind"] == "input":
        for check, kind in (("setup", "setup_rising"), ("hold", "hold_rising")):
            timing = arcs(pin_group, related, kind)
            if len(timing) != 1:
                return f"{kind} to {related}"
            values = [table(timing[0], name) for name in ("rise_constraint", "fall_constraint")]
            if None in values:
                return f"{kind} to {related} without rise and fall"
            value = max(at_load(v, 0.0) for v in values)
            if check == "setup":
                limit = period - setup_uncertainty - budget["max"] - insertion
                found[check] = (value, limit, limit - value)
            else:
                limit = insertion + budget["min"] - hold_uncertainty
                found[check] = (value, limit, limit - value)
    else:
        timing = arcs(pin_group, related, "rising_edge")
        if len(timing) != 1:
            return f"rising_edge from {related}"
        values = [table(timing[0], name) for name in ("cell_rise", "cell_fall")]
        if None in values:
            return f"rising_edge from {related} without rise and fall"
        delays = [at_load(v, load) for v in values]
        limit = period - setup_uncertainty - budget["max"] + insertion
        found["setup"] = (max(delays), limit, limit - max(delays))
        limit = insertion - budget["min"] + hold_uncertainty
        found["hold"] = (min(delays), limit, min(delays) - limit)
    return found


def group_name(port):
    return re.sub(r"_[^_]*(\[\d+\])?$", "_*", port)


def check_liberty(report, path, corner, ports, budgets, insertion, model_slacks):
    try:
        library = read_liberty(path)
    except ViewError as error:
        report.result(f"liberty/{corner}/read", False, f"cannot run: {error}")
        return
    cells = [cell for cell in library.find("cell") if cell.args == [DESIGN]]
    report.result(f"liberty/{corner}/read", len(cells) == 1,
                  f"{path}, library {library.args[0] if library.args else '?'}, "
                  f"{len(cells)} cell {DESIGN}")
    if len(cells) != 1:
        return
    cell = cells[0]
    voltage = float(library.value("nom_voltage", "nan"))
    temperature = float(library.value("nom_temperature", "nan"))
    expected = CORNERS[corner]
    report.result(f"liberty/{corner}/conditions", (voltage, temperature) == expected,
                  f"{voltage:g} V, {temperature:g} C, the kit's {corner} corner is "
                  f"{expected[0]:g} V, {expected[1]:g} C")

    # The figures below are read as ns and pF
    time_unit = library.value("time_unit")
    load_unit = library.value("capacitive_load_unit")
    report.result(f"liberty/{corner}/units", time_unit == "1ns" and load_unit == ["1", "pF"],
                  f"time unit {time_unit}, capacitive load unit {' '.join(load_unit or ['none'])}")

    pins = liberty_pins(cell)
    if ports is None:
        report.result(f"liberty/{corner}/pins", False, "cannot run: no port list from the netlist")
    else:
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports))
        report.result(f"liberty/{corner}/pins", not missing and set(extra) <= set(SUPPLIES),
                      f"{len(pins)} pins, every port of the netlist"
                      + (f" and {', '.join(extra)} as plain pins" if extra else "")
                      if not missing and set(extra) <= set(SUPPLIES) else
                      f"ports without a pin: {', '.join(missing) or 'none'}; pins without a port: "
                      f"{', '.join(sorted(set(extra) - set(SUPPLIES))) or 'none'}")

    # Clocks and their insertion
    if budgets is None:
        report.result(f"liberty/{corner}/clocks", False, "cannot run: no clocks from the constraints")
        return
    clock_ports = {clock["port"]: name for name, clock in budgets["clocks"].items()}
    declared = sorted(name for name, pin in pins.items() if pin.value("clock") == "true")
    stated = []
    problems = []
    for port in sorted(clock_ports):
        pin = pins.get(port)
        paths = {}
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            timing = [t for t in (pin.find("timing") if pin else []) if t.value("timing_type") == kind
                      and t.value("timing_sense", "positive_unate") == "positive_unate"]
            if len(timing) == 1 and table(timing[0], "cell_rise") and table(timing[0], "cell_fall"):
                paths[kind] = [at_load(table(timing[0], name), 0.0) for name in ("cell_rise", "cell_fall")]
        if len(paths) != 2:
            problems.append(f"{port} states no min and max clock tree path")
            continue
        mean = insertion.get((clock_ports[port], corner))
        stated.append(f"{port} {paths['min_clock_tree_path'][0]:.3f}/{paths['min_clock_tree_path'][1]:.3f} min, "
                      f"{paths['max_clock_tree_path'][0]:.3f}/{paths['max_clock_tree_path'][1]:.3f} max "
                      f"(rise/fall ns), register mean "
                      + (f"{mean:.3f}" if mean is not None else "not measured"))
    if declared != sorted(clock_ports):
        problems.append(f"clock pins {', '.join(declared) or 'none'}, the constraints' clocks "
                        f"{', '.join(sorted(clock_ports))}")
    report.result(f"liberty/{corner}/clocks", not problems, "; ".join(problems + stated))

    # Budgets
    budgeted = {port: budget for port, budget in budgets["ports"].items()}
    if not budgeted:
        report.result(f"budget/{corner}", False, "cannot run: the constraints give no port a budget")
        return
    groups = {}
    missing = []
    for port in sorted(budgeted):
        budget = budgeted[port]
        clock = budgets["clocks"].get(budget["clock"])
        pin = pins.get(port)
        mean = insertion.get((budget["clock"], corner))
        if pin is None:
            missing.append(f"{port} (no pin)")
            continue
        if clock is None or mean is None:
            report.result(f"budget/{corner}/{port}", False,
                          f"cannot run: no clock {budget['clock']} or no register mean arrival for it")
            continue
        # OpenSTA adds an output pin's own capacitance to the load it drives
        load = budgets["loads"].get(port, 0.0)
        if budget["kind"] == "output":
            load += float(pin.value("capacitance", 0.0))
        margins = port_margins(pin, budget, clock, mean, load)
        if isinstance(margins, str):
            missing.append(f"{port} ({margins})")
            continue
        for check, figures in margins.items():
            groups.setdefault((group_name(port), budget["kind"], budget["clock"], check), []).append((port, figures))
    report.result(f"liberty/{corner}/arcs", not missing,
                  f"arcs missing: {', '.join(missing)}" if missing else
                  f"every budgeted port has its arcs ({len(budgeted)} ports)")

    report.text(f"  {'ports':<12} {'clock':<9} {'check':<6} {'worst port':<18} {'arc':>8} {'limit':>8} "
                f"{'margin':>8}  (ns; limit from period, uncertainty, budget and register mean arrival)")
    for (group, kind, clock_name, check), entries in sorted(groups.items()):
        port, (figure, limit, margin) = min(entries, key=lambda entry: entry[1][2])
        over = [p for p, f in entries if f[2] < 0]
        what = {"input": {"setup": "setup", "hold": "hold"}, "output": {"setup": "c2q max", "hold": "c2q min"}}
        report.text(f"  {group:<12} {clock_name:<9} {check:<6} {port:<18} {figure:8.3f} {limit:8.3f} {margin:8.3f}"
                    f"  {what[kind][check]}")
        report.result(f"budget/{corner}/{group}/{check}", not over,
                      f"worst {port} {margin:+.3f} ns" + (f"; over budget: {', '.join(over)}" if over else ""))

    # OpenSTA against this reading
    if model_slacks is None:
        report.result(f"model/{corner}/agreement", False, "cannot run: no slacks from the black-box session")
        return
    differ = []
    compared = 0
    for (group, kind, clock_name, check), entries in groups.items():
        for port, (_, _, margin) in entries:
            slack = model_slacks.get((port, check))
            compared += 1
            if slack is None or abs(slack - margin) > 0.002:
                found = "no path" if slack is None else f"{slack:.4f}"
                differ.append(f"{port} {check} {margin:.4f} here, {found} in OpenSTA")
    report.result(f"model/{corner}/agreement", compared > 0 and not differ,
                  f"OpenSTA's slack at each of {compared} port checks equals the margin above within 2 ps"
                  if compared and not differ else "; ".join(differ[:6]) or "nothing compared")


def read_model(report, work, corner):
    lines, results = read_findings(Path(work) / f"model_{corner}.txt")
    for line in results:
        report.add(line)
    slacks = {}
    for fields in records(lines, "slack"):
        if len(fields) == 3 and re.fullmatch(r"-?\d+(\.\d*)?(e-?\d+)?", fields[2]):
            slacks[(fields[0], fields[1])] = float(fields[2])
    return slacks if lines else None


def check(args):
    views = Path(args.views)
    report = Report()
    report.text(f"READ VIEWS of {views}")
    report.text("")
    interface = None
    try:
        interface = interface_edges(args.interface)
    except ViewError as error:
        report.result("interface", False, f"cannot run: {error}")

    work = Path(args.work)
    netlists = check_netlists(report, work)
    ports = netlists.get("netlist")
    report.text("")
    lef = check_lef(report, args.lef or views / f"{DESIGN}.lef", args.tech_lef, interface, ports)
    check_power_ports(report, lef, netlists.get("power"))
    report.text("")
    insertion, budgets = check_timing_session(report, work, args.reference or work)
    check_sdc_view(report, views, budgets)
    for key, value in sorted(insertion.items()):
        report.text(f"  register mean clock arrival {key[0]} {key[1]} {value:.3f} ns")
    report.text("")
    report.text("BUDGETS against the timing models, L the register mean clock arrival of the port's clock:")
    report.text("  input   setup <= period - setup uncertainty - max input delay - L")
    report.text("          hold <= L + min input delay - hold uncertainty")
    report.text("  output  clock-to-output <= period - setup uncertainty - max output delay + L")
    report.text("          clock-to-output >= L - min output delay + hold uncertainty")
    report.text("  clock-to-output at the budget's load plus the pin's own capacitance, as OpenSTA takes it;")
    report.text("  the models state one clock-to-output arc, the late one, which serves both checks")
    for corner in CORNERS:
        report.text("")
        report.text(f"LIBERTY {corner}")
        slacks = read_model(report, work, corner)
        liberty = views / f"{DESIGN}_{corner}.lib"
        check_liberty(report, liberty, corner, ports, budgets, insertion, slacks)
    for corner in CORNERS:
        lines, _ = read_findings(work / f"model_{corner}.txt")
        paths = [line[5:] for line in lines or [] if line.startswith("path ")]
        if paths:
            report.text("")
            report.text(f"BLACK-BOX PATHS {corner} (chip ports to the block's pins, budgets moved by the mean arrival)")
            report.lines += [f"  {line}" if line else "" for line in paths]
    report.text("")
    report.text(f"read_views: {report.passed} passed, {report.failed} failed")
    text = "\n".join(report.lines) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    return 1 if report.failed else 0


# BLACK-BOX CHIP

def chip(args):
    """A chip netlist holding the block once, and per corner its constraints."""
    work = Path(args.work)
    lines, _ = read_findings(work / "netlist.txt")
    ports = {fields[0]: fields[1].lower() for fields in records(lines, "port") if len(fields) >= 2}
    if not ports:
        print(f"read_views: no port list in {work / 'netlist.txt'}, so no chip netlist", file=sys.stderr)
        (work / "chip.v").unlink(missing_ok=True)
        return 0
    declarations = []
    connections = []
    for base, bits in sorted(buses(ports).items()):
        names = [f"{base}[{bit}]" for bit in bits] or [base]
        direction = ports[names[0]]
        width = f" [{bits[-1]}:{bits[0]}]" if bits else ""
        declarations.append(f"  {direction}{width} {base};")
        connections.append(f".{base}({base})")
    netlist = [f"module chip ({', '.join(sorted(buses(ports)))});"] + declarations
    netlist += [f"  {DESIGN} u_block ({', '.join(connections)});", "endmodule", ""]
    (work / "chip.v").write_text("\n".join(netlist))

    lines, _ = read_findings(Path(args.reference or work) / "timing.txt")
    insertion = insertions(lines)
    try:
        budgets = read_flat_sdc(Path(args.reference or work) / "budgets.sdc")
    except ViewError as error:
        print(f"read_views: {error}", file=sys.stderr)
        budgets = {"clocks": {}, "ports": {}, "loads": {}}

    # Each port delay is the budget moved by the register mean arrival, so
    # that the slack at a port is the block's margin against its budget. The
    # clocks are propagated, with no latency up to the block's pins: on an
    # ideal clock OpenSTA moves a macro's checks by its clock tree path
    # instead. The chip's inputs have no driving cell, since the model holds
    # the block's own.
    for corner in CORNERS:
        sdc = []
        for name, clock in sorted(budgets["clocks"].items()):
            sdc.append(f"create_clock -name {name} -period {clock['period']} [get_ports {{{clock['port']}}}]")
            sdc.append(f"set_clock_uncertainty -setup {clock['setup']} [get_clocks {{{name}}}]")
            sdc.append(f"set_clock_uncertainty -hold {clock['hold']} [get_clocks {{{name}}}]")
            sdc.append(f"set_propagated_clock [get_clocks {{{name}}}]")
        for port, budget in sorted(budgets["ports"].items()):
            mean = insertion.get((budget["clock"], corner))
            if mean is None or port not in ports:
                continue
            for side in ("max", "min"):
                delay = mean + budget[side] if budget["kind"] == "input" else budget[side] - mean
                sdc.append(f"set_{budget['kind']}_delay -clock {budget['clock']} -{side} {delay:.4f} "
                           f"[get_ports {{{port}}}]")
        for port, load in sorted(budgets["loads"].items()):
            if port in ports:
                sdc.append(f"set_load {load} [get_ports {{{port}}}]")
        (work / f"chip_{corner}.sdc").write_text("\n".join(sdc) + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Reads the block's hand-off views as the chip reads them.")
    parser.add_argument("action", choices=("chip", "check"))
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--work", required=True, help="folder of the OpenROAD sessions' findings")
    parser.add_argument("--reference", help="folder of the timing session whose insertion and budgets are used")
    parser.add_argument("--lef", help="abstract to read instead of the views' own")
    parser.add_argument("--tech-lef", help="the kit's technology LEF")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()
    if args.action == "chip":
        return chip(args)
    if not args.out or not args.tech_lef:
        parser.error("check needs --out and --tech-lef")
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
