import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as kdb

PAD_CELLS = ["sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss", "sg13g2_IOPadVdd", "sg13g2_IOPadVss",
             "sg13g2_IOPadIn", "sg13g2_IOPadOut16mA", "sg13g2_IOPadOut30mA"]
METALS = ["M1", "M2", "M3", "M4", "M5", "TM1", "TM2"]
PITCH = 400.0
TOP = "pad_cells"

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")
MARKER = re.compile(r"(polygon|box|edge|edge-pair): (\([-\d.e,;()/| ]+\))")


def fail(message):
    print(f"FAIL pad-cell-drc: {message}")
    sys.exit(1)


def build_layout(io_gds, bondpad_gds, offset, cells, path):
    layout = kdb.Layout()
    layout.read(io_gds)
    bondpad_layout = kdb.Layout()
    bondpad_layout.read(bondpad_gds)
    if not bondpad_layout.has_cell("bondpad_70x70"):
        fail(f"no cell bondpad_70x70 in {bondpad_gds}")
    bondpad = layout.create_cell("bondpad_70x70")
    bondpad.copy_tree(bondpad_layout.cell("bondpad_70x70"))

    top = layout.create_cell(TOP)
    boxes = {}
    for index, name in enumerate(cells):
        cell = layout.cell(name)
        if cell is None:
            fail(f"no cell {name} in {io_gds}")
        origin = kdb.DVector(index * PITCH, 0.0)
        top.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(origin)))

        # place_bondpad puts the bond pad's origin at the offset in the I/O cell's own frame
        top.insert(kdb.DCellInstArray(bondpad.cell_index(), kdb.DTrans(origin + kdb.DVector(*offset))))
        boxes[name] = kdb.DBox(origin.x - PITCH / 4, -PITCH / 2, origin.x + PITCH / 4, PITCH / 2)

    for cell in list(layout.top_cells()):
        if cell.name != TOP:
            cell.prune_cell()
    layout.write(str(path))
    return boxes


def run_drc(runner, gds, run_dir, tables, threads):
    run_dir.mkdir(parents=True, exist_ok=True)
    for old in run_dir.glob("*.lyrdb"):
        old.unlink()
    command = [sys.executable, runner, f"--path={gds}", f"--run_dir={run_dir}", f"--topcell={TOP}",
               "--mp=1", f"--density_thr={threads}"] + [f"--table={table}" for table in tables]
    print(" ".join(command), flush=True)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (run_dir / "runner.log").write_text(result.stdout)

    # the runner exits with 1 both for markers and for its own errors
    found_markers = "Violations were detected" in result.stdout
    broken = "Traceback" in result.stdout or "exception" in result.stdout
    if broken or result.returncode not in (0, 1) or (result.returncode == 1 and not found_markers):
        fail(f"DRC runner exited with {result.returncode}, see {run_dir / 'runner.log'}")

    reports = sorted(run_dir.glob("*.lyrdb"))
    if len(reports) != 1:
        fail(f"expected one marker database in {run_dir}, found {len(reports)}")
    return reports[0]


def read_markers(report):
    try:
        root = ElementTree.parse(report).getroot()
    except (ElementTree.ParseError, OSError) as error:
        fail(f"cannot read {report}: {error}")
    items = root.find("items")
    if items is None:
        fail(f"no items section in {report}")

    # an empty count means nothing unless the rule ran
    categories = {(category.findtext("name") or "").strip("'") for category in root.iter("category")}
    missing = [f"Pad.fR_{metal}" for metal in METALS if f"Pad.fR_{metal}" not in categories]
    if missing:
        fail(f"{report} holds no result of {', '.join(missing)}")

    markers = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = (item.findtext("cell") or "").split(":")[0]
        values = [value.text or "" for value in item.iter("value")]
        if not category or not cell or not values:
            fail(f"marker without category, cell or value in {report}")
        for text in values:
            match = MARKER.fullmatch(text.strip())
            if not match:
                fail(f"cannot parse marker '{text}' of {category} in {report}")
            coordinates = [float(number) for number in NUMBER.findall(match.group(2))]
            if len(coordinates) < 2 or len(coordinates) % 2:
                fail(f"cannot parse marker '{text}' of {category} in {report}")
            xs, ys = coordinates[0::2], coordinates[1::2]
            center = kdb.DPoint((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
            markers.append((category, cell, center))
    return markers


def cell_of(cell, center, boxes):
    if cell != TOP:
        return cell
    for name, box in boxes.items():
        if box.contains(center):
            return name
    return "outside"


def main():
    pdk = os.environ.get("PDK_ROOT", "")
    flow = os.environ.get("FLOW_HOME", "")
    parser = argparse.ArgumentParser()
    parser.add_argument("--io-gds", default=f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds")
    parser.add_argument("--bondpad-gds", default=f"{flow}/platforms/ihp-sg13g2/gds/bondpad_70x70.gds")
    parser.add_argument("--runner", default=f"{pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")
    parser.add_argument("--out", default="build/pad_cell_drc")
    parser.add_argument("--offset", nargs=2, type=float, default=[5.0, -70.0], metavar=("X", "Y"))
    parser.add_argument("--cells", nargs="+", default=PAD_CELLS)
    parser.add_argument("--table", action="append", help="DRC table of the kit's deck, pad unless given")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--lyrdb", help="read this marker database instead of running DRC")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for path in (args.io_gds, args.bondpad_gds, args.runner):
        if not Path(path).is_file():
            fail(f"missing {path}")

    gds = out / f"{TOP}.gds"
    boxes = build_layout(args.io_gds, args.bondpad_gds, args.offset, args.cells, gds)
    if args.lyrdb:
        report = Path(args.lyrdb)
    else:
        report = run_drc(args.runner, gds, out / "drc", args.table or ["pad"], args.threads)
    markers = read_markers(report)

    pad_counts = Counter()
    other_counts = Counter()
    for category, cell, center in markers:
        owner = cell_of(cell, center, boxes)
        metal = category.removeprefix("Pad.fR_")
        if metal in METALS:
            pad_counts[owner, metal] += 1
        else:
            other_counts[owner, category] += 1

    print(f"marker database {report}")
    print(f"bond pad offset {args.offset[0]:g} {args.offset[1]:g} um, {len(markers)} markers")
    print()
    print(f"{'Pad.fR markers per cell':24}" + "".join(f"{metal:>6}" for metal in METALS) + f"{'total':>7}")
    owners = args.cells + sorted({owner for owner, _ in pad_counts} - set(args.cells))
    for owner in owners:
        counts = [pad_counts[owner, metal] for metal in METALS]
        print(f"{owner:24}" + "".join(f"{count:6}" for count in counts) + f"{sum(counts):7}")
    print()
    if other_counts:
        print("other markers")
        for (owner, category), count in sorted(other_counts.items()):
            print(f"  {owner:24} {category:20} {count}")
    else:
        print("other markers: none")


if __name__ == "__main__":
    main()
