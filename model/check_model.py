#!/usr/bin/env python3
import argparse
import math
import os
import sys
import traceback

import numpy

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import generate_cases as cases
import sbst_model as model
import sbst_signals as signals
import sbst_traffic as traffic

injected = None


def band_tone(frequency, amplitude, count, band="lower"):
    """A tone at natural bin frequency of one band, the other band silent."""
    shift = -signals.BAND_CENTER if band == "lower" else signals.BAND_CENTER
    samples = signals.quantize(signals.band_signal([signals.tone(frequency + shift, amplitude)], band, count))
    silence = [(0, 0)] * count
    return (samples, silence) if band == "lower" else (silence, samples)


def as_complex(values):
    return numpy.array([complex(*v) for v in values])


def float_inverse_output(lower, upper):
    """The same stages without rounding, scaled like the output, all 128 positions."""
    lower_spectrum = model.natural_order(model.forward_fft(list(as_complex(lower)), model.FloatArithmetic(64, -1)), 6)
    upper_spectrum = model.natural_order(model.forward_fft(list(as_complex(upper)), model.FloatArithmetic(64, -1)), 6)
    combined = [0j] * 128
    for c in range(128):
        source = model.combined_source(c)
        if source:
            spectrum = lower_spectrum if source[0] == "lower" else upper_spectrum
            combined[model.centered_to_natural(c, 128)] = spectrum[model.centered_to_natural(source[1], 64)]
    output = model.inverse_fft(model.bit_reversed_order(combined, 7), model.FloatArithmetic(128, 1))
    return numpy.array(output) * (1 << model.OUTPUT_SHIFT)


# fft decompositions

def check_forward_decomposition():
    generator = numpy.random.default_rng(11)
    worst = 0.0
    for _ in range(20):
        x = generator.standard_normal(64) + 1j * generator.standard_normal(64)
        positions = model.forward_fft(list(x), model.FloatArithmetic(64, -1))
        reference = numpy.fft.fft(x) / 64
        worst = max(worst, max(abs(positions[t] - reference[model.bit_reverse(t, 6)]) for t in range(64)))
    return worst < 1e-12, "max |error| %.1e against numpy.fft.fft/64 at bit-reversed positions" % worst


def check_inverse_decomposition():
    generator = numpy.random.default_rng(12)
    worst = 0.0
    for _ in range(20):
        spectrum = generator.standard_normal(128) + 1j * generator.standard_normal(128)
        output = model.inverse_fft(model.bit_reversed_order(list(spectrum), 7), model.FloatArithmetic(128, 1))
        worst = max(worst, numpy.max(numpy.abs(numpy.array(output) - numpy.fft.ifft(spectrum))))
    return worst < 1e-12, "max |error| %.1e against numpy.fft.ifft, natural order out" % worst


def check_sdf_stream():
    generator = numpy.random.default_rng(13)
    frames = [[(int(a), int(b)) for a, b in generator.integers(-16384, 16377, (64, 2))] for _ in range(4)]
    stream = [value for frame in frames for value in frame]
    if injected == "stream_input":
        stream[70] = (stream[70][0] ^ 0x1000, stream[70][1])
    forward = model.run_pipeline_stream(model.FORWARD_STAGES, model.FORWARD_ARITHMETIC, stream, 64)
    forward_ok = forward == [v for frame in frames for v in model.forward_fft(frame)]
    spectra = [[(int(a), int(b)) for a, b in generator.integers(-16384, 16385, (128, 2))] for _ in range(3)]
    inverse = model.run_pipeline_stream(model.INVERSE_STAGES, model.INVERSE_ARITHMETIC,
                                        [v for frame in spectra for v in frame], 128)
    inverse_ok = inverse == [v for frame in spectra for v in model.inverse_fft(frame)]
    latency = (sum(s.delay for s in model.FORWARD_STAGES), sum(s.delay for s in model.INVERSE_STAGES))
    return forward_ok and inverse_ok, ("delay-line form equals frame form bit for bit (forward %s, inverse %s), "
                                       "delay-line latency %d and %d samples"
                                       % (forward_ok, inverse_ok, latency[0], latency[1]))


