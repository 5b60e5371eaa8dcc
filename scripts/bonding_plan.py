import argparse
import csv
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path[:0] = [os.path.join(ROOT, "flow"), os.path.join(ROOT, "scripts")]

import check_pads  # noqa: E402
import floorplan  # noqa: E402

COLUMNS = ["side", "site", "instance", "cell", "net", "lead"]
PLAN_COLUMNS = ["lead", "side", "site", "instance", "cell", "net", "x_um", "y_um"]
SUPPLY_NETS = {cell: net for net, cell in check_pads.SUPPLY_CELLS.items()}
BOND_PREFIX = "IO_BOND_"

problems = []


def fail(message):
    print(f"FAIL bonding: {message}")
    sys.exit(1)


def pad_pin(cell):
    """The pin that reaches the outer edge of a pad cell, where its bond pad sits."""
    return SUPPLY_NETS[cell].lower() if cell in SUPPLY_NETS else "pad"


def touches(first, second):
    """True when two rectangles share an edge segment or overlap."""
    across = min(first.xMax(), second.xMax()) - max(first.xMin(), second.xMin())
    along = min(first.yMax(), second.yMax()) - max(first.yMin(), second.yMin())
    return across >= 0 and along >= 0 and max(across, along) > 0


def shapes(iterm):
    return [(layer.getName(), rect) for layer, rect in iterm.getGeometries()]


def site_boxes(die_w, die_h, bond_size):
    """Lower left corner of the pad and centre of the bond pad in every site, in um."""
    depth, inset = floorplan.PAD_DEPTH, floorplan.IO_OFFSET
    bond_inset = inset - bond_size / 2
    boxes = {}
    for side, starts in floorplan.pad_offsets(die_w, die_h).items():
        for index, start in enumerate(starts):
            along = start + floorplan.PAD_WIDTH / 2
            boxes[side, index + 1] = {
                "south": ((start, inset), (along, bond_inset)),
                "north": ((start, die_h - inset - depth), (along, die_h - bond_inset)),
                "west": ((inset, start), (bond_inset, along)),
                "east": ((die_w - inset - depth, start), (die_w - bond_inset, along)),
            }[side]
    return boxes


def settings_areas(path, names):
    """Rectangles of the floorplan settings in um, such as DIE_AREA."""
    with open(path) as source:
        text = source.read()
    areas = {}
    for name in names:
        match = re.search(rf"^export {name}\s*=\s*([\d.\s]+?)\s*$", text, re.M)
        if match is None:
            fail(f"no {name} in {path}")
        areas[name] = [float(value) for value in match.group(1).split()]
    return areas


def bond_pairs(pads, bonds):
    """The pad whose pad edge each bond pad touches, by geometry."""
    owners = {}
    for bond in bonds:
        bond_shapes = [shape for iterm in bond.getITerms() for shape in shapes(iterm)]
        bond_box = bond.getBBox()
        touched = []
        for pad in pads.values():
            if not touches(pad.getBBox(), bond_box):
                continue
            mterm = pad.getMaster().findMTerm(pad_pin(pad.getMaster().getName()))
            if mterm is None:
                continue
            pin_shapes = shapes(pad.getITerm(mterm))
            if any(layer == bond_layer and touches(rect, bond_rect)
                   for layer, rect in pin_shapes for bond_layer, bond_rect in bond_shapes):
                touched.append(pad.getName())
        name = bond.getName()
        if not touched:
            problems.append(f"bond pad {name} touches the pad edge of no pad")
            continue
        if len(touched) > 1:
            problems.append(f"bond pad {name} touches the pad edges of {', '.join(touched)}")
            continue
        owner = touched[0]
        if name.startswith(BOND_PREFIX) and name != BOND_PREFIX + owner:
            problems.append(f"bond pad {name} sits on the pad edge of {owner}")
        if owner in owners:
            problems.append(f"{owner} has two bond pads, {owners[owner].getName()} and {name}")
        owners[owner] = bond
    return owners


def net_name(iterm):
    return iterm.getNet().getName() if iterm is not None and iterm.getNet() is not None else ""


