#!/usr/bin/env python3
import argparse
import os
import shlex
import subprocess
import sys

SLEW_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_slew.tcl")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--command", required=True, help="command that runs a timing script given as its last argument")
    parser.add_argument("--mode", action="append", required=True, metavar="MODE=SDC",
                        help="mode and its constraints, once for each mode")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one mode and corner")
    args = parser.parse_args()

    modes = []
    for item in args.mode:
        mode, separator, sdc = item.partition("=")
        if not separator or not mode or not sdc:
            print(f"clock_slew: --mode {item} is not MODE=SDC")
            return 1
        modes.append((mode, sdc))

    os.makedirs(args.logs, exist_ok=True)
    if os.path.exists(args.report):
        os.remove(args.report)
    lines = []
    failures = []
    for mode, sdc in modes:
        for corner in args.corners:
            log = os.path.join(args.logs, f"6_clock_slew_{mode}_{corner}.log")
            environment = dict(os.environ, MODE=mode, CORNER=corner, SDC=sdc)
            ending = None
            try:
                with open(log, "w") as output:
                    code = subprocess.run(shlex.split(args.command) + [SLEW_SCRIPT], env=environment,
                                          stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
                if code:
                    ending = f"exit {code}"
            except subprocess.TimeoutExpired:
                ending = f"a time-out after {args.timeout} s"
            except OSError as error:
                ending = error.strerror
            with open(log) as handle:
                found = [line.rstrip("\n") for line in handle if line.startswith("clock_slew:")]
            lines.extend(found)
            if ending:
                failures.append(f"{mode} {corner} ended with {ending}")
            elif f"clock_slew: pass {mode} {corner}" not in found:
                failures.append(f"{mode} {corner} gave no passing line in {log}")
            elif any(line.startswith("clock_slew: FAIL") for line in found):
                failures.append(f"{mode} {corner} has pins over the limit")

    for line in lines:
        print(line)
    with open(args.report + ".part", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for failure in failures:
        print(f"clock_slew: FAIL {failure}")
    if failures:
        return 1
    os.replace(args.report + ".part", args.report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
