# ============================================================================
# conftest.py : import paths for the harness unit checks
# ============================================================================

import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parents[1] / "model"))

# The cocotb tests run under the simulator only.
collect_ignore = ["test_top.py"]