def check_fixed_forward_accuracy():
    generator = numpy.random.default_rng(14)
    errors = []
    for _ in range(50):
        frame = [(int(a), int(b)) for a, b in generator.integers(-2048, 2048, (64, 2))]
        scaled = [model.input_sample(s) for s in frame]
        spectrum = as_complex(model.natural_order(model.forward_fft(scaled), 6))
        errors.append(spectrum - numpy.fft.fft(as_complex(scaled)) / 64)
    errors = numpy.concatenate(errors)
    component = numpy.concatenate([errors.real, errors.imag])
    rms, worst = float(numpy.sqrt(numpy.mean(component ** 2))), float(numpy.max(numpy.abs(component)))
    return rms < 0.8 and worst < 4, "per component rms %.2f LSB, max %.2f LSB (limits 0.8, 4)" % (rms, worst)


# design review cases

def check_dr1_overlap_save():
    count = 2048
    amplitude = 2000
    lower, upper = band_tone(10.5, amplitude, count)
    core = model.run(lower, upper, [], keep_pairs=True)

    # band-limited interpolation of the same quantized input, which is periodic in 2048 samples
    x = as_complex(lower)
    spectrum = numpy.fft.fft(x)
    padded = numpy.zeros(2 * count, dtype=complex)
    padded[:count // 2] = spectrum[:count // 2]
    padded[-count // 2:] = spectrum[-count // 2:]
    interpolated = numpy.fft.ifft(padded) * 2

    def reference(n, q):
        half_samples = 2 * model.HOP * n + q
        t = half_samples / 2
        return 8 * interpolated[half_samples % (2 * count)] * numpy.exp(-2j * math.pi * 28 * t / 64)

    scale = 8 * amplitude
    kept_edges = list(range(model.KEEP_START, model.KEEP_START + 4)) + list(
        range(model.KEEP_START + model.KEEP_COUNT - 4, model.KEEP_START + model.KEEP_COUNT))
    kept_error = interpolation_error = 0.0
    for record in core.pairs:
        exact = float_inverse_output(record.lower_frame, record.upper_frame)
        for q in kept_edges:
            value = complex(*record.block[q - model.KEEP_START])
            kept_error = max(kept_error, abs(value - reference(record.record_pair, q)) / scale)
            interpolation_error = max(interpolation_error, abs(exact[q] - reference(record.record_pair, q)) / scale)
    ends = {"first": range(0, 4), "last": range(124, 128)}
    end_errors = {}
    for name, positions in ends.items():
        positions = [q for q in positions if not model.KEEP_START <= q < model.KEEP_START + model.KEEP_COUNT]
        worst = 0.0
        for record in core.pairs:
            for q in positions:
                value = complex(*record.inverse_output[q]) * 128
                worst = max(worst, abs(value - reference(record.record_pair, q)) / scale)
        end_errors[name] = worst
    # circular interpolation error of the kept edges plus three standard deviations of the halving noise
    tolerance = 0.03 + 0.015
    passed = kept_error <= tolerance and all(e > tolerance for e in end_errors.values())
    return passed, ("tone at 10.5 bins: kept edge positions max error %.3f of amplitude (%.3f without rounding, "
                    "limit %.3f); discarded ends 0-3 %.3f, 124-127 %.3f (must exceed the limit)"
                    % (kept_error, interpolation_error, tolerance, end_errors["first"], end_errors["last"]))


def check_dr2_full_scale_level():
    details = []
    passed = True
    for band, frequency in (("lower", 5), ("upper", -7)):
        count = model.HOP * 20 + 32
        lower, upper = band_tone(frequency, 2047, count, band)
        core = model.run(lower, upper, [])
        out = as_complex(core.outputs)
        times = model.KEEP_START / 2 + numpy.arange(len(out)) / 2
        shift = -signals.BAND_CENTER if band == "lower" else signals.BAND_CENTER
        ideal = 8 * 2047 * numpy.exp(2j * math.pi * (frequency + shift) * times / 64)
        gain = numpy.vdot(ideal, out) / numpy.vdot(ideal, ideal)
        residual = out - gain * ideal
        rms = float(numpy.sqrt(numpy.mean(numpy.abs(residual) ** 2) / 2))
        ok = abs(abs(gain) - 1) < 0.002 and abs(numpy.angle(gain)) < 0.001 and rms < 80
        passed &= ok
        details.append("%s tone gain %.5f phase %.2e rad residual %.1f LSB rms per component"
                       % (band, abs(gain), numpy.angle(gain), rms))

    # halving noise floor: fixed point against the same stages in floating point
    generator = numpy.random.default_rng(21)
    differences = []
    for _ in range(30):
        lower = [model.input_sample((int(a), int(b))) for a, b in generator.integers(-1500, 1500, (64, 2))]
        upper = [model.input_sample((int(a), int(b))) for a, b in generator.integers(-1500, 1500, (64, 2))]
        fixed = model.keep_block(model.inverse_fft(model.bit_reversed_order(model.assemble(
            model.natural_order(model.forward_fft(lower), 6),
            model.natural_order(model.forward_fft(upper), 6), None), 7)))
        exact = float_inverse_output(lower, upper)[model.KEEP_START:model.KEEP_START + model.KEEP_COUNT]
        differences.append(as_complex(fixed) - exact)
    differences = numpy.concatenate(differences)
    floor = float(numpy.sqrt(numpy.mean(numpy.concatenate([differences.real, differences.imag]) ** 2)))
    ok = 40 < floor < 80
    passed &= ok
    details.append("noise floor %.1f LSB rms per component (derived 66)" % floor)
    return passed, "; ".join(details)


def check_dr3_word_widths():
    model.word_peaks.clear()
    clipped = cases.clipped()
    core = model.run(clipped.lower, clipped.upper, [], keep_pairs=True)

    # every pair again with the most extreme taps the fit can write
    for taps in ([(8191, 8191)] * 64, [(-8192, -8192)] * 64, [(8191, -8192)] * 64):
        for record in core.pairs:
            model.inverse_fft(model.bit_reversed_order(
                model.assemble(record.lower_spectrum, record.upper_spectrum, taps), 7))

    # largest cross-spectrum sums: a full-scale tone on one crossover bin in both bands, K = 256
    component = [signals.tone(-1, 2047)]
    lower = signals.quantize(signals.band_signal(component, "lower", cases.samples_for(257)))
    upper = signals.quantize(signals.band_signal(component, "upper", cases.samples_for(257)))
    events = [model.Event(0, 0, 0, model.ADDRESS_ACCUM_LENGTH, 256)]
    model.run(lower, upper, events)

    peaks = dict(model.word_peaks)
    names = ("forward butterfly", "forward twiddle", "correction lower", "correction upper", "inverse butterfly",
             "inverse twiddle", "cross-spectrum sum", "vectoring", "rotation")
    summary = ", ".join("%s %d" % (name, peaks.get(name, 0)) for name in names)
    # the corner case of the review: a twiddle turns a corner value to about 23170 on one axis
    exercised = (peaks.get("forward twiddle", 0) > 20000 and peaks.get("correction upper", 0) == 16384
                 and peaks.get("cross-spectrum sum", 0) > 1 << 35)
    return exercised, "no word overflows; peak magnitudes: " + summary


def check_dr5_bin_mapping():
    problems = []
    for j in range(model.CROSSOVER_BINS):
        component = [signals.tone(j - 4, 1000)]
        for band, natural in (("lower", model.lower_crossover_natural(j)), ("upper", model.upper_crossover_natural(j))):
            x = signals.band_signal(component, band, 64)
            if int(numpy.argmax(numpy.abs(numpy.fft.fft(x)))) != natural:
                problems.append("crossover %d %s" % (j, band))
    for c in range(128):
        source = model.combined_source(c)
        if source is None:
            continue
        band, centered = source
        x = signals.band_signal([signals.tone(c - 64, 1000)], band, 64)
        if int(numpy.argmax(numpy.abs(numpy.fft.fft(x)))) != model.centered_to_natural(centered, 64):
            problems.append("combined %d" % c)

    # end to end: a tone at every eighth combined bin comes out at its own frequency
    for c in range(4, 124, 8):
        band, centered = model.combined_source(c)
        lower, upper = band_tone(centered - 32, 1000, 64 + model.HOP, band)
        out = as_complex(model.run(lower, upper, []).outputs)
        if int(numpy.argmax(numpy.abs(numpy.fft.fft(out)))) != (c - 64) % 128:
            problems.append("output %d" % c)
    return not problems, ("8 crossover pairs, 120 combined bins and 15 end-to-end tones on their own frequency"
                          if not problems else "wrong: " + ", ".join(problems[:6]))


def fit_run(pairs=40):
    generator = signals.make_generator(5)
    components = cases.scene(generator)
    upper_path = signals.Path(0.94, cases.degrees(40), cases.delay(0.3))
    lower, upper = cases.bands(components, cases.samples_for(pairs), upper_path=upper_path)
    return lower, upper, upper_path


def silent_fit(built, silent):
    """The fit on the silent period of a case and whether the taps in use stay past its swap pair."""
    cases.plan(built.lower, built.upper, built.events)
    core = model.run(built.lower, built.upper, built.events, keep_pairs=True)
    rejected = next(f for f in core.fits if silent(f.result))
    target = rejected.last_pair + model.TAP_DELAY
    before = [record.taps for record in core.pairs if record.pair == target - 1]
    after = [record.taps for record in core.pairs if record.pair >= target]
    kept = bool(before) and before[0] is not None and bool(after) and all(t is before[0] for t in after)
    return core, rejected.result, kept


def check_dr8_zero_power_rejected():
    core, rejected, kept = silent_fit(cases.fit_swap(), lambda result: max(result.powers) == 0)
    status = dict(core.status())
    passed = (not rejected.accepted and max(rejected.powers) == 0 and kept
              and status[model.ADDRESS_FIT_COUNT] >> 16 >= 1 and status[model.ADDRESS_STATUS] & 1)
    return passed, ("constant input for K = 16: P = %d, accepted %s, taps in use kept past e + 17 %s, "
                    "FIT_COUNT 0x%08x, STATUS 0x%x"
                    % (max(rejected.powers), rejected.accepted, kept, status[model.ADDRESS_FIT_COUNT],
                       status[model.ADDRESS_STATUS]))


def check_r24_zero_cross_rejected():
    core, rejected, kept = silent_fit(cases.cross_zero(), lambda result: max(result.magnitudes) == 0)
    power_ok = all((p >> 9) > core.config.power_threshold for p in rejected.powers)
    also_at_zero = not model.fit_accepted(rejected.powers, rejected.magnitudes, 0, 0)
    passed = power_ok and not rejected.accepted and kept and also_at_zero
    return passed, ("silent lower band with upper power (min P>>9 = %d): M = %d, accepted %s, "
                    "rejected also at CROSS_THRESHOLD 0 %s, taps in use kept past e + 17 %s"
                    % (min(rejected.powers) >> 9, max(rejected.magnitudes), rejected.accepted, also_at_zero, kept))


def check_r25_lower_bypass():
    pattern = [(2047, 0), (2047, 2047), (0, 2047), (-2047, 2047),
               (-2047, 0), (-2047, -2047), (0, -2047), (2047, -2047)]
    frame = [model.input_sample(pattern[i % 8]) for i in range(64)]
    spectrum = model.natural_order(model.forward_fft(frame), 6)
    combined = model.assemble(spectrum, [(0, 0)] * 64, [(8191, 0)] * 64)
    c = 8 + 32 + model.LOWER_COMBINED_FIRST
    value = combined[model.centered_to_natural(c, 128)]
    passed = value == spectrum[8] and value[0] > model.CORRECTION_LIMIT and abs(value[0] - 19768) <= 2
    return passed, "bin 8 after the forward FFT %s, after the correction %s (expected about (19768, 0))" % (
        spectrum[8], value)


def check_cordic():
    generator = numpy.random.default_rng(31)
    worst_magnitude = worst_angle = worst_rotation = 0.0
    for _ in range(300):
        real, imaginary = (int(v) for v in generator.integers(-(1 << 38), 1 << 38, 2))
        magnitude, angle = model.vectoring(real, imaginary)
        exact = math.atan2(imaginary, real) / (2 * math.pi) * (1 << 20)
        worst_angle = max(worst_angle, abs(model.wrap(round(angle - exact), 20)))
        worst_magnitude = max(worst_magnitude, abs(magnitude / (1.646760258 * math.hypot(real, imaginary)) - 1))
        x0 = int(generator.integers(1000, 1 << 17))
        z = int(generator.integers(-(1 << 19), 1 << 19))
        x, y = model.rotation(x0, z)
        expected = 1.646760258 * x0 * numpy.exp(2j * math.pi * z / (1 << 20))
        worst_rotation = max(worst_rotation, abs(complex(x, y) - expected))
    passed = worst_angle <= 12 and worst_magnitude < 2e-4 and worst_rotation < 12
    return passed, ("vectoring angle error %d of 2^20, magnitude error %.1e; rotation error %.1f LSB"
                    % (worst_angle, worst_magnitude, worst_rotation))


def check_fit_convergence():
    lower, upper, upper_path = fit_run()
    core = model.run(lower, upper, [])
    expected = numpy.array(signals.expected_taps(signals.Path(), upper_path, 0, 0))
    taps = as_complex(core.fits[0].result.taps)
    ratio = taps / expected
    gain_error = float(numpy.max(numpy.abs(numpy.abs(ratio) - 1)))
    phase_error = float(numpy.degrees(numpy.max(numpy.abs(numpy.angle(ratio)))))
    passed = core.fits[0].result.accepted and gain_error < 0.03 and phase_error < 3
    return passed, ("gain 0.94, 40 degrees, delay 0.3 sample: taps within %.3f in gain and %.2f degrees "
                    "on all 64 bins (limits 0.03, 3)" % (gain_error, phase_error))


def check_tap_timing():
    lower, upper, _ = fit_run(pairs=36)
    core = model.run(lower, upper, [], keep_pairs=True)
    fit = core.fits[0]
    first_use = [record.pair for record in core.pairs if record.taps is not None][0]
    unity_before = all(record.taps is None for record in core.pairs if record.pair < first_use)
    passed = fit.last_pair == 15 and first_use == fit.last_pair + 17 and unity_before
    return passed, "period ends at pair %d, taps first used by pair %d (e + 17 = %d)" % (
        fit.last_pair, first_use, fit.last_pair + 17)


def check_restart_rules():
    lower, upper, _ = fit_run(pairs=40)
    details = []

    # offset change before any fit: the period restarts at the change
    events = [model.Event(8, cases.samples_for(9) - 1, cases.samples_for(9) - 1, model.ADDRESS_OFFSET_UPPER, 1)]
    core = model.run(lower, upper, events)
    restarted = [f.last_pair for f in core.fits] == [23, 39]
    details.append("fits end at %s after a change at pair 8" % [f.last_pair for f in core.fits])

    # change while the first fit is pending: its swap is dropped and the status is timing dependent
    events = [model.Event(20, cases.samples_for(21) - 1, cases.samples_for(21) - 1, model.ADDRESS_OFFSET_UPPER, 1)]
    core = model.run(lower, upper, events, keep_pairs=True, strict=False)
    cancelled = all(record.taps is None for record in core.pairs)
    details.append("swap dropped by a change at pair 20: %s" % cancelled)
    try:
        model.run(lower, upper, events)
        flagged = False
    except model.AmbiguousTiming:
        flagged = True
    details.append("flagged as timing dependent: %s" % flagged)
    return restarted and cancelled and flagged, "; ".join(details)


def check_bubble_restart():
    # K = 16 and the source idle after pair 31: the swap of pair 15's fit waits for pair 32, and
    # the snapshot of pair 31 behind it, until the record start restarts at a bubble slot
    lower, upper, _ = fit_run(pairs=32)
    events = [model.Event(32, len(lower), len(upper), model.ADDRESS_CONTROL, 3)]
    core = model.run(lower, upper, events, strict=False)
    status = dict(core.status())
    fits = [f.last_pair for f in core.completed_fits()]
    last = core.fits[-1].result
    passed = (fits == [15, 31] and status[model.ADDRESS_FIT_COUNT] == 2 and not status[model.ADDRESS_STATUS] & 1
              and status[model.ADDRESS_FIT_PHASE_INTERCEPT] == last.alpha & 0xFFFFFFFF and not core.swaps)
    return passed, ("record start after pair 31 with no valid pair after it: fits of pairs %s counted, FIT_COUNT "
                    "0x%08x, TAPS_VALID %d, %d swaps left" % (fits, status[model.ADDRESS_FIT_COUNT],
                                                             status[model.ADDRESS_STATUS] & 1, len(core.swaps)))


def check_record_start():
    generator = signals.make_generator(41)
    components = cases.scene(generator)
    lower_a, upper_a = cases.bands(components, 700)
    lower_b, upper_b = cases.bands(cases.scene(generator), 600)
    events = [model.Event(0, 0, 0, model.ADDRESS_ACCUM_LENGTH, 256),
              model.Event(None, 700, 700, model.ADDRESS_CONTROL, 3),
              model.Event(None, 700, 700, model.ADDRESS_OFFSET_LOWER, 7)]
    cases.plan(lower_a + lower_b, upper_a + upper_b, events)
    both = model.run(lower_a + lower_b, upper_a + upper_b, events, keep_pairs=True)
    alone = model.run(lower_b, upper_b, [events[0], model.Event(0, 0, 0, model.ADDRESS_OFFSET_LOWER, 7)])
    record_a = events[1].pair_count
    first_b = both.pairs[record_a].lower_frame
    zeros = first_b[:7] == [(0, 0)] * 7 and first_b[7] != (0, 0)
    same = both.outputs[record_a * 64:] == alone.outputs
    return zeros and same, ("record B (lower offset 7) after %d pairs of record A: first window starts with "
                            "7 zeros %s, outputs equal a run of record B alone %s" % (record_a, zeros, same))


def check_bubble_independence():
    details = []
    passed = True
    for builder in (cases.record, cases.offset31, cases.gaps):
        built = builder()
        cases.plan(built.lower, built.upper, built.events)
        reference = model.run(built.lower, built.upper, built.events)
        for policy in ("alternate", "random", "bursts31"):
            run = traffic.TrafficRun(built.lower, built.upper, built.events, policy, 7)
            if injected == "bubble_advances_pair":
                original = run.core.pair_ready

                def ready(lower_sent, upper_sent, core=run.core, original=original):
                    result = original(lower_sent, upper_sent)
                    if not result and core.pair_count:
                        core.record_pair += 1
                    return result
                run.core.pair_ready = ready
            try:
                core = run.run()
                same = core.outputs == reference.outputs and core.status() == reference.status()
            except (traffic.Deadlock, IndexError):
                same = False
            passed &= same
            details.append("%s/%s %d bubbles %s" % (built.name, policy, run.slots.count(0), "same" if same else "DIFFERENT"))
    return passed, ", ".join(details)


CHECKS = [
    ("forward_decomposition", check_forward_decomposition),
    ("inverse_decomposition", check_inverse_decomposition),
    ("sdf_stream", check_sdf_stream),
    ("fixed_forward_accuracy", check_fixed_forward_accuracy),
    ("dr1_overlap_save", check_dr1_overlap_save),
    ("dr2_full_scale_level", check_dr2_full_scale_level),
    ("dr3_word_widths", check_dr3_word_widths),
    ("dr5_bin_mapping", check_dr5_bin_mapping),
    ("dr8_zero_power_rejected", check_dr8_zero_power_rejected),
    ("r24_zero_cross_rejected", check_r24_zero_cross_rejected),
    ("r25_lower_bypass", check_r25_lower_bypass),
    ("cordic", check_cordic),
    ("fit_convergence", check_fit_convergence),
    ("tap_timing", check_tap_timing),
    ("restart_rules", check_restart_rules),
    ("bubble_restart", check_bubble_restart),
    ("record_start", check_record_start),
    ("bubble_independence", check_bubble_independence),
]


# one broken input or constant per name

def inject_forward_twiddle_index():
    model.FORWARD_STAGES[2] = model.Twiddle(lambda t: (t & 15) * ((t >> 4) & 3))


def inject_inverse_trivial_rotation():
    for stage in model.INVERSE_STAGES:
        if getattr(stage, "rotation", None) == "plus_j":
            stage.rotation = "minus_j"


def inject_twiddle_table():
    real, imaginary = model.FORWARD_TWIDDLES[5]
    model.FORWARD_TWIDDLES[5] = (real + 40, imaginary)


def inject_keep_start():
    model.KEEP_START = 64


def inject_output_shift():
    model.OUTPUT_SHIFT = 6


def inject_input_shift():
    model.INPUT_SHIFT = 4


def inject_accumulator_bits():
    model.ACCUMULATOR_BITS = 36


def inject_upper_crossover():
    model.UPPER_CROSSOVER_NATURAL = 33


def inject_accept_all():
    model.fit_accepted = lambda powers, magnitudes, power_threshold, cross_threshold: True


def inject_no_cross_threshold():
    model.fit_accepted = lambda powers, magnitudes, power_threshold, cross_threshold: all(
        (p >> 9) > power_threshold for p in powers)


def inject_saturate_lower():
    limit = model.CORRECTION_LIMIT
    model.correct_lower = lambda value: tuple(model.saturate(c, -limit, limit) for c in value)


def inject_cordic_angle():
    model.CORDIC_ANGLES[3] += 300


def inject_least_squares_weight():
    model.LEAST_SQUARES_WEIGHT = 180000


def inject_tap_delay():
    model.TAP_DELAY = 16


def inject_no_swap_cancel():
    original = model.Core.restart

    def restart(self, pair):
        swaps = list(self.swaps)
        original(self, pair)
        self.swaps = swaps
    model.Core.restart = restart


def inject_restart_at_next_pair():
    restart = model.Core.restart
    process_pair = model.Core.process_pair

    def deferred(self, pair):
        self.restart_due = True

    def process(self):
        if getattr(self, "restart_due", False):
            self.restart_due = False
            restart(self, self.pair_count)
        process_pair(self)
    model.Core.restart = deferred
    model.Core.process_pair = process


def inject_stale_record():
    model.Core.set_record_base = lambda self, lower_sent, upper_sent: None


INJECTIONS = {
    "forward_twiddle_index": inject_forward_twiddle_index,
    "inverse_trivial_rotation": inject_inverse_trivial_rotation,
    "stream_input": lambda: None,
    "twiddle_table": inject_twiddle_table,
    "keep_start": inject_keep_start,
    "output_shift": inject_output_shift,
    "input_shift": inject_input_shift,
    "accumulator_bits": inject_accumulator_bits,
    "upper_crossover": inject_upper_crossover,
    "accept_all": inject_accept_all,
    "no_cross_threshold": inject_no_cross_threshold,
    "saturate_lower": inject_saturate_lower,
    "cordic_angle": inject_cordic_angle,
    "least_squares_weight": inject_least_squares_weight,
    "tap_delay": inject_tap_delay,
    "no_swap_cancel": inject_no_swap_cancel,
    "restart_at_next_pair": inject_restart_at_next_pair,
    "stale_record": inject_stale_record,
    "bubble_advances_pair": lambda: None,
}


def main():
    global injected
    parser = argparse.ArgumentParser()
    parser.add_argument("--inject", choices=sorted(INJECTIONS), help="break one input or constant first")
    parser.add_argument("--only", action="append", help="run the named check only (repeatable)")
    arguments = parser.parse_args()
    if arguments.inject:
        injected = arguments.inject
        INJECTIONS[injected]()
        print("injected %s" % injected)

    passed = failed = 0
    for name, check in CHECKS:
        if arguments.only and name not in arguments.only:
            continue
        try:
            ok, detail = check()
        except Exception as error:
            ok, detail = False, "%s: %s" % (type(error).__name__, error)
            if os.environ.get("SBST_TRACE"):
                traceback.print_exc()
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        if ok:
            passed += 1
        else:
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
