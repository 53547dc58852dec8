#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# freq_residual.py
# Residual frequency of the loop against PSS timing
# ----------------------------------------------------------------------------
"""Usage: freq_residual.py [--jobs N] [--word W]

Residual frequency and frequency word of a carrier without frequency offset,
for each PSS root and each of the 16 phases of the PSS against the
decimation grid. The chain is that of the specification: the PSS of 3GPP
TS 36.211, "Evolved Universal Terrestrial Radio Access (E-UTRA); Physical
channels and modulation", section 6.11.1, as a 1,024-sample useful part at
15.36 Msps behind a 72-sample cyclic prefix with a peak of 1,500 LSB on
either rail, rounded to integers, then the order-4 CIC by 16 with
DECIM_SHIFT 20, the 8-bit requantization, the sign coefficients of
model/gen_tables.py, the split-half error of each result and the error sum
S of three results, each error rounded to 2^-8. The frequency corrector's
own rounding is left out.

It prints three parts.

1. The residual frequencies at which S changes sign, at one phase of the
   residual rotation (specification, section 3.5.5).
2. The farthest word from zero that a carrier starting at word 0 reaches
   without noise, at FREQ_STEP_SHIFT 4 and 5 and at peaks of 1,500 and 750
   LSB. The residual rotation's phase at the PSS follows from the history
   of the word, so a step is taken as possible where S points that way at
   any of ROTATIONS phases. The word moves up from w only where S > 0 at w,
   and down only where S < 0.
3. With uniform noise of +-NOISE_LSB on each rail of every input sample,
   the share of found peaks at that farthest word that step it further
   out, at the grid phase that reaches it, over NOISE_DRAWS draws of noise
   and rotation phase.

With --word W, it prints instead, for each root and grid phase, at how
many of the ROTATIONS phases S points away from zero without noise at a
word of W from zero on the root's side (below zero for roots 25 and 29,
above for root 34).

Every figure is the same at any --jobs (4 by default).
"""

import math
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_tables  # noqa: E402

SAMPLE_RATE = 15.36e6
WORD_HZ     = SAMPLE_RATE / 2 ** 24
PEAK_LSB    = 1500.0
DECIM_SHIFT = 20
ERROR_SHIFT = 8
SWEEP_HZ    = np.arange(-1000.0, 1000.5, 5.0)
ROTATIONS   = 4096
NOISE_LSB   = 20.0
NOISE_DRAWS = 100000
NOISE_CHUNK = 5000


# ----------------------------------------------------------------------------
# Signal and chain
# ----------------------------------------------------------------------------

def pss_full_rate(root, peak=PEAK_LSB):
    """PSS at 15.36 Msps with its cyclic prefix, with a peak on a rail."""
    spectrum = np.zeros(1024, complex)
    for n in range(62):
        if n <= 30:
            value = np.exp(-1j * math.pi * root * n * (n + 1) / 63)
            spectrum[(n - 31) % 1024] = value
        else:
            value = np.exp(-1j * math.pi * root * (n + 1) * (n + 2) / 63)
            spectrum[(n - 30) % 1024] = value
    useful = np.fft.ifft(spectrum)
    symbol = np.concatenate([useful[-72:], useful])
    return symbol * peak / max(np.abs(symbol.real).max(), np.abs(symbol.imag).max())


def cic_response():
    """Order-4 CIC by 16 with the three cycles of its pipelined integrators."""
    response = np.ones(16)
    for _ in range(3):
        response = np.convolve(response, np.ones(16))
    return np.concatenate([np.zeros(3), response])


def coefficients(root):
    samples = gen_tables.pss_time_domain(root)
    return np.array([(-1 if s.real < 0 else 1) + 1j * (-1 if s.imag < 0 else 1) for s in samples])


def round_shift(value, shift):
    return np.floor((value + 2 ** (shift - 1)) / 2 ** shift)


