#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

SLACK_LINE = re.compile(
    r"^(?P<mode>func|shift)?_?(?P<corner>ss|tt|ff): setup wns (?P<setup>-?[0-9.]+) tns (?P<setup_tns>-?[0-9.]+), "
    r"hold wns (?P<hold>-?[0-9.]+) tns (?P<hold_tns>-?[0-9.]+)$")
VIOLATION_LINE = re.compile(r"^router violations: (?P<count>[0-9]+)$")
RAIL_LOOP_LINE = re.compile(r"^rail loop, worst path (?P<side>from|to) the headroom counters (?P<slack>-?[0-9.]+)$")


def pending_keys(path):
    keys = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.append(words[0])
    return keys


def listed(keys, item):
    return any(fnmatch.fnmatchcase(item, key) or fnmatch.fnmatchcase(key, item + ":*") or key == item
               for key in keys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--design", default="lpl")
    parser.add_argument("--rail-loop", help="report with the rail loop's slack at the slow corner, both ways")
    args = parser.parse_args()

    try:
        keys = pending_keys(args.pending)
    except FileNotFoundError:
        keys = []
    with open(args.report) as handle:
        lines = [line.rstrip("\n") for line in handle]

    violations = None
    slacks = []
    for line in lines:
        match = VIOLATION_LINE.match(line)
        if match:
            violations = int(match["count"])
            continue
        match = SLACK_LINE.match(line)
        if match:
            slacks.append(match)
    if violations is None or not slacks:
        print(f"check_flow: {args.report} has no router count or no slack lines")
        return 2

    failures = []
    if violations and not listed(keys, f"{args.design}:routing"):
        failures.append(f"{violations} router violations, not in {args.pending}")
    for match in slacks:
        mode = match["mode"] or "func"
        for kind in ("setup", "hold"):
            value = float(match[kind])
            item = f"{args.design}:slack:{kind}/{mode}/{match['corner']}"
            print(f"check_flow: {kind} {mode} {match['corner']} {value:+.1f} ps")
            if value < 0 and not listed(keys, item):
                failures.append(f"{item} at {value:+.1f} ps, not in {args.pending}")
    print(f"check_flow: router violations {violations}")
    if args.rail_loop:
        with open(args.rail_loop) as handle:
            rail = [RAIL_LOOP_LINE.match(line.strip()) for line in handle]
        rail = [match for match in rail if match]
        if sorted(match["side"] for match in rail) != ["from", "to"]:
            print(f"check_flow: {args.rail_loop} does not give the rail loop's slack both ways")
            return 2
        for match in rail:
            value = float(match["slack"])
            print(f"check_flow: rail loop, paths {match['side']} the headroom counters {value:+.1f} ps")
            if value < 0:
                failures.append(f"rail loop at {value:+.1f} ps")
    for failure in failures:
        print(f"check_flow: FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
