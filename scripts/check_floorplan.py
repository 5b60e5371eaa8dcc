"""Hold a placed jinhua_corr database to its floorplan and scan targets.

openroad -python -no_splash -exit scripts/check_floorplan.py --odb 3_place.odb [--start-odb 2_floorplan.odb]
    [--routed-odb 6_final.odb] [--def FILE --lef FILE ...] --min-layer Metal2 --max-layer Metal5
openroad -python -no_splash -exit scripts/check_floorplan.py --global-placement 3_3_place_gp.odb ...

With --start-odb alone, only the floorplan is held: utilization, core, SRAMs and pads.
Checks that the given databases cannot judge are printed as LEFT, with the database that can.
"""

import argparse
import collections
import csv
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# the edge that holds each SRAM's pins, after placement
PIN_EDGE = {
    "B0": "north", "B1": "north",
    "B2": "south", "B3": "south",
    "B6": "north", "B7": "north",
    "B4": "south", "B5": "south",
    "H0": "north", "H1": "south",
}
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHAINS = 2
UTILIZATION_TOLERANCE = 0.02
PLACED_UTILIZATION_MAX = 0.65
FLOPS = ("sg13g2_dfrbp_", "sg13g2_dfrbpq_")
SCAN_FLOPS = ("sg13g2_sdfrbp_", "sg13g2_sdfrbpq_", "sg13g2_sdfbbp_")

failures = []
left = []


def check(ok, message):
    print(("PASS " if ok else "FAIL ") + message)
    if not ok:
        failures.append(message)


def leave(message, reason):
    print(f"LEFT {message}: {reason}")
    left.append(message)


def read_settings(path):
    settings = {}
    with open(path) as fp:
        for line in fp:
            match = re.match(r"export\s+(\w+)\s*=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def load(path, lefs, def_path):
    for name in [def_path or path, *lefs]:
        if not os.path.exists(name):
            sys.exit(f"FAIL {name} not found")
    db = odb.dbDatabase.create()
    if def_path:
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), def_path)
    else:
        odb.read_db(db, path)
    return db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def intersects(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def union_area(rects):
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            low = low if top is None else max(low, top)
            if high > low:
                covered += high - low
                top = high
        area += covered * (right - left)
    return area


def macro_slot(inst):
    name = inst.getName()
    master = inst.getMaster().getName()
    if master.startswith("RM_IHPSG13_2P"):
        match = re.search(r"g_lane\\?\[(\d+)\\?\]", name)
        return f"B{match.group(1)}" if match else None
    if master.startswith("RM_IHPSG13_1P"):
        match = re.search(r"\.u_h([01])\.", name)
        return f"H{match.group(1)}" if match else None
    return None


def is_macro(inst):
    return inst.getMaster().getType() == "BLOCK"


def is_pad(inst):
    return inst.getMaster().getType().startswith("PAD") or inst.getMaster().getType() == "COVER"


def standard_cells(block):
    return [i for i in block.getInsts() if i.getMaster().getType().startswith("CORE")]


def keepout_rects(block, settings):
    dbu = block.getDbUnitsPerMicron()
    core = rect(block.getCoreArea())
    notch = tuple(round(float(v) * dbu) for v in settings["NOTCH_AREA"].split())
    halo = round(float(settings["MACRO_HALO"]) * dbu)
    rects = [notch]
    for inst in block.getInsts():
        if is_macro(inst):
            x1, y1, x2, y2 = rect(inst.getBBox())
            rects.append((max(core[0], x1 - halo), max(core[1], y1 - halo),
                          min(core[2], x2 + halo), min(core[3], y2 + halo)))
    return notch, rects


def utilization(block, settings):
    core = rect(block.getCoreArea())
    _, rects = keepout_rects(block, settings)
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(rects)
    area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in standard_cells(block))
    return area / free


