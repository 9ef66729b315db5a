import math
import random

import numpy

BAND_CENTER = 28
POINTS = 64
# frequencies in 1/256 bin, delays in 1/256 sample, phases in 1/2^22 turn
FREQUENCY_STEP = 256
DELAY_STEP = 256
PHASE_STEP = 1 << 22
TURN = POINTS * FREQUENCY_STEP * DELAY_STEP


class Component:
    def __init__(self, frequency, amplitude, phase):
        self.frequency = frequency
        self.amplitude = amplitude
        self.phase = phase

    def in_band(self, band):
        bins = self.frequency / FREQUENCY_STEP
        if band == "lower":
            return -60 <= bins < 4
        return -4 <= bins < 60


class Path:
    """Gain, phase (1/2^22 turn) and delay (1/256 sample) of one band's front end."""

    def __init__(self, gain=1.0, phase=0, delay=0):
        self.gain = gain
        self.phase = phase
        self.delay = delay


def tone(frequency_bins, amplitude, phase_turns=0.0):
    return Component(round(frequency_bins * FREQUENCY_STEP), amplitude,
                     round(phase_turns * PHASE_STEP) % PHASE_STEP)


def noise(generator, count, amplitude, low=-56.0, high=56.0):
    components = []
    for _ in range(count):
        frequency = low + (high - low) * generator.random()
        components.append(tone(frequency, amplitude * (0.5 + generator.random()), generator.random()))
    return components


def band_signal(components, band, count, path=None, start=0):
    """Complex band samples start..start+count-1 in float, before quantization."""
    path = path or Path()
    shift = -BAND_CENTER if band == "upper" else BAND_CENTER
    times = numpy.arange(start, start + count, dtype=numpy.int64) * DELAY_STEP - path.delay
    signal = numpy.zeros(count, dtype=complex)
    for component in components:
        if not component.in_band(band):
            continue
        frequency = component.frequency + shift * FREQUENCY_STEP
        # exact reduction of the phase to one turn before the float evaluation
        cycles = (frequency * times) % TURN
        offset = (component.phase * TURN) // PHASE_STEP
        angle = 2 * math.pi * ((cycles + offset) % TURN) / TURN
        signal += component.amplitude * numpy.exp(1j * angle)
    rotation = 2 * math.pi * path.phase / PHASE_STEP
    return signal * path.gain * complex(math.cos(rotation), math.sin(rotation))


def quantize(signal, limit=2047):
    real = numpy.clip(numpy.rint(signal.real), -limit - 1, limit).astype(int)
    imaginary = numpy.clip(numpy.rint(signal.imag), -limit - 1, limit).astype(int)
    return [(int(i), int(q)) for i, q in zip(real, imaginary)]


def clipped_fraction(signal, limit=2047):
    over = (numpy.abs(signal.real) > limit + 0.5) | (numpy.abs(signal.imag) > limit + 0.5)
    return float(numpy.mean(over)) if len(signal) else 0.0


def expected_taps(path_lower, path_upper, offset_lower, offset_upper):
    """Floating-point taps that align the upper band to the lower band, per upper centered bin."""
    taps = []
    for m in range(POINTS):
        f = m - POINTS // 2
        delay_upper = offset_upper + path_upper.delay / DELAY_STEP
        delay_lower = offset_lower + path_lower.delay / DELAY_STEP
        angle = 2 * math.pi / POINTS * (f * delay_upper - (f + 2 * BAND_CENTER) * delay_lower)
        angle += 2 * math.pi * (path_lower.phase - path_upper.phase) / PHASE_STEP
        taps.append(4096 * path_lower.gain / path_upper.gain * complex(math.cos(angle), math.sin(angle)))
    return taps


def make_generator(seed):
    return random.Random(seed)
