import argparse
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--tile", type=float, default=240.0)
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.input)
top = layout.top_cell()
dbu = layout.dbu


def units(value):
    return round(value / dbu)


def layer(number, datatype):
    return layout.layer(number, datatype)


DRAWING, PIN, FILLER, NOFILL, SLIT = 0, 2, 22, 23, 24
ACTIV, GATPOLY, CONT, NSD, PSD, SALBLOCK, NWELL, NBULAY, PWELL = 1, 5, 6, 7, 14, 28, 31, 32, 46
TRANS, EDGESEAL, NOMETFILLER = (26, 0), (39, 0), (160, 0)
PAD_CELLS = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")
MEMORY_CELLS = ("RM_IHPSG13_",)
STANDARD_CELLS = ("sg13g2_",)

# Metal fill stays out of the pad cells, and on Metal1 to Metal4 out of the SRAMs, so the kit's
# characterized layouts keep their own metal. No Metal1 square fits between a standard cell's
# pins at the keep-out, so those cells are skipped there to save time.
# Metal2 to Metal5 are routed densely in the west arm, whose SRAMs take no fill on Metal2 to
# Metal4, and with a keep-out of 1 um the 800 um windows there fell under the 25 % density
# rule (M2Fil.h before run 12; M3Fil.h in run 14, a window at 24.97 %). On these layers the keep-out is
# 0.45 um (the rule MFil.c asks 0.42), and after the squares of the first size two more passes
# place squares of 1.6 um and of the minimum width, 1 um, beside the wires. The first size
# stays 3.2 um on Metal3 to Metal5, where 4 um squares took the chip's Metal5 to 59.6 %
# against the global limit of 60 %.
METALS = [
    {"name": "Metal1", "number": 8, "keepout": 1.0, "trans": 1.0, "squares": [(4.0, 1.2), (1.6, 1.2)], "memory": True, "standard": True},
    {"name": "Metal2", "number": 10, "keepout": 0.45, "trans": 1.0, "squares": [(4.0, 1.2), (1.6, 0.6), (1.0, 0.45)], "memory": True, "standard": False},
    {"name": "Metal3", "number": 30, "keepout": 0.45, "trans": 1.0, "squares": [(3.2, 2.0), (1.6, 0.6), (1.0, 0.45)], "memory": True, "standard": False},
    {"name": "Metal4", "number": 50, "keepout": 0.45, "trans": 1.0, "squares": [(3.2, 2.0), (1.6, 0.6), (1.0, 0.45)], "memory": True, "standard": False},
    {"name": "Metal5", "number": 67, "keepout": 0.45, "trans": 1.0, "squares": [(3.2, 2.0), (1.6, 0.6), (1.0, 0.45)], "memory": False, "standard": False},
    {"name": "TopMetal1", "number": 126, "keepout": 3.0, "trans": 4.9, "squares": [(6.0, 3.0)], "memory": False, "standard": False},
    {"name": "TopMetal2", "number": 134, "keepout": 3.0, "trans": 4.9, "squares": [(6.0, 3.0)], "memory": False, "standard": False},
]

# Activ and GatPoly fill sit in alternate rows 4.8 um high, so the two fills never overlap.
# The decks check neither fill against the other, only against drawn Activ, GatPoly and
# contacts (AFil.c, GFil.d), so the rows keep 0.6 um between them. Only the cell outlines
# and the seal ring keep the fill out, because no device layer may be drawn over a cell.
# Each row takes bars of 9.6 um first, then squares of 4.8 um and 2.4 um in what is left.
# With squares of 4.8 um alone and 1.15 um between the rows, release 1.1's die reached a
# global GatPoly density of 14.20 % against the minimum of 15 % (GFil.g) and Activ 35.93 %
# against 35 % (run 47): its pad ring leaves less free area than release 1.0's did.
FRONT_HEIGHT, FRONT_GAP = 4.8, 0.6
FRONT_PITCH_Y = 2 * (FRONT_HEIGHT + FRONT_GAP)
FRONT_PIECES = [(9.6, FRONT_HEIGHT), (4.8, FRONT_HEIGHT), (2.4, 2.4)]
FRONT = [
    {"name": "Activ", "number": ACTIV, "row": 0.0, "spacing": 0.6, "outline": 1.5, "bond": 11.2, "seal": 4.9,
     "shapes": [((ACTIV, DRAWING), 1.0), ((GATPOLY, DRAWING), 1.1), ((CONT, DRAWING), 1.1), ((NWELL, DRAWING), 1.0),
                ((NBULAY, DRAWING), 1.0), ((PWELL, 21), 1.5), (TRANS, 1.0), ((ACTIV, NOFILL), 0.0)]},
    {"name": "GatPoly", "number": GATPOLY, "row": FRONT_HEIGHT + FRONT_GAP, "spacing": 0.8, "outline": 1.5, "bond": 11.2, "seal": 4.9,
     "shapes": [((ACTIV, DRAWING), 1.1), ((GATPOLY, DRAWING), 1.1), ((CONT, DRAWING), 1.1), ((PSD, DRAWING), 1.1),
                ((NSD, 21), 1.1), ((SALBLOCK, DRAWING), 1.1), ((NWELL, DRAWING), 1.1), ((NBULAY, DRAWING), 1.1),
                (TRANS, 1.1), ((GATPOLY, NOFILL), 0.0)]},
]

