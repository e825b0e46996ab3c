# ----------------------------------------------------------------------------
# floorplan.py  Unit regions for nextpnr-ecp5 placement
# ----------------------------------------------------------------------------

import sys

# LFE5U-85F grid as nextpnr-ecp5 numbers it: X 0 to 126 left to right, Y 0 to
# 95 top to bottom, I/O on the edges, block RAM rows at these Y
COLUMNS = 127
ROWS = 96
BLOCK_RAM_ROWS = (22, 46, 70, 82)

# Largest share of a region's sites that its own unit may fill. Block RAM
# is 92% used on the whole device, so its regions cannot be as loose.
FILL_LIMIT = {"TRELLIS_COMB": 0.60, "TRELLIS_FF": 0.60, "TRELLIS_RAMW": 0.60, "DP16KD": 0.90}

# Unit regions, inclusive tile rectangles (x0, y0, x1, y1). The first
# prefix that matches a cell name decides, so a part of a unit comes first.
# Park's address and write-enable flip-flops feed IOLOGIC registers at
# pins up to 60 tiles from park's region, so they are left free to sit
# between the two and share the route across both sram_bus_clk paths.
#   name            prefix                       logic rectangle     block RAM rectangle
UNITS = [
    ("sram_command",  "parking.sram_we_n_TRELLIS_FF_Q", None,              None),
    ("sram_address",  "parking.sram_addr_TRELLIS_FF_Q", None,              None),
    ("fabric0",       "fabric[0].",                (0, 0, 40, 50),     (0, 22, 40, 46)),
    ("fabric1",       "fabric[1].",                (0, 44, 40, 94),    (0, 70, 40, 82)),
    ("arbiter",       "arbiter.",                  (10, 10, 60, 70),   None),
    ("steer_output",  "steering.output_engines.",  (75, 0, 115, 40),   (75, 22, 125, 46)),
    ("steering",      "steering.",                 (15, 6, 105, 62),   (0, 22, 125, 70)),
    ("parking",       "parking.",                  (45, 0, 80, 50),    (45, 22, 80, 46)),
    ("matcher",       "matcher.",                  (0, 34, 125, 94),   (0, 70, 125, 82)),
    ("transmit_host", "transmit_host.",            (85, 0, 125, 80),   (85, 22, 125, 82)),
    ("receive_host",  "receive_host.",             (95, 50, 125, 94),  None),
    ("statistics",    "statistics.",               (80, 40, 125, 94),  (80, 46, 125, 82)),
    ("registers",     "control_registers.",        (80, 40, 125, 94),  None),
]

# A flip-flop in the tile row just above a block RAM row reaches the block
# RAM's inputs over a 0.087 ns route, 0.465 ns after its clock edge, where
# the block RAM's hold time and the assumed skew need 0.657 ns. Flip-flops
# that drive block RAM inputs are kept off those rows.
HOLD_CLEAR_ROWS = tuple(row - 1 for row in BLOCK_RAM_ROWS)
WHOLE_DEVICE = (0, 0, COLUMNS - 1, ROWS - 1)


# Cell types that a region holds, and the rectangle that applies to each
LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
BLOCK_RAM_TYPES = ("DP16KD",)


class FloorplanError(Exception):
    pass


def unit_of(cell_name):
    """Region entry of a cell, by the instance prefix of its name."""
    for unit in UNITS:
        if cell_name.startswith(unit[1]):
            return unit
    return None


def rectangle_of(unit, cell_type):
    """Rectangle that bounds a cell of this type, or None if unconstrained."""
    if cell_type in LOGIC_TYPES:
        return unit[2]
    if cell_type in BLOCK_RAM_TYPES:
        return unit[3]
    return None


def region_name(unit, cell_type):
    return unit[0] + ("_block_ram" if cell_type in BLOCK_RAM_TYPES else "_logic")


def inside(rectangle, x, y):
    x0, y0, x1, y1 = rectangle
    return x0 <= x <= x1 and y0 <= y <= y1


# ============================================================================
# Placement hook
# ============================================================================

def block_ram_drivers(context):
    """Flip-flops whose output drives a block RAM input other than its clock."""
    drivers = set()
    for entry in context.nets:
        net = entry.second
        driver = net.driver.cell
        if driver is None or str(driver.type) != "TRELLIS_FF":
            continue
        for user in net.users:
            if user.cell is not None and str(user.cell.type) in BLOCK_RAM_TYPES \
                    and not str(user.port).startswith("CLK"):
                drivers.add(str(driver.name))
                break
    return drivers


