from . import MEM_TAPS

PATHS = 4
ENTRIES = 16
SAMPLES = 256
WORDS = SAMPLES // 2
OPERAND_MAX = (1 << 17) - 1       # 18-bit operands saturate symmetrically
COVARIANCE_FRACTION = 16          # P in Q16.16
WEIGHT_FRACTION = 24              # w in Q8.24
WEIGHT_OPERAND_SHIFT = 12         # w operand in Q6.12
DENOMINATOR_FRACTION = 20         # lambda + alpha in Q28.20
DIVIDEND = (1 << 34) - 1
DIVIDER_CYCLES = 9                # two quotient bits a cycle
DEFAULT_FORGETTING = 6
FORGETTING_MAX = 6                # a longer memory lets P fall to where rounding breaks it
DEFAULT_EXPONENT = 8
EXPONENT_MAX = 8                  # a larger initial P leaves too few operand bits for the small elements
COEFFICIENT_TAP = 3

EVENT_ABORTED = 0x3
EVENT_COMPLETE = 0x4
EVENT_FIT_DONE = 0x5
EVENT_SKIPPED = 0x6
SKIP_ABORTED = 1
SKIP_LOST = 2


# INTEGER HELPERS

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, bits):
    low = -(1 << (bits - 1))
    return min(max(value, low), -low - 1)


def clamp_operand(value):
    return min(max(value, -OPERAND_MAX), OPERAND_MAX)


def round_shift(value, shift):
    if shift <= 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def scale(value, shift):
    """Left shift for a positive amount, rounding right shift for a negative one."""
    return value << shift if shift >= 0 else round_shift(value, -shift)


def magnitude(value):
    return ~value if value < 0 else value


def top_bit(value):
    return value.bit_length() - 1


def block_shift(values, width):
    """Right shift that brings the largest magnitude below 2^width."""
    bits = 0
    for value in values:
        bits |= magnitude(value)
    return max(0, top_bit(bits) - width + 1)


def operand(pair, shift):
    return clamp_operand(round_shift(pair[0], shift)), clamp_operand(round_shift(pair[1], shift))


