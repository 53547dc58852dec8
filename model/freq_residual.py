#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# freq_residual.py
# Residual frequency of the loop against PSS timing
# ----------------------------------------------------------------------------
"""Usage: freq_residual.py

Finds, for each PSS root and each of the 16 phases of the PSS against the
decimation grid, the residual frequency at which the error sum of the
specification, section 3.5.3, changes sign. The frequency loop settles
there, within one step of the word. The chain is that of the specification
without noise: the PSS of 3GPP TS 36.211, "Evolved Universal Terrestrial
Radio Access (E-UTRA); Physical channels and modulation", section 6.11.1,
as a 1,024-sample useful part at 15.36 Msps behind a 72-sample cyclic
prefix with a peak of 1,500 LSB on either rail, rounded to integers, then
the order-4 CIC by 16 with DECIM_SHIFT 20, the 8-bit requantization, the
sign coefficients of model/gen_tables.py, the split-half error of each
result and the error sum of three results, each error rounded to 2^-8.
"""

import math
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


# ----------------------------------------------------------------------------
# Signal and chain
# ----------------------------------------------------------------------------

def pss_full_rate(root):
    """PSS at 15.36 Msps with its cyclic prefix, peak PEAK_LSB on a rail."""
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
    return symbol * PEAK_LSB / max(np.abs(symbol.real).max(), np.abs(symbol.imag).max())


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


def error_sum(symbol, weights, response, phase, offset_hz):
    """Error sum of the result with the largest metric."""
    start = 16 * 16 + phase
    length = start + len(symbol) + 16 * 24
    signal = np.zeros(length, complex)
    signal[start:start + len(symbol)] = symbol
    signal *= np.exp(2j * math.pi * offset_hz * np.arange(length) / SAMPLE_RATE)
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
# Residual by root and phase
# ----------------------------------------------------------------------------

def main():
    response = cic_response()
    worst = 0.0
    print("%-6s %-5s %s" % ("root", "sign", " ".join("%5d" % phase for phase in range(16))))
    for root in gen_tables.PSS_ROOTS:
        symbol = pss_full_rate(root)
        weights = coefficients(root)
        lowest = []
        highest = []
        for phase in range(16):
            sums = np.array([error_sum(symbol, weights, response, phase, f) for f in SWEEP_HZ])
            low, high = crossings(sums)
            lowest.append(low)
            highest.append(high)
        worst = max(worst, max(abs(f) for f in lowest + highest))
        print("%-6d %-5s %s" % (root, "first", " ".join("%5.0f" % f for f in lowest)))
        print("%-6s %-5s %s" % ("", "last", " ".join("%5.0f" % f for f in highest)))
        print("%-6s range %.0f to %.0f Hz" % ("", min(lowest), max(highest)))

    print("largest residual at a sign change   %4.0f Hz" % worst)
    for shift in (4, 5):
        step = WORD_HZ * 2 ** shift
        print("FREQ_STEP_SHIFT %d, step %4.1f Hz: residual within %4.0f Hz, word within %d steps"
              % (shift, step, worst + step, math.ceil(worst / step)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
