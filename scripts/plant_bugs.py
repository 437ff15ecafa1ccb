#!/usr/bin/env python3
# ============================================================================
# plant_bugs.py : planted-bug table, draws and mutant runs
# ============================================================================

import argparse
import concurrent.futures
import fnmatch
import json
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = Path("tests/planted/table.json")
WORK = Path("build/planted")

AREAS = ("rtl", "constraints", "flow")
STATUSES = ("active", "equivalent", "removed")
AREA_FILES = {
    "constraints": ["constraints/rnic_top.lpf"],
    "flow": ["constraints/rnic_top.sdc", "Makefile", "scripts/synth.tcl"],
}

MINIMUM_ACTIVE = 3


class Fatal(Exception):
    pass


# ============================================================================
# Fault operators
# ============================================================================
# Every operator is a pure text transform of one line. It returns the new
# line, or None where it does not apply. Only the clock-pin move takes an
# argument, the new site, which the draw chooses and the table keeps.

def kind_of(path):
    name = Path(path).name
    if name.endswith(".sv"):
        return "sv"
    if name.endswith(".lpf"):
        return "lpf"
    if name.endswith(".sdc"):
        return "sdc"
    if name.endswith(".tcl"):
        return "tcl"
    if name == "Makefile" or name.endswith(".mk"):
        return "make"
    return None


def split_comment(line, marker):
    index = line.find(marker)
    return (line, "") if index < 0 else (line[:index], line[index:])


def closing_paren(text, opening):
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return None


# ----------------------------------------------------------------------------
# SystemVerilog
# ----------------------------------------------------------------------------
SV_DECLARATION = re.compile(r"^\s*(input|output|inout|logic|wire|reg|bit|byte|int|integer|"
                            r"genvar|typedef|module|endmodule|function|endfunction|task|"
                            r"endtask|import|package|endpackage)\b")
SV_SYSTEM_OK = {"$clog2", "$bits", "$signed", "$unsigned"}
SV_LITERAL = re.compile(
    r"(?<![\w$'.])(?:(?P<size>\d[\d_]*)?'(?P<sign>[sS]?)(?P<base>[bBoOdDhH])"
    r"(?P<digits>[0-9a-fA-F_]+)(?![\w'])"
    r"|'(?P<fill>[01])(?![\w'])"
    r"|(?P<decimal>\d[\d_]*)(?![\w'.]))")
SV_BASES = {"b": 2, "o": 8, "d": 10, "h": 16}
SV_LVALUE = r"(?:[A-Za-z_][\w.]*(?:\[[^\]]*\])*|\{[^{}]*\})"
SV_ASSIGNMENT = re.compile(r"^(?P<head>\s*(?:assign\s+)?" + SV_LVALUE +
                           r"\s*(?:<=|=)(?!=)\s*)(?P<rhs>[^;]+?)(?P<tail>\s*;\s*)$")


def sv_code(line):
    return split_comment(line, "//")


def sv_invert_if(line, argument=None):
    code, comment = sv_code(line)
    match = re.search(r"\bif\s*\(", code)
    if not match:
        return None
    opening = match.end() - 1
    closing = closing_paren(code, opening)
    if closing is None:
        return None
    condition = code[opening + 1:closing]
    return code[:opening] + "(!(" + condition + "))" + code[closing + 1:] + comment


def sv_swap_and_or(line, argument=None):
    code, comment = sv_code(line)
    match = re.search(r"&&|\|\|", code)
    if not match:
        return None
    swapped = "||" if match.group(0) == "&&" else "&&"
    return code[:match.start()] + swapped + code[match.end():] + comment


def sv_literal_step(match, step):
    if match.group("fill") is not None:
        return "'0" if match.group("fill") == "1" else "'1"
    if match.group("decimal") is not None:
        value = int(match.group("decimal").replace("_", "")) + step
        return None if value < 0 else str(value)
    base_char = match.group("base")
    base = SV_BASES[base_char.lower()]
    digits = match.group("digits").replace("_", "")
    try:
        value = int(digits, base)
    except ValueError:
        return None
    width = int(match.group("size").replace("_", "")) if match.group("size") else 32
    value = (value + step) % (1 << width)
    text = {2: format(value, "b"), 8: format(value, "o"), 10: str(value),
            16: format(value, "x")}[base]
    if base == 16 and any(c.isupper() for c in digits):
        text = text.upper()
    if base != 10:
        text = text.zfill(len(digits))
    return f"{match.group('size') or ''}'{match.group('sign')}{base_char}{text}"


def sv_constant(step):
    def operator(line, argument=None):
        code, comment = sv_code(line)
        # A parameter's own range is not its value
        start = 0
        if re.match(r"\s*(localparam|parameter)\b", code):
            if "=" not in code:
                return None
            start = code.index("=") + 1
        for match in SV_LITERAL.finditer(code, start):
            replacement = sv_literal_step(match, step)
            if replacement is not None:
                return code[:match.start()] + replacement + code[match.end():] + comment
            return None
        return None
    return operator


