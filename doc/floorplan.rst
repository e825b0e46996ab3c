..
   ----------------------------------------------------------------------------
   floorplan.rst  Unit regions of the image on the LFE5U-85F
   ----------------------------------------------------------------------------

===========
Floorplan
===========

1 Design
========

Every large unit of the image is held to a rectangle of the device, chosen
by its pins and by the block RAM rows that it uses. The fabric links sit on
the left beside their banks, the host link on the right, the match engine
across the lower rows, and steer and park in the upper centre. Steer's block
RAMs use rows 22, 46 and 70 and park's rows 22 and 46. Park takes the centre
columns under the SRAM data banks at the top.

The rectangles are applied by ``flow/floorplan.py``, which nextpnr-ecp5 runs
before placement (``--pre-place``). It creates one region per rectangle and
constrains to it every cell whose name begins with the unit's instance name.
Logic cells (TRELLIS_COMB, TRELLIS_FF, TRELLIS_RAMW) and block RAMs (DP16KD)
have separate rectangles, so a unit's block RAMs can be kept in the rows
beside its logic. A region bounds only its own unit. Regions overlap, and
cells of other units may be placed inside them.

The I/O ring, the reset synchronizers, the host port control and the carry
feed cells that nextpnr adds are not constrained. The ring's cells sit by the
pins on all four sides, so a rectangle for it would be the whole device.

2 Device grid
=============

The placement grid of the LFE5U-85F as nextpnr-ecp5 numbers it is given in
the following table. X counts tiles from the left edge and Y from the top.

=========================== =====================================================
Item                        Tiles
=========================== =====================================================
Grid                        X 0 to 126, Y 0 to 95
I/O                         X 0 (left), X 126 (right), Y 0 (top), Y 95 (bottom)
Logic tiles                 X 2 to 124, Y 2 to 93, except the rows below
Block RAM rows              Y 22, 46, 70 and 82, 52 DP16KD each
Multiplier rows (unused)    Y 10, 34 and 58
Centre spine                no block RAM between X 64 and X 69
=========================== =====================================================

A logic tile holds 8 TRELLIS_COMB, 8 TRELLIS_FF and one TRELLIS_RAMW site.
The hook reads the block RAM rows and the grid size from nextpnr and stops
placement if they differ from this table.

The pins that fix the regions are given in the following table, from the
Pin and Bank Plan, section 4.

================= ======= ======================= ======================
Interface         Side    Bank                    Rows or columns
================= ======= ======================= ======================
fabric port 0     left    7                       Y 11 to 38
fabric port 1     left    6                       Y 80 to 92
host transmit     right   2 and 3                 Y 14 to 74
host receive      right   3                       Y 86 to 92
SRAM data         top     0 and 1                 X 4 to 121
SRAM address      bottom  8 (left) and 4 (right)  X 4 to 121
================= ======= ======================= ======================

3 Regions
=========

The regions are given in the following table. Rectangles are inclusive tile
ranges (x0, y0, x1, y1). The first prefix that matches a cell name decides,
so steer's output engines are matched before the rest of steer.

================ ============================== ================== ==================
Region           Instance prefix                Logic              Block RAM
================ ============================== ================== ==================
fabric0          ``fabric[0].``                 (0, 0, 40, 50)     (0, 22, 40, 46)
fabric1          ``fabric[1].``                 (0, 44, 40, 94)    (0, 70, 40, 82)
arbiter          ``arbiter.``                   (10, 10, 60, 70)   none
steer_output     ``steering.output_engines.``   (75, 0, 115, 40)   (75, 22, 125, 46)
steering         ``steering.``                  (15, 6, 105, 62)   (0, 22, 125, 70)
parking          ``parking.``                   (45, 0, 80, 50)    (45, 22, 80, 46)
matcher          ``matcher.``                   (0, 34, 125, 94)   (0, 70, 125, 82)
transmit_host    ``transmit_host.``             (85, 0, 125, 80)   (85, 22, 125, 82)
receive_host     ``receive_host.``              (95, 50, 125, 94)  none
statistics       ``statistics.``                (80, 40, 125, 94)  (80, 46, 125, 82)
registers        ``control_registers.``         (80, 40, 125, 94)  none
================ ============================== ================== ==================

The reason for each region is given in the following table.

================ ==========================================================================
Region           Reason
================ ==========================================================================
fabric0, 1       Each link stays in the left half of the device by its own bank, so the
                 link clock paths from the gearing stay short. The two rectangles overlap
                 in rows 44 to 50, where both hand over to the ingress arbiter.
arbiter          Between both fabric links and steer.
steer_output     The output engines feed host transmit, and in the first run they spread
                 from X 44 to X 103 and held the worst path of seed 2.
steering         Steer's logic covers block RAM rows 22 and 46, and its 120 block RAMs
                 may also use row 70. Steer uses 124 of the 208 DP16KD, so it needs
                 three rows.
parking          Centre columns under the SRAM data banks, which carry 72 of the bus's
                 94 pins. The logic stops at row 50 and the block RAMs stay in rows 22
                 and 46, because in the first run 13 of them went to rows 70 and 82 and
                 the worst path crossed 43 rows to reach them.
matcher          The match engine holds 46% of the image's LUTs. It takes the lower
                 part of the device with its block RAMs in rows 70 and 82, below steer.
transmit_host    Right side by its pins in banks 2 and 3.
receive_host     Lower right by its pins in bank 3.
statistics       Right side below host transmit, close to the register path of host
                 receive.
registers        With statistics and host receive, which carry the register bus.
================ ==========================================================================

