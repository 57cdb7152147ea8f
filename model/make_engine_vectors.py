import random
from pathlib import Path

from . import MEM_TAPS
from .engine import Engine, SAMPLES, WORDS, PATHS
from .make_vectors import band_limited

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "engine"
COMMAND = "// python3 -m model.make_engine_vectors"
SEED = 800
FLAG_LOST = 1 << 31
FLAG_CLEAR = 1 << 30
STOP_SHIFT = 16                 # sample of the lost step in bits 23:16 of the status field

# Amplifier: third-order compression at the input of the observation, and reflected waves
# from the two neighbours added ahead of it.
COMPRESSION = 0.2
LEFT_COUPLING = 0.05 + 0.03j
RIGHT_COUPLING = -0.04 + 0.02j
DRIVE = 1.6                     # peak of the paths near 0.8 of full scale


def to_word(value):
    real = max(-32768, min(32767, round(value.real * 32768)))
    imag = max(-32768, min(32767, round(value.imag * 32768)))
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def amplifier(drive):
    return drive * (1 - COMPRESSION * abs(drive) ** 2)


def capture(rng, path):
    """The five buffers of one capture of path p, as 64-bit words."""
    paths = [[complex(i, q) / 32768 * DRIVE for i, q in band_limited(rng, SAMPLES)]
             for _ in range(PATHS)]
    observed = [amplifier(paths[path][n] + LEFT_COUPLING * paths[(path - 1) % 4][n]
                          + RIGHT_COUPLING * paths[(path + 1) % 4][n]) for n in range(SAMPLES)]
    memories = [[0] * WORDS for _ in range(5)]
    for n in range(SAMPLES):
        shift = 32 * (n & 1)
        for memory in range(PATHS):
            memories[memory][n >> 1] |= to_word(paths[memory][n]) << shift
        memories[4][n >> 1] |= to_word(observed[n]) << shift
    return memories


def status_word(path, aborted=False, reason=0, delay=37, rate=0):
    return (int(aborted) << 13) | (reason << 11) | (path << 9) | (delay << 1) | rate


def adapt(path, coupling_set, restart=False):
    return (0x4 << 28) | (int(restart) << 9) | (coupling_set << 2) | path


def set_param(forgetting, exponent):
    return (0x5 << 28) | (exponent << 8) | forgetting


def lost_at(sample):
    """Flags that take the buffers away during the step of that sample."""
    return FLAG_LOST | (sample << STOP_SHIFT)


# Fit 7 restarts path 0 with E = 6, so sp starts at 7. The pass of sample 62 forms sp 8
# at two and at three taps, which a path that keeps the sp of the fit's start misses.
LOST_STEP = 62


def sequence(mem_taps):
    """Each fit: commands sent before the hand-over, the capture status and flags."""
    return [
        (0, adapt(1, 5, restart=True), status_word(1), 0),
        (0, adapt(1, 5), status_word(1, rate=1), FLAG_CLEAR),
        (0, 0, status_word(2, delay=200), 0),
        (0, adapt(0, 9), status_word(0, aborted=True, reason=1), 0),
        (set_param(6, 6), adapt(3, 127, restart=True), status_word(3), 0),
        (0, 0, status_word(3, aborted=True, reason=3, rate=1), 0),
        (0, adapt(2, 64), status_word(1), 0),
        (0, adapt(0, 2, restart=True), status_word(0), lost_at(LOST_STEP)),
        (0, adapt(1, 6), status_word(1), 0),
        (0, adapt(0, 7), status_word(0), 0),
        (0, adapt(2, 8), status_word(2), lost_at(mem_taps - 1)),
        (0, adapt(2, 10), status_word(2), 0),
        (set_param(0, 15), adapt(0, 3, restart=True), status_word(0), 0),
    ]


def frame_length(mem_taps):
    return 1 + PATHS * mem_taps * 16 + 2 * PATHS


def generate(mem_taps=MEM_TAPS):
    rng = random.Random(SEED)
    engine = Engine(mem_taps)
    records = []
    words = []
    for parameters, adapt_word, status, flags in sequence(mem_taps):
        memories = capture(rng, (status >> 9) & 3)
        if parameters:
            engine.command(parameters)
        if adapt_word:
            engine.command(adapt_word)
        stop = (flags >> STOP_SHIFT) & 0xFF if flags & FLAG_LOST else None
        events, frame = engine.handover(status, memories, stop)
        record = [parameters, adapt_word, status | flags, len(events)]
        record += events + [0] * (3 - len(events))
        record += [int(frame is not None)]
        record += frame if frame is not None else [0] * frame_length(mem_taps)
        records.append(record)
        for memory in memories:
            words.extend(memory)
    return records, words, engine


def main():
    records, words, _ = generate()
    CASES.mkdir(parents=True, exist_ok=True)
    lines = [COMMAND, f"{len(records):08x}"]
    for record in records:
        lines.extend(f"{word:08x}" for word in record)
    (CASES / "fits.hex").write_text("\n".join(lines) + "\n")
    lines = [COMMAND] + [f"{word:016x}" for word in words]
    (CASES / "captures.hex").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
