=================================================================
Release run 8: make signoff from an empty build/ on a new machine
=================================================================

The machine was replaced again between sessions, and every `build/` folder with it. This run is
`make signoff THREADS=12` in a clone of the project whose `build/` was an empty folder, begun at 22:16
UTC. Besides main at that time it carries three commits, each picked into the clone before the stage
that reads it began: the DRT-1231 handling of the top's repair stage (e65cd95), hold at SS in the flat
sessions (ee63a12) and the tile ECO's fix of a router fault (58488a8). The tile's views carry the SDC's
derates (commits 48751da and f445ae2), so the top is laid out as in release run 7.

Tile
====

The tile did not come out as release5's and release run 6's. Its detailed route ended with one fault,
the same one that release3's tile had, and every later figure of this tile equals release3's:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1.
   violation type: Metal Spacing
           srcs: net:_18279_ net:VSS
           bbox = (110.6460, 7.2730) - (110.6550, 7.3070) on Layer M3

`_18279_` is the output of the AO21 `_22229_`, whose Y pin (x 110.621 to 110.686 um) lies under the
VSS vias that join the rail at y 7.29 um to M3 (x 110.655 to 110.745 um). The stage's inputs were the
same as release run 6's, on another machine of the same kind, so the route does not repeat across
machines the way it repeats across thread counts on one machine. Three fixes were tried on the routed
database, each in a session of its own:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Router faults after
   * - `_18279_` routed again alone, 8 passes
     - 1 (the same)
   * - `_22229_` mirrored in its own outline, its four nets routed again, 3 passes
     - 12 (M2 shorts and end-of-line spacing among the cell's own nets)
   * - `_22229_` moved 0.216 um east into the two fillers beside it, the fillers in its old place, its
       four nets routed again, 5 passes
     - 0

Commit 58488a8 makes the third a step of the tile's ECO stage, driven by the route's own fault report.
The run was stopped before the top began, the tile's ECO and views were made again with it, and the top
was started at 00:07 UTC on those views. The move changed the views' arcs by at most 0.40 ps (SS),
0.26 ps (TT) and 0.16 ps (FF), and not the abstract.

.. code-block:: text

   PASS  routing      6 of 6 items passed
   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 10 pins over; worst place7636/A 0.3464 ns (at most 0.32), _31858_/A 0.3454 ns
   OPEN  slack        28 of 30 items passed
           fail output_setup/func/SS: -0.037138 ns, fwd_high_in[0] to shift_count_out[3]; 6 of 607 endpoints miss
           fail setup/func/SS: -0.022349 ns, ctl_valid to u_operand.u_gate_decode.u_icg/ENA; 66 of 3940 endpoints miss
   PASS  drc, lvs, ir, clocks, corners, sdc and 18 more
   SIGNOFF OPEN viu_tile (not signed off): 24 passed; open: slack, electrical

Against release run 6's tile the output budget is 7.6 ps better, and the inside setup (14.4 ps) and
the slew pins (10 against 5, 346.4 ps against 335.8 ps) are worse. Both are the listed misses that
release2 to release3b already gave with these figures.

.. list-table::
   :header-rows: 1

   * - Tile stage
     - Elapsed
     - Peak memory
   * - Synthesis
     - 0.7 min
     - 0.3 GB
   * - Detailed route (9), four threads
     - 46.9 min
     - 5.0 GB
   * - ECO with the fault fix, plan and apply
     - 7.6 min
     - 5.5 GB
   * - Whole sign-off run, four jobs, beside the top's layout
     - 14.1 min
     -

Top
===

The top began at 00:07 UTC on the views of the mended tile. The hold repair at FF after the tree took
3,514 buffers and the one on the global route 5,741 (from -26.1 ps on 3,545 endpoints to -19.4 ps on
its estimate), against 4,077 and 1,396 in release run 7 on the same kind of views.

.. list-table::
   :header-rows: 1

   * - Top stage
     - Result
     - Elapsed, peak memory
   * - 4_1 clock tree
     -
     - 11.4 min, 0.9 GB
   * - 4_2 hold at FF
     - 3,514 hold buffers, +5.0 ps on the estimate
     - 0.9 min
   * - 5_1 global route
     - 0 overflow on every layer, 1,452,156 um
     - 30.9 min, 2.0 GB
   * - 5_2 slew and hold at FF
     - 5,741 hold buffers, -19.4 ps on the estimate
     - 10.4 min, 1.8 GB
   * - 6 detailed route
     - 0 violations; setup -179.5 ps at SS on its extraction
     - 31.1 min, 13.0 GB
   * - 7_1 repair on the routed database
     - 87 slew buffers and 104 port buffers upsized at SS, 24 hold buffers at SS, 287 at FF (from -33.3
       ps); 1,009 nets routed again; 314 router faults left; hold at FF -2.1 ps on its extraction
     - 27.0 min, 13.0 GB
   * - 7 threshold swaps at SS
     - setup -64.9 ps at SS
     - 0.9 min, 2.5 GB

The setup miss after the route is a compare-mask path, a lane-1 tile's `cmp_mask` output through
the top's mask logic into `u_mask_regs.g_reader[2].bits_q[23]`, 500.8 ps from the tile's clock pin to
its output at SS and then 900 ps through about twenty top cells and repeaters; the threshold swaps took
the top to -64.9 ps.

7_1 ran with commit e65cd95. Its route stopped once, in its second pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_tile_p1_l0/shift_count_own[0] does not have access point
   route_hold: route 1 stopped at pin u_tile_p1_l0/shift_count_own[0] without an access point; net shift_count\[7\] routed again too

The second route ran to its end without a whole re-route, but its count fell from 4,792 to 314 in four
passes and then stayed at 314 for eleven more, each of which took no time: the router found nothing
to rip up in those windows. The faults are scattered over the die (112 shorts, 103 cut-spacing faults,
87 of them on V6, and end-of-line and metal spacing on M2 to M7). Release run 6's whole re-route left
211.

Flat timing with hold at SS
===========================

Commit ee63a12 times hold at SS beside setup in each mode's slow flat session. On this run's databases
of both levels, with the extracted parasitics of the top and of each tile instance:

.. code-block:: text

   flat_timing func/SS/setup: FAIL WNS -84.2 ps, TNS -14541.2 ps, 410 of 53152 endpoints failing, across a boundary -84.2 ps
   flat_timing func/SS/hold:  PASS WNS 5.5 ps, 0 of 53272 endpoints failing, across a boundary 97.4 ps
   flat_timing func/FF/hold:  FAIL WNS -2.6 ps, TNS -4.7 ps, 2 of 53272 endpoints failing, across a boundary 3.8 ps
   flat_timing shift/SS/setup: PASS WNS 1570.0 ps
   flat_timing shift/SS/hold:  PASS WNS 5.5 ps, across a boundary 97.4 ps
   flat_timing shift/FF/hold:  FAIL WNS -2.6 ps, 2 of 52635 endpoints failing, across a boundary 3.8 ps
   clock_skew: 78.9 ps at SS, 92.6 ps at FF over 24862 registers
   stall_broadcast_report SS: worst setup slack 14.4 ps at u_tile_p0_l1/hold; FF: +489.2 ps setup, +49.1 ps hold

Hold at SS across the tile boundary is met by 97.4 ps, and the worst hold at SS is in the top's own
paths (+5.5 ps), so no repair at SS was needed. The two misses at FF lie in the top: the path from
`u_issue.g_pipe[2].ex1_tag[0]` to `scan_out_top[1]`, and the mask reader's scan path into
`u_mask_regs.g_kreg[2].u_k.q[17]`, which 7_1 left at -2.1 ps on its own extraction.

The new line was run once on an input that must fail: the same databases and session at SS with
`tests/faults/hold_uncertainty.py`'s copy of the functional SDC, whose hold uncertainty is 1 ns:

.. code-block:: text

   flat_timing func/SS/hold: FAIL WNS -986.5 ps, TNS -45436991.8 ps, 53272 of 53272 endpoints failing, across a boundary -894.6 ps

The worst setup path at SS runs from a top issue register through the lane-1 tiles' `ctl_valid` into
the decode clock gates (`u_tile_p0_l1/u_operand.u_gate_decode.u_icg/ENA`, -84.2 ps); the tile's own
budget for that input already misses by 22.3 ps in the tile's sign-off.

Sign-off
========

The top's whole sign-off run took 42 minutes at ten jobs:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 12 pins over; worst place24311/A 0.4541 ns (at most 0.32), place24306/A 0.3696 ns
           fail slew/func/TT: 1 pins over; worst place24311/A 0.3625 ns
           fail slew/func/FF: 1 pins over; worst place24311/A 0.3224 ns
   OPEN  slack        25 of 30 items passed
           fail setup/func/SS: -0.064923 ns, u_csr.u_mode.q[0]$_SDFFE_PP1P_/QN to u_tile_p0_l1/gate_en; 14 of 16715 endpoints miss
           fail hold/func/TT: -0.001919 ns, iss_p5_valid to u_issue.g_pipe[5].u_ds_valid.q$_SDFF_PP0_/D; 1 of 16775 endpoints miss
           fail hold/func/FF: -0.002095 ns, u_mask_regs.g_reader[1].bits_q[9]$_DFF_P_/QN to u_mask_regs.g_kreg[2].u_k.q[17]$_SDFF_PP0_/SI; 2 of 16775
   PASS  routing      5 of 5 items passed (rules: 0 violations)
   PASS  drc, lvs, ir (VDD 1.45%, VSS 1.33%), clocks (33.6 ps of clock slew at TT), sdc and 21 more
   OPEN  levels (the tile: SIGNOFF OPEN)
   SIGNOFF OPEN viu_cluster (not signed off): 26 passed; open: slack, electrical, levels

   make signoff: 21 passed, 8 missed

Every miss is listed in `signoff/pending`. The router's own report after 7_1 counted 314 faults, but
sign-off's routing rules and the DRC deck found none on the written database and GDS; its markers were
not read one by one against the router's. The top's setup miss moved from the compare-mask paths of the
route (-179.5 ps) to the MODE[0] register's fanout into the tiles' `gate_en` once the swaps had worked
on the mask paths. The hold misses at TT and FF are 2 ps on three endpoints of the top's own paths and
want a last round with delay cells on the routed database, which this run does not have.

Reading
=======

- The DRT-1231 handling of commit e65cd95 did what it was written for: one stop, one net routed again,
  and no whole re-route. The route after it stalled at 314 faults that sign-off does not see.
- The top took 9,255 hold buffers before the route (release run 7: 5,473; release run 6: 4,302) and its
  detailed route read setup 70 to 90 ps worse than those runs'. The tile here is another one (release3's),
  so the two effects of the derated views and of the tile are not separated by this run.
- Hold at SS across the boundary has 97.4 ps to spare in flat timing, so the views' derated SS checks
  were not what bound the top.
- `make handoff THREADS=12` on this run's databases took about 20 minutes: the abstract (6,714 pins),
  the GDS (twelve tiles) and the models pass their checks at SS and FF, and the damaged model is
  rejected. The stall and broadcast document and the integration notes' tables come from it.
- Not done: a last ECO round for the top's three hold endpoints, a setup repair on the routed top, and
  a look at the router's 314 faults against sign-off's own rule check, one by one.

.. image:: pictures/release8_layout.png

The picture is the top's final database (6_final): tiles outlined, the top's cells in the channels and
the west strip.