def pin_edge(inst):
    """Edge of the placed macro that its signal pins lie on."""
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    flips = {"R0": {}, "MX": {"south": "north", "north": "south"}, "MY": {"west": "east", "east": "west"},
             "R180": {"south": "north", "north": "south", "west": "east", "east": "west"}}
    flip = flips.get(inst.getOrient())
    if flip is None:
        return {"rotated"}
    edges = set()
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                if shape.yMin() == 0:
                    edge = "south"
                elif shape.yMax() == height:
                    edge = "north"
                elif shape.xMin() == 0:
                    edge = "west"
                elif shape.xMax() == width:
                    edge = "east"
                else:
                    edge = "inside"
                edges.add(flip.get(edge, edge))
    return edges


def check_macros(block, settings):
    dbu = block.getDbUnitsPerMicron()
    core = rect(block.getCoreArea())
    macros = [i for i in block.getInsts() if is_macro(i)]
    slots = {}
    for inst in macros:
        slot = macro_slot(inst)
        check(slot is not None and slot not in slots, f"SRAM {inst.getName()} matches slot {slot}")
        slots[slot] = inst
    check(sorted(slots) == sorted(PIN_EDGE), f"ten SRAMs in slots {sorted(PIN_EDGE)}")
    for slot, inst in sorted(slots.items()):
        box = rect(inst.getBBox())
        orient = inst.getOrient()
        check(orient in ("R0", "MX"), f"{slot} orientation {orient} is R0 or MX")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED"), f"{slot} placement is fixed")
        check(core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3],
              f"{slot} lies inside the core")
        check(all(v % 5 == 0 for v in box) if dbu == 1000 else True, f"{slot} on the 5 nm grid")
        edges = pin_edge(inst)
        check(edges == {PIN_EDGE.get(slot)}, f"{slot} pins on the {PIN_EDGE.get(slot)} edge (found {sorted(edges)})")
    overlaps = []
    names = sorted(slots)
    for a in range(len(names)):
        for b in range(a + 1, len(names)):
            if intersects(rect(slots[names[a]].getBBox()), rect(slots[names[b]].getBBox())):
                overlaps.append(f"{names[a]} {names[b]}")
    for inst in block.getInsts():
        if is_pad(inst):
            for slot, macro in slots.items():
                if intersects(rect(inst.getBBox()), rect(macro.getBBox())):
                    overlaps.append(f"{slot} {inst.getName()}")
    check(not overlaps, f"SRAMs overlap nothing ({', '.join(overlaps) or 'none'})")

    # two columns of four bank rows, the even lanes on the west edge and the odd on the east
    dbu_um = 1.0 / dbu
    notch = [round(float(v) * dbu) for v in settings["NOTCH_AREA"].split()]
    halo = float(settings["MACRO_HALO"])
    columns = {"west": ("B0", "B2", "B6", "B4"), "east": ("B1", "B3", "B7", "B5")}
    if set(columns["west"] + columns["east"]) <= set(slots):
        check(all(slots[s].getBBox().xMin() == core[0] for s in columns["west"]), "B0, B2, B6, B4 on the west core edge")
        check(all(slots[s].getBBox().xMax() == core[2] for s in columns["east"]), "B1, B3, B7, B5 on the east core edge")
        for west, east in zip(columns["west"], columns["east"]):
            check(slots[west].getBBox().yMin() == slots[east].getBBox().yMin(), f"{west} and {east} in one row")
        gap = (slots["B1"].getBBox().xMin() - slots["B0"].getBBox().xMax()) * dbu_um - 2 * halo
        need = float(settings["GAP_MIN"])
        check(gap >= need - 1e-3, f"gap between the bank columns is {gap:.2f} um outside the halos (at least {need:g})")

        bottom = lambda s: slots[s].getBBox().yMin() * dbu_um
        top = lambda s: slots[s].getBBox().yMax() * dbu_um
        strip = float(settings["READOUT_STRIP"])
        check(abs(bottom("B0") - core[1] * dbu_um - strip) <= 0.01,
              f"B0 and B1 {bottom('B0') - core[1] * dbu_um:.2f} um above the south core edge (readout strip {strip:g})")
        channel_s, channel_n = (float(v) for v in settings["LANE_CHANNELS"].split())
        check(abs(bottom("B2") - top("B0") - channel_s) <= 0.01,
              f"lane channel S is {bottom('B2') - top('B0'):.2f} um (sized {channel_s:g} for lanes 0 to 3)")
        check(0 <= bottom("B6") - top("B2") <= halo, f"B6, B7 back to back with B2, B3 ({bottom('B6') - top('B2'):.2f} um apart)")
        check(abs(bottom("B4") - top("B6") - channel_n) <= 0.01,
              f"lane channel N is {bottom('B4') - top('B6'):.2f} um (sized {channel_n:g} for lanes 4 to 7)")
        check(slots["B5"].getBBox().yMax() <= notch[1], "B4 and B5 end below the notch")
    for slot in ("H0", "H1"):
        if slot in slots:
            box = slots[slot].getBBox()
            check(box.xMax() + round(halo * dbu) <= notch[0] and box.yMin() >= notch[1],
                  f"{slot} in the west arm, west of the notch and above the bank rows")
    if "H1" in slots:
        check(slots["H1"].getBBox().yMax() == core[3], "H1 on the north core edge")
    return slots


