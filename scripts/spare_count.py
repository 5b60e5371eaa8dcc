import argparse
import collections
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_names  # noqa: E402

misses = collections.defaultdict(list)


def miss(kind, name):
    misses[kind].append(name)


def supplies_connected(inst):
    for iterm in inst.getITerms():
        kind = iterm.getMTerm().getSigType()
        if kind in ("POWER", "GROUND"):
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                return False
    return True


def check_common(inst, path, wanted, placed):
    """Master, placement and supplies of one spare or revision cell."""
    master = inst.getMaster().getName()
    if master not in wanted:
        miss("master", f"{path} is a {master}, not {' or '.join(wanted)}")
    placed[inst.getPlacementStatus()] += 1
    if not inst.isPlaced():
        miss("unplaced", path)
    if not supplies_connected(inst):
        miss("supply", path)


def loads(net):
    if net is None:
        return []
    return [iterm for iterm in net.getITerms() if not iterm.isOutputSignal()] + list(net.getBTerms())


def ring_registers(net, depth=4):
    """Registers whose D pin the net reaches through at most depth logic cells."""
    found = []
    frontier = [net]
    seen = set()
    for _ in range(depth + 1):
        following = []
        for current in frontier:
            if current is None or current.getId() in seen:
                continue
            seen.add(current.getId())
            for iterm in loads(current):
                if not isinstance(iterm, odb.dbITerm):
                    continue
                inst = iterm.getInst()
                if spare_names.is_register(inst):
                    if iterm.getMTerm().getName() == "D":
                        found.append(inst)
                    continue
                following += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
        frontier = following
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    args = parser.parse_args()

    if not os.path.exists(args.odb):
        print(f"FAIL spare-count: {args.odb} not found")
        sys.exit(1)
    try:
        rtl = spare_names.parse()
        twins = spare_names.scan_twins()
    except (spare_names.RtlError, OSError) as error:
        print(f"FAIL spare-count: {error}")
        sys.exit(1)

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    placed = collections.Counter()

    # clusters
    cells = rtl["cluster_cells"]
    ties = spare_names.tie_drivers(cells)
    whole = 0
    cluster_counts = []
    for cluster in rtl["clusters"]:
        found = 0
        for cell in cells:
            path = f"{cluster['path']}.{cell['name']}"
            inst = block.findInst(path)
            if inst is None:
                miss("absent", path)
                continue
            found += 1
            wanted = [cell["master"]] + ([twins[cell["master"]]] if cell["master"] in twins else [])
            check_common(inst, path, wanted, placed)
            is_flop = cell["master"] in twins
            for pin, signal in cell["pins"].items():
                iterm = inst.findITerm(pin)
                net = iterm.getNet() if iterm is not None else None
                if signal in ties:
                    tie_name, tie_pin = ties[signal]
                    driver = spare_names.driver_of(net) if net is not None else None
                    if driver is None or driver.getInst().getName() != f"{cluster['path']}.{tie_name}" \
                            or driver.getMTerm().getName() != tie_pin:
                        miss("untied", f"{path}/{pin}")
                elif signal and net is None:
                    miss("unconnected", f"{path}/{pin}")
                elif not signal and not is_flop and iterm is not None and iterm.isOutputSignal() and loads(net):
                    # a stitched flip-flop's Q drives the chain, so only the logic spares must drive nothing
                    miss("loaded", f"{path}/{pin}")
        whole += found == len(cells)
        cluster_counts.append(f"{cluster['name']} {found}/{len(cells)}")

    # revision cells
    revision_counts = []
    for revision in rtl["revisions"]:
        found = 0
        reached = []
        for cell in rtl["revision_cells"]:
            path = f"{revision['path']}.{cell['name']}"
            inst = block.findInst(path)
            if inst is None:
                miss("absent", path)
                continue
            found += 1
            check_common(inst, path, [cell["master"]], placed)
            for pin, signal in cell["pins"].items():
                iterm = inst.findITerm(pin)
                net = iterm.getNet() if iterm is not None else None
                if not signal:
                    if loads(net):
                        miss("loaded", f"{path}/{pin}")
                    continue
                registers = ring_registers(net)
                if not registers:
                    miss("revision net", f"{path}/{pin}")
                for register in registers:
                    if not re.match(rf"{re.escape(rtl['ring_register'])}(\\?\[|\$|$)", register.getName()):
                        miss("revision net", f"{path}/{pin} reaches {register.getName()}")
                reached += [f"{cell['name']}/{pin} to {register.getName()}" for register in registers]
        revision_counts.append(f"{revision['name']} {found}/{len(rtl['revision_cells'])}"
                               f"{', ' if reached else ''}{', '.join(reached)}")

    # counts
    expected = len(rtl["clusters"]) * len(cells) + len(rtl["revisions"]) * len(rtl["revision_cells"])
    present = expected - len(misses.get("absent", []))
    print(f"spare-count: {args.odb}")
    print(f"clusters whole {whole}/{len(rtl['clusters'])}: {', '.join(cluster_counts)}")
    for line in revision_counts:
        print(f"revision {line}")
    print(f"cells present {present}/{expected}, placement status "
          f"{', '.join(f'{status} {count}' for status, count in sorted(placed.items())) or 'none'}")
    if misses:
        for kind, names in misses.items():
            shown = names[:40]
            more = f" and {len(names) - len(shown)} more" if len(names) > len(shown) else ""
            print(f"MISS {kind} ({len(names)}): {' '.join(shown)}{more}")
        print(f"FAIL spare-count: {sum(len(names) for names in misses.values())} misses in {args.odb}")
        sys.exit(1)
    print(f"PASS spare-count: {len(rtl['clusters'])} clusters of {len(cells)} cells and "
          f"{len(rtl['revisions'])} revision cells whole, tied, placed and on VDD/VSS")


if __name__ == "__main__":
    main()
