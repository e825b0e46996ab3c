#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_check.py  Constrained cells against their regions after placement
# ----------------------------------------------------------------------------

import argparse
import importlib.util
import json
import os
import re
import sys
from collections import Counter


def load_floorplan(path):
    spec = importlib.util.spec_from_file_location("floorplan", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    for name in ("UNITS", "unit_of", "rectangle_of", "inside"):
        if not hasattr(module, name):
            raise ValueError("%s has no %s" % (path, name))
    return module


def main():
    parser = argparse.ArgumentParser(description="Check placed cells against the floorplan regions.")
    parser.add_argument("routed", help="nextpnr routed or placed JSON")
    parser.add_argument("--floorplan", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                            "floorplan.py"))
    parser.add_argument("--show", type=int, default=5, help="misplaced cells listed per unit")
    args = parser.parse_args()

    try:
        floorplan = load_floorplan(args.floorplan)
        with open(args.routed) as handle:
            modules = json.load(handle)["modules"]
    except (OSError, ValueError, KeyError, SyntaxError) as error:
        print("floorplan_check: %s" % error, file=sys.stderr)
        return 1
    if len(modules) != 1:
        print("floorplan_check: %s should hold one flattened module" % args.routed, file=sys.stderr)
        return 1
    cells = next(iter(modules.values()))["cells"]

    # Every constrained cell inside its rectangle
    checked = Counter()
    outside = Counter()
    examples = {}
    faults = []
    for name, cell in sorted(cells.items()):
        unit = floorplan.unit_of(name)
        if unit is None:
            continue
        rectangle = floorplan.rectangle_of(unit, cell["type"])
        if rectangle is None:
            continue
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        match = re.match(r"^X(\d+)/Y(\d+)/", bel or "")
        if not match:
            faults.append("cell %s has no placement" % name)
            continue
        x, y = int(match.group(1)), int(match.group(2))
        checked[unit[0]] += 1
        if not floorplan.inside(rectangle, x, y):
            outside[unit[0]] += 1
            examples.setdefault(unit[0], []).append("%s (%s) at X%d/Y%d, region %s"
                                                    % (name, cell["type"], x, y, rectangle))

    # Report
    print("%-14s %8s %8s" % ("Unit", "Cells", "Outside"))
    for unit in floorplan.UNITS:
        print("%-14s %8d %8d" % (unit[0], checked[unit[0]], outside[unit[0]]))
    for unit in floorplan.UNITS:
        if checked[unit[0]] == 0 and (unit[2] is not None or unit[3] is not None):
            faults.append("unit %s has no placed cell in %s" % (unit[0], args.routed))
        for line in examples.get(unit[0], [])[:args.show]:
            print("floorplan_check: outside its region: %s" % line, file=sys.stderr)
    if sum(outside.values()):
        faults.append("%d constrained cells are outside their regions" % sum(outside.values()))
    for fault in faults:
        print("floorplan_check: %s" % fault, file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
