import cmath
import math

SAMPLE_BITS = 12
INPUT_SHIFT = 3
DATA_BITS = 16
TWIDDLE_BITS = 14
TWIDDLE_FRACTION = 12
PRODUCT_BITS = 31
TAP_BITS = 14
ACCUMULATOR_BITS = 41
VECTORING_BITS = 43
ANGLE_BITS = 20
ROTATION_BITS = 20
QUOTIENT_BITS = 18
STATUS_BITS = 32

FORWARD_POINTS = 64
INVERSE_POINTS = 128
HOP = 32
BUFFER_ENTRIES = 128
KEEP_START = 32
KEEP_COUNT = 64
OUTPUT_SHIFT = 7
CORRECTION_LIMIT = 1 << 14
TAP_DELAY = 17
CROSSOVER_BINS = 8
LOWER_CROSSOVER_NATURAL = 24
UPPER_CROSSOVER_NATURAL = 32
LOWER_COMBINED_FIRST = 4
UPPER_COMBINED_FIRST = 64
UPPER_COMBINED_LAST = 123
UNITY_TAP = (4096, 0)

CORDIC_ANGLES = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                 652, 326, 163, 81, 41, 20, 10, 5]
LEAST_SQUARES_WEIGHT = 199729
INVERSE_GAIN_SQUARED = 24167
GAIN_LIMIT = (1 << 17) - 1

# register map
ID_VALUE = 0x53425354
ADDRESS_ID = 0x000
ADDRESS_CONTROL = 0x004
ADDRESS_OFFSET_LOWER = 0x008
ADDRESS_OFFSET_UPPER = 0x00C
ADDRESS_ACCUM_LENGTH = 0x010
ADDRESS_POWER_THRESHOLD = 0x014
ADDRESS_CROSS_THRESHOLD = 0x018
ADDRESS_STATUS = 0x020
ADDRESS_FIT_COUNT = 0x024
ADDRESS_LATENCY = 0x028
ADDRESS_PAIR_COUNT = 0x02C
ADDRESS_BUBBLE_COUNT = 0x030
ADDRESS_ACTIVE_CONFIG = 0x034
ADDRESS_FIT_PHASE_INTERCEPT = 0x040
ADDRESS_FIT_PHASE_SLOPE = 0x044
ADDRESS_FIT_GAIN_INTERCEPT = 0x048
ADDRESS_FIT_GAIN_SLOPE = 0x04C

# a fit counts as settled this many valid pairs after its period ends
SETTLE_PAIRS = TAP_DELAY + 3


class WordOverflow(AssertionError):
    pass


class AmbiguousTiming(Exception):
    pass


word_peaks = {}


def check_signed(value, bits, where):
    peak = word_peaks.get(where, 0)
    if abs(value) > peak:
        word_peaks[where] = abs(value)
    if value < -(1 << (bits - 1)) or value >= (1 << (bits - 1)):
        raise WordOverflow("%s: %d does not fit %d bits" % (where, value, bits))
    return value


def check_complex(value, bits, where):
    check_signed(value[0], bits, where)
    check_signed(value[1], bits, where)
    return value