def keep_off_block_ram_rows(context, drivers):
    """Constrains each flip-flop of drivers to its rectangle without the rows above block RAM."""
    flip_flop_bels = []
    for bel in context.getBels():
        if str(context.getBelType(bel)) == "TRELLIS_FF":
            location = context.getBelLocation(bel)
            if location.y not in HOLD_CLEAR_ROWS:
                flip_flop_bels.append((location.x, location.y, bel))

    # One region per rectangle, built bel by bel because a region with holes
    # cannot be made from one rectangle
    regions = {}
    for name in sorted(drivers):
        unit = unit_of(name)
        if unit is None or unit[2] is None:
            unit = ("device", "", WHOLE_DEVICE, None)
        rectangle = unit[2]
        region = unit[0] + "_hold_clear"
        if region not in regions:
            context.createRectangularRegion(region, 1, 1, 0, 0)
            for x, y, bel in flip_flop_bels:
                if inside(rectangle, x, y):
                    context.addBelToRegion(region, bel)
            regions[region] = 0
        context.constrainCellToRegion(name, region)
        regions[region] += 1
    for region, number in sorted(regions.items()):
        print("floorplan: %-22s %5d flip-flops off rows %s" % (region, number, list(HOLD_CLEAR_ROWS)))


def site_counts(context):
    """Bel sites of each constrained type at every tile, and the grid size."""
    counts = {}
    width = height = 0
    for bel in context.getBels():
        location = context.getBelLocation(bel)
        width, height = max(width, location.x + 1), max(height, location.y + 1)
        bel_type = str(context.getBelType(bel))
        if bel_type in LOGIC_TYPES or bel_type in BLOCK_RAM_TYPES:
            key = (location.x, location.y, bel_type)
            counts[key] = counts.get(key, 0) + 1
    return counts, width, height


def check_grid(counts, width, height):
    block_ram_rows = sorted({y for (x, y, bel_type) in counts if bel_type == "DP16KD"})
    if tuple(block_ram_rows) != BLOCK_RAM_ROWS:
        raise FloorplanError("block RAM rows are %s, the floorplan assumes %s"
                             % (block_ram_rows, list(BLOCK_RAM_ROWS)))
    if (width, height) != (COLUMNS, ROWS):
        raise FloorplanError("device grid is %d x %d, the floorplan assumes %d x %d"
                             % (width, height, COLUMNS, ROWS))


def capacity(counts, rectangle, bel_type):
    return sum(number for (x, y, kind), number in counts.items()
               if kind == bel_type and inside(rectangle, x, y))


def apply_floorplan(context):
    counts, width, height = site_counts(context)
    check_grid(counts, width, height)

    # Regions
    for unit in UNITS:
        for cell_type in (LOGIC_TYPES[0], BLOCK_RAM_TYPES[0]):
            rectangle = rectangle_of(unit, cell_type)
            if rectangle is not None:
                context.createRectangularRegion(region_name(unit, cell_type), *rectangle)

    # Cells by instance prefix
    demand = {}
    constrained = 0
    for entry in context.cells:
        name, cell_type = entry.first, str(entry.second.type)
        unit = unit_of(name)
        if unit is None or rectangle_of(unit, cell_type) is None:
            continue
        context.constrainCellToRegion(name, region_name(unit, cell_type))
        demand[(unit[0], cell_type)] = demand.get((unit[0], cell_type), 0) + 1
        constrained += 1
    if constrained == 0:
        raise FloorplanError("no cell name starts with a unit prefix of the floorplan")
    keep_off_block_ram_rows(context, block_ram_drivers(context))

    # Fill of each region by its own unit
    faults = []
    print("floorplan: %-14s %-13s %7s %7s %6s" % ("region", "type", "cells", "sites", "fill"))
    for unit in UNITS:
        for cell_type in LOGIC_TYPES + BLOCK_RAM_TYPES:
            cells = demand.get((unit[0], cell_type), 0)
            rectangle = rectangle_of(unit, cell_type)
            if cells == 0 or rectangle is None:
                continue
            sites = capacity(counts, rectangle, cell_type)
            fill = cells / float(sites) if sites else float("inf")
            print("floorplan: %-14s %-13s %7d %7d %5.0f%%" % (unit[0], cell_type, cells, sites, 100 * fill))
            if fill > FILL_LIMIT[cell_type]:
                faults.append("%s needs %d %s sites of %d in its region, over %.0f%%"
                              % (unit[0], cells, cell_type, sites, 100 * FILL_LIMIT[cell_type]))
    regions = {unit[0] for unit in UNITS if unit[2] is not None or unit[3] is not None}
    missing = sorted(regions - {key[0] for key in demand})
    for name in missing:
        faults.append("unit %s has no cells" % name)
    if faults:
        raise FloorplanError("; ".join(faults))
    print("floorplan: %d cells constrained to %d units" % (constrained, len(UNITS)))


if "ctx" in globals():
    try:
        apply_floorplan(ctx)
    except FloorplanError as error:
        print("floorplan: %s" % error, file=sys.stderr)
        raise