# seal ring and the area inside it
seal_cells = {cell.cell_index() for cell in layout.each_cell() if not cell.bbox(layer(*EDGESEAL)).empty()}
seal = db.Region(top.begin_shapes_rec(layer(*EDGESEAL)))
if seal.is_empty():
    raise SystemExit("fill: no seal ring (EdgeSeal 39/0) in the layout")

# The notch is filled like the rest of the die, because its block comes only in the next
# revision and the density windows over it count in this one.
inside = seal.merged().holes()
area = inside.bbox()

# cell outlines by kind
kinds = {"pad": set(), "memory": set(), "standard": set()}
outlines = {"pad": db.Region(), "bond": db.Region(), "memory": db.Region(), "standard": db.Region(), "cell": db.Region()}
for instance in top.each_inst():
    if instance.cell_index in seal_cells:
        continue
    name = instance.cell.name
    box = instance.bbox()
    kind = "pad" if name.startswith(PAD_CELLS) else "memory" if name.startswith(MEMORY_CELLS) else \
        "standard" if name.startswith(STANDARD_CELLS) else None
    if kind:
        kinds[kind].add(instance.cell_index)
        outlines[kind].insert(box)
    if name.startswith("bondpad_"):
        outlines["bond"].insert(box)
    outlines["cell"].insert(box)
for region in outlines.values():
    region.merge()


def nearby(spec, window, distance, skipped=()):
    shapes = top.begin_shapes_rec_touching(layer(*spec), window.enlarged(units(distance)))
    if skipped:
        shapes.unselect_cells(list(skipped))
    found = db.Region(shapes)
    return found.sized(units(distance)) if distance > 0 else found


def top_level(spec, window, distance):
    found = db.Region(top.shapes(layer(*spec))) & db.Region(window.enlarged(units(distance)))
    return found.sized(units(distance)) if distance > 0 else found


# Each tile is filled inside a wider window and keeps the squares whose lower left corner it
# holds. Squares then lie on one grid across the die and keep their spacing at tile edges.
def placements(scratch, tile, width):
    for instance in scratch.each_inst():
        for trans in instance.cell_inst.each_trans():
            x, y = trans.disp.x, trans.disp.y
            if tile.left <= x < tile.right and tile.bottom <= y < tile.top:
                yield db.Box(x, y, x + width, y + width)


def square_cell(number, size):
    cell = layout.create_cell(f"fill_{number}_{size}")
    cell.shapes(layer(number, FILLER)).insert(db.Box(0, 0, units(size), units(size)))
    return cell


def tiles(border):
    step = units(arguments.tile)
    x = area.left
    while x < area.right:
        y = area.bottom
        while y < area.top:
            tile = db.Box(x, y, min(x + step, area.right), min(y + step, area.top))
            yield tile, tile.enlarged(units(border))
            y += step
        x += step


scratch = layout.create_cell("fill_scratch")
templates = []

