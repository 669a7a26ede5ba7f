=====================================
Tile of R25 to a clean route and ECO
=====================================

The tile of R25 routed to 51 violations in twenty passes, 26 of them M5 spacing between the VSS straps
and the `bcast_pair` pins. Its whole run left setup at -201.8 ps on `ctl_upper` into the element
register over bits 127:64, 792 hold buffers, 56.8% utilization after routing against 52%, and 70 SE
pins over the slew limit. This pass fixes each at its cause and takes the tile through a new route, an
ECO stage and a whole run with `--record`. The flow is that of commit ce2b42a; setup is at SS and hold
at FF unless a corner is named.

Causes and fixes
================

Pins against the straps. The pin script kept a pin's centre 96 nm from a strap pair's edge on one side,
but it took the pair to start at the stripe offset, where pdngen centres the first stripe. So on the
west side the pin's edge stood 48 nm from the VSS stripe, and the router's access to the pin's end broke
the 72 nm wide-metal spacing:

.. code-block:: text

   Metal Spacing srcs: net:VSS net:bcast_pair[40] bbox = (83.5920, 21.6060) - (83.6400, 21.6370) on Layer M5

Pins now keep the wide-metal spacing plus one track from both edges of the pair, as the top's
obstructions do.

V4 at the pair channels. Vias onto pins one track apart break the V4 cut spacing (34 nm between cuts at a
48 nm pitch), which gave the top 938 faults on the `fwd`, `bcast` and control wires at the tiles' north
edges. Each `fwd_out`/`fwd_in` pair and each count-flag pair now sits two tracks apart with a spare track
beyond, which the swap across the channel needs, and the broadcast pins stand on every second track.

`ctl_upper`. The worst path of the R25 tile carried a hold buffer of 143.7 ps (HB4xp67) behind the input
buffer, because every input had a minimum delay of 0. The minimum delays are now the cluster's shortest
path into each group at FF, measured on the top laid out around the tile of R25 (10 ps for operands, 40
ps for the control word, 20 ps for the mask, 15 ps for the pair's outputs, 60 ps for the shift count, 70
ps for hold and 120 ps for reset and gating mode). Without the buffer the path still needs about 320 ps
from the pin to the 128 element flops, where the cluster used 570 ps of its 740. The budget of
`ctl_upper` alone is re-derived from both sides, 665 ps outside.

Size. The core is now sized for the routed tile. From synthesis to the routed R25 tile the repairs, tree
and hold buffers added 24.7% of the synthesized cell area; with the minimum budgets about 21% is left, so
the allowance is 21%. The tile is 272.592 x 22.950 um (83 rows), and the die 582.390 x 194.130 um
(113,059 um², against the goal of 115,000).

Scan enable. The repaired `scan_en` net had leaf nets of up to 33 SE pins over 90 um. The tree stage now
builds a designed tree after the clock gates' copies: 2,018 sinks, 111 buffers in four levels, worst sink
slew at SS 84.3 ps on placement parasitics (193.3 ps before).

Route and ECO
=============

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Area (um²)
     - Note
   * - Placement
     - -4.9
     - +14.8
     - 2,985
     - 49% of the core
   * - Tree and hold repair
     - -2.6
     - +7.7
     - 3,134
     - hold repair found 438 endpoints, against 620 in R25
   * - Global route and repair
     - -12.1
     - +7.9
     - 3,155
     - 0 overflow, 211,748 um
   * - Detailed route, extracted
     - -56.6
     - +3.4
     - 
     - TNS -1,611.6 ps
   * - ECO (threshold swaps)
     - -37.1
     - +3.4
     - 
     - 232 swaps, SLVT 6.4%

The detailed route on 8 threads went 13,466, 4,791, 3,974, 680, 173, 40, 32, 10, 4, 3, 2 and ended at 1
after its capped passes (59 min), against 18,288, 8,024 ... 51 after twenty passes for the R25 tile. The
one fault left is M3 spacing between a signal wire and a VSS strap:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:_18279_ net:VSS
     bbox = (110.6460, 7.2730) - (110.6550, 7.3070) on Layer M3

A first route without the scan-enable tree was stopped after three passes (13,833, 4,850, 4,755) when the
tree was added to the tree stage.

Routed parasitics cost 44 ps of setup against the global route's estimate. The ECO stage swaps
thresholds only, since flavours of one cell share footprint and pins. The resizer takes the wiring off
every net of a cell that it changes, so a first version of the stage left 625 nets open (sign-off found
them as opens and nets without parasitics); the stage now plans the swaps in one session and makes them
with `swapMaster` on a fresh copy of the routed database in another, and fails if any signal net has lost
its wiring. It also moves the drivers of the nets over the slew limit to SLVT (50 pins from 320 to 371 ps
at SS before, 10 after). A reroute of the one faulty net alone on the final database stayed at one fault
for over twenty passes, so the fault is left listed. The worst path after the ECO runs from
`fwd_high_in[0]` through the count mux to `shift_count_out[3]`, a path through the tile whose 268 ps it
misses by 37 ps.

What the tree and repairs add, counted on the final database by instance name:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um²)
     - R25 tile
   * - Placement and route repair buffers (`place`, `rebuffer`, `wire`, `load_slew`, `clone`)
     - 4,254
     - 365.4
     - 4,369 cells, 400.7 um²
   * - Clock tree (`clkbuf`)
     - 309
     - 80.6
     - 312, 81.4 um²
   * - Port buffers (`input`, `output`)
     - 1,702
     - 124.9
     - 1,694, 124.6 um²
   * - Hold buffers
     - 487
     - 49.7
     - 792, 80.3 um²
   * - Taps
     - 591
     - 17.2
     - 563, 16.4 um²

The floorplan check reads 51.4% of the core after routing, against 52% within two points.

.. image:: pictures/tile_route5_layout.png

The routed tile of this pass.

Sign-off
========

The whole run with `--record` (after the budgets in the configuration were given the derived minimum
delays, which a first whole run failed under `sdc`) gives SIGNOFF OPEN: 23 checks pass, and routing,
slack and electrical fail only on their pending rows.

.. code-block:: text

   SIGNOFF OPEN viu_tile (not signed off): 23 passed; open: routing, slack, electrical
   fail setup/func/SS: -0.02235 ns (at least 0), ctl_valid to u_operand.u_gate_decode.u_icg/ENA;
        65 of 3940 endpoints miss
   fail output_setup/func/SS: -0.037138 ns (at least 0), fwd_high_in[0] to shift_count_out[3]
   fail slew/func/SS: 10 pins over; worst place7636/A 0.3464 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile of R25
     - This pass
   * - Router faults
     - 51
     - 1
   * - DRC markers beyond a stock block's
     - 12 in 2 rules
     - 0
   * - LVS
     - 8 shorts
     - clean
   * - Setup at SS
     - -201.8 ps
     - -22.4 ps (-37.1 ps at an output)
   * - Hold (worst corner)
     - -1.4 ps
     - +3.4 ps (FF)
   * - Slew over 320 ps
     - 70 pins, 437 ps
     - 10 pins, 346 ps
   * - Utilization after routing
     - 56.8%
     - 51.4% (floorplan check), 51.6% (sign-off's figure)
   * - IR drop
     - 0.16%
     - 0.22%
   * - Power
     - 9.28 mW
     - 9.02 mW
   * - Wire
     - 
     - 175,353 um
