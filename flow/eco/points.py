import argparse
import json
import re
import sys

import netlist

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")


def registers(design):
    return {name for name, (master, _) in design.cells.items() if SEQUENTIAL.match(master)}


def escape(name):
    return "\\" + name + " "


def golden(args, masters):
    """The frozen netlist with a holding flop under the name of each register that only the
    patched netlist has, so that registers pair one to one and what the new ones feed is compared."""
    frozen = netlist.read_verilog(args.frozen, masters)
    patched = netlist.read_verilog(args.patched, masters)
    removed = sorted(registers(frozen) - registers(patched))
    if removed:
        sys.exit(f"points: registers removed by the change are not handled: {', '.join(removed[:5])}")
    added = sorted(registers(patched) - registers(frozen))
    lines = []
    for index, name in enumerate(added):
        master, pins = patched.cells[name]
        if set(pins) - {"CLK", "D", "QN"}:
            sys.exit(f"points: new register {name} is a {master}, which is not handled")
        stem = name.split("[")[0]
        partners = sorted(cell for cell in registers(frozen) if cell.startswith(stem + "["))
        if not partners:
            sys.exit(f"points: new register {name} has no register of its own bus in {args.frozen}")
        clock = frozen.cells[partners[-1]][1]["CLK"]
        hold = f"eco_hold_{index}"
        lines.append(f"  wire {hold};\n")
        lines.append(f"  {master} {escape(name)}(\n    .QN({hold}),\n    .CLK({clock}),\n    .D({hold})\n  );\n")
    text = open(args.frozen).read()
    end = text.rfind("endmodule")
    with open(args.out, "w") as out:
        out.write(text[:end] + "".join(lines) + text[end:])
    with open(args.new_registers, "w") as out:
        out.writelines(f"{name}\n" for name in added)
    print(f"points: {len(added)} new registers held in the golden copy")


def load_answer(status_path, report_path):
    """The checker's exit status and report; a status other than 0, 1 or 2 means that it could not run."""
    try:
        status = int(open(status_path).read().strip())
    except (OSError, ValueError):
        sys.exit(f"points: no exit status in {status_path}")
    if status not in (0, 1, 2):
        sys.exit(f"points: the comparison could not run (exit {status})")
    try:
        report = json.load(open(report_path))
    except (OSError, ValueError) as error:
        sys.exit(f"points: cannot read {report_path}: {error}")
    return status, report


def write_names(path, names):
    with open(path, "w") as out:
        out.writelines(f"{name}\n" for name in sorted(set(names)))


def read_names(path):
    try:
        return open(path).read().split()
    except OSError:
        sys.exit(f"points: no list of points in {path}")


def sweep(args, masters):
    """The points that the sweep shows to differ. Points that it leaves undecided are not taken
    as equal here: the proof that follows has to decide them."""
    status, report = load_answer(args.status, args.report)
    if status == 0:
        sys.exit("points: the netlists are equal, so there is nothing to change")
    diagnosis = report.get("diagnosis")
    if not diagnosis or "failing" not in diagnosis:
        sys.exit(f"points: {args.report} lists no points (verdict {report.get('verdict')}, {report.get('why')})")
    failing = [entry["candidate"] for entry in diagnosis["failing"]]
    if diagnosis.get("failing_found", len(failing)) != len(failing):
        sys.exit(f"points: the report lists {len(failing)} of {diagnosis['failing_found']} failing points")
    if any(name is None for name in failing):
        sys.exit("points: a failing point has no name")
    total = report.get("designs", [{}, {}])[1].get("compare_points", {}).get("collected")
    write_names(args.out, failing)
    print(f"points: the sweep shows {len(failing)} of {total} points to differ and leaves "
          f"{diagnosis.get('undecided', 0)} undecided; the proof decides every other point")


POINT = re.compile(r"^(?P<cell>.+?)(?::data|\.(?P<pin>\w+)(?:\[(?P<bit>\d+)\])?)$")


def cut_one(text, points, path):
    """Every named pin connection replaced by an input port of its own, eco_cut_N."""
    lines = text.split("\n")
    heads = {}
    for index, line in enumerate(lines):
        match = re.match(r"^  (\S+) (\\\S+ |\S+)\s*\($", line)
        if match:
            heads[match.group(2).strip().lstrip("\\")] = index
    ports = []
    for number, (cell, pin, bit) in enumerate(points):
        port = f"eco_cut_{number}"
        if cell not in heads:
            sys.exit(f"points: no instance {cell} in {path}")
        index = heads[cell] + 1
        while not lines[index].strip().startswith(f".{pin}("):
            if lines[index].strip() == ");":
                sys.exit(f"points: {cell} has no pin {pin} in {path}")
            index += 1
        match = re.match(r"^(\s*\.\w+\()(.*)(\)\s*,?)$", lines[index])
        if not match:
            sys.exit(f"points: the connection of {cell}.{pin} is not on one line in {path}")
        value = match.group(2).strip()
        if bit is None:
            if value.startswith("{"):
                sys.exit(f"points: {cell}.{pin} is a bus, and the point names no bit")
            value = port
        else:
            if not value.startswith("{"):
                sys.exit(f"points: {cell}.{pin} is not written bit by bit in {path}")
            items = [item.strip() for item in value.strip("{} ").split(",")]
            if bit >= len(items) or any(not re.match(r"^(\\\S+|[\w$]+|\d+'[bh][0-9a-fA-FxzXZ]+)$", item) for item in items):
                sys.exit(f"points: {cell}.{pin}[{bit}] cannot be told apart in {path}")
            items[len(items) - 1 - bit] = port
            value = "{ " + ", ".join(items) + " }"
        lines[index] = match.group(1) + value + match.group(3)
        ports.append(port)
    text = "\n".join(lines)
    head = text.index("module hawfinch(")
    text = text[:head] + "module hawfinch(" + "".join(f"{port}, " for port in ports) + text[head + len("module hawfinch("):]
    end = text.index(";", head) + 1
    return text[:end] + "".join(f"\n  input {port};" for port in ports) + text[end:]


