#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# endpoints.py  Failing endpoints of one clock by unit and cause
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

DEVICE_ARGUMENTS = ["--85k", "--package", "CABGA554", "--speed", "7"]

# Cause thresholds
DEPTH_LEVELS = 8            # LUT levels on one path
FANOUT_LOADS = 64           # loads of one net on the path
BLOCK_RAM_ROUTE_NS = 1.5    # routed delay into or out of a DP16KD
CAUSES = ("crossing", "block RAM", "fanout", "depth", "routing")
CAUSE_TEXT = {
    "crossing":  "crossing between units through logic, not from a register",
    "block RAM": "block RAM distance, route to or from a DP16KD of %.1f ns or more" % BLOCK_RAM_ROUTE_NS,
    "fanout":    "fanout, a net of %d loads or more on the path" % FANOUT_LOADS,
    "depth":     "logic depth, %d LUT levels or more" % DEPTH_LEVELS,
    "routing":   "none of these, long routes inside one unit",
}

# Agreement with nextpnr's own arrival times, in ns
TOLERANCE_NS = 0.05

# Cells that the analysis times, and cells that only bound it (I/O, clocking)
TIMED_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"}
BOUNDARY_TYPES = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "EHXPLLL", "CLKDIVF", "ECLKSYNCB",
                  "ECLKBRIDGECS", "TRELLIS_ECLKBUF", "DCSC", "GSR", "USRMCLK"}


class AnalysisError(Exception):
    pass


# ============================================================================
# Routed delays, taken from nextpnr on the routed design
# ============================================================================

def dump_route_delays(context, path):
    """Runs inside nextpnr-ecp5 --run: routed delay of every connection in ps."""
    nets = {}
    for entry in context.nets:
        net = entry.second
        if net.driver.cell is None:
            continue
        sinks = []
        for user in net.users:
            if user.cell is not None:
                sinks.append([user.cell.name, user.port, context.getNetinfoRouteDelay(net, user)])
        nets[entry.first] = [net.driver.cell.name, net.driver.port, sinks]
    with open(path, "w") as handle:
        json.dump(nets, handle)
    print("endpoints: routed delays of %d nets written to %s" % (len(nets), path))


def route_delays(seed_directory, script):
    """Routed delays of a seed, read back from nextpnr once and kept beside it."""
    routed = os.path.join(seed_directory, "routed.json")
    path = os.path.join(seed_directory, "route_delays.json")
    if not os.path.exists(routed):
        raise AnalysisError("%s is missing" % routed)
    if not os.path.exists(path) or os.path.getmtime(path) < os.path.getmtime(routed):
        environment = dict(os.environ, ENDPOINTS_DELAYS=path + ".new")
        command = ["nextpnr-ecp5"] + DEVICE_ARGUMENTS + ["--json", routed, "--run", script,
                                                         "--log", os.path.join(seed_directory, "route_delays.log"),
                                                         "--quiet"]
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                universal_newlines=True)
        if result.returncode != 0 or not os.path.exists(path + ".new"):
            raise AnalysisError("nextpnr-ecp5 could not read back the routed delays (status %d)\n%s"
                                % (result.returncode, result.stdout[-2000:]))
        os.replace(path + ".new", path)
    with open(path) as handle:
        return json.load(handle)


# ============================================================================
# Cell delays from the Trellis timing database
# ============================================================================