def sv_operator_tokens(code):
    # (start, end, token, parenthesis depth) of every operator made of < > = !
    tokens = []
    depth = 0
    index = 0
    while index < len(code):
        char = code[index]
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        match = re.match(r"<<<=|>>>=|<<=|>>=|<<<|>>>|<<|>>|<->|->|=>|<=|>=|==|!=|<|>", code[index:])
        if match:
            tokens.append((index, index + len(match.group(0)), match.group(0), depth))
            index += len(match.group(0))
            continue
        index += 1
    return tokens


def sv_swap_compare(line, argument=None):
    # A <= outside parentheses is taken as an assignment and left alone
    code, comment = sv_code(line)
    swap = {"<": "<=", "<=": "<", ">": ">=", ">=": ">"}
    for start, end, token, depth in sv_operator_tokens(code):
        if token not in swap or (token == "<=" and depth == 0):
            continue
        return code[:start] + swap[token] + code[end:] + comment
    return None


def sv_statement(code):
    # Skip a leading else, begin or if (...) and split the assignment after it
    prefix = 0
    while True:
        match = re.match(r"\s*(?:else|begin)\b", code[prefix:])
        if match:
            prefix += match.end()
            continue
        match = re.match(r"\s*if\s*\(", code[prefix:])
        if match:
            closing = closing_paren(code, prefix + match.end() - 1)
            if closing is None:
                return None
            prefix = closing + 1
            continue
        break
    match = SV_ASSIGNMENT.match(code[prefix:])
    if not match or re.match(r"\s*(for|localparam|parameter)\b", code[prefix:]):
        return None
    rhs = match.group("rhs").strip()
    if SV_LITERAL.fullmatch(rhs) or re.fullmatch(r"[A-Z][A-Z0-9_]*", rhs):
        return None
    if rhs.count("(") != rhs.count(")") or rhs.count("{") != rhs.count("}"):
        return None
    return code[:prefix] + match.group("head"), match.group("tail")


def sv_stuck_at(value):
    def operator(line, argument=None):
        code, comment = sv_code(line)
        parts = sv_statement(code)
        if parts is None:
            return None
        head, tail = parts
        return head + value + tail + comment
    return operator


# ----------------------------------------------------------------------------
# LPF
# ----------------------------------------------------------------------------
LPF_LOCATE = re.compile(r'^(\s*LOCATE\s+COMP\s+"(?P<port>[^"]+)"\s+SITE\s+")(?P<site>[^"]+)(".*)$')


def lpf_iotype_lvcmos33(line, argument=None):
    code, comment = split_comment(line, "#")
    if not re.search(r"\bIO_TYPE=LVCMOS25\b", code):
        return None
    return re.sub(r"\bIO_TYPE=LVCMOS25\b", "IO_TYPE=LVCMOS33", code, count=1) + comment


def lpf_pair_to_complement(line, argument=None):
    code, comment = split_comment(line, "#")
    match = LPF_LOCATE.match(code)
    complement = re.match(r"#\s*n:\s*([A-Z]+[0-9]+)\b", comment)
    if not match or not complement:
        return None
    return LPF_LOCATE.sub(lambda m: m.group(1) + complement.group(1) + m.group(4), code) + comment


def lpf_clock_to_neighbour(line, argument=None):
    code, comment = split_comment(line, "#")
    match = LPF_LOCATE.match(code)
    if not match or not argument or not is_clock_port(match.group("port")):
        return None
    return LPF_LOCATE.sub(lambda m: m.group(1) + argument + m.group(4), code) + comment


def is_clock_port(port):
    return bool(re.fullmatch(r"clk_ref|link_rx_clk_p|eth_rxc\[\d+\]", port))


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
def sdc_period_relax(line, argument=None):
    code, comment = split_comment(line, "#")
    match = re.search(r"(-period\s+)(\d+(?:\.(\d+))?)", code)
    if not match:
        return None
    decimals = max(3, len(match.group(3) or ""))
    relaxed = f"{float(match.group(2)) * 1.25:.{decimals}f}"
    return code[:match.start(2)] + relaxed + code[match.end(2):] + comment


def make_device_size(line, argument=None):
    code, comment = split_comment(line, "#")
    other = {"12": "25", "25": "45", "45": "85", "85": "45"}
    match = re.search(r"(?<![\w-])--(12|25|45|85)k\b", code)
    if not match:
        return None
    return code[:match.start(1)] + other[match.group(1)] + code[match.end(1):] + comment


def make_package(line, argument=None):
    code, comment = split_comment(line, "#")
    match = re.search(r"--package\s+(\w+)", code)
    if not match:
        return None
    other = "CABGA554" if match.group(1) == "CABGA381" else "CABGA381"
    return code[:match.start(1)] + other + code[match.end(1):] + comment


