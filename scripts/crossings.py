#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# crossings.py  Clock-domain crossings of the netlist and their routed delays
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import json
import re
import sys
import threading
from fractions import Fraction
from collections import defaultdict

SYNCHRONIZERS = {"sync_bit", "sync_pulse", "sync_gray", "sync_reset", "async_fifo", "park_sync"}

# Synchronizers whose first stage must see a register output directly, with
# no logic in between that could glitch
DIRECT_INPUT = {"sync_bit", "sync_pulse", "sync_gray", "async_fifo", "park_sync"}

# FIFOs whose LUT RAM is read only at entries made visible by the FIFO's own
# gray pointer synchronizer, so its read data may leave the FIFO unregistered
FIFO_RAMS = {"async_fifo", "park_async_fifo"}


class CrossingError(Exception):
    pass


# ============================================================================
# Primitive cells
# ============================================================================

def bus(name, width):
    return ["%s%d" % (name, index) for index in range(width)]


def dp16kd_port(side):
    return bus("DI" + side, 18) + bus("AD" + side, 14) + bus("CS" + side, 3) + \
        ["CE" + side, "OCE" + side, "WE" + side, "RST" + side]


# Clock pin and the inputs it captures
CAPTURES = {
    "TRELLIS_FF":      {"CLK": ["DI", "M", "CE", "LSR"]},
    "TRELLIS_DPR16X4": {"WCK": ["DI", "WAD", "WRE"]},
    "DP16KD":          {"CLKA": dp16kd_port("A"), "CLKB": dp16kd_port("B")},
    "PDPW16KD":        {"CLKW": bus("DI", 36) + bus("ADW", 9) + bus("BE", 4) + bus("CSW", 3) + ["CEW"],
                        "CLKR": bus("ADR", 14) + bus("CSR", 3) + ["CER", "OCER", "RST"]},
    "IDDR71B":         {"SCLK": ["ALIGNWD", "RST", "D"]},
    "IDDRX1F":         {"SCLK": ["RST", "D"]},
    "ODDR71B":         {"SCLK": bus("D", 7) + ["RST"]},
    "ODDRX1F":         {"SCLK": ["D0", "D1", "RST"]},
    "IFS1P3DX":        {"SCLK": ["D", "SP", "CD"]},
    "IFS1P3BX":        {"SCLK": ["D", "SP", "PD"]},
    "OFS1P3DX":        {"SCLK": ["D", "SP", "CD"]},
    "OFS1P3BX":        {"SCLK": ["D", "SP", "PD"]},
    "OFS1P3IX":        {"SCLK": ["D", "SP", "CD"]},
    "OFS1P3JX":        {"SCLK": ["D", "SP", "PD"]},
}

# Outputs launched by a clock pin
LAUNCHES = {
    "TRELLIS_FF": {"Q": "CLK"},
    "DP16KD":     dict([(pin, "CLKA") for pin in bus("DOA", 18)] + [(pin, "CLKB") for pin in bus("DOB", 18)]),
    "PDPW16KD":   dict((pin, "CLKR") for pin in bus("DO", 36)),
    "IDDR71B":    dict((pin, "SCLK") for pin in bus("Q", 7)),
    "IDDRX1F":    {"Q0": "SCLK", "Q1": "SCLK"},
    "IFS1P3DX":   {"Q": "SCLK"},
    "IFS1P3BX":   {"Q": "SCLK"},
    "OFS1P3DX":   {"Q": "SCLK"},
    "OFS1P3BX":   {"Q": "SCLK"},
    "OFS1P3IX":   {"Q": "SCLK"},
    "OFS1P3JX":   {"Q": "SCLK"},
    "ODDR71B":    {"Q": "SCLK"},
    "ODDRX1F":    {"Q": "SCLK"},
}



def is_pseudo_dual_port(cell):
    """DP16KD at 36 bits: port A writes all 36 bits, port B reads them."""
    parameters = cell["parameters"]
    return cell["type"] == "DP16KD" and 36 in (parameters.get("DATA_WIDTH_A"), parameters.get("DATA_WIDTH_B"))


def captures_of(cell):
    """Clock pins of a cell and the inputs each captures."""
    if not is_pseudo_dual_port(cell):
        return CAPTURES[cell["type"]]
    read = bus("ADB", 14) + bus("CSB", 3) + ["CEB", "OCEB", "RSTB"]
    write = bus("DIA", 18) + bus("DIB", 18) + bus("ADA", 14) + bus("CSA", 3) + ["CEA", "OCEA", "WEA", "RSTA", "WEB"]
    return {"CLKA": write, "CLKB": read}


