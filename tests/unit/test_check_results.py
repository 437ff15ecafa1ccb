# ============================================================================
# test_check_results.py : cocotb results check and its listed misses
# ============================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "tests" / "tb" / "scripts" / "check_results.py"


def results(folder, outcomes):
    for name, outcome in outcomes.items():
        if outcome == "absent":
            continue
        body = {"passed": "", "failed": "<failure message='x'/>",
                "skipped": "<skipped/>"}[outcome]
        (folder / name).mkdir(parents=True)
        (folder / name / "results.xml").write_text(
            f"<testsuites><testsuite><testcase name='{name}'>{body}</testcase>"
            "</testsuite></testsuites>")
    return folder


def run(folder, *args):
    done = subprocess.run([sys.executable, str(SCRIPT), str(folder), *args],
                          capture_output=True, text=True)
    return done.returncode, done.stdout


def test_all_passed(tmp_path):
    folder = results(tmp_path, {"test_a": "passed", "test_b": "passed"})
    code, out = run(folder, "test_a", "test_b")
    assert code == 0 and "2 passed, 0 failed" in out


def test_failed_test_fails(tmp_path):
    folder = results(tmp_path, {"test_a": "passed", "test_b": "failed"})
    code, out = run(folder, "test_a", "test_b")
    assert code == 1 and "1 passed, 1 failed" in out


def test_missing_test_fails(tmp_path):
    folder = results(tmp_path, {"test_a": "passed", "test_b": "absent"})
    code, out = run(folder, "test_a", "test_b")
    assert code == 1 and "not run" in out


def test_listed_miss_that_fails_passes_the_check(tmp_path):
    folder = results(tmp_path, {"test_a": "passed", "test_b": "failed"})
    code, out = run(folder, "test_a", "test_b", "--misses", "test_b")
    assert code == 0
    assert "failed, a listed miss" in out and "1 listed misses failed as listed" in out


def test_listed_miss_that_passes_fails_the_check(tmp_path):
    folder = results(tmp_path, {"test_a": "passed", "test_b": "passed"})
    code, out = run(folder, "test_a", "test_b", "--misses", "test_b")
    assert code == 1 and "passed, but listed as a miss" in out


def test_listed_miss_that_did_not_run_fails_the_check(tmp_path):
    folder = results(tmp_path, {"test_a": "passed", "test_b": "absent"})
    code, out = run(folder, "test_a", "test_b", "--misses", "test_b")
    assert code == 1 and "but listed as a miss" in out


def test_unlisted_failure_beside_a_miss_fails(tmp_path):
    folder = results(tmp_path, {"test_a": "failed", "test_b": "failed"})
    code, out = run(folder, "test_a", "test_b", "--misses", "test_b")
    assert code == 1 and "0 passed, 1 failed, 1 listed misses" in out


def test_miss_outside_the_run_fails(tmp_path):
    folder = results(tmp_path, {"test_a": "passed"})
    code, out = run(folder, "test_a", "--misses", "test_z")
    assert code == 1 and "not among the tests run" in out
