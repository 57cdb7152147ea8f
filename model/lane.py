from . import MEM_TAPS

SAMPLE_MIN = -32768
SAMPLE_MAX = 32767
UNITY = 1024                    # table entry 1.0 in Q2.10
ADDRESS_LEFT = 0x40
ADDRESS_RIGHT = 0x41


# NUMBER FORMATS

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_sample(word):
    return signed(word >> 16, 16), signed(word, 16)


def pack_sample(sample):
    real, imag = sample
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def unpack_entry(word):
    return signed(word >> 12, 12), signed(word, 12)


def pack_entry(entry):
    real, imag = entry
    return ((real & 0xFFF) << 12) | (imag & 0xFFF)


def multiply(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value):
    return min(max(value, SAMPLE_MIN), SAMPLE_MAX)


def round_saturate(value, shift):
    return saturate(round_shift(value[0], shift)), saturate(round_shift(value[1], shift))


def table_index(sample):
    power = sample[0] * sample[0] + sample[1] * sample[1]
    if power >= 1 << 30:
        return 15
    return (power >> 26) & 15


# LANE

ZERO = (0, 0)


def reset_tables(mem_taps):
    tables = [[ZERO] * 16 for _ in range(mem_taps)]
    tables[0] = [(UNITY, 0)] * 16
    return tables


class Lane:

    def __init__(self, mem_taps=MEM_TAPS):
        assert 1 <= mem_taps <= 3
        self.mem_taps = mem_taps
        self.clear_state()
        self.clear_pipeline()

    def clear_state(self):
        self.active_tables = reset_tables(self.mem_taps)
        self.shadow_tables = reset_tables(self.mem_taps)
        self.active_coupling = [ZERO, ZERO]
        self.shadow_coupling = [ZERO, ZERO]

    def clear_pipeline(self):
        # stage number -> register content, valid kept beside every stage
        self.input_stage = (ZERO, False)                                   # 1
        self.square_stage = (ZERO, False)                                  # 2
        self.index_stage = (ZERO, False)                                   # 3
        self.read_stage = ([(ZERO, ZERO)] * self.mem_taps, False)          # 4
        self.product_stage = ([ZERO] * self.mem_taps, False)               # 5
        self.term_stage = ([ZERO] * self.mem_taps, False)                  # 6
        self.exchange_stage = (ZERO, ZERO, False)                          # 7
        self.tap_sum_delay = [(ZERO, False)] * 4                           # 8 to 11
        self.neighbour_stage = ((ZERO, False), (ZERO, False))              # 9
        self.coupling_product_stage = (ZERO, ZERO)                         # 10
        self.coupling_term_stage = (ZERO, ZERO)                            # 11
        self.sum_stage = (ZERO, False)                                     # 12
        self.result_stage = (ZERO, False)                                  # 13
        self.output_stage = (ZERO, False)                                  # 14

    # PORTS

    @property
    def out_data(self):
        return pack_sample(self.output_stage[0])

    @property
    def out_valid(self):
        return self.output_stage[1]

    @property
    def nbr_data(self):
        return pack_sample(self.exchange_stage[0])

    @property
    def nbr_valid(self):
        return self.exchange_stage[2]

    @property
    def z(self):
        return self.exchange_stage[0]

    # CONFIGURATION

    def write_shadow(self, address, data):
        tap, entry = address >> 4, address & 15
        if address == ADDRESS_LEFT:
            self.shadow_coupling[0] = unpack_sample(data)
        elif address == ADDRESS_RIGHT:
            self.shadow_coupling[1] = unpack_sample(data)
        elif tap < self.mem_taps:
            self.shadow_tables[tap][entry] = unpack_entry(data)

    # CLOCK EDGE

    def step(self, in_data=0, in_valid=False, left_data=0, left_valid=False,
             right_data=0, right_valid=False, writes=(), apply_tables=False,
             apply_coupling=False, mute=False, rst_n=True):
        # pipeline registers, all loaded from their present inputs
        sample = unpack_sample(in_data) if in_valid and rst_n else ZERO
        input_stage = (sample, bool(in_valid and rst_n))

        square_stage = self.input_stage
        index_stage = self.square_stage

        # Tables are read from stage 3 into stage 4, before this edge's apply.
        delayed = [self.index_stage[0]] + [x for _, x in self.read_stage[0][:-1]]
        reads = [(self.active_tables[m][table_index(x)], x) for m, x in enumerate(delayed)]
        read_stage = (reads, self.index_stage[1])

        product_stage = ([multiply(t, x) for t, x in self.read_stage[0]], self.read_stage[1])
        term_stage = self.product_stage

        terms, valid = self.term_stage
        z = round_saturate(terms[0], 10)
        tap_sum = (sum(t[0] for t in terms) << 5, sum(t[1] for t in terms) << 5)
        exchange_stage = (z, tap_sum, valid)

        tap_sum_delay = [(self.exchange_stage[1], self.exchange_stage[2])] + self.tap_sum_delay[:-1]

        left = (unpack_sample(left_data), bool(left_valid))
        right = (unpack_sample(right_data), bool(right_valid))
        neighbour_stage = (left, right)

        # Coefficients are read from stage 9 into stage 10, before this edge's apply.
        (left_z, left_ok), (right_z, right_ok) = self.neighbour_stage
        coupling_product_stage = (
            multiply(self.active_coupling[0], left_z) if left_ok else ZERO,
            multiply(self.active_coupling[1], right_z) if right_ok else ZERO)
        coupling_term_stage = self.coupling_product_stage

        (tap_total, valid) = self.tap_sum_delay[-1]
        left_term, right_term = self.coupling_term_stage
        total = (tap_total[0] + left_term[0] + right_term[0],
                 tap_total[1] + left_term[1] + right_term[1])
        assert all(-(1 << 35) <= part < (1 << 35) for part in total)
        sum_stage = (total, valid)

        result_stage = (round_saturate(self.sum_stage[0], 15), self.sum_stage[1])

        leaving = bool(self.result_stage[1] and not mute and rst_n)
        output_stage = (self.result_stage[0] if leaving else ZERO, leaving)

        # Copy first, then the same-edge writes. Writes and strobes during reset are lost.
        if rst_n:
            if apply_tables:
                self.active_tables = [list(table) for table in self.shadow_tables]
            if apply_coupling:
                self.active_coupling = list(self.shadow_coupling)
            for address, data in writes:
                self.write_shadow(address, data)
        else:
            self.clear_state()

        self.input_stage = input_stage
        self.square_stage = square_stage
        self.index_stage = index_stage
        self.read_stage = read_stage
        self.product_stage = product_stage
        self.term_stage = term_stage
        self.exchange_stage = exchange_stage
        self.tap_sum_delay = tap_sum_delay
        self.neighbour_stage = neighbour_stage
        self.coupling_product_stage = coupling_product_stage
        self.coupling_term_stage = coupling_term_stage
        self.sum_stage = sum_stage
        self.result_stage = result_stage
        self.output_stage = output_stage