def check_core(block, settings):
    dbu = block.getDbUnitsPerMicron()
    core = rect(block.getCoreArea())
    die = rect(block.getDieArea())
    want_core = tuple(round(float(v) * dbu) for v in settings["CORE_AREA"].split())
    want_die = tuple(round(float(v) * dbu) for v in settings["DIE_AREA"].split())
    check(core == want_core, f"core {um(block, core[2] - core[0]):.2f} x {um(block, core[3] - core[1]):.2f} um "
          f"as the floorplan settings give")
    check(die == want_die, f"die {um(block, die[2] - die[0]):.0f} x {um(block, die[3] - die[1]):.0f} um "
          f"as the floorplan settings give")


def check_readout(block, settings, legal):
    """The divider, its buffer, the output registers and the rd_clk delay cells inside the readout fence."""
    dbu = block.getDbUnitsPerMicron()
    fence = tuple(round(float(v) * dbu) for v in settings["READOUT_REGION"].split())
    buffer = block.findInst("u_core.u_readout.u_rd_div_buf")
    pad = block.findInst("u_pad_rd_clk")
    if buffer is None or pad is None:
        check(False, "u_core.u_readout.u_rd_div_buf and u_pad_rd_clk exist")
        return
    divider = block.findInst(buffered_source(buffer.findITerm("A")) or "")
    members = [buffer] + ([divider] if divider else [])
    registers = []
    delays = []
    for iterm in buffer.findITerm("X").getNet().getITerms():
        inst = iterm.getInst()
        if iterm.isOutputSignal() or inst.getName() == pad.getName():
            continue
        while inst.isDoNotTouch() and inst.getName() != pad.getName():
            delays.append(inst)
            loads = [l.getInst() for l in inst.findITerm("X").getNet().getITerms() if not l.isOutputSignal()]
            inst = loads[0]
        if inst.getName() == pad.getName():
            continue
        members.append(inst)
        out = inst.findITerm("Y")
        muxes = [l.getInst() for l in out.getNet().getITerms() if not l.isOutputSignal()] if out and out.getNet() else []
        for mux in muxes:
            members.append(mux)
            mux_out = mux.findITerm("X")
            if mux.getMaster().getName().startswith("sg13g2_mux2_") and mux_out.getNet() is not None:
                registers += [l.getInst() for l in mux_out.getNet().getITerms() if not l.isOutputSignal()]
    members += registers + delays
    outside = [i.getName() for i in members
               if not (fence[0] <= i.getBBox().xMin() and i.getBBox().xMax() <= fence[2]
                       and fence[1] <= i.getBBox().yMin() and i.getBBox().yMax() <= fence[3])]
    check(len(registers) == 10 and all(r.getMaster().getName().startswith(FLOPS + SCAN_FLOPS) for r in registers),
          f"rd_div clocks the ten output registers through an inverter and the test clock muxes ({len(registers)} found)")
    message = f"divider, rd_div branch, output registers and {len(delays)} rd_clk delay cells inside the readout fence"
    if not legal:
        leave(message, "the fence is made before repair and legalized in detailed placement (3_place.odb)")
        return
    check(not outside, f"{message} ({len(outside)} outside{': ' + outside[0] if outside else ''})")


