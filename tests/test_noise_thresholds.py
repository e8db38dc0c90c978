"""Sanity rules for the simulated transfer curves, on made-up curves."""
import importlib.util
import math
import pathlib

import numpy

ROOT = pathlib.Path(__file__).resolve().parent.parent
SPEC = importlib.util.spec_from_file_location("noise_thresholds", ROOT / "scripts" / "noise_thresholds.py")
noise_thresholds = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(noise_thresholds)

VDD = 0.7
WIDTH = 0.05
SWEEP = numpy.arange(0, VDD + 1e-9, 0.0025)


def inverter(sweep, centre=VDD / 2):
    return VDD / 2 * (1 - numpy.tanh((sweep - centre) / WIDTH))


def test_good_curve_passes():
    response = inverter(SWEEP)
    assert noise_thresholds.curve_error(SWEEP, response, VDD) is None

    # |gain| = VDD / (2 WIDTH) / cosh^2, which is 1 at this distance below the centre
    expected = VDD / 2 - WIDTH * math.acosh(math.sqrt(VDD / (2 * WIDTH)))
    assert math.isclose(noise_thresholds.unity_gain(SWEEP, response, VDD), expected, abs_tol=2e-3)

    # falling sweep: the first unity-gain point is above the centre
    down = SWEEP[::-1]
    high = noise_thresholds.unity_gain(down, inverter(down), VDD)
    assert math.isclose(high, VDD - expected, abs_tol=2e-3)


def test_curve_stuck_below_half_is_rejected():
    # an output held at 50 mV, as the solver once returned
    response = numpy.full_like(SWEEP, 0.05)
    assert "crosses VDD/2 0 times" in noise_thresholds.curve_error(SWEEP, response, VDD)
    assert noise_thresholds.unity_gain(SWEEP, response, VDD) is None


def test_curve_outside_the_rails_is_rejected():
    response = inverter(SWEEP)
    response[10] = VDD + 0.05
    assert "leaves the rails" in noise_thresholds.curve_error(SWEEP, response, VDD)
    response = inverter(SWEEP) - 0.03
    assert "leaves the rails" in noise_thresholds.curve_error(SWEEP, response, VDD)


def test_curve_with_two_crossings_is_rejected():
    response = numpy.where(SWEEP < 0.5, inverter(SWEEP, 0.25), VDD - inverter(SWEEP, 0.6))
    assert "crosses VDD/2 2 times" in noise_thresholds.curve_error(SWEEP, response, VDD)


def test_curve_starting_at_high_gain_has_no_threshold():
    # the branch through VDD/2 reaches back to the start of the sweep, which once gave a high-side value of VDD
    sweep = SWEEP[SWEEP > 0.3]
    response = inverter(sweep)
    assert noise_thresholds.curve_error(sweep, response, VDD) is None
    assert noise_thresholds.unity_gain(sweep, response, VDD) is None
