# Model dynamics and coefficient widths

import math
import sys
from fractions import Fraction

import numpy as np

from olc_model import A_BITS, COEF_BITS, D_BITS, PHASE_BITS, TICK, tick_rates

SAMPLE_RATE = 117.5e6
SEGMENT_S = 1.0

# stated carrier dynamics
DOPPLER_RATE_MAX = 1000.0
DOPPLER_RATE_RES = 1e-3
DOPPLER_ACCEL_MAX = 20.0
DOPPLER_ACCEL_RES = 0.01

# code dynamics are the carrier's scaled by the GPS L1 ratio of 1540 carrier cycles per chip
CODE_RATIO = 1540
CHIP_RATE = 1.023e6

# phase error allowed over one segment
CARRIER_ERROR_MAX = 0.01
CODE_ERROR_MAX = 0.001


def derive():
    """Coefficient LSB and widths from the stated dynamics."""
    tick_s = TICK / SAMPLE_RATE

    # LSB: the step of a must resolve the stated Doppler acceleration
    lsb_exp = math.ceil(math.log2(SAMPLE_RATE / (DOPPLER_ACCEL_RES * tick_s ** 2)))
    lsb_hz = SAMPLE_RATE * 2.0 ** -lsb_exp

    # r covers the NCO's full range, one cycle per sample
    r_bits = PHASE_BITS + (lsb_exp - PHASE_BITS)

    # d holds the largest Doppler rate reached within a segment
    d_lsb = lsb_hz / tick_s
    d_max = DOPPLER_RATE_MAX + DOPPLER_ACCEL_MAX * SEGMENT_S
    d_bits = 1 + math.ceil(math.log2(d_max / d_lsb))

    # a holds the largest Doppler acceleration
    a_lsb = lsb_hz / tick_s ** 2
    a_bits = 1 + math.ceil(math.log2(DOPPLER_ACCEL_MAX / a_lsb))

    return {
        "tick_s": tick_s,
        "lsb_exp": lsb_exp,
        "rate_lsb_hz": SAMPLE_RATE * 2.0 ** -PHASE_BITS,
        "r_bits": r_bits,
        "r_lsb_hz": lsb_hz,
        "d_bits": d_bits,
        "d_lsb_hz_s": d_lsb,
        "d_range_hz_s": d_lsb * 2.0 ** (D_BITS - 1),
        "a_bits": a_bits,
        "a_lsb_hz_s2": a_lsb,
        "a_range_hz_s2": a_lsb * (2.0 ** (A_BITS - 1) - 1),
        "ripple_cycles": DOPPLER_RATE_MAX * tick_s ** 2 / 8,
    }


def _phase(n, rho0, rho1, rho2):
    return rho0 * n + rho1 * n * n / 2 + rho2 * n * n * n / 6


def coefficients(freq, rate, accel, fs=SAMPLE_RATE):
    """r, d, a for a phase with the given frequency, rate and acceleration at
    the load sample. Tick j's rate is the exact mean over the tick, so the
    NCO phase meets the polynomial at every tick boundary."""
    fs = Fraction(fs)
    rho = (Fraction(freq) / fs, Fraction(rate) / fs ** 2, Fraction(accel) / fs ** 3)
    mean = [(_phase(TICK * (j + 1), *rho) - _phase(TICK * j, *rho)) / TICK for j in range(3)]
    scale = 1 << COEF_BITS
    r = round(mean[0] * scale) % scale
    d = round((mean[1] - mean[0]) * scale)
    a = round((mean[2] - 2 * mean[1] + mean[0]) * scale)
    if not -(1 << (D_BITS - 1)) <= d < 1 << (D_BITS - 1):
        raise ValueError(f"d = {d} does not fit in {D_BITS} bits")
    if not -(1 << (A_BITS - 1)) <= a < 1 << (A_BITS - 1):
        raise ValueError(f"a = {a} does not fit in {A_BITS} bits")
    return r, d, a