def regions(block, settings):
    dbu = block.getDbUnitsPerMicron()
    values = settings["REGIONS"].split()
    return [(values[i], tuple(round(float(v) * dbu) for v in values[i + 1:i + 5])) for i in range(0, len(values), 5)]


def region_report(block, settings):
    """Cell area over free area in each region, cells counted by their centres."""
    _, rects = keepout_rects(block, settings)
    free = collections.Counter()
    area = collections.Counter()
    boxes = regions(block, settings)
    for name, box in boxes:
        clipped = [(max(r[0], box[0]), max(r[1], box[1]), min(r[2], box[2]), min(r[3], box[3])) for r in rects]
        clipped = [r for r in clipped if r[0] < r[2] and r[1] < r[3]]
        free[name] += (box[2] - box[0]) * (box[3] - box[1]) - union_area(clipped)
    for inst in standard_cells(block):
        x1, y1, x2, y2 = rect(inst.getBBox())
        x, y = (x1 + x2) // 2, (y1 + y2) // 2
        for name, box in boxes:
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                area[name] += inst.getMaster().getWidth() * inst.getMaster().getHeight()
                break
    scale = block.getDbUnitsPerMicron() ** 2
    for name in dict.fromkeys(name for name, _ in boxes):
        print(f"REGION {name}: {area[name] / scale:.0f} um2 of cells in {free[name] / scale:.0f} um2 free, "
              f"utilization {area[name] / free[name]:.3f}")


def check_keepouts(block, settings, legal):
    notch, rects = keepout_rects(block, settings)
    if legal:
        cells = standard_cells(block)
        in_notch = [i.getName() for i in cells if intersects(rect(i.getBBox()), notch)]
        check(not in_notch, f"no cell in the notch ({len(in_notch)} found{': ' + in_notch[0] if in_notch else ''})")
        in_halo = [i.getName() for i in cells if any(intersects(rect(i.getBBox()), r) for r in rects[1:])]
        check(not in_halo, f"no cell in an SRAM halo ({len(in_halo)} found{': ' + in_halo[0] if in_halo else ''})")
    else:
        reason = "global placement only spreads cells, and detailed placement legalizes them (3_place.odb)"
        leave("no cell in the notch", reason)
        leave("no cell in an SRAM halo", reason)

    straps = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if intersects(rect(box), notch):
                    straps.append(f"{net.getName()} {box.getTechLayer().getName() if not box.isVia() else 'via'}")
    check(not straps, f"no supply strap in the notch ({len(straps)} found{': ' + straps[0] if straps else ''})")

    blocked = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if rect(box) == notch and box.getTechLayer() is not None:
            blocked.add(box.getTechLayer().getName())
    need = set(ROUTING_LAYERS) | {"TopMetal1", "TopMetal2"}
    check(need <= blocked, f"routing blockages over the notch on {sorted(need)} (found {sorted(blocked)})")


def pad_side(block, inst):
    """The side of the die that a pad row cell is nearest to."""
    die = rect(block.getDieArea())
    box = rect(inst.getBBox())
    gaps = {"south": box[1] - die[1], "north": die[3] - box[3], "west": box[0] - die[0], "east": die[2] - box[2]}
    return min(gaps, key=gaps.get)


