#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_pins.py  Check the pin plan against the package database
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE      = "CABGA554"

# Banks with IOLOGIC gearing and true LVDS drivers
SIDE_BANKS = {2, 3, 6, 7}

VCCIO = {
    "LVDS":     2.5,
    "LVCMOS25": 2.5,
    "LVCMOS33": 3.3,
}

IOBUF_KEYS = {"IO_TYPE", "DRIVE", "SLEWRATE", "PULLMODE", "TERMINATION",
              "DIFFRESISTOR", "OPENDRAIN", "CLAMP", "HYSTERESIS"}

PLL_TAGS = {"PLL_ULC", "PLL_LLC", "PLL_URC", "PLL_LRC"}
TAGS     = PLL_TAGS | {"IDDR71B", "ODDR71B", "IOREG", "NOCONFIG"}

PARTNER = {"A": "B", "C": "D"}

DIRECTION = {"input": "in", "output": "out", "inout": "inout"}


class PinError(Exception):
    pass


# ============================================================================
# Pin table
# ============================================================================

def expand(name):
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)(?::(\d+))?\])?", name)
    if not match:
        raise PinError("bad port name '%s'" % name)
    base, high, low = match.group(1), match.group(2), match.group(3)
    if high is None:
        return base, [(base, None)]
    high = int(high)
    low = high if low is None else int(low)
    if low > high:
        raise PinError("range of '%s' must be written high:low" % name)
    return base, [("%s[%d]" % (base, i), i) for i in range(low, high + 1)]


def read_table(path):
    if not os.path.isfile(path):
        raise PinError("pin table %s is missing" % path)
    ports, banks, reserved, bases = {}, {}, {}, {}
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            where = "%s:%d" % (path, number)
            if words[0] == "@bank":
                if len(words) != 3:
                    raise PinError("%s: expected '@bank <bank> <volts>'" % where)
                banks[int(words[1])] = float(words[2])
                continue
            if words[0] == "@reserve":
                if len(words) < 3:
                    raise PinError("%s: expected '@reserve <site> <use>'" % where)
                reserved[words[1]] = " ".join(words[2:])
                continue
            if len(words) != 5:
                raise PinError("%s: expected 'port dir io_type bank cell', got '%s'" % (where, line))
            name, direction, io_type, bank, cell = words
            if direction not in ("in", "out", "inout"):
                raise PinError("%s: unknown direction '%s'" % (where, direction))
            if io_type not in VCCIO:
                raise PinError("%s: unknown I/O type '%s'" % (where, io_type))
            tags = set() if cell == "-" else set(cell.split("+"))
            if tags - TAGS:
                raise PinError("%s: unknown cell tag '%s'" % (where, "+".join(sorted(tags - TAGS))))
            base, bits = expand(name)
            entry = bases.setdefault(base, {"dir": direction, "indices": set(), "scalar": False})
            if entry["dir"] != direction:
                raise PinError("%s: port %s has two directions" % (where, base))
            for bit, index in bits:
                if bit in ports:
                    raise PinError("%s: port %s listed twice" % (where, bit))
                ports[bit] = {"dir": direction, "io_type": io_type, "bank": int(bank),
                              "tags": tags, "where": where}
                if index is None:
                    entry["scalar"] = True
                else:
                    entry["indices"].add(index)
    for base, entry in bases.items():
        if entry["scalar"] and entry["indices"]:
            raise PinError("%s: port %s is listed both as a bus and as a bit" % (path, base))
        if entry["indices"] and entry["indices"] != set(range(len(entry["indices"]))):
            raise PinError("%s: bus %s does not cover bits %d..0" % (path, base, len(entry["indices"]) - 1))
        entry["width"] = len(entry["indices"]) if entry["indices"] else 1
    return ports, banks, reserved, bases


# ============================================================================
# LPF
# ============================================================================

def unquote(word, where):
    if len(word) < 2 or word[0] != '"' or word[-1] != '"':
        raise PinError("%s: expected a quoted name, got %s" % (where, word))
    return word[1:-1]


