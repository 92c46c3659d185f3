# ----------------------------------------------------------------------
# test_b0_round.py
# The B0 round's rule that takes back a round that left the layout worse
# ----------------------------------------------------------------------

# The figures are those of the top's B0 rounds on runs 43 and 44 (runs/eco_b0.rst,
# section 7), as eco/b0_report.tcl writes them.

import argparse
import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(__file__))
import b0  # noqa: E402

ARGS = argparse.Namespace(max_slew=110.0)


def before(slew, over, hold_missed=0, setup=14.36):
    return {"before_slew_worst_ps": str(slew), "before_slew_over_limit": str(over),
            "before_hold_ends_missed": str(hold_missed), "before_setup_ps": str(setup)}


def after(slew, over, hold_missed=0, setup=14.36):
    return {"after_slew_worst_ps": str(slew), "after_slew_over_limit": str(over),
            "after_hold_ends_missed": str(hold_missed), "after_setup_ps": str(setup)}


def test_run_43_first_round_is_taken_back():
    reason = b0.worse(before(111.2, 3), after(143.6, 6), ARGS)
    assert reason is not None
    assert "pins over 110 ps rose from 3 to 6" in reason
    assert "worst pin rose from 111.2 to 143.6 ps" in reason


def test_run_44_first_round_is_kept():
    assert b0.worse(before(113.9, 2, setup=16.37), after(109.9, 0, setup=16.37), ARGS) is None


def test_worst_pin_under_the_limit_may_rise():
    assert b0.worse(before(98.0, 0), after(105.0, 0), ARGS) is None


def test_worst_pin_over_the_limit_may_not_rise():
    assert "worst pin rose" in b0.worse(before(120.0, 2), after(121.0, 2), ARGS)


def test_new_hold_misses_take_a_round_back():
    assert "hold ends under 0 rose from 0 to 2" in b0.worse(before(105.0, 0), after(104.0, 0, hold_missed=2), ARGS)


def test_setup_under_zero_takes_a_round_back():
    assert "setup fell" in b0.worse(before(105.0, 0, setup=2.0), after(104.0, 0, setup=-0.5), ARGS)


def test_a_missing_figure_stops_the_round():
    with pytest.raises(SystemExit):
        b0.worse({}, after(104.0, 0), ARGS)