def rhe(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate(value, low, high):
    return low if value < low else high if value > high else value


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def complex_multiply(x, w, shift, where):
    real = x[0] * w[0] - x[1] * w[1]
    imaginary = x[0] * w[1] + x[1] * w[0]
    check_signed(real, PRODUCT_BITS, where + " product")
    check_signed(imaginary, PRODUCT_BITS, where + " product")
    return (rhe(real, shift), rhe(imaginary, shift))


# twiddle tables

def forward_twiddle(exponent):
    angle = 2 * math.pi * exponent / FORWARD_POINTS
    return (round(4096 * math.cos(angle)), round(-4096 * math.sin(angle)))


def inverse_twiddle(exponent):
    angle = 2 * math.pi * exponent / INVERSE_POINTS
    return (round(4096 * math.cos(angle)), round(4096 * math.sin(angle)))


FORWARD_TWIDDLES = [check_complex(forward_twiddle(e), TWIDDLE_BITS, "twiddle") for e in range(FORWARD_POINTS)]
INVERSE_TWIDDLES = [check_complex(inverse_twiddle(e), TWIDDLE_BITS, "twiddle") for e in range(INVERSE_POINTS)]


# stage arithmetic

class FixedArithmetic:
    zero = (0, 0)

    def __init__(self, twiddles, where):
        self.twiddles = twiddles
        self.where = where

    def butterfly(self, a, c):
        total = (rhe(a[0] + c[0], 1), rhe(a[1] + c[1], 1))
        difference = (rhe(a[0] - c[0], 1), rhe(a[1] - c[1], 1))
        check_complex(total, DATA_BITS, self.where + " butterfly")
        check_complex(difference, DATA_BITS, self.where + " butterfly")
        return total, difference

    def times_minus_j(self, c):
        return check_complex((c[1], -c[0]), DATA_BITS, self.where + " trivial rotation")

    def times_plus_j(self, c):
        return check_complex((-c[1], c[0]), DATA_BITS, self.where + " trivial rotation")

    def twiddle(self, x, exponent):
        product = complex_multiply(x, self.twiddles[exponent], TWIDDLE_FRACTION, self.where + " twiddle")
        return check_complex(product, DATA_BITS, self.where + " twiddle")


class FloatArithmetic:
    zero = 0j

    def __init__(self, points, sign):
        self.points = points
        self.sign = sign

    def butterfly(self, a, c):
        return (a + c) / 2, (a - c) / 2

    def times_minus_j(self, c):
        return c * -1j

    def times_plus_j(self, c):
        return c * 1j

    def twiddle(self, x, exponent):
        return x * cmath.exp(self.sign * 2j * math.pi * exponent / self.points)


# stage definitions

class Butterfly:
    def __init__(self, delay, rotation=None, control_bit=None):
        self.delay = delay
        self.rotation = rotation
        self.control_bit = control_bit

    def rotates(self, position):
        return self.rotation is not None and (position >> self.control_bit) & 1


class Twiddle:
    def __init__(self, exponent):
        self.exponent = exponent
        self.delay = 0


def forward_exponent_stage2(t):
    return (t & 15) * bit_reverse((t >> 4) & 3, 2)


def forward_exponent_stage4(t):
    return 4 * ((t & 3) * bit_reverse((t >> 2) & 3, 2))


def inverse_exponent_stage2(q):
    return bit_reverse(q >> 2, 5) * (q & 3)


def inverse_exponent_stage8(q):
    return 4 * (bit_reverse((q >> 4) & 7, 3) * ((q >> 2) & 3))


def inverse_exponent_stage32(q):
    return 16 * (((q >> 6) & 1) * ((q >> 4) & 3))


FORWARD_STAGES = [
    Butterfly(32),
    Butterfly(16, "minus_j", 5),
    Twiddle(forward_exponent_stage2),
    Butterfly(8),
    Butterfly(4, "minus_j", 3),
    Twiddle(forward_exponent_stage4),
    Butterfly(2),
    Butterfly(1, "minus_j", 1),
]

INVERSE_STAGES = [
    Butterfly(1),
    Butterfly(2, "plus_j", 0),
    Twiddle(inverse_exponent_stage2),
    Butterfly(4),
    Butterfly(8, "plus_j", 2),
    Twiddle(inverse_exponent_stage8),
    Butterfly(16),
    Butterfly(32, "plus_j", 4),
    Twiddle(inverse_exponent_stage32),
    Butterfly(64),
]


def rotate(stage, arithmetic, value):
    if stage.rotation == "minus_j":
        return arithmetic.times_minus_j(value)
    return arithmetic.times_plus_j(value)


def run_stage(stage, arithmetic, frame):
    if isinstance(stage, Twiddle):
        return [arithmetic.twiddle(x, stage.exponent(t)) for t, x in enumerate(frame)]
    delay = stage.delay
    result = list(frame)
    for t in range(len(frame)):
        if t & delay:
            continue
        c = frame[t + delay]
        if stage.rotates(t + delay):
            c = rotate(stage, arithmetic, c)
        result[t], result[t + delay] = arithmetic.butterfly(frame[t], c)
    return result


def run_stage_stream(stage, arithmetic, stream, frame_length):
    """Single-delay feedback form: out[k] holds position k - delay of the input stream."""
    if isinstance(stage, Twiddle):
        return [arithmetic.twiddle(x, stage.exponent(k % frame_length)) for k, x in enumerate(stream)]
    delay = stage.delay
    line = [arithmetic.zero] * delay
    head = 0
    result = []
    for k, x in enumerate(stream):
        position = k % frame_length
        stored = line[head]
        if position & delay:
            c = rotate(stage, arithmetic, x) if stage.rotates(position) else x
            total, difference = arithmetic.butterfly(stored, c)
            result.append(total)
            line[head] = difference
        else:
            result.append(stored)
            line[head] = x
        head = (head + 1) % delay
    return result


def run_pipeline_stream(stages, arithmetic, stream, frame_length):
    for stage in stages:
        padded = list(stream) + [arithmetic.zero] * stage.delay
        stream = run_stage_stream(stage, arithmetic, padded, frame_length)[stage.delay:]
    return stream


FORWARD_ARITHMETIC = FixedArithmetic(FORWARD_TWIDDLES, "forward")
INVERSE_ARITHMETIC = FixedArithmetic(INVERSE_TWIDDLES, "inverse")


def forward_fft(frame, arithmetic=None):
    arithmetic = arithmetic or FORWARD_ARITHMETIC
    for stage in FORWARD_STAGES:
        frame = run_stage(stage, arithmetic, frame)
    return frame


def inverse_fft(frame, arithmetic=None):
    arithmetic = arithmetic or INVERSE_ARITHMETIC
    for stage in INVERSE_STAGES:
        frame = run_stage(stage, arithmetic, frame)
    return frame


def natural_order(positions, bits):
    spectrum = [None] * len(positions)
    for t, value in enumerate(positions):
        spectrum[bit_reverse(t, bits)] = value
    return spectrum


def bit_reversed_order(spectrum, bits):
    return [spectrum[bit_reverse(q, bits)] for q in range(len(spectrum))]


# bin mapping

def centered_to_natural(centered, points):
    return (centered + points // 2) % points


def lower_crossover_natural(j):
    return LOWER_CROSSOVER_NATURAL + j


def upper_crossover_natural(j):
    return UPPER_CROSSOVER_NATURAL + j


def combined_source(c):
    """Band and centered forward bin feeding combined centered bin c, or None for a zero bin."""
    if LOWER_COMBINED_FIRST <= c < UPPER_COMBINED_FIRST:
        return ("lower", c - LOWER_COMBINED_FIRST)
    if UPPER_COMBINED_FIRST <= c <= UPPER_COMBINED_LAST:
        return ("upper", c - (UPPER_COMBINED_FIRST - 4))
    return None


# input and output

def input_sample(sample):
    i_value, q_value = sample
    check_signed(i_value, SAMPLE_BITS, "input")
    check_signed(q_value, SAMPLE_BITS, "input")
    return check_complex((i_value << INPUT_SHIFT, q_value << INPUT_SHIFT), DATA_BITS, "input scaled")


def output_sample(value):
    limit = 1 << (DATA_BITS - 1)
    return tuple(saturate(component << OUTPUT_SHIFT, -limit, limit - 1) for component in value)


def keep_block(inverse_output):
    return [output_sample(value) for value in inverse_output[KEEP_START:KEEP_START + KEEP_COUNT]]


# correction

def correct_upper(value, tap):
    product = complex_multiply(value, tap, TWIDDLE_FRACTION, "correction")
    return tuple(saturate(component, -CORRECTION_LIMIT, CORRECTION_LIMIT) for component in product)


def correct_lower(value):
    return value


def assemble(lower_spectrum, upper_spectrum, taps):
    """Corrected combined spectrum in natural inverse order; taps None means unity."""
    combined = [(0, 0)] * INVERSE_POINTS
    for c in range(INVERSE_POINTS):
        source = combined_source(c)
        if source is None:
            value = (0, 0)
        elif source[0] == "lower":
            value = correct_lower(lower_spectrum[centered_to_natural(source[1], FORWARD_POINTS)])
            check_complex(value, DATA_BITS, "correction lower")
        else:
            m = source[1]
            tap = UNITY_TAP if taps is None else taps[m]
            value = correct_upper(upper_spectrum[centered_to_natural(m, FORWARD_POINTS)], tap)
            check_complex(value, DATA_BITS, "correction upper")
        combined[centered_to_natural(c, INVERSE_POINTS)] = value
    return combined


# fit

def vectoring(real, imaginary):
    x, y, z = real, imaginary, 0
    if x < 0:
        x, y, z = -x, -y, 1 << (ANGLE_BITS - 1)
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        check_signed(x, VECTORING_BITS, "vectoring")
        check_signed(y, VECTORING_BITS, "vectoring")
        z = wrap(z, ANGLE_BITS)
    return x, z


def rotation(x0, z):
    x, y = x0, 0
    quarter = 1 << (ANGLE_BITS - 2)
    if z > quarter or z < -quarter:
        x, z = -x0, wrap(z - (1 << (ANGLE_BITS - 1)), ANGLE_BITS)
    for i, angle in enumerate(CORDIC_ANGLES):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        check_signed(x, ROTATION_BITS, "rotation")
        check_signed(y, ROTATION_BITS, "rotation")
        z = wrap(z, ANGLE_BITS)
    return x, y


def fit_accepted(powers, magnitudes, power_threshold, cross_threshold):
    return all((p >> 9) > power_threshold and (m >> 9) > cross_threshold
               for p, m in zip(powers, magnitudes))


def gain_quotient(magnitude, power):
    if magnitude >= 16 * power:
        return (1 << QUOTIENT_BITS) - 1
    return (magnitude << 14) // power


class FitResult:
    pass


def fit(snapshot, power_threshold, cross_threshold):
    result = FitResult()
    magnitudes, angles = [], []
    for cross_real, cross_imaginary, _ in snapshot:
        magnitude, angle = vectoring(cross_real, cross_imaginary)
        magnitudes.append(magnitude)
        angles.append(angle)
    powers = [power for _, _, power in snapshot]
    result.magnitudes, result.angles, result.powers = magnitudes, angles, powers
    result.accepted = fit_accepted(powers, magnitudes, power_threshold, cross_threshold)

    quotients = [gain_quotient(m, p) for m, p in zip(magnitudes, powers)]
    for q in quotients:
        assert 0 <= q < (1 << QUOTIENT_BITS)
    unwrapped = [angles[0]]
    for j in range(1, CROSSOVER_BINS):
        unwrapped.append(unwrapped[-1] + wrap(angles[j] - angles[j - 1], ANGLE_BITS))
    result.quotients, result.unwrapped = quotients, unwrapped

    slopes = [2 * j - 7 for j in range(CROSSOVER_BINS)]
    angle_sum = sum(unwrapped)
    angle_moment = sum(s * u for s, u in zip(slopes, unwrapped))
    gain_sum = sum(quotients)
    gain_moment = sum(s * q for s, q in zip(slopes, quotients))
    beta = rhe(angle_moment * LEAST_SQUARES_WEIGHT, 16)
    alpha = angle_sum * 32 - rhe(7 * beta, 1)
    gain_slope = rhe(gain_moment * LEAST_SQUARES_WEIGHT, 16)
    gain_intercept = gain_sum * 32 - rhe(7 * gain_slope, 1)
    for value in (alpha, beta, gain_intercept, gain_slope):
        check_signed(value, STATUS_BITS, "fit parameter")
    result.alpha, result.beta = alpha, beta
    result.gain_intercept, result.gain_slope = gain_intercept, gain_slope

    taps = []
    for m in range(FORWARD_POINTS):
        phase = alpha + m * beta
        gain = check_signed(gain_intercept + m * gain_slope, STATUS_BITS, "fit gain line")
        x0 = saturate(rhe(gain * INVERSE_GAIN_SQUARED, 22), 0, GAIN_LIMIT)
        z = wrap(rhe(phase, 8), ANGLE_BITS)
        x, y = rotation(x0, z)
        limit = 1 << (TAP_BITS - 1)
        taps.append((saturate(rhe(x, 4), -limit, limit - 1), saturate(rhe(y, 4), -limit, limit - 1)))
    result.taps = taps
    return result


# core

class Configuration:
    def __init__(self):
        self.fit_enable = 1
        self.offset_lower = 0
        self.offset_upper = 0
        self.accum_length = 16
        self.power_threshold = 0
        self.cross_threshold = 0

    def copy(self):
        other = Configuration()
        other.__dict__.update(self.__dict__)
        return other

    def restart_fields(self):
        return (self.fit_enable, self.offset_lower, self.offset_upper, self.accum_length)

    def active_config(self):
        return (self.offset_lower | (self.offset_upper << 8) | (self.accum_length << 16)
                | (self.fit_enable << 28))


class PendingFit:
    def __init__(self, last_pair, start_pair, result):
        self.last_pair = last_pair
        self.start_pair = start_pair
        self.result = result


class PairRecord:
    pass


class Core:
    """State after a core reset; pairs form from the samples made available to it."""

    def __init__(self, lower, upper, keep_pairs=False, strict=True):
        self.strict = strict
        self.lower = lower
        self.upper = upper
        self.registers = Configuration()
        self.config = Configuration()
        self.pair_count = 0
        self.record_pair = 0
        self.lower_base = 0
        self.upper_base = 0
        self.sums = [(0, 0, 0)] * CROSSOVER_BINS
        self.period_pairs = 0
        self.active_taps = None
        self.swaps = []
        self.fits = []
        self.outputs = []
        self.taps_valid = 0
        self.keep_pairs = keep_pairs
        self.pairs = []

    # windows

    def window_end(self, n, offset):
        return HOP * n - offset + FORWARD_POINTS

    def pair_ready(self, lower_available, upper_available):
        n = self.record_pair
        return (lower_available - self.lower_base >= self.window_end(n, self.config.offset_lower)
                and upper_available - self.upper_base >= self.window_end(n, self.config.offset_upper))

    def window(self, samples, base, offset):
        start = HOP * self.record_pair - offset
        frame = []
        for i in range(FORWARD_POINTS):
            index = start + i
            frame.append(input_sample(samples[base + index]) if index >= 0 else (0, 0))
        return frame

    # configuration

    def write(self, address, data):
        registers = self.registers
        if address == ADDRESS_CONTROL:
            registers.fit_enable = data & 1
        elif address == ADDRESS_OFFSET_LOWER:
            assert 0 <= data < 32
            registers.offset_lower = data
        elif address == ADDRESS_OFFSET_UPPER:
            assert 0 <= data < 32
            registers.offset_upper = data
        elif address == ADDRESS_ACCUM_LENGTH:
            assert 16 <= data <= 256
            registers.accum_length = data
        elif address == ADDRESS_POWER_THRESHOLD:
            registers.power_threshold = data
        elif address == ADDRESS_CROSS_THRESHOLD:
            registers.cross_threshold = data
        else:
            raise ValueError("write to 0x%03x is not modeled" % address)

        changed = registers.restart_fields() != self.config.restart_fields()
        if (registers.power_threshold, registers.cross_threshold) != (
                self.config.power_threshold, self.config.cross_threshold):
            self.check_settled(self.pair_count, "threshold change", started_only=False)
        self.config = registers.copy()

        # The restart applies at the slot start that applies the write, which is a bubble when
        # no pair is ready, so it does not wait for the next valid pair.
        if address == ADDRESS_CONTROL and data & 2:
            self.record_pair = 0
            changed = True
        if changed:
            self.restart(self.pair_count)

    def set_record_base(self, lower_sent, upper_sent):
        self.lower_base = lower_sent
        self.upper_base = upper_sent

    # fit bookkeeping

    def check_settled(self, pair, reason, started_only=True):
        for pending in self.fits:
            if started_only and pending.start_pair >= pair:
                continue
            if self.strict and pair <= pending.last_pair + SETTLE_PAIRS:
                raise AmbiguousTiming("%s at pair %d while the fit of pair %d may still run"
                                      % (reason, pair, pending.last_pair))

    def restart(self, pair):
        self.check_settled(pair, "restart")
        # A snapshot that waits for a swap at or after the restart is fitted at once and counted,
        # and the restart cancels its swap with the one it waited for.
        for pending in self.fits:
            if pending.start_pair >= pair:
                pending.start_pair = pair - 1
        self.swaps = [swap for swap in self.swaps if swap[0] < pair]
        self.sums = [(0, 0, 0)] * CROSSOVER_BINS
        self.period_pairs = 0

    def accumulate(self, lower_spectrum, upper_spectrum):
        sums = []
        for j in range(CROSSOVER_BINS):
            lower_real, lower_imaginary = lower_spectrum[lower_crossover_natural(j)]
            upper_real, upper_imaginary = upper_spectrum[upper_crossover_natural(j)]
            cross_real, cross_imaginary, power = self.sums[j]
            cross_real += lower_real * upper_real + lower_imaginary * upper_imaginary
            cross_imaginary += lower_imaginary * upper_real - lower_real * upper_imaginary
            power += upper_real * upper_real + upper_imaginary * upper_imaginary
            for value in (cross_real, cross_imaginary, power):
                check_signed(value, ACCUMULATOR_BITS, "cross-spectrum sum")
            sums.append((cross_real, cross_imaginary, power))
        self.sums = sums
        self.period_pairs += 1

    def end_period(self, pair):
        snapshot = self.sums
        self.sums = [(0, 0, 0)] * CROSSOVER_BINS
        self.period_pairs = 0
        result = fit(snapshot, self.config.power_threshold, self.config.cross_threshold)
        result.snapshot = snapshot
        # the snapshot waits until the taps of the previous accepted fit are in use
        start = self.swaps[-1][0] if self.swaps else pair
        pending = PendingFit(pair, start, result)
        self.fits.append(pending)
        if result.accepted:
            self.swaps.append((pair + TAP_DELAY, result.taps))

    # pairs

    def process_pair(self):
        pair = self.pair_count
        if self.swaps and self.swaps[0][0] == pair:
            self.active_taps = self.swaps.pop(0)[1]
            self.taps_valid = 1

        lower_frame = self.window(self.lower, self.lower_base, self.config.offset_lower)
        upper_frame = self.window(self.upper, self.upper_base, self.config.offset_upper)
        lower_spectrum = natural_order(forward_fft(lower_frame), 6)
        upper_spectrum = natural_order(forward_fft(upper_frame), 6)

        if self.config.fit_enable:
            self.accumulate(lower_spectrum, upper_spectrum)
            if self.period_pairs == self.config.accum_length:
                self.end_period(pair)

        combined = assemble(lower_spectrum, upper_spectrum, self.active_taps)
        inverse_output = inverse_fft(bit_reversed_order(combined, 7))
        block = keep_block(inverse_output)
        self.outputs.extend(block)

        if self.keep_pairs:
            record = PairRecord()
            record.pair = pair
            record.record_pair = self.record_pair
            record.lower_frame, record.upper_frame = lower_frame, upper_frame
            record.lower_spectrum, record.upper_spectrum = lower_spectrum, upper_spectrum
            record.combined = combined
            record.inverse_output = inverse_output
            record.block = block
            record.taps = self.active_taps
            self.pairs.append(record)

        self.pair_count += 1
        self.record_pair += 1

    def advance_to(self, lower_available, upper_available):
        while self.pair_ready(lower_available, upper_available):
            self.process_pair()

    # status

    def completed_fits(self):
        return [f for f in self.fits if f.start_pair < self.pair_count]

    def status(self):
        accepted = rejected = 0
        fit_rejected = 0
        last_accepted = None
        for pending in self.completed_fits():
            if pending.result.accepted:
                accepted += 1
                fit_rejected = 0
                last_accepted = pending.result
            else:
                rejected += 1
                fit_rejected = 1
        status_bits = self.taps_valid | (fit_rejected << 1) | ((1 if self.pair_count else 0) << 3)
        registers = self.registers
        values = [
            (ADDRESS_ID, ID_VALUE),
            (ADDRESS_CONTROL, registers.fit_enable),
            (ADDRESS_OFFSET_LOWER, registers.offset_lower),
            (ADDRESS_OFFSET_UPPER, registers.offset_upper),
            (ADDRESS_ACCUM_LENGTH, registers.accum_length),
            (ADDRESS_POWER_THRESHOLD, registers.power_threshold),
            (ADDRESS_CROSS_THRESHOLD, registers.cross_threshold),
            (ADDRESS_STATUS, status_bits),
            (ADDRESS_FIT_COUNT, (accepted & 0xFFFF) | ((rejected & 0xFFFF) << 16)),
            (ADDRESS_PAIR_COUNT, self.pair_count),
            (ADDRESS_ACTIVE_CONFIG, self.config.active_config()),
        ]
        parameters = (0, 0, 0, 0)
        if last_accepted is not None:
            parameters = (last_accepted.alpha, last_accepted.beta,
                          last_accepted.gain_intercept, last_accepted.gain_slope)
        for address, value in zip((ADDRESS_FIT_PHASE_INTERCEPT, ADDRESS_FIT_PHASE_SLOPE,
                                   ADDRESS_FIT_GAIN_INTERCEPT, ADDRESS_FIT_GAIN_SLOPE), parameters):
            values.append((address, value & 0xFFFFFFFF))
        return values


class Event:
    def __init__(self, pair_count, lower_sent, upper_sent, address, data):
        self.pair_count = pair_count
        self.lower_sent = lower_sent
        self.upper_sent = upper_sent
        self.address = address
        self.data = data


def run(lower, upper, events, keep_pairs=False, strict=True):
    """Outputs and end-of-run status of one core reset epoch driven by events."""
    core = Core(lower, upper, keep_pairs, strict)
    for event in events:
        core.advance_to(event.lower_sent, event.upper_sent)
        if core.pair_count != event.pair_count:
            raise ValueError("event at 0x%03x expects %d pairs, %d formed"
                             % (event.address, event.pair_count, core.pair_count))
        core.write(event.address, event.data)
        if event.address == ADDRESS_CONTROL and event.data & 2:
            core.set_record_base(event.lower_sent, event.upper_sent)
    core.advance_to(len(lower), len(upper))
    return core
