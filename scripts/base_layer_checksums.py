import argparse
import hashlib
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="jinhua_corr")
parser.add_argument("--expect", help="a table written by this script, which every base layer must equal")
parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                     "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL base-checksums: {message}")
    sys.exit(1)


for path in (arguments.gds, arguments.layers) + ((arguments.expect,) if arguments.expect else ()):
    if not os.path.isfile(path):
        fail(f"{path} not found")

# layer names of the kit
# The kit's layer properties list the process layers in stack order first (Substrate,
# Activ, GatPoly and on to Metal1, the vias and metals, then Passiv), and after them the
# markers and the layers of other process options. Every layer named before the first
# Metal1 entry is a base layer, with every datatype of its GDS number (fill included),
# because a change of metal layers alone cannot alter any of them.
entries = []
for properties in ElementTree.parse(arguments.layers).getroot().iter("properties"):
    name, source = properties.findtext("name"), properties.findtext("source")
    if not name or not source or "/" not in source:
        continue
    number, datatype = source.split("@")[0].split("/")
    entries.append((name, int(number), int(datatype)))
stack_names = [name.split(".")[0] for name, _, _ in entries]
if "Metal1" not in stack_names:
    fail(f"no Metal1 in {arguments.layers}")
base_names = set(stack_names[:stack_names.index("Metal1")])
base_numbers = {number for name, number, _ in entries if name.split(".")[0] in base_names}
names = {(number, datatype): name for name, number, datatype in entries}
if not base_numbers:
    fail(f"no layer below Metal1 in {arguments.layers}")

started = time.time()
layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
if top is None:
    fail(f"no cell {arguments.top} in {arguments.gds}")

summed = []
skipped = []
unknown = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    key = (info.layer, info.datatype)
    if top.bbox(index).empty():
        continue
    name = names.get(key, f"{info.layer}/{info.datatype}")
    if info.layer in base_numbers:
        summed.append((key, name, index))
    elif key in names:
        skipped.append((key, name))
    else:
        unknown.append(key)
if unknown:
    fail(f"{arguments.gds} holds layers that {os.path.basename(arguments.layers)} does not name: "
         f"{', '.join(f'{number}/{datatype}' for number, datatype in sorted(unknown))}")
if not summed:
    fail(f"{arguments.gds} holds no layer below Metal1")


# canonical form of a merged polygon
# Each contour starts at its smallest point, so the text does not depend on where the
# merge began. Holes are sorted.
def contour(points):
    points = [(point.x, point.y) for point in points]
    start = points.index(min(points))
    return " ".join(f"{x},{y}" for x, y in points[start:] + points[:start])


def polygon_text(polygon):
    holes = sorted(contour(polygon.each_point_hole(hole)) for hole in range(polygon.holes()))
    return "|".join([contour(polygon.each_point_hull())] + holes)


rows = []
for key, name, index in sorted(summed):
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    polygons = sorted(polygon_text(polygon) for polygon in region.each())
    texts = []
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts.append(f"text {text.string} {text.x},{text.y}")
        shapes.next()
    digest = hashlib.sha256()
    for line in polygons + sorted(texts):
        digest.update(line.encode())
        digest.update(b"\n")
    rows.append((name, f"{key[0]}/{key[1]}", len(polygons), len(texts), digest.hexdigest()))
elapsed = time.time() - started

os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
with open(arguments.out, "w") as table:
    table.write(f"gds {os.path.abspath(arguments.gds)}\n")
    table.write(f"top cell {arguments.top}, database unit {layout.dbu} um\n")
    table.write(f"base layers from {arguments.layers}: {', '.join(sorted(base_names))}\n\n")
    table.write(f"{'layer':<20} {'gds':<7} {'polygons':>9} {'texts':>6}  sha256\n")
    for name, key, polygons, texts, digest in rows:
        table.write(f"{name:<20} {key:<7} {polygons:>9} {texts:>6}  {digest}\n")
    table.write("\nnot summed (Metal1 and above, markers, other process options):\n")
    table.write(" ".join(f"{name} {number}/{datatype}" for (number, datatype), name in sorted(skipped)) + "\n")
    table.write(f"\nrun time {elapsed:.0f} s\n")

if not arguments.expect:
    print(f"PASS base-checksums: {len(rows)} base layers of {arguments.gds} in {elapsed:.0f} s, written to {arguments.out}")
    sys.exit(0)

# comparison with an earlier table
expected = {}
with open(arguments.expect) as table:
    lines = table.read().split("\n")
header = [index for index, line in enumerate(lines) if line.split()[:5] == ["layer", "gds", "polygons", "texts", "sha256"]]
if len(header) != 1:
    fail(f"{arguments.expect}: no single table header")
for line in lines[header[0] + 1:]:
    if not line.strip():
        break
    fields = line.split()
    if len(fields) != 5:
        fail(f"{arguments.expect}: cannot read the row '{line}'")
    expected[fields[0]] = tuple(fields[1:])
if not expected:
    fail(f"{arguments.expect}: no rows")
found = {name: (key, str(polygons), str(texts), digest) for name, key, polygons, texts, digest in rows}
differ = []
for name in sorted(set(expected) | set(found)):
    if expected.get(name) != found.get(name):
        differ.append(name)
        print(f"DIFFER {name}: expected {' '.join(expected.get(name, ('absent',)))}, found {' '.join(found.get(name, ('absent',)))}")
with open(arguments.out, "a") as table:
    table.write(f"\ncompared with {arguments.expect}: {len(expected) - len(differ)} of {len(expected)} layers equal"
                f"{', differ: ' + ' '.join(differ) if differ else ''}\n")
if differ:
    fail(f"{len(differ)} base layers of {arguments.gds} differ from {arguments.expect}")
print(f"PASS base-checksums: {len(rows)} base layers of {arguments.gds} equal {arguments.expect} ({elapsed:.0f} s)")
