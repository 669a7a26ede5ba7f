======================================================
Top around the closure pass's tile: route and sign-off
======================================================

The top was laid out again around the tile of this closure pass (272.592 x 22.950 um), with the views
that `make tile-interim-views` wrote from that tile's first global route; the routed tile's abstract is
the same file, and its timing models differ only by the scan-enable tree and the ECO. The flow is that of
commit 6600e50: the fed rails beside the tiles, the scan-enable tree, the new trunk and leaf clusters,
clock nets on M4 to M7, repair at global route, and hold repair at FF on global-route parasitics. Two
passes of detailed route, a GDS merged with the final tile's, and a whole sign-off run followed, which
read the routed tile's final views.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - Placement
     - -22.0
     - 
     - 424.9 ps of scan-enable slew down to 87.7 ps, 289 tree buffers; around the R25 tile -88.6 ps
   * - Tree and repair
     - -70.3
     - +5.0 (after hold repair)
     - 1,680 hold buffers; the stage's arrivals balance about the tile's mean within 10 ps at SS
   * - Global route and repair
     - -160.3
     - -29.6 before the FF repair
     - 0 overflow, 1,409,706 um
   * - Hold at FF on global-route parasitics
     - 
     - -24.3
     - 692 endpoints, 710 hold buffers; left on scan paths between k registers
   * - Detailed route, flow's extraction
     - -159.3
     - 
     - 11,393 then 2,310 faults in two passes (42 min, 10.2 GB)

The groups after routing, in the flow on the tile's SS model, against the route around the R25 tile:

.. list-table::
   :header-rows: 1

   * - Group
     - Around R25 (ps)
     - This pass (ps)
   * - from_tiles
     - -138.7
     - -147.4
   * - tile_to_tile
     - -138.7
     - -30.5
   * - issue
     - -134.2
     - -14.1
   * - control
     - -44.6
     - -2.8
   * - rf_out
     - -32.8
     - -63.8
   * - axi_out
     - -25.4
     - -68.8
   * - core_clk
     - -93.5
     - -159.3

The worst paths of from_tiles and core_clk end at the mask registers' DS read register
(`u_mask_regs.g_reader[2].bits_q[16]`). Both pass a BUFx10 that drives 58 fF, and the wire behind it adds
293 ps before an AND2x4. The repair at global route left that wire unbuffered.

Route
=====

Of the 2,310 faults left after two passes, 1,124 are on M2 and 473 are V4 cut spacing. 549 of the
faults name `fwd` nets, so the spare track beyond each forwarding pair does not yet stop the V4 faults
in the pair channels. The broadcast nets, whose pins now stand on every second track, are named in 13
faults (147 around the R25 tile). M2 EOL keep-out among the top's own cells gives 729, and the
scan-enable tree's leaf nets are named in 106.

.. code-block:: text

   Lef58EolKeepOut M2 729, Lef58CutSpacingTable V4 473, Lef58SpacingEndOfLine M2 184, Metal M3 123,
   Short M2 118, Lef58EolKeepOut M4 104, Metal M5 104

Sign-off
========

The whole run with `--record` read the routed tile's final views and its verdict.

.. code-block:: text

   SIGNOFF FAIL viu_cluster (not signed off): 21 passed; failed: ir, clocks; open: routing, drc, lvs,
        slack, electrical, levels
   fail setup/func/SS: -0.15932 ns (at least 0), u_mask_regs.g_writer[3].u_ex2_hit.q[2]$_SDFF_PP0_/QN to
        u_mask_regs.g_reader[0].bits_q[30]$_DFF_P_/D; 182 of 16714 endpoints miss, by 8.756 ns in all
   fail hold/func/FF: -0.021554 ns (at least 0), rf_p0_opb[193] to u_tile_p0_l1/opb[65]; 1412 of 16774
   fail slew/func/SS: 1982 pins over; worst u_tile_p0_l1/scan_in[4] 1.54 ns (at most 0.32)
   fail shorts: 124 shorts: VDD to net18821 to net18960 to net19383, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth pass
     - This pass
   * - Setup at SS
     - -175.2 ps
     - -159.3 ps (182 endpoints)
   * - Outputs
     - -98.9 ps
     - -69.1 ps
   * - Hold at FF
     - -69.0 ps (2,008 endpoints)
     - -21.6 ps (1,412 endpoints)
   * - Clock slew over 60 ps at TT
     - 130 pins
     - none (clocks pass)
   * - Data slew over 320 ps at SS
     - 462 pins
     - 1,982 pins (the tiles' pins now limited)
   * - IR drop
     - VSS 53.7%, VDD 1.02%
     - VSS 0.91%, VDD 1.02%
   * - Router faults
     - 8,826
     - 2,310
   * - LVS shorts
     - 138
     - 124
   * - DRC
     - 15 rules
     - 366 markers in 12 rules on 236 of 1,180 windows
   * - Skew over both levels (flat)
     - 130.8 ps SS, 135.9 ps FF
     - 85.5 ps SS, 99.3 ps FF

IR drop and clocks now pass, and fail only on their pending rows, which are removed since. The levels
item found no run of the tile's own for its GDS, because the tile's whole run was being repeated in the
same folder at the time; that run gives SIGNOFF OPEN. The run took 82 minutes; its own process stayed
under 12 GB and no swap was used.

Hold at FF now fails on the register file's operands into the tiles: the top's hold repair ran against
the tile's interim FF model from its first global route, and the routed tile, whose inputs were padded
only to the derived minimum budgets, asks for more at its pins. The slew misses were there before, but
the tiles' timing models carry no slew limit, so neither the top's repair nor its checks saw them at the
tile pins until the cluster's SDC set the limit on the design, after this layout.

The project's own checks on these databases, run one at a time as `make signoff` runs them: flat setup
-159.3 ps at SS and hold -25.6 ps at FF in both modes, every register clocked and every loaded driver
annotated; skew 85.5 ps at SS and 99.3 ps at FF over 24,862 registers; the broadcast element at
`u_tile_p1_l1/bcast_own` -113.1 ps at SS; SLVT 6.4% in the tile and 0.0% in the top; all 66 chains shift;
the four-state simulation and the floorplan check (22 items) pass.

Not run in this pass: a route with more passes, ECO at the top, and the hand-off views on these
databases.

.. image:: pictures/cluster_route3_layout.png

The routed top of this pass: the M8 and M9 grid over the twelve tiles, the register-file buses on M7,
and the top's logic in the west strip.