def read_lpf(path):
    if not os.path.isfile(path):
        raise PinError("LPF %s is missing" % path)
    locates, iobufs, frequencies, sysconfig = {}, {}, {}, {}
    pending, start = "", 0
    with open(path) as handle:
        lines = handle.read().split("\n")
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].split("//", 1)[0]
        if not line.strip():
            continue
        if not pending:
            start = number
        pending += " " + line
        while ";" in pending:
            statement, pending = pending.split(";", 1)
            parse_statement(statement.split(), "%s:%d" % (path, start),
                            locates, iobufs, frequencies, sysconfig)
            start = number
    if pending.strip():
        raise PinError("%s:%d: statement not closed by ';'" % (path, start))
    return locates, iobufs, frequencies, sysconfig


def parse_statement(words, where, locates, iobufs, frequencies, sysconfig):
    text = " ".join(words)
    if not words:
        raise PinError("%s: empty statement" % where)
    verb = words[0]
    if verb == "LOCATE":
        if len(words) != 5 or words[1] != "COMP" or words[3] != "SITE":
            raise PinError("%s: not understood: %s" % (where, text))
        port, site = unquote(words[2], where), unquote(words[4], where)
        if port in locates:
            raise PinError("%s: second LOCATE for %s" % (where, port))
        locates[port] = (site, where)
    elif verb == "IOBUF":
        if len(words) < 4 or words[1] != "PORT":
            raise PinError("%s: not understood: %s" % (where, text))
        port = unquote(words[2], where)
        if port in iobufs:
            raise PinError("%s: second IOBUF for %s" % (where, port))
        settings = {}
        for word in words[3:]:
            key, equals, value = word.partition("=")
            if not equals or key not in IOBUF_KEYS or not value:
                raise PinError("%s: IOBUF setting not understood: %s" % (where, word))
            settings[key] = value
        iobufs[port] = (settings, where)
    elif verb == "FREQUENCY":
        if len(words) != 5 or words[1] not in ("PORT", "NET") or words[4].upper() != "MHZ":
            raise PinError("%s: not understood: %s" % (where, text))
        try:
            value = float(words[3])
        except ValueError:
            raise PinError("%s: frequency not a number: %s" % (where, words[3]))
        frequencies[(words[1], unquote(words[2], where))] = value
    elif verb == "SYSCONFIG":
        for word in words[1:]:
            key, equals, value = word.partition("=")
            if not equals or not key or not value:
                raise PinError("%s: SYSCONFIG setting not understood: %s" % (where, word))
            sysconfig[key] = value
    elif verb == "BLOCK" and len(words) == 2 and words[1] in ("RESETPATHS", "ASYNCPATHS"):
        pass
    else:
        raise PinError("%s: not understood: %s" % (where, text))


# ============================================================================
# Package database
# ============================================================================

def read_iodb(path):
    if not os.path.isfile(path):
        raise PinError("package database %s is missing" % path)
    with open(path) as handle:
        data = json.load(handle)
    if PACKAGE not in data.get("packages", {}):
        raise PinError("package database %s has no %s" % (path, PACKAGE))
    metadata = {(entry["col"], entry["row"], entry["pio"]): entry for entry in data["pio_metadata"]}
    pins, by_location = {}, {}
    for site, where in data["packages"][PACKAGE].items():
        location = (where["col"], where["row"], where["pio"])
        if location not in metadata:
            raise PinError("package database has no metadata for %s" % site)
        entry = metadata[location]
        pins[site] = {"location": location, "pio": where["pio"], "bank": entry["bank"],
                      "function": entry.get("function", "")}
        by_location[location] = site
    return pins, by_location


def read_iologic_sites(iodb_path):
    """Package-independent (column, row, PIO) sites whose IOLOGIC the bit database can configure."""
    device = os.path.dirname(os.path.abspath(iodb_path))
    grid_path = os.path.join(device, "tilegrid.json")
    tile_dir = os.path.join(os.path.dirname(device), "tiledata")
    if not os.path.isfile(grid_path) or not os.path.isdir(tile_dir):
        raise PinError("tile database beside %s is missing (tilegrid.json, ../tiledata)" % iodb_path)
    with open(grid_path) as handle:
        grid = json.load(handle)
    modes, tiles = {}, {}
    for name in grid:
        match = re.fullmatch(r"MIB_R(\d+)C(\d+):(\w+)", name)
        if not match:
            continue
        kind = match.group(3)
        if kind not in modes:
            bits = os.path.join(tile_dir, kind, "bits.db")
            found = set()
            if os.path.isfile(bits):
                with open(bits) as handle:
                    for line in handle:
                        hit = re.match(r"\.config_enum IOLOGIC([A-D])\.MODE\b", line)
                        if hit:
                            found.add(hit.group(1))
            modes[kind] = found
        tiles.setdefault((int(match.group(2)), int(match.group(1))), set()).update(modes[kind])
    return tiles


