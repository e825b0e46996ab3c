# ----------------------------------------------------------------------------
# hold_clear.py  Moves block RAM drivers off the rows above block RAM
# ----------------------------------------------------------------------------

import importlib.util

specification = importlib.util.spec_from_file_location("floorplan_rules", "flow/floorplan.py")
floorplan = importlib.util.module_from_spec(specification)
specification.loader.exec_module(floorplan)

# The static placer keeps most block RAM drivers off the rows of the
# floorplan's rule but not every one. Before routing, each one left there is
# moved to the nearest free site where the slice rules hold. A flip-flop fed
# through its M pin moves alone. One fed through DI moves with the LUT that
# drives it, since DI is reachable only from the LUT of its own slice, and
# cannot move when that LUT is part of a carry chain or RAM. Those are
# reported for the timing check to judge.
SEARCH_RADIUS = 8


def positions(context):
    """Slice positions off the rule's rows, as LUT and flip-flop pairs and as flip-flops alone."""
    lut_bels, flop_bels = {}, {}
    for bel in context.getBels():
        bel_type = str(context.getBelType(bel))
        if bel_type not in ("TRELLIS_COMB", "TRELLIS_FF"):
            continue
        location = context.getBelLocation(bel)
        if location.y in floorplan.HOLD_CLEAR_ROWS:
            continue
        slice_name, site = str(bel).split("/")[-1].split(".")
        key = (location.x, location.y, slice_name, site[-1])
        (lut_bels if bel_type == "TRELLIS_COMB" else flop_bels)[key] = bel
    pairs = [(key, (lut_bels[key], flop_bels[key])) for key in sorted(lut_bels) if key in flop_bels]
    flops = [(key, (flop_bels[key],)) for key in sorted(flop_bels)]
    return pairs, flops


def connected(cell, pin):
    for port in cell.ports:
        if str(port.first) == pin:
            return port.second.net
    return None


def feeding_lut(cell):
    net = connected(cell, "DI")
    if net is None or net.driver.cell is None:
        return None
    driver = net.driver.cell
    if str(driver.type) != "TRELLIS_COMB":
        return None
    if "MODE" in driver.params and str(driver.params["MODE"]) != "LOGIC":
        return None
    return driver


def move_cells(context, cells, sites, rectangle, x, y):
    """Moves the cells, LUT first, to the nearest position with every site free and valid."""
    old = [cell.bel for cell in cells]
    strength = STRENGTH_STRONG
    near = sorted((abs(key[0] - x) + abs(key[1] - y), key, bels)
                  for key, bels in sites
                  if abs(key[0] - x) + abs(key[1] - y) <= SEARCH_RADIUS
                  and floorplan.inside(rectangle, key[0], key[1]))
    for bel in old:
        context.unbindBel(bel)
    for distance, key, bels in near:
        targets = bels[-len(cells):]
        if not all(context.checkBelAvail(bel) for bel in targets):
            continue
        for bel, cell in zip(targets, cells):
            context.bindBel(bel, cell, strength)
        if all(context.isBelLocationValid(bel, False) for bel in targets):
            return targets[-1]
        for bel in targets:
            context.unbindBel(bel)
    for bel, cell in zip(old, cells):
        context.bindBel(bel, cell, strength)
    return None


def move_off_rows(context):
    pair_positions, flop_positions = positions(context)
    moved, stuck = [], []
    for name in sorted(floorplan.block_ram_drivers(context)):
        flop = context.cells[name]
        location = context.getBelLocation(flop.bel)
        if location.y not in floorplan.HOLD_CLEAR_ROWS:
            continue
        if connected(flop, "DI") is None:
            cells, sites = [flop], flop_positions
        else:
            lut = feeding_lut(flop)
            if lut is None:
                stuck.append("%s at %s, its DI is fed from a carry chain or RAM" % (name, flop.bel))
                continue
            cells, sites = [lut, flop], pair_positions
        unit = floorplan.unit_of(name)
        rectangle = unit[2] if unit is not None and unit[2] is not None else floorplan.WHOLE_DEVICE
        old = flop.bel
        new = move_cells(context, cells, sites, rectangle, location.x, location.y)
        if new is None:
            stuck.append("%s at %s, no free slice position within %d tiles" % (name, old, SEARCH_RADIUS))
        else:
            moved.append("%s from %s to %s" % (name, old, new))
    for line in moved:
        print("hold_clear: moved %s" % line)
    for line in stuck:
        print("hold_clear: left %s" % line)
    print("hold_clear: %d block RAM drivers moved off rows %s, %d left"
          % (len(moved), list(floorplan.HOLD_CLEAR_ROWS), len(stuck)))


if "ctx" in globals():
    move_off_rows(ctx)
