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
FAIL = ("check_timing: FAIL core_clk at 89.49 MHz against its constraint of 93.76 MHz "
        "(target 93.75 MHz)\ncheck_timing: 1 faults")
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


# ----------------------------------------------------------------------------
# Extra seeds and the worst path table
# ----------------------------------------------------------------------------
WORST = ("core_clk worst path: 9.43 ns, 1.66 ns logic, 7.78 ns routing\n"
         "  from ports[1].engine.desc_unit.engine.picks.take_pick_TRELLIS_FF_Q_1\n"
         "  to   ports[1].engine.desc_unit.engine.queue_ready_TRELLIS_FF_Q\n")
LOGIC_BOUND = ("core_clk worst path: 9.90 ns, 5.20 ns logic, 4.70 ns routing\n"
               "  from host_link.core.link_hold_TRELLIS_FF_Q\n"
               "  to   port_fence_done_TRELLIS_FF_Q\n")
CORE_MISS_FAULTS = ("check_timing: FAIL ERROR: Max frequency for clock                 "
                    "'$glbnet$core_clk': 91.20 MHz (FAIL at 93.76 MHz)\n"
                    "check_timing: FAIL core_clk at 91.20 MHz against its constraint of 93.76 MHz "
                    "(target 93.75 MHz)\n"
                    "check_timing: 2 faults")


def run_extra(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def rule_seeds(tmp_path):
    return [seed(tmp_path, number, WORST + "region crossing: none (port 1)\n" + PASS)
            for number in (1, 2)]


def test_worst_path_units_and_cause_are_listed(tmp_path):
    first, second = rule_seeds(tmp_path)
    extra = seed(tmp_path, 5, LOGIC_BOUND + "region crossing: none (no port cell)\n" + PASS)
    code, out = run_extra("--committed", "1", first, second, "--extra", extra)
    assert code == 0, out
    rows = {line.split()[0]: line.split() for line in out.splitlines()}
    assert rows["1"][4:9] == ["port1.desc_unit", "port1.desc_unit", "1.66", "7.78", "routing"]
    assert rows["5"][4:9] == ["host_link", "top", "5.20", "4.70", "logic"]
    assert "check_seeds: pass (committed seed 1 and seeds 2 of 2)" in out


def test_extra_seed_missing_only_core_clk_is_listed(tmp_path):
    first, second = rule_seeds(tmp_path)
    slow = seed(tmp_path, 6, WORST + "region crossing: none (port 1)\n" + CORE_MISS_FAULTS,
                core="91.20")
    code, out = run_extra("--committed", "1", first, second, "--extra", slow)
    assert code == 0, out
    assert "check_seeds: listed seed 6, core_clk 91.20 MHz below 100 MHz" in out
    assert "pass but for core_clk" in out


def test_extra_seed_missing_another_clock_is_listed_beside_the_rule(tmp_path):
    first, second = rule_seeds(tmp_path)
    faults = CORE_MISS_FAULTS.replace(
        "check_timing: 2 faults",
        "check_timing: FAIL eth_tx_clk at 120.00 MHz against its constraint of 125.00 MHz "
        "(target 125.00 MHz)\ncheck_timing: 3 faults")
    bad = seed(tmp_path, 7, WORST + "region crossing: none (port 1)\n" + faults, core="91.20")
    code, out = run_extra("--committed", "1", first, second, "--extra", bad)
    assert code == 0, out
    assert "check_seeds: listed extra seed 7: eth_tx_clk at 120.00 MHz" in out
    assert "check_seeds: pass (committed seed 1 and seeds 2 of 2)" in out
    code, out = run_extra("--extra", bad)
    assert code == 1
    assert "check_seeds: FAIL extra seed 7: eth_tx_clk at 120.00 MHz" in out


def test_extra_seed_stopped_at_the_limit_fails(tmp_path):
    folder = seed(tmp_path, 5, core="73.99")
    (folder / "stopped.txt").write_text("stopped at the wall-clock limit of 5400 s\n")
    code, out = run_extra("--extra", folder)
    assert code == 1
    assert "check_seeds: FAIL extra seed 5: stopped at the wall-clock limit of 5400 s" in out


def test_extra_seed_with_hold_fault_fails(tmp_path):
    bad = seed(tmp_path, 8, WORST + "region crossing: none (port 1)\n"
               "check_timing: FAIL 3 hold/min-delay violations reported\ncheck_timing: 1 faults")
    code, out = run_extra("--extra", bad)
    assert code == 1
    assert "check_seeds: FAIL extra seed 8: 3 hold/min-delay violations reported" in out


def test_extra_seed_crossing_port_regions_fails(tmp_path):
    bad = seed(tmp_path, 5, WORST + "region crossing: port 0 -> port 1\n" + PASS)
    code, out = run_extra("--extra", bad)
    assert code == 1
    assert "extra seed 5: worst core_clk path crosses port regions: port 0 -> port 1" in out


def test_extra_seed_without_result_fails(tmp_path):
    code, out = run_extra("--extra", seed(tmp_path, 5, core="73.99"))
    assert code == 1
    assert "extra seed 5: no sign-off result and no error in the log" in out
    assert "listed seed 5" not in out


def test_fault_count_that_does_not_match_fails(tmp_path):
    bad = seed(tmp_path, 5, WORST + "region crossing: none (port 1)\n"
               + CORE_MISS_FAULTS.replace("2 faults", "3 faults"))
    code, out = run_extra("--extra", bad)
    assert code == 1
    assert "extra seed 5:" in out


def test_committed_seed_below_aim_is_noted(tmp_path):
    first = seed(tmp_path, 1, WORST + "region crossing: none (port 1)\n" + PASS, core="101.50")
    second = seed(tmp_path, 2, WORST + "region crossing: none (port 1)\n" + PASS)
    code, out = run_extra("--committed", "1", first, second)
    assert code == 0, out
    assert "check_seeds: note committed seed 1, core_clk 101.50 MHz below the aim of 103 MHz" in out


def test_rule_folders_need_the_committed_seed(tmp_path):
    code, out = run_extra(seed(tmp_path, 1, PASS))
    assert code == 1
    assert "the release rule needs --committed" in out
