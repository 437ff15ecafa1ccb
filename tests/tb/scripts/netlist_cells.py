#!/usr/bin/env python3
# ============================================================================
# netlist_cells.py : cell models for the netlist simulation
# ============================================================================

import argparse
import collections
import re
import sys
from pathlib import Path

KEYWORDS = {"assign", "wire", "reg", "input", "output", "inout", "always", "initial",
            "generate", "genvar", "integer", "localparam", "parameter", "begin", "end",
            "if", "else", "case", "for", "function", "task", "module", "endmodule"}

INCLUDE = re.compile(r'^\s*`include\s+"([^"]+)"[^\n]*$', re.MULTILINE)
MODULE = re.compile(r"((?:\(\*[^()]*?\*\)\s*)*)\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)")
BLOCK = re.compile(r"((?:\(\*[^()]*?\*\)\s*)*)\bmodule\s+(\\\S+|[A-Za-z_][\w$]*).*?\bendmodule\b",
                   re.DOTALL)
INSTANCE = re.compile(r"^  (\\\S+|[A-Za-z_][\w$]*)\s+(?:#\(|(?:\\\S+|[A-Za-z_][\w$]*)\s*\()")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", "", text)


def inline_includes(path, seen=()):
    if path in seen:
        raise ValueError(f"{path}: included from itself")
    text = path.read_text()

    def expand(match):
        included = path.parent / match.group(1)
        if not included.is_file():
            raise ValueError(f"{path}: included file {included} does not exist")
        return inline_includes(included, seen + (path,))

    return INCLUDE.sub(expand, text)


def modules_in(text):
    """Module name to True when the module is declared as a black box."""
    found = {}
    for match in MODULE.finditer(strip_comments(text)):
        found[match.group(2).lstrip("\\")] = "blackbox" in match.group(1)
    return found


def drop_blackboxes(text):
    dropped = []

    def drop(match):
        if "blackbox" not in match.group(1):
            return match.group(0)
        dropped.append(match.group(2).lstrip("\\"))
        return f"// {dropped[-1]}: black box declaration removed\n"

    return BLOCK.sub(drop, strip_comments(text)), dropped


def instantiated(netlist):
    counts = collections.Counter()
    with open(netlist) as lines:
        for line in lines:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                counts[match.group(1).lstrip("\\")] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(
        description="Write the cell library and file list for the netlist simulation, "
                    "and fail if a cell of the netlist has no behavioural model.")
    parser.add_argument("--library", required=True, type=Path, help="Yosys ECP5 cells_sim.v")
    parser.add_argument("--generic", required=True, type=Path, help="Yosys simcells.v")
    parser.add_argument("--models", nargs="*", default=[], type=Path,
                        help="project models, used for cells the library lacks or leaves as black boxes")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--out-library", required=True, type=Path)
    parser.add_argument("--out-list", required=True, type=Path)
    args = parser.parse_args()

    # Library without black boxes
    try:
        library, dropped = drop_blackboxes(inline_includes(args.library))
    except (OSError, ValueError) as error:
        print(f"netlist_cells: {error}", file=sys.stderr)
        return 1
    defined = {name: [args.out_library] for name, box in modules_in(library).items() if not box}

    # Generic cells and project models
    sources = [args.out_library, args.generic]
    blackboxes = collections.defaultdict(list)
    for name, box in modules_in(args.generic.read_text()).items():
        (blackboxes[name] if box else defined.setdefault(name, [])).append(args.generic)
    for model in args.models:
        names = modules_in(model.read_text())
        if not names:
            print(f"netlist_cells: {model} defines no module", file=sys.stderr)
            return 1
        if all(name in defined for name in names):
            continue
        sources.append(model)
        for name, box in names.items():
            (blackboxes[name] if box else defined.setdefault(name, [])).append(model)

    # Every cell of the netlist needs a model
    counts = instantiated(args.netlist)
    if not counts:
        print(f"netlist_cells: no cell instance found in {args.netlist}", file=sys.stderr)
        return 1
    own = {name for name, box in modules_in(args.netlist.read_text()).items() if not box}
    missing = sorted(name for name in counts if name not in defined and name not in own)
    for name in missing:
        boxes = blackboxes.get(name, []) + ([args.library] if name in dropped else [])
        reason = f"only a black box in {', '.join(map(str, boxes))}" if boxes else "no module"
        print(f"netlist_cells: {counts[name]} instances of {name}, {reason}", file=sys.stderr)
    if missing:
        return 1

    args.out_library.parent.mkdir(parents=True, exist_ok=True)
    args.out_library.write_text(library)
    args.out_list.write_text("".join(f"{path}\n" for path in sources))
    for name in sorted(counts):
        origin = "netlist" if name in own else defined[name][0].name
        print(f"  {name:20s} {counts[name]:7d}  {origin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