def multiply(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def conj(a):
    return a[0], -a[1]


def unpack_sample(word):
    return signed(word >> 16, 16), signed(word, 16)


def pack_pair(pair, bits, shift):
    mask = (1 << bits) - 1
    return ((pair[0] & mask) << shift) | (pair[1] & mask)


# SIZES AND SCHEDULE

def fit_size(mem_taps):
    return 3 * mem_taps + 2


def triangle_size(size):
    return size * (size + 1) // 2


def triangle_order(size):
    return [(i, j) for i in range(size) for j in range(i, size)]


def gain_start(size):
    """First gain product: after the reciprocal and after the error products."""
    return max(size + 8 + DIVIDER_CYCLES, 2 * size + 5)


def update_cycles(mem_taps):
    """Cycles of one sample's update, from its block exponent to the next sample's."""
    size = fit_size(mem_taps)
    return gain_start(size) + size + 3 * triangle_size(size) + 9


def covariance_words(mem_taps):
    size = fit_size(mem_taps)
    return triangle_size(size) + size


# OBSERVATION TERMS

def observation_terms(sample):
    power = round_shift(sample[0] * sample[0] + sample[1] * sample[1], 15)
    cubic = operand((sample[0] * power, sample[1] * power), 15)
    quintic = operand((cubic[0] * power, cubic[1] * power), 15)
    return [sample, cubic, quintic]


# ENGINE

class PathState:

    def __init__(self, mem_taps, exponent):
        size = fit_size(mem_taps)
        diagonal = clamp(1 << (exponent + COVARIANCE_FRACTION), 32)
        self.covariance = {(i, j): ((diagonal, 0) if i == j else (0, 0))
                           for i, j in triangle_order(size)}
        self.weights = [(0, 0)] * size
        self.weights[0] = (1 << WEIGHT_FRACTION, 0)
        self.shift = block_shift([diagonal], 16)

    def words(self, mem_taps):
        """Covariance memory image: the triangle in pass order, then the weights."""
        size = fit_size(mem_taps)
        image = [self.covariance[key] for key in triangle_order(size)] + list(self.weights)
        return [pack_pair(pair, 32, 32) for pair in image]


class Engine:

    def __init__(self, mem_taps=MEM_TAPS):
        self.mem_taps = mem_taps
        self.size = fit_size(mem_taps)
        self.reset()

    def reset(self):
        self.forgetting = DEFAULT_FORGETTING
        self.exponent = DEFAULT_EXPONENT
        self.paths = [PathState(self.mem_taps, self.exponent) for _ in range(PATHS)]
        self.table = [0] * 256
        for lane in range(PATHS):
            for entry in range(ENTRIES):
                self.table[self.table_address(lane, 0, entry)] = 1 << 22
        self.adapt = None
        self.last_cycles = 0

    @staticmethod
    def table_address(lane, tap, entry):
        return (lane << 6) | (tap << 4) | entry

    # COMMANDS

    def command(self, word):
        opcode = word >> 28
        if opcode == 0x4:
            self.adapt = (word & 3, (word >> 2) & 0x7F, (word >> 9) & 1)
        elif opcode == 0x5:
            self.forgetting = min(word & 0xF, FORGETTING_MAX)
            self.exponent = min((word >> 8) & 0xF, EXPONENT_MAX)

    def handover(self, status, memories, stop=None):
        """A capture is handed over; returns the events and, after a fit, the frame.

        With stop set, the buffers are taken away during the step of that sample. The fit ends
        with the step, and the path keeps P, w and sp as that step left them.
        """
        aborted = (status >> 13) & 1
        reason = (status >> 11) & 3
        path = (status >> 9) & 3
        delay = (status >> 1) & 0xFF
        rate = status & 1
        events = []
        if aborted:
            events.append((EVENT_ABORTED << 28) | (reason << 24) | (rate << 4) | path)
        else:
            events.append((EVENT_COMPLETE << 28) | (delay << 8) | (rate << 4) | path)
        if self.adapt is None or self.adapt[0] != path:
            return events, None
        _, coupling_set, restart = self.adapt
        self.adapt = None
        if aborted:
            events.append((EVENT_SKIPPED << 28) | (SKIP_ABORTED << 24) | path)
            return events, None
        if restart:
            self.paths[path] = PathState(self.mem_taps, self.exponent)
        if stop is not None:
            self.fit(path, memories, stop)
            events.append((EVENT_SKIPPED << 28) | (SKIP_LOST << 24) | path)
            return events, None
        self.fit(path, memories)
        self.write_images(path)
        cycles = self.last_cycles & 0xFFFF
        events.append((EVENT_FIT_DONE << 28) | (cycles << 12) | (coupling_set << 2) | path)
        return events, self.frame(coupling_set, rate)

    # FIT

    def samples(self, memories, path):
        def sample(memory, n):
            word = memories[memory][n >> 1]
            return unpack_sample(word >> (32 * (n & 1)))
        desired = [sample(path, n) for n in range(SAMPLES)]
        left = [sample((path - 1) % 4, n) for n in range(SAMPLES)]
        right = [sample((path + 1) % 4, n) for n in range(SAMPLES)]
        observed = [sample(4, n) for n in range(SAMPLES)]
        return desired, left, right, observed

    def regressor(self, terms, left, right):
        vector = []
        for tap in range(self.mem_taps):
            vector.extend(terms[tap])
        return vector + [left, right]

    def covariance_pass(self, state, gain, column_gain, update_shift, regressor, forgetting):
        size = self.size
        accumulators = [[0, 0] for _ in range(size)]
        bits = 0
        for i, j in triangle_order(size):
            old = state.covariance[(i, j)]
            if gain is None:
                new = old
            else:
                product = multiply(gain[i], conj(column_gain[j]))
                if i == j:
                    product = (product[0], 0)
                correction = (clamp(scale(product[0], update_shift), 34),
                              clamp(scale(product[1], update_shift), 34))
                new = []
                for part in range(2):
                    value = old[part] - correction[part]
                    if forgetting:
                        value += value >> forgetting
                    new.append(clamp(value, 32))
                new = tuple(new)
            state.covariance[(i, j)] = new
            bits |= magnitude(new[0]) | magnitude(new[1])
            element = operand(new, state.shift)
            product = multiply(element, conj(regressor[j]))
            accumulators[i][0] += product[0]
            accumulators[i][1] += product[1]
            if i != j:
                product = multiply(conj(element), conj(regressor[i]))
                accumulators[j][0] += product[0]
                accumulators[j][1] += product[1]
        used = state.shift
        state.shift = max(0, top_bit(bits) - 15)
        return accumulators, used

    def fit(self, path, memories, stop=None):
        state = self.paths[path]
        size = self.size
        forgetting = self.forgetting
        denominator_base = (1 << DENOMINATOR_FRACTION) - ((1 << (DENOMINATOR_FRACTION - forgetting))
                                                         if forgetting else 0)
        desired, left, right, observed = self.samples(memories, path)
        first = self.mem_taps - 1
        assert stop is None or first <= stop < SAMPLES

        # Priming
        taps = [observation_terms(observed[first - tap]) for tap in range(self.mem_taps)]
        regressor = self.regressor(taps, left[first], right[first])
        target = desired[first]
        accumulators, pass_shift = self.covariance_pass(state, None, None, 0, regressor, forgetting)
        weights = list(state.weights)
        previous_gain = [(0, 0)] * size
        previous_error = (0, 0)
        weight_shift = 0

        for n in range(first, SAMPLES):
            # Alpha
            flat = [value for pair in accumulators for value in pair]
            gain_shift = block_shift(flat, 17)
            gain = [operand(pair, gain_shift) for pair in accumulators]
            alpha = sum(multiply(regressor[i], gain[i])[0] for i in range(size))
            exponent_sum = pass_shift + gain_shift
            alpha = max(0, clamp(scale(alpha, exponent_sum - 26), 48))
            denominator = denominator_base + alpha
            denominator_bit = top_bit(denominator)
            mantissa = denominator >> (denominator_bit - 17)
            reciprocal = DIVIDEND // mantissa

            # Weights and error, with the previous sample's gain and error
            weight_operands = []
            for i in range(size):
                product = multiply(previous_gain[i], previous_error)
                step = (clamp(scale(product[0], weight_shift), 34),
                        clamp(scale(product[1], weight_shift), 34))
                weights[i] = (clamp(weights[i][0] + step[0], 32), clamp(weights[i][1] + step[1], 32))
                weight_operands.append(operand(weights[i], WEIGHT_OPERAND_SHIFT))
            error = [target[0] << 12, target[1] << 12]
            for i in range(size):
                product = multiply(weight_operands[i], regressor[i])
                error[0] -= product[0]
                error[1] -= product[1]
            previous_error = operand(error, 12)

            # Next regressor
            following = (n + 1) % SAMPLES
            taps = [observation_terms(observed[following])] + taps[:-1]
            next_regressor = self.regressor(taps, left[following], right[following])
            next_target = desired[following]

            # Gain vector
            gain_vector = [operand((g[0] * reciprocal, g[1] * reciprocal), 17) for g in gain]
            weight_shift = exponent_sum - 2 - denominator_bit
            update_shift = 2 * exponent_sum - 26 - denominator_bit
            previous_gain = gain_vector

            # Covariance pass
            regressor = next_regressor
            target = next_target
            active = forgetting if state.shift <= self.exponent + 1 else 0
            accumulators, pass_shift = self.covariance_pass(state, gain_vector, gain, update_shift,
                                                            regressor, active)
            if n == stop:
                break

        # Last weight step, in the pass of the last step that completed
        for i in range(size):
            product = multiply(previous_gain[i], previous_error)
            step = (clamp(scale(product[0], weight_shift), 34),
                    clamp(scale(product[1], weight_shift), 34))
            weights[i] = (clamp(weights[i][0] + step[0], 32), clamp(weights[i][1] + step[1], 32))
        state.weights = weights
        self.last_cycles = update_cycles(self.mem_taps)

    # IMAGES

    def tap_table(self, weights, tap):
        operands = [operand(weights[3 * tap + order], WEIGHT_OPERAND_SHIFT) for order in range(3)]
        entries = []
        for entry in range(ENTRIES):
            odd = 2 * entry + 1
            constants = (1024, odd * 32, odd * odd)
            total = [0, 0]
            for order in range(3):
                total[0] += operands[order][0] * constants[order]
                total[1] += operands[order][1] * constants[order]
            entries.append((clamp(round_shift(total[0], 12), 12), clamp(round_shift(total[1], 12), 12)))
        return entries

    def write_images(self, path):
        weights = self.paths[path].weights
        for tap in range(self.mem_taps):
            for entry, value in enumerate(self.tap_table(weights, tap)):
                self.table[self.table_address(path, tap, entry)] = pack_pair(value, 12, 12)
        for side in range(2):
            value = weights[3 * self.mem_taps + side]
            coefficient = (clamp(round_shift(value[0], 9), 16), clamp(round_shift(value[1], 9), 16))
            self.table[self.table_address(path, COEFFICIENT_TAP, side)] = pack_pair(coefficient, 16, 16)

    def frame(self, coupling_set, rate):
        count = PATHS * self.mem_taps * ENTRIES + 2 * PATHS
        words = [(count << 16) | (rate << 8) | coupling_set]
        for lane in range(PATHS):
            for tap in range(self.mem_taps):
                for entry in range(ENTRIES):
                    words.append(self.table[self.table_address(lane, tap, entry)])
        for lane in range(PATHS):
            for side in range(2):
                words.append(self.table[self.table_address(lane, COEFFICIENT_TAP, side)])
        return words

    def fitted(self, path):
        """Weights of a path as floating-point values, for tests."""
        return [complex(w[0], w[1]) / (1 << WEIGHT_FRACTION) for w in self.paths[path].weights]
