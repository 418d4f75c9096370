#!/usr/bin/env python3
"""Tables of the hold cell census written by flow/hold_census.tcl."""
import argparse
import collections
import csv
import statistics
import sys

CLASSES = ["scan_stitch", "f2f_unit", "f2f_cross", "port_in", "crossing", "reset",
           "sram_in", "sram_out", "other"]
CLASS_NAMES = {
    "scan_stitch": "scan stitch (QN to next SI)",
    "f2f_unit": "flop to flop, one unit",
    "f2f_cross": "flop to flop, across units",
    "port_in": "port input to flop",
    "crossing": "crossing (hclk / core_clk)",
    "reset": "reset",
    "sram_in": "SRAM input",
    "sram_out": "SRAM output",
    "other": "other",
}
STAGES = ["cts", "route", "eco"]
SCENES = ["ss", "tt", "ff", "shift_ss", "shift_ff"]


def read_tsv(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def number(text):
    return float(text) if text not in ("", None) else None


def table(title, header, rows, out):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    out.write(title + "\n\n")
    line = "  ".join(str(h).rjust(w) if i else str(h).ljust(w) for i, (h, w) in enumerate(zip(header, widths)))
    out.write(line + "\n" + "-" * len(line) + "\n")
    for row in rows:
        out.write("  ".join(str(c).rjust(w) if i else str(c).ljust(w) for i, (c, w) in enumerate(zip(row, widths))) + "\n")
    out.write("\n")


def percentile(values, share):
    values = sorted(values)
    if not values:
        return None
    at = share * (len(values) - 1)
    low = int(at)
    high = min(low + 1, len(values) - 1)
    return values[low] + (values[high] - values[low]) * (at - low)


def fmt(value, digits=1):
    return "" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("census", help="folder with chains.tsv and cells.tsv")
    parser.add_argument("--source", default="", help="line that names the script and the layout")
    parser.add_argument("--out", help="file to write; default standard output")
    args = parser.parse_args()
    chains = read_tsv(f"{args.census}/chains.tsv")
    cells = read_tsv(f"{args.census}/cells.tsv")
    out = open(args.out, "w") if args.out else sys.stdout
    if args.source:
        out.write(args.source + "\n\n")

    by_chain = {row["chain"]: row for row in chains}
    live = [c for c in cells if c["chain"] != "removed"]
    removed = [c for c in cells if c["chain"] == "removed"]

    # cells by stage and class
    counts = collections.Counter()
    chain_counts = collections.Counter()
    for cell in live:
        counts[(cell["stage"], by_chain[cell["chain"]]["class"])] += 1
    for row in chains:
        stages = dict(part.split(":") for part in row["stages"].split(","))
        first = next(s for s in STAGES if s in stages)
        chain_counts[(first, row["class"])] += 1
    header = ["class"] + STAGES + ["cells", "share"]
    rows = []
    for cls in CLASSES:
        values = [counts[(s, cls)] for s in STAGES]
        rows.append([CLASS_NAMES[cls]] + values + [sum(values), f"{100 * sum(values) / max(1, len(live)):.1f}%"])
    totals = [sum(counts[(s, c)] for c in CLASSES) for s in STAGES]
    rows.append(["all"] + totals + [sum(totals), "100.0%"])
    table(f"Hold cells in the final layout by the stage that added them and by class "
          f"({len(live)} cells in {len(chains)} chains)", header, rows, out)

    removed_counts = collections.Counter(c["stage"] for c in removed)
    out.write("Hold cells of an earlier database that the final layout no longer holds: "
              + ", ".join(f"{s} {removed_counts[s]}" for s in STAGES if s != "eco") + "\n\n")

    rows = []
    for cls in CLASSES:
        values = [chain_counts[(s, cls)] for s in STAGES]
        rows.append([CLASS_NAMES[cls]] + values + [sum(values)])
    rows.append(["all"] + [sum(chain_counts[(s, c)] for c in CLASSES) for s in STAGES] + [len(chains)])
    table("Chains by the stage of their first cell and by class", ["class"] + STAGES + ["chains"], rows, out)

    # scenes that asked, by class
    header = ["class"] + SCENES + ["margin", "none", "untimed", "chains"]
    rows = []
    for cls in CLASSES:
        members = [r for r in chains if r["class"] == cls]
        line = [CLASS_NAMES[cls]]
        for scene in SCENES:
            line.append(sum(1 for r in members if scene in r["asked"].split(",")))
        for word in ("margin", "none", "untimed"):
            line.append(sum(1 for r in members if r["asked"] == word))
        line.append(len(members))
        rows.append(line)
    line = ["all"]
    for scene in SCENES:
        line.append(sum(1 for r in chains if scene in r["asked"].split(",")))
    for word in ("margin", "none", "untimed"):
        line.append(sum(1 for r in chains if r["asked"] == word))
    line.append(len(chains))
    rows.append(line)
    table("Chains by the scenes whose hold slack without the chain is below zero (a chain counts in each "
          "such scene); margin: at or above zero everywhere but below the repair margin somewhere; "
          "none: at or above the margin everywhere", header, rows, out)

    # the same in cells
    rows = []
    for cls in CLASSES:
        members = [r for r in chains if r["class"] == cls]
        line = [CLASS_NAMES[cls]]
        for scene in SCENES:
            line.append(sum(int(r["cells"]) for r in members if scene in r["asked"].split(",")))
        for word in ("margin", "none", "untimed"):
            line.append(sum(int(r["cells"]) for r in members if r["asked"] == word))
        line.append(sum(int(r["cells"]) for r in members))
        rows.append(line)
    table("The same in cells", header[:-1] + ["cells"], rows, out)

    # combinations of asking scenes
    combos = collections.Counter(r["asked"] for r in chains)
    combo_cells = collections.Counter()
    for r in chains:
        combo_cells[r["asked"]] += int(r["cells"])
    rows = [[combo, combos[combo], combo_cells[combo]] for combo, _ in combos.most_common()]
    table("Chains by the exact set of scenes that asked", ["scenes", "chains", "cells"], rows, out)

    # stage by asked
    rows = []
    for stage in STAGES:
        members = [c for c in live if c["stage"] == stage]
        asked = collections.Counter()
        for c in members:
            word = by_chain[c["chain"]]["asked"]
            asked["needed" if word not in ("margin", "none", "untimed") else word] += 1
        rows.append([stage, asked["needed"], asked["margin"], asked["none"], asked["untimed"], len(members)])
    table("Hold cells by stage: in a chain that some scene needs, in margin only, in none",
          ["stage", "needed", "margin", "none", "untimed", "cells"], rows, out)

    # lengths, types and delays
    rows = []
    for cls in CLASSES:
        members = [r for r in chains if r["class"] == cls]
        if not members:
            continue
        lengths = [int(r["cells"]) for r in members]
        delays = [number(r["ff_delay"]) for r in members if number(r["ff_delay"]) is not None]
        masters = collections.Counter(r["masters"] for r in members).most_common(3)
        rows.append([CLASS_NAMES[cls], len(members), fmt(statistics.mean(lengths)), max(lengths),
                     fmt(statistics.median(delays)) if delays else "", fmt(max(delays)) if delays else "",
                     "; ".join(f"{m} ({n})" for m, n in masters)])
    table("Chain length, delay through the chain at FF (ps) and the commonest cell lists, by class",
          ["class", "chains", "mean cells", "most", "median FF delay", "largest", "commonest chains"], rows, out)

    lengths = collections.Counter(int(r["cells"]) for r in chains)
    rows = [[n, lengths[n], n * lengths[n]] for n in sorted(lengths)]
    table("Chains by length", ["cells in chain", "chains", "cells"], rows, out)

    types = collections.Counter(c["master"] for c in live)
    rows = [[m, n] for m, n in types.most_common()]
    table("Hold cells by master", ["master", "cells"], rows, out)

    # clock figures of the asking paths, at FF and SS
    header = ["class", "corner", "chains", "launch clock", "capture clock", "skew", "hold required",
              "data delay", "slack without"]
    rows = []
    for cls in CLASSES:
        members = [r for r in chains if r["class"] == cls]
        for corner in ("ff", "ss"):
            picked = [r for r in members if number(r[f"capture_clock_{corner}"]) is not None]
            if not picked:
                continue
            def med(key):
                values = [number(r[key]) for r in picked if number(r[key]) is not None]
                return fmt(statistics.median(values)) if values else ""
            skews = [number(r[f"capture_clock_{corner}"]) - number(r[f"launch_clock_{corner}"])
                     for r in picked if number(r[f"launch_clock_{corner}"]) is not None]
            rows.append([CLASS_NAMES[cls], corner.upper(), len(picked), med(f"launch_clock_{corner}"),
                         med(f"capture_clock_{corner}"), fmt(statistics.median(skews)) if skews else "",
                         med(f"hold_required_{corner}"), med(f"data_delay_{corner}"), med(f"without_{corner}")])
    table("Asking paths by class, medians in ps: launch clock (early) and capture clock (late) arrival, "
          "skew = capture - launch, hold required = required - capture arrival (uncertainty, library hold, "
          "less CRPR), data delay = launch pin to endpoint without the chain", header, rows, out)

    # details of the classes
    for cls in ("f2f_cross", "port_in", "scan_stitch", "f2f_unit", "crossing", "reset", "sram_in", "sram_out", "other"):
        details = collections.Counter()
        detail_cells = collections.Counter()
        for r in chains:
            if r["class"] == cls:
                details[r["detail"]] += 1
                detail_cells[r["detail"]] += int(r["cells"])
        if not details:
            continue
        rows = [[d, n, detail_cells[d]] for d, n in details.most_common(12)]
        table(f"{CLASS_NAMES[cls]}: commonest details", ["detail", "chains", "cells"], rows, out)


if __name__ == "__main__":
    main()
