#!/usr/bin/env python3
"""Die, core, SRAM slots and pad positions of jinhua_corr from its synthesized netlist."""

import argparse
import collections
import csv
import math
import os
import re
import sys

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
STDCELL_LIB = os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_LEF = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/lef/{}.lef")
BANK = "RM_IHPSG13_2P_256x32_c2_bm_bist"
HISTORY = "RM_IHPSG13_1P_256x48_c2_bm_bist"

TARGET_UTILIZATION = 0.52
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

# notch in the northeast corner of the core, as fractions of width and height
NOTCH_WIDTH = 0.35
NOTCH_HEIGHT = 0.40

# macro keep-outs (um)
HALO = 20.0
BACK_GAP = 10.0

# the gap between the bank columns carries the crossbar's operands, the lane controls
# and the reads to the readout. it has rows: kept free of cells, it left the lane
# channels full (0.95 to 1.0 at global route), legalization pushed lane gates up to
# 260 um into the hub, and setup at global route was -14.5 ns (run 43); with rows
# there it was -0.49 ns (run 45), while its wires used at most 21 % of its Metal2
# tracks (run 36). 120 um outside the halos holds 250 vertical tracks on each of
# Metal2 and Metal4; at 132.58 um, global routing took at most 303 crossing nets
# on 176 Metal2 and 132 Metal4 tracks of 276 (run 51)
GAP_MIN = 120.0

# between the pin edges of H0 and H1, outside their halos
HUB_CHANNEL_MIN = 40.0

# each lane channel keeps at least two rows of cells beside each halo
CHANNEL_MIN = 2 * HALO + 4 * 3.78

# pad ring (um), with the platform's bond pad and seal ring allowance as IO_OFFSET
IO_OFFSET = 140.0
PAD_DEPTH = 180.0
PAD_WIDTH = 80.0
CORNER = 180.0
PAD_GAP_MIN = 5.0
SITES_PER_SIDE = 18
CORE_MARGIN = 50.0

# the bank rows reach the west and east core edges, so the nets that pass their
# ends run between the core and the pads. with 50 um there, global routing
# overflowed into the pad cells once repair added its buffers (run 24).
SIDE_MARGIN = 80.0

# output registers of the readout and the rd_clk branch sit in this box over the rd_clk pad
READOUT_WIDTH = 80.0
READOUT_ROWS = 6

# a scan flop replaces every plain flop before placement
SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
TIES = ("sg13g2_tiehi", "sg13g2_tielo")

# spare clusters and revision cells keep every cell, ties and buffer included, and
# the floorplan step places each cluster by its place name
KEPT = re.compile(r"u_core\.(?:u_spare_(?P<place>[a-z]+)\d*|u_ring\.u_revision\d)\.")
SPARE_REGIONS = {"chs": "channel_s", "chn": "channel_n", "hub": "hub", "gap": "gap", "cfg": "gap",
                 "ring": "gap", "ro": "readout"}


def liberty_cells(path):
    """Area and output pins of every cell in a Liberty file."""
    areas = {}
    outputs = collections.defaultdict(set)
    cell = pin = None
    with open(path) as lib:
        for line in lib:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([0-9.]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
    return areas, outputs


def lef_size(name):
    with open(SRAM_LEF.format(name)) as lef:
        match = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", lef.read())
    return float(match.group(1)), float(match.group(2))


def read_netlist(path):
    """Instances of the flat synthesized netlist as (name, cell, {pin: [nets]})."""
    with open(path) as netlist:
        text = netlist.read()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);\s*$", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    cells = []
    for match in instance.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, value in connection.findall(body):
            value = value.strip().strip("{}")
            pins[pin] = [net.strip() for net in value.split(",") if net.strip()]
        cells.append((name.lstrip("\\"), cell, pins))
    if not cells:
        sys.exit(f"no instances found in {path}")
    return cells


def unit_of(name):
    kept = KEPT.match(name)
    if kept and kept.group("place"):
        return f"spare_{SPARE_REGIONS[kept.group('place')]}"
    match = re.match(r"u_core\.(?:g_lane\[(\d+)\]|(u_\w+))", name)
    if not match:
        return None
    return f"lane{match.group(1)}" if match.group(1) is not None else match.group(2)


