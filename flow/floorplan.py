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

# macro keep-outs and channels (um)
HALO = 20.0
BANK_GAP = 20.0
WEST_CHANNEL = 80.0
BACK_GAP = 10.0
NOTCH_CLEARANCE = 5.0

# the lane band under B4 and B5 is sized at the placement density (PLACE_DENSITY)
LANE_DENSITY = 0.62

# B6 and B7 face the notch, which blocks Metal1 to Metal5. Their channel carries
# the 88 signal pins of each on Metal3 and Metal5 at 70 % of their tracks (26 um),
# and two rows beside the halo for the read data registers and ties.
NOTCH_CHANNEL_MIN = 35.0

# lanes served by the two channels of the bank rows
CHANNEL_S_LANES = 4
NOTCH_CHANNEL_LANES = 2

# between the pin edges of H0 and H1, outside their halos: both read data
# registers, their ties and the coarse engine's access logic
HUB_CHANNEL_MIN = 40.0

# free width between the halos of the history SRAMs and of the bank rows, for
# the wires between the hub and the mouth of channel S
PASSAGE = 40.0

# pad ring (um), with the platform's bond pad and seal ring allowance as IO_OFFSET
IO_OFFSET = 140.0
PAD_DEPTH = 180.0
PAD_WIDTH = 80.0
CORNER = 180.0
PAD_GAP_MIN = 5.0
SITES_PER_SIDE = 18
CORE_MARGIN = 50.0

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
    are removed at the floorplan, and every tied pin gets its own tie cell.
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
    for index, (_, cell, _) in enumerate(cells):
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


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 3)


def notch_corner(width, height):
    return snap(width * (1 - NOTCH_WIDTH), SITE_WIDTH), snap(height * (1 - NOTCH_HEIGHT), ROW_HEIGHT)