def cut(args, masters):
    """Copies of both netlists in which each point that has been shown to differ is cut from its
    logic and driven from a new input that both copies share. The two copies are then equal if
    and only if every other point is."""
    patched = netlist.read_verilog(args.patched, masters)
    points = []
    for name in read_names(args.differ):
        match = POINT.match(name)
        if name.endswith(":data"):
            cell = name[: -len(":data")]
            master, pins = patched.cells.get(cell, (None, {}))
            if "D" not in pins:
                sys.exit(f"points: {cell} is no register with a pin D in {args.patched}")
            points.append((cell, "D", None))
        elif ":" in name:
            sys.exit(f"points: point {name} is of a kind that the stage does not handle")
        elif name in patched.outputs or name.split("[")[0] in {port.split("[")[0] for port in patched.outputs}:
            sys.exit(f"points: output port {name} changes, which the stage does not handle")
        elif match and match.group("pin"):
            cell, pin, bit = match.group("cell"), match.group("pin"), match.group("bit")
            points.append((cell, pin, None if bit is None else int(bit)))
        else:
            sys.exit(f"points: {name} is no point that the stage knows")
    for source, target in ((args.frozen, args.out_golden), (args.patched, args.out_patched)):
        with open(target, "w") as out:
            out.write(cut_one(open(source).read(), points, source))
    print(f"points: {len(points)} points cut from both netlists")


def proof(args, masters):
    """The comparison of the cut copies: exit 0 decides every point not cut as equal. Where it
    shows more points to differ, with every point compared, they are added for one more round
    (exit 3). Anything else, an undecided point among them, stops the stage."""
    differ = read_names(args.differ)
    status, report = load_answer(args.status, args.report)
    comparison = report.get("comparison", {})
    if status == 0:
        if report.get("verdict") != "EQUIVALENT":
            sys.exit(f"points: exit 0 with verdict {report.get('verdict')}")
        compared, total = comparison.get("compare_points_compared"), comparison.get("compare_points_comparable")
        if not compared or compared != total:
            sys.exit(f"points: the proof compared {compared} of {total} points")
        write_names(args.out, differ)
        print(f"points: the proof decides all {compared} points: every point but the {len(differ)} cut is equal "
              f"({report.get('claim')})")
        return
    if status == 2:
        sys.exit(f"points: the proof leaves points undecided, which stops the stage: {report.get('why')}")
    found = [entry.get("candidate") for entry in comparison.get("differences", [])]
    if (comparison.get("differences_truncated") or None in found or not found
            or comparison.get("differences_found") != len(found)
            or comparison.get("compare_points_compared") != comparison.get("compare_points_comparable")):
        sys.exit(f"points: the proof shows points to differ without naming them all: {report.get('why')}")
    write_names(args.out, differ + found)
    print(f"points: the proof shows {len(found)} more points to differ: {', '.join(found[:5])}")
    sys.exit(3)


def collect(args, masters):
    """The changed points by kind, from the points that the proof leaves cut."""
    patched = netlist.read_verilog(args.patched, masters)
    new = set(open(args.new_registers).read().split())
    lines = []
    for name in read_names(args.differ):
        if name.endswith(":data"):
            register = name[: -len(":data")]
            if register not in patched.cells:
                sys.exit(f"points: no register {register} in {args.patched}")
            lines.append(f"{'new_register' if register in new else 'register'} {register}")
        elif ":" in name:
            sys.exit(f"points: point {name} is of a kind that the stage does not handle")
        elif name in patched.outputs:
            lines.append(f"port {name}")
        else:
            cell, _, pin = name.rpartition(".")
            if cell not in patched.cells or pin not in patched.cells[cell][1]:
                sys.exit(f"points: {name} is no pin of {args.patched}")
            lines.append(f"pin {cell} {pin}")
    with open(args.out, "w") as out:
        out.writelines(f"{line}\n" for line in sorted(set(lines)))
    kinds = {}
    for line in set(lines):
        kinds[line.split()[0]] = kinds.get(line.split()[0], 0) + 1
    print("points: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["golden", "sweep", "cut", "proof", "collect"])
    parser.add_argument("--frozen")
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--new-registers", required=True)
    parser.add_argument("--report")
    parser.add_argument("--status")
    parser.add_argument("--differ")
    parser.add_argument("--out-golden")
    parser.add_argument("--out-patched")
    parser.add_argument("--out")
    args = parser.parse_args()
    masters = netlist.read_lef_pins(args.lef)
    {"golden": golden, "sweep": sweep, "cut": cut, "proof": proof, "collect": collect}[args.step](args, masters)


if __name__ == "__main__":
    main()
