import math
import random
from pathlib import Path

from . import MEM_TAPS, LATENCY
from .lane import SAMPLE_MIN, SAMPLE_MAX, UNITY, pack_entry, pack_sample
from .cluster import (Cluster, header, WRITE_SET, SELECT_SET, WRITE_TABLE, APPLY_TABLES, LANES, PAYLOAD_GAP)

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
COMMAND = "// python3 -m model.make_vectors"
SEED = 1105
PEAK = 16384                    # -6 dBFS
FLUSH = LATENCY + 2


# SIGNAL

def lowpass(length, cutoff):
    middle = (length - 1) / 2
    taps = []
    for k in range(length):
        t = k - middle
        sinc = 2 * cutoff if t == 0 else math.sin(2 * math.pi * cutoff * t) / (math.pi * t)
        window = 0.54 - 0.46 * math.cos(2 * math.pi * k / (length - 1))
        taps.append(round(sinc * window * (1 << 14)))
    return taps


# Integer taps keep the samples identical on every platform.
FILTER = lowpass(33, 0.18)


def band_limited(rng, count):
    noise = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
             for _ in range(count + len(FILTER))]
    filtered = []
    for n in range(count):
        real = sum(tap * noise[n + k][0] for k, tap in enumerate(FILTER))
        imag = sum(tap * noise[n + k][1] for k, tap in enumerate(FILTER))
        filtered.append((real, imag))
    root = math.isqrt(max(i * i + q * q for i, q in filtered))
    return [(i * PEAK // root, q * PEAK // root) for i, q in filtered]


CORNERS = [(SAMPLE_MAX, SAMPLE_MAX), (SAMPLE_MIN, SAMPLE_MIN), (SAMPLE_MAX, SAMPLE_MIN),
           (SAMPLE_MIN, SAMPLE_MAX), (SAMPLE_MIN, 0), (0, SAMPLE_MAX), (SAMPLE_MAX, 0), (0, SAMPLE_MIN)]


def hot_sample(rng):
    # |x|^2 runs to 2.0 at the corners, so pick a table bin first to reach all of them
    low = rng.randrange(2, 16) << 27
    power = rng.randrange(low, low + (1 << 27))
    smallest = math.isqrt(max(power - SAMPLE_MAX * SAMPLE_MAX, 0)) + 1
    largest = math.isqrt(min(power, SAMPLE_MAX * SAMPLE_MAX))
    real = rng.randrange(min(smallest, largest), largest + 1)
    imag = math.isqrt(power - real * real)
    return real * rng.choice((-1, 1)), min(imag, SAMPLE_MAX) * rng.choice((-1, 1))


def signals(rng, count, first_hot, hot_count):
    paths = []
    for _ in range(LANES):
        samples = band_limited(rng, count)
        hot = CORNERS + [hot_sample(rng) for _ in range(hot_count - len(CORNERS))]
        for cycle, sample in zip(rng.sample(range(first_hot, count), hot_count), hot):
            samples[cycle] = sample
        paths.append(samples)
    return paths


# TABLES AND COUPLING SETS

def random_tables(rng):
    tables = []
    for lane in range(LANES):
        lane_tables = []
        for tap in range(MEM_TAPS):
            if tap == 0:
                table = [(UNITY + (lane + 2) * 6 * k + rng.randrange(-6, 7),
                          (2 * lane - 3) * 2 * k + rng.randrange(-5, 6)) for k in range(16)]
            else:
                table = [(-(30 + 3 * lane) // tap - 2 * k + rng.randrange(-3, 4),
                          (20 + 4 * lane) // tap + k + rng.randrange(-3, 4)) for k in range(16)]
            lane_tables.append(table)
        tables.append(lane_tables)
    return tables


def random_set(rng):
    def part():
        return rng.choice((-1, 1)) * rng.randrange(1600, 6500)
    return [pack_sample((part(), part())) for _ in range(2 * LANES)]


def write_table(lane, tap, half, table):
    words = [pack_entry(entry) for entry in table[8 * half:8 * half + 8]]
    return [header(WRITE_TABLE, lane | tap << 2 | half << 4)] + words


def write_set(number, words):
    return [header(WRITE_SET, number)] + list(words)


# STIMULUS

class Stimulus:

    def __init__(self, rng, paths):
        self.rng = rng
        self.paths = paths
        self.cycles = []

    def sample_cycle(self, config_word=None):
        cycle = len(self.cycles)
        data = [pack_sample(self.paths[path][cycle]) for path in range(LANES)]
        if config_word is not None:
            data[0] = config_word
        self.cycles.append({"data": data, "valid": [True] * LANES, "cfg": config_word is not None})

    def samples(self, count):
        for _ in range(count):
            self.sample_cycle()

    def packet(self, words, largest_gap=0):
        for index, word in enumerate(words):
            if index and largest_gap:
                self.samples(self.rng.randrange(largest_gap + 1))
            self.sample_cycle(word)

    def flush(self):
        for _ in range(FLUSH):
            self.cycles.append({"data": [0] * LANES, "valid": [False] * LANES, "cfg": False})


def load_tables(stimulus, tables, largest_gap):
    for lane in range(LANES):
        for tap in range(MEM_TAPS):
            for half in range(2):
                stimulus.packet(write_table(lane, tap, half, tables[lane][tap]), largest_gap)
                stimulus.samples(stimulus.rng.randrange(4))


# CASES

def workload(rng):
    length = 3000
    stimulus = Stimulus(rng, signals(rng, length + FLUSH, 400, 24))
    tables = random_tables(rng)
    first, second = random_set(rng), random_set(rng)

    load_tables(stimulus, tables, 2)
    stimulus.packet(write_set(17, first), 2)
    stimulus.packet(write_set(90, second), 2)
    stimulus.samples(12)
    stimulus.packet([header(SELECT_SET, 17)])
    stimulus.packet([header(APPLY_TABLES)])

    stimulus.samples(1500 - len(stimulus.cycles))
    stimulus.packet([header(SELECT_SET, 90)])
    stimulus.samples(length - len(stimulus.cycles))
    stimulus.flush()
    return stimulus.cycles


def coupling(rng):
    length = 800
    stimulus = Stimulus(rng, signals(rng, length + FLUSH, 150, 16))
    first_tables, second_tables = random_tables(rng), random_tables(rng)
    sets = {5: random_set(rng), 6: random_set(rng), 7: random_set(rng)}

    # starting sets and tables, SELECT_SET right after APPLY_TABLES
    for number, words in sets.items():
        stimulus.packet(write_set(number, words), 1)
    for lane in range(LANES):
        for half in range(2):
            stimulus.packet(write_table(lane, 0, half, first_tables[lane][0]))
    stimulus.packet([header(APPLY_TABLES)])
    stimulus.packet([header(SELECT_SET, 5)])
    stimulus.samples(40)

    # SELECT_SET between table loads, so both meet on the lanes' buses
    stimulus.packet(write_table(2, 1, 0, second_tables[2][1]))
    stimulus.packet([header(SELECT_SET, 6)])
    stimulus.packet(write_table(0, 0, 1, second_tables[0][0]))
    stimulus.packet(write_table(3, 0, 0, second_tables[3][0]))
    stimulus.packet([header(APPLY_TABLES)])
    stimulus.samples(40)

    # SELECT_SET right after APPLY_TABLES, then an apply with nothing new written
    stimulus.packet(write_table(1, 1, 1, second_tables[1][1]))
    stimulus.packet([header(APPLY_TABLES)])
    stimulus.packet([header(SELECT_SET, 7)])
    stimulus.samples(30)
    stimulus.packet([header(SELECT_SET, 5)])
    stimulus.packet([header(APPLY_TABLES)])

    # table words that follow APPLY_TABLES at once wait for the next apply
    stimulus.packet(write_table(2, 0, 0, second_tables[2][0]))
    stimulus.samples(30)
    stimulus.packet([header(APPLY_TABLES)])
    stimulus.samples(30)

    # a SELECT_SET too soon after another is rejected
    stimulus.packet([header(SELECT_SET, 6)])
    stimulus.samples(3)
    stimulus.packet([header(SELECT_SET, 7)])
    stimulus.samples(40)

    # truncated WRITE_SET, then the set is selected with its old content
    stimulus.packet(write_set(5, random_set(rng))[:4], 2)
    stimulus.samples(PAYLOAD_GAP + 8)
    stimulus.packet([header(SELECT_SET, 5)])
    stimulus.samples(30)

    # malformed packets and a write to tap 3 change nothing
    stimulus.packet([header(0x9, 0, length=2), header(SELECT_SET, 7), header(SELECT_SET, 7)])
    stimulus.packet([header(SELECT_SET, 6, length=1), header(SELECT_SET, 6)])
    stimulus.packet(write_table(1, 3, 0, second_tables[1][0]))
    stimulus.packet([header(APPLY_TABLES)])

    stimulus.samples(length - len(stimulus.cycles))
    stimulus.flush()
    return stimulus.cycles


# FILES

def input_line(cycle):
    valid = "".join("1" if v else "0" for v in cycle["valid"])
    words = "_".join(f"{word:08x}" for word in cycle["data"])
    return f"{int(cycle['cfg'])}_{valid}_{words}"


def output_line(outputs):
    valid = "".join("1" if v else "0" for _, v in outputs)
    words = "_".join(f"{data:08x}" for data, _ in outputs)
    return f"{valid}_{words}"


def render(cycles):
    cluster = Cluster(MEM_TAPS)
    outputs = [cluster.step(c["data"], c["valid"], c["cfg"]) for c in cycles]
    inputs = [COMMAND] + [input_line(c) for c in cycles]
    expected = [COMMAND] + [output_line(o) for o in outputs]
    status = [COMMAND] + [f"{word:08x}" for _, word in cluster.reports]
    return {"input.hex": inputs, "expected.hex": expected, "status.hex": status}


def build():
    files = {}
    for index, (name, case) in enumerate((("workload", workload), ("coupling", coupling))):
        for file_name, lines in render(case(random.Random(SEED + index))).items():
            files[str(CASES / name / file_name)] = "\n".join(lines) + "\n"
    return files


def main():
    for path, text in build().items():
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text(text)
        print(path)


if __name__ == "__main__":
    main()