def check_pads(block, pads_csv):
    with open(pads_csv) as table:
        rows = list(csv.DictReader(table))
    check(len(rows) == 72 and sorted(int(r["lead"]) for r in rows) == list(range(1, 73)), "72 sites with leads 1 to 72")

    # leads run counterclockwise from the north end of the west side
    order = []
    for side, reverse in (("west", True), ("south", False), ("east", False), ("north", True)):
        order += sorted((r for r in rows if r["side"] == side), key=lambda r: int(r["site"]), reverse=reverse)
    check([int(r["lead"]) for r in order] == list(range(1, 73)), "leads counterclockwise from the north end of the west side")

    ring = [i for i in block.getInsts() if i.getMaster().getName().startswith("sg13g2_IOPad")]
    listed = {r["instance"] for r in rows if r["instance"]}
    check({i.getName() for i in ring} == listed, f"pad instances match the pad list ({len(ring)} placed, {len(listed)} listed)")
    fillers = [i for i in block.getInsts() if i.getMaster().getName().startswith("sg13g2_Filler")]

    for side in ("west", "south", "east", "north"):
        entries = sorted((r for r in rows if r["side"] == side and r["instance"]), key=lambda r: int(r["site"]))
        placed = []
        problems = []
        for row in entries:
            inst = block.findInst(row["instance"])
            if inst is None:
                problems.append(f"{row['instance']} missing")
                continue
            if inst.getMaster().getName() != row["cell"]:
                problems.append(f"{row['instance']} is a {inst.getMaster().getName()}")
            if pad_side(block, inst) != side:
                problems.append(f"{row['instance']} on the {pad_side(block, inst)} side")
            if row["net"] not in ("VDD", "VSS", "IOVDD", "IOVSS"):
                pad_pin = inst.findITerm("pad")
                net = pad_pin.getNet() if pad_pin else None
                if net is None or net.getName() != row["net"]:
                    problems.append(f"{row['instance']} pad pin not on {row['net']}")
            bond = block.findInst(f"IO_BOND_{row['instance']}")
            if bond is None or not bond.isPlaced():
                problems.append(f"{row['instance']} has no bond pad")
            placed.append(inst)
        check(not problems, f"{side} pads: cells, nets and bond pads as listed ({'; '.join(problems) or len(placed)})")
        along = (lambda i: i.getBBox().xMin()) if side in ("south", "north") else (lambda i: i.getBBox().yMin())
        actual = [i.getName() for i in sorted(placed, key=along)]
        check(actual == [i.getName() for i in placed], f"{side} pads in pad-list order")

        # every gap between neighbouring pads is closed by fillers
        spans = sorted((along(i), along(i) + (i.getBBox().getDX() if side in ("south", "north") else i.getBBox().getDY()))
                       for i in placed)
        side_fill = [f for f in fillers if pad_side(block, f) == side]
        open_gaps = []
        for (a_low, a_high), (b_low, _) in zip(spans, spans[1:]):
            gap = b_low - a_high
            filled = sum((f.getBBox().getDX() if side in ("south", "north") else f.getBBox().getDY())
                         for f in side_fill if a_high <= along(f) < b_low)
            if gap <= 0 or filled != gap:
                open_gaps.append(f"{um(block, a_high):.1f}")
        check(not open_gaps, f"{side} pads apart, with fillers in every gap ({', '.join(open_gaps) or 'all filled'})")


drivers = {}


def driver(net):
    # the shift clock net reaches thousands of flops, so each net is searched once
    key = (net.getBlock().getDb().getId(), net.getId())
    if key not in drivers:
        drivers[key] = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
    return drivers[key]


def clock_source(block, iterm, test_mode_pad, depth=0):
    """Source of a clock pin in shift mode and the inversions on the way."""
    inversions = 0
    for _ in range(64):
        net = iterm.getNet()
        source = driver(net) if net else None
        if source is None:
            return None, inversions
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            iterm = inst.findITerm("A")
        elif master.startswith("sg13g2_inv_"):
            iterm = inst.findITerm("A")
            inversions += 1
        elif master in ("sg13g2_slgcp_1", "sg13g2_lgcp_1"):
            iterm = inst.findITerm("CLK")
        elif master.startswith("sg13g2_mux2_") and depth == 0:
            select, _ = clock_source(block, inst.findITerm("S"), test_mode_pad, 1)
            if select is None or select.getName() != test_mode_pad:
                return inst, inversions
            iterm = inst.findITerm("A1")
        else:
            return inst, inversions
    return None, inversions


