# ----------------------------------------------------------------------------
# hold_rows_bad.py  Block RAM drivers forced onto the rows above block RAM
# ----------------------------------------------------------------------------

import importlib.util

specification = importlib.util.spec_from_file_location("floorplan_rules", "flow/floorplan.py")
floorplan = importlib.util.module_from_spec(specification)
specification.loader.exec_module(floorplan)

# The planted fault of the row rule: every flip-flop that drives a block RAM
# input may sit only on the rows that the rule keeps it off
ctx.createRectangularRegion("hold_rows_only", 1, 1, 0, 0)
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "TRELLIS_FF" and ctx.getBelLocation(bel).y in floorplan.HOLD_CLEAR_ROWS:
        ctx.addBelToRegion("hold_rows_only", bel)
for name in sorted(floorplan.block_ram_drivers(ctx)):
    ctx.constrainCellToRegion(name, "hold_rows_only")
