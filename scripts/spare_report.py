import argparse
import collections
import math
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_names  # noqa: E402

RESULTS = os.path.join(spare_names.ROOT, "build/flow/results/ihp-sg13g2/jinhua_corr/base")
REACH = 200.0


def centre(inst, dbu):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def domain_name(source):
    """A clock pad is named after its port."""
    for iterm in source.getITerms() if source.getMaster().getType().startswith("PAD") else []:
        net = iterm.getNet()
        if net is not None and net.getSigType() not in ("POWER", "GROUND") and net.getBTerms():
            return net.getBTerms()[0].getName()
    for iterm in source.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet().getName()
    return source.getName()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=os.path.join(RESULTS, "3_place.odb"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--boxes", help="file for each placed cluster's box in um, for a picture")
    args = parser.parse_args()

    if not os.path.exists(args.odb):
        print(f"FAIL spare-report: {args.odb} not found")
        sys.exit(1)
    try:
        rtl = spare_names.parse()
    except (spare_names.RtlError, OSError) as error:
        print(f"FAIL spare-report: {error}")
        sys.exit(1)

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    problems = []
    lines = [f"spare report of {args.odb}", ""]

    # clusters and their places
    lines += ["cluster          x um      y um  cells  placed  used", ""]
    types = collections.Counter()
    spare_flops = []
    boxes = []
    used = []
    for cluster in rtl["clusters"]:
        insts = [(cell, block.findInst(f"{cluster['path']}.{cell['name']}")) for cell in cluster["cells"]]
        found = [inst for _, inst in insts if inst is not None]
        placed = [inst for inst in found if inst.isPlaced()]
        types.update(inst.getMaster().getName() for inst in found)
        used += [(cluster, cell, inst) for cell, inst in insts if cell["used"]]
        spare_flops += [inst for cell, inst in insts
                        if inst is not None and inst.isPlaced() and not cell["used"] and spare_names.is_register(inst)]
        count = sum(cell["used"] for cell in cluster["cells"])
        if placed:
            points = [centre(inst, dbu) for inst in placed]
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
            lines.append(f"{cluster['name']:<14} {x:>7.1f}  {y:>8.1f}  {len(found):>5}  {len(placed):>6}  {count:>4}")
            edges = [inst.getBBox() for inst in placed]
            boxes.append((min(box.xMin() for box in edges) / dbu, min(box.yMin() for box in edges) / dbu,
                          max(box.xMax() for box in edges) / dbu, max(box.yMax() for box in edges) / dbu))
        else:
            lines.append(f"{cluster['name']:<14} {'-':>7}  {'-':>8}  {len(found):>5}  {0:>6}  {count:>4}")
        if len(placed) != len(cluster["cells"]):
            problems.append(f"{cluster['name']} has {len(placed)} of {len(cluster['cells'])} cells placed")
    for revision in rtl["revisions"]:
        insts = [block.findInst(f"{revision['path']}.{cell['name']}") for cell in revision["cells"]]
        types.update(inst.getMaster().getName() for inst in insts if inst is not None)

    # cells by type
    lines += ["", "cells by type, clusters and revision cells", ""]
    lines += [f"{master:<18} {count:>5}" for master, count in sorted(types.items())]
    lines.append(f"{'total':<18} {sum(types.values()):>5}")

    # used cells and their pins
    lines += ["", "used cells", "", "cluster         cell      kind   pin  net", ""]
    for cluster, cell, inst in used:
        if inst is None:
            lines.append(f"{cluster['name']:<14}  {cell['name']:<8}  {spare_names.kind(cell['master']):<5}  absent")
            problems.append(f"used cell {cluster['path']}.{cell['name']} absent")
            continue
        for pin, entry in cell["pins"].items():
            iterm = inst.findITerm(pin)
            if not (entry["used"] or entry["tie"] and iterm is not None and not iterm.isOutputSignal()):
                continue
            net = iterm.getNet() if iterm is not None else None
            lines.append(f"{cluster['name']:<14}  {cell['name']:<8}  {spare_names.kind(cell['master']):<5}  "
                         f"{pin:<3}  {net.getName() if net else '-'}")
    if not used:
        lines.append("none")

    # spares left of each kind, as unused of held
    kinds = sorted({spare_names.kind(cell["master"]) for cell in rtl["cluster_cells"]
                    if cell["master"] not in spare_names.TIES})
    lines += ["", "spares left of each kind per cluster, unused of held", ""]
    lines.append(f"{'cluster':<14}" + "".join(f"{name:>7}" for name in kinds))
    lines.append("")
    left_total = collections.Counter()
    held_total = collections.Counter()
    for cluster in rtl["clusters"]:
        held = collections.Counter(spare_names.kind(cell["master"]) for cell in cluster["cells"])
        left = collections.Counter(spare_names.kind(cell["master"]) for cell in cluster["cells"] if not cell["used"])
        left_total.update(left)
        held_total.update(held)
        lines.append(f"{cluster['name']:<14}" + "".join(f"{f'{left[name]}/{held[name]}':>7}" for name in kinds))
    lines.append(f"{'total':<14}" + "".join(f"{f'{left_total[name]}/{held_total[name]}':>7}" for name in kinds))

    # registers by clock source
    registers = collections.defaultdict(list)
    divided = collections.Counter()
    untraced = []
    unplaced = []
    for inst in block.getInsts():
        if not spare_names.is_register(inst):
            continue
        if not inst.isPlaced():
            unplaced.append(inst.getName())
            continue
        source = spare_names.clock_source(inst.findITerm("CLK"))
        if source is None:
            untraced.append(inst.getName())
        elif spare_names.is_register(source):
            # the readout's output stage runs on the divider's output, which gets no spare
            divided[source.getName()] += 1
        else:
            registers[domain_name(source)].append(inst)
    spares_by_domain = collections.defaultdict(list)
    for inst in spare_flops:
        source = spare_names.clock_source(inst.findITerm("CLK"))
        if source is not None and not spare_names.is_register(source):
            spares_by_domain[domain_name(source)].append(inst)

    # farthest register from an unused spare flip-flop of its clock, by the straight-line
    # distance between cell centres; the Manhattan distance, which a new wire runs,
    # is given beside it
    lines += ["", f"farthest register from an unused spare flip-flop of its clock (straight line between "
                  f"cell centres, rule {REACH:.0f} um)", ""]
    for domain, members in sorted(registers.items(), key=lambda item: -len(item[1])):
        spares = [centre(inst, dbu) for inst in spares_by_domain.get(domain, [])]
        lines.append(f"clock {domain}: {len(members)} registers, {len(spares)} unused spare flip-flops")
        if not spares:
            lines.append("  no unused spare flip-flop on this clock: FAIL")
            problems.append(f"no unused spare flip-flop on {domain}")
            continue
        farthest, distance, manhattan = None, -1.0, 0.0
        beyond = 0
        for inst in members:
            x, y = centre(inst, dbu)
            nearest = min(math.hypot(x - sx, y - sy) for sx, sy in spares)
            manhattan = max(manhattan, min(abs(x - sx) + abs(y - sy) for sx, sy in spares))
            beyond += nearest > REACH
            if nearest > distance:
                farthest, distance = inst, nearest
        x, y = centre(farthest, dbu)
        verdict = "pass" if distance <= REACH else f"FAIL, {beyond} registers beyond {REACH:.0f} um"
        lines.append(f"  farthest {farthest.getName()} at ({x:.1f}, {y:.1f}) um, {distance:.1f} um: {verdict}")
        lines.append(f"  largest Manhattan distance {manhattan:.1f} um")
        if distance > REACH:
            problems.append(f"{farthest.getName()} on {domain} is {distance:.1f} um from an unused spare flip-flop")
    for domain in sorted(set(spares_by_domain) - set(registers)):
        problems.append(f"spare flip-flops on {domain}, which clocks no other register")

    lines.append("")
    for source, count in sorted(divided.items()):
        lines.append(f"excluded: {count} registers on the divided clock from {source}")
    if untraced:
        lines.append(f"clock not traced to a source: {len(untraced)} registers, {' '.join(untraced[:20])}")
        problems.append(f"{len(untraced)} registers whose clock is not traced to a source")
    if unplaced:
        lines.append(f"not placed: {len(unplaced)} registers, {' '.join(unplaced[:20])}")
        problems.append(f"{len(unplaced)} registers not placed")
    if not registers or not spare_flops:
        problems.append("no registers or no placed unused spare flip-flops found")

    if args.boxes:
        with open(args.boxes, "w") as listing:
            listing.writelines(f"{x1:.2f} {y1:.2f} {x2:.2f} {y2:.2f}\n" for x1, y1, x2, y2 in boxes)

    lines.append("")
    lines += [f"FAIL {problem}" for problem in problems] or ["PASS"]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if problems:
        print(f"FAIL spare-report: {len(problems)} problems, see {args.out}")
        sys.exit(1)
    print(f"PASS spare-report: written to {args.out}")


if __name__ == "__main__":
    main()
