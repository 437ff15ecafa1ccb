# ============================================================================
# test_plant_bugs.py : fault operators, anchors and runs of the planted bugs
# ============================================================================

import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "plant_bugs.py"
sys.path.insert(0, str(ROOT / "scripts"))
import plant_bugs  # noqa: E402
from plant_bugs import Fatal, apply_operator  # noqa: E402


# ----------------------------------------------------------------------------
# Operators
# ----------------------------------------------------------------------------
OPERATOR_CASES = [
    ("sv-invert-if", "        if (reset) scan <= 4'd0;",
     "        if (!(reset)) scan <= 4'd0;"),
    ("sv-invert-if", "    end else if (a && (b || c)) begin  // note",
     "    end else if (!(a && (b || c))) begin  // note"),
    ("sv-swap-and-or", "    assign x = a && b || c;", "    assign x = a || b || c;"),
    ("sv-swap-and-or", "        || late;", "        && late;"),
    ("sv-constant-plus-one", "        now <= now + 16'd1;", "        now <= now + 16'd2;"),
    ("sv-constant-plus-one", "    x <= 4'b1111;", "    x <= 4'b0000;"),
    ("sv-constant-plus-one", "    x <= 8'hFF;", "    x <= 8'h00;"),
    ("sv-constant-plus-one", "    pointer <= '0;", "    pointer <= '1;"),
    ("sv-constant-plus-one", "    localparam logic [15:0] CREDITS = 16'd504;",
     "    localparam logic [15:0] CREDITS = 16'd505;"),
    ("sv-constant-plus-one", "    parameter int TICK_CYCLES = 96",
     "    parameter int TICK_CYCLES = 97"),
    ("sv-constant-plus-one", "    if (count == 7'(LIMIT - 1))", "    if (count == 7'(LIMIT - 2))"),
    ("sv-constant-minus-one", "    x <= 4'b0000;", "    x <= 4'b1111;"),
    ("sv-constant-minus-one", "    x <= 16'h8000;", "    x <= 16'h7fff;"),
    ("sv-constant-minus-one", "    valid <= 1'b1;", "    valid <= 1'b0;"),
    ("sv-swap-compare", "    assign old = age < 16'h8000;", "    assign old = age <= 16'h8000;"),
    ("sv-swap-compare", "    if (count <= 4'd3) z <= y;", "    if (count < 4'd3) z <= y;"),
    ("sv-swap-compare", "    assign full = used >= limit;", "    assign full = used > limit;"),
    ("sv-stuck-at-0", "    assign ready = a && !b;", "    assign ready = '0;"),
    ("sv-stuck-at-1", "        else       scan <= scan + 4'd1;  // step",
     "        else       scan <= '1;  // step"),
    ("sv-stuck-at-1", "            table[slot] <= length;", "            table[slot] <= '1;"),
    ("lpf-iotype-lvcmos33", 'IOBUF  PORT "eth_rxd[0]"  IO_TYPE=LVCMOS25;',
     'IOBUF  PORT "eth_rxd[0]"  IO_TYPE=LVCMOS33;'),
    ("lpf-pair-to-complement", 'LOCATE COMP "link_tx_clk_p"  SITE "E20";    # n: F19',
     'LOCATE COMP "link_tx_clk_p"  SITE "F19";    # n: F19'),
    ("sdc-period-relax", "create_clock -period 8.000  -name eth_rx_clk0 [get_ports {eth_rxc[0]}]",
     "create_clock -period 10.000  -name eth_rx_clk0 [get_ports {eth_rxc[0]}]"),
    ("sdc-period-relax", "create_clock -period 3.333 -name link_rx_eclk [get_ports link_rx_clk_p]",
     "create_clock -period 4.166 -name link_rx_eclk [get_ports link_rx_clk_p]"),
    ("make-device-size", "DEVICE_FLAGS := --85k --package CABGA381 --speed 8",
     "DEVICE_FLAGS := --45k --package CABGA381 --speed 8"),
    ("make-package", "DEVICE_FLAGS := --85k --package CABGA381 --speed 8",
     "DEVICE_FLAGS := --85k --package CABGA554 --speed 8"),
    ("make-speed", "DEVICE_FLAGS := --85k --package CABGA381 --speed 8",
     "DEVICE_FLAGS := --85k --package CABGA381 --speed 6"),
    ("synth-drop-nowidelut", "yosys synth_ecp5 -top $top -nowidelut -json $out/$top.json",
     "yosys synth_ecp5 -top $top -json $out/$top.json"),
]

