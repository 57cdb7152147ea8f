import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")

# Cells that pass the chain's bit on unchanged, and those that invert it.
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
LANE = "hawfinch_lane"


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}        # port name to (msb, lsb), or None for a scalar
        self.instances = []     # (master, name, {pin bit: net})
        self.aliases = []       # (left, right) of every assign


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def net_list(items, position):
    """One connection: a net, a bit of a bus, a constant or a concatenation, MSB first."""
    if items[position] == "{":
        nets = []
        position += 1
        while items[position] != "}":
            more, position = net_list(items, position)
            nets.extend(more)
            if items[position] == ",":
                position += 1
        return nets, position + 1
    name = items[position]
    position += 1
    if items[position] == "[" and items[position + 2] == "]":
        name = f"{name}[{items[position + 1]}]"
        position += 3
    elif items[position] == "[" and items[position + 2] == ":":
        msb, lsb = int(items[position + 1]), int(items[position + 3])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], position + 5
    return [name], position


def parse(path):
    with open(path) as handle:
        items = tokens(handle.read())
    modules = {}
    position = 0
    module = None
    while position < len(items):
        word = items[position]
        if word == "module":
            module = Module(items[position + 1])
            modules[module.name] = module
            position = items.index(";", position) + 1
        elif word == "endmodule":
            module = None
            position += 1
        elif module is None:
            position += 1
        elif word in ("input", "output", "inout", "wire"):
            end = items.index(";", position)
            declaration = items[position + 1:end]
            width = None
            if declaration and declaration[0] == "[":
                width = (int(declaration[1]), int(declaration[3]))
                declaration = declaration[5:]
            if word != "wire":
                for name in declaration:
                    if name != ",":
                        module.widths[name] = width
            position = end + 1
        elif word == "assign":
            left, position = net_list(items, position + 1)
            right, position = net_list(items, position + 1)
            module.aliases.extend(zip(left, right))
            position += 1
        else:
            master, name = word, items[position + 1]
            position += 3
            pins = {}
            while items[position] != ")":
                if items[position] == ",":
                    position += 1
                    continue
                pin = items[position + 1]
                position += 3
                if items[position] == ")":
                    nets = []
                else:
                    nets, position = net_list(items, position)
                position += 1
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for offset, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{offset}]"] = net
            module.instances.append((master, name, pins))
            position += 2
    return modules


class Netlist:
    def __init__(self, module):
        self.loads = {}
        for master, name, pins in module.instances:
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((master, name, pin, pins))
        self.followers = {}
        for left, right in module.aliases:
            self.followers.setdefault(right, []).append(left)

    def next_stops(self, net):
        """Every SI pin, lane scan input or scan_out bit that the net reaches through buffers,
        inverters and assigns, with the number of inversions on the way."""
        stops = []
        seen = set()
        work = [(net, 0)]
        while work:
            net, inversions = work.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net):
                stops.append(("port", net, None, inversions))
            for follower in self.followers.get(net, []):
                work.append((follower, inversions))
            for master, name, pin, pins in self.loads.get(net, []):
                if BUFFER.match(master) and pin == "A":
                    work.append((pins.get("Y"), inversions))
                elif INVERTER.match(master) and pin == "A":
                    work.append((pins.get("Y"), inversions + 1))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    stops.append(("flop", name, pins, inversions))
                elif master == LANE and re.fullmatch(r"scan_in\[\d+\]", pin):
                    stops.append(("lane", name, (pin, pins), inversions))
        return stops


class Chain:
    def __init__(self, level, bit):
        self.level = level
        self.bit = bit
        self.flops = 0          # every flop on the chain, those in lanes included
        self.own_flops = 0      # the flops of this level alone
        self.inversions = 0
        self.lanes = []
        self.error = None


