=======================
Third pass of the tile
=======================

The second pass left the tile's detailed route at 45,925 violations after four passes, over a global
route that overflowed by 3,498 after the clock tree. This pass looked for the cause at global route
first, with short trial runs from synthesis to global route (about 15 minutes each on 4 threads), and
then took one configuration through detailed route. All figures are at SS for setup and FF for hold.

Trials to global route
======================

.. list-table::
   :header-rows: 1

   * - Run
     - Change against the row above it
     - Tile (um)
     - Hold buffers
     - Overflow after the tree (M2 / M4)
     - First detailed passes
   * - second pass
     - (starting point, stock tree, BUFx2 hold buffers)
     - 253.152 x 20.790
     - 1,593
     - 3,498 (937 / 2,484)
     - 66,628, 52,756, 50,462, 45,925
   * - A
     - hold repair may use the kit's HB delay cells
     - 253.152 x 20.790
     - 820
     - 2,931 (826 / 2,079)
     - not run
   * - B
     - tile sized for its placed area (52% after placement)
     - 270.162 x 22.680
     - not read
     - 103 (18 / 82)
     - 30,398, 17,192, 17,484, 10,908
   * - C
     - count flags of R23 in the RTL, placed-area sizing of the plan, fwd pins spaced
     - 260.442 x 21.600
     - 856
     - 133 (26 / 101)
     - 35,729, 22,234
   * - D
     - C with 30% of M2 held back in global route
     - 260.442 x 21.600
     - 856
     - 3,454 (846 / 2,491)
     - not run
   * - E
     - C with placement density 0.56 and routability mode
     - 260.442 x 21.600
     - not read
     - 84 (11 / 71)
     - 30,814, 17,475

The growth of the tile's cells from synthesis decided most of it. The floorplan was sized at 52% of the
synthesized cell area, and port buffers, placement repair, the tree and hold repair took the placed tile
to 60% and the routed one to 65%. On a lane whose wiring runs east and west on M2 and M4 only, that left
no room. Sized for the placed area (B), the same netlist's global route fell from 2,931 to 103. The
floorplan now counts one BUFx2 per port and an allowance of 12% for repair, measured on B (316.6 um² over
2,644.8 um²), so the placed tile stands at 52% (plan, "Tile and die size").

Holding back more of M2 (D) pushed the demand onto M4, which then overflowed. The placement density of
0.62 packed the middle of the lane to 63 to 68% while the ends stood at 35 to 45%, and B's detailed-route
faults gathered there (8,000 of 10,908 between x = 70 and 130 um). At 0.56 with the routability mode (E)
the middle holds 56 to 64%, and the first two passes came out 14% and 21% lower than C's.

The nets that cross the middle of the lane after R23 are mostly the shifter's own: bits of its A register
that feed the byte shuffle (80 to 170 at a cut), its B register (about 60), the broadcast element (57 to
80) and the stages of the shift network. R23 took out about 30 at the worst cut. These remain as they are.

Clock tree
==========

The stock tree built each of the 8 gated nets across the whole width from gates at the centre. Registers
arrived from 211 to 309 ps at SS. Leaf nets of the OP0 registers in the bottom rows spanned up to 240 um
and one got a repeater. The late registers also left hold at the inputs short (-12.1 ps at FF on
``ctl_opcode[1]``), since their budgets count from the mean arrival.

The tree is now built by a script (``flow/tile/clock.tcl``). A trunk of BUFx12f from the clock pin
splits twice to eight taps of BUFx16f at the centres of eight segments. Every clock gate is copied once
for each group of at most 24 of its registers within a segment (99 gates in all, on the same enable and
test enable), and the tree builder then makes a two-level tree under each gate copy. The four ungated
registers get three BUFx4 each to meet the mean. Sign-off's equivalence check accepted the copies
(1,856 of 1,856 register functions and 599 of 599 outputs, run on an earlier tree stage of the tile).
A last step puts one delay cell on each hold endpoint that the final setup pass leaves short, grown
from BUFx2 to HB4 only while that pin keeps positive setup slack.

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers at SS (ps)
     - Registers at FF (ps)
     - Setup / hold after the tree (ps)
     - Hold buffers
   * - stock, with HB cells (A)
     - 211.4 to 308.7
     - 116.2 to 195.1
     - -3.5 / -12.1
     - 820
   * - scripted, on the new tile
     - 230.8 to 245.2 (14.4)
     - 133.3 to 145.2 (12.0)
     - -5.2 / +0.2
     - 107

The arrivals are on placement parasitics. The 107 hold buffers compare with 1,593 in the second pass.

The configuration that goes on
==============================

Tile 260.442 x 21.600 um (78 rows), 22,620 cells at synthesis (2,468.4 um², 13% under the estimate of
26,000, reported as it is), 25,671 placed at 52.9%, 26,774 after the tree at 56.1% with 4.0% SLVT.
Placement -8.2 ps and +4.8 ps, after the tree -5.2 ps and +0.2 ps. Global route after the tree 55
overflow (M2 71.6%, M4 62.5% used).

Repair at global route
======================

After the tree, setup read -5.2 ps on placement parasitics and -304.8 ps on the global route's. The
worst path ran from the broadcast element through a BUFx6f that drove 44 fF with 559 ps of slew at SS,
on a long net that the global router had put on M2. The global-route stage now repairs slew,
capacitance, setup and hold on its own parasitics and routes the tile again from the repaired placement.
An incremental global route around the repair was tried first and stopped: repair_design had not passed
its first 27,744 nets after 25 minutes.

.. code-block:: text

   repair_design   Inserted 18 buffers in 12 nets (12 slew violations)
   repair_timing   555 endpoints: -304.8 to -114.2 ps, 160 buffers, 1,412 resized (1,222 to a faster Vt)
   repair_timing   hold: 2 buffers, -17.1 ps left (u_ctl.alu_subtract_saturate_unsigned)
   global route    66 overflow, 331,409 of 653,880 used (50.7%)
   8_groute        worst setup at SS -190.5 ps, worst hold at FF -9.8 ps

.. image:: pictures/tile_route3_groute_congestion_M4.png

M4 at global route after the tree and repair: 70 to 90% over most of the lane (against over 100% from
x = 55 to 190 um in the second pass, run record "Second pass of the tile to its GDS").

.. image:: pictures/tile_route3_groute_layout.png

Detailed route
==============

Detailed route ran on 8 threads with up to 20 passes. It had not finished when this round landed:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Time on 8 threads
   * - 0
     - 30,613
     - 12 min
   * - 1
     - 16,469
     - 13 min
   * - 2
     - 16,500
     - 12 min
   * - 3
     - 9,456
     - 18 min
   * - 4
     - 7,381
     - 15 min
   * - 5
     - 6,114
     - 14 min
   * - 6
     - 5,361
     - 12 min

The route was stopped when this round landed, after pass 6, so the tile has no routed
database, GDS or routed views from this pass, and sign-off was not run on it. After the third pass the
count fell by only 12 to 29% a pass, so at that rate the 20 passes would not end clean. Where the
remaining faults lie, and whether M2's pin access or the middle of the lane holds them, is the next
round's first question.

Not checked
===========

Routed timing, extraction, the tile's skew on routed wire, its GDS, DRC and LVS, IR drop and a whole
sign-off run. Hold in shift mode after the tree was not read. The top was not run on views of this tile
beyond global route (run record "Top level: the top's clock balanced against the tiles").
