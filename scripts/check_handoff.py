#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

PORT_LINE = re.compile(r"^\s*(?P<direction>input|output|inout)\b(?P<rest>.*)$")
RANGE = re.compile(r"\[(\d+):(\d+)\]")
SOURCE_SET = re.compile(r"^\s*set\s+(\w+)\s+(\S+)\s*$")
SOURCE_INCLUDE = re.compile(r"^\s*source\s+\[file\s+join\s+\[file\s+dirname\s+\[info\s+script\]\]\s+(\S+)\]\s*$")
SOURCE_CLOCK = re.compile(r"^\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s")
SOURCE_CASE = re.compile(r"^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\s}\]]+)\}?\]\s*$")
CLOCK = re.compile(r"^create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s")
PROPAGATED = re.compile(r"^set_propagated_clock\s+\[get_clocks\s+\{([^}]+)\}\]")
CASE = re.compile(r"^set_case_analysis\s+(\S+)\s+\[get_ports\s+\{([^}]+)\}\]\s*$")
PORT_DELAY = re.compile(r"^set_(input|output)_delay\s.*\[get_ports\s+\{([^}]+)\}\]\s*$")
LIBERTY_PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')


def port_bits(path, design):
    bits = {}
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
                bits[name] = match["direction"]
                continue
            first, second = int(width[1]), int(width[2])
            for bit in range(min(first, second), max(first, second) + 1):
                bits[f"{name}[{bit}]"] = match["direction"]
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


# The source constraints of a grade set its period and read the shared mode file, so
# files read with source are followed, and a period given as a variable is resolved.
def source_constraints(path):
    variables = {}
    periods = {}
    cases = {}

    def value(text, where):
        if not text.startswith("$"):
            return text
        if text[1:] not in variables:
            raise ValueError(f"{where}: {text} is not set")
        return variables[text[1:]]

    def read(file):
        with open(file) as handle:
            for line in handle:
                match = SOURCE_SET.match(line)
                if match:
                    variables[match[1]] = value(match[2], file)
                match = SOURCE_INCLUDE.match(line)
                if match:
                    read(os.path.join(os.path.dirname(file), match[1]))
                match = SOURCE_CLOCK.match(line)
                if match:
                    periods[match[1]] = float(value(match[2], file))
                match = SOURCE_CASE.match(line)
                if match:
                    cases[match[2]] = match[1]

    read(path)
    if not periods:
        raise ValueError(f"{path}: no clock period")
    return periods, cases


# A line that write_sdc wraps ends in a backslash and goes on in the next.
def written_lines(path):
    lines = []
    pending = ""
    with open(path) as handle:
        for line in handle:
            line = pending + line.strip()
            if line.endswith("\\"):
                pending = line[:-1] + " "
                continue
            pending = ""
            if line and not line.startswith("#"):
                lines.append(line)
    return lines


def check_constraints(path, source, bits):
    periods, cases = source_constraints(source)
    clocks = {}
    propagated = set()
    written_cases = {}
    delays = {"input": {}, "output": {}}
    drivers = 0
    for line in written_lines(path):
        words = line.split()
        if words[0] == "set_driving_cell":
            drivers += 1
        elif words[0] == "create_clock":
            match = CLOCK.match(line)
            if not match:
                raise ValueError(f"{path}: unparsed clock: {line}")
            clocks[match[1]] = float(match[2])
        elif words[0] == "set_propagated_clock":
            match = PROPAGATED.match(line)
            if not match:
                raise ValueError(f"{path}: unparsed propagated clock: {line}")
            propagated.update(match[1].split())
        elif words[0] == "set_case_analysis":
            match = CASE.match(line)
            if not match:
                raise ValueError(f"{path}: unparsed case analysis: {line}")
            for port in match[2].split():
                written_cases[port] = match[1]
        elif words[0] in ("set_input_delay", "set_output_delay"):
            match = PORT_DELAY.match(line)
            if not match:
                raise ValueError(f"{path}: unparsed port delay: {line}")
            sides = [side for side in ("min", "max") if f"-{side}" in words] or ["min", "max"]
            for port in match[2].split():
                delays[match[1]].setdefault(port, set()).update(sides)

    problems = []
    for clock, period in sorted(periods.items()):
        if clock not in clocks:
            problems.append(f"no clock {clock}")
        elif abs(clocks[clock] - period) > 0.001:
            problems.append(f"{clock} at {clocks[clock]:g}, source {period:g}")
        if clock not in propagated:
            problems.append(f"{clock} not propagated")
    problems.extend(f"clock {clock} not in the source" for clock in sorted(set(clocks) - set(periods)))
    if written_cases != cases:
        problems.append(f"case analysis {written_cases}, source {cases}")
    if drivers:
        problems.append(f"{drivers} set_driving_cell lines")
    unbounded = {"input": [], "output": []}
    for bit, direction in bits.items():
        if direction in unbounded and bit not in clocks and delays[direction].get(bit) != {"min", "max"}:
            unbounded[direction].append(bit)
    for direction, missing in unbounded.items():
        if missing:
            problems.append(f"{len(missing)} {direction} bits without both delays, such as {missing[0]}")

    clock_text = ", ".join(f"{clock} {period:g}" for clock, period in sorted(clocks.items()))
    case_text = ", ".join(f"{port}={value}" for port, value in sorted(written_cases.items())) or "none"
    summary = (f"clocks {clock_text or 'none'}, propagated {len(propagated)}; case analysis {case_text}; "
               f"{len(unbounded['input'])} input and {len(unbounded['output'])} output bits without both delays; "
               f"{drivers} driving cells")
    return problems, summary