def make_speed(line, argument=None):
    code, comment = split_comment(line, "#")
    match = re.search(r"--speed\s+(\d)\b", code)
    if not match:
        return None
    other = "6" if match.group(1) == "8" else "8"
    return code[:match.start(1)] + other + code[match.end(1):] + comment


def synth_drop_nowidelut(line, argument=None):
    code, comment = split_comment(line, "#")
    if "synth_ecp5" not in code or not re.search(r"\s-nowidelut\b", code):
        return None
    return re.sub(r"\s-nowidelut\b", "", code, count=1) + comment


# ----------------------------------------------------------------------------
# Operator list
# ----------------------------------------------------------------------------
OPERATORS = {
    "sv-invert-if":           ("sv",   sv_invert_if,
                               "if (c) becomes if (!(c))"),
    "sv-swap-and-or":         ("sv",   sv_swap_and_or,
                               "first && becomes || or first || becomes &&"),
    "sv-constant-plus-one":   ("sv",   sv_constant(+1),
                               "first literal plus one, modulo its width"),
    "sv-constant-minus-one":  ("sv",   sv_constant(-1),
                               "first literal minus one, modulo its width"),
    "sv-swap-compare":        ("sv",   sv_swap_compare,
                               "first < <= > >= becomes <= < >= >, a bare <= is an assignment"),
    "sv-stuck-at-0":          ("sv",   sv_stuck_at("'0"),
                               "right-hand side of a one-line assignment becomes '0"),
    "sv-stuck-at-1":          ("sv",   sv_stuck_at("'1"),
                               "right-hand side of a one-line assignment becomes '1"),
    "lpf-iotype-lvcmos33":    ("lpf",  lpf_iotype_lvcmos33,
                               "IO_TYPE=LVCMOS25 becomes IO_TYPE=LVCMOS33"),
    "lpf-pair-to-complement": ("lpf",  lpf_pair_to_complement,
                               "LVDS true pin moved to the complement ball of its n: comment"),
    "lpf-clock-to-neighbour": ("lpf",  lpf_clock_to_neighbour,
                               "clock input moved to the nearest free non-clock pin of its bank"),
    "sdc-period-relax":       ("sdc",  sdc_period_relax,
                               "create_clock period times 1.25"),
    "make-device-size":       ("make", make_device_size,
                               "--85k becomes --45k (other sizes step up)"),
    "make-package":           ("make", make_package,
                               "--package CABGA381 becomes CABGA554"),
    "make-speed":             ("make", make_speed,
                               "--speed 8 becomes --speed 6"),
    "synth-drop-nowidelut":   ("tcl",  synth_drop_nowidelut,
                               "-nowidelut removed from synth_ecp5"),
}


def apply_operator(name, line, argument=None):
    if name not in OPERATORS:
        raise Fatal(f"unknown operator {name}")
    result = OPERATORS[name][1](line, argument)
    return None if result is None or result == line else result


# ============================================================================
# Eligible lines
# ============================================================================
def sv_eligible(lines):
    # Lines outside block comments, strings, macros and declarations
    eligible = []
    in_block = False
    for index, line in enumerate(lines):
        code = sv_code(line)[0]
        if in_block:
            if "*/" in code:
                in_block = False
            continue
        if "/*" in code:
            in_block = "*/" not in code.split("/*", 1)[1]
            continue
        if not code.strip() or '"' in code or "`" in code or SV_DECLARATION.match(code):
            continue
        calls = set(re.findall(r"\$\w+", code))
        if calls - SV_SYSTEM_OK:
            continue
        eligible.append(index)
    return eligible


def hash_eligible(lines):
    return [i for i, line in enumerate(lines)
            if line.strip() and not line.lstrip().startswith("#")]


# ============================================================================
# Anchors
# ============================================================================
def normalize(text):
    return " ".join(text.split())


def neighbours(lines, index):
    before = next((normalize(lines[i]) for i in range(index - 1, -1, -1) if lines[i].strip()), "")
    after = next((normalize(lines[i]) for i in range(index + 1, len(lines)) if lines[i].strip()),
                 "")
    return before, after


def make_anchor(lines, index):
    before, after = neighbours(lines, index)
    return {"text": normalize(lines[index]), "before": before, "after": after}


def matches_in(lines, anchor):
    # Candidate line indices, best context first; None when the best is a tie
    found = [i for i, line in enumerate(lines) if normalize(line) == anchor["text"]]
    if len(found) <= 1:
        return found
    scored = sorted(((sum(a == b for a, b in zip(neighbours(lines, i),
                                                 (anchor["before"], anchor["after"]))), i)
                     for i in found), reverse=True)
    if scored[0][0] == scored[1][0]:
        return None
    return [scored[0][1]]


