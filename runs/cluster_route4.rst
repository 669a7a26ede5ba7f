==================================================================
Top on the routed tile's views: a clean route and an ECO of swaps
==================================================================

The top of cluster_route3 was laid out on the interim views of the tile's first global route, before
the cluster's SDC limited slew at the tile pins, and was routed in two passes only. This run lays the
top out again from its floorplan on the final views of the routed tile of tile_route5, with the slew
limit in force, lets the router run until it stops, and adds an ECO stage of threshold swaps on the
routed database. The flow is that of this run's commit; the tile is that of tile_route5, unchanged.
Setup is at SS and hold at FF unless a corner is named.

Changes
=======

Route passes. The cap of two passes was set by run time. The router now has up to sixteen and runs on
eight threads (the other stages keep four). It stopped at pass 7 with no fault:

.. code-block:: text

   0th optimization 12558  11:48    4th guides   4  0:32
   1st optimization  2415  11:32    5th guides   3  0:00
   2nd optimization  1742   3:30    6th guides   3  0:00
   3rd optimization    88   1:13    7th stubborn 0  0:20

The whole stage took 32 minutes with extraction and fill, at 12.5 GB. Most of the faults of
cluster_route3 (V4 cut spacing on the forwarding pairs, M2 end-of-line among the top's cells in the pair
channels) were left by the cap, not by the floorplan: the same classes cleared in passes 2 and 3.

ECO. The new stage (flow/cluster/eco.tcl) plans threshold swaps on the routed database in one session
and makes them by `swapMaster` in another, as the tile's does, so no wire changes. Setup repair may use
SLVT, which the layout before it leaves out, and the drivers of pins over the slew limit go to SLVT. A
swap of a scan-enable tree buffer lifts its dont_touch for the swap only.

.. code-block:: text

   final |  0 | 371 | 0 | 0 | 0 | +0.0% | -63.639 | -33871.9 | -191.6 | 5 | axi_arready
   eco: 192 drivers of nets over the slew limit
   eco: 546 threshold swaps planned, 5 changes of size left out

Tree stage. The tree builder stopped on ODB-0373, a new connection to a dont_touch net: it clones a
clock gate whose load is spread (`u_mask_regs.g_reader[3].u_mask_gate.u_icg` here), and the clone's SE
pin joins the scan-enable tree's leaf net. The tree's nets are now released around the builder and
protected again after it (296 nets).

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - Placement
     - -24.9 (axi_out)
     - 
     - scan-enable tree: 1,878 sinks, 295 buffers, 204.0 to 87.1 ps; 7 pins over the slew limit on estimates
   * - Tree and repair
     - -88.3
     - +4.7 after repair
     - 2,689 hold buffers; top registers 537.4 to 561.8 ps at SS about a tile mean of 549.9 ps
   * - Global route and repair
     - -91.6 (from_tiles)
     - 
     - 0 overflow, 1,455,917 um
   * - Hold at FF on global-route parasitics
     - 
     - -19.0 before, -50.9 after
     - 2,452 hold buffers; see the note on the reference register below
   * - Detailed route
     - -154.1
     - 
     - 0 faults, 1,368,833 um, 502,520 vias
   * - ECO
     - -63.6 (axi_out), -57.5 (core_clk)
     - 
     - 546 swaps to SLVT, 1.6% of the top's cells; 100 pins over 320 ps

Groups after the ECO, in the flow on the tile's SS model, against the route of cluster_route3:

.. list-table::
   :header-rows: 1

   * - Group
     - cluster_route3 (ps)
     - Routed (ps)
     - After the ECO (ps)
   * - from_tiles
     - -147.4
     - -115.5
     - -19.9
   * - tile_to_tile
     - -30.5
     - -107.6
     - -19.9
   * - issue
     - -14.1
     - -65.2
     - -34.5
   * - control
     - -2.8
     - -1.8
     - +0.2
   * - rf_out
     - -63.8
     - -84.3
     - +1.0
   * - axi_out
     - -68.8
     - -79.3
     - -63.6
   * - core_clk
     - -159.3
     - -154.1
     - -57.5

Sign-off
========

The whole run with `--record` read the final tile views and the routed tile's GDS.

