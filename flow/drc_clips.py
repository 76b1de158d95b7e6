"""Overlapping clips of a GDS for a DRC deck too slow for the whole chip."""
import argparse
import json
import pathlib

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds")
parser.add_argument("out_dir")
parser.add_argument("--top", default="ossining_chip")
parser.add_argument("--grid", type=int, default=3)
parser.add_argument("--margin", type=float, default=100.0, help="overlap beyond each tile in um")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
if top is None:
    raise SystemExit(f"{arguments.gds}: no cell {arguments.top}")
die = top.dbbox()
out_dir = pathlib.Path(arguments.out_dir)
out_dir.mkdir(parents=True, exist_ok=True)

# Each clip is its tile and the margin around it
# A marker counts for the clip whose tile holds it; near a cut the shapes
# are incomplete, and the margin exceeds the deck's largest rule distance.
tile_width = die.width() / arguments.grid
tile_height = die.height() / arguments.grid
clips = []
for column in range(arguments.grid):
    for row in range(arguments.grid):
        tile = db.DBox(die.left + column * tile_width, die.bottom + row * tile_height,
                       die.left + (column + 1) * tile_width, die.bottom + (row + 1) * tile_height)
        window = tile.enlarged(arguments.margin, arguments.margin) & die
        clip_index = layout.clip(top.cell_index(), window)
        name = f"clip_{column}_{row}"
        layout.rename_cell(clip_index, name)
        options = db.SaveLayoutOptions()
        options.add_cell(clip_index)
        path = out_dir / f"{name}.gds"
        layout.write(str(path), options)
        clips.append({"name": name, "gds": str(path), "tile": [tile.left, tile.bottom, tile.right, tile.top],
                      "window": [window.left, window.bottom, window.right, window.top]})
        print(f"{name}: tile {tile}, window {window}")

(out_dir / "clips.json").write_text(json.dumps(clips, indent=1) + "\n")
