#!/usr/bin/env python3
import argparse
import os
import re
import sys

ACTIVITY = re.compile(r'^set "::so::activity\((?P<name>[^"]+)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class Unreadable(Exception):
    pass


# The file ends in the Tcl loop that applies the figures, which is passed over whole.
def read_activity(path):
    activity = {}
    depth = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if depth == 0 and line.startswith("foreach "):
                depth = line.count("{") - line.count("}")
                continue
            if depth > 0:
                depth += line.count("{") - line.count("}")
                continue
            if not line.strip():
                continue
            match = ACTIVITY.match(line)
            if not match:
                raise Unreadable(f"{path}:{number}: unparsed line: {line[:100]}")
            try:
                rate, duty = float(match["rate"]), float(match["duty"])
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed figures: {line[:100]}")
            activity[match["name"].replace("\\", "")] = (rate, duty)
    if depth != 0:
        raise Unreadable(f"{path}: the closing loop is cut short")
    return activity


def read_flops(path):
    flops = []
    masters = set()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Unreadable(f"{path}: header {header}, expected {COLUMNS}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()[:100]}")
            instance, cell = fields[0], fields[1]
            try:
                internal = float(fields[2])
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed power: {fields[2]}")
            if FLOP.match(cell):
                flops.append((instance, cell, internal))
                masters.add(cell)
    return flops, masters


def main():
    parser = argparse.ArgumentParser(description="flops whose clock runs, by unit, from a sign-off run's activity and power")
    parser.add_argument("--activity", required=True, help="annotated activity, activity.tcl")
    parser.add_argument("--instances", required=True, help="power by instance, instances.tsv")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "hclk"], help="clock ports, the first the default domain")
    parser.add_argument("--threshold", type=float, default=0.5, help="share of the clock's own rate that counts as running")
    parser.add_argument("--source", default="", help="line naming the run, written above the table")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    if os.path.exists(args.output):
        os.remove(args.output)
    try:
        activity = read_activity(args.activity)
        flops, masters = read_flops(args.instances)
    except OSError as error:
        print(f"clock share: {error.filename}: {error.strerror}")
        return 1
    except Unreadable as error:
        print(f"clock share: {error}")
        return 1

    ports = {}
    for clock in args.clocks:
        if clock not in activity or activity[clock][0] <= 0:
            print(f"clock share: no activity on the clock port {clock}")
            return 1
        ports[clock] = activity[clock]
    if not flops:
        print(f"clock share: no flops in {args.instances}")
        return 1

    # A flop is given to the clock whose port activity its clock pin repeats exactly, and
    # otherwise to the first clock. A gated branch of another clock would land there too.
    units = {}
    domains = {clock: 0 for clock in args.clocks}
    missing = []
    for instance, cell, internal in flops:
        pin = activity.get(f"{instance}.CLK")
        if pin is None:
            missing.append(instance)
            continue
        clock = next((name for name, figures in ports.items() if figures == pin), args.clocks[0])
        domains[clock] += 1
        if instance.startswith("spare_"):
            unit = "spare"
        else:
            unit = instance.split(".", 1)[0] if "." in instance else "top"
        row = units.setdefault(unit, [0, 0, 0.0, 0.0])
        row[0] += 1
        row[1] += pin[0] > args.threshold * ports[clock][0]
        row[2] += internal
        row[3] += pin[0] / ports[clock][0]
    if missing:
        print(f"clock share: {len(missing)} flops without a CLK activity line, such as {missing[0]}")
        return 1

    lines = []
    if args.source:
        lines.append(args.source)
    lines.append("flop masters counted (DFF*, SDF*, ASYNC_DFF*; latches, clock gates and macros are not): "
                 + ", ".join(sorted(masters)))
    lines.append("running: clock pin toggle rate above {:g}% of its clock port's ({})".format(
        100 * args.threshold, ", ".join(f"{name} {figures[0]:.6g}/s" for name, figures in ports.items())))
    lines.append("flops by clock: " + ", ".join(f"{name} {count}" for name, count in domains.items()))
    lines.append("")
    lines.append("clock rate: the flops' mean clock pin toggle rate over their clock port's")
    lines.append("")
    lines.append(f"{'unit':<20} {'flops':>7} {'running':>8} {'share %':>8} {'clock rate %':>13} {'internal mW':>12}")
    total = [0, 0, 0.0, 0.0]
    for unit in sorted(units):
        count, running, internal, rate = units[unit]
        lines.append(f"{unit:<20} {count:>7} {running:>8} {100 * running / count:>8.1f} {100 * rate / count:>13.1f} {1e3 * internal:>12.3f}")
        total = [total[0] + count, total[1] + running, total[2] + internal, total[3] + rate]
    lines.append(f"{'total':<20} {total[0]:>7} {total[1]:>8} {100 * total[1] / total[0]:>8.1f} {100 * total[3] / total[0]:>13.1f} {1e3 * total[2]:>12.3f}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    folder = os.path.dirname(args.output)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