def trace(netlist, chain, lane_chains):
    """Follow the chain from its scan_in bit, through flops and lanes, to its scan_out bit."""
    net = f"scan_in[{chain.bit}]"
    visited = set()
    while True:
        stops = netlist.next_stops(net)
        if not stops:
            chain.error = f"net {net} reaches no SI pin, lane or scan_out"
            return chain
        if len(stops) > 1:
            names = ", ".join(f"{kind} {name}" for kind, name, _, _ in stops[:4])
            chain.error = f"net {net} forks to {len(stops)} successors ({names})"
            return chain
        kind, name, detail, steps = stops[0]
        chain.inversions += steps
        if kind == "port":
            if name != f"scan_out[{chain.bit}]":
                chain.error = f"ends on {name}"
            elif chain.flops == 0:
                chain.error = "no flops"
            return chain
        if name in visited:
            chain.error = f"loops at {name}"
            return chain
        visited.add(name)
        if kind == "flop":
            if not detail.get("QN"):
                chain.error = f"{name} has no QN"
                return chain
            chain.flops += 1
            chain.own_flops += 1
            chain.inversions += 1
            net = detail["QN"]
        else:
            pin, pins = detail
            index = int(re.search(r"\d+", pin).group())
            if index not in lane_chains:
                chain.error = f"{name} {pin} has no traced lane chain"
                return chain
            chain.flops += lane_chains[index].flops
            chain.inversions += lane_chains[index].inversions
            chain.lanes.append(name)
            net = pins.get(f"scan_out[{index}]")
            if net is None:
                chain.error = f"{name} scan_out[{index}] is open"
                return chain


def level_module(path, name):
    try:
        modules = parse(path)
    except OSError as error:
        raise SystemExit(f"SCAN CHAINS FAIL (cannot read {path}: {error.strerror})")
    except (IndexError, ValueError):
        raise SystemExit(f"SCAN CHAINS FAIL (cannot parse {path})")
    if name not in modules:
        raise SystemExit(f"SCAN CHAINS FAIL (no module {name} in {path})")
    module = modules[name]
    if any(master.startswith("SDFL") for master, _, _ in module.instances):
        raise SystemExit(f"SCAN CHAINS FAIL ({name} holds falling-edge scan flops, which the bench does not model)")
    width = module.widths.get("scan_in")
    if width is None or "scan_out" not in module.widths:
        raise SystemExit(f"SCAN CHAINS FAIL ({name} has no scan_in and scan_out buses)")
    return module, abs(width[0] - width[1]) + 1


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist from its ports.")
    parser.add_argument("--lane", required=True, help="the lane's netlist")
    parser.add_argument("--top", help="the top's netlist, whose chains may run through the lanes")
    parser.add_argument("--package", required=True, help="SystemVerilog package written for the bench")
    arguments = parser.parse_args()

    lane, count = level_module(arguments.lane, LANE)
    lane_netlist = Netlist(lane)
    chains = [trace(lane_netlist, Chain("lane", bit), {}) for bit in range(count)]
    module = lane
    if arguments.top:
        lane_chains = {chain.bit: chain for chain in chains if chain.error is None}
        module, count = level_module(arguments.top, "hawfinch")
        top_netlist = Netlist(module)
        chains = [trace(top_netlist, Chain("top", bit), lane_chains) for bit in range(count)]

    failures = 0
    for chain in chains:
        through = f" through {','.join(chain.lanes)}" if chain.lanes else ""
        if chain.error:
            failures += 1
            print(f"FAIL  chain {chain.level} {chain.bit}: {chain.error}, after {chain.flops} flops")
        else:
            polarity = "inverted" if chain.inversions % 2 else "true"
            print(f"chain {chain.level} {chain.bit}: {chain.flops} flops, {polarity}{through}")

    # Every scan flop of the level must sit on one of its own chains.
    scan_flops = sum(1 for master, _, _ in module.instances if SCAN_FLOP.match(master))
    on_chains = sum(chain.own_flops for chain in chains)
    if on_chains != scan_flops:
        failures += 1
    print(f"{'FAIL  ' if on_chains != scan_flops else ''}flops {module.name}: {on_chains} of {scan_flops} scan flops on the chains")

    if failures:
        print(f"SCAN CHAINS FAIL ({failures} items)")
        return 1

    lengths = ", ".join(str(chain.flops) for chain in chains)
    polarities = ", ".join(str(chain.inversions % 2) for chain in chains)
    with open(arguments.package, "w") as handle:
        handle.write("package hawfinch_scan_chains;\n")
        handle.write(f"  localparam int CHAINS = {len(chains)};\n")
        handle.write(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"  localparam bit INVERTS [CHAINS] = '{{{polarities}}};\n")
        handle.write("endpackage\n")
    print(f"SCAN CHAINS PASS ({len(chains)} chains traced)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