class CellTiming:
    def __init__(self, database):
        path = os.path.join(database, "cells.json")
        try:
            with open(path) as handle:
                self.cells = json.load(handle)
        except OSError as error:
            raise AnalysisError("Trellis timing database: %s" % error)
        for name in ("SLOGICB", "SCCU2C", "SDPRAME", "SRAMWB", "DP16KD:REGMODE_A=NOREG,REGMODE_B=NOREG"):
            if name not in self.cells:
                raise AnalysisError("%s has no %s entries" % (path, name))

    def path(self, cell, source, destination):
        """Largest delay in ns from one pin to another, as nextpnr takes it."""
        for entry in self.cells[cell]:
            if entry["type"] == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == destination:
                return max(entry["rising"][2], entry["falling"][2]) / 1000.0
        raise AnalysisError("no %s to %s delay for %s" % (source, destination, cell))

    def write_port_arcs(self):
        """Pin pairs of the distributed RAM write port cell."""
        return [(entry["from_pin"], entry["to_pin"], max(entry["rising"][2], entry["falling"][2]) / 1000.0)
                for entry in self.cells["SRAMWB"] if entry["type"] == "IOPath"]

    def setup(self, cell, pin):
        values = [entry["setup"][2] for entry in self.cells[cell]
                  if entry["type"] == "SetupHold" and entry.get("pin") == pin]
        if not values:
            raise AnalysisError("no setup time for %s pin %s" % (cell, pin))
        return max(values) / 1000.0


def block_ram_key(parameters):
    return "DP16KD:REGMODE_A=%s,REGMODE_B=%s" % (parameters.get("REGMODE_A", "NOREG").strip(),
                                                parameters.get("REGMODE_B", "NOREG").strip())


def parameter_value(text):
    """Integer parameter, written by nextpnr as 32 binary digits."""
    text = str(text).strip()
    if len(text) == 32 and set(text) <= {"0", "1"}:
        return int(text, 2)
    return int(text)


def wide_block_ram(parameters):
    return any(parameter_value(parameters.get("DATA_WIDTH_" + side, "18")) == 36 for side in "AB")


# ============================================================================
# Timing graph
# ============================================================================

