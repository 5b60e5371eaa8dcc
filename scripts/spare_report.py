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
    """A clock pad is named after its port, a test clock mux after the net that it drives."""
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
    lines += ["cluster          x um      y um  cells  placed", ""]
    types = collections.Counter()
    spare_flops = []
    boxes = []
    for cluster in rtl["clusters"]:
        insts = [block.findInst(f"{cluster['path']}.{cell['name']}") for cell in rtl["cluster_cells"]]
        found = [inst for inst in insts if inst is not None]
        placed = [inst for inst in found if inst.isPlaced()]
        types.update(inst.getMaster().getName() for inst in found)
        spare_flops += [inst for inst in placed if spare_names.is_register(inst)]
        if placed:
            points = [centre(inst, dbu) for inst in placed]
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
            lines.append(f"{cluster['name']:<14} {x:>7.1f}  {y:>8.1f}  {len(found):>5}  {len(placed):>6}")
            edges = [inst.getBBox() for inst in placed]
            boxes.append((min(box.xMin() for box in edges) / dbu, min(box.yMin() for box in edges) / dbu,
                          max(box.xMax() for box in edges) / dbu, max(box.yMax() for box in edges) / dbu))
        else:
            lines.append(f"{cluster['name']:<14} {'-':>7}  {'-':>8}  {len(found):>5}  {0:>6}")
        if len(placed) != len(rtl["cluster_cells"]):
            problems.append(f"{cluster['name']} has {len(placed)} of {len(rtl['cluster_cells'])} cells placed")
    for revision in rtl["revisions"]:
        insts = [block.findInst(f"{revision['path']}.{cell['name']}") for cell in rtl["revision_cells"]]
        types.update(inst.getMaster().getName() for inst in insts if inst is not None)

    # cells by type
    lines += ["", "cells by type, clusters and revision cells", ""]
    lines += [f"{master:<18} {count:>5}" for master, count in sorted(types.items())]
    lines.append(f"{'total':<18} {sum(types.values()):>5}")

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

    # farthest register from a spare flip-flop of its clock, by the straight-line
    # distance between cell centres; the Manhattan distance, which a new wire runs,
    # is given beside it
    lines += ["", f"farthest register from a spare flip-flop of its clock (straight line between "
                  f"cell centres, rule {REACH:.0f} um)", ""]
    for domain, members in sorted(registers.items(), key=lambda item: -len(item[1])):
        spares = [centre(inst, dbu) for inst in spares_by_domain.get(domain, [])]
        lines.append(f"clock {domain}: {len(members)} registers, {len(spares)} spare flip-flops")
        if not spares:
            lines.append("  no spare flip-flop on this clock: FAIL")
            problems.append(f"no spare flip-flop on {domain}")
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
            problems.append(f"{farthest.getName()} on {domain} is {distance:.1f} um from a spare flip-flop")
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
        problems.append("no registers or no placed spare flip-flops found")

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