def resolve_anchor(root, listed, row):
    """Return (file, index, lines, note) for the row's anchor, or raise Fatal.

    The row's own file is searched first. A line that has left it is looked
    for in every listed file of the same kind, and must be found exactly once.
    """
    anchor = row["anchor"]
    path = root / row["file"]
    if path.is_file():
        lines = path.read_text().splitlines()
        found = matches_in(lines, anchor)
        if found is None:
            raise Fatal(f"anchor of {row['id']} matches several lines of {row['file']} "
                        f"with equal context")
        if found:
            return row["file"], found[0], lines, ""

    kind = kind_of(row["file"])
    hits = []
    for name in listed:
        if name == row["file"] or kind_of(name) != kind or not (root / name).is_file():
            continue
        lines = (root / name).read_text().splitlines()
        found = matches_in(lines, anchor)
        if found is None or len(found) > 1:
            hits.append((name, None, None))
        elif found:
            hits.append((name, found[0], lines))
    if len(hits) == 1 and hits[0][1] is not None:
        name, index, lines = hits[0]
        return name, index, lines, f"moved to {name}"
    if hits:
        raise Fatal(f"anchor of {row['id']} is not in {row['file']} and matches "
                    f"{len(hits)} places elsewhere")
    raise Fatal(f"anchor of {row['id']} not found: '{anchor['text']}' is not in {row['file']} "
                f"or any other {kind} file; update the anchor by hand with a note")


# ============================================================================
# Catching checks
# ============================================================================
# A check runs from the root of a copy of the tree. "{python}" stands for the
# interpreter running this script. The build step of an RTL check compiles the
# area's files in Icarus and Yosys read_slang, so that a fault that does not
# build is told apart from one the smoke test catches.

CHECKS = {
    "pins":        {"command": ["{python}", "scripts/check_pins.py", "constraints/rnic_top.lpf"],
                    "timeout": 120},
    "timing":      {"command": ["{python}", "scripts/check_clocks.py", "--spec",
                                "doc/specification.rst", "constraints/rnic_top.sdc"],
                    "timeout": 60},
    "synth-flags": {"command": ["{python}", "scripts/check_flow.py", "--spec",
                                "doc/specification.rst", "Makefile", "scripts/synth.tcl"],
                    "timeout": 60},
    "unit":        {"command": ["{python}", "-m", "pytest", "-q", "-p", "no:cacheprovider",
                                "tests/unit", "model/selftest"],
                    "timeout": 420},
    "lint":        {"command": ["make", "--no-print-directory", "lint", "PYTHON={python}"],
                    "timeout": 420},
    "rtl-port":    {"command": ["bash", "tests/rtl/port/run.sh", "icarus"],
                    "build": ["rtl/port/files.f", "rtl/hlink/cpl_router.f"],
                    "timeout": 420},
    "rtl-xport":   {"command": ["{python}", "tests/rtl/xport/run.py", "icarus"],
                    "build": ["rtl/xport/files.f"],
                    "timeout": 420},
    "rtl-hlink":   {"command": ["bash", "tests/rtl/hlink/run.sh", "verilator"],
                    "build": ["rtl/hlink/files.f"],
                    "timeout": 420},
}

BUILD_COMMON = ["rtl/common/files.f"]
BUILD_MODELS = "sim/ecp5/files.f"


def file_list(root, names):
    files = []
    for name in names:
        path = root / name
        if not path.is_file():
            raise Fatal(f"file list {name} is missing")
        for line in path.read_text().splitlines():
            entry = line.split("#", 1)[0].strip()
            if entry and entry not in files:
                files.append(entry)
    return files


def rtl_checks(root):
    # RTL file -> check whose build step compiles it
    owner = {}
    for name, check in CHECKS.items():
        for path in file_list(root, check.get("build", [])):
            owner.setdefault(path, name)
    return owner


def check_for(root, area, path):
    kind = kind_of(path)
    if area == "rtl":
        owner = rtl_checks(root)
        if path not in owner:
            raise Fatal(f"{path} is compiled by no RTL smoke test")
        return owner[path]
    return {"lpf": "pins", "sdc": "timing", "make": "synth-flags", "tcl": "synth-flags"}[kind]


def build_commands(root, check):
    if "build" not in check:
        return []
    sources = file_list(root, BUILD_COMMON + check["build"])
    models = file_list(root, [BUILD_MODELS])
    includes = sorted({str(Path(s).parent) for s in sources
                       if any((root / Path(s).parent).glob("*.svh"))})
    include_flags = [f"-I{folder}" for folder in includes]
    slang_includes = " ".join(f"-I {folder}" for folder in includes)
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    if datdir.returncode != 0:
        raise Fatal("yosys-config --datdir failed")
    cells = f"{datdir.stdout.strip()}/ecp5/cells_bb.v"
    boxes = " ".join(f"--blackboxed-module {Path(m).stem}" for m in models)
    slang = f"read_slang {slang_includes} {boxes} {' '.join(sources)} {cells}"
    return [
        ["iverilog", "-g2012", *include_flags, "-o", "build/planted-build.vvp", *models, *sources],
        ["yosys", "-q", "-p", slang],
    ]