def _tick_terms(freq, rate, accel, phase0, seconds, coef, fs):
    r, d, a = coef if coef is not None else coefficients(freq, rate, accel, fs)
    samples = round(seconds * fs)
    ticks = -(-samples // TICK)
    held = np.array(tick_rates(r, d, a, ticks), dtype=np.float64) / 2.0 ** PHASE_BITS

    rho0 = freq / fs
    rho1 = rate / fs ** 2
    rho2 = accel / fs ** 3
    start = np.arange(ticks, dtype=np.float64) * TICK

    # Within a tick the NCO phase is linear, so the error is a cubic in the
    # sample offset m, taken about the tick's first sample.
    slope = held - (rho0 + rho1 * start + rho2 * start ** 2 / 2)
    slope = (slope + 0.5) % 1.0 - 0.5
    square = (rho1 + rho2 * start) / 2
    cube = rho2 / 6

    # load phase, CAR_PHASE or CODE_PHASE resolution of 2^-32 cycle
    loaded = round(phase0 * 2 ** 32) % 2 ** 32 / 2 ** 32
    error0 = (loaded - phase0 + 0.5) % 1.0 - 0.5
    step = slope * TICK - square * TICK ** 2 - cube * TICK ** 3
    at_tick = error0 + np.concatenate(([0.0], np.cumsum(step)[:-1]))

    last = np.full(ticks, TICK - 1, dtype=np.float64)
    last[-1] = samples - TICK * (ticks - 1) - 1
    return at_tick, slope, square, cube, last


def _error(terms, m):
    at_tick, slope, square, cube, _ = terms
    return at_tick + slope * m - square * m ** 2 - cube * m ** 3


def phase_error(freq, rate, accel, phase0=0.0, seconds=SEGMENT_S, coef=None, fs=SAMPLE_RATE):
    """Largest and final error, in cycles, of the NCO phase against the exact
    polynomial phase over every sample of the segment. The largest error of
    each tick's cubic is taken at its ends and at the samples on either side
    of its turning points."""
    terms = _tick_terms(freq, rate, accel, phase0, seconds, coef, fs)
    _, slope, square, cube, last = terms

    # turning points: 3 cube m^2 + 2 square m - slope = 0, in the stable form
    b = 2 * square
    c = -slope
    a = 3 * cube
    disc = np.maximum(b * b - 4 * a * c, 0.0)
    q = -(b + np.copysign(np.sqrt(disc), b)) / 2
    with np.errstate(divide="ignore", invalid="ignore"):
        roots = [np.where(a != 0, q / a, np.nan), np.where(q != 0, c / q, np.nan)]
    candidates = [np.zeros_like(last), last]
    for root in roots:
        root = np.nan_to_num(root, nan=0.0, posinf=0.0, neginf=0.0)
        candidates += [np.clip(np.floor(root), 0, last), np.clip(np.ceil(root), 0, last)]
    worst = max(float(np.abs(_error(terms, m)).max()) for m in candidates)
    final = float(_error(terms, last + 1)[-1])
    return worst, final


def phase_error_every_sample(freq, rate, accel, phase0=0.0, seconds=SEGMENT_S, coef=None,
                             fs=SAMPLE_RATE):
    """As phase_error, evaluating every sample; slow, for short segments."""
    at_tick, slope, square, cube, last = _tick_terms(freq, rate, accel, phase0, seconds, coef, fs)
    offset = np.arange(TICK, dtype=np.float64)
    error = (at_tick[:, None] + slope[:, None] * offset
             - square[:, None] * offset ** 2 - cube * offset ** 3)
    error[-1, int(last[-1]) + 1:] = 0.0
    return float(np.abs(error).max())


# extreme dynamics checked over one segment: (frequency, rate, acceleration)
CARRIER_CASES = [
    (4.1304e6 + 45e3, DOPPLER_RATE_MAX, DOPPLER_ACCEL_MAX),
    (4.1304e6 - 45e3, -DOPPLER_RATE_MAX, -DOPPLER_ACCEL_MAX),
    (58.7e6, DOPPLER_RATE_MAX, -DOPPLER_ACCEL_MAX),
    (-50e3, -DOPPLER_RATE_MAX, DOPPLER_ACCEL_MAX),
]


def code_case(doppler, rate, accel):
    return (CHIP_RATE * (1 + doppler / 1575.42e6), rate / CODE_RATIO, accel / CODE_RATIO)


CODE_CASES = [
    code_case(45e3, DOPPLER_RATE_MAX, DOPPLER_ACCEL_MAX),
    code_case(-45e3, -DOPPLER_RATE_MAX, -DOPPLER_ACCEL_MAX),
    code_case(45e3, DOPPLER_RATE_MAX, -DOPPLER_ACCEL_MAX),
    # acceleration whose a rounds by almost half an LSB, the worst case
    code_case(-45e3, -DOPPLER_RATE_MAX, 2.49 * derive()["a_lsb_hz_s2"] * CODE_RATIO),
]


def main():
    widths = derive()
    print(f"sample rate {SAMPLE_RATE / 1e6:.1f} MHz, model tick {TICK} cycles "
          f"({widths['tick_s'] * 1e6:.3f} us), coefficient LSB 2^-{widths['lsb_exp']} cycle per sample")
    print(f"{'quantity':<10} {'derived':>8} {'spec':>5}  resolution / range")
    print(f"{'rate':<10} {PHASE_BITS:>8} {PHASE_BITS:>5}  LSB {widths['rate_lsb_hz']:.4e} Hz")
    print(f"{'r':<10} {widths['r_bits']:>8} {COEF_BITS:>5}  LSB {widths['r_lsb_hz']:.4e} Hz, "
          f"range 0 to {SAMPLE_RATE / 1e6:.1f} MHz")
    print(f"{'d':<10} {widths['d_bits']:>8} {D_BITS:>5}  LSB {widths['d_lsb_hz_s']:.4e} Hz/s "
          f"(stated {DOPPLER_RATE_RES:g}), range +/-{widths['d_range_hz_s']:.0f} Hz/s "
          f"(stated {DOPPLER_RATE_MAX:g})")
    print(f"{'a':<10} {widths['a_bits']:>8} {A_BITS:>5}  LSB {widths['a_lsb_hz_s2']:.4e} Hz/s^2 "
          f"(stated {DOPPLER_ACCEL_RES:g}), range +/-{widths['a_range_hz_s2']:.2f} Hz/s^2 "
          f"(stated {DOPPLER_ACCEL_MAX:g})")
    print(f"code: the same LSBs in chips; stated {DOPPLER_RATE_MAX / CODE_RATIO:.4f} chip/s^2 "
          f"and {DOPPLER_ACCEL_MAX / CODE_RATIO:.5f} chip/s^3")
    print(f"phase ripple of the held rate within a tick: {widths['ripple_cycles']:.2e} cycle")

    failed = (widths["lsb_exp"] != COEF_BITS or widths["r_bits"] > COEF_BITS
              or widths["d_bits"] > D_BITS or widths["a_bits"] > A_BITS)
    for label, cases, limit in (("carrier", CARRIER_CASES, CARRIER_ERROR_MAX),
                                ("code", CODE_CASES, CODE_ERROR_MAX)):
        for freq, rate, accel in cases:
            worst, final = phase_error(freq, rate, accel, phase0=0.3)
            verdict = "ok" if worst < limit else "FAIL"
            failed |= worst >= limit
            print(f"{label} f {freq:.6e} rate {rate:+.4g} accel {accel:+.4g}: "
                  f"max error {worst:.3e}, end {final:+.3e} (limit {limit}) {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
