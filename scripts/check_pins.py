#!/usr/bin/env python3
# ============================================================================
# check_pins.py : pin and bank rule check for the top LPF
# ============================================================================

import argparse
import json
import os
import re
import sys
from collections import defaultdict

DEFAULT_DB_ROOT = "/usr/local/share/trellis/database"
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA381"
TOP = "rnic_top"

# Top-level ports of rnic_top, used when no netlist is given
TOP_PORTS = {
    "clk_ref":         ("input", 1),
    "reset_n":         ("input", 1),
    "led_n":           ("output", 4),
    "link_rx_clk_p":   ("input", 1),
    "link_rx_frame_p": ("input", 1),
    "link_rx_data_p":  ("input", 12),
    "link_tx_clk_p":   ("output", 1),
    "link_tx_frame_p": ("output", 1),
    "link_tx_data_p":  ("output", 4),
    "link_reset_n":    ("output", 1),
    "link_alert_n":    ("input", 1),
    "eth_txc":         ("output", 4),
    "eth_tx_ctl":      ("output", 4),
    "eth_txd":         ("output", 16),
    "eth_rxc":         ("input", 4),
    "eth_rx_ctl":      ("input", 4),
    "eth_rxd":         ("input", 16),
    "eth_mdc":         ("output", 2),
    "eth_mdio":        ("inout", 2),
    "eth_reset_n":     ("output", 4),
    "eth_int_n":       ("input", 4),
    "flash_cs_n":      ("output", 1),
    "flash_dq":        ("inout", 4),
}

CLOCK_PORTS = ("clk_ref", "link_rx_clk_p", "eth_rxc[*]")

# VCCIO each standard needs (nextpnr-ecp5 names)
STANDARD_VCCIO = {
    "LVTTL33": 3.3, "LVCMOS33": 3.3, "LVCMOS33D": 3.3, "LVPECL33": 3.3, "LVPECL33E": 3.3,
    "LVCMOS25": 2.5, "LVCMOS25D": 2.5, "LVDS": 2.5, "LVDS25E": 2.5, "BLVDS25": 2.5,
    "BLVDS25E": 2.5, "MLVDS25": 2.5, "MLVDS25E": 2.5, "SLVS": 2.5, "SUBLVDS": 2.5,
    "LVCMOS18": 1.8, "LVCMOS18D": 1.8, "SSTL18_I": 1.8, "SSTL18_II": 1.8,
    "SSTL18D_I": 1.8, "SSTL18D_II": 1.8,
    "LVCMOS15": 1.5, "SSTL15_I": 1.5, "SSTL15_II": 1.5, "SSTL15D_I": 1.5, "SSTL15D_II": 1.5,
    "SSTL135_I": 1.35, "SSTL135_II": 1.35, "SSTL135D_I": 1.35, "SSTL135D_II": 1.35,
    "LVCMOS12": 1.2, "HSUL12": 1.2, "HSUL12D": 1.2,
}

# Standards that occupy both pins of a pair
PAIRED = {
    "LVCMOS33D", "LVCMOS25D", "LVCMOS18D", "LVPECL33", "LVDS", "MLVDS25", "BLVDS25", "SLVS",
    "SUBLVDS", "SSTL18D_I", "SSTL18D_II", "SSTL15D_I", "SSTL15D_II", "SSTL135D_I",
    "SSTL135D_II", "HSUL12D",
}

# Differential receivers set no bank VCCIO, as in nextpnr-ecp5
VCCIO_FREE_INPUTS = {"LVDS", "BLVDS25", "MLVDS25", "SLVS", "SUBLVDS", "LVPECL33"}

IOBUF_KEYS = {
    "IO_TYPE", "PULLMODE", "DRIVE", "SLEWRATE", "HYSTERESIS", "OPENDRAIN", "CLAMP",
    "DIFFRESISTOR", "TERMINATION", "DIFFDRIVE",
}
SYSCONFIG_KEYS = {
    "SLAVE_SPI_PORT", "MASTER_SPI_PORT", "SLAVE_PARALLEL_PORT", "BACKGROUND_RECONFIG",
    "DONE_EX", "DONE_OD", "DONE_PULL", "MCCLK_FREQ", "TRANSFR", "CONFIG_IOVOLTAGE",
    "CONFIG_SECURE", "WAKE_UP", "COMPRESS_CONFIG", "CONFIG_MODE", "INBUF",
}