def launch_clock(cell, port):
    """Clock pin that launches an output, or None."""
    if cell["type"] not in LAUNCHES or port not in LAUNCHES[cell["type"]]:
        return None
    if is_pseudo_dual_port(cell):
        return "CLKB"
    return LAUNCHES[cell["type"]][port]


# Inputs an IOLOGIC cell takes from its pad
PAD_INPUTS = {"IDDR71B": {"D"}, "IDDRX1F": {"D"}, "IFS1P3DX": {"D"}, "IFS1P3BX": {"D"}}

# Reset pins, for which a pin input is a crossing like any other
RESET_PINS = {"LSR", "CD", "PD", "RST", "RSTA", "RSTB"}

# Combinational cells: every output depends on every input
COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "INV", "DELAYF", "DELAYG"}

# I/O buffers: the pad side is outside the device
BUFFERS = {"BB": ("B", ["I", "T"], "O"), "IB": ("I", [], "O"), "OB": ("O", ["I"], None),
           "OBZ": ("O", ["I", "T"], None), "TRELLIS_IO": ("B", ["I", "T"], "O")}

# Clock buffers passed through when looking for a clock's source
CLOCK_PASS = {"DCCA": ("CLKI", "CLKO"), "ECLKSYNCB": ("ECLKI", "ECLKO"),
              "TRELLIS_ECLKBUF": ("A", "Z")}

PLL_OUTPUTS = {"CLKOP": "CLKOP_DIV", "CLKOS": "CLKOS_DIV", "CLKOS2": "CLKOS2_DIV",
               "CLKOS3": "CLKOS3_DIV"}


# ============================================================================
# Netlist flattening
# ============================================================================

def parameter(value):
    """Yosys JSON parameter: a binary string for numbers, text otherwise."""
    if isinstance(value, int):
        return value
    text = value.strip()
    if text and set(text) <= {"0", "1"} and len(text) >= 8:
        return int(text, 2)
    return text


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            design = json.load(handle)
        self.modules = design.get("modules", {})
        if top not in self.modules:
            raise CrossingError("%s has no module %s" % (path, top))
        self.top = top
        self.cells = []
        self.names = defaultdict(list)
        self.scopes = {}
        self.ports = {}
        self.next_bit = 0

        top_module = self.modules[top]
        mapping = {}
        for name, port in top_module.get("ports", {}).items():
            for index, bit in enumerate(port["bits"]):
                mapping[bit] = self.new_bit() if not isinstance(bit, str) else bit
                self.ports[mapping[bit]] = (name, port["direction"], index, len(port["bits"]))
        self.visit(top, "", mapping)

    def new_bit(self):
        self.next_bit += 1
        return self.next_bit

    def is_module(self, type_name):
        module = self.modules.get(type_name)
        if module is None:
            return False
        attributes = module.get("attributes", {})
        return not any(str(attributes.get(name, "0")).strip("0 ") for name in ("blackbox", "whitebox"))

    def visit(self, module_name, path, mapping):
        module = self.modules[module_name]

        def glob(bit):
            if isinstance(bit, str):
                return bit
            if bit not in mapping:
                mapping[bit] = self.new_bit()
            return mapping[bit]

        for name, net in module.get("netnames", {}).items():
            if net.get("hide_name"):
                continue
            width = len(net["bits"])
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, str):
                    label = path + name + ("[%d]" % index if width > 1 else "")
                    self.names[glob(bit)].append(label)

        for name, cell in module.get("cells", {}).items():
            type_name = cell["type"]
            if type_name == "$scopeinfo":
                attributes = cell.get("attributes", {})
                self.scopes[path + name] = {
                    "module": attributes.get("module_hdlname") or attributes.get("module", ""),
                    "src": attributes.get("module_src", ""), "kept": False}
                continue
            connections = {port: [glob(bit) for bit in bits]
                           for port, bits in cell.get("connections", {}).items()}
            if self.is_module(type_name):
                self.scopes[path + name] = {"module": type_name, "src": "", "kept": True}
                sub = self.modules[type_name]
                sub_mapping = {}
                for port, info in sub.get("ports", {}).items():
                    outer = connections.get(port)
                    for index, bit in enumerate(info["bits"]):
                        if isinstance(bit, str):
                            continue
                        if outer is not None and index < len(outer):
                            sub_mapping[bit] = outer[index]
                self.visit(type_name, path + name + ".", sub_mapping)
            else:
                self.cells.append({
                    "path": path + name,
                    "instance": path,
                    "type": type_name,
                    "connections": connections,
                    "directions": cell.get("port_directions", {}),
                    "parameters": {key: parameter(value) for key, value in cell.get("parameters", {}).items()},
                    "src": cell.get("attributes", {}).get("src", ""),
                })


