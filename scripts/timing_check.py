#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# timing_check.py  Setup and hold sign-off over the place-and-route seeds
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

# Receive-Steering Image Specification, section 2.1, Clock plan: the board
# reference and the three forwarded clocks, in MHz
PIN_CLOCKS = {
    "ref_clk":     100.0,
    "fab0_rx_clk": 85.714,
    "fab1_rx_clk": 85.714,
    "host_rx_clk": 85.714,
}

# Hold times are taken from the installed Trellis timing database, per cell
# family, as the largest of any pin of that family
HOLD_FAMILIES = {"TRELLIS_FF": "SLOGICB", "TRELLIS_COMB": "SLOGICB", "TRELLIS_RAMW": "SDPRAME",
                 "DP16KD": "DP16KD", "IOLOGIC": "IOLOGIC", "SIOLOGIC": "IOLOGIC",
                 "MULT18X18D": "MULT18X18D"}

# Drivers whose clock-to-output delay starts a hold path; any other driver
# is given none, which can only lower the slack
LAUNCH_FAMILIES = {"TRELLIS_FF": "SLOGICB", "DP16KD": "DP16KD"}


class TimingError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def hold_times(database):
    """Largest hold time in ns of each cell family of the speed grade."""
    path = os.path.join(database, "cells.json")
    try:
        with open(path) as handle:
            cells = json.load(handle)
    except OSError as error:
        raise TimingError("Trellis timing database: %s" % error)
    families = {}
    for name, entries in cells.items():
        family = name.split(":")[0]
        for entry in entries:
            if entry.get("type") == "SetupHold":
                families[family] = max(families.get(family, 0), max(entry["hold"]) / 1000.0)
    if "SLOGICB" not in families:
        raise TimingError("%s has no SLOGICB hold times" % path)
    return families


def clock_to_out(database):
    """Smallest clock-to-output delay in ns of the flip-flop and block RAM families."""
    path = os.path.join(database, "cells.json")
    with open(path) as handle:
        cells = json.load(handle)
    delays = {}
    for name, entries in cells.items():
        family = name.split(":")[0]
        if family not in ("SLOGICB", "DP16KD"):
            continue
        for entry in entries:
            if entry.get("type") == "IOPath" and entry.get("from_pin", "").startswith("CLK"):
                delay = min(entry["rising"] + entry["falling"]) / 1000.0
                delays[family] = min(delays.get(family, delay), delay)
    if "SLOGICB" not in delays:
        raise TimingError("%s has no SLOGICB clock-to-output delay" % path)
    return delays


def read_seed(directory):
    """Exit status, clock results, constraints and hold data of one seed."""
    seed = {"directory": directory, "faults": [], "clocks": {}, "hold": {}, "hold_ran": False}
    status_path = os.path.join(directory, "status")
    log_path = os.path.join(directory, "pnr.log")
    report_path = os.path.join(directory, "report.json")
    if not os.path.exists(status_path) or not os.path.exists(log_path):
        seed["faults"].append("not run (no status or log)")
        return seed
    with open(status_path) as handle:
        seed["status"] = int(handle.read().strip() or "1")
    with open(log_path, errors="replace") as handle:
        log = handle.read()
    seed["log"] = log

    # Constraints nextpnr took from the LPF or derived through the PLLs
    constrained = {}
    for name, value in re.findall(r"constraining clock net '([^']+)' to ([0-9.]+) MHz", log):
        constrained[name] = float(value)
    for value, name in re.findall(r"Derived frequency constraint of ([0-9.]+) MHz for net (\S+)", log):
        constrained[name] = float(value)
    seed["constrained"] = constrained

    errors = [line for line in log.splitlines() if line.startswith("ERROR:")]
    timing_errors = [line for line in errors if "Max frequency for clock" in line]
    other_errors = [line for line in errors if line not in timing_errors]
    if other_errors:
        seed["faults"].append("nextpnr failed: %s" % other_errors[0][7:].strip())
    if "Hold/min time violation" in log:
        seed["faults"].append("nextpnr reports hold violations")
    if seed["status"] != 0 and not errors:
        seed["faults"].append("nextpnr exited with status %d" % seed["status"])

    # Final clock results: the report, else the last lines of the log
    if os.path.exists(report_path) and "Routing complete" in log:
        with open(report_path) as handle:
            report = json.load(handle)
        for clock, result in report.get("fmax", {}).items():
            seed["clocks"][clock] = (result["achieved"], result["constraint"])
        seed["report"] = report
    else:
        for clock, achieved, verdict, constraint in re.findall(
                r"Max frequency for clock '([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)", log):
            seed["clocks"][clock] = (float(achieved), float(constraint))
        if "Routing complete" not in log:
            seed["faults"].append("routing did not complete")
    if not seed["clocks"]:
        seed["faults"].append("no clock results")
    return seed


