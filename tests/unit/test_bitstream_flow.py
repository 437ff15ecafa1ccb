# ============================================================================
# test_bitstream_flow.py : sign-off before ecppack and the flash image
# ============================================================================

import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
MAKE_FILES = ["Makefile", "rtl/mgmt/flash.mk", "formal/model.mk", "tests/planted/planted.mk",
              "scripts/check_timing.py", "scripts/check_seeds.py"]
EMPTY_FILES = ["rtl/common/files.f", "rtl/hlink/files.f", "rtl/hlink/cpl_router.f",
               "rtl/regbus/files.f", "rtl/desc/files.f", "rtl/port/files.f", "rtl/xport/files.f",
               "rtl/mgmt/files.f", "rtl/mon/files.f", "rtl/top/files.f", "rtl/mgmt/flash_ctrl.sv",
               "constraints/rnic_top.lpf", "constraints/rnic_top.sdc", "scripts/floorplan.py",
               "scripts/synth.tcl", "tests/cases/mgmt/flash_standin.sv"]
TOOLS = ["nextpnr-ecp5", "yosys", "ecppack", "ecpmulti"]

# ----------------------------------------------------------------------------
# Stand-in tools
# ----------------------------------------------------------------------------
# Every stand-in logs its command line. The place and route stand-in writes a
# log and report that check_timing.py reads, with the fault that
# STANDIN_SEED<n> names for its seed: crossing and constraint exit 0 as
# nextpnr does for them, core and crash exit 1.
STANDIN = r'''
import json, os, re, sys
from pathlib import Path

tool, args = Path(sys.argv[0]).name, sys.argv[1:]
with open(os.environ["STANDIN_LOG"], "a") as log:
    log.write(json.dumps([tool] + args) + "\n")


def option(name):
    return args[args.index(name) + 1] if name in args else None


if tool == "yosys":
    script = option("-p") or ""
    written = re.search(r"-json (\S+)", script)
    if written:
        Path(written.group(1)).write_text("{}")
    if "-c" in args:
        Path(os.environ["OUT"], os.environ["TOP"] + ".json").write_text("{}")
    if option("-l"):
        Path(option("-l")).write_text("")

elif tool == "nextpnr-ecp5":
    fault = os.environ.get("STANDIN_SEED" + (option("--seed") or ""), "")
    fmax = {net: {"achieved": 200.0, "constraint": rate} for net, rate in [
        ("$glbnet$clk_ref", 25.0), ("$glbnet$link_rx_clk", 150.01),
        ("$glbnet$host_link.link_tx_clk", 150.01), ("$glbnet$core_clk", 93.76),
        ("$glbnet$eth_tx_clk", 125.0)] + [
        (f"$glbnet$eth_rxc[{port}]$TRELLIS_IO_IN", 125.0) for port in range(4)]}
    cell = "ports[0].engine.split_unit.cut_TRELLIS_FF_Q"
    steps = [{"type": kind, "delay": delay, "from": {"cell": cell}, "to": {"cell": cell}}
             for kind, delay in [("clk-to-q", 0.5), ("routing", 2.0), ("setup", 0.1)]]
    paths = [{"from": "posedge $glbnet$core_clk", "to": "posedge $glbnet$core_clk",
              "path": steps}]
    log = "Info: Max frequency for clock '$glbnet$core_clk': 103.73 MHz (PASS at 93.76 MHz)\n"
    if fault == "crossing":
        paths.append({"from": "posedge $glbnet$link_rx_clk", "to": "posedge $glbnet$core_clk",
                      "path": [dict(steps[1], delay=9.0)]})
    if fault == "constraint":
        fmax["$glbnet$core_clk"]["constraint"] = 80.0
    if fault == "core":
        fmax["$glbnet$core_clk"]["achieved"] = 89.49
        log = ("Info: Max frequency for clock '$glbnet$core_clk': 89.49 MHz (FAIL at 93.76 MHz)\n"
               "ERROR: Max frequency for clock '$glbnet$core_clk': 89.49 MHz (FAIL at 93.76 MHz)\n")
    if fault == "crash":
        Path(option("--log")).write_text("ERROR: stand-in place and route failed\n")
        sys.exit(1)
    log += ("Info:     iter=3 wires=851472 overused=0 overuse=0 archfail=NA\n"
            "Info: Routing complete.\nInfo: Router2 time 12.00s\n"
            "Info: Program finished normally.\n")
    Path(option("--log")).write_text(log)
    if option("--report"):
        Path(option("--report")).write_text(json.dumps({"fmax": fmax, "critical_paths": paths}))
    if option("--write"):
        Path(option("--write")).write_text("{}")
    Path(option("--textcfg")).write_text("routed configuration\n")
    sys.exit(1 if fault == "core" else 0)

elif tool == "ecppack":
    Path(args[-1]).write_text("bitstream of " + args[-2] + "\n")

elif tool == "ecpmulti":
    Path(args[-1]).write_bytes(b"\xff" * 4096)
'''

