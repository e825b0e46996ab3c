#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# boundaries.py  Check that unit outputs leave from registers
# ----------------------------------------------------------------------------
"""Read a hierarchical Yosys JSON netlist and classify the driver of every
output bit of every unit instantiated in the top module. A unit output must be
driven by a flip-flop, by a block RAM output register or by a constant. Any
other driver (logic, a distributed RAM read, a feedthrough of an input) joins
two units with combinational logic and fails the check unless listed in the
allowed file with a reason."""

import argparse
import fnmatch
import json
import re
import sys

REGISTERED = {"TRELLIS_FF": {"Q"}, "IDDR71B": {"Q0", "Q1", "Q2", "Q3", "Q4", "Q5", "Q6"},
              "IDDRX1F": {"Q0", "Q1"}}
IO_PRIMITIVES = {"ODDR71B", "ODDRX1F", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "DCCA", "DCSC", "ECLKBRIDGECS"}
BLOCK_RAMS = {"DP16KD", "PDPW16KD"}


def bit_drivers(module):
    drivers = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) != "output":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    drivers[bit] = (name, cell, port)
    return drivers


def classify(bit, module, drivers, inputs, modules):
    if not isinstance(bit, int):
        return "constant"
    if bit in inputs:
        return "feedthrough"
    if bit not in drivers:
        return "undriven"
    name, cell, port = drivers[bit]
    kind = cell["type"]

    # A kept submodule, such as a register copy, is followed to its own driver
    inner = modules.get(kind)
    if inner is not None and inner.get("cells") and "blackbox" not in inner.get("attributes", {}):
        index = cell["connections"][port].index(bit)
        inner_bit = inner["ports"][port]["bits"][index]
        inner_inputs = {b for info in inner["ports"].values() if info["direction"] == "input"
                        for b in info["bits"] if isinstance(b, int)}
        result = classify(inner_bit, inner, bit_drivers(inner), inner_inputs, modules)
        return "logic (%s)" % kind if result == "feedthrough" else result
    if port in REGISTERED.get(kind, ()):
        return "register"
    if kind in IO_PRIMITIVES:
        return "io primitive"
    if kind in BLOCK_RAMS:
        side = "A" if port.startswith("DOA") else "B"
        mode = cell.get("parameters", {}).get("REGMODE_" + side, "NOREG")
        return "ram output register" if "OUTREG" in str(mode) else "ram without output register"
    return "logic (%s)" % kind


def port_groups(module):
    for port, info in module["ports"].items():
        if info["direction"] == "output":
            yield port, info["bits"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="lockyer_top")
    parser.add_argument("--allowed", help="file of unit, port pattern and reason")
    parser.add_argument("--list", action="store_true", help="print every output, not only failures")
    parser.add_argument("--module", help="check the outputs of this one module, for a unit built alone")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        netlist = json.load(handle)
    modules = netlist["modules"]
    if not args.module and args.top not in modules:
        sys.exit("boundaries: top module %s is not in the netlist" % args.top)

    allowed = []
    if args.allowed:
        with open(args.allowed) as handle:
            for number, line in enumerate(handle, 1):
                line = line.rstrip("\n")
                if not line.strip() or line.startswith("#"):
                    continue
                fields = line.split("\t")
                if len(fields) != 3 or not fields[2].strip():
                    sys.exit("boundaries: %s line %d needs unit, port and reason" % (args.allowed, number))
                allowed.append([fields[0], fields[1], fields[2], 0])

    # Units are the non-primitive cells of the top module
    units = {}
    if args.module:
        if args.module not in modules:
            sys.exit("boundaries: module %s is not in the netlist" % args.module)
        units[args.module] = args.module
    for name, cell in ([] if args.module else modules[args.top]["cells"].items()):
        definition = modules.get(cell["type"])
        if definition is None:
            continue
        attributes = definition.get("attributes", {})
        if "blackbox" in attributes or "whitebox" in attributes or not definition.get("cells"):
            continue
        units[name] = cell["type"]
    if not units:
        sys.exit("boundaries: the top module instantiates no kept unit")

    failures = 0
    for instance, module_name in sorted(units.items()):
        module = modules[module_name]
        drivers = bit_drivers(module)
        inputs = {bit for info in module["ports"].values() if info["direction"] == "input"
                  for bit in info["bits"] if isinstance(bit, int)}
        for port, bits in port_groups(module):
            kinds = {}
            for bit in bits:
                kind = classify(bit, module, drivers, inputs, modules)
                kinds[kind] = kinds.get(kind, 0) + 1
            bad = {kind: count for kind, count in kinds.items()
                   if kind not in ("register", "ram output register", "constant", "io primitive")}
            waiver = None
            if bad:
                for entry in allowed:
                    if fnmatch.fnmatchcase(instance, entry[0]) and fnmatch.fnmatchcase(port, entry[1]):
                        waiver = entry
                        entry[3] += 1
                        break
            if bad and not waiver:
                failures += 1
            if bad or args.list:
                state = "allowed" if waiver else ("FAIL" if bad else "ok")
                text = ", ".join("%s %d" % (kind, count) for kind, count in sorted(kinds.items()))
                print("%-8s %-12s %-32s %s" % (state, instance, port, text))

    stale = [entry for entry in allowed if entry[3] == 0]
    for entry in stale:
        print("boundaries: allowed entry %s %s matches nothing" % (entry[0], entry[1]))
    if failures or stale:
        print("boundaries: %d unit outputs are not registered, %d stale entries" % (failures, len(stale)))
        return 1
    print("boundaries: every unit output of %d units leaves from a register" % len(units))
    return 0


if __name__ == "__main__":
    sys.exit(main())
