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
    whole = 0
    cluster_counts = []
    used_lines = []
    used_count = 0
    for cluster in rtl["clusters"]:
        found = 0
        for cell in cluster["cells"]:
            path = f"{cluster['path']}.{cell['name']}"
            inst = block.findInst(path)
            if inst is None:
                miss("absent", path)
                continue
            found += 1
            wanted = [cell["master"]] + ([twins[cell["master"]]] if cell["master"] in twins else [])
            check_common(inst, path, wanted, placed)
            is_flop = cell["master"] in twins
            if cell["used"]:
                used_count += 1
                used_lines.append(f"used {path} ({inst.getMaster().getName()})")
            for pin, entry in cell["pins"].items():
                iterm = inst.findITerm(pin)
                net = iterm.getNet() if iterm is not None else None
                if cell["used"] and (entry["used"] or entry["tie"] and iterm is not None
                                     and not iterm.isOutputSignal()):
                    note = ", its cluster's tie in the RTL" if entry["tie"] else ""
                    used_lines.append(f"  {pin:<4} {net.getName() if net else '-'}  from "
                                      f"{spare_names.driver_name(net)}, {len(loads(net))} loads{note}")
                if entry["tie"] is not None:
                    tie_name, tie_pin = entry["tie"]
                    driver = spare_names.driver_of(net) if net is not None else None
                    if driver is None or driver.getInst().getName() != f"{cluster['path']}.{tie_name}" \
                            or driver.getMTerm().getName() != tie_pin:
                        miss("used pin not on its tie" if entry["used"] else "untied", f"{path}/{pin}")
                elif entry["used"] and entry["direction"] == "input":
                    driver = spare_names.driver_of(net) if net is not None else None
                    if net is None:
                        miss("used pin unconnected", f"{path}/{pin}")
                    elif driver is None and not net.getBTerms():
                        miss("used pin undriven", f"{path}/{pin}")
                    elif driver is not None and driver.getInst().getMaster().getName() in spare_names.TIES:
                        miss("used pin tied", f"{path}/{pin} on {driver.getInst().getName()}")
                elif entry["used"] and entry["direction"] == "output":
                    if not loads(net):
                        miss("used output drives nothing", f"{path}/{pin}")
                elif entry["signal"] and entry["direction"] == "input" and net is None:
                    miss("unconnected", f"{path}/{pin}")
                elif not is_flop and not entry["connection"] and iterm is not None and iterm.isOutputSignal() \
                        and loads(net):
                    # a stitched flip-flop's Q drives the chain, so only the logic spares must drive nothing
                    miss("loaded", f"{path}/{pin}")
        whole += found == len(cluster["cells"])
        cluster_counts.append(f"{cluster['name']} {found}/{len(cluster['cells'])}")

    # revision cells: the tie that VALUE selects reaches the ring register, the other drives nothing
    revision_counts = []
    for revision in rtl["revisions"]:
        found = 0
        reached = []
        for cell in revision["cells"]:
            path = f"{revision['path']}.{cell['name']}"
            inst = block.findInst(path)
            if inst is None:
                miss("absent", path)
                continue
            found += 1
            check_common(inst, path, [cell["master"]], placed)
            for pin in cell["pins"]:
                iterm = inst.findITerm(pin)
                net = iterm.getNet() if iterm is not None else None
                if cell["name"] != revision["driving"]:
                    if loads(net):
                        miss("revision tie loaded", f"{path}/{pin}")
                    continue
                registers = ring_registers(net)
                if not registers:
                    miss("revision net", f"{path}/{pin}")
                for register in registers:
                    if not re.match(rf"{re.escape(rtl['ring_register'])}(\\?\[|\$|$)", register.getName()):
                        miss("revision net", f"{path}/{pin} reaches {register.getName()}")
                reached += [f"{cell['name']}/{pin} to {register.getName()}" for register in registers]
        revision_counts.append(f"{revision['name']} value {revision['value']} {found}/{len(revision['cells'])}"
                               f"{', ' if reached else ''}{', '.join(reached)}")

    # counts
    expected = sum(len(cluster["cells"]) for cluster in rtl["clusters"]) \
        + sum(len(revision["cells"]) for revision in rtl["revisions"])
    present = expected - len(misses.get("absent", []))
    print(f"spare-count: {args.odb}")
    print(f"clusters whole {whole}/{len(rtl['clusters'])}: {', '.join(cluster_counts)}")
    for line in revision_counts:
        print(f"revision {line}")
    print(f"used cells {used_count}")
    for line in used_lines:
        print(line)
    print(f"cells present {present}/{expected}, placement status "
          f"{', '.join(f'{status} {count}' for status, count in sorted(placed.items())) or 'none'}")
    if misses:
        for kind, names in misses.items():
            shown = names[:40]
            more = f" and {len(names) - len(shown)} more" if len(names) > len(shown) else ""
            print(f"MISS {kind} ({len(names)}): {' '.join(shown)}{more}")
        print(f"FAIL spare-count: {sum(len(names) for names in misses.values())} misses in {args.odb}")
        sys.exit(1)
    print(f"PASS spare-count: {len(rtl['clusters'])} clusters of {len(rtl['cluster_cells'])} cells and "
          f"{len(rtl['revisions'])} revision cells whole, placed and on VDD/VSS, {used_count} used cells "
          f"off their ties and every other spare tied")


if __name__ == "__main__":
    main()