class Design:
    def __init__(self, routed_path, delays, timing, clock):
        with open(routed_path) as handle:
            modules = json.load(handle)["modules"]
        if len(modules) != 1:
            raise AnalysisError("%s should hold one flattened module" % routed_path)
        self.cells = next(iter(modules.values()))["cells"]
        self.timing = timing
        self.delays = delays

        # Clock net of every sequential cell
        self.clock_of = {}
        for net, (driver, port, sinks) in delays.items():
            for cell, pin, delay in sinks:
                if pin in ("CLK", "CLKA", "CLKB", "WCK"):
                    self.clock_of[(cell, pin)] = net
        self.clock = self.find_clock(clock)

        # Connections, fanout and the driver of every input pin
        self.fanout = {}
        self.sinks_of = {}
        self.driver_of = {}
        for net, (driver, port, sinks) in delays.items():
            if sinks and not all(pin in ("CLK", "CLKA", "CLKB", "WCK") for _, pin, _ in sinks):
                self.fanout[net] = len(sinks)
            self.sinks_of[(driver, port)] = (net, [(cell, pin, delay / 1000.0) for cell, pin, delay in sinks])
            for cell, pin, delay in sinks:
                self.driver_of[(cell, pin)] = (driver, port, net, delay / 1000.0)

    def find_clock(self, clock):
        names = set(self.clock_of.values())
        for candidate in ("$glbnet$" + clock, clock):
            if candidate in names:
                return candidate
        raise AnalysisError("no clock net %s in the routed design" % clock)

    def location(self, cell):
        bel = self.cells[cell].get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"^X(\d+)/Y(\d+)/", bel)
        return (int(match.group(1)), int(match.group(2))) if match else None

    def clocked(self, cell, pin):
        """True if this clock pin is on the analysed clock at its rising edge."""
        if self.clock_of.get((cell, pin)) != self.clock:
            return False
        parameters = self.cells[cell]["parameters"]
        return parameters.get(pin + "MUX", pin).strip() != "INV"

    # ------------------------------------------------------------------------
    # Arcs of one cell: (input, output, delay) and its start and end points
    # ------------------------------------------------------------------------

    def arcs(self, name):
        cell = self.cells[name]
        kind = cell["type"]
        parameters = cell["parameters"]
        if kind == "TRELLIS_COMB":
            mode = parameters.get("MODE", "LOGIC").strip()
            if mode == "LOGIC":
                lut = self.timing.path("SLOGICB", "A0", "F0")
                return [(pin, "F", lut) for pin in "ABCD"] + \
                       [("M", "OFX", self.timing.path("SLOGICB", "M0", "OFX0")),
                        ("FXA", "OFX", self.timing.path("SLOGICB", "FXA", "OFX1")),
                        ("FXB", "OFX", self.timing.path("SLOGICB", "FXB", "OFX1"))]
            if mode == "CCU2":
                # The database times a whole CCU2C. Its carry ripple is charged
                # to the lower half, as nextpnr-ecp5 splits it.
                half = "1" if cell.get("attributes", {}).get("NEXTPNR_BEL", "").endswith("K1") else "0"
                ripple = self.timing.path("SCCU2C", "FCI", "FCO")
                arcs = [(pin, "F", self.timing.path("SCCU2C", pin + half, "F" + half)) for pin in "ABCD"]
                arcs += [(pin, "FCO", self.timing.path("SCCU2C", pin + half, "FCO")) for pin in "ABCD"]
                if half == "0":
                    arcs += [("FCI", "F", self.timing.path("SCCU2C", "FCI", "F0")), ("FCI", "FCO", ripple)]
                else:
                    arcs += [("FCI", "F", self.timing.path("SCCU2C", "FCI", "F1") - ripple), ("FCI", "FCO", 0.0)]
                return arcs
            if mode == "DPRAM":
                return [(pin, "F", self.timing.path("SDPRAME", "RAD0", "F0")) for pin in "ABCD"]
            if mode == "RAMW_BLOCK":
                return []
            raise AnalysisError("TRELLIS_COMB %s has mode %s, which the analysis does not know" % (name, mode))
        if kind == "TRELLIS_RAMW":
            return self.timing.write_port_arcs()
        return []

    def start_delay(self, name, port):
        """Clock-to-output delay if this output launches on the analysed clock."""
        cell = self.cells[name]
        kind = cell["type"]
        if kind == "TRELLIS_FF" and port == "Q" and self.clocked(name, "CLK"):
            return self.timing.path("SLOGICB", "CLK", "Q0")
        if kind == "DP16KD" and port.startswith("DO"):
            # At 36 bits both halves of the read data leave on the read clock of
            # port B, as nextpnr-ecp5 times them
            side = port[2]
            clock = "CLKB" if wide_block_ram(cell["parameters"]) else "CLK" + side
            if self.clocked(name, clock):
                return self.timing.path(block_ram_key(cell["parameters"]), "CLK" + side, port)
        return None

    def end_setup(self, name, port):
        """Setup time if this input is captured by the analysed clock, else None."""
        cell = self.cells[name]
        kind = cell["type"]
        if kind == "TRELLIS_FF" and port in ("DI", "M", "CE", "LSR"):
            if not self.clocked(name, "CLK"):
                return None
            return self.timing.setup("SLOGICB", {"DI": "DI0", "M": "M0", "CE": "CE", "LSR": "LSR"}[port])
        if kind == "DP16KD" and not port.startswith("CLK"):
            side = re.sub(r"\d+$", "", port)[-1]
            if port.startswith("DIB") and wide_block_ram(cell["parameters"]):
                side = "A"
            if side not in "AB" or not self.clocked(name, "CLK" + side):
                return None
            return self.timing.setup(block_ram_key(cell["parameters"]), port)
        if kind == "TRELLIS_COMB" and port in ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"):
            if not self.clocked(name, "WCK"):
                return None
            return self.timing.setup("SDPRAME", "WD0" if port == "WD" else port)
        return None


# ============================================================================
# Arrival times
# ============================================================================