def error_sum(symbol, weights, response, phase, offset_hz, rotation=0.0, noise=None):
    """Error sum of the result with the largest metric.

    rotation is the phase of the residual rotation, in turns, at the first
    of the samples, which lie 256 plus the grid phase ahead of the PSS;
    noise, where given, is added to each rail before rounding.
    """
    start = 16 * 16 + phase
    length = start + len(symbol) + 16 * 24
    signal = np.zeros(length, complex)
    signal[start:start + len(symbol)] = symbol
    signal *= np.exp(2j * math.pi * (offset_hz * np.arange(length) / SAMPLE_RATE + rotation))
    if noise is not None:
        signal += noise
    signal = np.round(signal.real) + 1j * np.round(signal.imag)

    filtered = np.convolve(signal, response)[:length][15::16]
    decimated = (np.clip(round_shift(filtered.real, DECIM_SHIFT), -128, 127)
                 + 1j * np.clip(round_shift(filtered.imag, DECIM_SHIFT), -128, 127))

    # h[63] is the newest sample of each result
    first = np.convolve(decimated, np.conj(weights[:32])[::-1])[63 - 32:len(decimated) - 32]
    second = np.convolve(decimated, np.conj(weights[32:])[::-1])[63:len(decimated)]
    metric = np.abs(first + second) ** 2
    error = round_shift((np.conj(first) * second).imag, ERROR_SHIFT)

    peak = int(np.argmax(metric))
    return error[peak - 1] + error[peak] + error[peak + 1]


def crossings(values):
    """Lowest and highest offsets at which the sum changes sign.

    The 8-bit samples leave a ripple on the sum, so it can change sign more
    than once near its zero. The loop can settle at any of these points.
    """
    negative = np.nonzero(values < 0)[0]
    positive = np.nonzero(values >= 0)[0]
    if len(negative) == 0 or len(positive) == 0 or negative[0] != 0 or positive[-1] != len(values) - 1:
        raise RuntimeError("the error sum does not run from negative to positive over the sweep")

    def between(k):
        low, high = values[k], values[k + 1]
        return SWEEP_HZ[k] + (SWEEP_HZ[k + 1] - SWEEP_HZ[k]) * (-low) / (high - low)

    return between(positive[0] - 1), between(negative[-1])


# ----------------------------------------------------------------------------
# Farthest word
# ----------------------------------------------------------------------------

def model_phase(grid_phase):
    """The model's phase of the signal's first sample for a useful part
    that starts at grid_phase of the decimation grid."""
    return (grid_phase - 72) % 16


def steps_out(symbol, weights, response, phase, word, direction):
    """True where S at the word points in the direction (+1 up, -1 down)
    at some phase of the residual rotation."""
    offset_hz = -word * WORD_HZ
    for k in range(ROTATIONS):
        if direction * error_sum(symbol, weights, response, phase, offset_hz, k / ROTATIONS) > 0:
            return True
    return False


def farthest_task(task):
    """Farthest word up and down from zero at each FREQ_STEP_SHIFT."""
    peak, root, grid_phase = task
    response = cic_response()
    symbol = pss_full_rate(root, peak)
    weights = coefficients(root)
    phase = model_phase(grid_phase)
    known = {}
    result = {}
    for shift in (4, 5):
        step = 2 ** shift
        ends = []
        for direction in (1, -1):
            word = 0
            while True:
                if (word, direction) not in known:
                    known[(word, direction)] = steps_out(symbol, weights, response, phase, word, direction)
                if not known[(word, direction)]:
                    break
                word += direction * step
                if abs(word) > 2 ** 12:
                    raise RuntimeError("the word of root %d at grid phase %d runs away" % (root, grid_phase))
            ends.append(word)
        result[shift] = tuple(ends)
    return peak, root, grid_phase, result


def away_task(task):
    """Rotation phases at which S points away from zero at the word."""
    root, grid_phase, word = task
    response = cic_response()
    symbol = pss_full_rate(root)
    weights = coefficients(root)
    phase = model_phase(grid_phase)
    direction = 1 if word > 0 else -1
    return sum(1 for k in range(ROTATIONS)
               if direction * error_sum(symbol, weights, response, phase, -word * WORD_HZ, k / ROTATIONS) > 0)


def noise_task(task):
    """Draws out of NOISE_CHUNK in which a found peak at the word steps it
    further from zero, with noise and a random rotation phase."""
    root, grid_phase, word, chunk = task
    response = cic_response()
    symbol = pss_full_rate(root)
    weights = coefficients(root)
    phase = model_phase(grid_phase)
    length = 16 * 16 + phase + len(symbol) + 16 * 24
    direction = 1 if word > 0 else -1
    generator = np.random.default_rng([root, grid_phase, abs(word), chunk])
    out = 0
    for _ in range(NOISE_CHUNK):
        rotation = generator.uniform(0.0, 1.0)
        noise = NOISE_LSB * (generator.uniform(-1.0, 1.0, length) + 1j * generator.uniform(-1.0, 1.0, length))
        if direction * error_sum(symbol, weights, response, phase, -word * WORD_HZ, rotation, noise) > 0:
            out += 1
    return out


# ----------------------------------------------------------------------------
# Residual by root and phase
# ----------------------------------------------------------------------------

