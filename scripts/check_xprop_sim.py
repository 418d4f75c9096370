#!/usr/bin/env python3
import argparse
import re
import sys

RESULT_LINE = re.compile(r"^(vo_|hready|hresp|scan_out|xprop:)")
PASS_LINE = re.compile(r"^xprop: (?P<passed>\d+) passed, (?P<failed>\d+) failed$")
SIGNATURE = re.compile(r"signature (?P<value>[0-9a-f]+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--outputs", type=int, required=True, help="control outputs that each run checks")
    parser.add_argument("--run", nargs=4, action="append", required=True, metavar=("NAME", "LOG", "STATUS", "SECONDS"),
                        help="one simulation run, its log, exit status and time")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failed = []
    tails = []
    signatures = {}
    for name, log, status, seconds in args.run:
        lines.append(f"run {name}")
        try:
            with open(log) as handle:
                output = [line.rstrip("\n") for line in handle]
        except OSError as error:
            output = [f"no log: {error.strerror}"]
        found = [line for line in output if RESULT_LINE.match(line)]
        lines.extend(f"  {line}" for line in found)
        lines.append(f"  exit {status} after {seconds} s")
        results = [match for match in map(PASS_LINE.match, found) if match]
        passed = (status == "0" and len(results) == 1 and int(results[0]["passed"]) == args.outputs
                  and int(results[0]["failed"]) == 0)
        marks = [match["value"] for match in map(SIGNATURE.search, found) if match]
        if len(marks) == 1:
            signatures.setdefault(marks[0], []).append(name)
        else:
            passed = False
        if not passed:
            failed.append(name)
            tails.extend(output[-20:])

    lines.append("signatures:")
    lines.extend(f"  {len(names)} signature {value} ({', '.join(names)})" for value, names in signatures.items())
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines + tails))
    if failed:
        print(f"xprop-sim: {len(failed)} runs failed ({', '.join(failed)})")
        return 1
    if len(signatures) != 1:
        print("xprop-sim: the runs disagree on the control outputs")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
