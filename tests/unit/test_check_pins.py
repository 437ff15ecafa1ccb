# ============================================================================
# test_check_pins.py : pin plan check on the real and bad LPFs
# ============================================================================

import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "check_pins.py")
LPF = os.path.join(ROOT, "constraints", "rnic_top.lpf")
CASES = os.path.join(ROOT, "tests", "cases", "pins")

sys.path.insert(0, os.path.join(ROOT, "scripts"))
import check_pins  # noqa: E402


def run(*args, env=None):
    result = subprocess.run([sys.executable, SCRIPT, *args], capture_output=True, text=True,
                            env=env)
    faults = [line for line in result.stderr.splitlines() if line.startswith("FAIL ")]
    return result, faults


def write_netlist(path, ports):
    body = {"modules": {"rnic_top": {"ports": {}}}}
    next_bit = 2
    for name, (direction, width) in ports.items():
        body["modules"]["rnic_top"]["ports"][name] = {
            "direction": direction, "bits": list(range(next_bit, next_bit + width))}
        next_bit += width
    path.write_text(json.dumps(body))
    return str(path)


# ----------------------------------------------------------------------------
# Real pin plan
# ----------------------------------------------------------------------------
def test_real_lpf_passes():
    result, faults = run(LPF)
    assert result.returncode == 0, result.stderr
    assert faults == []
    assert "Total pins used: 113 of 205" in result.stdout
    assert "check_pins: pass" in result.stdout


def test_real_lpf_passes_against_netlist(tmp_path):
    netlist = write_netlist(tmp_path / "rnic_top.json", check_pins.TOP_PORTS)
    result, faults = run(LPF, "--netlist", netlist)
    assert result.returncode == 0, result.stderr
    assert faults == []


def test_pin_table_is_current(tmp_path):
    output = tmp_path / "pinout_table.rst"
    subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "pin_table.py"),
                    "--output", str(output)], check=True)
    with open(os.path.join(ROOT, "doc", "pinout_table.rst")) as handle:
        assert output.read_text() == handle.read()


# ----------------------------------------------------------------------------
# Bad LPFs, one broken rule each unless listed
# ----------------------------------------------------------------------------
BAD_CASES = {
    "bad_33v_bank6.lpf": [
        "link_rx_data_p[11] on P1 (bank 6, PIO A) is LVCMOS33, a 3.3 V standard on the left side"],
    "bad_lvds_out_b_pin.lpf": [
        "LVDS output link_tx_clk_p on K17 (bank 2, PIO B) needs an A pin of bank 2, 3, 6 or 7"],
    "bad_lvds_out_c_pin.lpf": [
        "LVDS output link_tx_clk_p on D20 (bank 2, PIO C) needs an A pin of bank 2, 3, 6 or 7"],
    "bad_lvds_in_b_pin.lpf": [
        "LVDS link_rx_data_p[11] on P2 (bank 6, PIO B) needs an A or C pin"],
    "bad_clock_site.lpf": [
        "clock input eth_rxc[0] on E1 (bank 7, PIO D) is not on a PCLKT or GPLL input pin"],
    "bad_duplicate_pin.lpf": [
        "pin E1 is used by eth_rxd[0] and eth_rxd[1]"],
    "bad_duplicate_complement.lpf": [
        "pin G1 is used by eth_rxd[0] and link_rx_clk_p (complement)"],
    "bad_unknown_pin.lpf": [
        "eth_txd[3] on A1, which is not a user pin of CABGA381"],
    "bad_unparsed.lpf": [
        "bad_unparsed.lpf:12: cannot parse 'USE PRIMARY NET \"clk_ref\"'"],
    "bad_mixed_vccio.lpf": [
        "bank 1 mixes VCCIO 2.5 V (led_n[3]) and 3.3 V"],
    "bad_missing_iotype.lpf": [
        "eth_mdio[1] has a LOCATE but no IO_TYPE"],
    "bad_frequency.lpf": [
        "FREQUENCY does not belong in the pin plan"],
    # The unclosed statement is lost, so its port also lacks an IO_TYPE
    "bad_unterminated.lpf": [
        "statement not closed by ';'",
        "flash_dq[3] has a LOCATE but no IO_TYPE"],
    # A misspelt port is unknown, and the real one is left unconstrained
    "bad_unknown_port.lpf": [
        "eth_rxdd[0] is not a port of rnic_top",
        "port eth_rxd[0] of rnic_top has no LOCATE or IO_TYPE"],
}


def test_every_case_is_listed():
    on_disk = {name for name in os.listdir(CASES) if name.endswith(".lpf")}
    assert on_disk == set(BAD_CASES)


@pytest.mark.parametrize("case", sorted(BAD_CASES))
def test_bad_case_fails(case):
    result, faults = run(os.path.join(CASES, case))
    assert result.returncode == 1
    expected = BAD_CASES[case]
    assert len(faults) == len(expected), faults
    for message in expected:
        assert any(message in fault for fault in faults), (message, faults)


# ----------------------------------------------------------------------------
# Missing inputs and netlist checks
# ----------------------------------------------------------------------------
def test_missing_iodb_fails(tmp_path):
    result, _ = run(LPF, "--iodb", str(tmp_path / "iodb.json"))
    assert result.returncode == 1
    assert "cannot read device database" in result.stderr


def test_trellis_db_variable_is_used(tmp_path):
    env = dict(os.environ, TRELLIS_DB=str(tmp_path))
    result, _ = run(LPF, env=env)
    assert result.returncode == 1
    assert str(tmp_path / "ECP5" / "LFE5U-85F" / "iodb.json") in result.stderr


def test_missing_package_fails(tmp_path):
    iodb = tmp_path / "iodb.json"
    iodb.write_text(json.dumps({"packages": {"CABGA554": {}}, "pio_metadata": []}))
    result, _ = run(LPF, "--iodb", str(iodb))
    assert result.returncode == 1
    assert "package CABGA381 is not in" in result.stderr


def test_missing_lpf_fails(tmp_path):
    result, _ = run(str(tmp_path / "none.lpf"))
    assert result.returncode == 1
    assert "cannot read LPF" in result.stderr


def test_netlist_port_without_pin_fails(tmp_path):
    ports = dict(check_pins.TOP_PORTS, eth_spare=("output", 2))
    netlist = write_netlist(tmp_path / "rnic_top.json", ports)
    result, faults = run(LPF, "--netlist", netlist)
    assert result.returncode == 1
    assert len(faults) == 2
    assert any("port eth_spare[0] of rnic_top has no LOCATE or IO_TYPE" in f for f in faults)
    assert any("port eth_spare[1] of rnic_top has no LOCATE or IO_TYPE" in f for f in faults)


def test_netlist_without_top_fails(tmp_path):
    netlist = tmp_path / "other.json"
    netlist.write_text(json.dumps({"modules": {"other": {"ports": {}}}}))
    result, _ = run(LPF, "--netlist", str(netlist))
    assert result.returncode == 1
    assert "module rnic_top is not in netlist" in result.stderr


def test_netlist_direction_drives_lvds_rule(tmp_path):
    ports = dict(check_pins.TOP_PORTS, link_rx_data_p=("output", 12))
    netlist = write_netlist(tmp_path / "rnic_top.json", ports)
    result, faults = run(LPF, "--netlist", netlist)
    assert result.returncode == 1
    assert len(faults) == 6, faults
    assert any("LVDS output link_rx_data_p[0] on J3 (bank 6, PIO C)" in f for f in faults)