SIDE_OF_BANK = {0: "top", 1: "top", 2: "right", 3: "right", 4: "bottom", 5: "bottom",
                6: "left", 7: "left", 8: "bottom"}
LEFT_RIGHT_BANKS = (2, 3, 6, 7)
COMPLEMENT = {"A": "B", "C": "D"}

PORT_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*(\[[0-9]+\])?$")
CLOCK_FUNCTION = re.compile(r"^(PCLKT\d_\d|\w*GPLL\dT_IN)$")


class Fatal(Exception):
    pass


# ----------------------------------------------------------------------------
# Device database
# ----------------------------------------------------------------------------
def default_iodb():
    root = os.environ.get("TRELLIS_DB") or DEFAULT_DB_ROOT
    return os.path.join(root, "ECP5", DEVICE, "iodb.json")


def load_package(path, package):
    try:
        with open(path) as handle:
            iodb = json.load(handle)
    except OSError as error:
        raise Fatal(f"cannot read device database {path}: {error.strerror}")
    except ValueError as error:
        raise Fatal(f"cannot parse device database {path}: {error}")

    if package not in iodb.get("packages", {}):
        raise Fatal(f"package {package} is not in {path}")

    metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb.get("pio_metadata", [])}
    pins = {}
    by_site = {}
    for pin, place in iodb["packages"][package].items():
        key = (place["row"], place["col"], place["pio"])
        if key not in metadata:
            raise Fatal(f"pin {pin} of {package} has no pio_metadata entry in {path}")
        meta = metadata[key]
        pins[pin] = {
            "bank": meta["bank"],
            "pio": place["pio"],
            "site": key,
            "function": meta.get("function", ""),
            "dqs": meta.get("dqs", ""),
        }
        by_site[key] = pin
    return pins, by_site


# ----------------------------------------------------------------------------
# LPF parser
# ----------------------------------------------------------------------------
def split_statements(text):
    # Same comment and statement rules as nextpnr-ecp5
    statements = []
    buffer = ""
    start = None
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].split("//", 1)[0]
        if not line.strip():
            continue
        if start is None:
            start = number
        buffer += " " + line
        while ";" in buffer:
            command, buffer = buffer.split(";", 1)
            statements.append((start, command.split()))
            start = number if buffer.strip() else None
    leftover = (start, buffer.split()) if buffer.strip() else None
    return statements, leftover


def strip_quotes(word):
    if len(word) >= 2 and word[0] == '"' and word[-1] == '"':
        return word[1:-1]
    if '"' in word:
        return None
    return word


def parse_settings(words, allowed):
    settings = {}
    for word in words:
        key, equals, value = word.partition("=")
        if not equals or not value or key not in allowed or key in settings:
            return None
        settings[key] = value
    return settings


