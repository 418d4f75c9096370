#!/usr/bin/env python3
import argparse
import re
import sys

FIGURE = re.compile(r"^FIGURE (?P<name>\w+) (?P<value>\S+)$")
EXIT_LINE = re.compile(r"^exit (?P<status>-?\d+) after (?P<seconds>\d+) s$")
MAX_LATENCY = 8


def read_lines(path):
    try:
        with open(path) as handle:
            return [line.rstrip("\n") for line in handle]
    except OSError as error:
        return None


def judge_value(value, folder, runs):
    lines = []
    problems = []
    passed = 0
    for name in runs:
        log = read_lines(f"{folder}/{name}.log")
        status = read_lines(f"{folder}/{name}.status")
        match = EXIT_LINE.match(status[0]) if status else None
        if log is None or match is None:
            problems.append(f"{name}: no log or exit status")
            continue
        code = int(match["status"])
        if code == 0 and log and log[-1] == "BENCH PASS" and not any("BENCH FAIL" in line for line in log):
            passed += 1
            continue
        reason = next((line for line in log if "BENCH FAIL" in line or "rror" in line), log[-1] if log else "empty log")
        if code == 124:
            reason = "time-out"
        problems.append(f"{name} failed, exit {code}: {reason}")

    figures = {}
    workload = read_lines(f"{folder}/test=workload.log") or []
    for match in filter(None, map(FIGURE.match, workload)):
        figures[match["name"]] = match["value"]
    pixels = figures.get("pixels_per_cycle")
    latency = figures.get("latency_cycles")
    lines.append(f"GAMMA_ENTRIES {value}: {passed} of {len(runs)} runs passed; workload pixels_per_cycle "
                 f"{pixels or 'none'}, latency_cycles {latency or 'none'}, cycles {figures.get('cycles', 'none')}")
    if passed != len(runs) or not runs:
        pass
    elif not pixels or not re.fullmatch(r"[0-9.]+", pixels) or float(pixels) != 4.0:
        problems.append("the workload run does not show 4 pixels per cycle")
    elif not latency or not latency.isdigit() or int(latency) > MAX_LATENCY:
        problems.append(f"the workload run does not show a latency of at most {MAX_LATENCY} cycles")
    lines.extend(f"  {problem}" for problem in problems)
    return lines, problems, latency


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="folder with one gamma_N folder for each value")
    parser.add_argument("--runs", required=True, help="file with the plusargs of each run, one run a line")
    parser.add_argument("--report", required=True)
    parser.add_argument("values", nargs="+")
    args = parser.parse_args()

    plusargs = read_lines(args.runs)
    if not plusargs:
        print(f"bench-params: no runs in {args.runs}")
        return 1
    runs = [re.sub(r" \+", ",", line.strip()).lstrip("+") for line in plusargs if line.strip()]
    if "test=workload" not in runs:
        print("bench-params: no run +test=workload")
        return 1

    report = []
    failures = 0
    latencies = set()
    for value in args.values:
        lines, problems, latency = judge_value(value, f"{args.folder}/gamma_{value}", runs)
        report.extend(lines)
        failures += len(problems)
        if not problems:
            latencies.add(latency)
    if len(latencies) > 1:
        report.append(f"the latency differs between the values: {' '.join(sorted(latencies))}")
        failures += 1

    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    if failures:
        print(f"bench-params: {failures} failures")
        return 1
    print(f"bench-params: {len(args.values)} values passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
