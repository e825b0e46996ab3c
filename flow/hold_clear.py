# ----------------------------------------------------------------------------
# hold_clear.py  Moves block RAM drivers off the rows above block RAM
# ----------------------------------------------------------------------------

import importlib.util

specification = importlib.util.spec_from_file_location("floorplan_rules", "flow/floorplan.py")
floorplan = importlib.util.module_from_spec(specification)
specification.loader.exec_module(floorplan)

# The static placer keeps most block RAM drivers off the rows of the
# floorplan's rule but not every one. Before routing, each one left there is
# moved with the LUT that feeds its DI pin, since DI is reachable only from
# the LUT of its own slice, to the nearest slice position where both sites
# are free and the slice rules hold. A pair whose LUT is part of a carry
# chain or RAM cannot move and is reported for the timing check to judge.
SEARCH_RADIUS = 8


def pair_sites(context):
    """Free slice positions off the rule's rows, as LUT and flip-flop bels."""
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
    return [(key, lut_bels[key], flop_bels[key]) for key in sorted(lut_bels) if key in flop_bels]


def feeding_lut(cell):
    port = cell.ports["DI"] if "DI" in cell.ports else None
    if port is None or port.net is None or port.net.driver.cell is None:
        return None
    driver = port.net.driver.cell
    if str(driver.type) != "TRELLIS_COMB":
        return None
    return driver


def move_pair(context, lut, flop, sites, rectangle, x, y):
    old_lut, old_flop = lut.bel, flop.bel
    strength = STRENGTH_STRONG
    near = sorted((abs(key[0] - x) + abs(key[1] - y), key, lut_bel, flop_bel)
                  for key, lut_bel, flop_bel in sites
                  if abs(key[0] - x) + abs(key[1] - y) <= SEARCH_RADIUS
                  and floorplan.inside(rectangle, key[0], key[1]))
    context.unbindBel(old_flop)
    context.unbindBel(old_lut)
    for distance, key, lut_bel, flop_bel in near:
        if not (context.checkBelAvail(lut_bel) and context.checkBelAvail(flop_bel)):
            continue
        context.bindBel(lut_bel, lut, strength)
        context.bindBel(flop_bel, flop, strength)
        if context.isBelLocationValid(lut_bel, False) and context.isBelLocationValid(flop_bel, False):
            return flop_bel
        context.unbindBel(flop_bel)
        context.unbindBel(lut_bel)
    context.bindBel(old_lut, lut, strength)
    context.bindBel(old_flop, flop, strength)
    return None


def move_off_rows(context):
    sites = pair_sites(context)
    moved, stuck = [], []
    for name in sorted(floorplan.block_ram_drivers(context)):
        flop = context.cells[name]
        location = context.getBelLocation(flop.bel)
        if location.y not in floorplan.HOLD_CLEAR_ROWS:
            continue
        lut = feeding_lut(flop)
        if lut is None or ("MODE" in lut.params and str(lut.params["MODE"]) != "LOGIC"):
            stuck.append("%s at %s, its DI is not fed by a free LUT" % (name, flop.bel))
            continue
        unit = floorplan.unit_of(name)
        rectangle = unit[2] if unit is not None and unit[2] is not None else floorplan.WHOLE_DEVICE
        old = flop.bel
        new = move_pair(context, lut, flop, sites, rectangle, location.x, location.y)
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