# The flash layout check passes the assembled image and fails every broken one.
FLASH_CHECK = 'import sys\nsys.exit(1 if "/bad/" in sys.argv[-1] else 0)\n'


@pytest.fixture
def flow(tmp_path):
    for name in MAKE_FILES:
        (tmp_path / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, tmp_path / name)
    for name in EMPTY_FILES:
        (tmp_path / name).parent.mkdir(parents=True, exist_ok=True)
        (tmp_path / name).write_text("")
    for name in ["placement_png.py", "check_utilization.py"]:
        (tmp_path / "scripts" / name).write_text("")
    (tmp_path / "scripts" / "check_flash_image.py").write_text(FLASH_CHECK)
    (tmp_path / "bin").mkdir()
    for tool in TOOLS:
        path = tmp_path / "bin" / tool
        path.write_text(f"#!{sys.executable}\n" + STANDIN)
        path.chmod(0o755)
    return Flow(tmp_path)


class Flow:
    def __init__(self, root):
        self.root = root
        self.log = root / "tools.log"
        self.log.write_text("")

    def make(self, *goals, **faults):
        environment = dict(os.environ, STANDIN_LOG=str(self.log),
                           PATH=f"{self.root / 'bin'}:{os.environ['PATH']}")
        environment.pop("MAKEFLAGS", None)
        environment.update({f"STANDIN_SEED{seed}": fault for seed, fault in faults.items()})
        result = subprocess.run(["make", "--no-print-directory", f"PYTHON={sys.executable}",
                                 *goals], cwd=self.root, env=environment, capture_output=True,
                                text=True, timeout=120)
        return result.returncode, result.stdout + result.stderr

    def calls(self, tool):
        lines = [json.loads(line) for line in self.log.read_text().splitlines()]
        return [line[1:] for line in lines if line[0] == tool]

    def packed(self):
        return [arguments[-2] for arguments in self.calls("ecppack")]

    def routed(self):
        return [arguments[arguments.index("--seed") + 1] for arguments in self.calls("nextpnr-ecp5")
                if "--seed" in arguments]

    def run_folder(self, seed):
        return self.root / "build" / "pnr" / f"seed{seed}"


# ----------------------------------------------------------------------------
# Bitstream
# ----------------------------------------------------------------------------
def test_signed_off_configuration_is_packed(flow):
    status, output = flow.make("bitstream")
    assert status == 0, output
    assert flow.packed() == ["build/pnr/seed1/rnic_top.config"]
    assert (flow.run_folder(1) / "timing.txt").read_text().endswith("check_timing: pass\n")
    assert (flow.run_folder(1) / "rnic_top.bit").is_file()


