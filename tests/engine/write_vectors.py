"""Engine vectors for another MEM_TAPS, in the format of tests/cases/engine, into a folder."""
import argparse
from pathlib import Path

from model.make_engine_vectors import generate


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", type=int, required=True, help="MEM_TAPS, 1 to 3")
    parser.add_argument("--out", type=Path, required=True, help="folder for fits.hex and captures.hex")
    arguments = parser.parse_args()

    records, words, _ = generate(arguments.taps)
    header = f"// PYTHONPATH=. python3 tests/engine/write_vectors.py --taps {arguments.taps}"
    arguments.out.mkdir(parents=True, exist_ok=True)
    lines = [header, f"{len(records):08x}"]
    for record in records:
        lines.extend(f"{word:08x}" for word in record)
    (arguments.out / "fits.hex").write_text("\n".join(lines) + "\n")
    lines = [header] + [f"{word:016x}" for word in words]
    (arguments.out / "captures.hex").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
