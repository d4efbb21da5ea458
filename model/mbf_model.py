from dataclasses import dataclass

# NUMBER FORMATS
MASK32 = 0xFFFFFFFF
FRACTION_BITS = 24
POINTER_MAX = 58 * 2**24 + 7 * 2**21          # 58.875 samples
RATE_MAX = 2**21                              # 1/8 sample per sample
RX_START_MIN = 70
PRIME_SAMPLES = 32
LATENCY = 5
FETCH_DEADLINE = 3                            # periods from request to first use
ERROR_CLAMP = 1
ERROR_UNDERRUN = 2
ERROR_START_RAISED = 4
ERROR_TRIGGER_IGNORED = 8


class ModelError(Exception):
    pass


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_signed(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ModelError(f"{name} = {value} does not fit {bits} bits")
    return value


# STIMULUS
def adc_sample(s, n, z):
    if z == 1:
        return 2047
    if z == 2:
        return -2048
    h = (s * 0x9E3779B1 + n * 0x85EBCA77 + z * 0xC2B2AE3D) & MASK32
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & MASK32
    h ^= h >> 12
    return to_signed(h, 12)


# BEAM TABLE ENTRY
ENTRY_FIELDS = (            # name, low bit, width, signed
    ("seed", 0, 16, False),
    ("sx", 16, 10, True),
    ("sy", 26, 10, True),
    ("k0", 36, 10, True),
    ("k1", 46, 10, True),
    ("k2", 56, 8, True),
)


@dataclass(frozen=True)
class BeamEntry:
    seed: int = 0
    sx: int = 0
    sy: int = 0
    k0: int = 0
    k1: int = 0
    k2: int = 0

    def pack(self):
        word = 0
        for name, low, width, signed in ENTRY_FIELDS:
            value = getattr(self, name)
            if signed:
                check_signed(value, width, name)
            elif not 0 <= value < (1 << width):
                raise ModelError(f"{name} = {value} does not fit {width} bits")
            word |= (value & ((1 << width) - 1)) << low
        return word

    @classmethod
    def unpack(cls, word):
        values = {}
        for name, low, width, signed in ENTRY_FIELDS:
            value = (word >> low) & ((1 << width) - 1)
            values[name] = to_signed(value, width) if signed else value
        return cls(**values)


# ELEMENT MAP
CORNER_R2 = 2 * 31 * 31                       # r2 of the array corners, focusing reference

def element_position(die_pos, partition, element):
    column = die_pos & 1
    row = (die_pos >> 1) & 3
    x = 2 * (16 * column + 4 * partition + element % 4) - 31
    y = 2 * (8 * row + element // 4) - 31
    return x, y


# BEAM ENGINE
def clamp(value, low, high):
    return min(max(value, low), high)


@dataclass
class DelayState:
    pointer: int
    rate: int
    change: int
    load_clamped: bool


def load_state(entry, die_pos, partition, element):
    x, y = element_position(die_pos, partition, element)
    d2 = CORNER_R2 - (x * x + y * y)
    steer = entry.sx * x + entry.sy * y + 31 * (abs(entry.sx) + abs(entry.sy))
    if steer < 0:
        raise ModelError("negative steering delay")
    focus = d2 * entry.k0
    exact = steer * 2**16 + focus * 2**12
    pointer = clamp(exact, 0, POINTER_MAX)
    rate = check_signed(d2 * entry.k1 * 2, 23, "rate")
    change = check_signed(d2 * entry.k2, 19, "rate change")
    if abs(rate) > RATE_MAX:
        raise ModelError("loaded rate outside its bound")
    return DelayState(pointer, rate, change, pointer != exact)


def step(pointer, rate, change):
    next_pointer = pointer + rate
    next_rate = rate + change
    saturated = not 0 <= next_pointer <= POINTER_MAX or not -RATE_MAX <= next_rate <= RATE_MAX
    return clamp(next_pointer, 0, POINTER_MAX), clamp(next_rate, -RATE_MAX, RATE_MAX), saturated


def pointer_trace(state, count):
    """Pointers P(0) .. P(count) and the per-step saturation flags."""
    pointer, rate = state.pointer, state.rate
    pointers = [pointer]
    saturated = []
    for _ in range(count):
        pointer, rate, flag = step(pointer, rate, state.change)
        pointers.append(pointer)
        saturated.append(flag)
    return pointers, saturated


# INTERPOLATION
def interpolate(newer, older, fraction):
    return check_signed(8 * newer + fraction * (older - newer), 15, "interpolated sample")


# WINDOW AND FETCH
@dataclass
class WindowReport:
    requests: int = 0
    shortest_lead: int = 1 << 30               # periods from request to first use
    oldest_word: int = 1 << 30                 # periods a used word may wait before its overwrite


def check_window(integers, rx_start, group, report):
    """Walk one element's three-slot window over prime and receive.

    `integers` holds Pint of P(0) .. P(L). Sample indices are absolute line
    samples, so a breach of the modulo-64 window shows up as u outside 0..1.
    Every slot records the period in which it became empty, which is when
    its fetch is requested.
    """
    first = rx_start - PRIME_SAMPLES
    length = len(integers) - 1
    older = first - 6 - integers[0]
    base = (older - group) // 2
    requested = [first, first, first]
    report.requests += 3
    _check_request(base, requested, group)

    for t in range(first, rx_start + length):
        index = t - rx_start
        older = t - 6 - integers[max(index, 0)]
        offset = older - group - 2 * base
        if offset not in (0, 1):
            raise ModelError(f"window offset {offset} at sample {t}")

        # use
        if index >= 0:
            if older < 0:
                raise ModelError(f"sample {older} is from before the line")
            for slot in ((0,) if offset == 0 else (0, 1)):
                lead = t - requested[slot]
                newest = 2 * (base + slot) + group + 1
                if lead < FETCH_DEADLINE:
                    raise ModelError(f"slot {slot} used {lead} periods after its request at sample {t}")
                margin = newest + 64 - (requested[slot] + 4)
                if margin < 0:
                    raise ModelError(f"word ending at {newest} overwritten before its fetch at sample {t}")
                report.shortest_lead = min(report.shortest_lead, lead)
                report.oldest_word = min(report.oldest_word, margin)

        # advance to t+1
        older = t + 1 - 6 - integers[max(index + 1, 0)]
        offset = older - group - 2 * base
        if offset in (2, 3):
            base += 1
            requested = requested[1:] + [t]
            report.requests += 1
            _check_request(base, requested, group, (2,))


def _check_request(base, requested, group, slots=(0, 1, 2)):
    # The newest sample of a fetched word must be written in an earlier
    # period than the request, so that port B never meets port A's word.
    for slot in slots:
        newest = 2 * (base + slot) + group + 1
        if newest > requested[slot]:
            raise ModelError(f"fetch of a word ending at {newest} requested at sample {requested[slot]}")


# CODE GENERATORS
SPREAD = 0x9E37


def spread(subaperture):
    return (subaperture * SPREAD) & 0xFFFF


def lfsr_seed(seed, subaperture):
    state = (seed ^ spread(subaperture)) & 0xFFFF
    return state if state else 0x8000


def lfsr_step(state):
    feedback = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
    return (feedback << 15) | (state >> 1)


# LINE
@dataclass
class LineResult:
    coded: list                                 # (ch0, ch1) per receive sample
    sums: list                                  # per partition, (sub0, sub1, sum_error) per receive sample
    load_clamped: bool
    step_saturated: bool
    lfsr_states: list
    window: WindowReport
    saturating: list                            # (partition, element, first saturating step)


def run_line(entry, die_pos, rx_start, rx_length, z):
    if rx_start < RX_START_MIN or rx_length < 1:
        raise ModelError("line parameters must be taken after the floor and the zero rule")

    # codes
    states = [lfsr_seed(entry.seed, j) for j in range(8)]
    if 0 in states or len(set(states)) != 8:
        raise ModelError("LFSR states must be non-zero and distinct")
    lfsr_states = list(states)
    codes = []
    for _ in range(rx_length):
        codes.append([state & 1 for state in states])
        states = [lfsr_step(state) for state in states]

    # partitions
    load_clamped = False
    step_saturated = False
    saturating = []
    window = WindowReport()
    sums = []
    for partition in range(4):
        sub = [[0] * rx_length, [0] * rx_length]
        errors = [0] * rx_length
        for element in range(32):
            state = load_state(entry, die_pos, partition, element)
            load_clamped |= state.load_clamped
            pointers, saturated = pointer_trace(state, rx_length)
            if any(saturated):
                saturating.append((partition, element, saturated.index(True)))
            integers = [pointer >> FRACTION_BITS for pointer in pointers]

            # the partition's sample counter can have either parity against the line
            for parity in (0, 1):
                check_window(integers, rx_start, ((element % 8) // 4) ^ parity, window)

            n = 32 * partition + element
            band = sub[element // 16]
            for i in range(rx_length):
                newest = rx_start + i - LATENCY - integers[i]
                fraction = (pointers[i] >> 21) & 7
                y = interpolate(adc_sample(newest, n, z), adc_sample(newest - 1, n, z), fraction)
                band[i] += y
                if saturated[i]:
                    errors[i] |= 1
                    step_saturated = True
        for i in range(rx_length):
            check_signed(sub[0][i], 19, "subaperture sum")
            check_signed(sub[1][i], 19, "subaperture sum")
        sums.append(list(zip(sub[0], sub[1], errors)))

    # channels
    coded = []
    for i in range(rx_length):
        channels = [0, 0]
        for partition in range(4):
            for band in range(2):
                value = sums[partition][i][band]
                channels[band] += -value if codes[i][2 * partition + band] else value
        coded.append(tuple(check_signed(value, 22, "coded channel") for value in channels))

    return LineResult(coded, sums, load_clamped, step_saturated, lfsr_states, window, saturating)


# SEQUENCE
@dataclass
class CaseResult:
    lines: list
    error: int
    rx_start: int
    rx_length: int


def run_case(table, line_count, line_last, rx_start, rx_length, die_pos, z):
    start = max(RX_START_MIN, rx_start & 0xFFF)
    length = max(1, rx_length & 0xFFF)
    error = ERROR_START_RAISED if start != (rx_start & 0xFFF) else 0
    lines = []
    for number in range(line_count):
        entry = table[number % (line_last + 1)]
        result = run_line(entry, die_pos & 7, start, length, z)
        if result.load_clamped or result.step_saturated:
            error |= ERROR_CLAMP
        lines.append(result)
    return CaseResult(lines, error, start, length)
