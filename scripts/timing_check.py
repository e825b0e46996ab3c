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

# The write port of a LUT RAM sits on its TRELLIS_COMB cell and has the
# hold times of SDPRAME
RAM_WRITE_PORTS = re.compile(r"^(WAD\d|WD\d?|WRE)$")

# Launch of a cell output: the clock input of a register with the parameter
# that inverts it, or a path back through the inputs of a combinational cell
REGISTER_CLOCKS = {"TRELLIS_FF": lambda port: ("CLK", "CLKMUX"),
                   "DP16KD": lambda port: ("CLKA", "CLKAMUX") if port.startswith("DOA") else ("CLKB", "CLKBMUX")}
COMBINATIONAL   = {"TRELLIS_COMB", "TRELLIS_RAMW", "DCCA"}
ASYNC_LAUNCH    = "<async>"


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


class Netlist:
    """Drivers and clock inputs of the routed netlist, to find the launch clocks of a net."""

    def __init__(self, path, clocks):
        with open(path) as handle:
            routed = json.load(handle)
        modules = list(routed.get("modules", {}).values())
        if len(modules) != 1:
            raise TimingError("%s holds %d modules, one flat module was expected" % (path, len(modules)))
        module = modules[0]
        self.clocks = clocks
        self.cells = module.get("cells", {})
        self.bits = {name: net["bits"] for name, net in module.get("netnames", {}).items()}
        self.bit_names = {}
        for name, bits in self.bits.items():
            for bit in bits:
                self.bit_names.setdefault(bit, name)
        self.drivers = {}
        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"].get(port, []):
                        self.drivers[bit] = (name, port)
        self.launch_of_bit = {}

    def cell_type(self, name):
        return self.cells.get(name, {}).get("type", "")

    def describe(self, name, port):
        """Cell type, port and placement of one end of a path."""
        bel = self.cells.get(name, {}).get("attributes", {}).get("NEXTPNR_BEL", "unplaced")
        return "%s.%s at %s (%s)" % (self.cell_type(name), port, bel, name)

    def clock_of(self, cell, port):
        bits = cell["connections"].get(port, [])
        return self.bit_names.get(bits[0]) if bits and not isinstance(bits[0], str) else None

    def edge_event(self, cell, port, inversion):
        """Launch event of a clock input, or ASYNC_LAUNCH when it has no clock."""
        clock = self.clock_of(cell, port)
        if clock is None:
            return ASYNC_LAUNCH
        edge = "negedge" if cell.get("parameters", {}).get(inversion) == "INV" else "posedge"
        return "%s %s" % (edge, clock)

    def cell_launches(self, name, port):
        """Launch clocks of one cell output, and the input bits to trace further back."""
        cell = self.cells[name]
        kind = cell["type"]
        launches = set()
        inputs = []
        if kind in REGISTER_CLOCKS:
            launches.add(self.edge_event(cell, *REGISTER_CLOCKS[kind](port)))
            return launches, inputs
        if kind == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE") == "DPRAM":
            launches.add(self.edge_event(cell, "WCK", "WCKMUX"))
        if kind in COMBINATIONAL:
            for input_port, direction in cell.get("port_directions", {}).items():
                if direction == "input" and input_port != "WCK":
                    for bit in cell["connections"].get(input_port, []):
                        if isinstance(bit, str):
                            launches.add(ASYNC_LAUNCH)
                        else:
                            inputs.append(bit)
            return launches, inputs

        # Any other cell is taken as a register of both edges of every clock
        # at its inputs
        for input_port, direction in cell.get("port_directions", {}).items():
            if direction == "input":
                clock = self.clock_of(cell, input_port)
                if clock in self.clocks:
                    launches |= {"posedge " + clock, "negedge " + clock}
        return (launches or {ASYNC_LAUNCH}), inputs

    def bit_launches(self, start):
        """Launch clocks of one bit, from its cone back to the registers, without recursion."""
        stack = [(start, False)]
        open_bits = set()
        while stack:
            bit, expanded = stack.pop()
            if bit in self.launch_of_bit:
                continue
            driver = self.drivers.get(bit)
            if driver is None:
                self.launch_of_bit[bit] = frozenset([ASYNC_LAUNCH])
                continue
            launches, inputs = self.cell_launches(*driver)
            if not expanded:
                if bit in open_bits:
                    continue
                open_bits.add(bit)
                stack.append((bit, True))
                stack.extend((input_bit, False) for input_bit in inputs
                             if input_bit not in self.launch_of_bit and input_bit not in open_bits)
                continue

            # A combinational loop contributes nothing beyond what it reaches
            for input_bit in inputs:
                launches |= self.launch_of_bit.get(input_bit, frozenset())
            self.launch_of_bit[bit] = frozenset(launches)
            open_bits.discard(bit)
        return self.launch_of_bit[start]

    def launches(self, net_name):
        """Every clock event that launches a path into the net, ASYNC_LAUNCH for a pin or constant."""
        if net_name not in self.bits:
            raise TimingError("net %s of the report is not in the routed netlist" % net_name)
        found = set()
        for bit in self.bits[net_name]:
            found |= {ASYNC_LAUNCH} if isinstance(bit, str) else self.bit_launches(bit)
        return found


