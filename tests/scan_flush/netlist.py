import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:wire\b|reg\b)?\s*(?:\[[^\]]*\])?\s*([^;]*);")
MODULE = re.compile(r"\bmodule\s+(\\\S+|\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b", re.S)
HEADER_PORT = re.compile(r"^\s*(input|output|inout)?\s*(?:wire\b|reg\b)?\s*(?:\[[^\]]*\])?\s*(\w+)\s*$")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)

# Cells that a scan path may pass through, with their input, output and
# whether they invert.
REPEATERS = (
    (re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$"), "A", "X", False),
    (re.compile(r"^sg13g2_inv_\d+$"), "A", "Y", True),
)
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")


class NetlistError(Exception):
    pass


def pin_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = COMMENT.sub("", handle.read())
        for name, header, body in MODULE.findall(text):
            pins = {}
            direction = None
            for entry in header.split(","):
                match = HEADER_PORT.match(entry)
                if match and (match.group(1) or direction):
                    direction = match.group(1) or direction
                    pins[match.group(2)] = direction
            for direction, names in DECLARATION.findall(body):
                for pin in names.split(","):
                    pin = pin.strip()
                    if pin:
                        pins[pin] = direction
            directions[name.lstrip("\\")] = pins
    return directions


@dataclass
class Cell:
    name: str
    master: str
    pins: dict


@dataclass
class Netlist:
    module: str
    inputs: set = field(default_factory=set)
    outputs: set = field(default_factory=set)
    cells: dict = field(default_factory=dict)
    drivers: dict = field(default_factory=dict)
    loads: dict = field(default_factory=dict)


def _bits(name, high, low):
    step = 1 if low <= high else -1
    return [f"{name}[{bit}]" for bit in range(high, low - step, -step)]


def _net(tokens, position):
    """One net reference at tokens[position]: a name, an escaped name or a bit select."""
    token = tokens[position]
    position += 1
    if position + 2 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
        token = f"{token}[{tokens[position + 1]}]"
        position += 3
    return token, position


def _expression(tokens, position):
    """The nets of a port connection, most significant first; constants become None."""
    if tokens[position] == "{":
        position += 1
        nets = []
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = _expression(tokens, position)
            nets.extend(part)
        return nets, position + 1
    if tokens[position] == ")":
        return [], position
    if "'" in tokens[position]:
        return [None], position + 1
    net, position = _net(tokens, position)
    return [net], position


def read_netlist(path, directions):
    try:
        with open(path) as handle:
            text = COMMENT.sub("", handle.read())
    except OSError as error:
        raise NetlistError(f"cannot read netlist {path}: {error.strerror}")
    tokens = TOKEN.findall(text)
    if tokens.count("module") != 1:
        raise NetlistError(f"{path} must hold exactly one module, found {tokens.count('module')}")

    position = tokens.index("module") + 1
    netlist = Netlist(module=tokens[position])
    while tokens[position] != ";":
        position += 1
    position += 1

    aliases = {}
    instances = []
    while position < len(tokens) and tokens[position] != "endmodule":
        keyword = tokens[position]
        if keyword in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position]
                    bits = _bits(name, *width) if width else [name]
                    if keyword == "input":
                        netlist.inputs.update(bits)
                    elif keyword == "output":
                        netlist.outputs.update(bits)
                    elif keyword == "inout":
                        raise NetlistError(f"inout port {name} is not expected")
                position += 1
            position += 1
        elif keyword == "assign":
            target, position = _net(tokens, position + 1)
            if tokens[position] != "=":
                raise NetlistError(f"unexpected assign to {target}")
            source, position = _expression(tokens, position + 1)
            if tokens[position] != ";" or len(source) != 1:
                raise NetlistError(f"assign to {target} is not a plain connection")
            aliases[target] = source[0]
            position += 1
        else:
            master = keyword
            position += 1
            if tokens[position] == "#":
                raise NetlistError(f"parameterized instance of {master} is not expected")
            name = tokens[position]
            position += 1
            if tokens[position] != "(":
                raise NetlistError(f"cannot parse the statement at {master} {name}")
            position += 1
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise NetlistError(f"{name} uses ordered port connections")
                pin = tokens[position + 1]
                if tokens[position + 2] != "(":
                    raise NetlistError(f"cannot parse pin {pin} of {name}")
                nets, position = _expression(tokens, position + 3)
                if tokens[position] != ")":
                    raise NetlistError(f"cannot parse pin {pin} of {name}")
                pins[pin] = nets
                position += 1
            if tokens[position + 1] != ";":
                raise NetlistError(f"missing semicolon after {name}")
            position += 2
            instances.append(Cell(name.lstrip("\\"), master, pins))
    if position >= len(tokens):
        raise NetlistError(f"{path} has no endmodule")

    def resolve(net):
        seen = 0
        while net in aliases:
            net = aliases[net]
            seen += 1
            if seen > len(aliases):
                raise NetlistError(f"assign loop at {net}")
        return net

    for port in netlist.inputs:
        netlist.drivers[resolve(port)] = ("port", port)
    for port in netlist.outputs:
        netlist.loads.setdefault(resolve(port), []).append(("port", port))
    for cell in instances:
        if cell.name in netlist.cells:
            raise NetlistError(f"instance {cell.name} appears twice")
        if cell.master not in directions:
            raise NetlistError(f"no model for {cell.master} of {cell.name}")
        pins = directions[cell.master]
        for pin, nets in cell.pins.items():
            if pin not in pins:
                raise NetlistError(f"{cell.master} has no pin {pin} ({cell.name})")
            nets = [resolve(net) if net is not None else None for net in nets]
            cell.pins[pin] = nets[0] if len(nets) == 1 else nets
            for net in nets:
                if net is None:
                    continue
                if pins[pin] == "output":
                    if net in netlist.drivers:
                        raise NetlistError(f"net {net} has two drivers")
                    netlist.drivers[net] = (cell.name, pin)
                else:
                    netlist.loads.setdefault(net, []).append((cell.name, pin))
        netlist.cells[cell.name] = cell
    return netlist


