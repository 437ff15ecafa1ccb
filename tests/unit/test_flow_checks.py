# ============================================================================
# test_flow_checks.py : SDC period and device flag checks
# ============================================================================

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CLOCKS = ROOT / "scripts" / "check_clocks.py"
FLOW = ROOT / "scripts" / "check_flow.py"
SPEC = ROOT / "doc" / "specification.rst"
SDC = ROOT / "constraints" / "rnic_top.sdc"
MAKEFILE = ROOT / "Makefile"
SYNTH = ROOT / "scripts" / "synth.tcl"


def run(script, *args):
    result = subprocess.run([sys.executable, str(script), *map(str, args)], capture_output=True,
                            text=True)
    faults = [line[5:] for line in result.stderr.splitlines() if line.startswith("FAIL ")]
    return result, faults


def edited(tmp_path, source, old, new, name=None):
    text = source.read_text()
    assert old in text
    path = tmp_path / (name or source.name)
    path.write_text(text.replace(old, new, 1))
    return path


# ----------------------------------------------------------------------------
# Clock periods
# ----------------------------------------------------------------------------
def test_real_sdc_passes():
    result, faults = run(CLOCKS, "--spec", SPEC, SDC)
    assert result.returncode == 0, result.stderr
    assert faults == []
    assert "check_clocks: pass" in result.stdout


@pytest.mark.parametrize("old,new,message", [
    ("-period 8.000  -name eth_rx_clk2", "-period 10.000 -name eth_rx_clk2",
     "eth_rx_clk2 has period 10.000 ns, the specification's 125 MHz needs 8.000 ns"),
    ("-period 3.333 ", "-period 3.400 ", "link_rx_eclk has period 3.400 ns"),
    ("-name eth_rx_clk3 ", "-name eth_rx_clk9 ", "clock eth_rx_clk9 is not in the specification"),
    ("-name eth_rx_clk3 ", "-name eth_rx_clk1 ", "clock eth_rx_clk1 constrained twice"),
    ("create_clock -period 40.000", "create_clock -period 40.000 -waveform {0 20}",
     "cannot parse"),
    ("create_clock -period 40.000", "set_clock_uncertainty 0.1\ncreate_clock -period 40.000",
     "cannot parse 'set_clock_uncertainty 0.1'"),
])
def test_bad_sdc_fails(tmp_path, old, new, message):
    result, faults = run(CLOCKS, "--spec", SPEC, edited(tmp_path, SDC, old, new))
    assert result.returncode == 1
    assert any(message in fault for fault in faults), faults


def test_missing_clock_fails(tmp_path):
    text = "".join(line for line in SDC.read_text().splitlines(True) if "eth_rx_clk0" not in line)
    path = tmp_path / "rnic_top.sdc"
    path.write_text(text)
    result, faults = run(CLOCKS, "--spec", SPEC, path)
    assert result.returncode == 1
    assert any("clock eth_rx_clk0" in fault and "has no create_clock" in fault for fault in faults)


def test_spec_without_clock_table_fails(tmp_path):
    spec = edited(tmp_path, SPEC, "Clock              Rate", "Domain             Rate")
    result, _ = run(CLOCKS, "--spec", spec, SDC)
    assert result.returncode == 1
    assert "no table with a Clock and a Rate column" in result.stderr


def test_unparsed_clock_row_fails(tmp_path):
    spec = edited(tmp_path, SPEC, "93.75 MHz", "93.75 kHz")
    result, _ = run(CLOCKS, "--spec", spec, SDC)
    assert result.returncode == 1
    assert "cannot parse clock row" in result.stderr


def test_missing_sdc_fails(tmp_path):
    result, _ = run(CLOCKS, "--spec", SPEC, tmp_path / "none.sdc")
    assert result.returncode == 1
    assert "cannot read SDC" in result.stderr


# ----------------------------------------------------------------------------
# Device flags
# ----------------------------------------------------------------------------
def test_real_flow_passes():
    result, faults = run(FLOW, "--spec", SPEC, MAKEFILE, SYNTH)
    assert result.returncode == 0, result.stderr
    assert faults == []
    assert "Device LFE5U-85F-8BG381: --85k --package CABGA381 --speed 8" in result.stdout


@pytest.mark.parametrize("old,new,message", [
    ("--85k", "--45k", "device size is --45k, the specification's device needs --85k"),
    ("--package CABGA381", "--package CABGA554", "package is CABGA554"),
    ("--speed 8", "--speed 6", "speed grade is 6"),
    ("nextpnr-ecp5 $(DEVICE_FLAGS)", "nextpnr-ecp5 $(DEVICE_FLAGS) --timing-allow-fail",
     "has --timing-allow-fail"),
    ("nextpnr-ecp5 $(DEVICE_FLAGS)", "nextpnr-ecp5", "device size is none"),
])
def test_bad_makefile_fails(tmp_path, old, new, message):
    makefile = edited(tmp_path, MAKEFILE, old, new, "Makefile")
    result, faults = run(FLOW, "--spec", SPEC, makefile, SYNTH)
    assert result.returncode == 1
    assert any(message in fault for fault in faults), faults


def test_synthesis_without_nowidelut_fails(tmp_path):
    synth = edited(tmp_path, SYNTH, " -nowidelut", "")
    result, faults = run(FLOW, "--spec", SPEC, MAKEFILE, synth)
    assert result.returncode == 1
    assert any("synth_ecp5 lacks -nowidelut" in fault for fault in faults)


def test_file_without_commands_fails(tmp_path):
    empty = tmp_path / "empty.tcl"
    empty.write_text("# nothing\n")
    result, faults = run(FLOW, "--spec", SPEC, MAKEFILE, empty)
    assert result.returncode == 1
    assert any("no nextpnr-ecp5 or synth_ecp5 command" in fault for fault in faults)


def test_spec_with_two_devices_fails(tmp_path):
    spec = tmp_path / "specification.rst"
    spec.write_text(SPEC.read_text() + "\nA LFE5U-45F-6BG381 was also considered.\n")
    result, _ = run(FLOW, "--spec", spec, MAKEFILE, SYNTH)
    assert result.returncode == 1
    assert "must name exactly one ECP5 device" in result.stderr