def buffered_source(iterm):
    """Instance that drives a pin, looking back through buffers."""
    for _ in range(64):
        net = iterm.getNet()
        source = driver(net) if net else None
        if source is None:
            return None
        inst = source.getInst()
        if not inst.getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            return inst.getName()
        iterm = inst.findITerm("A")
    return None


def sinks_through_buffers(net):
    """Loads of a net, looking through buffers and inverters that repair added."""
    loads = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            if iterm.isOutputSignal() or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")):
                out = inst.findITerm("X") or inst.findITerm("Y")
                if out is not None and out.getNet() is not None:
                    pending.append(out.getNet())
            else:
                loads.append(iterm)
    return loads


def reaches_pad(iterm, pad):
    """The pad's c2p pin, directly or through the gate that holds scan_out low outside test mode."""
    inst = iterm.getInst()
    if inst.getName() == pad.getName():
        return iterm.getMTerm().getName() == "c2p"
    if inst.getMaster().getName().startswith("sg13g2_and2_") and iterm.getMTerm().getName() == "A":
        out = inst.findITerm("X").getNet()
        return out is not None and any(l.getInst().getName() == pad.getName() for l in sinks_through_buffers(out))
    return False


def check_scan(block):
    flops = [i for i in block.getInsts() if i.getMaster().getName().startswith(FLOPS + SCAN_FLOPS)]
    off_clk = []
    for inst in flops:
        source, _ = clock_source(block, inst.findITerm("CLK"), "u_pad_test_mode")
        if source is None or source.getName() != "u_pad_clk":
            off_clk.append(inst.getName())
    check(not off_clk, f"every flop takes clk in shift mode ({len(off_clk)} do not{': ' + off_clk[0] if off_clk else ''})")
    plain = [i.getName() for i in flops if not i.getMaster().getName().startswith(SCAN_FLOPS)]
    check(not plain, f"every flop is a scan flop ({len(plain)} plain{': ' + plain[0] if plain else ''})")

    chained = set()
    lengths = []
    for chain in range(CHAINS):
        pad_in = block.findInst(f"u_pad_scan_in{chain}")
        pad_out = block.findInst(f"u_pad_scan_out{chain}")
        if pad_in is None or pad_out is None or pad_in.findITerm("p2c").getNet() is None:
            check(False, f"scan chain {chain} has its pads")
            continue
        net = pad_in.findITerm("p2c").getNet()
        members = []
        ended = False
        while len(members) <= len(flops):
            loads = sinks_through_buffers(net)
            scan_loads = [l for l in loads if l.getMTerm().getName() == "SCD"]
            if any(reaches_pad(l, pad_out) for l in loads):
                ended = True
                break
            if len(scan_loads) != 1:
                break
            inst = scan_loads[0].getInst()
            if inst.getName() in chained:
                break
            members.append(inst)
            chained.add(inst.getName())
            net = inst.findITerm("Q").getNet()
            if net is None:
                break
        check(ended, f"scan chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] ({len(members)} flops)")
        if members:
            tail = members[-1].getName()
            check(not re.search(r"\.stage1(\\?\[\d+\\?\])?\$", tail), f"scan chain {chain} ends on {tail}, no synchronizer first stage")
            enable = {buffered_source(m.findITerm("SCE")) for m in members}
            check(enable == {"u_pad_scan_en"}, f"scan chain {chain} enabled from scan_en (found {sorted(map(str, enable))})")
        lengths.append(len(members))
    missing = [i.getName() for i in flops if i.getName() not in chained]
    check(not missing, f"every flop is in a chain ({len(missing)} left out{': ' + missing[0] if missing else ''})")
    if len(lengths) == CHAINS:
        spread = max(lengths) - min(lengths)
        check(spread <= max(1, sum(lengths) // 100), f"chains balanced: {lengths}")
    return lengths


def check_layers(min_layer, max_layer):
    check(min_layer in ROUTING_LAYERS and max_layer in ROUTING_LAYERS
          and ROUTING_LAYERS.index(min_layer) <= ROUTING_LAYERS.index(max_layer),
          f"signal routing layers {min_layer} to {max_layer} within Metal1 to Metal5")


def check_wiring(block, settings):
    notch, _ = keepout_rects(block, settings)
    wired = 0
    in_notch = set()
    above = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        wired += 1
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    layers = [via.getBottomLayer(), via.getTopLayer()]
                else:
                    layers = [shape.getTechLayer()]
                if any(layer is not None and layer.getType() == "ROUTING" and layer.getName() not in ROUTING_LAYERS
                       for layer in layers):
                    above.add(net.getName())
                if intersects((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), notch):
                    in_notch.add(net.getName())

    # a database without routes would pass both checks below
    check(wired > 0, f"routed database holds signal wiring ({wired} nets)")
    check(not in_notch, f"no signal wire in the notch ({len(in_notch)} nets{': ' + min(in_notch) if in_notch else ''})")
    check(not above, f"no signal wire above Metal5 ({len(above)} nets{': ' + min(above) if above else ''})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb")
    parser.add_argument("--global-placement", metavar="ODB")
    parser.add_argument("--routed-odb")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--start-odb")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow/floorplan.mk"))
    parser.add_argument("--pads", default=os.path.join(ROOT, "flow/pads/pads.csv"))
    parser.add_argument("--min-layer", required=True)
    parser.add_argument("--max-layer", required=True)
    args = parser.parse_args()
    placements = [value for value in (args.odb, args.global_placement, args.def_path) if value]
    if len(placements) > 1:
        sys.exit("give one of --odb, --global-placement and --def")
    if not placements and not args.start_odb:
        sys.exit("give --odb, --global-placement, --def or --start-odb")

    settings = read_settings(args.settings)
    target = float(settings["TARGET_UTILIZATION"])
    if args.start_odb:
        start_block = load(args.start_odb, [], None)
        start = utilization(start_block, settings)
        check(abs(start - target) <= UTILIZATION_TOLERANCE + 1e-9,
              f"starting utilization {start:.3f} in the area left by SRAMs, halos and the notch "
              f"(target {target} within {UTILIZATION_TOLERANCE})")
        if not placements:
            check_core(start_block, settings)
            check_macros(start_block, settings)
            check_pads(start_block, args.pads)
            print(f"{len(failures)} failed" if failures else "floorplan checks passed")
            sys.exit(1 if failures else 0)

    # the chains are stitched right after global placement, so only legal positions and the
    # cells that repair adds wait for the placed database
    legal = not args.global_placement
    block = load(args.global_placement or args.odb, args.lef, args.def_path)
    placed = utilization(block, settings)
    if legal:
        check(placed <= PLACED_UTILIZATION_MAX, f"placed utilization {placed:.3f} (at most {PLACED_UTILIZATION_MAX})")
    else:
        check(placed <= PLACED_UTILIZATION_MAX,
              f"utilization after global placement {placed:.3f}, before repair (at most {PLACED_UTILIZATION_MAX})")
        leave(f"placed utilization (at most {PLACED_UTILIZATION_MAX})",
              "repair after global placement adds buffers (3_place.odb)")

    check_core(block, settings)
    check_macros(block, settings)
    region_report(block, settings)
    check_keepouts(block, settings, legal)
    check_readout(block, settings, legal)
    check_pads(block, args.pads)
    lengths = check_scan(block)
    check_layers(args.min_layer, args.max_layer)
    if args.routed_odb:
        check_wiring(load(args.routed_odb, [], None), settings)
    else:
        reason = "signal wiring exists only after routing (6_final.odb)"
        leave("no signal wire in the notch", reason)
        leave("no signal wire above Metal5", reason)

    print(f"scan chains {lengths}")
    if failures:
        print(f"{len(failures)} failed")
    else:
        print("floorplan checks passed" + (f", {len(left)} left to later databases" if left else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
