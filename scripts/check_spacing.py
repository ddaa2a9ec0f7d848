#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_spacing.py - metal spacing over a whole GDS
# ----------------------------------------------------------------------------
"""Measures every metal gap of a GDS against the layer's minimum spacing.

The flow's KLayout deck drops a spacing marker that touches an edge of 36 nm
or less (M1 to M3), and sign-off runs it on a sample of windows only. This
check measures each gap at every edge length, over the whole top cell.
"""

import argparse
import os
import sys

import klayout.db as kdb

# Smallest spacing of each layer in the kit's design rules, in nm. M1 to M3
# are measured in every direction (their corner rule is 20 nm), the others
# between facing edges, as their rules are written.
RULES = [
    ("M1", 19, 18, "euclidian"),
    ("M2", 20, 18, "euclidian"),
    ("M3", 30, 18, "euclidian"),
    ("M4", 40, 24, "projection"),
    ("M5", 50, 24, "projection"),
    ("M6", 60, 32, "projection"),
    ("M7", 70, 32, "projection"),
    ("M8", 80, 40, "projection"),
    ("M9", 90, 40, "projection"),
]
REQUIRED = ("M1", "M2", "M3")
METRICS = {"euclidian": kdb.Metrics.Euclidian, "projection": kdb.Metrics.Projection}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell; default: the GDS's only top cell")
    parser.add_argument("--report", help="text report of every gap")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--show", type=int, default=10, help="gaps printed per layer")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        sys.exit(f"check_spacing: no top cell {args.top or ''} in {args.gds}")
    dbu_nm = layout.dbu * 1000.0

    store = kdb.DeepShapeStore()
    store.threads = args.threads
    lines = []
    total = 0
    for name, gds_layer, space_nm, metric in RULES:
        index = layout.find_layer(gds_layer, 0)
        region = kdb.Region() if index is None else kdb.Region(top.begin_shapes_rec(index), store)
        if region.is_empty():
            if name in REQUIRED:
                sys.exit(f"check_spacing: {args.gds} has no {name} shapes")
            lines.append(f"{name:3} no shapes")
            continue

        # Gaps inside one polygon (notches) count as well as those between two
        limit = int(round(space_nm / dbu_nm))
        pairs = region.space_check(limit, False, METRICS[metric]).flatten()
        gaps = sorted((pair.distance() * dbu_nm, pair.bbox().center()) for pair in pairs.each())
        total += len(gaps)
        worst = f", smallest {gaps[0][0]:.1f} nm" if gaps else ""
        lines.append(f"{name:3} {len(gaps):8d} gaps under {space_nm} nm ({metric}){worst}")
        for gap, center in gaps[: args.show]:
            lines.append(f"    {gap:5.1f} nm at ({center.x * layout.dbu:.3f}, {center.y * layout.dbu:.3f}) um")

    lines.append(f"spacing: {total} gaps under the minimum in {args.gds} ({top.name})")
    text = "\n".join(lines)
    print(text)
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as report:
            report.write(text + "\n")
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()
