# Model dynamics and coefficient widths

import pytest

import dynamics
import olc_model as model


def test_derived_widths():
    widths = dynamics.derive()
    print(widths)
    assert widths["lsb_exp"] == model.COEF_BITS == 68
    assert widths["r_bits"] == model.COEF_BITS
    assert widths["d_bits"] <= model.D_BITS
    assert widths["a_bits"] <= model.A_BITS
    assert widths["d_lsb_hz_s"] <= dynamics.DOPPLER_RATE_RES
    assert widths["a_lsb_hz_s2"] <= dynamics.DOPPLER_ACCEL_RES
    assert widths["d_range_hz_s"] >= dynamics.DOPPLER_RATE_MAX + dynamics.DOPPLER_ACCEL_MAX
    assert widths["a_range_hz_s2"] >= dynamics.DOPPLER_ACCEL_MAX


def test_tick_rates_rounding():
    assert model.tick_rates(1 << 27, 0, 0, 1) == [1]
    assert model.tick_rates((1 << 27) - 1, 0, 0, 1) == [0]
    # negative steps wrap modulo 2^68, the rate modulo 2^40
    assert model.tick_rates(0, -(1 << 28), 0, 3) == [0, (1 << 40) - 1, (1 << 40) - 2]
    assert model.tick_rates(0, 0, 1 << 28, 4) == [0, 0, 1, 3]


@pytest.mark.parametrize("freq, rate, accel", dynamics.CARRIER_CASES)
def test_carrier_phase_error(freq, rate, accel):
    worst, final = dynamics.phase_error(freq, rate, accel, phase0=0.3)
    print(f"carrier {freq:.6e} Hz {rate:+g} Hz/s {accel:+g} Hz/s^2: "
          f"max {worst:.3e} cycle, end {final:+.3e}")
    assert worst < dynamics.CARRIER_ERROR_MAX


@pytest.mark.parametrize("freq, rate, accel", dynamics.CODE_CASES)
def test_code_phase_error(freq, rate, accel):
    worst, final = dynamics.phase_error(freq, rate, accel, phase0=0.7)
    print(f"code {freq:.6e} chip/s {rate:+g} chip/s^2 {accel:+g} chip/s^3: "
          f"max {worst:.3e} chip, end {final:+.3e}")
    assert worst < dynamics.CODE_ERROR_MAX


def test_largest_error_matches_every_sample():
    for freq, rate, accel in dynamics.CARRIER_CASES[:2] + dynamics.CODE_CASES[-1:]:
        worst, _ = dynamics.phase_error(freq, rate, accel, phase0=0.1, seconds=0.02)
        exhaustive = dynamics.phase_error_every_sample(freq, rate, accel, phase0=0.1, seconds=0.02)
        assert worst == pytest.approx(exhaustive, rel=1e-9, abs=1e-15)


def test_error_check_fails_without_acceleration():
    # dropping a at 20 Hz/s^2 leaves about 20 / 6 cycles after 1 s
    freq, rate, accel = dynamics.CARRIER_CASES[0]
    r, d, _ = dynamics.coefficients(freq, rate, accel)
    worst, _ = dynamics.phase_error(freq, rate, accel, coef=(r, d, 0))
    print(f"a forced to 0: max error {worst:.3f} cycle")
    assert worst > dynamics.CARRIER_ERROR_MAX


def test_coefficients_fit_their_fields():
    r, d, a = dynamics.coefficients(dynamics.SAMPLE_RATE * 0.999, 3000.0, 21.0)
    assert 0 <= r < 1 << model.COEF_BITS
    with pytest.raises(ValueError):
        dynamics.coefficients(1e6, 4000.0, 0.0)
    with pytest.raises(ValueError):
        dynamics.coefficients(1e6, 0.0, 25.0)
