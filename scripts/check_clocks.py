#!/usr/bin/env python3
# ============================================================================
# check_clocks.py : SDC clock periods against the specification
# ============================================================================

import argparse
import re
import sys

PORTS = 4
TOLERANCE_NS = 0.001

# Clocks that the PLLs and CLKDIVF derive are constrained by nextpnr from
# their inputs, so only the others need a create_clock.
DERIVED_SOURCES = ("PLL", "CLKDIVF")

RATE = re.compile(r"([0-9][0-9,]*(?:\.[0-9]+)?)\s*MHz")
INDEXED = re.compile(r"^(\w+)\[(p|\d+:\d+)\]$")
TARGET = re.compile(r"\[\s*get_(ports|nets)\s+(\{[^}]*\}|[^\]\s]+)\s*\]")


class Fatal(Exception):
    pass


# ----------------------------------------------------------------------------
# Specification clock table
# ----------------------------------------------------------------------------
def rule_columns(line):
    # Column spans of an RST simple-table rule such as "=====  ====="
    return [(m.start(), m.end()) for m in re.finditer(r"=+", line)]


def is_rule(line):
    return bool(line.strip()) and set(line.strip()) <= {"=", " "} and "=" in line


def cell(line, span, last):
    start, end = span
    return (line[start:] if last else line[start:end]).strip()


def spec_clocks(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Fatal(f"cannot read specification {path}: {error.strerror}")

    for number, line in enumerate(lines):
        if not is_rule(line) or number + 2 >= len(lines):
            continue
        header = lines[number + 1]
        if not (header.strip().startswith("Clock") and "Rate" in header
                and is_rule(lines[number + 2])):
            continue
        spans = rule_columns(line)
        if len(spans) < 3:
            raise Fatal(f"{path}:{number + 1}: clock table has fewer than three columns")
        return parse_rows(path, lines, number + 3, spans)
    raise Fatal(f"{path}: no table with a Clock and a Rate column")


def parse_rows(path, lines, first, spans):
    clocks = {}
    current = None
    for number in range(first, len(lines)):
        line = lines[number]
        if is_rule(line):
            break
        if not line.strip():
            continue
        name = cell(line, spans[0], False)
        rate = cell(line, spans[1], False)
        source = cell(line, spans[2], len(spans) == 3)
        if not name:
            if current is None:
                raise Fatal(f"{path}:{number + 1}: continuation line before any clock")
            clocks[current]["source"] += " " + source
            continue
        name = name.strip("`")
        match = RATE.fullmatch(rate)
        if not match or not re.fullmatch(r"\w+(\[\w+(:\w+)?\])?", name):
            raise Fatal(f"{path}:{number + 1}: cannot parse clock row '{line.strip()}'")
        if name in clocks:
            raise Fatal(f"{path}:{number + 1}: clock {name} listed twice")
        clocks[name] = {"rate": float(match.group(1).replace(",", "")), "source": source,
                        "line": number + 1}
        current = name
    else:
        raise Fatal(f"{path}: clock table is not closed by a rule")
    if not clocks:
        raise Fatal(f"{path}: clock table has no rows")
    return clocks


def required_clocks(clocks):
    # Every clock not derived inside the device, indexed ones once per port
    required = []
    for name, entry in clocks.items():
        if entry["source"].startswith(DERIVED_SOURCES):
            continue
        indexed = INDEXED.match(name)
        if indexed:
            required += [(name, index) for index in range(PORTS)]
        else:
            required.append((name, None))
    return required


# ----------------------------------------------------------------------------
# SDC
# ----------------------------------------------------------------------------
def parse_sdc(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Fatal(f"cannot read SDC {path}: {error.strerror}")

    entries = []
    faults = []
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        where = f"{path}:{number}"
        target = TARGET.search(text)
        words = TARGET.sub(" ", text).split()
        options = {}
        parsed = bool(words) and words[0] == "create_clock" and target is not None
        rest = words[1:]
        while parsed and rest:
            if rest[0] in ("-period", "-name") and len(rest) >= 2 and rest[0] not in options:
                options[rest[0]] = rest[1]
                rest = rest[2:]
            else:
                parsed = False
        if not parsed or set(options) != {"-period", "-name"}:
            faults.append(f"{where}: cannot parse '{text}'")
            continue
        try:
            period = float(options["-period"])
        except ValueError:
            faults.append(f"{where}: period '{options['-period']}' is not a number")
            continue
        entries.append({"name": options["-name"], "period": period, "line": number,
                        "target": target.group(2).strip("{}")})
    return entries, faults


def spec_name_of(name, clocks):
    # eth_rx_clk2 or eth_rx_clk[2] stands for the indexed clock eth_rx_clk[p]
    if name in clocks:
        return name, None
    match = re.fullmatch(r"(\w*?)(?:\[(\d+)\]|(\d+))", name)
    if match:
        base, index = match.group(1), int(match.group(2) or match.group(3))
        for spec_name in clocks:
            indexed = INDEXED.match(spec_name)
            if indexed and indexed.group(1) == base and index < PORTS:
                return spec_name, index
    return None, None


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
def check(clocks, entries, sdc_name):
    faults = []
    rows = []
    seen = {}
    for entry in entries:
        where = f"{sdc_name}:{entry['line']}"
        spec_name, index = spec_name_of(entry["name"], clocks)
        if spec_name is None:
            faults.append(f"{where}: clock {entry['name']} is not in the specification's "
                          f"clock table")
            continue
        key = (spec_name, index)
        if key in seen:
            faults.append(f"{where}: clock {entry['name']} constrained twice "
                          f"(first on line {seen[key]})")
            continue
        seen[key] = entry["line"]
        rate = clocks[spec_name]["rate"]
        expected = 1000.0 / rate
        good = abs(entry["period"] - expected) <= TOLERANCE_NS
        rows.append((entry["name"], rate, expected, entry["period"], good))
        if not good:
            faults.append(f"{where}: clock {entry['name']} has period {entry['period']:.3f} ns, "
                          f"the specification's {rate:g} MHz needs {expected:.3f} ns")

    for spec_name, index in required_clocks(clocks):
        if (spec_name, index) not in seen:
            shown = spec_name if index is None else INDEXED.match(spec_name).group(1) + str(index)
            faults.append(f"{sdc_name}: clock {shown} ({clocks[spec_name]['source']}) "
                          f"has no create_clock")
    return faults, rows


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check SDC clock periods against the "
                                                 "specification's clock table.")
    parser.add_argument("sdc")
    parser.add_argument("--spec", default="doc/specification.rst")
    args = parser.parse_args(argv)

    try:
        clocks = spec_clocks(args.spec)
        entries, faults = parse_sdc(args.sdc)
    except Fatal as error:
        print(f"check_clocks: {error}", file=sys.stderr)
        return 1

    rule_faults, rows = check(clocks, entries, args.sdc)
    faults += rule_faults

    print(f"{'Clock':<16}{'Rate (MHz)':>12}{'Period (ns)':>13}{'SDC (ns)':>10}  Result")
    for name, rate, expected, period, good in rows:
        print(f"{name:<16}{rate:>12g}{expected:>13.3f}{period:>10.3f}  {'ok' if good else 'FAIL'}")
    for fault in faults:
        print(f"FAIL {fault}", file=sys.stderr)
    if faults:
        print(f"check_clocks: {len(faults)} fault(s)", file=sys.stderr)
        return 1
    print("check_clocks: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