def placed_area(cell, areas):
    """Area of a synthesized cell once placement starts, or None if it does not survive."""
    if cell.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "RM_IHPSG13", "sg13g2_buf_")):
        return None
    if cell in TIES:
        return None
    if cell not in areas:
        sys.exit(f"no Liberty area for {cell}")
    return areas[SCAN_TWIN.get(cell, cell)]


def unit_areas(cells, areas, outputs):
    """Cell area and count of every unit at the start of placement.

    Synthesis keeps the hierarchical names of registers alone, so every other
    cell joins the unit that most of its loads belong to. Synthesis buffers
    are removed at the floorplan, and every tied pin gets its own tie cell, but
    the spare and revision cells stay as they are.
    """
    loads = collections.defaultdict(list)
    driven = collections.defaultdict(list)
    for index, (_, cell, pins) in enumerate(cells):
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs.get(cell, ()):
                    driven[index].append(net)
                else:
                    loads[net].append(index)
    unit = {index: unit_of(name) for index, (name, _, _) in enumerate(cells) if unit_of(name)}
    pending = [index for index in range(len(cells)) if index not in unit]
    while pending:
        left = []
        for index in pending:
            votes = collections.Counter(unit[load] for net in driven[index] for load in loads[net] if load in unit)
            if votes:
                unit[index] = votes.most_common(1)[0][0]
            else:
                left.append(index)
        if len(left) == len(pending):
            break
        pending = left

    area = collections.Counter()
    count = collections.Counter()
    ties = 0
    for index, (name, cell, _) in enumerate(cells):
        if KEPT.match(name):
            area[unit.get(index, "other")] += areas[SCAN_TWIN.get(cell, cell)]
            count[unit.get(index, "other")] += 1
            continue
        if cell in TIES:
            for net in driven[index]:
                for load in loads[net]:
                    area[unit.get(load, "other")] += areas[cell]
                    ties += 1
            continue
        size = placed_area(cell, areas)
        if size is not None:
            area[unit.get(index, "other")] += size
            count[unit.get(index, "other")] += 1
    return area, count, ties


def spare_places(cells, layout, readout, origin):
    """Centre of each spare cluster by its place name, in die coordinates.

    Each region's clusters share its length evenly, so that every register on clk
    lies within 200 um of a spare flip-flop. The hub takes two rows of four between
    the halos of H0 and H1. The gap column's middle part holds the ring's cluster
    and the two on the configuration's core copy, between the gap's own clusters.
    """
    names = sorted({m.group("place") + name.split(".")[1][len("u_spare_") + len(m.group("place")):]
                    for name, _, _ in cells for m in [KEPT.match(name)] if m and m.group("place")})
    by_place = collections.defaultdict(list)
    for name in names:
        by_place[re.match(r"[a-z]+", name).group(0)].append(name)
    for place in by_place:
        by_place[place].sort(key=lambda name: int(name[len(place):] or 0))
    expected = {"chs": 1, "chn": 1, "gap": 3, "cfg": 2, "ring": 1, "ro": 2, "hub": 2}
    short = [place for place, count in expected.items() if len(by_place[place]) < count]
    if short or len(by_place["hub"]) % 2:
        sys.exit(f"spare clusters missing from the netlist: places {short or ['hub']} "
                 f"(found {sorted(names)})")

    def die(x, y):
        return round(x + origin[0], 2), round(y + origin[1], 2)

    places = {}
    for place, region in (("chs", "channel_s"), ("chn", "channel_n")):
        x1, y1, x2, y2 = layout.regions[region][0]
        count = len(by_place[place])
        for index, name in enumerate(by_place[place]):
            places[name] = die(x1 + (x2 - x1) * (index + 0.5) / count, (y1 + y2) / 2)

    south, middle, north = layout.regions["gap"]
    centre = (south[0] + south[2]) / 2
    stack = [by_place["gap"][1], by_place["cfg"][0], by_place["ring"][0], by_place["cfg"][1]]
    places[by_place["gap"][0]] = die(centre, (south[1] + south[3]) / 2)
    for index, name in enumerate(stack):
        places[name] = die(centre, middle[1] + (middle[3] - middle[1]) * (2 * index + 1) / 8)
    places[by_place["gap"][2]] = die(centre, (north[1] + north[3]) / 2)

    # either side of the rd_clk stage, which gets no spare
    x1, y1, x2, y2 = layout.regions["readout"][0]
    places[by_place["ro"][0]] = (round(readout[0] - 60, 2), round(origin[1] + (y1 + y2) / 2, 2))
    places[by_place["ro"][1]] = (round(readout[2] + 60, 2), round(origin[1] + (y1 + y2) / 2, 2))

    x1, y1, x2, y2 = layout.regions["hub"][0]
    h0_top = layout.slots["H0"][1] + layout.history[1] + HALO
    h1_bottom = layout.slots["H1"][1] - HALO
    hub = by_place["hub"]
    columns = len(hub) // 2
    for index, name in enumerate(hub):
        row, column = divmod(index, columns)
        y = h0_top + (h1_bottom - h0_top) * (0.1 if row == 0 else 0.9)
        places[name] = die(x1 + (x2 - x1) * (column + 0.5) / columns, y)

    if set(places) != set(names):
        sys.exit(f"spare clusters without a place: {sorted(set(names) - set(places))}")
    return places


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 3)