def read_termination_sites(iodb_path):
    """(column, row) tiles and the PIOs whose on-chip 100 ohm differential resistor they can set."""
    device = os.path.dirname(os.path.abspath(iodb_path))
    grid_path = os.path.join(device, "tilegrid.json")
    tile_dir = os.path.join(os.path.dirname(device), "tiledata")
    with open(grid_path) as handle:
        grid = json.load(handle)
    kinds, tiles = {}, {}
    for name in grid:
        match = re.fullmatch(r"MIB_R(\d+)C(\d+):(\w+)", name)
        if not match:
            continue
        kind = match.group(3)
        if kind not in kinds:
            bits = os.path.join(tile_dir, kind, "bits.db")
            found = set()
            if os.path.isfile(bits):
                with open(bits) as handle:
                    enum = None
                    for line in handle:
                        hit = re.match(r"\.config_enum PIO([A-D])\.DIFFRESISTOR\b", line)
                        if hit:
                            enum = hit.group(1)
                        elif enum and line.startswith("100 "):
                            found.add(enum)
                        elif not line.strip():
                            enum = None
            kinds[kind] = found
        tiles.setdefault((int(match.group(2)), int(match.group(1))), set()).update(kinds[kind])
    return tiles


def terminable(tiles, location):
    """The resistor of a PIO group sits in the second of its three tiles."""
    column, row, pio = location
    return any(pio in tiles.get((column, near_row), ()) for near_row in (row, row + 1, row + 2))


def iologic_configurable(tiles, location):
    column, row, pio = location
    for near_column in (column, column + 1):
        for near_row in (row - 1, row, row + 1):
            if pio in tiles.get((near_column, near_row), ()):
                return True
    return False


# ============================================================================
# Verilog port lists
# ============================================================================

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def header_of(text, module, path):
    match = re.search(r"\bmodule\s+%s\b" % re.escape(module), text)
    if not match:
        raise PinError("%s: module %s not found" % (path, module))
    index = match.end()

    def group(index):
        depth = 0
        for position in range(index, len(text)):
            if text[position] == "(":
                depth += 1
            elif text[position] == ")":
                depth -= 1
                if depth == 0:
                    return position
        raise PinError("%s: unbalanced parentheses in module %s" % (path, module))

    rest = text[index:].lstrip()
    index = len(text) - len(rest)
    if rest.startswith("#"):
        index = group(text.index("(", index)) + 1
        rest = text[index:].lstrip()
        index = len(text) - len(rest)
    if not rest.startswith("("):
        raise PinError("%s: module %s has no port list" % (path, module))
    end = group(index)
    return text[index + 1:end]


def read_ports(path, module):
    if not os.path.isfile(path):
        raise PinError("RTL file %s is missing" % path)
    with open(path) as handle:
        header = header_of(strip_comments(handle.read()), module, path)
    ports, direction, width = {}, None, 1
    for item in header.split(","):
        words = item.replace("[", " [").replace("]", "] ").split()
        if not words:
            raise PinError("%s: empty item in the port list of %s" % (path, module))
        if words[0] in ("input", "output", "inout"):
            direction, width = words.pop(0), 1
            while words and words[0] in ("wire", "reg", "logic", "tri", "signed"):
                words.pop(0)
            if words and words[0].startswith("["):
                ranged = "".join(words[:-1])
                match = re.fullmatch(r"\[(\d+):(\d+)\]", ranged)
                if not match:
                    raise PinError("%s: range %s of %s not understood" % (path, ranged, module))
                width = abs(int(match.group(1)) - int(match.group(2))) + 1
                words = words[-1:]
        if direction is None or len(words) != 1 or not re.fullmatch(r"[A-Za-z_]\w*", words[0]):
            raise PinError("%s: port declaration not understood: %s" % (path, item.strip()))
        ports[words[0]] = (DIRECTION[direction], width)
    return ports


