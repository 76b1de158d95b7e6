#!/usr/bin/env python3
"""TopMetal2 space beside wide lines, the kit's recommended rule TM2.bR, on a GDS.

    python3 scripts/check_topmetal2_space.py GDS [--top CELL] [--places N]

The rule (design rules, TopMetal2, TM2.bR): the space between two TopMetal2
lines of which at least one is wider than 5.0 um, over a parallel run of more
than 50.0 um, is at least 5.0 um. Sign-off's drc leaves the kit's recommended
rules out, and the kit's KLayout form of TM2.bR, a separation between all of
TopMetal2 and its wide part, marks a narrow line beside a wide one but not two
wide lines side by side (tests/drc/topmetal2_cases.py holds both), so this
check stands in for it.

Drawn TopMetal2 (134/0) of the whole hierarchy is merged flat. Every pair of
facing edges closer than 5.0 um whose projection on each other is more than
50.0 um is a candidate; it is a marker when either edge runs along the edge of
the wide part (the shapes left after sizing down by 2.5 um and up again). The
check fails on any marker, and on a GDS without the top cell or without
TopMetal2.
"""
import argparse
import sys

import klayout.db as kdb

TOPMETAL2 = (134, 0)
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def markers(layout, top):
    dbu = layout.dbu
    index = layout.find_layer(*TOPMETAL2)
    if index is None:
        raise ValueError("no TopMetal2 (134/0) layer in the GDS")
    metal = kdb.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        raise ValueError(f"no TopMetal2 shapes under {top.name}")
    half = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half) & metal
    wide_edges = wide.edges()
    pairs = metal.space_check(round(SPACE_UM / dbu), False, kdb.Metrics.Projection, None,
                              round(RUN_UM / dbu) + 1, None)
    found = []
    for pair in pairs.each():
        beside_wide = any(not (kdb.Edges([edge]) & wide_edges).is_empty() for edge in (pair.first, pair.second))
        if beside_wide:
            box = pair.bbox()
            space = pair.distance() * dbu
            run = max(pair.first.length(), pair.second.length()) * dbu
            found.append((box.center().x * dbu, box.center().y * dbu, space, run))
    return len(metal), len(wide), found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell (default: the GDS's only top cell)")
    parser.add_argument("--places", type=int, default=20, help="markers to print")
    arguments = parser.parse_args()

    layout = kdb.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f"FAIL cannot read {arguments.gds}: {error}")
        return 2
    if arguments.top:
        top = layout.cell(arguments.top)
        if top is None:
            print(f"FAIL no cell {arguments.top} in {arguments.gds}")
            return 2
    else:
        tops = list(layout.each_top_cell())
        if len(tops) != 1:
            print(f"FAIL {arguments.gds} has {len(tops)} top cells; name one with --top")
            return 2
        top = layout.cell(tops[0])
    try:
        polygons, wide, found = markers(layout, top)
    except ValueError as error:
        print(f"FAIL {error}")
        return 2

    print(f"{arguments.gds}, cell {top.name}: {polygons} merged TopMetal2 polygons, {wide} wide parts")
    print(f"rule TM2.bR: space under {SPACE_UM} um beside a line wider than {WIDE_UM} um "
          f"over a run of more than {RUN_UM} um: {len(found)} markers")
    for x, y, space, run in sorted(found)[:arguments.places]:
        print(f"  at ({x:.2f}, {y:.2f}): space {space:.2f} um, run {run:.2f} um")
    if found:
        print(f"FAIL {len(found)} TM2.bR markers")
        return 1
    print("PASS no TM2.bR marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
