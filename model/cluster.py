from . import MEM_TAPS, LATENCY
from .lane import Lane, ZERO, ADDRESS_LEFT, ADDRESS_RIGHT, pack_sample, unpack_sample

LANES = 4
COUPLING_SETS = 128
CAPTURE_SAMPLES = 256
SWITCH_SETTLE = 64
PAYLOAD_GAP = 64                # lane clocks allowed from one packet word to the next
APPLY_TABLES_DELAY = 3
APPLY_COUPLING_DELAY = 7
SELECT_SPACING = 8

WRITE_SET = 0x1
SELECT_SET = 0x2
CAPTURE = 0x3
ADAPT = 0x4
SET_PARAM = 0x5
WRITE_TABLE = 0x6
APPLY_TABLES = 0x7
PAYLOAD_LENGTH = {WRITE_SET: 8, SELECT_SET: 0, CAPTURE: 0, ADAPT: 0,
                  SET_PARAM: 0, WRITE_TABLE: 8, APPLY_TABLES: 0}

ERROR_OPCODE = 1
ERROR_LENGTH = 2
ERROR_TRUNCATED = 3
ERROR_BUSY = 4

ABORT_MUTE = 1
ABORT_SWITCH = 2
ABORT_RESET = 3


# PACKET WORDS

def header(opcode, arguments=0, length=None):
    if length is None:
        length = PAYLOAD_LENGTH[opcode]
    return (opcode << 28) | (length << 24) | (arguments & 0xFFFFFF)


def accepted_word(word):
    return (0x1 << 28) | (word >> 28) << 24 | (word & 0xFFFFFF)


def error_word(kind, opcode):
    return (0x2 << 28) | (kind << 24) | (opcode << 20)


# CAPTURE RECORD

class Capture:

    def __init__(self, path, delay, rate, start):
        self.path = path
        self.delay = delay
        self.rate = rate
        self.start = start                      # capture starts at the end of this cycle
        self.first_output = start + 1           # cycle in which y_p(n0) is on the DAC port
        self.end = self.first_output + CAPTURE_SAMPLES - 1 + delay
        self.aborted = False
        self.reason = 0
        self.memories = None

    @property
    def n0(self):
        return self.first_output - LATENCY

    def status(self):
        return {"aborted": self.aborted, "reason": self.reason, "path": self.path,
                "delay": self.delay, "rate": self.rate}


# CLUSTER

