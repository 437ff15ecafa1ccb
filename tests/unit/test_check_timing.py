# ============================================================================
# test_check_timing.py : routing figures and worst-path ports of the sign-off
# ============================================================================

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_timing.py"

# ----------------------------------------------------------------------------
# Stand-in run
# ----------------------------------------------------------------------------
NETS = ["$glbnet$clk_ref", "$glbnet$link_rx_clk", "$glbnet$host_link.link_tx_clk",
        "$glbnet$core_clk", "$glbnet$eth_tx_clk"] + \
       [f"$glbnet$eth_rxc[{port}]$TRELLIS_IO_IN" for port in range(4)]

ROUTER1 = """Info: Routing..
Info:            |   (re-)routed arcs  |   delta    | remaining|       time spent     |
Info:    IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
Info:       1000 |       96        903 |   96   903 |    531918|       0.62       0.62|
Info:    2761000 |  1207551    1553427 | 1391   -64 |     18342|     210.31    3910.55|
Info:    2791625 |  1217771    1573816 |  162   398 |         0|      98.42    4248.09|
Info: Routing complete.
Info: Router1 time 4248.09s
"""

ROUTER2 = """Info: Routing..
Info:     iter=1 wires=861234 overused=52572 overuse=80122 archfail=NA
Info:     iter=2 wires=853001 overused=1675 overuse=1790 archfail=NA
Info:     iter=3 wires=851472 overused=0 overuse=0 archfail=NA
Info: Routing complete.
Info: Router2 time 1311.50s
"""


def step(kind, cell, delay, to=None):
    return {"type": kind, "delay": delay, "from": {"cell": cell, "port": "Q", "loc": [1, 1]},
            "to": {"cell": to or cell, "port": "A", "loc": [2, 2]}}


def core_path(*cells):
    steps = [step("clk-to-q", cells[0], 0.5)]
    for source, sink in zip(cells, cells[1:]):
        steps.append(step("routing", source, 2.0, sink))
        steps.append(step("logic", sink, 0.4))
    steps.append(step("setup", cells[-1], 0.1))
    return {"from": "posedge $glbnet$core_clk", "to": "posedge $glbnet$core_clk", "path": steps}


SAME_PORT = core_path("ports[0].engine.split_unit.cut_TRELLIS_FF_Q",
                      "ports[0].engine.split_unit.cut_LUT4_Z",
                      "ports[0].engine.split_unit.length_TRELLIS_FF_Q")
ACROSS = core_path("ports[0].engine.split_unit.cut_TRELLIS_FF_Q",
                   "ports[1].engine.desc_unit.moderator.timer_LUT4_Z",
                   "ports[0].engine.desc_unit.engine.reads.count_LUT4_Z",
                   "ports[0].engine.split_unit.length_TRELLIS_FF_Q")


def write_run(tmp_path, routing=ROUTER1, paths=(SAME_PORT,), finished=True):
    log = "Info: Max frequency for clock '$glbnet$core_clk': 98.41 MHz (PASS at 93.76 MHz)\n"
    log += routing
    if finished:
        log += "Info: Program finished normally.\n"
    fmax = {net: {"achieved": 200.0, "constraint": 200.0} for net in NETS}
    fmax["$glbnet$clk_ref"] = {"achieved": 114.47, "constraint": 25.0}
    fmax["$glbnet$core_clk"] = {"achieved": 98.41, "constraint": 93.76}
    for net in NETS[1:3]:
        fmax[net] = {"achieved": 181.98, "constraint": 150.01}
    for net in NETS[4:]:
        fmax[net] = {"achieved": 170.97, "constraint": 125.0}
    (tmp_path / "nextpnr.log").write_text(log)
    (tmp_path / "report.json").write_text(json.dumps({"fmax": fmax, "critical_paths": list(paths)}))
    (tmp_path / "command.txt").write_text("nextpnr-ecp5 --85k --package CABGA381 --speed 8\n")
    return [tmp_path / name for name in ("report.json", "nextpnr.log", "command.txt")]


def run(files):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, files)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def test_run_inside_one_port_passes(tmp_path):
    code, out = run(write_run(tmp_path))
    assert code == 0, out
    assert "routing: router1, 4248 s, 0 arcs left at the end of routing" in out
    assert "core_clk worst path: 5.40 ns, 1.40 ns logic, 4.00 ns routing" in out
    assert "region crossing: none (port 0)" in out


def test_path_through_another_port_is_named(tmp_path):
    code, out = run(write_run(tmp_path, paths=(ACROSS,)))
    assert code == 0, out
    assert "region crossing: port 0 -> port 1 -> port 0" in out
    assert "to   ports[0].engine.split_unit.length_TRELLIS_FF_Q" in out


def test_router2_overuse_is_read(tmp_path):
    code, out = run(write_run(tmp_path, routing=ROUTER2))
    assert code == 0, out
    assert "routing: router2, 1312 s, 0 overused wires at the end of routing" in out


def test_missing_router_lines_fail(tmp_path):
    code, out = run(write_run(tmp_path, routing="Info: Routing complete.\n"))
    assert code == 1
    assert "check_timing: FAIL log has no router progress line" in out


def test_router2_without_time_fails(tmp_path):
    code, out = run(write_run(tmp_path, routing=ROUTER2.replace("Info: Router2 time 1311.50s\n", "")))
    assert code == 1
    assert "check_timing: FAIL log has no router time line" in out


def test_stopped_router1_fails_with_its_last_figures(tmp_path):
    stopped = "\n".join(ROUTER1.splitlines()[:5]) + "\n"
    code, out = run(write_run(tmp_path, routing=stopped, finished=False))
    assert code == 1
    assert "routing: router1, 3911 s, 18342 arcs left at the end of routing" in out
    assert "check_timing: FAIL router1 did not finish" in out


def test_report_without_core_path_fails(tmp_path):
    code, out = run(write_run(tmp_path, paths=()))
    assert code == 1
    assert "check_timing: FAIL report has no core_clk to core_clk path" in out


def test_unreadable_core_path_fails(tmp_path):
    broken = {"from": "posedge $glbnet$core_clk", "to": "posedge $glbnet$core_clk", "path": []}
    code, out = run(write_run(tmp_path, paths=(broken,)))
    assert code == 1
    assert "check_timing: FAIL core_clk path cannot be read" in out


def with_core_clock(files, achieved, constraint):
    report = json.loads(files[0].read_text())
    report["fmax"]["$glbnet$core_clk"] = {"achieved": achieved, "constraint": constraint}
    files[0].write_text(json.dumps(report))
    return files


def test_overconstrained_clock_names_constraint_and_target(tmp_path):
    files = with_core_clock(write_run(tmp_path), achieved=100.12, constraint=103.0)
    code, out = run(files)
    assert code == 1
    assert ("check_timing: FAIL core_clk at 100.12 MHz against its constraint of 103.00 MHz "
            "(target 93.75 MHz)") in out


def test_clock_constrained_below_target_fails(tmp_path):
    files = with_core_clock(write_run(tmp_path), achieved=98.41, constraint=90.0)
    code, out = run(files)
    assert code == 1
    assert "check_timing: FAIL core_clk constrained at 90.00 MHz, below its target of 93.75 MHz" in out
    assert "against its constraint" not in out
