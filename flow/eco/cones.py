import argparse
import re
import sys

import netlist

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ)\d")
GROUPED = re.compile(r"^(AO|OA|AOI|OAI)\d")


def function(master):
    """The logic function of a cell, without drive strength and threshold flavour."""
    return re.sub(r"x[0-9p]+_ASAP7_75t_(L|R|SL)$", "", master)


def tcl(text):
    return "{" + text + "}"


class Signatures:
    """Structural hashing shared by two netlists. Equal numbers mean equal functions of the
    same register outputs, ports and block outputs."""

    def __init__(self, masters):
        self.masters = masters
        self.table = {}

    def boundary(self, design, net):
        cell, pin = design.driver[net]
        if cell == "":
            return ("port", pin)
        master = design.cells[cell][0]
        if self.masters[master]["class"] == "BLOCK" or SEQUENTIAL.match(master):
            return ("pin", cell, pin)
        return None

    def of(self, design, memo, net):
        order = [net]
        while order:
            current = order[-1]
            if current in memo:
                order.pop()
                continue
            if current not in design.driver:
                raise ValueError(f"net {current} has no driver")
            key = self.boundary(design, current)
            if key is None:
                cell, pin = design.driver[current]
                master, pins = design.cells[cell]
                inputs = [(name, other) for name, other in pins.items()
                          if self.masters[master]["pins"].get(name) != "OUTPUT"]
                missing = [other for _, other in inputs if other not in memo]
                if missing:
                    order.extend(missing)
                    continue
                kind = function(master)
                if SYMMETRIC.match(kind):
                    operands = tuple(sorted(memo[other] for _, other in inputs))
                elif GROUPED.match(kind):
                    groups = {}
                    for name, other in inputs:
                        groups.setdefault(name[0], []).append(memo[other])
                    operands = tuple(sorted((letter, tuple(sorted(ids))) for letter, ids in groups.items()))
                else:
                    operands = tuple(sorted((name, memo[other]) for name, other in inputs))
                key = ("cell", kind, operands, pin)
            memo[current] = self.table.setdefault(key, len(self.table))
            order.pop()
        return memo[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="patched synthesized netlist")
    parser.add_argument("--frozen", required=True, help="frozen synthesized netlist")
    parser.add_argument("--routed", required=True, help="netlist of the frozen routed database")
    parser.add_argument("--points", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = netlist.read_lef_pins(args.lef)
    design = netlist.read_verilog(args.netlist, masters)
    frozen = netlist.read_verilog(args.frozen, masters)
    routed = netlist.read_verilog(args.routed, masters, skip_assigns=True)

    # POINTS
    points = []
    new_registers = []
    for line in open(args.points):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        kind = words[0]
        if kind in ("register", "new_register"):
            name = words[1]
            if name not in design.cells or "D" not in design.cells[name][1]:
                sys.exit(f"cones: no register {name} with a D pin in {args.netlist}")
            pins = design.cells[name][1]
            points.append((kind, name, "D", pins["D"]))
            if kind == "new_register":
                if name in routed.cells:
                    sys.exit(f"cones: new register {name} is in the routed database already")
                stem = name.split("[")[0]
                partners = sorted(cell for cell, pin in design.loads.get(pins["CLK"], [])
                                  if pin == "CLK" and cell.startswith(stem + "[") and cell in routed.cells)
                if not partners:
                    sys.exit(f"cones: {name} has no register of its own bus on its clock")
                new_registers.append((name, design.cells[name][0], partners))
        elif kind == "pin":
            inst, pin = words[1], words[2]
            if inst not in design.cells or pin not in design.cells[inst][1]:
                sys.exit(f"cones: no pin {inst}/{pin} in {args.netlist}")
            points.append((kind, inst, pin, design.cells[inst][1][pin]))
        elif kind == "port":
            if words[1] not in design.outputs:
                sys.exit(f"cones: {words[1]} is no output port")
            points.append((kind, "", words[1], words[1]))
        else:
            sys.exit(f"cones: unknown point kind {kind}")
    if not points:
        sys.exit("cones: no changed points")

    # FROZEN LOGIC
    # A net of the patched netlist whose signature equals that of a frozen gate's output is
    # taken from the routed database, if that gate is still there with the same function.
    signatures = Signatures(masters)
    frozen_memo = {}
    by_signature = {}
    for net in sorted(frozen.driver):
        cell, pin = frozen.driver[net]
        if cell == "" or signatures.boundary(frozen, net):
            continue
        if cell not in routed.cells or function(routed.cells[cell][0]) != function(frozen.cells[cell][0]):
            continue
        by_signature.setdefault(signatures.of(frozen, frozen_memo, net), (cell, pin))

    # CONES
    # Each cell is credited to the first point whose cone reaches it.
    design_memo = {}
    cone = {}
    boundary = {}
    reused = set()
    for kind, cell_name, pin_name, start in points:
        credit = f"{cell_name}/{pin_name}" if cell_name else pin_name
        stack = [start]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net in boundary:
                continue
            seen.add(net)
            key = signatures.boundary(design, net)
            if key is not None:
                boundary[net] = key if key[0] == "pin" else ("port", "", key[1])
                continue
            match = by_signature.get(signatures.of(design, design_memo, net))
            if match is not None:
                boundary[net] = ("pin",) + match
                reused.add(net)
                continue
            cell, pin = design.driver[net]
            cone.setdefault(cell, credit)
            master, pins = design.cells[cell]
            for other_pin, other_net in pins.items():
                if masters[master]["pins"].get(other_pin) != "OUTPUT":
                    stack.append(other_net)

    def reference(net):
        if net in boundary:
            return "boundary " + tcl(net)
        return "new " + tcl(args.prefix + net)

    # OUTPUT
    with open(args.out, "w") as out:
        out.write(f"set eco_prefix {args.prefix}\n")
        out.write("set eco_cells {\n")
        for cell in sorted(cone):
            master, pins = design.cells[cell]
            connections = " ".join(f"{pin} {tcl(reference(net))}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{tcl(args.prefix + cell)} {master} {{{connections}}} {tcl(cone[cell])}}}\n")
        out.write("}\n")
        out.write("set eco_boundary {\n")
        for net, (kind, cell, pin) in sorted(boundary.items()):
            out.write(f"  {{{tcl(net)} {kind} {tcl(cell)} {tcl(pin)}}}\n")
        out.write("}\n")
        out.write("set eco_points {\n")
        for kind, cell, pin, net in points:
            out.write(f"  {{{kind} {tcl(cell)} {tcl(pin)} {tcl(reference(net))}}}\n")
        out.write("}\n")
        out.write("set eco_new_registers {\n")
        for name, master, partners in new_registers:
            out.write(f"  {{{tcl(name)} {master} {{{' '.join(tcl(p) for p in partners)}}}}}\n")
        out.write("}\n")
    print(f"cones: {len(points)} points, {len(cone)} cells, {len(boundary)} boundary nets "
          f"({len(reused)} from frozen gates), {len(new_registers)} new registers")


if __name__ == "__main__":
    main()
