#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# utilization.py  Per-unit resources from the hierarchical synthesis statistics
# ----------------------------------------------------------------------------

import argparse
import re
import sys

# ============================================================================
# Device and budgets
# ============================================================================

DEVICE_LUTS = 83640
DEVICE_EBRS = 208

# LUT sites taken by one cell. A CCU2C fills both LUTs of a slice, and a
# DPR16X4 takes 6 LUT sites (Receive-Steering Image Specification, section
# 11.3, Logic and memory).
LUT_SITES = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}

# Receive-Steering Image Specification, section 11.3, Logic and memory: the
# requirements' LUTs and EBRs, then the specification's estimate, per row.
BUDGETS = [
    # row             modules                                  req LUTs req EBRs est LUTs est EBRs
    ("fabric_rx x2",  ["fabric_rx"],                                5000,       8,    4200,       8),
    ("fabric_tx x2",  ["fabric_tx"],                                2000,       2,     900,       2),
    ("match_engine",  ["match_engine"],                            24000,      24,   24000,      33),
    ("steer",         ["steer"],                                    5000,      80,    4000,     129),
    ("park",          ["park"],                                     4000,      12,    1800,      20),
    ("host_tx",       ["host_tx"],                                  3000,       8,    2200,       5),
    ("host_rx",       ["host_rx", "regs"],                          2500,       4,    2000,       1),
    ("stats",         ["stats"],                                    2000,       6,    1800,       5),
    ("ingress, top",  ["ingress", "port_control", "io_ring"],       None,    None,     600,       0),
]

# Units of the specification's unit table and the I/O ring, which must all be
# present as kept hierarchy
REQUIRED_UNITS = ["fabric_rx", "fabric_tx", "ingress", "steer", "match_engine",
                  "park", "host_tx", "host_rx", "stats", "io_ring"]

# ============================================================================
# Cell types
# ============================================================================

