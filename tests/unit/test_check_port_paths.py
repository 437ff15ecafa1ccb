# ============================================================================
# test_check_port_paths.py : gate paths between the port engines
# ============================================================================

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_port_paths.py"


# ----------------------------------------------------------------------------
# Stand-in netlist: four engines, each with one input and one output bit
# ----------------------------------------------------------------------------
def engine(port):
    return {"type": f"port_engine$rnic_top.ports[{port}].engine",
            "port_directions": {"link_up": "input", "protocol_error": "output"},
            "connections": {"link_up": [10 + port], "protocol_error": [20 + port]}}


def cell(kind, inputs, outputs):
    return {"type": kind,
            "port_directions": {**{pin: "input" for pin in inputs},
                                **{pin: "output" for pin in outputs}},
            "connections": {**inputs, **outputs}}


def netlist(tmp_path, extra, ports=range(4)):
    cells = {f"ports[{port}].engine": engine(port) for port in ports}
    cells.update(extra)
    path = tmp_path / "rnic_top.json"
    path.write_text(json.dumps({"modules": {"rnic_top": {"cells": cells}}}))
    return path


def run(path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)
    return result.returncode, result.stdout


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def test_registered_path_between_ports_passes(tmp_path):
    extra = {"error_or": cell("LUT4", {"A": [20], "B": [21], "C": ["0"], "D": ["0"]}, {"Z": [30]}),
             "error_q": cell("TRELLIS_FF", {"DI": [30], "CLK": [1]}, {"Q": [31]}),
             "fanout": cell("LUT4", {"A": [31], "B": ["0"], "C": ["0"], "D": ["0"]}, {"Z": [11]})}
    code, out = run(netlist(tmp_path, extra))
    assert code == 0, out
    assert "check_port_paths: 4 port engines, 0 gate paths between them" in out


def test_gate_back_into_its_own_port_passes(tmp_path):
    extra = {"loop": cell("LUT4", {"A": [22], "B": ["1"], "C": ["0"], "D": ["0"]}, {"Z": [12]})}
    code, out = run(netlist(tmp_path, extra))
    assert code == 0, out


def test_gate_path_into_another_port_fails(tmp_path):
    extra = {"error_or": cell("LUT4", {"A": [20], "B": [21], "C": ["0"], "D": ["0"]}, {"Z": [30]}),
             "carry": cell("CCU2C", {"A0": [30], "CIN": ["0"]}, {"S0": [11], "COUT": [32]})}
    code, out = run(netlist(tmp_path, extra))
    assert code == 1
    assert "FAIL gate path from ports[0].engine.protocol_error to ports[1].engine.link_up" in out
    assert "ports[1].engine.protocol_error to ports[1]" not in out


def test_direct_net_between_ports_fails(tmp_path):
    path = netlist(tmp_path, {})
    data = json.loads(path.read_text())
    data["modules"]["rnic_top"]["cells"]["ports[3].engine"]["connections"]["link_up"] = [22]
    path.write_text(json.dumps(data))
    code, out = run(path)
    assert code == 1
    assert "gate path from ports[2].engine.protocol_error to ports[3].engine.link_up" in out


def test_lut_ram_write_side_ends_the_path(tmp_path):
    extra = {"ram": cell("TRELLIS_DPR16X4", {"DI": [20], "WAD": ["0"], "RAD": ["0"], "WCK": [1]},
                         {"DO": [13]})}
    code, out = run(netlist(tmp_path, extra))
    assert code == 0, out
    extra["ram"]["connections"]["RAD"] = [20]
    code, out = run(netlist(tmp_path, extra))
    assert code == 1
    assert "ports[0].engine.protocol_error to ports[3].engine.link_up" in out


def test_flattened_netlist_fails(tmp_path):
    code, out = run(netlist(tmp_path, {}, ports=range(3)))
    assert code == 1
    assert "FAIL found port engines" in out


def test_unknown_cell_type_fails(tmp_path):
    extra = {"mystery": cell("L6MUX21", {"D0": [20]}, {"Z": [11]})}
    code, out = run(netlist(tmp_path, extra))
    assert code == 1
    assert "cell mystery of type L6MUX21 is not known to the check" in out


def test_missing_netlist_fails(tmp_path):
    code, out = run(tmp_path / "none.json")
    assert code == 1
    assert "cannot read" in out
