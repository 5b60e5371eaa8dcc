"""Bonding diagram of the chip from the bonding plan, top view.

klayout -zz -r scripts/bonding_diagram.py -rd plan=PLAN -rd png=OUT [-rd settings=flow/floorplan.mk] [-rd width=1000]
"""
import csv
import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bonding_plan import settings_areas  # noqa: E402


def fail(message):
    print(f"FAIL bonding diagram: {message}")
    sys.exit(1)


settings = globals().get("settings", "flow/floorplan.mk")
width = int(globals().get("width", 1000))
if "plan" not in globals() or "png" not in globals():
    fail("give -rd plan=PLAN and -rd png=OUT")

DBU = 0.001
FONT = 2
BOND_SIZE = 70.0
MARGIN = 190.0
LEAD_SIZE = 48.0
NET_SIZE = 26.0
NET_PAD = "   "
CORE_SUPPLIES = {"VDD", "VSS"}
IO_SUPPLIES = {"IOVDD", "IOVSS"}

# layer, fill colour, hollow, frame colour, in drawing order
STYLES = {
    "die": (1, 0xffffff, True, 0x000000),
    "core": (2, 0xe4e4e4, False, 0x808080),
    "notch": (3, 0xffffff, True, 0x808080),
    "net": (9, 0x404040, False, 0x404040),
    "signal": (4, 0x2a62c0, False, 0x1a3f80),
    "core_supply": (5, 0xc83232, False, 0x802020),
    "io_supply": (6, 0xe0a020, False, 0x906010),
    "empty": (7, 0xffffff, True, 0x909090),
    "lead": (8, 0x000000, False, 0x000000),
    "empty_lead": (10, 0x909090, False, 0x909090),
    "pin1": (11, 0x000000, False, 0x000000),
}

areas = settings_areas(settings, ("DIE_AREA", "CORE_AREA", "NOTCH_AREA"))
with open(plan) as table:
    sites = list(csv.DictReader(table))
if len(sites) != 72 or any(not row.get("x_um") or not row.get("y_um") for row in sites):
    fail(f"{plan} does not give 72 sites with their centres")

layout = pya.Layout()
layout.dbu = DBU
top = layout.create_cell("bonding")
layers = {name: layout.layer(number, 0) for name, (number, _, _, _) in STYLES.items()}


def box(x1, y1, x2, y2):
    return pya.DBox(x1, y1, x2, y2).to_itype(DBU)


def label(layer, words, x, y, size, angle=0, align="centre"):
    text = pya.DText(words, pya.DTrans(angle // 90, False, x, y))
    text.size = size
    text.font = FONT
    text.halign = {"centre": pya.HAlign.HAlignCenter, "start": pya.HAlign.HAlignLeft,
                   "end": pya.HAlign.HAlignRight}[align]
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(layers[layer]).insert(text)


# die, core and notch
die_x1, die_y1, die_x2, die_y2 = areas["DIE_AREA"]
core_x1, core_y1, core_x2, core_y2 = areas["CORE_AREA"]
notch_x1, notch_y1, notch_x2, notch_y2 = areas["NOTCH_AREA"]
top.shapes(layers["die"]).insert(box(die_x1, die_y1, die_x2, die_y2))
core = pya.Region(box(core_x1, core_y1, core_x2, core_y2)) - pya.Region(box(notch_x1, notch_y1, notch_x2, notch_y2))
top.shapes(layers["core"]).insert(core)
top.shapes(layers["notch"]).insert(box(notch_x1, notch_y1, notch_x2, notch_y2))
label("net", "core", (core_x1 + notch_x1) / 2, (core_y1 + core_y2) / 2, 90)
label("net", "notch", (notch_x1 + notch_x2) / 2, (notch_y1 + notch_y2) / 2, 70)

# bond pads, leads outside the die edge and nets inside the ring
for row in sites:
    x, y = float(row["x_um"]), float(row["y_um"])
    net, side = row["net"], row["side"]
    if not row["instance"]:
        kind = "empty"
    elif net in CORE_SUPPLIES:
        kind = "core_supply"
    elif net in IO_SUPPLIES:
        kind = "io_supply"
    else:
        kind = "signal"
    half = BOND_SIZE / 2
    top.shapes(layers[kind]).insert(box(x - half, y - half, x + half, y + half))

    outside = MARGIN / 2
    lead_at, net_at, angle, align = {
        "west": ((die_x1 - outside, y), (x, y), 0, "start"),
        "east": ((die_x2 + outside, y), (x, y), 0, "end"),
        "south": ((x, die_y1 - outside), (x, y), 90, "start"),
        "north": ((x, die_y2 + outside), (x, y), 90, "end"),
    }[side]
    label("empty_lead" if kind == "empty" else "lead", row["lead"], *lead_at, LEAD_SIZE)

    # the view marks a text's origin with a dot, so the origin goes under the bond pad
    if kind != "empty":
        padded = NET_PAD + net if align == "start" else net + NET_PAD
        label("net", padded, *net_at, NET_SIZE, angle, align)

# pin 1 dot in the die corner next to lead 1
first = next(row for row in sites if row["lead"] == "1")
dot_y = min(die_y2 - 230.0, float(first["y_um"]) + 150.0)
top.shapes(layers["pin1"]).insert(pya.DPolygon.ellipse(pya.DBox(die_x1 + 190.0, dot_y - 40.0, die_x1 + 270.0,
                                                                dot_y + 40.0), 48).to_itype(DBU))

# title and key in the free band above the core
key_x = core_x1 + 40.0
key_y = core_y2 + 290.0
label("lead", "Jinhua-CORR bond pads, top view, lead 1 at the dot", key_x, key_y, 40, align="start")
key = [("signal", "signal pad"), ("core_supply", "VDD, VSS"), ("io_supply", "IOVDD, IOVSS"), ("empty", "empty site")]
for index, (kind, words) in enumerate(key):
    x = key_x + index * 450.0
    top.shapes(layers[kind]).insert(box(x, key_y - 155.0, x + BOND_SIZE, key_y - 85.0))
    label("lead", words, x + BOND_SIZE + 25.0, key_y - 120.0, 32, align="start")

# drawing
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("apply-text-trans", "true")
for name, (number, fill, hollow, frame) in STYLES.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = 1 if hollow else 0
    props.width = 2 if name in ("die", "empty") else 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()

extent = pya.DBox(die_x1 - MARGIN, die_y1 - MARGIN, die_x2 + MARGIN, die_y2 + MARGIN)
height = round(width * extent.height() / extent.width())
view.zoom_box(extent)
view.save_image_with_options(png, width, height, 0, 2, 0, extent, False)
print(f"bonding diagram: {png}, {width} x {height} px from {plan}")
