#!/usr/bin/env python3
# ============================================================================
# lint.py : lint the RTL with Verilator, Icarus and Yosys read_slang
# ============================================================================
import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def run(name, command):
    print(f"lint: {name}: {' '.join(command[:4])} ...", flush=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    output = (result.stdout + result.stderr).strip()
    if result.returncode != 0:
        print(output)
        print(f"lint: {name}: FAILED (exit {result.returncode})")
        return False
    warnings = [line for line in output.splitlines() if "%Warning" in line or "warning:" in line.lower()]
    if warnings:
        print("\n".join(warnings))
        print(f"lint: {name}: FAILED ({len(warnings)} warnings)")
        return False
    print(f"lint: {name}: clean")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    # tools present
    for tool in ("verilator", "iverilog", "yosys"):
        if shutil.which(tool) is None:
            print(f"lint: {tool} not found")
            return 1

    models = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "sim" / "ecp5").glob("*.v"))
    if not models:
        print("lint: no primitive models in sim/ecp5")
        return 1
    cells = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    cells = f"{cells}/ecp5/cells_bb.v"
    boxes = " ".join(f"--blackboxed-module {pathlib.Path(model).stem}" for model in models)
    sources = args.sources
    missing = [source for source in sources if not (ROOT / source).is_file()]
    if missing:
        print("lint: missing sources: " + " ".join(missing))
        return 1

    includes = sorted({str(path.parent.relative_to(ROOT)) for path in (ROOT / "rtl").rglob("*.svh")})
    build = ROOT / "build" / "lint"
    build.mkdir(parents=True, exist_ok=True)
    checks = [
        run("verilator", ["verilator", "--lint-only", "-Wall", "-Wno-DECLFILENAME", "--timing",
                          "--timescale", "1ps/1fs", "--top-module", args.top,
                          *[f"-I{path}" for path in includes], *sources, *models]),
        run("icarus", ["iverilog", "-g2012", "-s", args.top, "-o", str(build / "lint.vvp"),
                       *[f"-I{path}" for path in includes],
                       *sources, *models]),
        run("slang", ["yosys", "-q", "-p",
                      f"read_slang --top {args.top} {boxes} "
                      f"{' '.join('-I ' + path for path in includes)} {' '.join(sources)} {cells}; "
                      f"hierarchy -check -top {args.top}"]),
    ]
    return 0 if all(checks) else 1


if __name__ == "__main__":
    sys.exit(main())
