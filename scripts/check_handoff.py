#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

PORT_LINE = re.compile(r"^\s*(input|output|inout)\b(?P<rest>.*)$")
RANGE = re.compile(r"\[(\d+):(\d+)\]")


def port_bits(path, design):
    bits = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                inside = len(words) > 1 and words[0] == "module" and words[1] == design
                continue
            if re.match(r"^\s*\);", line):
                return bits
            match = PORT_LINE.match(line)
            if not match:
                continue
            name = words[-1].rstrip(",;")
            width = RANGE.search(match["rest"])
            if not width:
                bits.append(name)
                continue
            first, second = int(width[1]), int(width[2])
            bits.extend(f"{name}[{bit}]" for bit in range(min(first, second), max(first, second) + 1))
    raise ValueError(f"no port list of module {design} in {path}")


def die_size(path):
    unit = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                unit = float(words[3])
            elif words and words[0] == "DIEAREA":
                if unit is None:
                    raise ValueError(f"{path}: DIEAREA ahead of UNITS")
                return (float(words[6]) - float(words[2])) / unit, (float(words[7]) - float(words[3])) / unit
    raise ValueError(f"{path}: no DIEAREA")


def read_abstract(path):
    size = None
    pins = set()
    supplies = set()
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                pins.add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER" and words[1] == "M9" and pin in ("VDD", "VSS"):
                supplies.add(pin)
    return size, pins, supplies


def read_back(sta, library, design, bits, log):
    script = "\n".join([
        f"read_liberty {library}",
        "set missing 0",
        f"foreach port {{{' '.join(bits)}}} {{",
        f"    if {{![llength [get_lib_pins -quiet */{design}/$port]]}} {{ puts \"missing $port\"; incr missing }}",
        "}",
        'puts "read back, $missing port bits missing"',
        "exit [expr {$missing > 0}]",
        "",
    ])
    with open(log, "w") as output:
        result = subprocess.run(shlex.split(sta) + ["/dev/stdin"], input=script, stdout=output,
                                stderr=subprocess.STDOUT, text=True, timeout=600)
    with open(log) as handle:
        lines = handle.read().splitlines()
    errors = sum(line.startswith("Error") for line in lines)
    warnings = sum(line.startswith("Warning") for line in lines)
    summary = next((line for line in lines if line.startswith("read back")), "not read back")
    passed = result.returncode == 0 and warnings == 0 and summary == "read back, 0 port bits missing"
    return passed, f"{errors} errors, {warnings} warnings, {summary}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--rtl", required=True, help="RTL file with the top module's port list")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF, for the die size")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--sta", required=True, help="command that runs a timing script given as its last argument")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    if os.path.exists(args.report):
        os.remove(args.report)
    lines = []
    failed = False
    try:
        bits = port_bits(args.rtl, args.design)
        die = die_size(args.layout)
    except (OSError, ValueError) as error:
        print(f"handoff: {error}")
        return 1
    if not bits:
        print(f"handoff: no ports found in {args.rtl}")
        return 1
    lines.append(f"{args.rtl}: {len(bits)} port bits")

    abstract = os.path.join(args.views, f"{args.design}.lef")
    try:
        size, pins, supplies = read_abstract(abstract)
    except OSError as error:
        size, pins, supplies = None, set(), set()
        lines.append(f"{abstract}: {error.strerror}")
    missing = [bit for bit in bits if bit not in pins]
    size_text = "none" if size is None else f"{size[0]:g} x {size[1]:g}"
    lines.append(f"{abstract}: size {size_text}, die {die[0]:g} x {die[1]:g}; {len(missing)} port bits missing; "
                 f"{len(supplies)} of VDD and VSS on M9")
    if size is None or any(abs(a - b) > 0.0005 for a, b in zip(size, die)) or missing or len(supplies) != 2:
        failed = True

    os.makedirs(args.logs, exist_ok=True)
    for corner in args.corners:
        library = os.path.join(args.views, f"{args.design}_{corner}.lib")
        log = os.path.join(args.logs, f"6_handoff_read_{corner}.log")
        try:
            passed, summary = read_back(args.sta, library, args.design, bits, log)
        except (OSError, subprocess.TimeoutExpired) as error:
            passed, summary = False, f"not read back: {error}"
        lines.append(f"{library}: {summary}")
        failed = failed or not passed

    for line in lines:
        print(line)
    if failed:
        print("handoff: a view failed its check")
        return 1
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
