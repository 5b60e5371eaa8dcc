import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--changes", required=True, help="the ECO stage's list of moved pins and spares")
parser.add_argument("--signoff", required=True, help="report.json of a sign-off run with the frozen check")
parser.add_argument("--base-layers", required=True, help="base-layer checksums of the GDS, compared with release 1.3's")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL eco-report: {message}")
    sys.exit(1)


for path in (arguments.changes, arguments.signoff, arguments.base_layers):
    if not os.path.isfile(path):
        fail(f"{path} not found")

with open(arguments.changes) as source:
    changes = source.read().rstrip("\n")
if not changes.startswith("pin moves") or "spares by cluster and kind" not in changes:
    fail(f"{arguments.changes} is not a list of the ECO stage")

with open(arguments.signoff) as source:
    report = json.load(source)
frozen = report.get("checks", {}).get("frozen")
if frozen is None:
    fail(f"{arguments.signoff} has no frozen check")
figures = frozen.get("figures", {})
names = ["cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"]
missing = [name for name in names if name not in figures]
if missing:
    fail(f"{arguments.signoff}: frozen figures missing: {', '.join(missing)}")

with open(arguments.base_layers) as source:
    compared = [line for line in source if line.startswith("compared with")]
if len(compared) != 1:
    fail(f"{arguments.base_layers} holds no comparison with release 1.3's checksums")

# cells of the two databases as the frozen check wrote them: name, master and place, and
# whether any pin is connected, since the check counts a cell only once a pin of it is
frozen_folder = os.path.join(os.path.dirname(os.path.abspath(arguments.signoff)), "frozen")
places = {}
connected = {}
for side in ("start", "final"):
    table, netlist = os.path.join(frozen_folder, f"{side}.txt"), os.path.join(frozen_folder, f"{side}.v")
    for path in (table, netlist):
        if not os.path.isfile(path):
            fail(f"{path} not found")
    with open(table) as source:
        places[side] = {fields[1]: tuple(fields[2:]) for fields in (line.split("\t") for line in source.read().splitlines())
                        if fields[0] == "inst"}
    with open(netlist) as source:
        connected[side] = {name.replace("\\", "") for name, pins in
                           re.findall(r"^\s*sg13g2_\w+\s+(\S+)\s*\((.*?)\);", source.read(), re.M | re.S)
                           if re.search(r"\.\w+\(\s*\S", pins)}
if not places["start"] or not places["final"]:
    fail(f"no cells in {frozen_folder}")
same = places["start"] == places["final"]
newly = sorted(connected["final"] - connected["start"])
freed = sorted(connected["start"] - connected["final"])

lines = [changes, "", f"database cells: {len(places['start'])} in the start, {len(places['final'])} in the final, "
         f"{'the same names, masters and places' if same else 'DIFFERENT names, masters or places'}",
         f"cells with a connected pin only in the final: {' '.join(newly) or 'none'}",
         f"cells with a connected pin only in the start: {' '.join(freed) or 'none'}",
         "", f"frozen check: {frozen.get('status')}"]
for item in frozen.get("items", []):
    lines.append(f"  {item.get('name'):<12} {item.get('status'):<5} {item.get('text', '')}")
lines.append("frozen figures")
for name in names:
    lines.append(f"  {name:<14} {figures[name]['value']}")
lines += ["", f"base layers: {compared[0].strip()}"]

os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
with open(arguments.out, "w") as table:
    table.write("\n".join(lines) + "\n")
status = frozen.get("status") == "pass" and " differ" not in compared[0] and same
counts = ", ".join(f"{name} {figures[name]['value']}" for name in names)
print(f"{'PASS' if status else 'FAIL'} eco-report: frozen {frozen.get('status')}, {counts}; "
      f"{compared[0].strip()}; written to {arguments.out}")
sys.exit(0 if status else 1)
