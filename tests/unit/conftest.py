# ============================================================================
# conftest.py : model path and wall-clock limit
# ============================================================================

import signal
import sys
from pathlib import Path

import pytest

MODEL_DIR = Path(__file__).resolve().parents[2] / "model"
sys.path.insert(0, str(MODEL_DIR))


# ----------------------------------------------------------------------------
# Time limit
# ----------------------------------------------------------------------------

class TimeLimit(Exception):
    pass


def _expire(signum, frame):
    raise TimeLimit("model did not finish within its time limit")


@pytest.fixture
def time_limit():
    """Call time_limit(seconds, function, *args) to run with a wall-clock limit.

    A model run that never ends (an undetected chain loop, a replay that never
    stops) must fail rather than hang the suite.
    """

    def run(seconds, function, *args, **kwargs):
        previous = signal.signal(signal.SIGALRM, _expire)
        signal.setitimer(signal.ITIMER_REAL, seconds)
        try:
            return function(*args, **kwargs)
        finally:
            signal.setitimer(signal.ITIMER_REAL, 0)
            signal.signal(signal.SIGALRM, previous)

    return run