COLUMNS = ["LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "EHXPLLL", "IO", "IOLOGIC"]

EBR_TYPES = {"DP16KD", "PDPW16KD"}
IO_TYPES = {"BB", "IB", "OB", "OBZ", "BBPU", "BBPD", "IBPU", "IBPD", "TRELLIS_IO"}
IOLOGIC_TYPES = {"IDDR71B", "ODDR71B", "IDDRX1F", "ODDRX1F", "IFS1P3DX", "IFS1P3BX",
                 "OFS1P3DX", "OFS1P3BX", "OFS1P3IX", "OFS1P3JX", "IFS1P3IX", "IFS1P3JX",
                 "DELAYF", "DELAYG"}
CLOCK_TYPES = {"EHXPLLL", "ECLKSYNCB", "CLKDIVF", "ECLKBRIDGECS", "DCCA", "DCSC",
               "TRELLIS_ECLKBUF"}
IGNORED_TYPES = {"$scopeinfo"}

# Anything else, a wide-LUT mux or a generic cell left unmapped, means the
# netlist is not what the flow is meant to produce
KNOWN_TYPES = set(LUT_SITES) | {"TRELLIS_FF"} | EBR_TYPES | IO_TYPES | IOLOGIC_TYPES \
    | CLOCK_TYPES | IGNORED_TYPES


class StatError(Exception):
    pass


# ============================================================================
# Statistics parser
# ============================================================================

def unit_of(module):
    """Unit name of a module, also of a derived one ($paramod...\\name\\...)."""
    if module.startswith("$paramod"):
        parts = module.split("\\")
        if len(parts) < 2:
            raise StatError("derived module name not understood: %s" % module)
        return parts[1]
    return module.lstrip("\\")


def parse_stat(text):
    """Local cell counts and submodule counts of every module section."""
    modules = {}
    hierarchy = {}
    current = None
    in_hierarchy = False
    in_submodules = False
    for number, line in enumerate(text.splitlines(), 1):
        header = re.match(r"^=== (.+) ===$", line.strip())
        if header:
            name = header.group(1)
            if name == "design hierarchy":
                current = None
                in_hierarchy = True
                continue
            current = {"cells": {}, "submodules": {}, "total_cells": None}
            modules[name] = current
            in_submodules = False
            continue
        if in_hierarchy:
            # First block after the title: cells per module with submodules
            count = re.match(r"^\s+(\d+) (\S+)$", line)
            if count and count.group(2) not in ("wires", "ports", "cells", "submodules"):
                hierarchy.setdefault(count.group(2), int(count.group(1)))
            continue
        if current is None:
            continue
        entry = re.match(r"^\s+(\d+)\s+(\S+)$", line)
        subentry = re.match(r"^\s+(\d+)\s{3}(\S+)$", line)
        if re.match(r"^\s+\d+ cells$", line):
            current["total_cells"] = int(line.split()[0])
            in_submodules = False
        elif re.match(r"^\s+\d+ submodules$", line):
            in_submodules = True
        elif subentry:
            count, name = int(subentry.group(1)), subentry.group(2)
            target = current["submodules"] if in_submodules else current["cells"]
            target[name] = target.get(name, 0) + count
        elif entry or not line.strip() or "Count" in line or line.strip() == "|":
            continue
        elif re.match(r"^\s+(\d+|-) (wires|wire bits|public wires|public wire bits|ports|port bits|"
                      r"memories|memory bits|processes)$", line):
            continue
        else:
            raise StatError("line %d not understood: %s" % (number, line.rstrip()))
    if not modules:
        raise StatError("no module section found")
    for name, module in modules.items():
        if module["total_cells"] is None:
            raise StatError("module %s has no cell count" % name)
        listed = sum(module["cells"].values())
        if listed != module["total_cells"]:
            raise StatError("module %s lists %d cells but counts %d"
                            % (name, listed, module["total_cells"]))
    if len(modules) > 1 and not hierarchy:
        raise StatError("the design hierarchy section is missing")
    memo = {}
    for name, count in hierarchy.items():
        if name not in modules:
            raise StatError("design hierarchy names %s, which has no section" % name)
        if sum(totals(modules, name, memo).values()) != count:
            raise StatError("design hierarchy counts %d cells in %s, the sections add up to %d"
                            % (count, name, sum(totals(modules, name, memo).values())))
    return modules


def totals(modules, name, memo):
    """Cell counts of a module including every submodule instance."""
    if name in memo:
        return memo[name]
    counts = dict(modules[name]["cells"])
    for sub, count in modules[name]["submodules"].items():
        if sub not in modules:
            raise StatError("module %s instantiates %s, which has no section" % (name, sub))
        for cell, value in totals(modules, sub, memo).items():
            counts[cell] = counts.get(cell, 0) + count * value
    memo[name] = counts
    return counts


def top_of(modules):
    used = set()
    for module in modules.values():
        used.update(module["submodules"])
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise StatError("expected one top module, found %s" % ", ".join(sorted(tops)) or "none")
    return tops[0]


# ============================================================================
# Per-unit figures
# ============================================================================

def instance_counts(modules, top):
    """How many times each module is instantiated below the top."""
    counts = {top: 1}
    order = [top]
    index = 0
    while index < len(order):
        name = order[index]
        index += 1
        for sub, count in modules[name]["submodules"].items():
            if sub not in counts:
                order.append(sub)
                counts[sub] = 0
    # Modules form a DAG, so repeat until the counts settle
    for _ in range(len(order)):
        new = {name: 0 for name in order}
        new[top] = 1
        for name in order:
            for sub, count in modules[name]["submodules"].items():
                new[sub] += counts[name] * count
        if new == counts:
            break
        counts = new
    return counts


def columns_of(counts):
    row = {column: 0 for column in COLUMNS}
    for cell, value in counts.items():
        if cell in LUT_SITES or cell == "TRELLIS_FF" or cell == "EHXPLLL":
            row[cell] += value
        elif cell in EBR_TYPES:
            row["DP16KD"] += value
        elif cell in IO_TYPES:
            row["IO"] += value
        elif cell in IOLOGIC_TYPES:
            row["IOLOGIC"] += value
    row["LUT sites"] = sum(LUT_SITES[cell] * row[cell] for cell in LUT_SITES)
    return row


def unit_rows(modules, top):
    """Per-unit figures: a kept unit with its own submodules, the rest in the top."""
    memo = {}
    instances = instance_counts(modules, top)
    units = {}
    for name in modules:
        unit = unit_of(name)
        if name == top:
            continue
        counts = totals(modules, name, memo)
        entry = units.setdefault(unit, {"instances": 0, "counts": {}})
        entry["instances"] += instances.get(name, 0)
        for cell, value in counts.items():
            entry["counts"][cell] = entry["counts"].get(cell, 0) + instances.get(name, 0) * value
    units[top] = {"instances": 1, "counts": dict(modules[top]["cells"])}

    # A kept module inside a unit is counted in that unit already
    nested = set()
    for name in modules:
        if name == top:
            continue
        for sub in modules[name]["submodules"]:
            nested.add(unit_of(sub))
    present = set(units)
    for unit in nested:
        units.pop(unit, None)
    return units, present, totals(modules, top, memo)


# ============================================================================
# Report
# ============================================================================

def row_of(unit):
    """Budget row of a unit; units no row names belong to the top."""
    for row in BUDGETS:
        if unit in row[1]:
            return row[0]
    return "ingress, top"


def main():
    parser = argparse.ArgumentParser(description="Per-unit utilization from Yosys stat output.")
    parser.add_argument("stat", help="output of Yosys stat on the hierarchical netlist")
    parser.add_argument("--require", action="append", default=None,
                        help="unit that must be present (default: every unit of the specification)")
    parser.add_argument("--strict", action="store_true",
                        help="also fail when a unit exceeds the specification's estimate")
    args = parser.parse_args()

    try:
        with open(args.stat) as handle:
            text = handle.read()
        modules = parse_stat(text)
        top = top_of(modules)
        units, present, design = unit_rows(modules, top)
    except (OSError, StatError) as error:
        print("utilization: %s" % error, file=sys.stderr)
        return 1

    faults = []
    unknown = sorted(set(design) - KNOWN_TYPES)
    if unknown:
        faults.append("cell types the flow does not expect: %s" % ", ".join(unknown))
    required = args.require if args.require is not None else REQUIRED_UNITS
    for unit in required:
        if unit not in present:
            faults.append("unit %s is absent from the netlist hierarchy" % unit)

    # Per unit
    header = "%-16s %5s %7s %7s %7s %7s %5s %5s %4s %4s %8s"
    print(header % ("Unit", "Inst", "LUT4", "CCU2C", "FF", "DPR16X4", "EBR", "PLL", "IO",
                    "IOL", "LUTsites"))
    for unit in sorted(units):
        row = columns_of(units[unit]["counts"])
        units[unit]["row"] = row
        print(header % (unit, units[unit]["instances"], row["LUT4"], row["CCU2C"], row["TRELLIS_FF"],
                        row["TRELLIS_DPR16X4"], row["DP16KD"], row["EHXPLLL"], row["IO"],
                        row["IOLOGIC"], row["LUT sites"]))

    # Against the budgets
    print()
    print("%-14s %9s %9s %9s %6s %6s %6s  %s" % ("Budget row", "LUTsites", "req.", "est.",
                                               "EBRs", "req.", "est.", "Status"))
    for row_name, members, required_luts, required_ebrs, estimate_luts, estimate_ebrs in BUDGETS:
        luts = ebrs = 0
        for unit in units:
            if row_of(unit) == row_name:
                luts += units[unit]["row"]["LUT sites"]
                ebrs += units[unit]["row"]["DP16KD"]
        status = []
        if luts > estimate_luts:
            status.append("LUTs over the estimate")
        if ebrs > estimate_ebrs:
            status.append("EBRs over the estimate")
        if args.strict and status:
            faults.append("%s: %s" % (row_name, ", ".join(status)))
        print("%-14s %9d %9s %9d %6d %6s %6d  %s" % (
            row_name, luts, "-" if required_luts is None else required_luts, estimate_luts,
            ebrs, "-" if required_ebrs is None else required_ebrs, estimate_ebrs,
            ", ".join(status) or "within"))

    # Whole design
    whole = columns_of(design)
    print()
    print("Design: %d LUT4, %d CCU2C, %d TRELLIS_FF, %d TRELLIS_DPR16X4, %d EBR, %d EHXPLLL, %d IO, "
          "%d IOLOGIC" % (whole["LUT4"], whole["CCU2C"], whole["TRELLIS_FF"], whole["TRELLIS_DPR16X4"],
                          whole["DP16KD"], whole["EHXPLLL"], whole["IO"], whole["IOLOGIC"]))
    print("LUT sites %d of %d (%.1f%%), EBRs %d of %d (%.1f%%)" % (
        whole["LUT sites"], DEVICE_LUTS, 100.0 * whole["LUT sites"] / DEVICE_LUTS,
        whole["DP16KD"], DEVICE_EBRS, 100.0 * whole["DP16KD"] / DEVICE_EBRS))
    if whole["LUT sites"] > DEVICE_LUTS:
        faults.append("the design needs %d LUT sites, the device has %d" % (whole["LUT sites"], DEVICE_LUTS))
    if whole["DP16KD"] > DEVICE_EBRS:
        faults.append("the design needs %d EBRs, the device has %d" % (whole["DP16KD"], DEVICE_EBRS))
    if whole["TRELLIS_FF"] > DEVICE_LUTS:
        faults.append("the design needs %d flip-flops, the device has %d" % (whole["TRELLIS_FF"], DEVICE_LUTS))

    for fault in faults:
        print("utilization: %s" % fault, file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
