#!/usr/bin/env python3
"""Markers per rule in KLayout DRC result databases; fails on any marker."""
import argparse
import collections
import json
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

POINT = re.compile(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)")


ORIENTATIONS = {
    "r0": lambda x, y: (x, y), "r90": lambda x, y: (-y, x), "r180": lambda x, y: (-x, -y),
    "r270": lambda x, y: (y, -x), "m0": lambda x, y: (x, -y), "m45": lambda x, y: (y, x),
    "m90": lambda x, y: (-x, y), "m135": lambda x, y: (-y, -x),
}
TRANSFORM = re.compile(r"^(r0|r90|r180|r270|m0|m45|m90|m135) \*(\S+) (-?[\d.]+),(-?[\d.]+)$")


def cell_placements(root):
    """Transformations of each reported cell into the top cell, by its name as items give it."""
    placements = {}
    cells = root.find("cells")
    for cell in cells.iter("cell") if cells is not None else []:
        name = cell.findtext("name", "")
        if cell.findtext("variant"):
            name += ":" + cell.findtext("variant")
        transforms = []
        for reference in cell.iter("ref"):
            match = TRANSFORM.match(reference.findtext("trans", "").strip())
            if not match:
                raise ValueError(f"unparsed cell reference {reference.findtext('trans')!r} of {name}")
            orientation, magnification, dx, dy = match.groups()
            transforms.append((ORIENTATIONS[orientation], float(magnification), float(dx), float(dy)))
        placements[name] = transforms
    return placements


def read_markers(path):
    root = ElementTree.parse(path).getroot()
    if root.tag != "report-database":
        raise ValueError(f"{path}: not a KLayout result database")
    rules = [category.findtext("name") for category in root.iter("category") if category.find("name") is not None]
    items = root.find("items")
    if items is None:
        raise ValueError(f"{path}: no items section")
    placements = cell_placements(root)
    markers = []
    for item in items.iter("item"):
        cell = item.findtext("cell", "")
        points = [(float(x), float(y)) for value in item.iter("value") for x, y in POINT.findall(value.text or "")]
        if cell not in placements:
            raise ValueError(f"{path}: marker in cell {cell}, which the database does not place")
        centres = []
        if points:
            x = (min(p[0] for p in points) + max(p[0] for p in points)) / 2
            y = (min(p[1] for p in points) + max(p[1] for p in points)) / 2
            for orient, magnification, dx, dy in placements[cell] or [(ORIENTATIONS["r0"], 1.0, 0.0, 0.0)]:
                u, v = orient(x * magnification, y * magnification)
                centres.append((u + dx, v + dy))
        markers.append((item.findtext("category", "").strip("'"), cell, centres))
    return rules, markers


def inside(centres, tile):
    return not centres or any(tile[0] <= x < tile[2] and tile[1] <= y < tile[3] for x, y in centres)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("databases", nargs="*")
    parser.add_argument("--clips", help="clips.json of flow/drc_clips.py; reads each clip's run folder")
    arguments = parser.parse_args()

    # Databases, each with the tile whose markers count
    # In a clip, a marker placed only outside its tile lies in the overlap,
    # where the neighbouring clip holds the whole context.
    jobs = [(path, None, None) for path in arguments.databases]
    if arguments.clips:
        clips_file = pathlib.Path(arguments.clips)
        for clip in json.loads(clips_file.read_text()):
            databases = sorted((clips_file.parent / clip["name"]).glob("*.lyrdb"))
            if not databases:
                print(f"FAIL {clip['name']}: no result database")
                return 2
            jobs += [(str(path), clip["tile"], clip["name"]) for path in databases]
    if not jobs:
        parser.error("no databases")

    total = 0
    for path, tile, top in jobs:
        try:
            rules, markers = read_markers(path)
        except (OSError, ElementTree.ParseError, ValueError) as error:
            print(f"FAIL {error}")
            return 2
        counted = collections.Counter()
        overlap = 0
        for rule, cell, points in markers:
            if tile is not None and not inside(points, tile):
                overlap += 1
            else:
                counted[rule] += 1
        note = f", {overlap} in the overlap left to the neighbouring clip" if tile is not None else ""
        print(f"{path}: {len(rules)} rules, {sum(counted.values())} markers{note}")
        for rule, count in sorted(counted.items()):
            print(f"  {rule:24} {count}")
        total += sum(counted.values())

    print("PASS no markers" if total == 0 else f"FAIL {total} markers")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
