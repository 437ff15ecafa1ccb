#!/usr/bin/env python3
# ============================================================================
# check_flow.py : synthesis and place-and-route flags against the device
# ============================================================================

import argparse
import re
import sys

DEVICE = re.compile(r"\b(LFE5U(?:M5G|M)?)-(\d+)F-(\d)(BG|MG)(\d+)\b")
SIZE_PREFIX = {"LFE5U": "--", "LFE5UM": "--um-", "LFE5UM5G": "--um5g-"}
PACKAGE_PREFIX = {"BG": "CABGA", "MG": "CSFBGA"}
SIZE_FLAG = re.compile(r"^--(?:um5g-|um-)?\d+k$")

# Sign-off takes timing from every clock, so no option may waive a failure
FORBIDDEN_PNR = ("--timing-allow-fail", "--ignore-loops", "--ignore-rel-clk")

# The out-of-context closure runs in runs/ were synthesized with these, and the
# whole design must be mapped the same way for their figures to carry over.
REQUIRED_SYNTH = ("-top", "-nowidelut")

VARIABLE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s*(?::=|\?=|=)\s*(.*)$")
REFERENCE = re.compile(r"\$[({]([A-Za-z_][A-Za-z0-9_]*)[)}]")


class Fatal(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Fatal(f"cannot read {path}: {error.strerror}")


# ----------------------------------------------------------------------------
# Device of the specification
# ----------------------------------------------------------------------------
def spec_device(path):
    found = sorted(set(m.group(0) for m in DEVICE.finditer(read(path))))
    if len(found) != 1:
        shown = ", ".join(found) if found else "none"
        raise Fatal(f"{path} must name exactly one ECP5 device, found {shown}")
    family, size, speed, package, pins = DEVICE.match(found[0]).groups()
    flags = {"size": f"{SIZE_PREFIX[family]}{size}k",
             "package": f"{PACKAGE_PREFIX[package]}{pins}",
             "speed": speed}
    return found[0], flags


# ----------------------------------------------------------------------------
# Commands in flow files
# ----------------------------------------------------------------------------
def logical_lines(text):
    # Backslash continuations joined, comments dropped, first line number kept
    lines = []
    buffer = ""
    start = None
    for number, line in enumerate(text.splitlines(), 1):
        if start is None:
            start = number
        if line.rstrip().endswith("\\"):
            buffer += line.rstrip()[:-1] + " "
            continue
        buffer += line
        code = re.split(r"(?<!\\)#", buffer, maxsplit=1)[0]
        if code.strip():
            lines.append((start, code.strip()))
        buffer = ""
        start = None
    if buffer.strip():
        lines.append((start, buffer.strip()))
    return lines


def expand(text, variables, depth=0):
    if depth > 8:
        return text
    return REFERENCE.sub(lambda m: expand(variables.get(m.group(1), m.group(0)), variables,
                                          depth + 1), text)


def check_pnr(where, words, device):
    faults = []
    sizes = [word for word in words if SIZE_FLAG.match(word)]
    packages = [words[i + 1] for i, word in enumerate(words[:-1]) if word == "--package"]
    speeds = [words[i + 1] for i, word in enumerate(words[:-1]) if word == "--speed"]
    for label, values, wanted in (("device size", sizes, device["size"]),
                                  ("package", packages, device["package"]),
                                  ("speed grade", speeds, device["speed"])):
        if values != [wanted]:
            shown = " ".join(values) if values else "none"
            faults.append(f"{where}: nextpnr-ecp5 {label} is {shown}, the specification's "
                          f"device needs {wanted}")
    for option in FORBIDDEN_PNR:
        if option in words:
            faults.append(f"{where}: nextpnr-ecp5 has {option}")
    return faults


def check_synth(where, words):
    return [f"{where}: synth_ecp5 lacks {option}" for option in REQUIRED_SYNTH
            if option not in words]


def check_files(paths, device):
    texts = {path: read(path) for path in paths}
    variables = {}
    for path, text in texts.items():
        for _, line in logical_lines(text):
            match = VARIABLE.match(line)
            if match and not line.lstrip().startswith(("\t",)):
                variables[match.group(1)] = match.group(2).strip()

    faults = []
    commands = []
    for path, text in texts.items():
        found = 0
        for number, line in logical_lines(text):
            where = f"{path}:{number}"
            words = expand(line, variables).replace(";", " ; ").split()
            if "nextpnr-ecp5" in words:
                found += 1
                tail = words[words.index("nextpnr-ecp5"):]
                tail = tail[:tail.index(";")] if ";" in tail else tail
                problems = check_pnr(where, tail, device)
                commands.append((where, "nextpnr-ecp5", not problems))
                faults += problems
            if "synth_ecp5" in words:
                found += 1
                tail = words[words.index("synth_ecp5"):]
                tail = tail[:tail.index(";")] if ";" in tail else tail
                problems = check_synth(where, tail)
                commands.append((where, "synth_ecp5", not problems))
                faults += problems
        if not found:
            faults.append(f"{path}: no nextpnr-ecp5 or synth_ecp5 command to check")
    return faults, commands


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check synthesis and nextpnr flags against "
                                                 "the specification's device.")
    parser.add_argument("files", nargs="+", help="Makefiles, Tcl or shell scripts of the flow")
    parser.add_argument("--spec", default="doc/specification.rst")
    args = parser.parse_args(argv)

    try:
        name, device = spec_device(args.spec)
        faults, commands = check_files(args.files, device)
    except Fatal as error:
        print(f"check_flow: {error}", file=sys.stderr)
        return 1

    print(f"Device {name}: {device['size']} --package {device['package']} "
          f"--speed {device['speed']}")
    for where, tool, good in commands:
        print(f"{where:<28}{tool:<14}{'ok' if good else 'FAIL'}")
    for fault in faults:
        print(f"FAIL {fault}", file=sys.stderr)
    if faults:
        print(f"check_flow: {len(faults)} fault(s)", file=sys.stderr)
        return 1
    print("check_flow: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
