==========================================================
Tile: an ECO with placement changes and a new route (held)
==========================================================

The closure pass's tile (tile_route5) is open on three items after its ECO of threshold swaps: one router
fault (M3 spacing between `_18279_` and a VSS strap), setup -22.4 ps at SS on `ctl_valid` into the decode
clock gate's enable with -37.1 ps on `fwd_high_in[0]` to `shift_count_out[3]`, and 10 pins over the
320 ps slew limit. This run tried a second kind of ECO on the same routed database: cells moved and
resized, buffers added, and the changed nets routed again. It reached a clean route, but timing on the
new wires came out far worse, so its database was not taken and the flow's ECO stage stays as it was.
The script of this attempt is not part of the flow. The tile is unchanged.

Causes
======

The fault. The driver of `_18279_` (`_22229_`, AO21x1 at 110.592, 7.020 um) has its output pin under the
VSS strap of M5 (x 110.640 to 110.760) just below the rail's via stack at y 7.29, where the router
reported the fault. About 16 cells have pins under that strap pair in the rows from y 6.2 to 8.4 um.
Moving `_22229_` alone by 0.49 um moved the fault to the VDD strap beside it (two faults after 25
passes).

.. code-block:: text

   Metal Spacing srcs: net:_18279_ net:VSS bbox = (110.6460, 7.2730) - (110.6550, 7.3070) on Layer M3

The output path. The last two levels of the count mux were placed at the west end of the tile, while the
flag pin and the count pins stand at the centre of the north edge (x about 139 um), so the path runs 87 um
west and 118 um back: 305 ps against its 268 ps.

.. code-block:: text

   input8463 (x 139.6) > _27067_ NOR2 (107.0) > place6794 BUFx6f (106.5) > _27072_ AO32x1 (20.1)  99.0 ps
   > _27073_ OR2x6 (19.5, 30.1 fF) > output9877 (138.6)  96.2 ps

The clock-gate enable. The decode gate stands at x 9.2 um and `ctl_valid` enters at x 134.5 um; a BUFx6f
at x 76.7 um drives seven gate enables and 16.4 fF, and the 65.9 ps slew at ENA gives a setup time of
73.9 ps. The flow reads -18.3 ps on this path and sign-off -22.4 ps: sign-off times the clock gates
without the condition on their falling-edge arc, and about 45 endpoints behind the gates fail sign-off by
0.3 to 4 ps while they pass in the flow.

Slew. The 10 pins hang on the QN outputs of `u_shifter.count[6]` and `count[5]`, SDFHx1, the only scan
flop size, each driving five pins spread over x 83 to 142 um. A threshold swap cannot fix them.

The attempt
===========

One session on the routed database: fillers removed, placement estimates with the route's SPEF read on
top; the failing count-mux cells moved onto the count pins' output buffers; `repair_design -slew_margin 5`,
`repair_timing -setup -setup_margin 15` and hold repair; every cell with a pin under the M5 straps within
1 um of the fault moved along its row to stand 0.3 um clear; unchanged cells locked around
`detailed_placement`; the wires of 757 nets destroyed (671 changed, 86 around the fault); global route,
detailed route, fill, extraction. It ran 2,807 s on 4 threads (7.3 GB), most of it in the route.

.. code-block:: text

   slew repair 14 nets, 22 buffers; setup repair 147 buffers, 589 cells resized (476 threshold swaps),
   36 pin swaps, 2 clones; hold repair 1 buffer
   global route overflow M2 148, M4 239
   detailed route 13770, 1458, 1038, 271, 51, 32, 20, 16, 16, 0

.. list-table::
   :header-rows: 1

   * - Item
     - tile_route5 (sign-off)
     - Before the new route (estimate)
     - After the new route (flow, extracted)
   * - Router faults
     - 1
     - 
     - 0
   * - Setup at SS
     - -22.4 ps
     - +10.5 ps
     - -198.9 ps (TNS -16.8 ns)
   * - Outputs
     - -37.1 ps
     - +19.8 ps
     - -198.9 ps (`shift_count_out[6]`)
   * - Hold at FF
     - +3.4 ps
     - +3.4 ps
     - +3.0 ps
   * - Pins over 320 ps
     - 10 (346.4 ps)
     - 0
     - 172 (675 ps)
   * - SLVT
     - 6.4%
     - 
     - 7.1%

The abstract written from the new database was byte-identical to the old one.

Why it failed
=============

The repairs judged the nets they changed on placement estimates. Routed around the wiring that was kept,
many of those nets came out long: `input8805` (BUFx2) drove 47.5 fF with 263.7 ps of slew and 110 ps of
wire, and the buffer ahead of the gate enables had 139.6 ps of wire. Placement estimates were already
known to be optimistic in this tile (global route costs it about 44 ps). The strap-corner move is what
reached a clean route and can be kept; the count-mux move must be judged on routed or global-route
parasitics. Leaving the global router open during the edits stopped `repair_timing` with GRT-0703 in one
trial and buffering with RSZ-0074 in another.

Not checked: sign-off on this database, DRC, LVS and the shift mode. This is the second attempt at the
tile's open items after the ECO of threshold swaps in tile_route5; the tile's routing, slack and
electrical rows stay pending with the figures of tile_route5.