# metals
for metal in METALS:
    started = time.time()
    number = metal["number"]
    passes = [(square_cell(number, size), size, spacing) for size, spacing in metal["squares"]]
    templates += [cell for cell, _, _ in passes]
    kept_out = ["pad"] + ["memory"] * metal["memory"] + ["standard"] * metal["standard"]
    skipped = set().union(*(kinds[kind] for kind in kept_out))
    blocked_cells = db.Region()
    for kind in kept_out:
        blocked_cells += outlines[kind]
    blocked_cells = blocked_cells.sized(units(metal["keepout"]))
    target = top.shapes(layer(number, FILLER))
    border = 3 * max(size + spacing for _, size, spacing in passes) + metal["keepout"]
    placed = 0
    for tile, window in tiles(border):
        blocked = db.Region()
        for datatype in (DRAWING, PIN, SLIT):
            blocked += nearby((number, datatype), window, metal["keepout"], skipped)
        blocked += nearby((number, NOFILL), window, 0.0)
        blocked += nearby(NOMETFILLER, window, 0.0)
        blocked += nearby(TRANS, window, metal["trans"])
        blocked += blocked_cells & db.Region(window)
        free = (inside & db.Region(window)) - blocked
        for cell, size, spacing in passes:
            if free.is_empty():
                break
            pitch = units(size + spacing)
            scratch.clear_insts()
            scratch.fill_region(free, cell.cell_index(), db.Box(0, 0, units(size), units(size)),
                                db.Vector(pitch, 0), db.Vector(0, pitch), db.Point(0, 0),
                                None, db.Vector(0, 0), None)
            # the next pass gets the whole window less these squares and their spacing,
            # including the pieces too small for one square here
            squares = db.Region()
            for instance in scratch.each_inst():
                for trans in instance.cell_inst.each_trans():
                    squares.insert(db.Box(trans.disp.x, trans.disp.y, trans.disp.x + units(size), trans.disp.y + units(size)))
            for box in placements(scratch, tile, units(size)):
                target.insert(box)
                placed += 1
            free = free - squares.sized(units(spacing))
    print(f"fill: {metal['name']} {placed} squares in {time.time() - started:.1f} s", flush=True)

# activ and gatpoly
def piece_cell(number, width, height):
    cell = layout.create_cell(f"fill_{number}_{width}x{height}")
    cell.shapes(layer(number, FILLER)).insert(db.Box(0, 0, units(width), units(height)))
    return cell


def front_placements(scratch, tile, width, height):
    for instance in scratch.each_inst():
        for trans in instance.cell_inst.each_trans():
            x, y = trans.disp.x, trans.disp.y
            if tile.left <= x < tile.right and tile.bottom <= y < tile.top:
                yield db.Box(x, y, x + width, y + height)


for front in FRONT:
    started = time.time()
    number = front["number"]
    passes = [(piece_cell(number, width, height), width, height) for width, height in FRONT_PIECES]
    templates += [cell for cell, _, _ in passes]
    blocked_cells = (outlines["cell"] - outlines["bond"]).sized(units(front["outline"])) + outlines["bond"].sized(units(front["bond"]))
    blocked_seal = seal.sized(units(front["seal"]))
    target = top.shapes(layer(number, FILLER))
    border = 3 * FRONT_PITCH_Y + front["bond"]
    placed = 0
    for tile, window in tiles(border):
        blocked = (blocked_cells + blocked_seal) & db.Region(window)
        for spec, distance in front["shapes"]:
            blocked += top_level(spec, window, distance)
        free = (inside & db.Region(window)) - blocked
        for cell, width, height in passes:
            if free.is_empty():
                break
            scratch.clear_insts()
            scratch.fill_region(free, cell.cell_index(), db.Box(0, 0, units(width), units(height)),
                                db.Vector(units(width + front["spacing"]), 0), db.Vector(0, units(FRONT_PITCH_Y)),
                                db.Point(0, units(front["row"])), None, db.Vector(0, 0), None)
            # the next pass gets the window less these pieces and their spacing
            pieces = db.Region()
            for instance in scratch.each_inst():
                for trans in instance.cell_inst.each_trans():
                    pieces.insert(db.Box(trans.disp.x, trans.disp.y, trans.disp.x + units(width), trans.disp.y + units(height)))
            for box in front_placements(scratch, tile, units(width), units(height)):
                target.insert(box)
                placed += 1
            free = free - pieces.sized(units(front["spacing"]))
    print(f"fill: {front['name']} {placed} pieces in {time.time() - started:.1f} s", flush=True)

for cell in [scratch, *templates]:
    layout.delete_cell(cell.cell_index())
layout.write(arguments.output)
