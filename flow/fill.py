# Activ, GatPoly and Metal1 to Metal5 density fill of the sealed chip
import argparse
import multiprocessing
import os
import sys
import tempfile
import time

import klayout.db as db

# Fill rules of the kit's decks, in um
METAL_TO_METAL = 0.42  # MnFil.c
METAL_MIN_WIDTH = 1.0  # MnFil.a1
METAL_MAX_WIDTH = 5.0  # MnFil.a2, taken on the bounding box
METAL_FILL_SPACE = 0.42  # MnFil.b
METAL_TO_TRANS = 1.0  # MnFil.d
ACTIV_TO_ACTIV = 0.42  # AFil.c1
ACTIV_TO_GATE = 1.1  # AFil.c, to GatPoly and Cont
ACTIV_TO_WELL = 1.0  # AFil.d, to NWell and nBuLay
ACTIV_TO_TRANS = 1.0  # AFil.e
ACTIV_TO_PWELL_BLOCK = 1.5  # AFil.i
POLY_TO_DEVICE = 1.1  # GFil.d, to Activ, GatPoly, Cont, pSD, nSD:block, SalBlock
POLY_TO_WELL = 1.1  # GFil.e
POLY_TO_TRANS = 1.1  # GFil.f

# Metal pattern. Open ground, where a 5 um square fits, is cut by a grid of
# 1.3 um lanes at a 4.4 um pitch into 3.1 um squares (about 50%). The gaps
# between routed wires are cut only across the routing direction, by 0.6 um
# lanes, since lanes along it would split a gap into pieces under 1.0 um.
# The main deck takes MnFil.a2 on a piece's bounding box, so a piece that
# still spans more than 5 um is cut along the routing direction as well.
OPEN_GROUND = 5.0
SQUARE_PITCH = 4.4
SQUARE_LANE = 1.3
GAP_PITCH = 4.4
GAP_LANE = 0.6

# Activ pattern: 4.4 um Activ squares, each under a 4.8 um GatPoly square,
# at a 5.7 um pitch (AFil.a and GFil.a allow 5.0 um, GFil.c asks 0.8 um
# between GatPoly squares and GFil.j 0.18 um of GatPoly beyond Activ)
POLY_SIDE = 4.8
POLY_OVERHANG = 0.2
FEOL_PITCH = 5.7

# Keep-out around the kit's cell outlines for Activ and GatPoly fill
OUTLINE_MARGIN = 0.5