def notch_corner(width, height):
    return snap(width * (1 - NOTCH_WIDTH), SITE_WIDTH), snap(height * (1 - NOTCH_HEIGHT), ROW_HEIGHT)


class Plan:
    """SRAM rows and regions of a core of the given size, in core coordinates.

    The banks stand in two columns under the notch, even lanes west and odd
    lanes east. From the south edge: the readout strip, B0 and B1 (MX), channel S,
    B2 and B3 (R0) back to back with B6 and B7 (MX), channel N, and B4 and B5 (R0)
    ending at the notch. The hub fills the west arm above, between H0 (MX) and H1
    (R0) on the north edge.
    """

    def __init__(self, width, height, bank, history, areas):
        bank_w, bank_h = bank
        hist_w, hist_h = history
        self.width, self.height = width, height
        self.bank, self.history = bank, history
        self.notch = notch_corner(width, height)
        notch_x, notch_y = self.notch

        # the height under the notch left by the four bank rows and their halos goes to
        # the readout strip and the two lane channels, at one utilization for all three
        room = notch_y - 4 * bank_h - BACK_GAP - 5 * HALO
        share = room / (areas["readout"] + areas["channel_s"] + areas["channel_n"])
        self.strip = HALO + snap_up(areas["readout"] * share, ROW_HEIGHT)
        rest = room - (self.strip - HALO)
        self.channel_s = round(2 * HALO + rest * areas["channel_s"] / (areas["channel_s"] + areas["channel_n"]), 2)
        self.channel_n = round(notch_y - 4 * bank_h - BACK_GAP - self.strip - self.channel_s, 2)

        east = width - bank_w
        row_s = self.strip
        row_b = row_s + bank_h + self.channel_s
        row_c = row_b + bank_h + BACK_GAP
        row_n = notch_y - bank_h
        self.gap = east - bank_w

        # history SRAMs end over B4's east edge, so that the gap opens into the hub
        hist_x = bank_w - hist_w
        h0_y = notch_y + BACK_GAP
        h1_y = height - hist_h
        self.hub_channel = h1_y - (h0_y + hist_h) - 2 * HALO

        slots = {
            "B0": (0.0, row_s, "MX"),
            "B1": (east, row_s, "MX"),
            "B2": (0.0, row_b, "R0"),
            "B3": (east, row_b, "R0"),
            "B6": (0.0, row_c, "MX"),
            "B7": (east, row_c, "MX"),
            "B4": (0.0, row_n, "R0"),
            "B5": (east, row_n, "R0"),
            "H0": (hist_x, h0_y, "MX"),
            "H1": (hist_x, h1_y, "R0"),
        }
        self.slots = {name: (round(x, 2), round(y, 2), orient) for name, (x, y, orient) in slots.items()}

        # regions whose utilization is reported at placement
        gap_x1, gap_x2 = bank_w + HALO, east - HALO
        self.regions = {
            "readout": [(0.0, 0.0, width, row_s - HALO)],
            "channel_s": [(0.0, row_s + bank_h + HALO, width, row_b - HALO)],
            "channel_n": [(0.0, row_c + bank_h + HALO, width, row_n - HALO)],
            "gap": [(gap_x1, row_s - HALO, gap_x2, row_s + bank_h + HALO),
                    (gap_x1, row_b - HALO, gap_x2, row_c + bank_h + HALO),
                    (gap_x1, row_n - HALO, gap_x2, notch_y)],
            "hub": [(0.0, notch_y, notch_x, height)],
        }
        self.regions = {name: [tuple(round(v, 2) for v in box) for box in boxes]
                        for name, boxes in self.regions.items()}

    def size(self, name):
        return self.bank if name.startswith("B") else self.history

    def keepouts(self):
        notch_x, notch_y = self.notch
        rects = [(notch_x, notch_y, self.width, self.height)]
        for name, (x, y, _) in self.slots.items():
            w, h = self.size(name)
            rects.append((max(0.0, x - HALO), max(0.0, y - HALO),
                          min(self.width, x + w + HALO), min(self.height, y + h + HALO)))
        return rects

    def misfits(self):
        """Reasons why the macros do not fit, empty when they do."""
        reasons = []
        for name, channel in (("channel S", self.channel_s), ("channel N", self.channel_n)):
            if channel < CHANNEL_MIN - 1e-6:
                reasons.append(f"{name} is {channel:.1f} um (at least {CHANNEL_MIN:g})")
        if self.gap - 2 * HALO < GAP_MIN - 1e-6:
            reasons.append(f"the gap between the bank columns is {self.gap - 2 * HALO:.1f} um "
                           f"outside the halos (at least {GAP_MIN:g})")
        if self.hub_channel < HUB_CHANNEL_MIN - 1e-6:
            reasons.append(f"the hub channel between H0 and H1 is {self.hub_channel:.1f} um "
                           f"(at least {HUB_CHANNEL_MIN:g})")
        if self.slots["H0"][0] + self.history[0] + HALO > self.notch[0]:
            reasons.append("the history SRAMs reach the notch")
        return reasons

    def free_area(self):
        return self.width * self.height - union_area(self.keepouts())

    def region_free_area(self, name):
        """Area of a region outside the notch and every macro halo."""
        area = 0.0
        for box in self.regions[name]:
            clipped = [(max(r[0], box[0]), max(r[1], box[1]), min(r[2], box[2]), min(r[3], box[3]))
                       for r in self.keepouts()]
            clipped = [r for r in clipped if r[0] < r[2] and r[1] < r[3]]
            area += (box[2] - box[0]) * (box[3] - box[1]) - union_area(clipped)
        return area


