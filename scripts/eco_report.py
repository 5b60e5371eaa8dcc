import argparse
import json
import os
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

lines = [changes, "", f"frozen check: {frozen.get('status')}"]
for item in frozen.get("items", []):
    lines.append(f"  {item.get('name'):<12} {item.get('status'):<5} {item.get('text', '')}")
lines.append("frozen figures")
for name in names:
    lines.append(f"  {name:<14} {figures[name]['value']}")
lines += ["", f"base layers: {compared[0].strip()}"]

os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
with open(arguments.out, "w") as table:
    table.write("\n".join(lines) + "\n")
status = frozen.get("status") == "pass" and " differ" not in compared[0]
counts = ", ".join(f"{name} {figures[name]['value']}" for name in names)
print(f"{'PASS' if status else 'FAIL'} eco-report: frozen {frozen.get('status')}, {counts}; "
      f"{compared[0].strip()}; written to {arguments.out}")
sys.exit(0 if status else 1)
