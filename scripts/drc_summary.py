#!/usr/bin/env python3
"""Count a detailed-route marker report by rule, layer, source and region.

usage: drc_summary.py REPORT [BIN_UM]

The report is the router's -output_drc file: records of three lines
(violation type, srcs, bbox). Any other line stops the script with an error.
"""

import collections
import re
import sys

BBOX = re.compile(r"\s*bbox = \(\s*([^,]+),\s*([^)]+?)\s*\) - \(\s*([^,]+),\s*([^)]+?)\s*\) on Layer (\S+)")


def source_kind(srcs):
    kinds = []
    for item in srcs.split():
        kind, _, name = item.partition(":")
        if kind == "net" and name in ("VDD", "VSS"):
            kinds.append("supply")
        else:
            kinds.append(kind)
    return "+".join(sorted(kinds)) or "none"


def read(path):
    markers = []
    with open(path) as report:
        lines = [line.rstrip("\n") for line in report if line.strip()]
    if len(lines) % 3:
        sys.exit(f"drc_summary: {path} has {len(lines)} lines, not records of three")
    for index in range(0, len(lines), 3):
        rule, srcs, bbox = lines[index:index + 3]
        match_rule = re.match(r"\s*violation type: (.*)", rule)
        match_bbox = BBOX.match(bbox)
        if not match_rule or "srcs:" not in srcs or not match_bbox:
            sys.exit(f"drc_summary: unparsed record at line {index + 1} of {path}")
        x0, y0, x1, y1 = (float(match_bbox.group(k)) for k in range(1, 5))
        markers.append({
            "rule": match_rule.group(1).strip(),
            "sources": source_kind(srcs.split("srcs:", 1)[1]),
            "layer": match_bbox.group(5),
            "x": (x0 + x1) / 2,
            "y": (y0 + y1) / 2,
        })
    return markers


def table(title, counter, total, limit=20):
    print(f"\n{title}")
    for key, count in counter.most_common(limit):
        label = " / ".join(key) if isinstance(key, tuple) else key
        print(f"  {count:7d} {100 * count / total:5.1f}%  {label}")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    path = sys.argv[1]
    bin_um = float(sys.argv[2]) if len(sys.argv) == 3 else 10.0
    markers = read(path)
    total = len(markers)
    print(f"{path}: {total} markers")
    if not total:
        return
    table("by rule", collections.Counter(m["rule"] for m in markers), total)
    table("by layer", collections.Counter(m["layer"] for m in markers), total)
    table("by rule and layer", collections.Counter((m["rule"], m["layer"]) for m in markers), total)
    table("by source", collections.Counter(m["sources"] for m in markers), total)
    regions = collections.Counter(
        (f"x {int(m['x'] // bin_um) * bin_um:g}", f"y {int(m['y'] // bin_um) * bin_um:g}") for m in markers)
    table(f"densest {bin_um:g} um regions", regions, total, 15)
    columns = collections.Counter(f"x {int(m['x'] // bin_um) * bin_um:g}" for m in markers)
    table(f"by {bin_um:g} um column", columns, total, 12)


if __name__ == "__main__":
    main()
