# ============================================================================
# test_release.py : release runner and unit size table
# ============================================================================

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import release  # noqa: E402

UNIT_SIZES = ROOT / "scripts" / "unit_sizes.py"


# ----------------------------------------------------------------------------
# Release runner
# ----------------------------------------------------------------------------
def run_release(tmp_path, monkeypatch, steps):
    subprocess.run(["git", "init", "-q", str(tmp_path)], check=True)
    subprocess.run(["git", "-C", str(tmp_path), "-c", "user.name=t", "-c", "user.email=t@t",
                    "commit", "-q", "--allow-empty", "-m", "empty"], check=True)
    monkeypatch.chdir(tmp_path)
    monkeypatch.setattr(release, "STEPS", steps)
    monkeypatch.setattr(sys, "argv", ["release.py", "--build", str(tmp_path / "build")])
    status = release.main()
    return status, (tmp_path / "build" / "release" / "summary.txt").read_text()


def test_all_steps_pass(tmp_path, monkeypatch):
    status, summary = run_release(tmp_path, monkeypatch, [("a", "true", []), ("b", "true", ["a"])])
    assert status == 0
    assert "2 steps passed, 0 failed" in summary


def test_failed_step_fails_and_skips_dependants(tmp_path, monkeypatch):
    steps = [("a", "false", []), ("b", "true", ["a"]), ("c", "true", [])]
    status, summary = run_release(tmp_path, monkeypatch, steps)
    assert status == 1
    assert any(line.startswith("a ") and "FAIL" in line for line in summary.splitlines())
    assert any(line.startswith("b ") and "not run" in line for line in summary.splitlines())
    assert "1 steps passed, 2 failed or not run" in summary


def test_missing_command_fails(tmp_path, monkeypatch):
    status, summary = run_release(tmp_path, monkeypatch, [("a", "no-such-command-here", [])])
    assert status == 1


def test_steps_need_only_earlier_steps_and_route_all_seeds():
    names = [name for name, _, _ in release.STEPS]
    for index, (name, _, needs) in enumerate(release.STEPS):
        assert all(need in names[:index] for need in needs), name
    commands = {name: command for name, command, _ in release.STEPS}
    needs = {name: set(step_needs) for name, _, step_needs in release.STEPS}
    assert commands["seeds"] == "make seeds-all"
    assert "seeds" in needs["bitstream"] and "seeds" in needs["io-delays"]


# ----------------------------------------------------------------------------
# Unit sizes
# ----------------------------------------------------------------------------
def write_stat(folder, module, cells):
    (folder / module).mkdir(parents=True)
    (folder / module / "stat.json").write_text(json.dumps({"design": {"num_cells_by_type": cells}}))


def test_unit_sizes_counts_carry_and_lut_ram(tmp_path):
    modules = ["hlink", "regbus", "mgmt", "desc", "split", "rob", "pack", "xport", "counters",
               "link_monitor"]
    for module in modules:
        write_stat(tmp_path, module, {"LUT4": 100, "CCU2C": 10, "TRELLIS_DPR16X4": 5, "DP16KD": 1})
    result = subprocess.run([sys.executable, str(UNIT_SIZES), str(tmp_path)], capture_output=True,
                            text=True)
    assert result.returncode == 0, result.stdout
    desc = next(line for line in result.stdout.splitlines() if line.startswith("Descriptor"))
    assert desc.split()[3] == "140"


def test_unit_sizes_missing_module_fails(tmp_path):
    write_stat(tmp_path, "hlink", {"LUT4": 100})
    result = subprocess.run([sys.executable, str(UNIT_SIZES), str(tmp_path)], capture_output=True,
                            text=True)
    assert result.returncode == 1
    assert "cannot read the size of desc" in result.stdout