A flip-flop that drives a block RAM input other than its clock is kept out of
the tile row just above each block RAM row (rows 21, 45, 69 and 81). From
there its route to the block RAM takes 0.087 ns and the path misses hold
(Clock and Reset Plan, section 10). Its region is its unit's logic rectangle
without those rows, or the whole device without them for a flip-flop of no
unit, built bel by bel because a region with holes is not one rectangle. At
commit af99a14 the rule covers 2,094 flip-flops.

The static placer keeps most of these flip-flops out of the rows but not every
one. A second hook (hold_clear.py) therefore runs after placement and before
routing. It moves each one still in those rows, with the LUT that feeds its DI
pin, to the nearest slice position within 8 tiles and inside its unit's
rectangle where both sites are free and nextpnr's slice rules hold. The LUT
moves too because DI can be reached only from the LUT of its own slice. A
flip-flop fed from a carry chain or a RAM cannot move and is left for the
timing check. The hooks' output of each seed goes to hooks.log beside its
nextpnr log, with every move listed.

4 Sizing
========

Placement must keep room to move, so each region is much larger than its
unit. The image uses 76% of the device's TRELLIS_COMB sites, and 92% of its
block RAMs (192 of 208). The hook stops placement when a unit fills more of
its own region's sites than the limits given in the following table.

=========================== ======
Site type                   Limit
=========================== ======
TRELLIS_COMB, TRELLIS_FF    60%
TRELLIS_RAMW                60%
DP16KD                      90%
=========================== ======

The block RAM limit is looser because the device is nearly full of block RAM.
The fill of each region by its own unit, as the hook printed it on the
netlist of commit d93e1d9, is given in the following table.

================ ============== ========= ========= ==========
Region           Type           Cells     Sites     Fill
================ ============== ========= ========= ==========
matcher          TRELLIS_COMB   29,497    54,120    55%
steering         TRELLIS_COMB   8,968     37,856    24%
steering         DP16KD         120       156       77%
parking          TRELLIS_COMB   2,352     12,960    18%
parking          DP16KD         19        30        63%
statistics       TRELLIS_COMB   5,011     18,000    28%
fabric0          TRELLIS_COMB   4,137     14,040    29%
fabric1          TRELLIS_COMB   4,137     14,352    29%
transmit_host    TRELLIS_COMB   3,896     23,360    17%
steer_output     TRELLIS_COMB   1,986     11,808    17%
================ ============== ========= ========= ==========

Rows 22, 46 and 70 hold 156 DP16KD. Steer (120), park (19), the steer
output engines (4) and fabric port 0 (5) need 148 of them, so host
transmit's block RAM rectangle reaches row 82, where the match engine (27),
fabric port 1 (5) and statistics (7) also place theirs.

5 Checks
========

The hook fails, and nextpnr stops with a non-zero status, when the grid or
the block RAM rows differ from section 2, when a region is over its limit,
when a unit has no cells, or when no cell name matches any prefix.

After routing, ``flow/floorplan_check.py routed.json`` lists every
constrained cell that lies outside its rectangle and fails if there is one,
or if a unit has no placed cell. It reads the rectangles from
``flow/floorplan.py`` (``--floorplan`` names another copy).

The check fails on the routed runs so far. nextpnr-ecp5's static placer keeps
every cell in its region when it legalises, but the annealing refinement that
follows swaps two cells after testing only the region of the cell it moves,
so the displaced cell can leave its own region. Of the 85,411 constrained
cells this moved 105 and 153 in the first run (seeds 1 and 2) and 145 and 160
in the second, all single LUTs and flip-flops, on average 4 to 5 tiles
outside. The check was also seen to fail on a copy of the floorplan with
park's logic rectangle moved to (0, 50, 30, 94), where it reported 4,280 of
park's 4,299 cells outside.

6 Results
=========

The whole-design runs with the floorplan are recorded in the run records
2026-12-20-floorplan-first and 2026-12-20-floorplan-second. The placement
picture of the regions in this document is
``runs/2026-12-20-floorplan-second/placement.png`` (seed 1, one colour per
unit, made by ``scripts/placement_picture.py``). The core_clk figures are
given in the following table.

==================== ===== ========== =========== =========== ==============
Run                  Seed  core_clk   Worst       Failing     Total negative
                                      slack       endpoints   slack
==================== ===== ========== =========== =========== ==============
No floorplan         1     56.15 MHz  -4.477 ns   666         -557.3 ns
First floorplan      1     63.10 MHz  -2.514 ns   67          -48.8 ns
First floorplan      2     64.82 MHz  -2.094 ns   32          -24.6 ns
Second floorplan     1     69.51 MHz  -1.053 ns   98          -19.5 ns
Second floorplan     2     68.44 MHz  -1.279 ns   249         -120.3 ns
==================== ===== ========== =========== =========== ==============

The second floorplan is the one given in section 3. Every clock other than
core_clk meets its constraint on all four floorplan runs. Every remaining
failing endpoint lies on a path that runs through the logic of two units, so
core_clk at 75 MHz needs registered unit outputs as well as the floorplan.

With every unit output registered, the same floorplan meets every clock. The
release run (2026-12-20-release-1.0, commit dfac589) gives core_clk 85.52,
89.41, 88.29 and 86.06 MHz on seeds 1 to 4 with no failing endpoint, and
its placement picture is ``runs/2026-12-20-release-1.0/placement.png``. The
region check finds 69 cells of seed 1 outside their regions, so it is
reported and not part of the release.
