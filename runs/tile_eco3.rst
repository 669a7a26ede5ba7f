==========================================================
Tile: an ECO of small changes judged on global route (held)
==========================================================

This is the third attempt at the routed tile's open items (one router fault, setup -22.4 ps and
-37.1 ps at an output, 10 slew pins), after the swap-only ECO of tile_route5 and the ECO of moves and
repair of tile_eco2. It changes as few nets as it can, and judges the changes on global-route parasitics
before the detailed route. Like tile_eco2, it reached a clean route but not the timing of tile_route5,
so its database was not taken and the tile is unchanged. Its script is not part of the flow.

The attempt
===========

A new first session on the routed database: the strap-corner move of tile_eco2 (the cells with pins
under the M5 strap pair within 1 um of the fault, moved along their row 0.3 um clear); a BUFx6f beside
each scan flop whose output net was over the slew limit (6 flops); setup repair by sizing on the route's
own extraction with a 5 ps margin; legalisation with the kept cells locked; the wires of the nets whose
pins moved or changed destroyed; a global route of those nets, estimated on it while every other net
keeps the route's extraction; sizing on those parasitics; detailed route and extraction. The flow's
swap-only plan and apply sessions follow. Buffering on the global-route parasitics stopped with RSZ-0074
on a kept net, and threshold swaps there took the wiring off about 197 unchanged nets, so both were left
out of that step.

Three runs were made. Run A resized more cells on placement estimates; run B held every cell on a port
net or on a net spread over 15 um (14,834 cells); run C also held the strap cells on long nets, and was
stopped when its detailed route passed 9.97 GB, stuck at one fault after 24 passes.

.. code-block:: text

   run A  nets 184 changed, 207 routed again   faults 5004, 395, 252, 29, 17, 10, 6, 6, 0   -237.1 ps
   run B  nets 116 changed, 120 routed again   faults 1478, 239, 140, 47, 1, 1, 0           -162.6 ps
          (before its threshold swaps; the global-route estimate had read -37.1 ps)

.. list-table::
   :header-rows: 1

   * - Item
     - tile_route5
     - Run B after its swaps (flow, extracted)
   * - Router faults
     - 1
     - 0
   * - Worst setup at SS
     - -37.1 ps (outputs, sign-off)
     - -37.9 ps (`fwd_high_in[0]` to `shift_count_out[3]`)
   * - Register to register
     - not read
     - -25.9 ps (`ex2_b[27]` to `g_stage[1].g_high.high`)
   * - `ctl_valid` to the gate enable
     - -18.3 ps (flow), -22.4 ps (sign-off)
     - -16.5 ps
   * - Hold at FF
     - +3.4 ps
     - +3.4 ps
   * - Pins over 320 ps
     - 10 (346 ps)
     - 35 (413.5 ps)
   * - SLVT
     - 6.4%
     - 7.3%

The abstract from run B's database was byte-identical to tile_route5's.

Why it failed
=============

The global route did not predict the detailed route for the long nets: each long net routed again among
the kept wiring came out much slower than its old route (run B: -37.1 ps on the global route, -162.6 ps
once routed, before the swaps). In run A the resized count-mux OR2x6 drove 44.6 fF onto a rerouted
119 um net with 487 ps of slew; in run B a 35-pin net with one pin on a moved strap cell
(`place7269`, 407 ps) and a moved buffer (`place5631`, 27 fF) carried the worst paths, and the buffers
beside the count flops cleared the ten old slew pins while that net brought 35 new ones. The strap-corner
move reaches a clean route in both attempts, but it needs the long nets that touch the moved cells to
keep their old wiring, patched rather than routed again, which neither attempt tried.

Not checked: sign-off, DRC, LVS and the shift mode on any run, and run B's TT and FF views. With this
attempt the tile's routing, slack and electrical items have had three different attempts (tile_route5,
tile_eco2 and this one); they stay pending with the figures of tile_route5, its best.
