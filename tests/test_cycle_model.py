"""The cycle model against s_axis_tready counts measured on the RTL bench."""

import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import cycle_model  # noqa: E402

CASES = ROOT / "tests" / "cases"


# (input side, reference depth, alternate depth, case, tready-low cycles of the RTL bench), all measured
# with the 32-beat output FIFO of that time
RTL_POINTS = [
    (cycle_model.FREE_TWO, 4, 4, "workload", 170),
    (cycle_model.FREE_TWO, 8, 6, "workload", 0),
    (cycle_model.CREDITS, 6, 5, "exposure_order", 3),
    (cycle_model.CREDITS, 7, 6, "workload", 0),
]


@pytest.mark.parametrize("side, reference, alternate, case, low", RTL_POINTS)
def test_tready_low_matches_rtl(side, reference, alternate, case, low):
    config = cycle_model.Config(reference, alternate, side.reserved_words, side.input_register, fifo_beats=32,
                                credits=side.credits)
    result = cycle_model.simulate(config, cycle_model.bench_case(CASES / case))
    assert result.finished
    assert not result.overflow
    assert result.tready_low_cycles == low


# (output FIFO beats, alternate depth, cycles per block of the RTL bench's workload)
RATE_POINTS = [
    (32, 7, 119),
    (24, 6, 121),
]


@pytest.mark.parametrize("beats, alternate, rate", RATE_POINTS)
def test_workload_block_rate_matches_rtl(beats, alternate, rate):
    config = cycle_model.Config(alternate_depth=alternate, fifo_beats=beats)
    result = cycle_model.simulate(config, cycle_model.bench_case(CASES / "workload"))
    assert result.tready_low_cycles == 0
    assert -(-(result.record_cycles[-1] - result.record_cycles[8]) // (len(result.record_cycles) - 9)) == rate