def constraint_name(clock):
    """Net name of a clock as nextpnr reports it, without global-buffer decoration."""
    name = clock
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    return re.sub(r"\$TRELLIS_IO_IN$", "", name)


# ============================================================================
# Checks
# ============================================================================

def check_setup(seed):
    for clock, (achieved, constraint) in sorted(seed["clocks"].items()):
        name = constraint_name(clock)
        wanted = seed.get("constrained", {}).get(name)
        if wanted is None:
            seed["faults"].append("clock %s has no constraint from the LPF or a PLL" % clock)
        elif abs(wanted - constraint) > 0.01 * wanted:
            seed["faults"].append("clock %s is timed at %.3f MHz, the constraint is %.3f MHz"
                                  % (clock, constraint, wanted))
        if achieved < constraint:
            seed["faults"].append("clock %s reaches %.2f MHz, below %.2f MHz" % (clock, achieved, constraint))


def check_hold(seed, families, launch_delays, skew, cell_types):
    """Hold slack of every same-clock endpoint from the routed minimum delays."""
    report = seed.get("report")
    if report is None:
        seed["faults"].append("hold unchecked: no report")
        return
    if "detailed_net_timings" not in report:
        seed["faults"].append("hold unchecked: nextpnr-ecp5 prints hold violations only when it finds "
                              "one and reports no hold slack, and the report lacks the minimum delays "
                              "of --detailed-timing-report")
        return
    seed["hold_ran"] = True
    default = max(families.values())
    count = 0
    for net in report["detailed_net_timings"]:
        for endpoint in net.get("endpoints", []):
            if net["event"] != endpoint["event"] or "<async>" in endpoint["event"]:
                continue
            family = HOLD_FAMILIES.get(cell_types.get(endpoint["cell"], ""))
            hold = families.get(family, default)
            launch = LAUNCH_FAMILIES.get(cell_types.get(net.get("driver", ""), ""))
            slack = launch_delays.get(launch, 0.0) + endpoint["delay"][0] - hold - skew
            clock = endpoint["event"].split(" ", 1)[-1]
            count += 1
            if clock not in seed["hold"] or slack < seed["hold"][clock][0]:
                seed["hold"][clock] = (slack, "%s.%s" % (endpoint["cell"], endpoint["port"]))
    for clock, (slack, where) in sorted(seed["hold"].items()):
        if slack < 0:
            seed["faults"].append("hold fails on %s at %s, slack %.3f ns" % (clock, where, slack))
    seed["hold_paths"] = count


def cell_types_of(directory):
    path = os.path.join(directory, "routed.json")
    if not os.path.exists(path):
        return {}
    with open(path) as handle:
        routed = json.load(handle)
    types = {}
    for module in routed.get("modules", {}).values():
        for name, cell in module.get("cells", {}).items():
            types[name] = cell["type"]
    return types


# ============================================================================
# Pin clock constraints
# ============================================================================