def arrivals(design):
    """Latest arrival at every pin reached from the analysed clock, with its predecessor."""
    arrival = {}
    previous = {}
    arcs_of = {}
    pending = Counter()
    for name in design.cells:
        for source, destination, delay in design.arcs(name):
            if (name, source) in design.driver_of:
                arcs_of.setdefault((name, source), []).append((destination, delay))
                pending[(name, destination)] += 1

    # Kahn order from the launching outputs and every driverless pin
    ready = []
    for (driver, port) in design.sinks_of:
        start = design.start_delay(driver, port)
        if start is not None:
            arrival[(driver, port)] = start
            previous[(driver, port)] = None
        if pending[(driver, port)] == 0:
            ready.append((driver, port))
    visited = 0
    while ready:
        output = ready.pop()
        visited += 1
        if output not in design.sinks_of:
            continue
        net, sinks = design.sinks_of[output]
        for cell, pin, delay in sinks:
            if output in arrival:
                value = arrival[output] + delay
                if value > arrival.get((cell, pin), -1.0):
                    arrival[(cell, pin)] = value
                    previous[(cell, pin)] = output
            for destination, cell_delay in arcs_of.get((cell, pin), []):
                target = (cell, destination)
                if (cell, pin) in arrival:
                    value = arrival[(cell, pin)] + cell_delay
                    if value > arrival.get(target, -1.0):
                        arrival[target] = value
                        previous[target] = (cell, pin)
                pending[target] -= 1
                if pending[target] == 0:
                    ready.append(target)
    stuck = [pin for pin, count in pending.items() if count > 0]
    if stuck:
        raise AnalysisError("combinational loop through %d pins, for example %s.%s"
                            % (len(stuck), stuck[0][0], stuck[0][1]))
    return arrival, previous


def trace(previous, endpoint):
    path = [endpoint]
    while previous.get(path[-1]) is not None:
        path.append(previous[path[-1]])
    return list(reversed(path))


# ============================================================================
# Causes
# ============================================================================

def unit_of(cell):
    if cell.startswith("$") or "." not in cell:
        return None
    return cell.split(".")[0]


def describe(design, path):
    """Figures of one path: pins alternate output, input, output, ..., endpoint."""
    levels = 0
    routing = 0.0
    logic = 0.0
    fanout = 0
    fanout_net = None
    block_ram_route = 0.0
    units = []
    segments = []
    for index in range(1, len(path)):
        source, destination = path[index - 1], path[index]
        if source[0] == destination[0]:
            delay = next(delay for src, dst, delay in design.arcs(source[0])
                         if src == source[1] and dst == destination[1])
            logic += delay
            if source[1] != "FCI":
                levels += 1
        else:
            driver, port, net, delay = design.driver_of[destination]
            routing += delay
            loads = design.fanout.get(net, 0)
            if loads > fanout:
                fanout, fanout_net = loads, net
            if design.cells[source[0]]["type"] == "DP16KD" or design.cells[destination[0]]["type"] == "DP16KD":
                block_ram_route = max(block_ram_route, delay)
            segments.append((delay, net, source[0], destination[0]))
    for cell, pin in path:
        unit = unit_of(cell)
        if unit is not None and (not units or units[-1] != unit):
            units.append(unit)

    # Only a boundary crossed from logic counts, a register may drive another unit
    driven_units = {unit_of(cell) for cell, pin in path[1:]} - {None}
    start = design.start_delay(*path[0]) or 0.0
    causes = []
    if len(driven_units) > 1:
        causes.append("crossing")
    if block_ram_route >= BLOCK_RAM_ROUTE_NS:
        causes.append("block RAM")
    if fanout >= FANOUT_LOADS:
        causes.append("fanout")
    if levels >= DEPTH_LEVELS:
        causes.append("depth")
    return {"levels": levels, "routing": routing, "logic": logic + start, "fanout": fanout,
            "fanout_net": fanout_net, "units": units, "causes": causes or ["routing"],
            "longest": max(segments) if segments else None}


# ============================================================================
# Comparison with nextpnr
# ============================================================================

def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise AnalysisError("report: %s" % error)
    for section in ("fmax", "critical_paths", "detailed_net_timings"):
        if section not in report:
            raise AnalysisError("%s has no %s section (run nextpnr with --report and "
                                "--detailed-timing-report)" % (path, section))
    return report


