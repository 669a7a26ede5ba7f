=============================================================================================
Release run 4b: the repair on the routed database at commit 59cd499, with release4's two mends
=============================================================================================

This run redoes the top's repair on the routed database (7_1), the ECO and the GDS on release3's route,
as release4 did, at commit 59cd499, which adds two mends to release4's stage (runs/release4.rst):

- b99b2dd: the repaired database and its DEF are written before the extraction, which had dropped the
  router's patches and failed release4's DRC and routing checks; the stage has no second hold round,
  since it would route and write on the extractor's wires;
- 59cd499: the slew repair at SS leaves the pair paths under the 320 ps limit to the slew session on the
  global route (2 of the 175 nets over 300 ps), since in release4 it buffered the broadcast element's net
  into `u_tile_p2_l1` and the element came 46 ps later.

It ran in a third clone of the project whose `build/` was a copy of release3's, beside release4's whole
sign-off run. The top's first sign-off run here was partial (`signoff run --only
drc,lvs,routing,slack,electrical,clocks`, 10 jobs, into a folder of its own, begun at 01:36 UTC), with the
pending list of commit 72616b3 (without the stale slack and clocks rows) and release3b's tile verdict as
in release4; of the project's own checks only the functional mode's flat sessions ran.

Layout figures
==============

.. code-block:: text

   clock ECO:  the same 27 buffers as in release4 (the same routed database and figures)
   slow:       175 nets with a pin over 300 ps at SS, 2 of them on the pair paths and under 320 ps left;
               86 buffers in 171 nets, 5 cells resized, 87 output-port buffers upsized; 21 hold buffers at SS
   fast:       943 hold buffers at FF; 2,320 nets routed again (1,077 new), 90 kept cells moved or resized;
               router faults 4,687, 275, 151, 2, 0; hold at FF +1.83 ps on the extraction
   tile edges: 805 shapes inside the tiles' pin bands, 0 touching the tiles' metal (the DEF as written
               before the extraction)
   ECO:        387 threshold swaps; every path group met at SS (control +2.2, from_tiles +0.1,
               tile_to_tile +0.1, to_tiles +0.1, rf_out +0.3 ps); 1 pin over the slew limit at SS,
               place24640/A at 343.3 ps

Sessions: measure 1.6 min, slow 2.3 min, fast 29.8 min (12.8 GB), ECO 4.6 and 1.9 min.

.. image:: pictures/release4b_layout.png

Sign-off (partial)
==================

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 573 s
           fail slew/func/SS: 1 pins over; worst place24640/A 0.3433 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst place24640/A 0.3433 ns (at most 0.32)
   PASS  slack        30 of 30 items passed, 574 s
   PASS  lvs          7 of 7 items passed, 624 s
   PASS  drc          3 of 3 items passed, 2020 s
   PASS  routing      5 of 5 items passed, 3333 s

The clocks check had not ended at 02:40 UTC, when the run was stopped for the landing of this working
window; it has no figure from this layout. DRC and routing pass with the database written before the
extraction, on the route that failed both in release4.

Project's own checks (functional mode)
======================================

.. code-block:: text

   flat_timing func/SS/setup: FAIL WNS -59.4 ps, TNS -3530.4 ps, 249 of 53152 endpoints failing, every one of 24862 registers clocked
   flat_timing func/FF/hold:  FAIL WNS -4.1 ps, TNS -16.2 ps, 6 of 53272 endpoints failing
   clock_skew func/SS:        PASS 78.6 ps against 100 ps over 24862 registers
   clock_skew func/FF:        PASS 91.3 ps against 100 ps
   stall_broadcast_report SS: FAIL worst setup slack -26.7 ps at u_tile_p3_l1/bcast_own, worst hold slack 170.6 ps
   stall_broadcast_report FF: PASS worst setup slack 451.3 ps, worst hold slack 55.0 ps

Every driver was annotated. Against release4, the broadcast element into `u_tile_p2_l1` is back to
release3b's figure and the worst flat setup is again a lane-0 tile's shift count into the lane-1 tile
(-59.4 ps; release3b -59.3); the flat skew and hold are release4's. The shift mode's flat sessions, the
scan-shift, SLVT, floorplan and four-state checks and the rest of the sign-off run did not run on this
layout.

Whole top sign-off run
======================

In the next working window the top's whole run was made on the same databases (`signoff run
signoff/viu_cluster.toml -j 6 --record`, 03:19 to 04:54 UTC, 94.7 minutes beside the tile's layout of
release run 5 and the trials release4c and release4d), at commit 83887a7, whose pending list has the
rows for electrical, levels, flat_timing and stall_broadcast_report at the top. The tile's verdict in
`build/signoff/viu_tile` was release3b's.

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 1748 s
           fail slew/func/SS: 1 pins over; worst place24640/A 0.3433 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst place24640/A 0.3433 ns (at most 0.32)
   PASS  corners      11 of 11 items passed, 1748 s
   PASS  slack        30 of 30 items passed, 1749 s
   PASS  mutants      2 of 2 items passed, 3623 s
   PASS  drc          3 of 3 items passed, 4797 s
   PASS  ir           2 of 2 items passed, 4974 s
   PASS  routing      5 of 5 items passed, 5116 s
   PASS  exceptions   3 of 3 items passed, 5646 s
   PASS  clocks       16 of 16 items passed, 5647 s
   PASS  constrained  19 of 19 items passed, 5649 s
   PASS  sdc          20 of 20 items passed, 5662 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail viu_tile: build/signoff/viu_tile/report.json says OPEN
   SIGNOFF OPEN viu_cluster (not signed off): 27 passed; open: electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Figures of the run: setup +0.15 ps and hold +1.83 ps at worst over every mode and corner; clock slew
53.3 ps at TT (`u_mask_regs.g_reader[0].bits_q[25]`); port skew of `core_clk` 41.3 ps at SS (limit
55.6) and of `axi_clk` 12.4 ps (limit 111.1); IR drop VDD 1.52% (10.7 mV at `hold36170`), VSS 1.47%;
cell area 3,846.2 um2, power 137.3 mW. Every check other than the two open ones passes, with no pending
row under it: this is the first whole run of the top whose only misses are the slew pin and the tile's
verdict. `runs/signoff.csv` holds this run's top figures.