def sign_changes():
    """Part 1: the sign changes of S at one rotation phase."""
    response = cic_response()
    worst = 0.0
    print("1. Residual frequency (Hz) at which S changes sign, by grid phase of the useful part")
    print("%-6s %-5s %s" % ("root", "sign", " ".join("%5d" % phase for phase in range(16))))
    for root in gen_tables.PSS_ROOTS:
        symbol = pss_full_rate(root)
        weights = coefficients(root)
        lowest = []
        highest = []
        for grid_phase in range(16):
            phase = model_phase(grid_phase)
            sums = np.array([error_sum(symbol, weights, response, phase, f) for f in SWEEP_HZ])
            low, high = crossings(sums)
            lowest.append(low)
            highest.append(high)
        worst = max(worst, max(abs(f) for f in lowest + highest))
        print("%-6d %-5s %s" % (root, "first", " ".join("%5.0f" % f for f in lowest)))
        print("%-6s %-5s %s" % ("", "last", " ".join("%5.0f" % f for f in highest)))
        print("%-6s range %.0f to %.0f Hz" % ("", min(lowest), max(highest)))
    print("largest residual at a sign change   %4.0f Hz" % worst)


def main(argv):
    jobs = 4
    word = None
    arguments = argv[1:]
    while arguments:
        if len(arguments) >= 2 and arguments[0] == "--jobs" and arguments[1].isdigit() and int(arguments[1]) > 0:
            jobs = int(arguments[1])
        elif len(arguments) >= 2 and arguments[0] == "--word" and arguments[1].isdigit() and int(arguments[1]) > 0:
            word = int(arguments[1])
        else:
            print(__doc__.strip())
            return 2
        arguments = arguments[2:]

    if word is not None:
        tasks = [(root, grid_phase, word if root == 34 else -word)
                 for root in gen_tables.PSS_ROOTS for grid_phase in range(16)]
        with multiprocessing.Pool(jobs) as pool:
            counts = pool.map(away_task, tasks)
        print("Rotation phases of %d at which S points away from zero without noise" % ROTATIONS)
        print("%-6s %-6s %s" % ("root", "word", " ".join("%5d" % phase for phase in range(16))))
        for index, root in enumerate(gen_tables.PSS_ROOTS):
            print("%-6d %-6d %s" % (root, tasks[index * 16][2],
                                    " ".join("%5d" % n for n in counts[index * 16:(index + 1) * 16])))
        return 0

    sign_changes()

    tasks = [(peak, root, grid_phase) for peak in (PEAK_LSB, PEAK_LSB / 2)
             for root in gen_tables.PSS_ROOTS for grid_phase in range(16)]
    with multiprocessing.Pool(jobs) as pool:
        farthest = pool.map(farthest_task, tasks)

    print()
    print("2. Farthest word from 0 without noise, over %d rotation phases" % ROTATIONS)
    worst_words = {}
    for peak in (PEAK_LSB, PEAK_LSB / 2):
        for shift in (4, 5):
            for root in gen_tables.PSS_ROOTS:
                rows = [(g, r[shift]) for p, rt, g, r in farthest if p == peak and rt == root]
                low = min(ends[1] for _, ends in rows)
                high = max(ends[0] for _, ends in rows)
                far = high if high >= -low else low
                phases = [g for g, ends in rows if far in ends]
                print("peak %4.0f LSB  FREQ_STEP_SHIFT %d  root %d: words %d to %d; farthest %d, %d steps, %.0f Hz, at grid phases %s"
                      % (peak, shift, root, low, high, far, abs(far) // 2 ** shift, abs(far) * WORD_HZ,
                         " ".join(str(g) for g in phases)))
                if peak == PEAK_LSB:
                    for g in phases:
                        worst_words[(root, g, far)] = True

    print()
    print("3. Uniform noise of +-%.0f LSB: found peaks at the farthest word that step it further out" % NOISE_LSB)
    chunks = NOISE_DRAWS // NOISE_CHUNK
    noise_tasks = [(root, g, word, k) for (root, g, word) in sorted(worst_words) for k in range(chunks)]
    with multiprocessing.Pool(jobs) as pool:
        counts = pool.map(noise_task, noise_tasks)
    for index, (root, g, word) in enumerate(sorted(worst_words)):
        out = sum(counts[index * chunks:(index + 1) * chunks])
        print("root %d, grid phase %d, word %d (%.0f Hz): %d of %d draws of noise and rotation phase"
              % (root, g, word, abs(word) * WORD_HZ, out, chunks * NOISE_CHUNK))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
