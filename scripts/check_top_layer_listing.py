#!/usr/bin/env python3
# the pending row of the routing item top_layer holds only while every shape that the
# item lists above Metal5 is the bond pad of a signal pad

import argparse
import csv
import json
import re
import sys

SUPPLIES = {"VDD", "VSS", "IOVDD", "IOVSS"}


def fail(message):
    print(f"FAIL top-layer-listing: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--bonding", required=True)
    args = parser.parse_args()

    try:
        with open(args.report) as stream:
            report = json.load(stream)
        with open(args.bonding, newline="") as stream:
            sites = list(csv.DictReader(stream))
    except (OSError, ValueError) as error:
        fail(str(error))

    pads = {row["net"]: (float(row["x_um"]), float(row["y_um"]))
            for row in sites if row["net"] and row["net"] not in SUPPLIES}
    if not pads:
        fail(f"no signal pad in {args.bonding}")

    items = report.get("checks", {}).get("routing", {}).get("items", [])
    item = next((item for item in items if item.get("name") == "top_layer"), None)
    if item is None:
        fail(f"no routing item top_layer in {args.report}")
    if item["status"] == "pass":
        print(f"PASS top-layer-listing: the item passes ({item['text']}), so its pending row must go")
        return

    match = re.fullmatch(r"(\d+) nets above Metal5: (.*?)(?: and (\d+) more)?", item["text"])
    if not match:
        fail(f"unparsed item text: {item['text']}")
    count = int(match.group(1))
    named = match.group(2).split(", ")
    more = int(match.group(3) or 0)
    if len(named) + more != count:
        fail(f"{len(named)} named and {more} more is not {count}")

    problems = []
    for entry in named:
        shape = re.fullmatch(r"(\S+) on (\S+) at (-?[\d.]+) (-?[\d.]+) um", entry)
        if not shape:
            fail(f"unparsed entry: {entry}")
        net, layer, x, y = shape.group(1), shape.group(2), float(shape.group(3)), float(shape.group(4))
        if net not in pads:
            problems.append(f"{net} is not a signal pad's net")
        elif layer != "TopMetal2" or abs(x - pads[net][0]) > 0.01 or abs(y - pads[net][1]) > 0.01:
            problems.append(f"{net} on {layer} at {x} {y} um is not its bond pad at {pads[net][0]} {pads[net][1]} um")
    if count != len(pads):
        problems.append(f"{count} nets listed, {len(pads)} signal pads")
    if problems:
        fail("; ".join(problems))
    print(f"PASS top-layer-listing: {count} nets above Metal5 for {len(pads)} signal pads; "
          f"the {len(named)} shapes that the item names lie on TopMetal2 at their bond pad centres, "
          f"the other {more} are counted but not named")


main()