def union_area(rects):
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered = 0.0
        top = -math.inf
        for low, high in spans:
            low = max(low, top)
            if high > low:
                covered += high - low
                top = high
        area += covered * (right - left)
    return area


def pad_rows(pads_csv):
    with open(pads_csv) as table:
        rows = list(csv.DictReader(table))
    sides = {}
    for row in rows:
        sides.setdefault(row["side"], []).append(row)
    for side, entries in sides.items():
        sites = sorted(int(entry["site"]) for entry in entries)
        if sites != list(range(1, SITES_PER_SIDE + 1)):
            sys.exit(f"{side} side of {pads_csv} does not list sites 1 to {SITES_PER_SIDE}")
    if len(rows) != 4 * SITES_PER_SIDE or sorted(int(r["lead"]) for r in rows) != list(range(1, 73)):
        sys.exit(f"{pads_csv} must give 72 sites with leads 1 to 72")
    return rows


def pad_offsets(die_w, die_h):
    """Lower edge of the pad in each site, measured along its side from the die origin."""
    offsets = {}
    for side, length in (("south", die_w), ("north", die_w), ("west", die_h), ("east", die_h)):
        start = IO_OFFSET + CORNER
        pitch = (length - 2 * start) / SITES_PER_SIDE
        if pitch < PAD_WIDTH + PAD_GAP_MIN - 1e-9:
            sys.exit(f"{side} side pitch {pitch:.1f} um leaves no filler between pads")
        offsets[side] = [math.floor(start + (site + 0.5) * pitch - PAD_WIDTH / 2 + 1e-9) for site in range(SITES_PER_SIDE)]
    return offsets