def unit_of(module):
    if module.startswith("$paramod"):
        parts = module.split("\\")
        return parts[1] if len(parts) > 1 else module
    return module.lstrip("\\")


# ============================================================================
# Clock domains
# ============================================================================

class Analysis:
    def __init__(self, netlist, frequencies):
        self.netlist = netlist
        self.frequencies = frequencies
        self.drivers = {}
        self.readers = defaultdict(list)
        for cell in netlist.cells:
            for port, bits in cell["connections"].items():
                direction = self.direction(cell, port)
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        if bit in self.drivers:
                            other = self.drivers[bit]
                            raise CrossingError("net %s has two drivers, %s.%s and %s.%s" % (
                                self.name(bit), other[0]["path"], other[1], cell["path"], port))
                        self.drivers[bit] = (cell, port, index)
                    else:
                        self.readers[bit].append((cell, port, index))
        self.input_captures = 0
        self.domain_cache = {}
        self.launch_cache = {}
        self.domain_info = {}
        self.synchronizer_ranges = self.find_module_ranges(SYNCHRONIZERS)
        self.fifo_ranges = self.find_module_ranges(FIFO_RAMS)

    def direction(self, cell, port):
        direction = cell["directions"].get(port)
        if direction:
            return direction
        if cell["type"] in LAUNCHES and port in LAUNCHES[cell["type"]]:
            return "output"
        raise CrossingError("cell %s (%s) gives no direction for port %s"
                            % (cell["path"], cell["type"], port))

    def straight_from_pin(self, bit):
        if bit in self.netlist.ports:
            return True
        driver = self.drivers.get(bit)
        return driver is not None and driver[0]["type"] in BUFFERS and driver[1] == BUFFERS[driver[0]["type"]][2]

    def edge_of(self, cell):
        """Clock edge of a register: falling when its clock is inverted."""
        if cell is None:
            return "posedge"
        return "negedge" if str(cell["parameters"].get("CLKMUX", "CLK")).strip() == "INV" else "posedge"

    def cell_named(self, path):
        if not hasattr(self, "by_path"):
            self.by_path = {cell["path"]: cell for cell in self.netlist.cells}
        return self.by_path.get(path)

    def name(self, bit):
        names = self.netlist.names.get(bit)
        if not names:
            return "net %s" % bit
        return min(names, key=lambda text: ("$" in text, text.count("."), len(text), text))

    # Clock source of a clock pin
    def clock_root(self, bit):
        seen = set()
        while True:
            if isinstance(bit, str):
                raise CrossingError("a clock pin is tied to constant %s" % bit)
            if bit in seen:
                raise CrossingError("clock loop at %s" % self.name(bit))
            seen.add(bit)
            if bit in self.netlist.ports:
                return ("port", self.netlist.ports[bit][0], None)
            if bit not in self.drivers:
                raise CrossingError("clock net %s has no driver" % self.name(bit))
            cell, port, index = self.drivers[bit]
            kind = cell["type"]
            if kind in CLOCK_PASS and port == CLOCK_PASS[kind][1]:
                bit = cell["connections"][CLOCK_PASS[kind][0]][0]
            elif kind in BUFFERS and port == BUFFERS[kind][2]:
                bit = cell["connections"][BUFFERS[kind][0]][0]
            elif kind == "EHXPLLL":
                return ("pll", cell["path"], port)
            elif kind == "CLKDIVF":
                return ("divider", cell["path"], port)
            elif kind == "ECLKBRIDGECS":
                return ("bridge", cell["path"], port)
            else:
                return ("generated", cell["path"], port)

    def domain_of(self, bit):
        """Name of the clock domain of a clock net."""
        if bit in self.domain_cache:
            return self.domain_cache[bit]
        root = self.clock_root(bit)
        if root[0] == "port":
            name = root[1]
        else:
            cell = next(c for c in self.netlist.cells if c["path"] == root[1])
            out = cell["connections"][root[2]][0]
            name = self.name(out) if not self.name(out).startswith("net ") else "%s.%s" % root[1:]
        if name not in self.domain_info:
            self.domain_info[name] = {"root": root, "frequency": self.frequency(root)}
        self.domain_cache[bit] = name
        return name

    def frequency(self, root):
        kind, path, port = root
        if kind == "port":
            return self.frequencies.get(path)
        cell = next(c for c in self.netlist.cells if c["path"] == path)
        if kind == "pll":
            parameters = cell["parameters"]
            source = self.frequency(self.clock_root(cell["connections"]["CLKI"][0]))
            if source is None:
                return None
            feedback = str(parameters.get("FEEDBK_PATH", "CLKOP")).strip()
            feedback = "CLK" + feedback[4:] if feedback.startswith("INT_") else feedback
            if feedback not in PLL_OUTPUTS:
                raise CrossingError("PLL %s feedback %s is not understood" % (path, feedback))
            output = source * parameters.get("CLKFB_DIV", 1) / parameters.get("CLKI_DIV", 1)
            vco = output * parameters.get(PLL_OUTPUTS[feedback], 1)
            if port not in PLL_OUTPUTS:
                raise CrossingError("PLL %s output %s is not a clock output" % (path, port))
            return vco / parameters.get(PLL_OUTPUTS[port], 1)
        if kind == "divider":
            source = self.frequency(self.clock_root(cell["connections"]["CLKI"][0]))
            return None if source is None else source / float(str(cell["parameters"].get("DIV", "2.0")))
        if kind == "bridge":
            rates = {self.frequency(self.clock_root(cell["connections"][pin][0]))
                     for pin in ("CLK0", "CLK1") if pin in cell["connections"]}
            return max(rate for rate in rates if rate is not None) if rates - {None} else None
        return None

    # ========================================================================
    # Launch domains of a net
    # ========================================================================

    def launches(self, bit):
        """{(domain, kind): example source} of every source reaching a net."""
        if isinstance(bit, str):
            return {}
        if bit in self.launch_cache:
            result = self.launch_cache[bit]
            if result is None:
                raise CrossingError("combinational loop through %s" % self.name(bit))
            return result
        self.launch_cache[bit] = None
        result = {}
        if bit in self.netlist.ports:
            result[("external " + self.netlist.ports[bit][0], "external")] = self.netlist.ports[bit][0]
        elif bit in self.drivers:
            cell, port, index = self.drivers[bit]
            kind = cell["type"]
            if launch_clock(cell, port) is not None:
                clock = cell["connections"][launch_clock(cell, port)][0]
                result[(self.domain_of(clock), "register")] = cell["path"]
            elif kind == "TRELLIS_DPR16X4":
                ordered = self.holder_of(cell, FIFO_RAMS, self.fifo_ranges) is not None
                result[(self.domain_of(cell["connections"]["WCK"][0]), "fifo ram" if ordered else "ram")] = cell["path"]
                for other in cell["connections"]["RAD"]:
                    for key, value in self.launches(other).items():
                        result.setdefault(key, value)
            elif kind in COMBINATIONAL:
                for pin, bits in cell["connections"].items():
                    if self.direction(cell, pin) != "output":
                        for other in bits:
                            for key, value in self.launches(other).items():
                                result.setdefault(key, value)
            elif kind in BUFFERS:
                pad, inputs, output = BUFFERS[kind]
                if port == output:
                    source = cell["connections"][pad][0]
                    if source in self.netlist.ports:
                        name = self.netlist.ports[source][0]
                        result[("external " + name, "external")] = name
                    else:
                        result[("external " + cell["path"], "external")] = cell["path"]
            elif kind == "EHXPLLL" and port == "LOCK":
                result[("asynchronous " + cell["path"] + ".LOCK", "asynchronous")] = cell["path"]
            elif kind in CLOCK_PASS or kind in ("EHXPLLL", "CLKDIVF", "ECLKBRIDGECS"):
                result[("clock " + cell["path"], "clock")] = cell["path"]
            else:
                raise CrossingError("cell %s of type %s is not understood" % (cell["path"], kind))
        self.launch_cache[bit] = result
        return result

    # ========================================================================
    # Synchronizer membership
    # ========================================================================

    def find_module_ranges(self, modules):
        ranges = []
        for path, scope in self.netlist.scopes.items():
            module = unit_of(scope["module"])
            if module not in modules:
                continue
            match = re.match(r"^(.*):(\d+)\.\d+-(\d+)\.\d+$", scope["src"])
            if match:
                ranges.append((match.group(1), int(match.group(2)), int(match.group(3)), module))
        return ranges

    def synchronizer_of(self, cell):
        """(module, instance) of the synchronizer that holds a cell, or None."""
        return self.holder_of(cell, SYNCHRONIZERS, self.synchronizer_ranges)

    def holder_of(self, cell, modules, module_ranges):
        """(module, instance) of the instance of one of modules that holds a cell, or None."""

        # Kept hierarchy is exact
        instance = cell["instance"]
        parts = instance.split(".")[:-1]
        for depth in range(len(parts), 0, -1):
            scope = ".".join(parts[:depth])
            info = self.netlist.scopes.get(scope)
            if info and info["kept"] and unit_of(info["module"]) in modules:
                return (unit_of(info["module"]), scope)

        # Flattened instances: the source line, else the name of a
        # register made from a memory, which keeps no source line
        flattened = [(scope, unit_of(info["module"])) for scope, info in self.netlist.scopes.items()
                     if not info["kept"] and unit_of(info["module"]) in modules
                     and scope.startswith(instance) and cell["path"].startswith(scope + ".")]
        named = max(flattened, key=lambda item: len(item[0])) if flattened else None
        # Source lines in the synthesis tool's own cell library do not count
        design_lines = [part for part in cell["src"].split("|") if part and "/share/yosys/" not in part]
        match = re.match(r"^(.*):(\d+)\.\d+-(\d+)\.\d+$", design_lines[0]) if design_lines else None
        if match:
            for file_name, start, end, module in module_ranges:
                if match.group(1) == file_name and start <= int(match.group(2)) <= end:
                    if named is not None and named[1] == module:
                        return (module, named[0])
                    return (module, "(%s)" % module)
            return None
        if named is not None:
            return (named[1], named[0])
        return None