NOT_APPLICABLE = [
    ("sv-invert-if", "    assign x = a;"),
    ("sv-swap-and-or", "    assign x = a & b;"),
    ("sv-constant-plus-one", "    x <= y[index];"),
    ("sv-constant-minus-one", "    for (int i = 0; i < 4; i++) begin"),
    ("sv-swap-compare", "    count <= count + 1;"),
    ("sv-swap-compare", "    x <= a << 2;"),
    ("sv-stuck-at-0", "    valid <= 1'b0;"),
    ("sv-stuck-at-0", "    state <= E_IDLE;"),
    ("sv-stuck-at-0", "    assign x = a &&"),
    ("sv-stuck-at-1", "    localparam int DEPTH = WIDTH * 2;"),
    ("lpf-iotype-lvcmos33", 'IOBUF  PORT "clk_ref"  IO_TYPE=LVCMOS33;'),
    ("lpf-pair-to-complement", 'LOCATE COMP "eth_rxd[0]"  SITE "E1";'),
    ("lpf-clock-to-neighbour", 'LOCATE COMP "eth_rxd[0]"  SITE "E1";'),
    ("sdc-period-relax", "# create_clock without a period"),
    ("synth-drop-nowidelut", "yosys synth_ecp5 -top $top -json $out/$top.json"),
]


@pytest.mark.parametrize("name,line,expected", OPERATOR_CASES)
def test_operator_transforms_line(name, line, expected):
    assert apply_operator(name, line) == expected


@pytest.mark.parametrize("name,line", NOT_APPLICABLE)
def test_operator_leaves_other_lines(name, line):
    assert apply_operator(name, line) is None


def test_clock_move_uses_its_argument():
    line = 'LOCATE COMP "eth_rxc[2]"  SITE "L19";    # PCLKT3_0'
    assert apply_operator("lpf-clock-to-neighbour", line, "T16") == \
        'LOCATE COMP "eth_rxc[2]"  SITE "T16";    # PCLKT3_0'
    assert apply_operator("lpf-clock-to-neighbour", line, None) is None


def test_every_operator_has_a_case():
    covered = {name for name, _, _ in OPERATOR_CASES} | {"lpf-clock-to-neighbour"}
    assert covered == set(plant_bugs.OPERATORS)


def test_unknown_operator_fails():
    with pytest.raises(Fatal):
        apply_operator("sv-delete-module", "assign x = y;")


def test_sv_eligible_lines():
    lines = [
        "module m (",                       # 0 declaration
        "    input logic a,",               # 1 declaration
        ");",                               # 2
        "    // if (a) comment",            # 3 comment only
        "    /* block",                     # 4
        "       if (a) x <= 1'b1; */",      # 5 inside block
        "    assign y = a && b;",           # 6
        '    initial $display("x");',       # 7 string
        "    `define X 1",                  # 8 macro
        "    assign z = $clog2(a) + 1;",    # 9
        "endmodule",                        # 10
    ]
    assert plant_bugs.sv_eligible(lines) == [2, 6, 9]


# ----------------------------------------------------------------------------
# Anchors
# ----------------------------------------------------------------------------
SOURCE = """\
module m;
    always_ff @(posedge clk) begin
        if (reset) count <= 4'd0;
        else       count <= count + 4'd1;
    end
    assign done = count == 4'd9;
endmodule
"""


def row_for(lines, index, file="rtl/m/m.sv", operator="sv-constant-plus-one"):
    return {"id": "P001", "file": file, "anchor": plant_bugs.make_anchor(lines, index),
            "operator": operator, "argument": None}


def test_anchor_found_in_place(tmp_path):
    (tmp_path / "rtl/m").mkdir(parents=True)
    (tmp_path / "rtl/m/m.sv").write_text(SOURCE)
    lines = SOURCE.splitlines()
    row = row_for(lines, 3)
    name, index, _, note = plant_bugs.resolve_anchor(tmp_path, ["rtl/m/m.sv"], row)
    assert (name, index, note) == ("rtl/m/m.sv", 3, "")


def test_anchor_survives_a_moved_line(tmp_path):
    lines = SOURCE.splitlines()
    row = row_for(lines, 3)
    moved = lines[:2] + ["        // new comment", "        begin_pulse <= 1'b0;"] + lines[2:]
    moved[5] = "        else            count <= count + 4'd1;"
    (tmp_path / "rtl/m").mkdir(parents=True)
    (tmp_path / "rtl/m/m.sv").write_text("\n".join(moved) + "\n")
    name, index, found, _ = plant_bugs.resolve_anchor(tmp_path, ["rtl/m/m.sv"], row)
    assert index == 5
    assert apply_operator(row["operator"], found[index]) == \
        "        else            count <= count + 4'd2;"