.. code-block:: text

   PASS  ir           2 of 2 items passed
   FAIL  lvs          7 of 8 items passed
           fail pending/*: nothing fails under the pending row viu_cluster:lvs: remove the row
   OPEN  slack        23 of 30 items passed
           fail output_setup/func/SS: -0.063639 ns, u_axi_slave.core_rst$_DFF_P_/QN to axi_arready; 3 of 1636
           fail setup/func/SS: -0.057495 ns, u_issue.g_pipe[2].kreg_q[0]$_DFF_P_/QN to
                u_mask_regs.g_reader[2].bits_q[28]$_DFF_P_/D; 26 of 16715 endpoints miss
           fail hold/func/FF: -0.035055 ns, rf_p1_opc[44] to u_tile_p1_l0/opc[44]; 1144 of 16775
           fail hold/func/TT: -0.009391 ns; 11 of 16775
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 100 pins over; worst place23637/A 0.6122 ns (at most 0.32)

The verdict, with the figures written to runs/signoff.csv:

.. code-block:: text

   SIGNOFF FAIL viu_cluster (not signed off): 22 passed; failed: routing, lvs, clocks; open: drc, slack,
        electrical, levels
   FAIL  clocks       11 of 13 items passed
           fail slew/func/TT: 60.726 ps (at most 60), u_mask_regs.g_reader[0].bits_q[25]$_DFF_P_/CLK; 4 of 1798
   OPEN  drc          3 of 5 items passed
           fail rule/M6.W.2: 82 of 'Max. vertical width of M6 : 640nm' at (10.69, 144.37) ...
           fail rule/V7.M7.EN.1: 18 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

Routing (0 faults in the command's own check) and LVS of the merged GDS are now clean, and fail only on
their stale pending rows, which are removed. The clocks check fails on four clock pins of one mask
reader at 60.7 ps of slew at TT, against 60 ps. The DRC markers left are in two rules, all in the west strip
(x 5 to 17 um) on the 5.4 um pitch of the power grid's M7 straps; their cause is not yet read. The run
took 55 minutes on 8 cores.

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster_route3
     - This run
   * - Router faults
     - 2,310
     - 0
   * - LVS
     - 124 shorts
     - clean
   * - Setup at SS
     - -159.3 ps (182 endpoints)
     - -57.5 ps (26 endpoints)
   * - Outputs
     - -69.1 ps
     - -63.6 ps (3 endpoints)
   * - Hold at FF
     - -21.6 ps (1,412 endpoints)
     - -35.1 ps (1,144 endpoints)
   * - Slew over 320 ps at SS
     - 1,982 pins
     - 100 pins
   * - IR drop
     - VDD 1.02%, VSS 0.91%
     - passes
   * - DRC
     - 366 markers in 12 rules
     - 100 markers in 2 rules (west strip, on the grid's strap pitch)
   * - Clock slew at TT
     - passes
     - 4 pins at 60.7 ps
   * - Cell area of the top
     - 3,212 um²
     - 3,640 um²

What is left
============

Hold at FF, register file into the tiles. Each port budget counts from the register whose clock arrival
lies nearest the mean, which `at_mean_arrival` picks when the SDC is read. The hold stage read the SDC
before any wire was estimated and picked `u_csr.g_counter[5].u_counter.q[22]`; its repair ended at
+5.0 ps. Read again on the global route's parasitics, the SDC picks another register and the same
database reads -19.8 ps instead of -30.2 ps, and sign-off, on routed parasitics, picks
`u_mask_regs.g_reader[4].bits_q[6]` (330.5 ps at FF). The tile's clock pin also arrives later once
routed (276.1 ps at global route, 299.1 ps in sign-off), and the tile's model asks for 89.5 ps of hold
behind it. The stages now read the SDC again once parasitics are estimated (tree, hold, global route,
hold at global route, ECO); that change is not yet in a layout.

.. code-block:: text

   rf_p1_opc[44] (in) 0.3429  input1789/Y 0.3614  u_tile_p1_l0/opc[44] 0.3615 arrival
   u_tile_p1_l0/clk 0.2991  uncertainty 0.0080  library hold time 0.0895  required 0.3966  slack -0.0351

Slew. The 100 pins are of two kinds. Long east-west nets in the pair channel of pipes 2 and 3 (125 to
198 um behind a BUFx2, 612 ps the worst) that the repair at global route left unbuffered, and the
register file's buses of pipe 3 (`rf_p3_res`, `rf_p3_opb`), whose port buffers stand at the tiles, 127 um
from the south-edge pins, so that the port or the buffer drives the whole wire (up to 494 ps).

Setup. The outputs miss on `core_rst` to the AXI readies, which have 188 ps after a core edge: the
register's clock comes 46 ps after the AXI reference register's, and the path takes 212 ps. In the tree
stage the clock gates of the counters and the mask readers saw the clock up to 200 ps before the top's
mean, which costs their enables; the worst setup path runs from the issue registers through the mask logic.

Skew and the broadcast (own checks on these databases). Flat skew over both levels is 112.0 ps at SS
and 133.3 ps at FF (85.5 and 99.3 in cluster_route3). The tree stage balanced the top's registers within
12.5 ps of the tiles' mean on placement estimates, but the routed trunk adds about 105 ps to the tiles'
registers and 42 ps to the earliest of the top's (the counters' increment registers at 579.5 ps at SS),
and the lane-0 tiles' registers come 27 to 35 ps after the lane-1 tiles'. That skew is against the
broadcast element, which crosses from the lane-0 tile to the lane-1 tile: -76.2 ps at SS at
`u_tile_p0_l1/bcast_own` (-113.1 ps in cluster_route3). Its wire is buffered now (309 ps of slew at the
pin, 909 ps before), and a tile's hold buffer behind the pin still takes 174 ps.

.. code-block:: text

   top                 1798      579.5      672.7     93.2
   u_tile_p0_l0        1922      665.1      691.3     26.3
   u_tile_p0_l1        1922      629.7      655.9     26.3

Flat timing: setup -99.8 ps at SS (575 of 53,152 endpoints; the flat session counts budgets from the
mean over every register of both levels, 686.1 ps, where the top's own run counts from the top's), hold
-36.3 ps at FF (179 endpoints). SLVT 6.4% in the tile and 1.6% in the top; all 66 chains shift; the
four-state simulation and the floorplan check (22 items) pass.

.. image:: pictures/cluster_route4_layout.png

The routed top of this run: the M8 and M9 grid over the twelve tiles, the register-file buses on M7 and
the top's logic in the west strip and the pair channels.
