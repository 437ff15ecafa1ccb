#!/usr/bin/env python3
# ============================================================================
# release.py : every release figure in one run, with a table of steps
# ============================================================================

import argparse
import subprocess
import sys
import threading
import time
from pathlib import Path

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# name, command, steps that must pass first
STEPS = [
    ("synth",        "make synth pins",                                   []),
    ("unit-sizes",   "make unit-sizes",                                   ["synth"]),
    ("sim-build",    "make -C tests/tb sim-build",                        []),
    ("ci-checks",    "make test",                                         ["synth", "sim-build"]),
    ("seeds",        "make seeds-all",                                    ["synth"]),
    ("bitstream",    "make bitstream",                                    ["seeds"]),
    ("io-delays",    "python3 scripts/check_rgmii_delays.py {config}",    ["seeds"]),
    ("flash-image",  "make flash-image flash-image-bad FIELD_BIT={bit} GOLDEN_BIT={bit}",
                                                                          ["bitstream"]),
    ("rates",        "make -C tests/tb rates TB_PARALLEL={rate_jobs}",    ["sim-build"]),
    ("directed",     "make -C tests/tb coverage TB_PARALLEL={test_jobs}", ["sim-build"]),
    ("hold-sweeps",  "make -C tests/tb hold-sweeps TB_PARALLEL=2",        ["sim-build"]),
    ("netlist",      "make -C tests/tb netlist",                          ["synth"]),
    ("fourstate",    "make -C tests/tb fourstate",                        []),
    ("model",        "make model",                                        []),
    ("desc-sweeps",  "make -C tests/rtl desc-sweeps",                     []),
]


def run_step(name, command, log_folder, results):
    log_path = log_folder / f"{name}.log"
    started = time.time()
    with open(log_path, "w") as log:
        log.write(f"$ {command}\n")
        log.flush()
        status = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT).returncode
    results[name] = (status, started, time.time() - started)
    print(f"release: {name}: {'pass' if status == 0 else f'FAIL (status {status})'} "
          f"in {time.time() - started:.0f} s, log {log_path}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--seed", default="1")
    parser.add_argument("--rate-jobs", type=int, default=3)
    parser.add_argument("--test-jobs", type=int, default=4)
    args = parser.parse_args()

    log_folder = args.build / "release"
    log_folder.mkdir(parents=True, exist_ok=True)
    bit = args.build / "pnr" / f"seed{args.seed}" / "rnic_top.bit"
    values = {"bit": bit, "config": bit.with_suffix(".config"), "rate_jobs": args.rate_jobs, "test_jobs": args.test_jobs}

    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                           capture_output=True, text=True).stdout.strip()
    print(f"release: commit {commit}{' with local changes' if dirty else ''}", flush=True)

    # Start each step once every step it needs has passed
    results, threads, started = {}, {}, time.time()
    pending = list(STEPS)
    while pending or any(thread.is_alive() for thread in threads.values()):
        for step in list(pending):
            name, command, needs = step
            if any(need in results and results[need][0] != 0 for need in needs):
                results[name] = (None, time.time(), 0.0)
                print(f"release: {name}: not run, a step it needs failed", flush=True)
                pending.remove(step)
            elif all(need in results for need in needs):
                thread = threading.Thread(target=run_step,
                                          args=(name, command.format(**values), log_folder, results))
                thread.start()
                threads[name] = thread
                pending.remove(step)
        time.sleep(2)

    # Table
    lines = [f"commit {commit}{' with local changes' if dirty else ''}",
             f"total wall time {time.time() - started:.0f} s", "",
             f"{'step':14s} {'result':10s} {'start':>8s} {'time':>8s}  command"]
    failed = 0
    for name, command, _ in STEPS:
        status, step_start, seconds = results[name]
        verdict = "not run" if status is None else ("pass" if status == 0 else "FAIL")
        failed += verdict != "pass"
        lines.append(f"{name:14s} {verdict:10s} {step_start - started:7.0f}s {seconds:7.0f}s  "
                     f"{command.format(**values)}")
    lines.append("")
    lines.append(f"release: {len(STEPS) - failed} steps passed, {failed} failed or not run")
    (log_folder / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed or dirty else 0


if __name__ == "__main__":
    sys.exit(main())
