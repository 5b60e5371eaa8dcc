import argparse
import re
import sys

REGISTER_GROUPS = [
    ("tap line", r"u_core\.u_taps\."),
    ("coarse stage counts", r"u_core\.u_coarse\.g_stage\[\d\]\.(g_phase\[\d\]\.g_member\[\d\]\.)?count"),
    ("coarse lane totals", r"u_core\.u_coarse\.g_lane\[\d\]\.total"),
    ("readout FIFO", r"u_core\.u_readout\.fifo_(data|frame)"),
    ("readout requests", r"u_core\.u_readout\.ro_(addr|frame|bank|banks)\["),
    ("bank read data", r"u_core\.g_lane\[\d\]\.u_lane\.u_bank\.rd_data"),
    ("history read data", r"u_core\.u_coarse\.u_h[01]\.rd_data"),
    ("lane pipelines", r"u_core\.g_lane\[\d\]\.u_lane\."),
    ("other registers", r""),
]
KINDS = [("macro", "SRAMs"), ("clock", "clock network"), ("logic", "logic"), ("pad", "pads")]


def fail(message):
    print("FAIL power-groups: " + message)
    sys.exit(1)


def read(path):
    groups = {}
    counts = {}
    instances = 0
    with open(path) as table:
        for line in table:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                fail(f"{path}: unparsed line: {line.strip()}")
            name, master, kind = fields[0].replace("\\", ""), fields[1], fields[2]
            total = float(fields[6]) * 1e3
            if kind == "register":
                group = next(label for label, pattern in REGISTER_GROUPS
                             if re.match(pattern, name) or not pattern)
                key = "registers: " + group
            elif kind in dict(KINDS):
                key = dict(KINDS)[kind]
                if kind == "clock" and master.startswith("sg13g2_slgcp"):
                    key = "clock network: gates"
            else:
                fail(f"{path}: unknown kind {kind}")
            groups[key] = groups.get(key, 0.0) + total
            counts[key] = counts.get(key, 0) + 1
            instances += 1
    if instances == 0:
        fail(f"{path}: no instance")
    return groups, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="instance tables of scripts/power_groups.tcl")
    parser.add_argument("--names", nargs="+")
    args = parser.parse_args()
    names = args.names or args.tables
    if len(names) != len(args.tables):
        fail("one name for each table")
    read_tables = [read(path) for path in args.tables]
    keys = ["SRAMs", "pads", "clock network", "clock network: gates"]
    keys += ["registers: " + label for label, _ in REGISTER_GROUPS] + ["logic"]
    print("| Group | " + " | ".join(f"{name} (cells, mW)" for name in names) + " |")
    print("|---|" + "---|" * len(names))
    totals = [0.0] * len(names)
    for key in keys:
        cells = []
        for index, (groups, counts) in enumerate(read_tables):
            cells.append(f"{counts.get(key, 0)}, {groups.get(key, 0.0):.2f}")
            totals[index] += groups.get(key, 0.0)
        print(f"| {key} | " + " | ".join(cells) + " |")
    for groups, _ in read_tables:
        unknown = set(groups) - set(keys)
        if unknown:
            fail(f"groups not in the table: {sorted(unknown)}")
    print("| total | " + " | ".join(f"{total:.2f}" for total in totals) + " |")


if __name__ == "__main__":
    main()
