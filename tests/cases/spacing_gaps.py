#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spacing_gaps.py - small GDS cases for check_spacing.py
# ----------------------------------------------------------------------------
# Writes clean.gds, with every gap at the minimum, and short_edge_gap.gds,
# where an M3 wire end stands 12 nm from the side of another M3 wire, a gap
# at an 18 nm edge that the flow's deck does not flag.
import sys

import klayout.db as kdb


def write_case(path, gap_nm):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spacing_case")
    layers = {name: layout.layer(number, 0) for name, number in (("M1", 19), ("M2", 20), ("M3", 30))}

    # Horizontal M1 and M2 wires on a 36 nm pitch
    for name in ("M1", "M2"):
        for track in range(3):
            top.shapes(layers[name]).insert(kdb.Box(0, track * 36, 1000, track * 36 + 18))

    # Long vertical M3 wire, and a second one that ends below it
    top.shapes(layers["M3"]).insert(kdb.Box(100, 0, 118, 1000))
    top.shapes(layers["M3"]).insert(kdb.Box(136, 0, 154, 500))

    # Short M3 stub, 18 nm tall, whose end faces the long wire's side
    left = 118 + gap_nm
    top.shapes(layers["M3"]).insert(kdb.Box(left, 700, left + 200, 718))
    layout.write(path)


directory = sys.argv[1]
write_case(f"{directory}/clean.gds", 18)
write_case(f"{directory}/short_edge_gap.gds", 12)
