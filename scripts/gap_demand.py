"""Routing demand across the gap between the bank columns.

openroad -python -no_splash -exit scripts/gap_demand.py --odb 5_1_grt.odb [--settings flow/floorplan.mk]

Counts the nets whose global-route guides (or, on a routed database, wires)
cross the middle of each gap box from south to north, per layer, against the
tracks that the gap holds on that layer.
"""

import argparse
import collections
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
VERTICAL = ("Metal2", "Metal4")


def read_settings(path):
    settings = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"export\s+(\w+)\s*=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def shapes(net):
    """Rectangles and layer names of a net's guides, or of its wires when it has no guides."""
    guides = list(net.getGuides())
    if guides:
        for guide in guides:
            box = guide.getBox()
            yield box.xMin(), box.yMin(), box.xMax(), box.yMax(), guide.getLayer().getName()
        return
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if not shape.isVia():
                yield shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), shape.getTechLayer().getName()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow/floorplan.mk"))
    args = parser.parse_args()
    for path in (args.odb, args.settings):
        if not os.path.exists(path):
            sys.exit(f"FAIL gap-demand: {path} not found")

    settings = read_settings(args.settings)
    if "REGIONS" not in settings:
        sys.exit(f"FAIL gap-demand: no REGIONS in {args.settings}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    values = settings["REGIONS"].split()
    gaps = [tuple(round(float(v) * dbu) for v in values[i + 1:i + 5])
            for i in range(0, len(values), 5) if values[i] == "gap"]
    if not gaps:
        sys.exit(f"FAIL gap-demand: no gap in REGIONS of {args.settings}")
    tech = db.getTech()

    routed = 0
    for index, (x1, y1, x2, y2) in enumerate(gaps):
        cut = (y1 + y2) // 2
        nets = set()
        per_layer = collections.Counter()
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            crossing = set()
            for sx1, sy1, sx2, sy2, layer in shapes(net):
                if sy1 < cut < sy2 and sx2 > x1 and sx1 < x2:
                    crossing.add(layer)
            if crossing:
                routed += 1
                nets.add(net.getName())
                for layer in crossing:
                    per_layer[layer] += 1
        width = (x2 - x1) / dbu
        tracks = {layer: int(width / (tech.findLayer(layer).getPitchX() / dbu)) for layer in VERTICAL}
        layers = ", ".join(f"{layer} {per_layer[layer]} of {tracks[layer]} tracks" for layer in VERTICAL)
        others = sum(count for layer, count in per_layer.items() if layer not in VERTICAL)
        print(f"gap box {index} ({x1 / dbu:.2f} to {x2 / dbu:.2f} um, cut at y = {cut / dbu:.2f} um): "
              f"{len(nets)} nets cross, {layers}, {others} on other layers")
    if routed == 0:
        sys.exit("FAIL gap-demand: no guides or wires cross the gap; the database holds no routes")


if __name__ == "__main__":
    main()