def run_command(command, cwd, log, timeout, deadline):
    # Own process group, so a time-out ends the whole simulation. The run's
    # own limit is told apart from the check's, since only the latter can be
    # laid at the fault's door.
    started = time.monotonic()
    limit = min(timeout, deadline - started)
    if limit <= 0:
        return "limit", 0.0
    with open(log, "a") as handle:
        handle.write(f"$ {' '.join(command)}\n")
        handle.flush()
        try:
            process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            handle.write(f"cannot start: {error}\n")
            return "error", 0.0
        try:
            code = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            handle.write(f"time-out after {limit:.0f} s\n")
            return ("timeout" if limit == timeout else "limit"), time.monotonic() - started
        handle.write(f"exit status {code}\n")
    return ("pass" if code == 0 else "fail"), time.monotonic() - started


# ============================================================================
# Tree copies
# ============================================================================
def listed_files(root):
    # Tracked files plus untracked ones that are not ignored, as they stand
    result = subprocess.run(["git", "-C", str(root), "ls-files", "-z", "--cached", "--others",
                             "--exclude-standard"], capture_output=True, text=True)
    if result.returncode != 0:
        raise Fatal(f"git ls-files failed: {result.stderr.strip()}")
    names = sorted(set(name for name in result.stdout.split("\0") if name))
    return [name for name in names if (root / name).is_file() or (root / name).is_symlink()]


def copy_tree(root, names, destination):
    if destination.exists():
        shutil.rmtree(destination)
    destination.mkdir(parents=True)
    for name in names:
        source = root / name
        target = destination / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_symlink():
            os.symlink(os.readlink(source), target)
        else:
            shutil.copy2(source, target)


# ============================================================================
# Table
# ============================================================================
def load_table(root):
    path = root / TABLE
    if not path.is_file():
        raise Fatal(f"table {path.relative_to(root)} is missing")
    try:
        table = json.loads(path.read_text())
    except ValueError as error:
        raise Fatal(f"cannot parse {path.relative_to(root)}: {error}")
    validate(table)
    return table


def validate(table):
    if not isinstance(table.get("rows"), list) or not isinstance(table.get("draws"), list):
        raise Fatal("table needs a rows list and a draws list")
    seen = set()
    for row in table["rows"]:
        ident = row.get("id", "?")
        for field in ("id", "area", "file", "anchor", "original", "operator", "check", "status",
                      "reason", "notes"):
            if field not in row:
                raise Fatal(f"row {ident} has no {field}")
        if ident in seen:
            raise Fatal(f"row {ident} appears twice")
        seen.add(ident)
        if row["area"] not in AREAS:
            raise Fatal(f"row {ident} has unknown area {row['area']}")
        if row["status"] not in STATUSES:
            raise Fatal(f"row {ident} has unknown status {row['status']}")
        if row["status"] != "active" and not row["reason"].strip():
            raise Fatal(f"row {ident} is {row['status']} without a reason")
        if row["operator"] not in OPERATORS:
            raise Fatal(f"row {ident} has unknown operator {row['operator']}")
        if row["check"] not in CHECKS:
            raise Fatal(f"row {ident} has unknown check {row['check']}")
        if not {"text", "before", "after"} <= set(row["anchor"]):
            raise Fatal(f"row {ident} has an incomplete anchor")


def save_table(root, table):
    path = root / TABLE
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(json.dumps(table, indent=2) + "\n")


def git_output(root, *args):
    result = subprocess.run(["git", "-C", str(root), *args], capture_output=True, text=True)
    return result.returncode, result.stdout


def committed_problems(root):
    # The table must be committed before any run, and rows are never taken out
    name = str(TABLE)
    code, _ = git_output(root, "ls-files", "--error-unmatch", name)
    if code != 0:
        return [f"{name} is not committed"]
    code, _ = git_output(root, "diff", "--quiet", "HEAD", "--", name)
    if code != 0:
        return [f"{name} differs from the committed version; commit it before any run"]

    problems = []
    current = {row["id"]: row for row in json.loads((root / TABLE).read_text())["rows"]}
    code, history = git_output(root, "log", "--format=%H", "--", name)
    for commit in history.split():
        code, text = git_output(root, "show", f"{commit}:{name}")
        try:
            rows = json.loads(text)["rows"] if code == 0 else None
        except (ValueError, KeyError, TypeError):
            rows = None
        if rows is None:
            problems.append(f"cannot read {name} of commit {commit[:10]}")
            continue
        for row in rows:
            now = current.get(row.get("id"))
            if now is None:
                problems.append(f"row {row.get('id')} of commit {commit[:10]} has left the table")
            elif (now["operator"], now["original"]) != (row.get("operator"), row.get("original")):
                problems.append(f"row {row['id']} has changed its operator or original line "
                                f"since commit {commit[:10]}")
    return problems


