"""Test of the own DRC deck for the kit's rule TM2.bR, signoff/rules/topmetal2_wide_space.drc.

Sign-off runs the deck with the kit's decks. Here it runs alone, with KLayout, on a small
layout of the cases in tests/cases/topmetal2_space.csv, and each case must give exactly its
listed number of markers: wide lines under 5 um apart over more than 50 um, and a notch,
give one each; lines 5 um apart, a run of 50 um and lines of 5 um give none.
"""

import csv
import re
import shutil
import subprocess
import xml.etree.ElementTree as ElementTree
from collections import defaultdict
from pathlib import Path

import klayout.db as kdb

ROOT = Path(__file__).resolve().parents[1]
DECK = ROOT / "signoff" / "rules" / "topmetal2_wide_space.drc"
CASES = ROOT / "tests" / "cases" / "topmetal2_space.csv"
TOP = "cases"
PITCH = 1000.0
NUMBER = re.compile(r"-?\d+(?:\.\d+)?")


def read_cases():
    rows = [line for line in CASES.read_text().splitlines() if not line.startswith("#")]
    cases = defaultdict(lambda: {"markers": None, "boxes": []})
    for row in csv.DictReader(rows):
        case = cases[row["case"]]
        case["markers"] = int(row["markers"])
        case["boxes"].append(tuple(float(row[key]) for key in ("x1", "y1", "x2", "y2")))
    return dict(cases)


def write_layout(cases, path):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    layer = layout.layer(134, 0)
    for index, case in enumerate(cases.values()):
        for x1, y1, x2, y2 in case["boxes"]:
            top.shapes(layer).insert(kdb.DBox(x1 + index * PITCH, y1, x2 + index * PITCH, y2))
    layout.write(str(path))


def run_deck(gds, report):
    klayout = shutil.which("klayout")
    assert klayout, "klayout is not on the PATH"
    result = subprocess.run([klayout, "-b", "-r", str(DECK), "-rd", f"input={gds}", "-rd", f"top_cell={TOP}",
                             "-rd", f"report={report}"], capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr
    root = ElementTree.parse(report).getroot()
    categories = {(category.findtext("name") or "").strip("'") for category in root.iter("category")}
    assert "TM2.bR" in categories, f"{report} holds no TM2.bR category"
    centres = []
    for item in root.find("items").findall("item"):
        assert (item.findtext("category") or "").strip("'") == "TM2.bR"
        for value in item.iter("value"):
            text = value.text or ""
            assert text.startswith("edge-pair: "), f"cannot read marker '{text}' in {report}"
            numbers = [float(n) for n in NUMBER.findall(text.split(":", 1)[1])]
            assert numbers and len(numbers) % 2 == 0, f"cannot read marker '{text}' in {report}"
            xs = numbers[0::2]
            centres.append((min(xs) + max(xs)) / 2)
    return centres


def test_topmetal2_wide_space(tmp_path):
    cases = read_cases()
    gds = tmp_path / "cases.gds"
    write_layout(cases, gds)
    centres = run_deck(gds, tmp_path / "cases.lyrdb")
    found = {name: 0 for name in cases}
    names = list(cases)
    for x in centres:
        found[names[int(x // PITCH)]] += 1
    expected = {name: case["markers"] for name, case in cases.items()}
    assert found == expected
