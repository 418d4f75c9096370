#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# scan outputs become internal wires
text, ports = re.subn(r"^    scan_out,\n", "", text, count=1, flags=re.M)
text, declarations = re.subn(r"^ output \[15:0\] scan_out;\n", " wire [15:0] scan_out;\n", text, count=1, flags=re.M)
if ports != 1 or declarations != 1:
    sys.exit(f"strip_scan_outputs: scan_out not found as a port of {source}")

# filler and tap cells
text = re.sub(r"^ (FILLER|TAPCELL|DECAP)\w* \S+ \(\);\n", "", text, flags=re.M)

with open(target, "w") as handle:
    handle.write(text)