def write_if_changed(path, text):
    if os.path.exists(path) and open(path).read() == text:
        return False
    with open(path, "w") as out:
        out.write(text)
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the flow (1_2_yosys.v)")
    parser.add_argument("--pads", default=os.path.join(FLOW_DIR, "pads/pads.csv"))
    parser.add_argument("--out", default=os.path.join(FLOW_DIR, "floorplan.mk"))
    parser.add_argument("--pad-tcl", default=os.path.join(FLOW_DIR, "pads/pad_placement.tcl"))
    args = parser.parse_args()

    bank = lef_size(BANK)
    history = lef_size(HISTORY)
    areas, outputs = liberty_cells(STDCELL_LIB)
    cells = read_netlist(args.netlist)
    unit_area, unit_count, ties = unit_areas(cells, areas, outputs)
    cell_area = sum(unit_area.values())
    lanes = sorted(name for name in unit_area if name.startswith("lane"))
    if len(lanes) != 8:
        sys.exit(f"expected eight lanes in {args.netlist}, found {lanes}")

    # the core is as tall as the pad ring's west and east sides allow
    margin = IO_OFFSET + PAD_DEPTH + CORE_MARGIN
    side_margin = IO_OFFSET + PAD_DEPTH + SIDE_MARGIN
    origin_x = snap_up(side_margin, SITE_WIDTH)
    origin_y = snap_up(margin, ROW_HEIGHT)
    ring_side = 2 * (IO_OFFSET + CORNER) + SITES_PER_SIDE * (PAD_WIDTH + PAD_GAP_MIN)
    die_h = math.ceil(ring_side)
    height = round(math.floor((die_h - margin - origin_y) / ROW_HEIGHT + 1e-9) * ROW_HEIGHT, 3)
    areas = {
        "readout": unit_area["u_readout"] + unit_area["spare_readout"],
        "channel_s": sum(unit_area[f"lane{n}"] for n in range(4)) + unit_area["spare_channel_s"],
        "channel_n": sum(unit_area[f"lane{n}"] for n in range(4, 8)) + unit_area["spare_channel_n"],
    }

    def plan(width):
        return Plan(width, height, bank, history, areas)

    # width from the utilization target, then widened a site at a time until the macros fit
    needed = cell_area / TARGET_UTILIZATION
    low, high = 2 * bank[0], 10000.0
    for _ in range(60):
        middle = (low + high) / 2
        if plan(middle).free_area() < needed:
            low = middle
        else:
            high = middle
    target_width = snap_up(high, SITE_WIDTH)
    width = target_width
    limits = plan(width).misfits()
    while plan(width).misfits():
        width = round(width + SITE_WIDTH, 3)
        if width > 10000:
            sys.exit("no width fits the macros: " + "; ".join(limits))
    layout = plan(width)

    die_w = math.ceil(max(ring_side, width + origin_x + side_margin))
    free = layout.free_area()
    notch_x, notch_y = layout.notch

    rows = pad_rows(args.pads)
    offsets = pad_offsets(die_w, die_h)
    clock_pad = next(r for r in rows if r["instance"] == "u_pad_rd_clk")
    if clock_pad["side"] != "south":
        sys.exit("rd_clk must take a south pad site")
    clock_x = offsets["south"][int(clock_pad["site"]) - 1] + PAD_WIDTH / 2
    readout = (snap(clock_x - READOUT_WIDTH / 2 - origin_x, SITE_WIDTH) + origin_x, origin_y,
               snap(clock_x + READOUT_WIDTH / 2 - origin_x, SITE_WIDTH) + origin_x, origin_y + READOUT_ROWS * ROW_HEIGHT)

    # rd_clk faces the gap, where the reads from the lanes reach the readout strip
    gap_centre = origin_x + width / 2
    pitch = offsets["south"][1] - offsets["south"][0]
    if abs(clock_x - gap_centre) > pitch:
        sys.exit(f"rd_clk pad centre {clock_x:.1f} um is more than a pitch from the gap centre {gap_centre:.1f} um")

    region_units = {
        "readout": ["u_readout", "spare_readout"],
        "channel_s": [f"lane{n}" for n in range(4)] + ["spare_channel_s"],
        "channel_n": [f"lane{n}" for n in range(4, 8)] + ["spare_channel_n"],
        "gap": ["spare_gap"],
        "hub": [name for name in unit_area if not name.startswith(("lane", "spare_")) and name != "u_readout"]
        + ["spare_hub"],
    }
    spares = spare_places(cells, layout, readout, (origin_x, origin_y))
    logic_cells = sum(unit_count.values())
    if limits:
        binding = f"widened from {target_width} um because " + " and ".join(limits)
    else:
        binding = "set by the utilization target"
    report = [
        f"cells {logic_cells} and {ties} ties, logic area {cell_area:.0f} um2 (scan flops, no synthesis buffers)",
        f"lanes {min(unit_count[n] for n in lanes)} to {max(unit_count[n] for n in lanes)} cells, "
        f"{min(unit_area[n] for n in lanes):.0f} to {max(unit_area[n] for n in lanes):.0f} um2 with ties",
        f"core height {height} um from the pad ring, width {width} um {binding}",
        f"readout strip {layout.strip} um, channel S {layout.channel_s} um, channel N {layout.channel_n} um, "
        f"gap {layout.gap:.2f} um, hub channel {layout.hub_channel:.2f} um between halos",
        f"notch {width - notch_x:.2f} x {height - notch_y:.2f} um",
        f"core {width} x {height} um, die {die_w} x {die_h} um = {die_w * die_h} um2",
        f"free area {free:.0f} um2 of {width * height:.0f}, utilization {cell_area / free:.3f}",
        f"spare clusters {len(spares)}, {sum(unit_area[n] for n in unit_area if n.startswith('spare_')):.0f} um2",
    ]
    for name, units in region_units.items():
        area = sum(unit_area[unit] for unit in units)
        room = layout.region_free_area(name)
        report.append(f"region {name}: {room:.0f} um2 free, {area:.0f} um2 of its units "
                      f"({area / room:.3f})" if units else f"region {name}: {room:.0f} um2 free, no units of its own")
    if any(unit_area[unit] for unit in region_units["gap"]):
        report[-1] = report[-1].replace("no units of its own", "spare cells alone")

    def die_box(box):
        return " ".join(str(round(v + offset, 3)) for v, offset in zip(box, (origin_x, origin_y) * 2))

    lines = [
        "# generated by flow/floorplan.py from the synthesized netlist",
        *[f"# {line}" for line in report],
        f"export DIE_AREA = 0 0 {die_w} {die_h}",
        f"export CORE_AREA = {origin_x} {origin_y} {round(origin_x + width, 3)} {round(origin_y + height, 3)}",
        f"export NOTCH_AREA = {round(origin_x + notch_x, 3)} {round(origin_y + notch_y, 3)} "
        f"{round(origin_x + width, 3)} {round(origin_y + height, 3)}",
        f"export MACRO_HALO = {HALO}",
        "export MACRO_SLOTS = " + " ".join(
            f"{name} {round(origin_x + x, 2)} {round(origin_y + y, 2)} {orient}"
            for name, (x, y, orient) in layout.slots.items()),
        "export REGIONS = " + " ".join(f"{name} {die_box(box)}" for name, boxes in layout.regions.items()
                                       for box in boxes),
        f"export READOUT_REGION = {' '.join(str(round(v, 3)) for v in readout)}",
        f"export TARGET_UTILIZATION = {TARGET_UTILIZATION}",
        f"export START_UTILIZATION = {cell_area / free:.3f}",
        f"export LANE_CHANNELS = {layout.channel_s} {layout.channel_n}",
        f"export READOUT_STRIP = {layout.strip}",
        f"export GAP_MIN = {GAP_MIN}",
        "export SPARE_PLACES = " + " ".join(f"{name} {x} {y}" for name, (x, y) in spares.items()),
        "",
    ]

    row_names = {"south": "IO_SOUTH", "north": "IO_NORTH", "west": "IO_WEST", "east": "IO_EAST"}
    tcl = ["# generated by flow/floorplan.py from flow/pads/pads.csv"]
    for side in ("west", "south", "east", "north"):
        for row in sorted((r for r in rows if r["side"] == side), key=lambda r: int(r["site"])):
            if row["instance"]:
                offset = offsets[side][int(row["site"]) - 1]
                tcl.append(f"place_pad -row {row_names[side]} -location {offset} {row['instance']}")
    tcl.append("")

    changed = write_if_changed(args.out, "\n".join(lines))
    changed |= write_if_changed(args.pad_tcl, "\n".join(tcl))
    print("\n".join(report))
    print("updated" if changed else "unchanged", args.out, args.pad_tcl)


if __name__ == "__main__":
    main()
