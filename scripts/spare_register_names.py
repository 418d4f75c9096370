#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="rename arguments that give each spare flop taken by a change "
                                             "the name of the register it stands for in a synthesized netlist")
parser.add_argument("--report", required=True, help="change report, with lines '<role> flop: <instance> ...'")
parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
parser.add_argument("pairs", nargs="+", metavar="ROLE=REGISTER")
arguments = parser.parse_args()

with open(arguments.report) as handle:
    report = handle.read()
with open(arguments.netlist) as handle:
    netlist = handle.read()

renames = []
for pair in arguments.pairs:
    role, separator, register = pair.partition("=")
    if not separator:
        sys.exit(f"spare_register_names: {pair} is not ROLE=REGISTER")
    spares = re.findall(rf"^{re.escape(role)} flop: (\S+) ", report, flags=re.M)
    names = sorted(set(re.findall(rf"^\s*\w+ (\\{re.escape(register)}\$\S*) ", netlist, flags=re.M)))
    if len(spares) != 1 or len(names) != 1:
        sys.exit(f"spare_register_names: {role} flop found {len(spares)} times in {arguments.report}, "
                 f"register {register} {len(names)} times in {arguments.netlist}")
    renames.append(f"--rename={spares[0]}={names[0]}")
print(" ".join(renames))