def plan_rows(block, rows, bond_master, settings):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    areas = {name: [round(value * dbu) for value in rect]
             for name, rect in settings_areas(settings, ("DIE_AREA", "CORE_AREA")).items()}
    if [die.xMin(), die.yMin(), die.xMax(), die.yMax()] != areas["DIE_AREA"]:
        problems.append(f"die area {die.xMin() / dbu} {die.yMin() / dbu} {die.xMax() / dbu} {die.yMax() / dbu} "
                        f"is not DIE_AREA of {settings}")
    core = block.getCoreArea()
    if [core.xMin(), core.yMin(), core.xMax(), core.yMax()] != areas["CORE_AREA"]:
        problems.append(f"core area is not CORE_AREA of {settings}")

    master = block.getDataBase().findMaster(bond_master)
    if master is None:
        fail(f"no master {bond_master} in the database")
    bond_size = master.getWidth() / dbu
    pads = {inst.getName(): inst for inst in block.getInsts()
            if inst.getMaster().getName().startswith("sg13g2_IOPad")}
    bonds = [inst for inst in block.getInsts() if inst.getMaster().getName() == bond_master]
    owners = bond_pairs(pads, bonds)
    boxes = site_boxes(die.xMax() / dbu, die.yMax() / dbu, bond_size)

    listed = {row["instance"] for row in rows if row["instance"]}
    for name in sorted(set(pads) - listed):
        problems.append(f"pad {name} is in the database but not in the pad list")

    plan = []
    for row in sorted(rows, key=lambda row: int(row["lead"])):
        side, site, name = row["side"], int(row["site"]), row["instance"]
        where = f"lead {row['lead']} ({side} site {site})"
        corner, centre = boxes[side, site]
        entry = {"lead": row["lead"], "side": side, "site": site, "instance": name, "cell": row["cell"], "net": ""}
        if not name:
            plan.append(dict(entry, x_um=centre[0], y_um=centre[1]))
            continue

        pad = pads.get(name)
        if pad is None or not pad.isPlaced():
            problems.append(f"{where}: {name} is not placed in the database")
            continue
        cell = pad.getMaster().getName()
        if cell != row["cell"]:
            problems.append(f"{where}: {name} is a {cell}, not a {row['cell']}")
        box = pad.getBBox()
        if [box.xMin(), box.yMin()] != [round(value * dbu) for value in corner]:
            problems.append(f"{where}: {name} is placed at ({box.xMin() / dbu:g}, {box.yMin() / dbu:g}), "
                            f"the pad list puts it at ({corner[0]:g}, {corner[1]:g})")

        mterm = pad.getMaster().findMTerm(pad_pin(cell))
        net = net_name(pad.getITerm(mterm)) if mterm is not None else ""
        if net != row["net"]:
            problems.append(f"{where}: {name} is on net '{net}', the pad list gives '{row['net']}'")
        entry["net"] = net

        bond = owners.get(name)
        if bond is None:
            problems.append(f"{where}: {name} has no bond pad on its pad edge")
            continue
        bond_net = net_name(bond.getITerms()[0]) if bond.getITerms() else ""
        if bond_net != net:
            problems.append(f"{where}: bond pad {bond.getName()} is on net '{bond_net}', its pad on '{net}'")
        bond_box = bond.getBBox()
        plan.append(dict(entry, x_um=(bond_box.xMin() + bond_box.xMax()) / 2 / dbu,
                         y_um=(bond_box.yMin() + bond_box.yMax()) / 2 / dbu))

    for owner, bond in owners.items():
        if owner not in listed:
            problems.append(f"bond pad {bond.getName()} sits on {owner}, which the pad list does not name")
    return plan


def write_csv(path, plan):
    with open(path, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(PLAN_COLUMNS)
        for row in plan:
            writer.writerow([row["lead"], row["side"], row["site"], row["instance"], row["cell"], row["net"],
                             f"{row['x_um']:.3f}", f"{row['y_um']:.3f}"])


def write_table(path, plan):
    header = ["Lead", "Side", "Site", "Instance", "Pad cell", "Net", "X (um)", "Y (um)"]
    cells = [[str(row["lead"]), row["side"], str(row["site"]), row["instance"] or "empty site", row["cell"],
              row["net"], f"{row['x_um']:.3f}", f"{row['y_um']:.3f}"] for row in plan]
    widths = [max(len(line[index]) for line in [header] + cells) for index in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(values):
        return ("   " + "  ".join(value.ljust(width) for value, width in zip(values, widths))).rstrip()

    text = [
        ".. generated by scripts/bonding_plan.py from the routed database, not to be edited by hand",
        "",
        ".. table:: Bond pads by lead",
        "",
        rule, line(header), rule,
        *[line(values) for values in cells],
        rule,
        "",
    ]
    with open(path, "w") as out:
        out.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True, help="folder of the bonding plan CSV")
    parser.add_argument("--pads", default=os.path.join(ROOT, "flow/pads/pads.csv"))
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow/floorplan.mk"))
    parser.add_argument("--table", default=os.path.join(ROOT, "doc/bonding_table.rst"))
    parser.add_argument("--bond-master", default="bondpad_70x70")
    args = parser.parse_args()

    for path in (args.odb, args.pads, args.settings):
        if not os.path.isfile(path):
            fail(f"{path} not found")

    # the pad list, read as the floorplan reads it and held to the pad rules
    with open(args.pads) as table:
        header = next(csv.reader(table), [])
    if header != COLUMNS:
        fail(f"{args.pads} has the columns {header}, not {COLUMNS}")
    try:
        rows = floorplan.pad_rows(args.pads)
        check_pads.check_list(rows)
    except (SystemExit, ValueError) as error:
        fail(f"{args.pads} does not parse ({error})")
    problems.extend(f"pad list: {problem}" for problem in check_pads.problems)

    import odb

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None or db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{args.odb} holds no block")
    plan = plan_rows(db.getChip().getBlock(), rows, args.bond_master, args.settings)

    if len(plan) != len(rows) and not problems:
        problems.append(f"{len(plan)} sites planned of {len(rows)}")
    if problems:
        for problem in problems:
            print(f"FAIL bonding: {problem}")
        print(f"FAIL bonding: {len(problems)} problems in {args.odb} against {args.pads}, nothing written")
        sys.exit(1)

    os.makedirs(args.out, exist_ok=True)
    csv_path = os.path.join(args.out, "bonding_plan.csv")
    write_csv(csv_path, plan)
    write_table(args.table, plan)
    bonded = sum(1 for row in plan if row["instance"])
    print(f"PASS bonding: {bonded} pads on their listed sites and nets, each with one bond pad on its pad edge, "
          f"{len(plan) - bonded} empty sites; wrote {csv_path} and {os.path.relpath(args.table, ROOT)}")


if __name__ == "__main__":
    main()