# ============================================================================
# Crossings
# ============================================================================

def read_frequencies(path):
    frequencies = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#")[0].strip()
            if not text.upper().startswith("FREQUENCY"):
                continue
            match = re.match(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ\s*;$', text, re.I)
            if not match:
                raise CrossingError("%s:%d: FREQUENCY line not understood" % (path, number))
            frequencies[match.group(2)] = float(match.group(3))
    return frequencies


def read_allowed(path):
    allowed = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or not all(field.strip() for field in fields):
                raise CrossingError("%s:%d: expected endpoint, source, destination, bound and reason"
                                    % (path, number))
            endpoint, source, destination, bound, reason = [field.strip() for field in fields]
            if bound not in ("destination", "source", "phase", "none") and not re.match(r"^[0-9.]+$", bound):
                raise CrossingError("%s:%d: bound must be destination, source, phase, none or ns"
                                    % (path, number))
            allowed.append({"endpoint": endpoint, "source": source, "destination": destination,
                            "bound": bound, "reason": reason, "line": number, "used": 0})
    return allowed


def find_crossings(analysis, allowed):
    crossings = []
    faults = []
    for cell in analysis.netlist.cells:
        kind = cell["type"]
        if kind not in CAPTURES:
            continue

        # Capture clocks that are connected
        for clock_pin, inputs in captures_of(cell).items():
            clock_bits = cell["connections"].get(clock_pin)
            if not clock_bits or isinstance(clock_bits[0], str):
                continue
            domain = analysis.domain_of(clock_bits[0])
            for pin in inputs:
                if pin in PAD_INPUTS.get(kind, ()):
                    continue
                for bit in cell["connections"].get(pin, []):
                    for (source, source_kind), example in analysis.launches(bit).items():
                        if source == domain or source_kind == "clock" and pin not in ("DI", "D"):
                            continue

                        # A pin sampled straight into a register is an interface
                        # with its own timing budget, not a crossing
                        if source_kind == "external" and pin not in RESET_PINS and analysis.straight_from_pin(bit):
                            analysis.input_captures += 1
                            continue
                        crossings.append(classify(analysis, cell, pin, bit, domain, source,
                                                  source_kind, example, allowed, faults))

        # A block RAM written on one clock and read on another is a crossing
        if kind in ("DP16KD", "PDPW16KD"):
            ram_crossing(analysis, cell, crossings, allowed, faults)
    return crossings, faults


def ram_crossing(analysis, cell, crossings, allowed, faults):
    connections = cell["connections"]
    if is_pseudo_dual_port(cell):
        writes, reads = ["A"], ["B"]
        clocks = {side: connections.get("CLK" + side, ["0"])[0] for side in "AB"}
    elif cell["type"] == "DP16KD":
        writes = [side for side in "AB" if connections.get("WE" + side, ["0"])[0] != "0"]
        reads = [side for side in "AB"
                 if any(analysis.readers.get(bit) for bit in connections.get("DO%s0" % side, [])
                        + sum((connections.get("DO%s%d" % (side, i), []) for i in range(1, 18)), []))]
        clocks = {side: connections.get("CLK" + side, ["0"])[0] for side in "AB"}
    else:
        writes, reads = ["W"], ["R"]
        clocks = {"W": connections.get("CLKW", ["0"])[0], "R": connections.get("CLKR", ["0"])[0]}
    for write in writes:
        for read in reads:
            if isinstance(clocks[write], str) or isinstance(clocks[read], str):
                continue
            source = analysis.domain_of(clocks[write])
            domain = analysis.domain_of(clocks[read])
            if source != domain:
                crossings.append(classify(analysis, cell, "CLK" + read, None, domain, source,
                                          "ram", cell["path"], allowed, faults))


def classify(analysis, cell, pin, bit, domain, source, source_kind, example, allowed, faults):
    crossing = {"endpoint": cell["path"], "type": cell["type"], "pin": pin, "net": bit,
                "destination": domain, "source": source, "kind": source_kind,
                "example": example, "synchronizer": None, "allowed": None, "cell": cell,
                "launch_edge": analysis.edge_of(analysis.cell_named(example)),
                "capture_edge": analysis.edge_of(cell)}
    holder = analysis.synchronizer_of(cell)
    if source_kind == "fifo ram":
        holder = analysis.holder_of(analysis.cell_named(example), FIFO_RAMS, analysis.fifo_ranges)
    if holder is not None:
        crossing["synchronizer"] = holder
        module = holder[0]
        if module == "sync_reset" and pin not in ("LSR", "CD", "PD"):
            faults.append("%s.%s: data from %s enters sync_reset other than at its reset"
                          % (cell["path"], pin, source))
        if module in DIRECT_INPUT and source_kind == "register" and bit is not None:
            driver = analysis.drivers.get(bit)
            if driver is None or launch_clock(driver[0], driver[1]) is None:
                faults.append("%s.%s: logic between %s and the %s synchronizer can glitch"
                              % (cell["path"], pin, source, module))
        return crossing
    for entry in allowed:
        if fnmatch.fnmatchcase(cell["path"], entry["endpoint"]) and fnmatch.fnmatchcase(source, entry["source"]) \
                and fnmatch.fnmatchcase(domain, entry["destination"]):
            entry["used"] += 1
            crossing["allowed"] = entry
            return crossing
    faults.append("%s.%s (%s) captures %s from %s (%s) without a synchronizer"
                  % (cell["path"], pin, domain, analysis.name(bit) if bit else "memory", source, example))
    return crossing


# ============================================================================
# Routed delays
# ============================================================================

def routed_delays(report_path):
    """Arrival times at every endpoint, keyed by cell and port."""
    with open(report_path) as handle:
        report = json.load(handle)
    if "detailed_net_timings" not in report:
        raise CrossingError("%s has no detailed_net_timings, run nextpnr with "
                            "--detailed-timing-report" % report_path)
    arrivals = defaultdict(list)
    for net in report["detailed_net_timings"]:
        for endpoint in net.get("endpoints", []):
            arrivals[(endpoint["cell"], endpoint["port"])].append({
                "launch": net["event"], "capture": endpoint["event"],
                "delay": endpoint["delay"][1], "net": net["net"]})
    return arrivals


# The packer feeds a register straight from its M input when no LUT sits
# in front of it
PACKED_PINS = {"DI": ("DI", "M")}

# An I/O register is packed into the IOLOGIC cell of its buffer, named after
# the buffer, and its data input takes the IOLOGIC pin name
IOLOGIC_OUTPUTS = {"OFS1P3DX", "OFS1P3BX", "OFS1P3IX", "OFS1P3JX", "ODDR71B", "ODDRX1F"}


def routed_keys(analysis, crossing):
    """(cell, port) names under which nextpnr reports a crossing's endpoint."""
    cell, pin = crossing["cell"], crossing["pin"]
    keys = [(cell["path"], name) for name in PACKED_PINS.get(pin, (pin,))]
    if (cell["type"] == "TRELLIS_FF" or cell["type"] in IOLOGIC_OUTPUTS) and re.match(r"^D[I0-9]?$", pin):
        number = int(pin[1:]) if pin[1:].isdigit() else 0
        for bit in cell["connections"].get("Q", []):
            for reader, port, index in analysis.readers.get(bit, []):
                if reader["type"] in BUFFERS and port in ("I", "T"):
                    prefix = "TS" if port == "T" else "TX"
                    keys.append((reader["path"] + "$IOL", "%sDATA%d" % (prefix, number)))
    return keys


def check_delays(analysis, crossings, arrivals, domain_info, faults):
    for crossing in crossings:
        if crossing["kind"] in ("ram", "fifo ram"):
            crossing["delay_note"] = "through RAM, ordered by its pointer crossing"
            continue
        if crossing["kind"] in ("external", "asynchronous"):
            crossing["delay_note"] = "no launching clock"
            continue
        entries = []
        for key in routed_keys(analysis, crossing):
            entries += arrivals.get(key, [])
        foreign = [entry for entry in entries if entry["launch"] != entry["capture"]]
        if not foreign:
            if crossing["type"] != "TRELLIS_FF" and not entries:
                crossing["delay_note"] = "not timed by nextpnr (%s pin)" % crossing["pin"]
                continue
            # nextpnr-ecp5 does not time the asynchronous set or reset of a
            # flip-flop; its release is judged by the synchronizer rules above
            if crossing["pin"] == "LSR":
                crossing["delay_note"] = "asynchronous reset, not timed by nextpnr (LSR pin)"
                continue
            faults.append("no routed delay for the crossing into %s.%s"
                          % (crossing["endpoint"], crossing["pin"]))
            continue
        worst = max(foreign, key=lambda entry: entry["delay"])
        bound = bound_of(analysis, crossing, domain_info)
        crossing["delay"] = worst["delay"]
        crossing["bound"] = bound
        if bound is None:
            if crossing["synchronizer"] is not None or crossing["allowed"] is not None:
                faults.append("no bound for the crossing into %s.%s, a clock frequency is unknown"
                              % (crossing["endpoint"], crossing["pin"]))
        elif worst["delay"] > bound:
            faults.append("crossing net %s into %s.%s takes %.2f ns, over its bound of %.2f ns"
                          % (worst["net"], crossing["endpoint"], crossing["pin"], worst["delay"], bound))


def period(domain_info, domain):
    frequency = domain_info.get(domain, {}).get("frequency")
    return None if not frequency else 1000.0 / frequency


def bound_of(analysis, crossing, domain_info):
    """Largest routed delay allowed for a crossing net, in ns."""
    destination = period(domain_info, crossing["destination"])
    source = period(domain_info, crossing["source"])
    if crossing["allowed"] is not None:
        bound = crossing["allowed"]["bound"]
        if bound == "destination":
            return destination
        if bound == "source":
            return source
        if bound == "phase":
            return phase_gap(analysis, crossing, domain_info)
        if bound == "none":
            return float("inf")
        return float(bound)
    if crossing["synchronizer"] is None:
        return None
    module = crossing["synchronizer"][0]

    # Gray-coded bits must all arrive within one period of either clock, so
    # the destination never samples two changes at once. park_sync carries
    # gray pointers as well as levels.
    if module in ("sync_gray", "async_fifo", "park_sync"):
        if destination is None or source is None:
            return None
        return min(destination, source)
    return destination


def pll_edges(analysis, domain_info, domain, edge):
    """Phase and period of a PLL output in VCO cycles, or None."""
    kind, path, port = domain_info[domain]["root"]
    if kind != "pll":
        return None
    parameters = analysis.cell_named(path)["parameters"]
    divider = parameters.get(PLL_OUTPUTS[port], 1)
    coarse = parameters.get(port + "_CPHASE", divider - 1)
    fine = parameters.get(port + "_FPHASE", 0)
    phase = Fraction(coarse - (divider - 1)) + Fraction(fine, 8)
    if edge == "negedge":
        phase += Fraction(divider, 2)
    return path, phase, divider


def phase_gap(analysis, crossing, domain_info):
    """Least time from a launch edge to the next capture edge of two outputs of one PLL."""
    launch = pll_edges(analysis, domain_info, crossing["source"], crossing["launch_edge"])
    capture = pll_edges(analysis, domain_info, crossing["destination"], crossing["capture_edge"])
    if launch is None or capture is None or launch[0] != capture[0]:
        return None
    kind, path, port = domain_info[crossing["destination"]]["root"]
    vco_ns = 1000.0 / (domain_info[crossing["destination"]]["frequency"] * capture[2])
    span = launch[2] * capture[2]
    least = None
    for step in range(span // launch[2]):
        start = launch[1] + step * launch[2]
        offset = (capture[1] - start) % capture[2]
        gap = offset if offset > 0 else Fraction(capture[2])
        least = gap if least is None or gap < least else least
    return float(least) * vco_ns


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="List, check and time the clock-domain crossings.")
    parser.add_argument("netlist", help="Yosys JSON netlist")
    parser.add_argument("--top", default="lockyer_top")
    parser.add_argument("--lpf", required=True, help="constraints with the FREQUENCY lines")
    parser.add_argument("--allowed", required=True, help="table of crossings allowed without a synchronizer")
    parser.add_argument("--report", help="nextpnr JSON report with --detailed-timing-report")
    args = parser.parse_args()

    try:
        frequencies = read_frequencies(args.lpf)
        allowed = read_allowed(args.allowed)
        netlist = Netlist(args.netlist, args.top)
        analysis = Analysis(netlist, frequencies)
        crossings, faults = find_crossings(analysis, allowed)
        if args.report:
            check_delays(analysis, crossings, routed_delays(args.report), analysis.domain_info, faults)
    except (OSError, ValueError, KeyError, CrossingError) as error:
        print("crossings: %s" % error, file=sys.stderr)
        return 1

    # Domains
    print("Clock domains")
    for name, info in sorted(analysis.domain_info.items()):
        rate = info["frequency"]
        kind, path, port = info["root"]
        print("  %-40s %10s  %s %s%s" % (name, "%.3f MHz" % rate if rate else "unknown", kind, path,
                                          "." + port if port else ""))

    # Crossings grouped by synchronizer instance or allowed entry
    groups = defaultdict(list)
    for crossing in crossings:
        if crossing["synchronizer"] is not None:
            holder = "%s %s" % crossing["synchronizer"]
        elif crossing["allowed"] is not None:
            holder = "allowed, line %d" % crossing["allowed"]["line"]
        else:
            holder = "UNSYNCHRONIZED"
        source = crossing["source"] + (" (RAM)" if crossing["kind"] in ("ram", "fifo ram") else "")
        groups[(holder, source, crossing["destination"])].append(crossing)
    print()
    print("Crossings")
    print("  %-44s %-28s %-28s %5s %9s %9s" % ("Synchronizer", "From", "To", "Bits", "Delay ns", "Bound ns"))
    for (holder, source, destination), members in sorted(groups.items()):
        delays = [member["delay"] for member in members if "delay" in member]
        bounds = [member["bound"] for member in members if member.get("bound") is not None]
        delay = "%.2f" % max(delays) if delays else ("-" if not args.report else "n/a")
        bound = "%.2f" % min(bounds) if bounds else "-"
        print("  %-44s %-28s %-28s %5d %9s %9s" % (holder[:44], source[:28], destination[:28],
                                                   len(members), delay, bound))
    notes = sorted({member.get("delay_note") for member in crossings if member.get("delay_note")})
    for note in notes:
        print("  n/a: %s" % note)

    for entry in allowed:
        if entry["used"] == 0:
            faults.append("allowed crossing on line %d matches nothing: %s from %s"
                          % (entry["line"], entry["endpoint"], entry["source"]))
    print()
    print("%d input registers sample a pin directly and are timed as interfaces" % analysis.input_captures)
    print("%d crossing endpoints in %d groups, %d faults" % (len(crossings), len(groups), len(faults)))
    for fault in faults:
        print("crossings: %s" % fault, file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.setrecursionlimit(1000000)
    threading.stack_size(512 * 1024 * 1024)
    result = []
    worker = threading.Thread(target=lambda: result.append(main()))
    worker.start()
    worker.join()
    sys.exit(result[0] if result else 1)