# Output bits of a Liberty view without a timing arc. An output that the mode holds
# constant is marked with same_signal and has none.
def untimed_outputs(path, bits):
    untimed = []
    depth = 0
    pin = None
    with open(path) as handle:
        for line in handle:
            match = LIBERTY_PIN.match(line)
            if match and bits.get(match[1]) == "output":
                pin, pin_depth, timed = match[1], depth, False
            elif pin is not None and "related_pin" in line:
                timed = True
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                if not timed:
                    untimed.append(pin)
                pin = None
    if depth != 0:
        raise ValueError(f"{path}: unbalanced braces")
    return untimed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--name", help="name of the view files, the design's by default")
    parser.add_argument("--rtl", required=True, help="RTL file with the top module's port list")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF, for the die size")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--mode", action="append", default=[], metavar="NAME=SDC",
                        help="a mode and its source constraints; func writes NAME.sdc, another NAME_MODE.sdc")
    parser.add_argument("--timed", action="append", default=[], metavar="NAME=PORT",
                        help="output port whose bits the mode's Liberty views must time")
    parser.add_argument("--sta", required=True, help="command that runs a timing script given as its last argument")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    name = args.name or args.design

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

    abstract = os.path.join(args.views, f"{name}.lef")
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

    modes = dict(mode.split("=", 1) for mode in args.mode) or {"func": None}
    timed = {}
    for entry in args.timed:
        mode, port = entry.split("=", 1)
        timed.setdefault(mode, []).append(port)
    os.makedirs(args.logs, exist_ok=True)
    for mode, source in modes.items():
        suffix = "" if mode == "func" else f"_{mode}"
        if source is not None:
            constraints = os.path.join(args.views, f"{name}{suffix}.sdc")
            try:
                problems, summary = check_constraints(constraints, source, bits)
            except (OSError, ValueError) as error:
                problems, summary = [str(error)], "not read"
            lines.append(f"{constraints}: {summary}")
            lines.extend(f"{constraints}: {problem}" for problem in problems)
            failed = failed or bool(problems)

        for corner in args.corners:
            library = os.path.join(args.views, f"{name}{suffix}_{corner}.lib")
            log = os.path.join(args.logs, f"6_handoff_read{suffix}_{corner}.log")
            try:
                passed, summary = read_back(args.sta, library, args.design, bits, log)
            except (OSError, subprocess.TimeoutExpired) as error:
                passed, summary = False, f"not read back: {error}"
            lines.append(f"{library}: {summary}")
            failed = failed or not passed
            ports = timed.get(mode, [])
            if not ports:
                continue
            try:
                untimed = [bit for bit in untimed_outputs(library, bits) if bit.split("[")[0] in ports]
            except (OSError, ValueError) as error:
                untimed = [f"not read ({error})"]
            lines.append(f"{library}: {len(untimed)} bits of {', '.join(ports)} without a timing arc"
                         + (f", such as {untimed[0]}" if untimed else ""))
            failed = failed or bool(untimed)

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