# ============================================================================
# Draw
# ============================================================================
def area_files(root, area, patterns):
    if area == "rtl":
        files = sorted(p for p in rtl_checks(root) if kind_of(p) == "sv")
    else:
        files = list(AREA_FILES[area])
    if patterns:
        files = [f for f in files if any(fnmatch.fnmatch(f, p) for p in patterns)]
    missing = [f for f in files if not (root / f).is_file()]
    if missing:
        raise Fatal(f"missing files: {' '.join(missing)}")
    if not files:
        raise Fatal(f"no files to draw from in area {area}")
    return files


def clock_neighbour(root, lines, index):
    # Nearest free ball of the same bank without a PCLK or GPLL function
    sys.path.insert(0, str(root / "scripts"))
    import check_pins
    match = LPF_LOCATE.match(split_comment(lines[index], "#")[0])
    pins, by_site = check_pins.load_package(check_pins.default_iodb(), check_pins.PACKAGE)
    lpf = root / AREA_FILES["constraints"][0]
    locate, iobuf, _ = check_pins.parse_lpf(str(lpf))
    _, _, used, _ = check_pins.check(locate, iobuf, pins, by_site,
                                     check_pins.ports_from_table(), lpf.name)
    site = match.group("site")
    if site not in pins:
        return None
    letters = sorted({re.match(r"[A-Z]+", p).group(0) for p in pins}, key=lambda s: (len(s), s))

    def position(ball):
        letter, number = re.match(r"([A-Z]+)(\d+)", ball).groups()
        return letters.index(letter), int(number)

    row, column = position(site)
    candidates = []
    for ball, info in pins.items():
        if (ball in used or info["bank"] != pins[site]["bank"]
                or re.search(r"PCLK|GPLL", info["function"])):
            continue
        other_row, other_column = position(ball)
        distance = max(abs(other_row - row), abs(other_column - column))
        candidates.append((distance, ball))
    return min(candidates)[1] if candidates else None


def draw(root, area, seed, count, patterns):
    table = load_table(root) if (root / TABLE).exists() else {"rows": [], "draws": []}
    taken = {(row["file"], row["anchor"]["text"]) for row in table["rows"]}
    taken |= {(row["original"]["file"], row["original"]["text"]) for row in table["rows"]}

    candidates = []
    for name in area_files(root, area, patterns):
        lines = (root / name).read_text().splitlines()
        kind = kind_of(name)
        indices = sv_eligible(lines) if kind == "sv" else hash_eligible(lines)
        for index in indices:
            anchor = make_anchor(lines, index)
            if (name, anchor["text"]) in taken or matches_in(lines, anchor) != [index]:
                continue
            operators = []
            for op_name, (op_kind, _, _) in OPERATORS.items():
                if op_kind != kind:
                    continue
                argument = None
                if op_name == "lpf-clock-to-neighbour":
                    located = LPF_LOCATE.match(split_comment(lines[index], "#")[0])
                    if not located or not is_clock_port(located.group("port")):
                        continue
                    argument = clock_neighbour(root, lines, index)
                if apply_operator(op_name, lines[index], argument) is not None:
                    operators.append((op_name, argument))
            if operators:
                candidates.append((name, index, lines, operators))
    if len(candidates) < count:
        raise Fatal(f"only {len(candidates)} eligible lines left in area {area}")

    generator = random.Random(seed)
    numbers = [int(row["id"][1:]) for row in table["rows"]]
    next_number = max(numbers, default=0) + 1
    drawn = []
    for position in range(count):
        name, index, lines, operators = candidates.pop(generator.randrange(len(candidates)))
        op_name, argument = operators[generator.randrange(len(operators))]
        row = {
            "id": f"P{next_number:03d}",
            "area": area,
            "file": name,
            "anchor": make_anchor(lines, index),
            "original": {"file": name, "line": index + 1, "text": normalize(lines[index])},
            "operator": op_name,
            "argument": argument,
            "mutant": normalize(apply_operator(op_name, lines[index], argument)),
            "check": check_for(root, area, name),
            "status": "active",
            "reason": "",
            "notes": [],
            "draw": {"seed": seed, "position": position},
        }
        next_number += 1
        table["rows"].append(row)
        drawn.append(row)
    code, head = git_output(root, "rev-parse", "HEAD")
    table["draws"].append({"area": area, "seed": seed, "count": count,
                           "files": patterns or [], "head": head.strip() if code == 0 else "",
                           "rows": [row["id"] for row in drawn]})
    save_table(root, table)
    return drawn


# ============================================================================
# Run
# ============================================================================
def prepare(root, listed, row):
    """Return (file, line number, mutated text of the file, note) or raise Fatal."""
    name, index, lines, note = resolve_anchor(root, listed, row)
    mutated = apply_operator(row["operator"], lines[index], row.get("argument"))
    if mutated is None:
        raise Fatal(f"operator {row['operator']} does not apply to the anchored line of "
                    f"{row['id']}: '{normalize(lines[index])}'")
    lines = list(lines)
    lines[index] = mutated
    text = (root / name).read_text()
    return name, index + 1, "\n".join(lines) + ("\n" if text.endswith("\n") else ""), note


