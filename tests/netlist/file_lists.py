import argparse
import os
import re
import sys

# The kit's models are read in place. Its dff.v redefines the flops without UDPs, so it stays out.
KIT_FILES = re.compile(r"^(asap7sc7p5t_.*|empty)\.v$")
CELL = re.compile(r"^(\w+)_ASAP7_75t_([A-Z]+)$")
MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def defined_modules(path):
    with open(path) as handle:
        return set(MODULE.findall(handle.read()))


def masters(path):
    with open(path) as handle:
        text = handle.read()
    return {master for master, _ in INSTANCE.findall(text) if master not in KEYWORDS}


def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Write the file list of a netlist bench.")
    parser.add_argument("--cells", required=True, help="the kit's folder of cell models (RVT)")
    parser.add_argument("--out", required=True, help="folder for the flavour models and the list")
    parser.add_argument("--netlist", action="append", default=[], help="a netlist under test")
    parser.add_argument("--model", action="append", default=[], help="a model of a macro")
    parser.add_argument("files", nargs="*", help="the bench's own files, in order")
    arguments = parser.parse_args()

    for path in arguments.netlist + arguments.model + arguments.files:
        if not os.path.isfile(path):
            print(f"netlist files: {path} is missing")
            return 1
    if not os.path.isdir(arguments.cells):
        print(f"netlist files: no cell models in {arguments.cells}")
        return 1
    kit = sorted(os.path.join(arguments.cells, name) for name in os.listdir(arguments.cells) if KIT_FILES.match(name))
    if not kit:
        print(f"netlist files: no cell models in {arguments.cells}")
        return 1

    # CELL FLAVOURS
    # The kit models RVT cells alone. LVT and SLVT cells differ only in timing, so their
    # models are the RVT ones renamed, written to the build folder at each run.
    kit_cells = set()
    for path in kit:
        kit_cells |= {CELL.match(name).group(1) for name in defined_modules(path) if CELL.match(name)}
    defined = set()
    for path in arguments.netlist + arguments.model + arguments.files:
        defined |= defined_modules(path)
    flavours = set()
    missing = set()
    for path in arguments.netlist:
        for master in masters(path):
            match = CELL.match(master)
            if match and match.group(1) in kit_cells:
                flavours.add(match.group(2))
            elif master not in defined:
                missing.add(master)
    if missing:
        print(f"netlist files: no model for {' '.join(sorted(missing))}")
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    renamed = []
    for flavour in sorted(flavours - {"R"}):
        text = ""
        for path in kit:
            with open(path) as handle:
                text += re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", handle.read())
        target = os.path.join(arguments.out, f"cells_{flavour}.v")
        write_if_changed(target, text)
        renamed.append(target)

    paths = kit + renamed + arguments.model + arguments.netlist + arguments.files
    write_if_changed(os.path.join(arguments.out, "files.f"), "".join(os.path.abspath(path) + "\n" for path in paths))
    return 0


if __name__ == "__main__":
    sys.exit(main())
