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


def collect(args, masters):
    """Every point that differs or is not decided counts as changed."""
    patched = netlist.read_verilog(args.patched, masters)
    new = set(open(args.new_registers).read().split())
    try:
        status = int(open(args.status).read().strip())
    except (OSError, ValueError):
        sys.exit(f"points: no exit status in {args.status}")
    if status not in (0, 1, 2):
        sys.exit(f"points: the comparison could not run (exit {status})")
    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        sys.exit(f"points: cannot read {args.report}: {error}")
    if status == 0:
        sys.exit("points: the netlists are equal, so there is nothing to change")
    diagnosis = report.get("diagnosis")
    if not diagnosis or "failing" not in diagnosis:
        sys.exit(f"points: {args.report} lists no points (verdict {report.get('verdict')}, {report.get('why')})")
    failing = [entry["candidate"] for entry in diagnosis["failing"]]
    open_points = [entry if isinstance(entry, str) else entry.get("candidate", entry.get("golden"))
                   for entry in diagnosis.get("open", [])]
    if diagnosis.get("failing_found", len(failing)) != len(failing):
        sys.exit(f"points: the report lists {len(failing)} of {diagnosis['failing_found']} failing points")
    if diagnosis.get("undecided", 0) != len(open_points):
        sys.exit(f"points: {diagnosis['undecided']} points are undecided, {len(open_points)} named")
    if diagnosis.get("unmatched") or diagnosis.get("notes"):
        sys.exit(f"points: the comparison was not complete: {diagnosis.get('unmatched')} {diagnosis.get('notes')}")
    if report.get("comparison", {}).get("differences_truncated"):
        sys.exit("points: the report was cut short")

    lines = []
    for name in failing + open_points:
        if name is None:
            sys.exit("points: an open point has no name")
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
    parser.add_argument("step", choices=["golden", "collect"])
    parser.add_argument("--frozen")
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--new-registers", required=True)
    parser.add_argument("--report")
    parser.add_argument("--status")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    masters = netlist.read_lef_pins(args.lef)
    if args.step == "golden":
        golden(args, masters)
    else:
        collect(args, masters)


if __name__ == "__main__":
    main()