def nextpnr_arrivals(report, clock):
    """Latest arrival at each same-clock endpoint, as nextpnr reports it."""
    event = "posedge " + clock
    found = {}
    for net in report["detailed_net_timings"]:
        if net.get("event") != event:
            continue
        for endpoint in net["endpoints"]:
            if endpoint.get("event") == event:
                key = (endpoint["cell"], endpoint["port"])
                found[key] = max(found.get(key, 0.0), endpoint["delay"][1])
    if not found:
        raise AnalysisError("the detailed net timings hold no %s endpoint" % clock)
    return found


def nextpnr_critical_path(report, clock):
    event = "posedge " + clock
    for path in report["critical_paths"]:
        if path.get("from") == event and path.get("to") == event:
            last = path["path"][-1]
            return (last["to"]["cell"], last["to"]["port"]), sum(step["delay"] for step in path["path"])
    raise AnalysisError("the report has no %s critical path" % clock)


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Failing endpoints of one clock by unit and cause.")
    parser.add_argument("seed", help="place-and-route directory with routed.json and report.json")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--database", default="/usr/local/share/trellis/database/ECP5/timing/speed_7")
    parser.add_argument("--worst", type=int, default=10, help="worst paths listed")
    args = parser.parse_args()

    try:
        report = read_report(os.path.join(args.seed, "report.json"))
        timing = CellTiming(args.database)
        delays = route_delays(args.seed, os.path.abspath(__file__))
        design = Design(os.path.join(args.seed, "routed.json"), delays, timing, args.clock)
        if design.clock not in report["fmax"]:
            raise AnalysisError("the report gives no frequency for %s" % design.clock)
        period = 1000.0 / report["fmax"][design.clock]["constraint"]
        arrival, previous = arrivals(design)
        untimed = sorted({design.cells[cell]["type"] for cell, pin in arrival}
                         - TIMED_TYPES - BOUNDARY_TYPES)
        if untimed:
            raise AnalysisError("paths of %s reach cells the analysis cannot time: %s"
                                % (args.clock, ", ".join(untimed)))
        reference = nextpnr_arrivals(report, design.clock)
        critical_end, critical_delay = nextpnr_critical_path(report, design.clock)
    except (OSError, ValueError, KeyError, AnalysisError) as error:
        print("endpoints: %s" % error, file=sys.stderr)
        return 1

    # Every endpoint of the clock
    endpoints = []
    for (cell, pin) in design.driver_of:
        setup = design.end_setup(cell, pin)
        if setup is None or (cell, pin) not in arrival:
            continue
        endpoints.append((period - arrival[(cell, pin)] - setup, cell, pin, setup))
    endpoints.sort()
    faults = []

    # Agreement with nextpnr at every endpoint both analyses see
    differences = []
    for slack, cell, pin, setup in endpoints:
        if (cell, pin) in reference:
            differences.append((abs(arrival[(cell, pin)] - reference[(cell, pin)]), cell, pin))
    missing = len(reference) - len(differences)
    worst_difference = max(differences) if differences else (0.0, "", "")
    within = sum(1 for difference, _, _ in differences if difference <= TOLERANCE_NS)
    print("Clock %s, period %.3f ns, %d endpoints" % (design.clock, period, len(endpoints)))
    print("Against nextpnr's detailed net timings: %d endpoints compared, %d within %.2f ns, largest "
          "difference %.3f ns at %s.%s, %d nextpnr endpoints not found"
          % (len(differences), within, TOLERANCE_NS, worst_difference[0], worst_difference[1],
             worst_difference[2], missing))
    mine = arrival.get(critical_end)
    print("Against nextpnr's critical path: %s.%s, nextpnr %.3f ns, this estimate %s"
          % (critical_end[0], critical_end[1], critical_delay,
             "%.3f ns" % mine if mine is not None else "no arrival"))
    if mine is None or abs(mine + design.end_setup(*critical_end) - critical_delay) > TOLERANCE_NS:
        faults.append("the estimate at nextpnr's critical endpoint differs from nextpnr's path")
    worst_mine = period - endpoints[0][0] if endpoints else 0.0
    if worst_mine > critical_delay + TOLERANCE_NS:
        faults.append("the estimate finds a path of %.3f ns, longer than nextpnr's %.3f ns"
                      % (worst_mine, critical_delay))
    if missing or within != len(differences):
        faults.append("%d endpoints disagree with nextpnr by more than %.2f ns and %d are missing"
                      % (len(differences) - within, TOLERANCE_NS, missing))

    # Failing endpoints by unit and cause
    failing = [endpoint for endpoint in endpoints if endpoint[0] < 0]
    first = defaultdict(Counter)
    every = defaultdict(Counter)
    sequences = Counter()
    described = []
    for slack, cell, pin, setup in failing:
        figures = describe(design, trace(previous, (cell, pin)))
        cause = next(cause for cause in CAUSES if cause in figures["causes"])
        unit = unit_of(cell) or "top level"
        first[unit][cause] += 1
        for flag in figures["causes"]:
            every[unit][flag] += 1
        if "crossing" in figures["causes"]:
            sequences[" > ".join(figures["units"])] += 1
        described.append((slack, cell, pin, figures, cause))
    units = sorted(first, key=lambda name: -sum(first[name].values()))
    print()
    print("%d endpoints fail at %.3f MHz, worst slack %.3f ns, total negative slack %.1f ns. The causes are:"
          % (len(failing), 1000.0 / period, failing[0][0] if failing else 0.0,
             sum(endpoint[0] for endpoint in failing)))
    for cause in CAUSES:
        print("  %-10s %s" % (cause, CAUSE_TEXT[cause]))

    def cause_table(title, table):
        print()
        print(title)
        print(("%-18s" % "Unit") + "".join("%11s" % cause for cause in CAUSES) + "%8s" % "Failing")
        for unit in units:
            print(("%-18s" % unit) + "".join("%11d" % table[unit][cause] for cause in CAUSES)
                  + "%8d" % sum(first[unit].values()))
        print(("%-18s" % "Total") + "".join("%11d" % sum(table[unit][cause] for unit in units)
                                            for cause in CAUSES) + "%8d" % len(failing))

    cause_table("Each failing endpoint under the first cause that applies, in the order above:", first)
    cause_table("Each failing endpoint under every cause that applies:", every)
    if sequences:
        print()
        print("Units along the failing paths that cross through logic:")
        for sequence, count in sequences.most_common(args.worst):
            print("%6d  %s" % (count, sequence))

    # Worst paths, one per start register and unit sequence
    groups = {}
    for slack, cell, pin, figures, cause in described:
        path = trace(previous, (cell, pin))
        key = (path[0][0], unit_of(cell), tuple(figures["units"]))
        if key not in groups:
            groups[key] = [slack, cell, pin, figures, path, 0]
        groups[key][5] += 1
    worst = sorted(groups.values(), key=lambda group: group[0])[:args.worst]
    print()
    print("Worst %d paths, one per start register and unit sequence, with the endpoints that share them:"
          % len(worst))
    for rank, (slack, cell, pin, figures, path, count) in enumerate(worst, 1):
        longest = figures["longest"]
        print("%2d  slack %.3f ns, %d endpoints, %.2f ns (%.2f logic, %.2f routing), %d levels, fanout %d, "
              "cause %s" % (rank, slack, count, period - slack, figures["logic"], figures["routing"],
                            figures["levels"], figures["fanout"], ", ".join(figures["causes"])))
        print("    from %s.%s" % path[0])
        print("    to   %s.%s" % (cell, pin))
        print("    units %s" % " > ".join(figures["units"]))
        if longest:
            print("    longest route %.2f ns on %s, %s to %s" % (longest[0], longest[1],
                                                                  design.location(longest[2]),
                                                                  design.location(longest[3])))
        if figures["fanout_net"]:
            print("    largest fanout %d on %s" % (figures["fanout"], figures["fanout_net"]))

    for fault in faults:
        print("endpoints: %s" % fault, file=sys.stderr)
    return 1 if faults else 0


if "ctx" in globals():
    dump_route_delays(ctx, os.environ.get("ENDPOINTS_DELAYS", "route_delays.json"))
elif __name__ == "__main__":
    sys.exit(main())