def parse_lpf(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Fatal(f"cannot read LPF {path}: {error.strerror}")

    statements, leftover = split_statements(text)
    name = os.path.basename(path)
    locate = {}
    iobuf = {}
    faults = []

    for line, words in statements:
        where = f"{name}:{line}"
        shown = " ".join(words)
        if not words:
            faults.append(f"{where}: empty statement")
            continue
        verb = words[0]

        if verb == "LOCATE":
            port = strip_quotes(words[2]) if len(words) == 5 else None
            pin = strip_quotes(words[4]) if len(words) == 5 else None
            if (len(words) != 5 or words[1] != "COMP" or words[3] != "SITE"
                    or not port or not PORT_NAME.match(port) or not pin):
                faults.append(f"{where}: cannot parse '{shown}'")
            elif port in locate:
                first = locate[port][1]
                faults.append(f"{where}: second LOCATE for {port} (first on line {first})")
            else:
                locate[port] = (pin, line)

        elif verb == "IOBUF":
            port = strip_quotes(words[2]) if len(words) >= 3 else None
            settings = parse_settings(words[3:], IOBUF_KEYS) if port else None
            if (len(words) < 3 or words[1] != "PORT" or not port or not PORT_NAME.match(port)
                    or settings is None):
                faults.append(f"{where}: cannot parse '{shown}'")
            elif port in iobuf:
                first = iobuf[port][1]
                faults.append(f"{where}: second IOBUF for {port} (first on line {first})")
            else:
                iobuf[port] = (settings, line)

        elif verb == "SYSCONFIG":
            if len(words) < 2 or parse_settings(words[1:], SYSCONFIG_KEYS) is None:
                faults.append(f"{where}: cannot parse '{shown}'")

        elif verb == "BLOCK":
            if len(words) != 2 or words[1] not in ("ASYNCPATHS", "RESETPATHS"):
                faults.append(f"{where}: cannot parse '{shown}'")

        elif verb == "FREQUENCY":
            faults.append(f"{where}: FREQUENCY does not belong in the pin plan, "
                          f"clocks are constrained in the flow")

        else:
            faults.append(f"{where}: cannot parse '{shown}'")

    if leftover:
        faults.append(f"{name}:{leftover[0]}: statement not closed by ';' "
                      f"'{' '.join(leftover[1])}'")
    return locate, iobuf, faults


# ----------------------------------------------------------------------------
# Top-level ports
# ----------------------------------------------------------------------------
def bit_names(name, width, offset=0, upto=False):
    if width == 1:
        return [name]
    indices = range(offset, offset + width)
    return [f"{name}[{i}]" for i in (reversed(indices) if upto else indices)]


def ports_from_table():
    ports = {}
    for name, (direction, width) in TOP_PORTS.items():
        for bit in bit_names(name, width):
            ports[bit] = direction
    return ports


def ports_from_netlist(path, top):
    try:
        with open(path) as handle:
            netlist = json.load(handle)
    except OSError as error:
        raise Fatal(f"cannot read netlist {path}: {error.strerror}")
    except ValueError as error:
        raise Fatal(f"cannot parse netlist {path}: {error}")

    module = netlist.get("modules", {}).get(top)
    if module is None:
        raise Fatal(f"module {top} is not in netlist {path}")

    ports = {}
    for name, port in module.get("ports", {}).items():
        width = len(port["bits"])
        names = bit_names(name, width, int(port.get("offset", 0)), bool(port.get("upto", 0)))
        for bit in names:
            ports[bit] = port["direction"]
    if not ports:
        raise Fatal(f"module {top} in {path} has no ports")
    return ports


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
def is_clock_port(port):
    # A '*' in CLOCK_PORTS stands for any bit index
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", r"\d+"), port)
               for pattern in CLOCK_PORTS)


def required_vccio(standard, direction):
    if direction == "input" and standard in VCCIO_FREE_INPUTS:
        return None
    return STANDARD_VCCIO[standard]


