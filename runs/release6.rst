=========================================================================
Release run 6: make signoff from an empty build/ on a new machine (ended)
=========================================================================

The machine that ran release run 5 was replaced, and every `build/` folder with it. This run is
`make signoff THREADS=12` in a clone of the project at commit 93be208 (the head of main then), with an
empty `build/`, begun at 08:06 UTC on the new machine (15 cores, 47 GB, no swap space). Twelve threads
leave three cores to the tile's sign-off run and the own checks, which run beside the layout. Release
run 7 (runs/release7.rst), the same flow with the tile's views carrying the derates, ran beside it from
08:26 at four threads, and the two tops share the same tile.

At 10:11 UTC the top's repair on the routed database (7_1) stopped in its fast session:

.. code-block:: text

   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 50% with 234 violations.
   [ERROR DRT-1231] Pin u_tile_p1_l0/cmp_mask[2] does not have access point
   Error: route_hold.tcl, 546 DRT-1231

The router rips up nets in the windows of its faults, and one of them ended on a tile pin for which it
then found no access point. Commit 17558f7 lets that session route the whole top again on its guides
when this happens (as a block's ECO route was mended in the same way before: every wire off, the
guides kept). The clone was reset to 93be208 with only that change on it (commit 041d005 of the clone,
which changes only `flow/cluster/route_hold.tcl`), and `make signoff THREADS=12` was started again at
12:10 UTC on the same `build/`: only the top's stage 7_1 and those after it run again, and every
sign-off step and own check.

Time and memory
===============

.. list-table::
   :header-rows: 1

   * - Part
     - Elapsed
     - Peak memory
   * - Tile, synthesis to its views
     - 36 min (08:06 to 08:42 UTC)
     -
   * - Tile detailed route (9)
     - 25.5 min at twelve threads
     - 4.8 GB
   * - Tile, whole sign-off run (4 jobs, beside the top's layout)
     - 12.8 min
     -
   * - Top clock stage (4_1)
     - 13.2 min
     - 0.9 GB
   * - Top global route (5_1)
     - 22.5 min
     - 2.0 GB
   * - Top detailed route (6)
     - 25.7 min
     - 11.2 GB

Tile
====

The tile came out equal to release5's, figure for figure, although release5 ran at eight threads on the
old machine: the same whole-run verdict, slack items and slew pins. Release run 7's tile, at four
threads, wrote the same DEF, byte for byte.

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 257 s
           fail slew/func/SS: 5 pins over; worst place7636/A 0.3358 ns (at most 0.32), _31858_/A 0.3349 ns
   OPEN  slack        28 of 30 items passed, 257 s
           fail output_setup/func/SS: -0.044696 ns, fwd_high_in[0] to shift_count_out[2]; 6 of 607 endpoints miss
           fail setup/func/SS: -0.007937 ns, ctl_valid to u_operand.u_gate_decode.u_icg_23/ENA; 56 of 3940 endpoints miss
   PASS  routing (0 router faults), drc, lvs, ir, clocks, corners, sdc and 17 more
   SIGNOFF OPEN viu_tile (not signed off): 24 passed; open: slack, electrical

With the stale routing row gone, the tile's verdict is SIGNOFF OPEN, on its two listed misses alone.
A fourth attempt at the slew pins (runs/tile_slew4.rst) was not taken.

Top
===

.. code-block:: text

   4_2 hold at FF:      1,267 endpoints, 2,303 hold buffers
   5_1 global route:    0 overflow on every layer, 1,459,233 um
   5_2 hold at FF:      1,764 endpoints, 1,999 hold buffers; hold -17.4 ps before, -10.3 ps after (on the estimate)
   6 detailed route:    0 violations; setup -109.4 ps at SS on the route's extraction, before the repair

The picture is the top's routed database before the repair (6_routed): tiles outlined, the top's cells in
the channels and the west strip.

.. image:: pictures/release6_layout.png

In the restarted 7_1 the fast session met DRT-1231 again (the same pin), took the wiring off 46,019
nets and routed the whole top again on its guides: after 15 passes 211 router faults were left, and hold
at FF on the new extraction stood at +2.04 ps. The ECO and GDS followed, then the top's whole sign-off
run and the own checks; `make signoff` ended in its summary (21 passed, 6 missed):

.. code-block:: text

   FAIL  slack        29 of 30 items passed
           fail setup/func/SS: -0.072358 ns, u_issue.g_pipe[5].kreg_q[2]$_DFF_P_/QN to u_mask_regs.g_reader[5].bits_q[24]$_DFF_P_/D; 9 of 16715 endpoints miss
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 22 pins over; worst _24879_/A2 0.52 ns (TT 13 pins, FF 7)
   OPEN  levels (the tile: SIGNOFF OPEN)
   SIGNOFF FAIL viu_cluster (not signed off): 26 passed; failed: slack; open: electrical, levels

   pass  flat_timing func/FF/hold: WNS 1.8 ps, 0 of 53272 endpoints failing (release4d: -4.4 ps on 7)
   MISS  flat_timing func/SS/setup: WNS -72.4 ps, TNS -1545.4 ps, 142 of 53152 endpoints
   pass  flat_timing shift/SS/setup and shift/FF/hold (+1.8 ps)
   pass  clock_skew: 79.7 ps at SS, 86.4 ps at FF over 24862 registers
   pass  stall_broadcast_report SS: worst setup slack 3.3 ps at u_tile_p5_l1/hold; FF: +489.4 ps setup, +70.7 ps hold
   pass  slvt_share: tile 6.4%, top 7.0%; scan_shift both levels; four_state; floorplan

Reading: the whole re-route came after every repair of 7_1, so nothing mended what it changed. The
new setup miss (a mask path of the top's own) and the 22 slew pins, up to 520 ps, are nets that the
re-route laid out longer than the repaired ones. The route's own count of 211 faults did not fail
sign-off's routing and DRC checks. The flat hold and the stall and broadcast report pass for the first
time on a whole run. The fallback of commit 17558f7 gets the run to its end, but a re-route of every net
needs a repair round after it; that is the next change to this stage. The record was written in haste
at the end of the working window: the slack and slew paths were not read further than these lines.