def check_frequencies(lpf):
    faults = []
    found = {}
    with open(lpf) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#")[0].strip()
            if not text.upper().startswith("FREQUENCY"):
                continue
            match = re.match(r'^FREQUENCY\s+PORT\s+"([^"]+)"\s+([0-9.]+)\s*MHZ\s*;$', text, re.I)
            if not match:
                faults.append("%s:%d: FREQUENCY line not understood" % (lpf, number))
                continue
            found[match.group(1)] = float(match.group(2))
    for port, frequency in sorted(PIN_CLOCKS.items()):
        if port not in found:
            faults.append("no FREQUENCY line for %s" % port)
        elif abs(found[port] - frequency) > 1e-6 * frequency:
            faults.append("%s is constrained to %g MHz, the clock plan gives %g MHz"
                          % (port, found[port], frequency))
    for port in sorted(set(found) - set(PIN_CLOCKS)):
        faults.append("FREQUENCY line for %s, which the clock plan does not name" % port)
    for port, frequency in sorted(found.items()):
        print("%-14s %10.3f MHz" % (port, frequency))
    return faults


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Setup and hold over the place-and-route seeds.")
    parser.add_argument("seeds", nargs="*", help="seed directories, the committed seed first")
    parser.add_argument("--database", default="/usr/local/share/trellis/database/ECP5/timing/speed_7")
    parser.add_argument("--skew", type=float, default=None,
                        help="clock skew allowance in ns charged to every hold path")
    parser.add_argument("--lpf", help="check only the pin clock FREQUENCY lines of this LPF")
    args = parser.parse_args()

    if args.lpf:
        faults = check_frequencies(args.lpf)
        for fault in faults:
            print("timing_check: %s" % fault, file=sys.stderr)
        return 1 if faults else 0
    if len(args.seeds) < 2:
        parser.error("give the committed seed and at least one other")
    if args.skew is None:
        parser.error("--skew is required")

    try:
        families = hold_times(args.database)
        launch_delays = clock_to_out(args.database)
        seeds = []
        for directory in args.seeds:
            seed = read_seed(directory)
            if "log" in seed:
                check_setup(seed)
                check_hold(seed, families, launch_delays, args.skew, cell_types_of(directory))
            seeds.append(seed)
    except (OSError, ValueError, KeyError, TimingError) as error:
        print("timing_check: %s" % error, file=sys.stderr)
        return 1

    # One table for every seed
    names = [os.path.basename(os.path.normpath(seed["directory"])) for seed in seeds]
    clocks = sorted({clock for seed in seeds for clock in seed["clocks"]})
    width = max([len("hold " + clock) for clock in clocks] + [24])
    print(("%-*s %11s" % (width, "Clock", "Constraint")) + "".join(" %16s" % name for name in names))
    for clock in clocks:
        constraints = {seed["clocks"][clock][1] for seed in seeds if clock in seed["clocks"]}
        line = "%-*s %7.2f MHz" % (width, clock, max(constraints))
        for seed in seeds:
            if clock in seed["clocks"]:
                achieved, constraint = seed["clocks"][clock]
                line += " %10.2f %s" % (achieved, "PASS" if achieved >= constraint else "FAIL")
            else:
                line += " %16s" % "no paths"
        print(line)
    hold_clocks = sorted({clock for seed in seeds for clock in seed["hold"]})
    for clock in hold_clocks:
        line = "%-*s %11s" % (width, "hold " + clock, "slack ns")
        for seed in seeds:
            line += " %16s" % ("%.3f" % seed["hold"][clock][0] if clock in seed["hold"] else "-")
        print(line)
    print(("%-*s %11s" % (width, "Result", "")) +
          "".join(" %16s" % ("PASS" if not seed["faults"] else "FAIL") for seed in seeds))
    print()
    print("Hold: smallest clock-to-output of a launching flip-flop or block RAM plus the minimum routed "
          "delay, minus the Trellis hold time and %.2f ns assumed clock skew, same-clock endpoints only"
          % args.skew)

    for name, seed in zip(names, seeds):
        for fault in seed["faults"]:
            print("timing_check: %s: %s" % (name, fault), file=sys.stderr)

    committed = not seeds[0]["faults"]
    others = [not seed["faults"] for seed in seeds[1:]]
    if not committed:
        print("timing_check: the committed seed %s does not meet timing" % names[0], file=sys.stderr)
    if not any(others):
        print("timing_check: none of the other seeds meets timing", file=sys.stderr)
    return 0 if committed and any(others) else 1


if __name__ == "__main__":
    sys.exit(main())