def check(locate, iobuf, pins, by_site, ports, lpf_name, top=TOP):
    faults = []
    placed = {}

    # LOCATE and IO_TYPE pairing
    for port in sorted(set(locate) | set(iobuf)):
        has_site = port in locate
        has_type = port in iobuf and "IO_TYPE" in iobuf[port][0]
        line = locate[port][1] if has_site else iobuf[port][1]
        where = f"{lpf_name}:{line}"
        if port not in ports:
            faults.append(f"{where}: {port} is not a port of {top}")
            continue
        if has_site and not has_type:
            faults.append(f"{where}: {port} has a LOCATE but no IO_TYPE")
            continue
        if has_type and not has_site:
            faults.append(f"{where}: {port} has an IO_TYPE but no LOCATE")
            continue
        standard = iobuf[port][0]["IO_TYPE"]
        if standard not in STANDARD_VCCIO:
            faults.append(f"{where}: {port} has unknown IO_TYPE {standard}")
            continue
        placed[port] = (locate[port][0], standard, ports[port], line)

    for port in sorted(set(ports) - set(locate) - set(iobuf)):
        faults.append(f"{lpf_name}: port {port} of {top} has no LOCATE or IO_TYPE")

    # Per-port site rules
    users = defaultdict(list)
    bank_needs = defaultdict(lambda: defaultdict(list))
    used = {}
    for port, (pin, standard, direction, line) in sorted(placed.items()):
        where = f"{lpf_name}:{line}"
        if pin not in pins:
            faults.append(f"{where}: {port} on {pin}, which is not a user pin of {PACKAGE}")
            continue
        info = pins[pin]
        bank = info["bank"]
        label = f"{port} on {pin} (bank {bank}, PIO {info['pio']})"
        users[pin].append(port)
        used[pin] = bank

        vccio = STANDARD_VCCIO[standard]
        if vccio >= 3.3 and bank in LEFT_RIGHT_BANKS:
            faults.append(f"{where}: {label} is {standard}, a 3.3 V standard on the "
                          f"{SIDE_OF_BANK[bank]} side")

        need = required_vccio(standard, direction)
        if need is not None:
            bank_needs[bank][need].append(port)

        if standard in PAIRED:
            driven = direction in ("output", "inout")
            if standard == "LVDS" and driven:
                if bank not in LEFT_RIGHT_BANKS or info["pio"] != "A":
                    faults.append(f"{where}: LVDS output {label} needs an A pin of bank "
                                  f"2, 3, 6 or 7")
                    continue
            elif bank not in LEFT_RIGHT_BANKS or info["pio"] not in COMPLEMENT:
                faults.append(f"{where}: {standard} {label} needs an A or C pin of bank "
                              f"2, 3, 6 or 7")
                continue
            row, col, pio = info["site"]
            partner = by_site.get((row, col, COMPLEMENT[pio]))
            if partner is None:
                faults.append(f"{where}: {label} has no complement pin in {PACKAGE}")
                continue
            users[partner].append(f"{port} (complement)")
            used[partner] = bank

        if is_clock_port(port) and not any(CLOCK_FUNCTION.match(token)
                                           for token in info["function"].split("/")):
            function = info["function"] or "none"
            faults.append(f"{where}: clock input {label} is not on a PCLKT or GPLL input pin "
                          f"(site function {function})")

    for pin, names in sorted(users.items()):
        if len(names) > 1:
            faults.append(f"{lpf_name}: pin {pin} is used by {' and '.join(names)}")

    for bank, needs in sorted(bank_needs.items()):
        if len(needs) > 1:
            parts = [f"{v:g} V ({', '.join(sorted(needs[v]))})" for v in sorted(needs)]
            faults.append(f"{lpf_name}: bank {bank} mixes VCCIO " + " and ".join(parts))

    return faults, placed, used, bank_needs


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
def summary(pins, used, bank_needs, port_source):
    available = defaultdict(int)
    for info in pins.values():
        available[info["bank"]] += 1
    per_bank = defaultdict(int)
    for bank in used.values():
        per_bank[bank] += 1

    lines = [f"Pin plan for {DEVICE} {PACKAGE}, ports from {port_source}", ""]
    lines.append(f"{'Bank':<6}{'Side':<8}{'VCCIO':<10}{'Used':>6}{'Pins':>6}")
    per_side = defaultdict(int)
    for bank in sorted(available):
        needs = bank_needs.get(bank, {})
        if len(needs) > 1:
            vccio = "mixed"
        elif needs:
            vccio = f"{next(iter(needs)):g} V"
        elif per_bank[bank]:
            vccio = "any"
        else:
            vccio = "-"
        per_side[SIDE_OF_BANK[bank]] += per_bank[bank]
        lines.append(f"{bank:<6}{SIDE_OF_BANK[bank]:<8}{vccio:<10}"
                     f"{per_bank[bank]:>6}{available[bank]:>6}")
    lines.append("")
    lines.append("  ".join(f"{side} {per_side[side]}"
                           for side in ("left", "right", "top", "bottom")))
    lines.append(f"Total pins used: {len(used)} of {len(pins)}")
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check the LPF pin and bank plan.")
    parser.add_argument("lpf")
    parser.add_argument("--iodb", default=None,
                        help="Trellis iodb.json (default $TRELLIS_DB/ECP5/%s/iodb.json, "
                             "TRELLIS_DB defaulting to %s)" % (DEVICE, DEFAULT_DB_ROOT))
    parser.add_argument("--netlist", help="Yosys JSON netlist holding the top module")
    parser.add_argument("--top", default=TOP)
    args = parser.parse_args(argv)

    try:
        pins, by_site = load_package(args.iodb or default_iodb(), PACKAGE)
        if args.netlist:
            ports = ports_from_netlist(args.netlist, args.top)
            port_source = args.netlist
        else:
            ports = ports_from_table()
            port_source = "the built-in list"
        locate, iobuf, faults = parse_lpf(args.lpf)
    except Fatal as error:
        print(f"check_pins: {error}", file=sys.stderr)
        return 1

    name = os.path.basename(args.lpf)
    rule_faults, placed, used, bank_needs = check(locate, iobuf, pins, by_site, ports, name,
                                                  args.top)
    faults += rule_faults

    print(summary(pins, used, bank_needs, port_source))
    for fault in faults:
        print(f"FAIL {fault}", file=sys.stderr)
    if faults:
        print(f"check_pins: {len(faults)} fault(s)", file=sys.stderr)
        return 1
    print("check_pins: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
