import re

# LIBRARY VIEWS
def read_lef_pins(paths):
    """Pin directions and classes of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


# NETLIST
class Netlist:
    def __init__(self):
        self.inputs = set()
        self.outputs = set()
        self.cells = {}       # name: (master, {pin: net})
        self.driver = {}      # net: (cell, pin) or ("", port)
        self.loads = {}       # net: [(cell, pin)]


def _split_names(text):
    return [name.strip() for name in text.split(",") if name.strip()]


def _bits(declaration):
    match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declaration)
    if not match:
        return [declaration.strip()]
    high, low, name = int(match.group(1)), int(match.group(2)), match.group(3).strip()
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def _net(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:]
    return token


def _bus_width(declarations, name):
    return declarations.get(name)


def read_verilog(path, masters, skip_assigns=False):
    """Reads one flat structural module as a synthesis tool writes it."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    netlist = Netlist()
    widths = {}
    statements = text.split(";")
    for statement in statements:
        body = " ".join(statement.split())
        if not body or body.startswith("module") or body == "endmodule":
            continue
        keyword = body.split()[0]
        if keyword in ("input", "output", "wire", "inout"):
            declaration = body[len(keyword):].strip()
            match = re.match(r"(\[\d+:\d+\])?\s*(.*)", declaration)
            for name in _split_names(match.group(2)):
                bits = _bits(f"{match.group(1)} {name}") if match.group(1) else [name]
                widths[name] = bits
                if keyword == "input":
                    netlist.inputs.update(bits)
                elif keyword == "output":
                    netlist.outputs.update(bits)
            continue
        if keyword == "assign":
            if skip_assigns:
                continue
            raise ValueError(f"{path}: assign statements are not read: {body[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", body)
        if not match:
            raise ValueError(f"{path}: unread statement: {body[:80]}")
        master, name, connections = match.group(1), _net(match.group(2)), match.group(3)
        if master not in masters:
            raise ValueError(f"{path}: {name} is a {master}, which no LEF gives")
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                nets = [_net(token) for token in value.strip("{} ").split(",")]
            elif value in widths and len(widths[value]) > 1:
                nets = widths[value]
            else:
                nets = [_net(value)]
            if len(nets) == 1 and pin in masters[master]["pins"]:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
        netlist.cells[name] = (master, pins)
    for port in netlist.inputs:
        netlist.driver[port] = ("", port)
    for cell, (master, pins) in netlist.cells.items():
        directions = masters[master]["pins"]
        for pin, net in pins.items():
            base = pin.split("[")[0]
            direction = directions.get(pin, directions.get(base))
            if direction is None:
                raise ValueError(f"{cell}: {master} has no pin {pin}")
            if direction == "OUTPUT":
                if net in netlist.driver:
                    raise ValueError(f"{net} has two drivers")
                netlist.driver[net] = (cell, pin)
            else:
                netlist.loads.setdefault(net, []).append((cell, pin))
    return netlist