def run_check(name, tree, log, python, deadline):
    check = CHECKS[name]
    (tree / "build").mkdir(exist_ok=True)
    for command in build_commands(tree, check):
        outcome, _ = run_command(command, tree, log, check["timeout"], deadline)
        if outcome == "limit":
            return outcome, 0.0
        if outcome != "pass":
            return "does-not-build", 0.0
    command = [part.replace("{python}", python) for part in check["command"]]
    return run_command(command, tree, log, check["timeout"], deadline)


def failure_line(log):
    try:
        lines = Path(log).read_text(errors="replace").splitlines()
    except OSError:
        return ""
    lines = [line.strip() for line in lines if line.strip() and not line.startswith("$ ")]
    for line in lines:
        if re.search(r"\bFAIL|[Ee]rror|time-out", line):
            return line[:100]
    return lines[-1][:100] if lines else ""


def baseline_task(root, listed, work, name, python, deadline):
    tree = work / "baseline" / name / "tree"
    log = work / "baseline" / name / "check.log"
    copy_tree(root, listed, tree)
    log.write_text("")
    outcome, seconds = run_check(name, tree, log, python, deadline)
    return "baseline", name, (outcome, seconds, log)


def row_task(root, listed, work, row, mutated_name, mutated_text, python, deadline):
    tree = work / row["id"] / "tree"
    log = work / row["id"] / "check.log"
    copy_tree(root, listed, tree)
    (tree / mutated_name).write_text(mutated_text)
    log.write_text("")
    outcome, seconds = run_check(row["check"], tree, log, python, deadline)
    return "row", row["id"], (outcome, seconds, log)


def table_problems(table):
    active = [row for row in table["rows"] if row["status"] == "active"]
    problems = []
    if len(active) < MINIMUM_ACTIVE:
        problems.append(f"table has {len(active)} active rows, at least {MINIMUM_ACTIVE} needed")
    if not any(row["area"] in ("constraints", "flow") for row in active):
        problems.append("table has no active row in constraints or flow settings")
    return problems


def run(root, ids, jobs, python, allow_uncommitted, limit):
    deadline = time.monotonic() + limit
    table = load_table(root)

    # No fault runs before the table that lists it is committed
    problems = [] if allow_uncommitted else committed_problems(root)
    if problems:
        raise Fatal("; ".join(problems))
    failures = table_problems(table)
    work = root / WORK
    work.mkdir(parents=True, exist_ok=True)

    rows = table["rows"]
    if ids:
        unknown = sorted(set(ids) - {row["id"] for row in rows})
        if unknown:
            raise Fatal(f"unknown ids: {' '.join(unknown)}")
        rows = [row for row in rows if row["id"] in ids]

    listed = listed_files(root)
    results = {}
    prepared = {}
    for row in rows:
        if row["status"] != "active":
            results[row["id"]] = (row["status"], 0.0, row["reason"])
            continue
        try:
            prepared[row["id"]] = prepare(root, listed, row)
        except Fatal as error:
            results[row["id"]] = ("anchor", 0.0, str(error))

    # Every check also runs on the unchanged tree, since one that fails there
    # would seem to catch every fault.
    needed = sorted({row["check"] for row in rows if row["id"] in prepared})
    baselines = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, jobs)) as pool:
        futures = [pool.submit(baseline_task, root, listed, work, name, python, deadline)
                   for name in needed]
        for row in rows:
            if row["id"] in prepared:
                name, _, text, _ = prepared[row["id"]]
                futures.append(pool.submit(row_task, root, listed, work, row, name, text, python,
                                           deadline))
        for future in concurrent.futures.as_completed(futures):
            kind, key, outcome = future.result()
            (baselines if kind == "baseline" else results)[key] = outcome
    return table, rows, prepared, baselines, results, failures


def baseline(root, jobs, python, limit):
    deadline = time.monotonic() + limit
    table = load_table(root)
    needed = sorted({row["check"] for row in table["rows"] if row["status"] == "active"})
    listed = listed_files(root)
    work = root / WORK
    work.mkdir(parents=True, exist_ok=True)
    baselines = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, jobs)) as pool:
        futures = [pool.submit(baseline_task, root, listed, work, name, python, deadline)
                   for name in needed]
        for future in concurrent.futures.as_completed(futures):
            _, key, outcome = future.result()
            baselines[key] = outcome
    print_baselines(baselines)
    bad = sorted(name for name, (outcome, _, _) in baselines.items() if outcome != "pass")
    for name in bad:
        print(f"FAIL {name}: {failure_line(baselines[name][2])}")
    print(f"{len(baselines) - len(bad)} passed, {len(bad)} failed")
    return not bad and bool(baselines)


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
def verdict(row, prepared, baselines, results):
    outcome, seconds, detail = results[row["id"]]
    if row["status"] != "active":
        return row["status"], None, seconds, detail
    if outcome == "anchor":
        return "anchor not found", False, seconds, detail
    base = baselines.get(row["check"])
    if base is None or base[0] not in ("pass", "limit"):
        shown = failure_line(base[2]) if base else ""
        return "check fails on the clean tree", False, seconds, shown
    if outcome == "limit" or base[0] == "limit":
        return "run time limit", False, seconds, "the run's own time limit ended the check"
    if outcome == "does-not-build":
        return "does not build", False, seconds, "mark it removed and draw another"
    if outcome == "pass":
        return "missed", False, seconds, "the check passed with the fault in place"
    if outcome == "error":
        return "check did not start", False, seconds, failure_line(detail)
    shown = "time-out" if outcome == "timeout" else failure_line(detail)
    return "caught", True, seconds, shown