# ============================================================================
# Checks
# ============================================================================

def check(args):
    ports, banks, reserved, bases = read_table(args.table)
    locates, iobufs, frequencies, sysconfig = read_lpf(args.lpf)
    pins, by_location = read_iodb(args.iodb)
    tiles = read_iologic_sites(args.iodb)
    resistors = read_termination_sites(args.iodb)
    faults = []

    # Ports of the RTL
    ring = read_ports(args.ring, "io_ring")
    for base, entry in sorted(bases.items()):
        if base not in ring:
            faults.append("%s: io_ring has no port %s" % (args.ring, base))
        elif ring[base] != (entry["dir"], entry["width"]):
            faults.append("%s: io_ring port %s is %s %d, the table says %s %d"
                          % (args.ring, base, ring[base][0], ring[base][1], entry["dir"], entry["width"]))
    for path in args.top:
        module = os.path.splitext(os.path.basename(path))[0]
        top = read_ports(path, module)
        for base in sorted(set(top) - set(bases)):
            faults.append("%s: top-level port %s is not in the pin table" % (path, base))
        for base, entry in sorted(bases.items()):
            if base not in top:
                faults.append("%s: top-level port %s is missing" % (path, base))
            elif top[base] != (entry["dir"], entry["width"]):
                faults.append("%s: port %s is %s %d, the table says %s %d"
                              % (path, base, top[base][0], top[base][1], entry["dir"], entry["width"]))

    # Every port placed once
    for port in sorted(set(locates) - set(ports)):
        faults.append("%s: LOCATE for %s, which is not a top-level port" % (locates[port][1], port))
    for port in sorted(set(iobufs) - set(ports)):
        faults.append("%s: IOBUF for %s, which is not a top-level port" % (iobufs[port][1], port))
    for (kind, name), value in sorted(frequencies.items()):
        if kind == "PORT" and name not in ports:
            faults.append("FREQUENCY for %s, which is not a top-level port" % name)

    used = {}
    for site, use in reserved.items():
        if site not in pins:
            faults.append("reserved site %s is not a %s pin" % (site, PACKAGE))
        used[site] = "reserved for " + use

    bank_types = {}
    for port, plan in sorted(ports.items()):
        if port not in locates:
            faults.append("%s: no LOCATE for %s" % (plan["where"], port))
            continue
        site, where = locates[port]
        if port not in iobufs or "IO_TYPE" not in iobufs[port][0]:
            faults.append("%s: no IOBUF IO_TYPE for %s" % (plan["where"], port))
            io_type = None
        else:
            io_type = iobufs[port][0]["IO_TYPE"]
            if io_type != plan["io_type"]:
                faults.append("%s: %s is %s, the table says %s" % (iobufs[port][1], port, io_type, plan["io_type"]))
        if site not in pins:
            faults.append("%s: %s is on %s, which is not a %s pin" % (where, port, site, PACKAGE))
            continue
        pin = pins[site]
        sites = [site]

        if pin["bank"] != plan["bank"]:
            faults.append("%s: %s is on %s in bank %d, planned bank %d"
                          % (where, port, site, pin["bank"], plan["bank"]))
        if io_type in VCCIO:
            bank_types.setdefault(pin["bank"], set()).add((io_type, port))

        # Differential pairs
        if plan["io_type"] == "LVDS":
            if pin["pio"] not in PARTNER:
                faults.append("%s: LVDS port %s is on %s (PIO %s), not the true pin of a pair"
                              % (where, port, site, pin["pio"]))
            else:
                column, row, _ = pin["location"]
                partner = by_location.get((column, row, PARTNER[pin["pio"]]))
                if partner is None:
                    faults.append("%s: the pair of %s on %s has no complement pin in %s"
                                  % (where, port, site, PACKAGE))
                else:
                    sites.append(partner)
            resistor = iobufs.get(port, ({}, ""))[0].get("DIFFRESISTOR")
            if plan["dir"] == "in" and resistor != "100":
                faults.append("%s: LVDS input %s has no on-chip 100 ohm termination (DIFFRESISTOR=100)"
                              % (iobufs.get(port, ({}, where))[1], port))
            elif plan["dir"] == "in" and not terminable(resistors, pin["location"]):
                faults.append("%s: the bit database has no differential resistor for %s on %s (PIO %s)"
                              % (where, port, site, pin["pio"]))
            if plan["dir"] != "in" and (pin["pio"] != "A" or pin["bank"] not in SIDE_BANKS):
                faults.append("%s: LVDS output %s is on %s (bank %d, PIO %s); true LVDS outputs exist only "
                              "on A/B pairs of banks 2, 3, 6 and 7" % (where, port, site, pin["bank"], pin["pio"]))

        if (plan["io_type"] != "LVDS" or plan["dir"] != "in") and "DIFFRESISTOR" in iobufs.get(port, ({}, ""))[0]:
            faults.append("%s: %s is not an LVDS input and takes no DIFFRESISTOR" % (iobufs[port][1], port))

        # Gearing, PLL inputs and configuration pins
        tags = plan["tags"]
        if tags & {"IDDR71B", "ODDR71B"}:
            if pin["pio"] not in ("A", "C") or pin["bank"] not in SIDE_BANKS:
                faults.append("%s: 7:1 gearing of %s needs an A or C site of banks 2, 3, 6 or 7, "
                              "%s is PIO %s of bank %d" % (where, port, site, pin["pio"], pin["bank"]))
        for tag in tags & PLL_TAGS:
            wanted = tag[4:] + "_GPLL0T_IN"
            if pin["function"] != wanted:
                faults.append("%s: forwarded clock %s must be on the %s pin, %s is '%s'"
                              % (where, port, wanted, site, pin["function"] or "a plain I/O"))
            if ("PORT", port) not in frequencies:
                faults.append("no FREQUENCY constraint for clock input %s" % port)
        if "IOREG" in tags and not iologic_configurable(tiles, pin["location"]):
            faults.append("%s: %s needs an IOLOGIC register, but the bit database has no IOLOGIC "
                          "configuration for %s" % (where, port, site))
        if "NOCONFIG" in tags and pin["function"]:
            faults.append("%s: %s must not use a configuration or clock pin, %s is '%s'"
                          % (where, port, site, pin["function"]))

        for one in sites:
            if one in used:
                faults.append("%s: %s on %s, which is already used by %s" % (where, port, one, used[one]))
            else:
                used[one] = port

    # Bank supplies
    for bank, types in sorted(bank_types.items()):
        if bank not in banks:
            faults.append("bank %d is used but the table gives no supply" % bank)
            continue
        for io_type, port in sorted(types):
            if VCCIO[io_type] != banks[bank]:
                faults.append("bank %d is at %.1f V, %s is %s (%.1f V)"
                              % (bank, banks[bank], port, io_type, VCCIO[io_type]))
    if "CONFIG_IOVOLTAGE" in sysconfig and 8 in banks:
        if float(sysconfig["CONFIG_IOVOLTAGE"]) != banks[8]:
            faults.append("SYSCONFIG CONFIG_IOVOLTAGE=%s disagrees with bank 8 at %.1f V"
                          % (sysconfig["CONFIG_IOVOLTAGE"], banks[8]))

    return faults, len(ports), len(used) - len(reserved)


def main():
    parser = argparse.ArgumentParser(description="Check the pin plan against the package database.")
    parser.add_argument("--lpf", default="constraints/lockyer.lpf")
    parser.add_argument("--table", default="constraints/pins.tsv")
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    parser.add_argument("--ring", default="rtl/io/io_ring.v")
    parser.add_argument("--top", action="append", default=[],
                        help="top-level file whose port list must equal the table")
    args = parser.parse_args()
    try:
        faults, ports, sites = check(args)
    except PinError as error:
        print("pin check FAILED: %s" % error)
        return 1
    except (OSError, ValueError, KeyError) as error:
        print("pin check FAILED: %s" % error)
        return 1
    for fault in faults:
        print("FAIL: %s" % fault)
    if faults:
        print("pin check FAILED: %d faults" % len(faults))
        return 1
    print("pin check passed: %d ports on %d pins of %s" % (ports, sites, PACKAGE))
    return 0


if __name__ == "__main__":
    sys.exit(main())
