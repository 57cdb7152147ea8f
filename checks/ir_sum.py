#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")

NUMBER = r"([0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?)"
FIELDS = {
    "net": r"^Net\s*:\s*(\S+)",
    "supply": rf"^Supply voltage\s*:\s*{NUMBER}\s*V",
    "drop": rf"^Worstcase IR drop\s*:\s*{NUMBER}\s*V",
    "percent": rf"^Percentage drop\s*:\s*{NUMBER}\s*%",
}


def read_report(path):
    blocks = re.findall(r"^#+ IR report #+$(.*?)^#+$", path.read_text(), re.MULTILINE | re.DOTALL)
    if len(blocks) != 1:
        raise ValueError(f"{len(blocks)} IR report blocks")
    text = blocks[0]
    values = {}
    for field, pattern in FIELDS.items():
        found = re.findall(pattern, text, re.MULTILINE)
        if len(found) != 1:
            raise ValueError(f"{len(found)} '{field}' lines")
        values[field] = found[0] if field == "net" else float(found[0])
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("levels", nargs="+", help="NAME=FOLDER, the sign-off IR folder of each level")
    args = parser.parse_args()

    failures = 0

    def result(item, ok, text):
        nonlocal failures
        print(f"{'pass' if ok else 'FAIL':5} {item:14} {text}")
        if not ok:
            failures += 1

    # DROP PER LEVEL AND RAIL
    # The VSS report gives 0 V as its supply, so both rails are taken as a
    # percentage of the VDD report's supply.
    drops = {}
    for entry in args.levels:
        level, _, folder = entry.partition("=")
        if not level or not folder:
            result(entry, False, "not of the form NAME=FOLDER")
            continue
        reports = {}
        errors = {}
        for rail in RAILS:
            path = Path(folder) / f"{rail}.log"
            try:
                reports[rail] = read_report(path)
                if reports[rail]["net"] != rail:
                    raise ValueError(f"report is for net {reports[rail]['net']}")
            except (OSError, ValueError) as error:
                errors[rail] = f"cannot read {path}: {error}"
        supply = reports["VDD"]["supply"] if "VDD" in reports else 0.0
        for rail in RAILS:
            if rail in errors:
                result(f"{level}_{rail}", False, errors[rail])
                continue
            if supply <= 0.0:
                result(f"{level}_{rail}", False, f"no VDD supply voltage in {folder}")
                continue
            report = reports[rail]
            percent = 100.0 * report["drop"] / supply
            # The report rounds its percentage to 0.01.
            agrees = abs(percent - report["percent"]) <= 0.01
            drops[(level, rail)] = percent
            result(f"{level}_{rail}", agrees,
                   f"{percent:.3f}% ({1000.0 * report['drop']:.2f} mV of {supply:.2f} V, report gives {report['percent']:.2f}%)")

    # SUM OVER THE LEVELS
    names = [entry.partition("=")[0] for entry in args.levels]
    for rail in RAILS:
        parts = [drops.get((level, rail)) for level in names]
        if None in parts:
            result(f"sum_{rail}", False, "not added, since a level's drop is missing")
            continue
        total = sum(parts)
        terms = " + ".join(f"{level} {part:.3f}%" for level, part in zip(names, parts))
        result(f"sum_{rail}", total < args.limit, f"{total:.3f}% ({terms}), under {args.limit:.1f}%")

    print(f"IR SUM {'FAIL' if failures else 'PASS'} ({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
