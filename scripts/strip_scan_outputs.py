#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="copy of a netlist of lpl for equivalence: scan outputs made internal, "
                                             "fill and tap cells dropped, instances renamed on request")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--rename", action="append", default=[], metavar="OLD=NEW",
                    help="give instance OLD the name NEW, as written in the netlist")
arguments = parser.parse_args()

with open(arguments.source) as handle:
    text = handle.read()

# scan outputs become internal wires, in the layout's netlist or in synthesis's
text, ports = re.subn(r"^    scan_out,\n", "", text, count=1, flags=re.M)
if ports == 0:
    text, ports = re.subn(r"(\bscan_in), scan_out\);", r"\1);", text, count=1)
text, declarations = re.subn(r"^( ?)( ?)output \[15:0\] scan_out;\n", r"\1\2wire [15:0] scan_out;\n", text, count=1, flags=re.M)
if ports != 1 or declarations != 1:
    sys.exit(f"strip_scan_outputs: scan_out not found as a port of {arguments.source}")

# filler and tap cells
text = re.sub(r"^ (FILLER|TAPCELL|DECAP)\w* \S+ \(\);\n", "", text, flags=re.M)

# renamed instances
for pair in arguments.rename:
    old, separator, new = pair.partition("=")
    if not separator or not old or not new:
        sys.exit(f"strip_scan_outputs: --rename takes OLD=NEW, not {pair}")
    text, count = re.subn(r"^(\s*\w+ )" + re.escape(old) + r" ", lambda match: match.group(1) + new + " ", text, flags=re.M)
    if count != 1:
        sys.exit(f"strip_scan_outputs: instance {old} found {count} times in {arguments.source}")

with open(arguments.target, "w") as handle:
    handle.write(text)
