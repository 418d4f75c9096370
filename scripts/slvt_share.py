import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL|SRAM))\s+\S", re.MULTILINE)
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)")


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=35.0, help="largest share in percent")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()
    # fill and tap cells carry no logic and are left out of the share
    physical = Counter()
    flavors = Counter()
    for match in CELL.finditer(text):
        if PHYSICAL.match(match.group(1)):
            physical[match.group(2)] += 1
        else:
            flavors[match.group(2)] += 1
    total = sum(flavors.values())
    if total == 0:
        print(f"{args.netlist}: no ASAP7 standard cells found")
        return 1

    share = 100.0 * flavors["SL"] / total
    counts = ", ".join(f"{flavor} {flavors[flavor]}" for flavor in ("R", "L", "SL", "SRAM") if flavors[flavor])
    verdict = "within" if share <= args.limit else "over"
    left_out = f"; {sum(physical.values())} fill and tap cells left out" if physical else ""
    print(f"{args.netlist}: {total} cells ({counts}){left_out}; SLVT {share:.1f}%, {verdict} the limit of {args.limit:g}%")
    return 0 if share <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
