# ----------------------------------------------------------------------------
# hold_rows.py  Block RAM row rule of the floorplan alone, for the test design
# ----------------------------------------------------------------------------

import importlib.util

specification = importlib.util.spec_from_file_location("floorplan_rules", "flow/floorplan.py")
floorplan = importlib.util.module_from_spec(specification)
specification.loader.exec_module(floorplan)

floorplan.keep_off_block_ram_rows(ctx, floorplan.block_ram_drivers(ctx))