def repeater(master):
    for pattern, input_pin, output_pin, inverting in REPEATERS:
        if pattern.match(master):
            return input_pin, output_pin, inverting
    return None


def is_scan_flop(directions, master):
    pins = directions.get(master, {})
    return "SCD" in pins and "SCE" in pins and "CLK" in pins


@dataclass
class Chain:
    index: int
    flops: list = field(default_factory=list)
    inverted: bool = False
    domains: dict = field(default_factory=dict)
    problems: list = field(default_factory=list)


class Tracer:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.roots = {}

    def sinks(self, net, inverted):
        """Scan inputs and output ports that a net reaches through repeaters."""
        found = []
        pending = [(net, inverted)]
        while pending:
            net, inverted = pending.pop()
            for name, pin in self.netlist.loads.get(net, []):
                if name == "port":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, inverted))
                    continue
                cell = self.netlist.cells[name]
                through = repeater(cell.master)
                if through and pin == through[0]:
                    output = cell.pins.get(through[1])
                    if output is not None:
                        pending.append((output, inverted != through[2]))
                elif pin == "SCD" and is_scan_flop(self.directions, cell.master):
                    found.append((name, "SCD", inverted))
        return found

    def source(self, net):
        """The port or cell output behind a net, past repeaters, and the inversion on the way."""
        inverted = False
        for _ in range(200):
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return None, inverted
            name, pin = driver
            if name == "port":
                return ("port", pin), inverted
            cell = self.netlist.cells[name]
            through = repeater(cell.master)
            if not through or pin != through[1]:
                return (name, pin), inverted
            net = cell.pins.get(through[0])
            inverted = inverted != through[2]
        raise NetlistError(f"repeater loop behind {net}")

    def clock_root(self, net):
        if net in self.roots:
            return self.roots[net]
        path = []
        root = None
        for _ in range(200):
            if net in self.roots:
                root = self.roots[net]
                break
            path.append(net)
            driver = self.netlist.drivers.get(net)
            if driver is None:
                root = "undriven"
                break
            name, pin = driver
            if name == "port":
                root = pin
                break
            cell = self.netlist.cells[name]
            through = repeater(cell.master)
            if through and pin == through[1]:
                net = cell.pins.get(through[0])
            elif CLOCK_GATE.match(cell.master) and pin == "GCLK":
                net = cell.pins.get("CLK")
            else:
                root = f"{cell.master} {name}"
                break
        for step in path:
            self.roots[step] = root
        return root

    def trace(self, index):
        chain = Chain(index)
        start = f"scan_in[{index}]"
        if start not in self.netlist.inputs:
            chain.problems.append(f"has no port {start}")
            return chain
        outputs = [(start, False)]
        on_chain = set()
        wrong_enable = []
        while True:
            sinks = []
            for net, inverted in outputs:
                sinks.extend(self.sinks(net, inverted))
            where = f"after {chain.flops[-1]} (position {len(chain.flops) - 1})" if chain.flops else f"at {start}"
            if not sinks:
                chain.problems.append(f"breaks {where}: no scan input or scan_out follows")
                break
            if len(sinks) > 1:
                names = ", ".join(sink[0] if sink[0] != "port" else sink[1] for sink in sinks[:4])
                chain.problems.append(f"branches {where} into {len(sinks)} scan inputs ({names})")
                break
            name, pin, inverted = sinks[0]
            if name == "port":
                if pin != f"scan_out[{index}]":
                    chain.problems.append(f"ends at {pin} instead of scan_out[{index}]")
                chain.inverted = inverted
                break
            if name in on_chain:
                chain.problems.append(f"loops back to {name} {where}")
                break
            on_chain.add(name)
            chain.flops.append(name)
            cell = self.netlist.cells[name]
            root = self.clock_root(cell.pins.get("CLK"))
            chain.domains[root] = chain.domains.get(root, 0) + 1
            enable, enable_inverted = self.source(cell.pins.get("SCE"))
            if enable != ("port", "scan_en") or enable_inverted:
                wrong_enable.append(name)
            outputs = [(cell.pins[pin], inverted != (pin == "Q_N")) for pin in ("Q", "Q_N") if cell.pins.get(pin)]
        if wrong_enable:
            chain.problems.append(f"has {len(wrong_enable)} flops whose scan enable does not come from scan_en, "
                                  f"first {wrong_enable[0]}")
        return chain

    def trace_back(self, index):
        """The flops from scan_out back to the first one whose scan input has no flop or port behind it."""
        flops = []
        seen = set()
        source, inverted = self.source(f"scan_out[{index}]")
        while source is not None and source[0] != "port":
            name, pin = source
            cell = self.netlist.cells[name]
            if pin not in ("Q", "Q_N") or not is_scan_flop(self.directions, cell.master) or name in seen:
                break
            seen.add(name)
            flops.append(name)
            source, inverted = self.source(cell.pins.get("SCD"))
        return flops, source