def test_anchor_follows_a_line_into_another_file(tmp_path):
    lines = SOURCE.splitlines()
    row = row_for(lines, 5)
    (tmp_path / "rtl/m").mkdir(parents=True)
    (tmp_path / "rtl/m/m.sv").write_text("module m;\nendmodule\n")
    (tmp_path / "rtl/m/counter.sv").write_text(SOURCE)
    listed = ["rtl/m/counter.sv", "rtl/m/m.sv"]
    name, index, _, note = plant_bugs.resolve_anchor(tmp_path, listed, row)
    assert (name, index) == ("rtl/m/counter.sv", 5)
    assert note == "moved to rtl/m/counter.sv"


def test_duplicate_line_is_told_apart_by_context(tmp_path):
    text = "a;\nx <= 1'b0;\nb;\nc;\nx <= 1'b0;\nd;\n"
    lines = text.splitlines()
    row = row_for(lines, 4)
    (tmp_path / "rtl/m").mkdir(parents=True)
    (tmp_path / "rtl/m/m.sv").write_text("new;\n" + text)
    _, index, _, _ = plant_bugs.resolve_anchor(tmp_path, ["rtl/m/m.sv"], row)
    assert index == 5


def test_duplicate_line_with_equal_context_fails(tmp_path):
    text = "a;\nx <= 1'b0;\nb;\na;\nx <= 1'b0;\nb;\n"
    row = row_for(text.splitlines(), 1)
    (tmp_path / "rtl/m").mkdir(parents=True)
    (tmp_path / "rtl/m/m.sv").write_text(text)
    with pytest.raises(Fatal, match="several lines"):
        plant_bugs.resolve_anchor(tmp_path, ["rtl/m/m.sv"], row)


def test_missing_anchor_fails(tmp_path):
    lines = SOURCE.splitlines()
    row = row_for(lines, 3)
    rewritten = SOURCE.replace("count <= count + 4'd1", "count <= next_count")
    (tmp_path / "rtl/m").mkdir(parents=True)
    (tmp_path / "rtl/m/m.sv").write_text(rewritten)
    with pytest.raises(Fatal, match="not found"):
        plant_bugs.resolve_anchor(tmp_path, ["rtl/m/m.sv"], row)


# ----------------------------------------------------------------------------
# Draws and runs in a scratch repository
# ----------------------------------------------------------------------------
SDC = """\
# clocks
create_clock -period 40.000 -name clk_ref [get_ports clk_ref]
create_clock -period 8.000  -name eth_rx_clk0 [get_ports {eth_rxc[0]}]
create_clock -period 8.000  -name eth_rx_clk1 [get_ports {eth_rxc[1]}]
create_clock -period 8.000  -name eth_rx_clk2 [get_ports {eth_rxc[2]}]
"""

# Stands in for the timing check: fails unless every period is the original
STUB_CHECK = """\
import sys
periods = [line.split()[2] for line in open(sys.argv[-1]) if line.startswith("create_clock")]
sys.exit(0 if sorted(periods) == ["40.000", "8.000", "8.000", "8.000"] else 1)
"""

LAX_CHECK = "import sys\nsys.exit(0)\n"


def git(root, *args):
    environment = dict(os.environ, GIT_AUTHOR_NAME="ci", GIT_AUTHOR_EMAIL="ci@localhost",
                       GIT_COMMITTER_NAME="ci", GIT_COMMITTER_EMAIL="ci@localhost")
    subprocess.run(["git", "-C", str(root), *args], check=True, capture_output=True,
                   env=environment)


def scratch(tmp_path, check=STUB_CHECK):
    root = tmp_path / "repo"
    (root / "constraints").mkdir(parents=True)
    (root / "scripts").mkdir()
    (root / "constraints" / "rnic_top.sdc").write_text(SDC)
    (root / "scripts" / "check_clocks.py").write_text(check)
    (root / ".gitignore").write_text("/build\n")
    git(root, "init", "-q")
    return root


