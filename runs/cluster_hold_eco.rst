========================================================================
Top: hold repair on the routed database, and the tile-edge contact (ECO)
========================================================================

release1 left the top with hold -14.4 ps at FF on 575 endpoints and one LVS short. Both come after the
detailed route: the hold stage repairs on the global route's parasitics (-3.4 ps there), and the detailed
route made the clock pins of some tiles later than that estimate; the short is a top wire inside a tile.
This run adds the flow's stage 7_1 (`flow/cluster/route_hold.tcl`) between the detailed route and the
threshold-swap ECO, and the tile-edge check (`flow/cluster/tile_edges.py`), and runs them on release1's
routed database (`6_routed.odb`, commit 069494d). It was run as a session of its own with the inputs
that the make stage gives it; the stage of release2 took its database, DEF, SPEF and reports from this
session, since its script and inputs were the same to the byte (the contact list that make writes from
`6_routed.def` equals the one used here), and make then ran the ECO, GDS and sign-off.

The short
=========

Read from the top's DEF and the merged GDS, `cmp_mask[57]` rises on M5 at x 387.600 to 387.624 um from
y 40.224 up to 41.116 um, where a VIA56 (its M5 pad to 41.131) takes it to M6. `u_tile_p1_l1` starts at
y 41.040 and is mirrored, so this is 76 to 91 nm inside the tile, on the track between its pins
`bcast_own[38]` and `bcast_pair[38]`. The tile's own M5 wire of its net `_03247_` runs on that track
from 41.118 um up, and the tile's abstract does not show it: the abstract leaves M5 to the top's own
obstructions, which are open in a band along each pin edge (the pin's depth and one M5 pitch) around
every pin, with the wide-metal spacing on both sides, so every track between two pins 96 nm apart is
open there.

The check reads the top's routed DEF, the tile's abstract and the tile's routed DEF. A top shape on M1 to
M5 inside a tile and off the x span of every tile pin that its net connects to is an intrusion; one that
overlaps or abuts the tile's own wire or another net's pin is a contact, and the check exits 1 on any
contact. On release1:

.. code-block:: text

   cmp_mask\[57\] M5 387600 40224 387624 41116 u_tile_p1_l1 _03247_
   cmp_mask\[57\] M5 387600 41077 387624 41131 u_tile_p1_l1 _03247_
   tile_edges: 45147 nets, 1298595 shapes on M1 to M5, 12 tiles, 800 shapes inside a tile off its pins, 2 of them touching the tile's own metal
   (exit status 1)

That is sign-off's one short, and nothing else. The stage takes the listed net's wiring off and puts an
obstruction of minimum effective width over that track in the pin band, and the check after the stage
stops it on any contact left.

The hold repair
===============

At FF alone on the route's extraction: `repair_timing -hold -hold_margin 3` with the scan enable free,
the buffers legalised with every other cell locked, the wiring taken off every net whose pins changed.
The global router cannot take up a routed database: reading back the hold stage's segments, which
match this database's nets, stopped with GRT-0263 (a standard cell's pin not covered); with every
preferred access point cleared it stopped on a tile pin, and with every wire detached as well, on the
same pin. So the stage writes guides itself: a new net takes the guides of the net that its buffer
splits, each pin gets the guide cells around it on M2 to M4, and a pin whose cells touch no guide is
bridged to the nearest one (none was needed).

.. code-block:: text

   route_hold: before the repair
   worst slack min -14.42
   tns min -1860.84
   [INFO RSZ-0046] Found 870 endpoints with hold violations.
       final |       0 |     869 |            0 |    +0.1% |   3.007 |   0.000 | u_csr.pending_enables[6]$_DFFE_PP_/SI
   route_hold: 0 kept cells moved or changed, 1739 nets to route again, 869 of them new, 1 for tile-edge contacts
   route_hold: 13063 guides copied from the nets that the buffers split, 0 pins bridged
   [INFO DRT-0199]   Number of violations = 417.    (first pass, 17.0 min)
   [INFO DRT-0199]   Number of violations = 40.
   [INFO DRT-0199]   Number of violations = 0.
   route_hold: after the repair
   worst slack min -0.82
   tns min -0.82
   elapsed 2640.52 s, peak memory 15654752 kB

The detailed router kept the existing wiring but went over the whole die in its first pass (417 faults
against 13,701 in the full route), so the stage takes 44 minutes; the route needed three passes.

.. list-table::
   :header-rows: 1

   * - Item
     - release1
     - This run
   * - Hold at FF (flow, extracted)
     - -14.42 ps, TNS -1,860.8 ps
     - -0.82 ps on 1 endpoint
   * - Hold buffers after the route
     - 0
     - 869
   * - Router faults
     - 0
     - 0 (3 passes)
   * - Tile-edge contacts
     - 2 shapes, 1 net (the LVS short)
     - 0 (804 shapes inside the pin bands, none touching)
   * - Setup at SS after the threshold-swap ECO
     - -13.5 ps, 3 endpoints, TNS -35.9 ps (503 swaps)
     - -13.5 ps, 3 endpoints, TNS -35.9 ps (466 swaps)
   * - Wire length, vias
     - 1,380,274 um, 517,195
     - 1,381,229 um, 520,612

The one miss left is a scan path in the top (`u_issue.g_pipe[4].imm_q[3]` to
`u_mask_regs.g_kreg[1].u_k.q[45]/SI`, -0.82 ps), which already had a hold buffer: the new route of the
clock nets moved its capture clock, so a 3 ps margin was not enough there. The 804 shapes that enter the
pin bands without touching are legal; the cause of the short is still in the floorplan's cut-outs, and
obstructing the tracks between pins in the band with obstructions of minimum effective width (which the
router then spaces as thin metal) would remove it at the source in the next full top run.

A second round, stopped
=======================

A second version of the stage (commit 70229be, withdrawn by 4a19a6d) added `repair_design -slew_margin
15` at FF ahead of the hold repair, for the 37 slew pins of release1 (19 on pipe 3's result outputs),
and a 6 ps hold margin. It ran twice on release1's routed database, beside release2's sign-off:

- First run: 36 slew violations found, 13 buffers inserted on 36 nets, 1,146 hold endpoints and 1,304
  hold buffers, 2,627 nets to route again, 23 pins bridged. A bridge was the bounding box of the pin's
  guide cells and the nearest guide, up to 82 x 84 um on three layers, and buffers that split those
  nets copied it, so 2-pin nets carried up to 21,000 um2 of guides (measured in a session that stopped
  before the route). The detailed router passed 39.7 GB in its guide set-up, with 29 GB of swap space in
  use, and was stopped.
- Second run, with each bridge a path one guide cell wide and the copies taken from the split net's own
  guides (largest guide added 21.1 um2, 49 pins bridged; a guard stops the stage above 400 um2, and it
  stopped the run between, which had taken a tile's whole outline as the guide cells of a tile pin): the
  detailed router's first pass had 7,201 faults at 90% after 27 minutes (against 417 at its end in the
  first round), and the run was stopped to leave the machine to release2's sign-off and hand-off.

The first round's guide cells of a tile pin are likewise the tile's whole outline on M2 to M4, where
the tile's abstract blocks every track; they stand in release2's database (whose stage is the first
round's), where the route came out with 0 faults. Slew stays open. The next round of this stage takes
the pin's own rectangle, the one-cell bridges and the guard, and is judged on its first routing pass.
