#!/usr/bin/env python3
"""Per-endpoint difference between two hold slack figures of one layout (estimate minus reference)."""
import argparse
import csv
import os
import sys

SIGNOFF_SCENES = {("func", "SS"): "ss", ("func", "TT"): "tt", ("func", "FF"): "ff",
                  ("shift", "SS"): "shift_ss", ("shift", "FF"): "shift_ff"}
ORDER = ["ff", "shift_ff", "tt", "ss", "shift_ss"]


def read_side(spec):
    """{scene: {endpoint: slack in ps}}"""
    slacks = {}
    if spec.startswith("signoff:"):
        folder = spec[len("signoff:"):]
        for (mode, corner), scene in SIGNOFF_SCENES.items():
            path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
            if not os.path.exists(path):
                continue
            found = slacks.setdefault(scene, {})
            with open(path) as handle:
                for line in handle:
                    if not line.startswith("slack\tmin\t"):
                        continue
                    fields = line.rstrip("\n").split("\t")
                    value = float(fields[4]) * 1000.0
                    pin = fields[5]
                    if pin not in found or value < found[pin]:
                        found[pin] = value
        return slacks
    with open(spec, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            found = slacks.setdefault(row["scene"], {})
            value = float(row["slack"])
            if row["endpoint"] not in found or value < found[row["endpoint"]]:
                found[row["endpoint"]] = value
    return slacks


def percentile(values, share):
    values = sorted(values)
    at = share * (len(values) - 1)
    low = int(at)
    high = min(low + 1, len(values) - 1)
    return values[low] + (values[high] - values[low]) * (at - low)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("--below", type=float, default=50.0)
    parser.add_argument("--margin", type=float, default=15.0,
                        help="repair margin: endpoints at or above it by the estimate but under 0 by the reference are counted")
    parser.add_argument("--worst", type=int, default=0, help="list this many endpoints with the largest difference")
    args = parser.parse_args()
    estimate = read_side(args.estimate)
    reference = read_side(args.reference)
    out = sys.stdout
    header = ["scene", "endpoints", "mean", "p5", "p50", "p95", "p99", "most optimistic", "most pessimistic",
              "ref<0", "est>=0,ref<0", "est>=margin,ref<0", "worst est", "worst ref", "only est", "only ref"]
    rows = []
    listed = []
    for scene in ORDER:
        if scene not in estimate or scene not in reference:
            continue
        est, ref = estimate[scene], reference[scene]
        common = [p for p in est if p in ref and min(est[p], ref[p]) < args.below]
        if not common:
            continue
        diffs = [est[p] - ref[p] for p in common]
        rows.append([scene, len(common), f"{sum(diffs) / len(diffs):+.1f}", f"{percentile(diffs, 0.05):+.1f}",
                     f"{percentile(diffs, 0.5):+.1f}", f"{percentile(diffs, 0.95):+.1f}", f"{percentile(diffs, 0.99):+.1f}",
                     f"{max(diffs):+.1f}", f"{min(diffs):+.1f}",
                     sum(1 for p in common if ref[p] < 0), sum(1 for p in common if est[p] >= 0 and ref[p] < 0),
                     sum(1 for p in common if est[p] >= args.margin and ref[p] < 0),
                     f"{min(est.values()):.1f}", f"{min(ref.values()):.1f}",
                     sum(1 for p in est if p not in ref), sum(1 for p in ref if p not in est)])
        for p in sorted(common, key=lambda p: est[p] - ref[p], reverse=True)[:args.worst]:
            listed.append(f"  {scene:9s} {est[p] - ref[p]:+7.1f}  est {est[p]:7.1f}  ref {ref[p]:7.1f}  {p}")
    if args.label:
        out.write(args.label + "\n")
    out.write(f"difference = estimate - reference, ps, endpoints with either slack below {args.below:g} ps\n")
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    out.write("  ".join(h.rjust(w) for h, w in zip(header, widths)) + "\n")
    for row in rows:
        out.write("  ".join(str(c).rjust(w) for c, w in zip(row, widths)) + "\n")
    if listed:
        out.write("largest differences:\n" + "\n".join(listed) + "\n")
    out.write("\n")


if __name__ == "__main__":
    main()
