#!/usr/bin/env python3
import argparse
import os
import re
import sys

SCAN_FLOP = re.compile(r"^ *SDFH[a-z0-9]+_ASAP7_75t_[A-Z]+ ")
CHAIN_LINE = re.compile(r"^chain +(?P<index>\d+) +(?P<domain>\S+) +(?P<length>\d+) flops +first \S+ +last \S+$")
RESULT_LINE = re.compile(r"^(chain|scan shift:) ")
PASS_LINE = re.compile(r"^scan shift: (?P<passed>\d+) passed, (?P<failed>\d+) failed$")


def chain_lengths(path):
    lengths = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = CHAIN_LINE.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
            lengths[int(match["index"])] = int(match["length"])
    return lengths


def check_chains(args):
    try:
        if os.path.getmtime(args.chains) >= os.path.getmtime(args.netlist):
            print(f"scan-sim: {args.chains} is not older than {args.netlist}")
            return 1
        with open(args.netlist) as handle:
            flops = sum(1 for line in handle if SCAN_FLOP.match(line))
        lengths = chain_lengths(args.chains)
    except (OSError, ValueError) as error:
        print(f"scan-sim: {error}")
        return 1
    line = f"netlist {args.netlist}: {flops} scan flops, chain report: {sum(lengths.values())}"
    with open(args.report, "w") as handle:
        handle.write(line + "\n")
    print(line)
    if not flops or flops != sum(lengths.values()):
        print("scan-sim: the chain report does not cover the netlist's scan flops")
        return 1
    return 0


def check_result(args):
    try:
        chains = len(chain_lengths(args.chains))
        with open(args.log) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except (OSError, ValueError) as error:
        print(f"scan-sim: {error}")
        return 1
    found = [line for line in lines if RESULT_LINE.match(line)]
    with open(args.report, "a") as handle:
        for line in found:
            handle.write(line + "\n")
        handle.write(f"exit {args.status} after {args.seconds} s\n")
    with open(args.report) as handle:
        print(handle.read(), end="")
    if args.status != 0:
        print("\n".join(lines[-20:]))
        return 1
    results = [PASS_LINE.match(line) for line in found]
    results = [match for match in results if match]
    if len(results) != 1 or int(results[0]["passed"]) != chains or int(results[0]["failed"]):
        print(f"scan-sim: no line in {args.log} that all {chains} chains passed")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    chains = steps.add_parser("chains", help="before the simulation: the chain report against the netlist")
    chains.add_argument("--netlist", required=True)
    chains.add_argument("--chains", required=True)
    chains.add_argument("--report", required=True)
    result = steps.add_parser("result", help="after the simulation: the testbench's verdict")
    result.add_argument("--log", required=True)
    result.add_argument("--chains", required=True)
    result.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    result.add_argument("--seconds", type=int, required=True)
    result.add_argument("--report", required=True)
    args = parser.parse_args()
    return check_chains(args) if args.step == "chains" else check_result(args)


if __name__ == "__main__":
    sys.exit(main())
