import re
from pathlib import Path

TOKEN = re.compile(
    r"\\(?P<escaped>\S+)"
    r"|(?P<word>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<space>\s+)"
    r"|(?P<symbol>.)",
    re.S,
)

FLAVOR = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<flavor>L|R|SL)$")
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL")


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.drivers = {}

    def port_bits(self, direction):
        bits = []
        for name, (port_direction, width) in self.ports.items():
            if port_direction != direction:
                continue
            if width is None:
                bits.append(name)
            else:
                step = -1 if width[0] >= width[1] else 1
                bits.extend(f"{name}[{index}]" for index in range(width[0], width[1] + step, step))
        return bits


def base_name(master):
    match = FLAVOR.match(master)
    return match.group("base") if match else master


def model_name(master, cell_pins):
    """the platform models cover the RVT flavor only, and the flavors share their function"""
    if master in cell_pins:
        return master
    match = FLAVOR.match(master)
    if match and f"{match.group('base')}_ASAP7_75t_R" in cell_pins:
        return f"{match.group('base')}_ASAP7_75t_R"
    return None


def is_sequential(master):
    return base_name(master).startswith(SEQUENTIAL)


def read_cell_pins(model_files):
    """pin directions of every module in the given model files"""
    directions = {}
    declaration = re.compile(
        r"\b(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?"
        r"([A-Za-z_]\w*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)*)"
    )
    for path in model_files:
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = directions.setdefault(module.group(1), {})
            for found in declaration.finditer(module.group(2)):
                for pin in re.split(r"\s*,\s*", found.group(2).strip()):
                    pins[pin] = found.group(1)
    return directions


def _tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "escaped":
            yield "name", match.group("escaped")
        elif kind == "word":
            yield "name", match.group("word")
        else:
            yield kind, match.group(kind)


def _statements(text):
    statement = []
    for token in _tokens(text):
        if token == ("symbol", ";"):
            yield statement
            statement = []
        else:
            statement.append(token)
    if any(value != "endmodule" for _, value in statement):
        raise NetlistError("netlist ends inside a statement")


def _net_list(tokens, position):
    """parses one connection expression; returns (bits, next position)"""
    bits = []
    kind, value = tokens[position]
    if (kind, value) == ("symbol", "{"):
        position += 1
        while tokens[position] != ("symbol", "}"):
            if tokens[position] == ("symbol", ","):
                position += 1
                continue
            inner, position = _net_list(tokens, position)
            bits.extend(inner)
        return bits, position + 1
    if kind == "number":
        return [f"'{value}"], position + 1
    if kind != "name":
        raise NetlistError(f"unexpected {value!r} in a connection")
    position += 1
    if position + 2 < len(tokens) and tokens[position] == ("symbol", "["):
        if tokens[position + 2] != ("symbol", "]"):
            raise NetlistError(f"part select on {value} is not supported")
        value = f"{value}[{tokens[position + 1][1]}]"
        position += 3
    return [value], position


def read_netlist(path, cell_pins):
    netlist = Netlist()
    text = Path(path).read_text()
    for statement in _statements(text):
        if not statement:
            continue
        keyword = statement[0][1]
        if keyword == "module":
            if netlist.module is not None:
                raise NetlistError("more than one module: only a flat netlist is read")
            netlist.module = statement[1][1]
        elif keyword == "endmodule":
            continue
        elif keyword in ("input", "output", "inout", "wire"):
            width = None
            rest = statement[1:]
            if rest and rest[0] == ("symbol", "["):
                width = (int(rest[1][1]), int(rest[3][1]))
                rest = rest[5:]
            if keyword != "wire":
                for kind, value in rest:
                    if kind == "name":
                        netlist.ports[value] = (keyword, width)
        elif keyword == "assign":
            equals = statement.index(("symbol", "="))
            left, _ = _net_list(statement, 1)
            right, _ = _net_list(statement, equals + 1)
            if len(left) != len(right):
                raise NetlistError(f"assign of unequal widths to {left[0]}")
            for target, source in zip(left, right):
                netlist.aliases[target] = source
        else:
            _read_instance(netlist, statement, cell_pins)
    if netlist.module is None:
        raise NetlistError(f"no module in {path}")
    _connect(netlist, cell_pins)
    return netlist


def _read_instance(netlist, statement, cell_pins):
    master = statement[0][1]
    name = statement[1][1]
    if model_name(master, cell_pins) is None:
        raise NetlistError(f"{name}: no model of {master}")
    instance = Instance(master, name)
    position = 3
    while position < len(statement) - 1:
        if statement[position] == ("symbol", ","):
            position += 1
            continue
        if statement[position] != ("symbol", "."):
            raise NetlistError(f"{name}: only named connections are read")
        pin = statement[position + 1][1]
        position += 3
        if statement[position] == ("symbol", ")"):
            position += 1
            continue
        bits, position = _net_list(statement, position)
        instance.pins[pin] = bits
        position += 1
    netlist.instances[name] = instance


def _connect(netlist, cell_pins):
    for bit in netlist.port_bits("input"):
        netlist.drivers[bit] = ("port", bit)
    for instance in netlist.instances.values():
        directions = cell_pins[model_name(instance.master, cell_pins)]
        for pin, bits in instance.pins.items():
            direction = directions.get(pin)
            if direction is None:
                raise NetlistError(f"{instance.name}: {instance.master} has no pin {pin}")
            if direction != "output":
                continue
            for bit in bits:
                if bit in netlist.drivers:
                    raise NetlistError(f"{bit} has two drivers")
                netlist.drivers[bit] = (instance.name, pin)


def resolve(netlist, net):
    seen = set()
    while net in netlist.aliases and net not in netlist.drivers:
        if net in seen:
            raise NetlistError(f"assign loop at {net}")
        seen.add(net)
        net = netlist.aliases[net]
    return net


def pin_net(instance, pin):
    bits = instance.pins.get(pin)
    if not bits:
        return None
    if len(bits) != 1:
        raise NetlistError(f"{instance.name}.{pin} is a bus")
    return bits[0]


def clock_root(netlist, instance, pin="CLK"):
    """port that clocks a pin, through buffers, inverters and clock gates, and its inversion"""
    inverted = False
    net = pin_net(instance, pin)
    for _ in range(1000):
        if net is None:
            return None, inverted
        net = resolve(netlist, net)
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, inverted
        if driver[0] == "port":
            return driver[1], inverted
        source = netlist.instances[driver[0]]
        base = base_name(source.master)
        if base.startswith(("BUF", "HB")):
            net = pin_net(source, "A")
        elif base.startswith("INV"):
            inverted = not inverted
            net = pin_net(source, "A")
        elif base.startswith("ICG"):
            net = pin_net(source, "CLK")
        else:
            return f"{source.name} ({source.master})", inverted
    raise NetlistError(f"{instance.name}: clock path does not end")