@pytest.mark.parametrize("fault", ["crossing", "constraint"])
def test_configuration_failing_the_sign_off_is_never_packed(flow, fault):
    # nextpnr exits 0 for both faults, so only check_timing.py stops them
    for attempt in range(2):
        status, output = flow.make("bitstream", **{"1": fault})
        assert status != 0, f"attempt {attempt}: {output}"
    assert "check_timing: FAIL" in output
    assert flow.packed() == []
    assert not (flow.run_folder(1) / "rnic_top.config").exists()
    assert not (flow.run_folder(1) / "rnic_top.bit").exists()


def test_failing_place_and_route_prints_its_report(flow):
    status, output = flow.make("bitstream", **{"1": "core"})
    assert status != 0
    assert "check_timing: FAIL core_clk at 89.49 MHz" in output
    assert (flow.run_folder(1) / "timing.txt").read_text().endswith("check_timing: 2 faults\n")
    assert flow.packed() == []


def test_configuration_without_a_passing_verdict_is_refused(flow):
    # a configuration that the sign-off failed, left in place and newer than its inputs
    assert flow.make("pnr")[0] == 0
    timing = flow.run_folder(1) / "timing.txt"
    timing.write_text(timing.read_text().replace("check_timing: pass",
                                                 "check_timing: FAIL crossing\ncheck_timing: 1 faults"))
    (flow.run_folder(1) / "rnic_top.config").touch()
    status, output = flow.make("bitstream")
    assert status != 0
    assert "no passing timing sign-off" in output
    assert flow.packed() == []


# ----------------------------------------------------------------------------
# Flash image
# ----------------------------------------------------------------------------
# The second form is the release run's command.
@pytest.mark.parametrize("named", [False, True])
def test_flash_image_takes_the_committed_seed(flow, named):
    assert flow.make("bitstream", "SEED=3")[0] == 0
    bit = "build/pnr/seed3/rnic_top.bit"
    images = [f"FIELD_BIT={bit}", f"GOLDEN_BIT={bit}"] if named else []
    status, output = flow.make("flash-image", "flash-image-bad", "SEED=3", *images)
    assert status == 0, output
    assert "flash-image-bad: every broken image rejected" in output
    images = flow.calls("ecpmulti")[0]
    assert [images[index + 1] for index, word in enumerate(images) if word == "--input"] == [bit, bit]
    assert flow.routed() == ["3"]


@pytest.mark.parametrize("routed", [[], ["1"]])
def test_flash_image_refuses_without_the_committed_bitstream(flow, routed):
    for seed in routed:
        assert flow.make("bitstream", f"SEED={seed}")[0] == 0
    status, output = flow.make("flash-image", "SEED=2")
    assert status != 0
    assert "no bitstream of the committed seed 2" in output
    assert flow.calls("ecpmulti") == []
    assert flow.routed() == routed


def test_flash_image_refuses_a_bitstream_without_a_passing_verdict(flow):
    assert flow.make("bitstream")[0] == 0
    timing = flow.run_folder(1) / "timing.txt"
    timing.write_text(timing.read_text().replace("check_timing: pass", "check_timing: 1 faults"))
    status, output = flow.make("flash-image")
    assert status != 0
    assert "no passing timing sign-off" in output
    assert flow.calls("ecpmulti") == []


# ----------------------------------------------------------------------------
# Seeds
# ----------------------------------------------------------------------------
def test_seed_targets_judge_every_run(flow):
    status, output = flow.make("seeds", **{"2": "crossing", "3": "crash"})
    assert status == 0, output
    assert "check_seeds: pass (committed seed 1 and seeds 4 of 2, 3, 4)" in output
    assert (flow.run_folder(2) / "timing.txt").read_text().endswith("check_timing: 1 faults\n")
    assert not (flow.run_folder(2) / "rnic_top.config").exists()

    status, output = flow.make("seeds-extra", **{"5": "core"})
    assert status == 0, output
    assert "check_seeds: extra seeds 5, 6, 7, 8 pass every check but core_clk" in output
    assert sorted(flow.routed()) == [str(seed) for seed in range(1, 9)]