def event_clock(event):
    return event.split(" ", 1)[-1] if event != ASYNC_LAUNCH else None


def other_edge(event):
    edge, clock = event.split(" ", 1)
    return ("negedge " if edge == "posedge" else "posedge ") + clock


def hold_time(families, kind, port):
    if kind == "TRELLIS_COMB" and RAM_WRITE_PORTS.match(port):
        return families.get("SDPRAME", max(families.values()))
    return families.get(HOLD_FAMILIES.get(kind), max(families.values()))


def check_hold(seed, families, skew, directory):
    """Hold slack of every endpoint with a path from its own clock, from the routed minimum delays."""
    report = seed.get("report")
    if report is None:
        seed["faults"].append("hold unchecked: no report")
        return
    if "detailed_net_timings" not in report:
        seed["faults"].append("hold unchecked: nextpnr-ecp5 prints hold violations only when it finds "
                              "one and reports no hold slack, and the report lacks the minimum delays "
                              "of --detailed-timing-report")
        return
    routed = os.path.join(directory, "routed.json")
    if not os.path.exists(routed):
        seed["faults"].append("hold unchecked: no routed netlist to find the launch clocks")
        return
    nets = report["detailed_net_timings"]
    clocks = {event_clock(endpoint["event"]) for net in nets for endpoint in net.get("endpoints", [])}
    clocks.discard(None)
    netlist = Netlist(routed, clocks)

    # The report names only the launch of a net's first entry, so the launch
    # events of each endpoint come from its cone in the routed netlist. An
    # endpoint that its own clock reaches is judged on its smallest arrival,
    # which is the same-clock one or smaller. A launch on the other edge only
    # is half a period earlier than the edge it must not disturb.
    seed["hold_ran"] = True
    seed["hold_failing"] = []
    count = 0
    mixed = 0
    for net in nets:
        launches = netlist.launches(net["net"])
        for endpoint in net.get("endpoints", []):
            clock = event_clock(endpoint["event"])
            if clock is None:
                continue
            if endpoint["event"] in launches:
                offset = 0.0
            elif other_edge(endpoint["event"]) in launches:
                constraint = report.get("fmax", {}).get(clock, {}).get("constraint")
                offset = 500.0 / constraint if constraint else 0.0
            else:
                continue
            count += 1
            if len(launches) > 1:
                mixed += 1
            hold = hold_time(families, netlist.cell_type(endpoint["cell"]), endpoint["port"])
            slack = endpoint["delay"][0] + offset - hold - skew
            if slack < 0:
                seed["hold_failing"].append((slack, clock, endpoint["delay"][0], hold,
                                             netlist.describe(net["driver"], net["port"]),
                                             netlist.describe(endpoint["cell"], endpoint["port"])))
            if clock not in seed["hold"] or slack < seed["hold"][clock][0]:
                seed["hold"][clock] = (slack, "%s.%s" % (endpoint["cell"], endpoint["port"]))
    for clock, (slack, where) in sorted(seed["hold"].items()):
        if slack < 0:
            seed["faults"].append("hold fails on %s at %s, slack %.3f ns" % (clock, where, slack))

    # nextpnr gives a clock a maximum frequency only for its same-clock paths
    for clock in sorted(seed["clocks"]):
        if clock not in seed["hold"]:
            seed["faults"].append("clock %s has same-clock paths and no hold result" % clock)
    seed["hold_paths"] = count
    seed["hold_mixed"] = mixed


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
    parser.add_argument("--hold-list", type=int, default=10,
                        help="failing hold endpoints listed per seed, worst first")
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
        seeds = []
        for directory in args.seeds:
            seed = read_seed(directory)
            if "log" in seed:
                check_setup(seed)
                check_hold(seed, families, args.skew, directory)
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
    print("Hold: minimum routed arrival, which holds the launch's clock-to-output, minus the Trellis "
          "hold time and %.2f ns assumed clock skew, at every endpoint that its own clock reaches"
          % args.skew)
    print("Endpoints judged: %s, of which reached from more than one clock: %s"
          % (", ".join(str(seed.get("hold_paths", "-")) for seed in seeds),
             ", ".join(str(seed.get("hold_mixed", "-")) for seed in seeds)))

    for name, seed in zip(names, seeds):
        failing = sorted(seed.get("hold_failing", []))
        if failing:
            print()
            print("%s: %d endpoints fail hold, the worst %d:" % (name, len(failing), min(len(failing), args.hold_list)))
            for slack, clock, arrival, hold, driver, sink in failing[:args.hold_list]:
                print("  %7.3f ns  %s  arrival %.3f, hold %.3f" % (slack, clock, arrival, hold))
                print("             net driver %s" % driver)
                print("             endpoint   %s" % sink)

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