class Plan:
    """SRAM rows of a core of the given size, in core coordinates."""

    def __init__(self, width, height, bank, history, lane_band):
        bank_w, bank_h = bank
        hist_w, hist_h = history
        self.width, self.height = width, height
        self.bank, self.history = bank, history
        self.notch = notch_corner(width, height)

        # the height left under the notch by the three bank rows is shared so that
        # each lane of channel S (lanes 0 to 3) and of the notch channel (lanes 6
        # and 7) gets the same placeable height outside the halos. the lane logic
        # of both is more than that height holds, and spreads west of the rows.
        room = self.notch[1] - 3 * bank_h - BACK_GAP
        share = (room - 3 * HALO - NOTCH_CLEARANCE) / (CHANNEL_S_LANES + NOTCH_CHANNEL_LANES)
        self.lane_channel = round(2 * HALO + CHANNEL_S_LANES * share, 2)

        # bank rows flush with the east edge, B0 and B1 on the south edge
        east = width - 2 * bank_w - BANK_GAP
        far = width - bank_w
        row_b = bank_h + self.lane_channel
        row_c = row_b + bank_h + BACK_GAP
        north = height - bank_h
        self.bank_top = row_c + bank_h

        # history SRAMs west of the bank rows, facing each other across the hub
        # channel: H0 level with B6, H1 under the lane band of B4
        hist_x = east - 2 * HALO - PASSAGE - hist_w
        h1_y = north - 2 * HALO - lane_band - hist_h
        h0_y = self.bank_top - hist_h
        self.hub_channel = h1_y - (h0_y + hist_h) - 2 * HALO

        slots = {
            "B0": (east, 0.0, "MX"),
            "B1": (far, 0.0, "MX"),
            "B2": (east, row_b, "R0"),
            "B3": (far, row_b, "R0"),
            "B6": (east, row_c, "MX"),
            "B7": (far, row_c, "MX"),
            "B4": (0.0, north, "R0"),
            "B5": (bank_w + WEST_CHANNEL, north, "R0"),
            "H0": (hist_x, h0_y, "MX"),
            "H1": (hist_x, h1_y, "R0"),
        }
        self.slots = {name: (round(x, 2), round(y, 2), orient) for name, (x, y, orient) in slots.items()}

    def size(self, name):
        return self.bank if name.startswith("B") else self.history

    def notch_channel(self):
        return self.notch[1] - self.bank_top

    def misfits(self):
        """Reasons why the macros do not fit, empty when they do."""
        reasons = []
        if self.notch_channel() < NOTCH_CHANNEL_MIN - 1e-6:
            reasons.append(f"the channel between B6, B7 and the notch is {self.notch_channel():.1f} um "
                           f"(at least {NOTCH_CHANNEL_MIN:g})")
        if self.hub_channel < HUB_CHANNEL_MIN - 1e-6:
            reasons.append(f"the hub channel between H0 and H1 is {self.hub_channel:.1f} um "
                           f"(at least {HUB_CHANNEL_MIN:g})")
        if self.slots["H0"][0] < 0:
            reasons.append("the history SRAMs do not fit west of the bank rows")
        return reasons

    def free_area(self):
        notch_x, notch_y = self.notch
        rects = [(notch_x, notch_y, self.width, self.height)]
        for name, (x, y, _) in self.slots.items():
            w, h = self.size(name)
            rects.append((max(0.0, x - HALO), max(0.0, y - HALO),
                          min(self.width, x + w + HALO), min(self.height, y + h + HALO)))
        return self.width * self.height - union_area(rects)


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

    # width from the west arm: two banks, their channel and a gap to the notch
    west_arm = 2 * bank[0] + WEST_CHANNEL + NOTCH_CLEARANCE
    width = snap_up(west_arm / (1 - NOTCH_WIDTH), SITE_WIDTH)

    # the band under B4 and B5 holds the larger of lanes 4 and 5
    lane_band = round(max(unit_area["lane4"], unit_area["lane5"]) / (LANE_DENSITY * bank[0]), 2)

    def plan(height):
        return Plan(width, height, bank, history, lane_band)

    # height from the utilization target, then raised a row at a time until the macros fit
    needed = cell_area / TARGET_UTILIZATION
    low, high = 100.0, 10000.0
    for _ in range(60):
        middle = (low + high) / 2
        if plan(middle).free_area() < needed:
            low = middle
        else:
            high = middle
    target_height = high
    height = snap(target_height, ROW_HEIGHT)
    limits = plan(height).misfits()
    while plan(height).misfits():
        height = round(height + ROW_HEIGHT, 3)
    layout = plan(height)

    # the core sits on the south margin of the pad ring, which is taller than
    # the core needs: the readout pads and the clock, reset, gate and ring pads
    # low on the east side carry the timed signals, and the free band above the
    # core joins the notch to the empty sites of the north and east sides
    margin = IO_OFFSET + PAD_DEPTH + CORE_MARGIN
    origin_x = snap_up(margin, SITE_WIDTH)
    origin_y = snap_up(margin, ROW_HEIGHT)
    ring_side = 2 * (IO_OFFSET + CORNER) + SITES_PER_SIDE * (PAD_WIDTH + PAD_GAP_MIN)
    die_w = math.ceil(max(ring_side, width + origin_x + margin))
    die_h = math.ceil(max(ring_side, height + origin_y + margin))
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

    logic_cells = sum(unit_count.values())
    if limits:
        binding = f"raised from {snap(target_height, ROW_HEIGHT)} um because " + " and ".join(limits)
    else:
        binding = "set by the utilization target"
    report = [
        f"cells {logic_cells} and {ties} ties, logic area {cell_area:.0f} um2 (scan flops, no synthesis buffers)",
        f"lanes {min(unit_count[n] for n in lanes)} to {max(unit_count[n] for n in lanes)} cells, "
        f"{min(unit_area[n] for n in lanes):.0f} to {max(unit_area[n] for n in lanes):.0f} um2 with ties",
        f"core width {width} um from the west arm ({west_arm:.2f} um at {1 - NOTCH_WIDTH:.2f} of the width)",
        f"core height {height} um {binding}",
        f"channel S {layout.lane_channel} um for lanes 0 to 3 ({sum(unit_area[f'lane{n}'] for n in range(4)):.0f} um2), "
        f"lane band {lane_band} um under B4 and B5",
        f"notch channel {layout.notch_channel():.2f} um, hub channel {layout.hub_channel:.2f} um between halos",
        f"core {width} x {height} um, die {die_w} x {die_h} um",
        f"free area {free:.0f} um2 of {width * height:.0f}, utilization {cell_area / free:.3f}",
    ]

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
        f"export READOUT_REGION = {' '.join(str(round(v, 3)) for v in readout)}",
        f"export TARGET_UTILIZATION = {TARGET_UTILIZATION}",
        f"export START_UTILIZATION = {cell_area / free:.3f}",
        f"export LANE_CHANNEL = {layout.lane_channel}",
        f"export NOTCH_CHANNEL_MIN = {NOTCH_CHANNEL_MIN}",
        f"export WEST_CHANNEL = {WEST_CHANNEL}",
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