def print_baselines(baselines):
    print(f"{'Check':<13}{'Clean tree':<14}{'Seconds':>8}")
    for name in sorted(baselines):
        outcome, seconds, _ = baselines[name]
        print(f"{name:<13}{outcome:<14}{seconds:>8.0f}")
    print()


def summarize(table, rows, prepared, baselines, results, failures, committed=True):
    print_baselines(baselines)
    print(f"{'Row':<6}{'Where':<34}{'Operator':<24}{'Check':<13}{'Result':<30}{'Seconds':>8}")
    passed = failed = 0
    details = []
    for row in rows:
        where = row["file"]
        if row["id"] in prepared:
            name, line, _, note = prepared[row["id"]]
            where = f"{name}:{line}"
            if note:
                details.append(f"{row['id']}: {note}")
        result, good, seconds, detail = verdict(row, prepared, baselines, results)
        print(f"{row['id']:<6}{where:<34}{row['operator']:<24}{row['check']:<13}{result:<30}"
              f"{seconds:>8.0f}")
        if detail:
            details.append(f"{row['id']}: {detail}")
        if good is True:
            passed += 1
        elif good is False:
            failed += 1
    if details:
        print()
        print("\n".join(details))
    for failure in failures:
        print(f"FAIL {failure}")
    if not committed:
        print("NOTE the table was not compared with its committed version")
    failed += len(failures)
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def show(root):
    table = load_table(root)
    listed = listed_files(root)
    status = 0
    for row in table["rows"]:
        print(f"{row['id']} {row['status']} {row['operator']} {row['check']}")
        if row["status"] != "active":
            print(f"    {row['reason']}")
            continue
        try:
            name, line, text, note = prepare(root, listed, row)
        except Fatal as error:
            print(f"    FAIL {error}")
            status = 1
            continue
        print(f"    {name}:{line}{'  (' + note + ')' if note else ''}")
        print(f"    - {row['anchor']['text']}")
        print(f"    + {normalize(text.splitlines()[line - 1])}")
    return status


# ============================================================================
# Command line
# ============================================================================
def main(argv=None):
    parser = argparse.ArgumentParser(description="Planted-bug table: draw rows, show them, "
                                                 "run the mutants.")
    parser.add_argument("--root", type=Path, default=ROOT)
    commands = parser.add_subparsers(dest="command", required=True)

    draw_parser = commands.add_parser("draw", help="append rows drawn from one area")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("--area", choices=AREAS, required=True)
    draw_parser.add_argument("--files", nargs="*", default=[],
                             help="glob patterns narrowing the area's files")

    commands.add_parser("show", help="resolve every anchor and print the faults")

    run_parser = commands.add_parser("run", help="run every active row (or --ids)")
    run_parser.add_argument("--ids", nargs="*", default=[])
    run_parser.add_argument("--jobs", type=int, default=4)
    run_parser.add_argument("--limit", type=float, default=600,
                            help="wall-clock limit of the whole run in seconds")
    run_parser.add_argument("--allow-uncommitted", action="store_true",
                            help="skip the committed-table rule (never in CI)")

    baseline_parser = commands.add_parser("baseline",
                                          help="run the checks of the active rows on the "
                                               "unchanged tree only")
    baseline_parser.add_argument("--jobs", type=int, default=4)
    baseline_parser.add_argument("--limit", type=float, default=600)

    args = parser.parse_args(argv)
    root = args.root.resolve()
    python = sys.executable

    try:
        if args.command == "draw":
            if args.count < 1:
                raise Fatal("--count must be at least 1")
            for row in draw(root, args.area, args.seed, args.count, args.files):
                print(f"{row['id']} {row['file']}:{row['original']['line']} {row['operator']} "
                      f"{row['check']}")
                print(f"    - {row['anchor']['text']}")
                print(f"    + {row['mutant']}")
            return 0
        if args.command == "show":
            return show(root)
        if args.command == "baseline":
            return 0 if baseline(root, args.jobs, python, args.limit) else 1
        outcome = run(root, args.ids, args.jobs, python, args.allow_uncommitted, args.limit)
        return 0 if summarize(*outcome, committed=not args.allow_uncommitted) else 1
    except Fatal as error:
        print(f"plant_bugs: {error}", file=sys.stderr)
        print("0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