def tool(root, *args):
    result = subprocess.run([sys.executable, str(SCRIPT), "--root", str(root), *args],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout.strip().splitlines(), result.stderr


def commit(root):
    git(root, "add", "-A")
    git(root, "commit", "-q", "-m", "table")


def draw_three(root, seed=7):
    code, out, err = tool(root, "draw", "--seed", str(seed), "--count", "3", "--area", "flow",
                          "--files", "constraints/*.sdc")
    assert code == 0, err
    return json.loads((root / "tests/planted/table.json").read_text())


def test_draw_is_reproducible_and_only_adds(tmp_path):
    root = scratch(tmp_path / "a")
    first = draw_three(root)
    second = draw_three(scratch(tmp_path / "b"))
    assert first == second
    assert [row["id"] for row in first["rows"]] == ["P001", "P002", "P003"]
    assert all(row["check"] == "timing" and row["operator"] == "sdc-period-relax"
               for row in first["rows"])

    code, _, err = tool(root, "draw", "--seed", "8", "--count", "1", "--area", "flow",
                        "--files", "constraints/*.sdc")
    assert code == 0, err
    table = json.loads((root / "tests/planted/table.json").read_text())
    assert table["rows"][:3] == first["rows"]
    assert table["rows"][3]["id"] == "P004"
    assert len({row["anchor"]["text"] for row in table["rows"]}) == 4
    assert [draw["rows"] for draw in table["draws"]] == [["P001", "P002", "P003"], ["P004"]]


def test_run_catches_every_row(tmp_path):
    root = scratch(tmp_path)
    draw_three(root)
    commit(root)
    code, out, err = tool(root, "run", "--jobs", "2")
    assert code == 0, "\n".join(out) + err
    assert out[-1] == "3 passed, 0 failed"
    assert sum("caught" in line for line in out) == 3


def test_run_fails_on_a_missed_fault(tmp_path):
    root = scratch(tmp_path, check=LAX_CHECK)
    draw_three(root)
    commit(root)
    code, out, _ = tool(root, "run", "--jobs", "2")
    assert code != 0
    assert out[-1] == "0 passed, 3 failed"
    assert sum(" missed " in line for line in out) == 3


def test_run_fails_when_an_anchor_is_lost(tmp_path):
    root = scratch(tmp_path)
    table = draw_three(root)
    commit(root)
    lost = table["rows"][0]["anchor"]["text"]
    sdc = root / "constraints" / "rnic_top.sdc"
    lines = [line.replace("-name", "-waveform {0 4} -name") if " ".join(line.split()) == lost
             else line for line in sdc.read_text().splitlines()]
    sdc.write_text("\n".join(lines) + "\n")
    code, out, _ = tool(root, "run", "--jobs", "2")
    assert code != 0
    assert any("anchor not found" in line for line in out)
    assert out[-1] == "2 passed, 1 failed"


def test_run_follows_a_moved_line(tmp_path):
    root = scratch(tmp_path)
    draw_three(root)
    commit(root)
    sdc = root / "constraints" / "rnic_top.sdc"
    lines = sdc.read_text().splitlines()
    sdc.write_text("\n".join([lines[0], lines[4], "", lines[3], lines[2], lines[1]]) + "\n")
    code, out, err = tool(root, "run", "--jobs", "2")
    assert code == 0, "\n".join(out) + err
    assert out[-1] == "3 passed, 0 failed"


def test_run_fails_when_the_check_fails_on_the_clean_tree(tmp_path):
    root = scratch(tmp_path, check="import sys\nsys.exit(1)\n")
    draw_three(root)
    commit(root)
    code, out, _ = tool(root, "run", "--jobs", "2")
    assert code != 0
    assert sum("check fails on the clean tree" in line for line in out) == 3


def test_run_needs_a_committed_table(tmp_path):
    root = scratch(tmp_path)
    draw_three(root)
    code, out, err = tool(root, "run", "--jobs", "2")
    assert code != 0
    assert "is not committed" in err
    assert out[-1] == "0 passed, 1 failed"
    assert not (root / "build" / "planted").exists()


def test_run_needs_three_active_rows(tmp_path):
    root = scratch(tmp_path)
    path = root / "tests/planted/table.json"
    table = draw_three(root)
    table["rows"][1]["status"] = "equivalent"
    table["rows"][1]["reason"] = "the period is overridden elsewhere"
    path.write_text(json.dumps(table, indent=2) + "\n")
    commit(root)
    code, out, _ = tool(root, "run", "--jobs", "2")
    assert code != 0
    assert any("2 active rows" in line for line in out)
    assert any(" equivalent " in line for line in out)


def test_row_taken_out_of_the_table_fails(tmp_path):
    root = scratch(tmp_path)
    path = root / "tests/planted/table.json"
    table = draw_three(root)
    commit(root)
    tool(root, "draw", "--seed", "8", "--count", "1", "--area", "flow",
         "--files", "constraints/*.sdc")
    table = json.loads(path.read_text())
    del table["rows"][0]
    path.write_text(json.dumps(table, indent=2) + "\n")
    commit(root)
    code, out, err = tool(root, "run", "--jobs", "2")
    assert code != 0
    assert "row P001" in err and "has left the table" in err
    assert out[-1] == "0 passed, 1 failed"


def test_status_without_reason_is_rejected(tmp_path):
    root = scratch(tmp_path)
    path = root / "tests/planted/table.json"
    table = draw_three(root)
    table["rows"][0]["status"] = "removed"
    path.write_text(json.dumps(table, indent=2) + "\n")
    code, out, err = tool(root, "show")
    assert code != 0
    assert "without a reason" in err


def test_run_over_its_time_limit_fails(tmp_path):
    root = scratch(tmp_path)
    draw_three(root)
    commit(root)
    code, out, _ = tool(root, "run", "--jobs", "1", "--limit", "0.001")
    assert code != 0
    assert sum("run time limit" in line for line in out) == 3