class Cluster:

    def __init__(self, mem_taps=MEM_TAPS):
        self.mem_taps = mem_taps
        self.lanes = [Lane(mem_taps) for _ in range(LANES)]
        self.cycle = 0
        # Link register k carries lane k's nbr_data to both neighbours.
        self.links = [(ZERO, False)] * LANES
        self.coupling_memory = [None] * (2 * COUPLING_SETS)
        self.reports = []                       # (cycle, status word)
        self.engine_commands = []               # (cycle, header word)
        self.captures = []
        self.history = []                       # per cycle: dac, link z, observation
        self.scheduled = {}                     # cycle -> lane actions
        self.last_rate = 0
        self.last_switch = -SWITCH_SETTLE
        self.clear_sample_domain()

    def clear_sample_domain(self):
        self.config_word = None                 # path-0 tap register
        self.packet = None
        self.last_select = None
        self.capture_request = None
        self.capture = None
        self.buffers_owned = False
        self.scheduled = {}

    # SCHEDULE

    def schedule(self, cycle, kind, value=None):
        self.scheduled.setdefault(cycle, []).append((kind, value))

    def report(self, word):
        self.reports.append((self.cycle, word))

    # PACKET DECODER

    def decode(self):
        word = self.config_word
        packet = self.packet

        # A word presented 64 clocks after the one before still belongs to the packet, and 65
        # truncate it. A malformed packet whose skipped words stop is reported once, as malformed.
        if packet is not None and self.cycle - packet["last"] > PAYLOAD_GAP:
            if packet["error"]:
                self.report(error_word(packet["error"], packet["opcode"]))
            else:
                self.report(error_word(ERROR_TRUNCATED, packet["opcode"]))
                if packet["opcode"] == WRITE_TABLE:
                    self.write_table(packet, self.cycle)
            self.packet = packet = None

        if word is None:
            return

        if packet is None:
            opcode, length = word >> 28, (word >> 24) & 15
            error = 0
            if opcode not in PAYLOAD_LENGTH:
                error = ERROR_OPCODE
            elif PAYLOAD_LENGTH[opcode] != length:
                error = ERROR_LENGTH
            packet = {"header": word, "opcode": opcode, "length": length,
                      "payload": [], "last": self.cycle, "error": error}
        else:
            packet["payload"].append(word)
            packet["last"] = self.cycle

        if len(packet["payload"]) < packet["length"]:
            self.packet = packet
            return
        self.packet = None
        self.execute(packet)

    def execute(self, packet):
        end = self.cycle
        word = packet["header"]
        opcode = packet["opcode"]
        arguments = word & 0xFFFFFF

        if packet["error"]:
            self.report(error_word(packet["error"], opcode))
            return

        if opcode == SELECT_SET:
            # Spacing is counted from the last accepted SELECT_SET, since only its apply can be hit.
            if self.last_select is not None and end - self.last_select < SELECT_SPACING:
                self.report(error_word(ERROR_BUSY, opcode))
                return
            self.last_select = end
            self.select_set(arguments & 0x7F, end)
        elif opcode == WRITE_SET:
            self.write_set(arguments & 0x7F, packet["payload"])
        elif opcode == WRITE_TABLE:
            # The entries are written in the end cycle, so an APPLY_TABLES takes exactly the tables
            # of packets that ended before it. A truncated one writes the entries that arrived.
            self.write_table(packet, end)
        elif opcode == APPLY_TABLES:
            self.schedule(end + APPLY_TABLES_DELAY, "apply_tables")
        elif opcode == CAPTURE:
            self.capture_request = {"delay": arguments & 0xFF, "path": (arguments >> 8) & 3}
        elif opcode in (ADAPT, SET_PARAM):
            self.engine_commands.append((end, word))
        self.report(accepted_word(word))

    def write_table(self, packet, cycle):
        arguments = packet["header"] & 0xFFFFFF
        lane, tap, half = arguments & 3, (arguments >> 2) & 3, (arguments >> 4) & 1
        writes = [((tap << 4) | (half << 3) | k, data) for k, data in enumerate(packet["payload"])]
        self.schedule(cycle, "write", (lane, writes))

    # COUPLING CONTROL

    def write_set(self, number, payload):
        self.coupling_memory[2 * number] = payload[0:4]
        self.coupling_memory[2 * number + 1] = payload[4:8]

    def read_set(self, number):
        low, high = self.coupling_memory[2 * number], self.coupling_memory[2 * number + 1]
        if low is None or high is None:
            raise ValueError(f"coupling set {number} is selected before it is written")
        return low + high

    def select_set(self, number, end):
        # The set is read in the end cycle, so it holds every WRITE_SET that ended before.
        coefficients = self.read_set(number)
        for lane in range(LANES):
            writes = [(ADDRESS_LEFT, coefficients[2 * lane]), (ADDRESS_RIGHT, coefficients[2 * lane + 1])]
            self.schedule(end + 1, "write", (lane, writes))
        self.schedule(end + APPLY_COUPLING_DELAY, "apply_coupling")

    # CAPTURE

    def capture_step(self, mute, rate):
        capture = self.capture
        if capture is not None and self.cycle <= capture.end and not capture.aborted:
            if mute:
                capture.aborted, capture.reason = True, ABORT_MUTE
            elif rate != capture.rate:
                capture.aborted, capture.reason = True, ABORT_SWITCH

        # A capture starts in the cycle of its request when it can, and n0 is the sample on the
        # DAC ports in the next cycle. Mute and rate are the lane clock copies.
        request = self.capture_request
        settled = self.cycle - self.last_switch >= SWITCH_SETTLE
        if request is not None and capture is None and not self.buffers_owned and not mute and settled:
            self.capture = Capture(request["path"], request["delay"], rate, self.cycle)
            self.captures.append(self.capture)
            self.capture_request = None

    def finish_capture(self):
        # The buffers pass to the engine once the last observation sample is written.
        capture = self.capture
        if capture is None:
            return
        if capture.aborted or self.cycle >= capture.end:
            if not capture.aborted:
                capture.memories = self.capture_memories(capture)
            self.capture = None
            self.buffers_owned = True

    def capture_memories(self, capture):
        path = capture.path
        samples = [[0] * CAPTURE_SAMPLES for _ in range(5)]
        for j in range(CAPTURE_SAMPLES):
            output_cycle = capture.first_output + j
            dac = self.history[output_cycle]["dac"]
            # z of the same sample index was in its link register six cycles earlier
            link = self.history[output_cycle - (LATENCY - 8)]["link"]
            samples[path][j] = dac[path]
            samples[(path - 1) % LANES][j] = link[(path - 1) % LANES]
            samples[(path + 1) % LANES][j] = link[(path + 1) % LANES]
            samples[(path + 2) % LANES][j] = dac[(path + 2) % LANES]
            samples[4][j] = self.history[output_cycle + capture.delay]["obs"]
        return [[stream[2 * k] | stream[2 * k + 1] << 32 for k in range(CAPTURE_SAMPLES // 2)]
                for stream in samples]

    def release_capture(self):
        self.buffers_owned = False

    # CLOCK EDGE

    def step(self, data, valid, cfg=False, obs_data=0, obs_valid=False, mute=False, rate=0, rst_n=True):
        cycle = self.cycle
        outputs = [(lane.out_data, lane.out_valid) for lane in self.lanes]
        link_z = [pack_sample(z) if ok else 0 for z, ok in self.links]
        self.history.append({"dac": [d for d, _ in outputs], "link": link_z,
                             "obs": obs_data if obs_valid else 0})

        if rate != self.last_rate:
            self.last_rate = rate
            self.last_switch = cycle

        if not rst_n:
            if self.capture is not None and not self.capture.aborted:
                self.capture.aborted, self.capture.reason = True, ABORT_RESET
            self.clear_sample_domain()
        else:
            self.decode()
            self.capture_step(mute, rate)
            self.finish_capture()

        writes = [[] for _ in range(LANES)]
        apply_tables = apply_coupling = False
        for kind, value in self.scheduled.pop(cycle, []):
            if kind == "write":
                writes[value[0]].extend(value[1])
            elif kind == "apply_tables":
                apply_tables = True
            elif kind == "apply_coupling":
                apply_coupling = True

        next_links = [(lane.z, lane.nbr_valid) for lane in self.lanes]
        is_config = bool(valid[0] and cfg)
        for index, lane in enumerate(self.lanes):
            left_z, left_ok = self.links[(index - 1) % LANES]
            right_z, right_ok = self.links[(index + 1) % LANES]
            lane.step(in_data=data[index],
                      in_valid=valid[index] and not (index == 0 and is_config),
                      left_data=pack_sample(left_z), left_valid=left_ok,
                      right_data=pack_sample(right_z), right_valid=right_ok,
                      writes=writes[index], apply_tables=apply_tables,
                      apply_coupling=apply_coupling, mute=mute, rst_n=rst_n)

        self.links = next_links
        self.config_word = data[0] if is_config and rst_n else None
        self.cycle += 1
        return outputs

    def run(self, stimulus):
        outputs = []
        for entry in stimulus:
            outputs.append(self.step(**entry))
        return outputs
