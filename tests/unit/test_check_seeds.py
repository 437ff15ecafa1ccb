# ============================================================================
# test_check_seeds.py : release rule over the place-and-route seeds
# ============================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_seeds.py"

CORE_LINE = "Info: Max frequency for clock                 '$glbnet$core_clk': {} MHz (PASS at 93.76 MHz)\n"


def seed(tmp_path, number, verdict=None, core="103.73", error=None, log=True):
    folder = tmp_path / "pnr" / f"seed{number}"
    folder.mkdir(parents=True)
    if log:
        text = CORE_LINE.format(core)
        if error:
            text += f"ERROR: {error}\n"
        (folder / "nextpnr.log").write_text(text)
    if verdict is not None:
        (folder / "timing.txt").write_text("clock ...\n" + verdict + "\n")
    return folder


def run(committed, *folders):
    result = subprocess.run([sys.executable, str(SCRIPT), "--committed", committed,
                             *map(str, folders)], capture_output=True, text=True)
    return result.returncode, result.stdout


PASS = "check_timing: pass"
FAIL = "check_timing: FAIL core_clk at 89.49 MHz against 93.75 MHz\ncheck_timing: 1 faults"
MISS = "Max frequency for clock '$glbnet$core_clk': 89.49 MHz (FAIL at 93.76 MHz)"


def test_committed_and_one_other_pass(tmp_path):
    folders = [seed(tmp_path, 1, PASS), seed(tmp_path, 2, PASS),
               seed(tmp_path, 3, error=MISS, core="89.49"), seed(tmp_path, 4, PASS)]
    code, out = run("1", *folders)
    assert code == 0, out
    assert "check_seeds: pass (committed seed 1 and seeds 2, 4 of 2, 3, 4)" in out
    assert "89.49" in out and MISS in out


def test_committed_seed_failing_fails(tmp_path):
    folders = [seed(tmp_path, 1, error=MISS, core="89.49"), seed(tmp_path, 2, PASS)]
    code, out = run("1", *folders)
    assert code == 1
    assert "committed seed 1 fails the sign-off" in out


def test_no_other_seed_passing_fails(tmp_path):
    folders = [seed(tmp_path, 1, PASS), seed(tmp_path, 2, FAIL), seed(tmp_path, 3, log=False)]
    code, out = run("1", *folders)
    assert code == 1
    assert "none of seeds 2, 3 passes" in out
    assert "no nextpnr log" in out


def test_verdict_missing_fails(tmp_path):
    folders = [seed(tmp_path, 1, ""), seed(tmp_path, 2, PASS)]
    code, out = run("1", *folders)
    assert code == 1
    assert "timing.txt has no verdict" in out


def test_committed_seed_not_run_fails(tmp_path):
    folders = [seed(tmp_path, 2, PASS), seed(tmp_path, 3, PASS)]
    code, out = run("1", *folders)
    assert code == 1
    assert "committed seed 1 was not run" in out


def test_log_without_error_or_verdict_fails(tmp_path):
    folders = [seed(tmp_path, 1, PASS), seed(tmp_path, 2)]
    code, out = run("1", *folders)
    assert code == 1
    assert "no sign-off result and no error in the log" in out


def test_routing_figures_and_worst_path_ports_are_listed(tmp_path):
    first = seed(tmp_path, 1, "region crossing: none (port 2)\n" + PASS)
    with open(first / "nextpnr.log", "a") as log:
        log.write("Info:    2791625 |  1217771    1573816 |  162   398 |         0|"
                  "      98.42    4248.09|\nInfo: Router1 time 4248.09s\n")
    second = seed(tmp_path, 2, "region crossing: port 0 -> port 1 -> port 0\n" + PASS)
    with open(second / "nextpnr.log", "a") as log:
        log.write("Info:    2761000 |  1207551    1553427 | 1391   -64 |     18342|"
                  "     210.31    3910.55|\n")
    code, out = run("1", first, second)
    assert code == 0, out
    rows = {line.split()[0]: line for line in out.splitlines()}
    assert rows["1"].split()[2:6] == ["4248", "0", "arcs", "left"]
    assert "none (port 2)" in rows["1"]
    assert rows["2"].split()[2:7] == ["3911", "stopped", "18342", "arcs", "left"]
    assert "port 0 -> port 1 -> port 0" in rows["2"]