# Tiles hold a whole number of Activ pattern steps, so that no square
# straddles two tiles
GRID = 0.005
TILE = 35 * FEOL_PITCH
HALO = 5.0

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
VERTICAL = ("Metal2", "Metal4")
FILL = 22
PIN = 2
NOFILL = 23
SLIT = 24
ACTIV, GATPOLY, CONT, NSD_BLOCK, PSD, SALBLOCK = (1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (28, 0)
NWELL, NBULAY, PWELL_BLOCK, TRANS = (31, 0), (32, 0), (46, 21), (26, 0)
NO_METAL_FILL = (160, 0)
PR_BOUNDARY = (189, 4)

PAD_CELLS = ("sg13g2_IO", "sg13g2_Corner", "sg13g2_Filler")
SRAM_CELLS = ("RM_IHPSG13_",)

layout = None
area = db.Region()
metal_area = db.Region()
outline_cells = set()
folder = None


def um(value):
    return int(round(value / layout.dbu))


def shapes_near(box, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    region = db.Region(layout.top_cell().begin_shapes_rec_touching(index, box))
    region.merge()
    return region


def grown(region, distance):
    return region.sized(um(distance), um(distance), 2)


def outlines_near(box):
    outlines = db.Region()
    srams = db.Region()
    for inst in layout.top_cell().each_overlapping_inst(box):
        index = inst.cell_index
        if index in outline_cells:
            outlines.insert(inst.bbox())
            if layout.cell(index).name.startswith(SRAM_CELLS):
                srams.insert(inst.bbox())
    return outlines.merged(), srams.merged()


def opened(region):
    return grown(grown(region, -METAL_MIN_WIDTH / 2), METAL_MIN_WIDTH / 2) & region


def lanes(box, pitch, width, columns, rows):
    pitch, half = um(pitch), um(width) // 2
    result = db.Region()
    if columns:
        for x in range(box.left // pitch * pitch, box.right + pitch, pitch):
            result.insert(db.Box(x - half, box.bottom, x + half, box.top))
    if rows:
        for y in range(box.bottom // pitch * pitch, box.top + pitch, pitch):
            result.insert(db.Box(box.left, y - half, box.right, y + half))
    return result


def without_faults(pieces, metal):
    # Any piece that a rule would flag is dropped rather than repaired. Pad
    # cells and the seal ring have 45 degree edges, whose sized copies leave
    # pieces off the manufacturing grid.
    pieces = pieces.rectilinear()
    faults = pieces ^ pieces.snapped(um(GRID), um(GRID))
    faults += pieces.width_check(um(METAL_MIN_WIDTH)).polygons(1)
    faults += pieces.with_bbox_max(um(METAL_MAX_WIDTH) + 1, None, False)
    faults += pieces.space_check(um(METAL_FILL_SPACE)).polygons(1)
    faults += pieces.separation_check(metal, um(METAL_TO_METAL)).polygons(1)
    if faults.is_empty():
        return pieces
    return pieces - pieces.interacting(faults)


def metal_fill(tile, part, srams, trans, no_fill):
    halo = tile.enlarged(um(HALO), um(HALO))
    room = part & db.Region(tile.enlarged(-um(METAL_FILL_SPACE), -um(METAL_FILL_SPACE)))
    result = {}
    for name, layer in METALS.items():
        metal = shapes_near(halo, layer, 0)
        blocked = metal + shapes_near(halo, layer, PIN) + shapes_near(halo, layer, SLIT)
        if name != "Metal5":
            blocked += srams
        blocked = grown(blocked, METAL_TO_METAL)
        blocked += shapes_near(halo, layer, NOFILL) + no_fill + grown(trans, METAL_TO_TRANS)
        free = room - blocked
        ground = grown(grown(free, -OPEN_GROUND / 2), OPEN_GROUND / 2) & free
        gaps = free - grown(ground, METAL_FILL_SPACE)
        vertical = name in VERTICAL
        pieces = (ground - lanes(tile, SQUARE_PITCH, SQUARE_LANE, True, True))
        pieces += gaps - lanes(tile, GAP_PITCH, GAP_LANE, not vertical, vertical)
        pieces = opened(pieces.merged())
        wide = pieces.with_bbox_max(um(METAL_MAX_WIDTH) + 1, None, False)
        pieces -= wide
        pieces += opened(wide - lanes(tile, GAP_PITCH, GAP_LANE, vertical, not vertical))
        result[layer] = without_faults(pieces.merged(), metal)
    return result


def feol_fill(tile, part, outlines, trans):
    halo = tile.enlarged(um(HALO), um(HALO))
    activ = shapes_near(halo, *ACTIV)
    gate = shapes_near(halo, *GATPOLY) + shapes_near(halo, *CONT)
    wells = shapes_near(halo, *NWELL) + shapes_near(halo, *NBULAY)
    devices = activ + gate + shapes_near(halo, *PSD) + shapes_near(halo, *NSD_BLOCK) + shapes_near(halo, *SALBLOCK)

    activ_blocked = grown(activ, ACTIV_TO_ACTIV) + grown(gate, ACTIV_TO_GATE) + grown(wells, ACTIV_TO_WELL)
    activ_blocked += grown(trans, ACTIV_TO_TRANS) + grown(shapes_near(halo, *PWELL_BLOCK), ACTIV_TO_PWELL_BLOCK)
    activ_blocked += shapes_near(halo, ACTIV[0], NOFILL)
    poly_blocked = grown(devices, POLY_TO_DEVICE) + grown(wells, POLY_TO_WELL) + grown(trans, POLY_TO_TRANS)
    poly_blocked += shapes_near(halo, GATPOLY[0], NOFILL)

    room = part - grown(outlines, OUTLINE_MARGIN) - activ_blocked - poly_blocked

    # The GatPoly square is the larger one, so where it fits the Activ
    # square inside it fits as well.
    scratch_layout = db.Layout()
    scratch_layout.dbu = layout.dbu
    side, pitch = um(POLY_SIDE), um(FEOL_PITCH)
    unit = scratch_layout.create_cell("unit")
    square = scratch_layout.layer(0, 0)
    unit.shapes(square).insert(db.Box(0, 0, side, side))
    scratch = scratch_layout.create_cell("tile")
    scratch.fill_region(room, unit.cell_index(), db.Box(0, 0, side, side),
                        db.Vector(pitch, 0), db.Vector(0, pitch), db.Point(0, 0), None, db.Vector(0, 0), None)
    poly = db.Region()
    poly.insert(scratch.begin_shapes_rec(square))
    activ_fill = poly.sized(-um(POLY_OVERHANG))
    return {ACTIV[0]: activ_fill, GATPOLY[0]: poly}


def fill_tile(tile):
    halo = tile.enlarged(um(HALO), um(HALO))
    outlines, srams = outlines_near(halo)
    trans = shapes_near(halo, *TRANS)
    no_fill = shapes_near(halo, *NO_METAL_FILL)

    fill = metal_fill(tile, metal_area & db.Region(tile), srams, trans, no_fill)
    fill.update(feol_fill(tile, area & db.Region(tile), outlines, trans))

    out = db.Layout()
    out.dbu = layout.dbu
    cell = out.create_cell("fill")
    for layer, region in fill.items():
        cell.shapes(out.layer(layer, FILL)).insert(region)
    path = os.path.join(folder, "tile_%d_%d.oas" % (tile.left, tile.bottom))
    out.write(path)
    return path


def main():
    global layout, area, metal_area, folder
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    started = time.time()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.top_cell()

    # Cells with a prBoundary keep Activ and GatPoly fill out. The seal ring
    # has none and spans the die, so it must not count.
    boundary = layout.find_layer(*PR_BOUNDARY)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.bbox_per_layer(boundary).empty():
            outline_cells.add(cell.cell_index())

    # Activ and GatPoly fill stay inside the pad ring. Metal fill also enters
    # the pad cells, as the kit's filler does, but not the bond pad band.
    ring = db.Region()
    for inst in top.each_inst():
        if inst.cell.name.startswith(PAD_CELLS):
            ring.insert(inst.bbox())
    ring.merge()
    for polygon in ring.each():
        metal_area.insert(db.Polygon(list(polygon.each_point_hull())))
        for hole in range(polygon.holes()):
            area.insert(db.Polygon(list(polygon.each_point_hole(hole))))
    area = area.sized(-um(1.0))
    metal_area = metal_area.sized(-um(1.0))
    if area.is_empty():
        sys.exit("ERROR: no pad ring found, nothing to fill")
    bbox = metal_area.bbox()
    step = um(TILE)
    left = bbox.left // um(FEOL_PITCH) * um(FEOL_PITCH)
    bottom = bbox.bottom // um(FEOL_PITCH) * um(FEOL_PITCH)
    print("fill area %.2f mm2 inside the pad ring, %.2f mm2 with it" % (area.area() * layout.dbu ** 2 / 1e6, metal_area.area() * layout.dbu ** 2 / 1e6))

    tiles = []
    for x in range(left, bbox.right, step):
        for y in range(bottom, bbox.top, step):
            tiles.append(db.Box(x, y, x + step, y + step))

    # Workers are forked, so they share the layout read above
    folder = tempfile.mkdtemp(prefix="fill_", dir=os.path.dirname(os.path.abspath(args.output)))
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        paths = pool.map(fill_tile, tiles, chunksize=1)
    print("filled %d tiles in %.0f s" % (len(paths), time.time() - started))

    totals = {}
    for path in paths:
        part = db.Layout()
        part.read(path)
        for index in part.layer_indexes():
            info = part.get_info(index)
            region = db.Region(part.top_cell().shapes(index))
            totals[info.layer] = totals.get(info.layer, 0) + region.area()
            top.shapes(layout.layer(info.layer, FILL)).insert(region)
        os.remove(path)
    os.rmdir(folder)

    die = top.bbox().area()
    for name, layer in [("Activ", ACTIV[0]), ("GatPoly", GATPOLY[0])] + list(METALS.items()):
        added = totals.get(layer, 0)
        print("%-8s fill %9.0f um2, %5.2f%% of the die" % (name, added * layout.dbu ** 2, 100.0 * added / die))

    # No time stamps, so that a rebuild of the same database repeats the GDS bit for bit
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    options.gds2_write_timestamps = False
    layout.write(args.output, options)
    print("wrote %s in %.0f s" % (args.output, time.time() - started))


if __name__ == "__main__":
    main()
