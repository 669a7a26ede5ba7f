==========================================================================================
Trial release4d: the slew repair on M2's estimate and the ECO's pair paths in SLVT, without release4c's hold margin
==========================================================================================

A second trial on release3's route (the same `6_routed` database as release4, release4b and release4c),
in a clone of the project whose `build/` was a copy of release4b's. It keeps two of release4c's three
changes (runs/release4c.rst) and leaves out the hold margin at the tiles' inputs, which had nearly
tripled the hold buffers and broken the top's hold at FF once routed:

- 7_1, slow session: the slew repair estimates wires with M2's resistance and capacitance;
- 7 (ECO): every buffer and inverter of the top on the pair paths takes SLVT, and the repair by
  threshold swaps runs with 40 ps more setup uncertainty at the tiles' clock pins (73 ps in all), since
  flat timing in release4c missed paths from the top's registers into the tiles by up to 27.7 ps while
  the top's timing on the tiles' models passed them (commit e3cc862 holds this ECO).

The top's whole sign-off run (`signoff run --record`, 6 jobs, with release3b's tile verdict) and the
flat sessions of both modes ran beside the top's layout of release run 5.

Layout figures
==============

.. code-block:: text

   slow:   175 nets with a pin over 300 ps at SS; 90 buffers in 171 nets on M2's estimate, as in release4c
   fast:   943 hold buffers at FF, as in release4b; 2,324 nets routed again, 1,081 of them new; the route
           ended with 0 faults (31.4 minutes); hold at FF +1.30 ps on the extraction
   ECO:    with 73 ps of setup uncertainty at the tiles' clock pins, 309 endpoints under it and 388 swaps
           (the repair could not mend all of them); 2,143 buffers and inverters of the pair paths in SLVT;
           2,535 threshold swaps in all; setup +0.02 ps at SS on the tiles' models
   7_1 in all: 39.9 minutes, 13.7 GB; ECO 5.0 and 2.2 minutes

.. image:: pictures/release4d_layout.png

Sign-off and own checks
=======================

.. code-block:: text

   OPEN  electrical   9 of 13 items passed, 1925 s
           fail slew/func/SS: 1 pins over; worst u_tile_p4_l0/opb[110] 0.3869 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst u_tile_p4_l0/opb[110] 0.3295 ns (at most 0.32)
           (the same pin in the shift mode)
   PASS  slack        30 of 30 items passed, 1926 s
   PASS  drc, routing, lvs, ir, clocks, exceptions, constrained, sdc and 19 more
   OPEN  levels (release3b's tile)
   SIGNOFF OPEN viu_cluster (not signed off): 27 passed; open: electrical, levels (106.3 minutes)

   flat_timing func/SS/setup:  FAIL WNS -36.6 ps, TNS -365.1 ps, 55 of 53152 endpoints failing (release4b: -59.4 ps, -3530.4 ps, 249)
   flat_timing func/FF/hold:   FAIL WNS -4.4 ps, TNS -18.4 ps, 7 of 53272 endpoints failing (release4b: -4.1 ps, 6)
   flat_timing shift/SS/setup: PASS WNS 1580.6 ps
   slvt_share:                 PASS viu_cluster 7.0% against 28% (2,535 SLVT of 36,175 cells)
   clock_skew func:            PASS 78.6 ps at SS, 91.7 ps at FF
   stall_broadcast_report SS:  PASS worst setup slack 33.1 ps at u_tile_p5_l1/hold (release4b: -26.7 ps at u_tile_p3_l1/bcast_own)
   stall_broadcast_report FF:  PASS worst setup slack 507.9 ps, worst hold slack 54.6 ps at u_tile_p2_l0/hold

Reading
=======

- The ECO closes the stall and broadcast report at both corners and takes the flat setup misses from
  249 endpoints to 55, with every item of the top's own slack check still passing. The worst flat miss
  left, -36.6 ps into `u_tile_p2_l1`'s shift-count register, is the lane-0 tile's own output budget
  (the tile misses `shift_count_out` by 37.1 ps in release3b's tile); then `u_tile_p4_l0`'s operand
  `op0_b[110]` at -31.3 ps, behind the slew pin below, and the mask reader's captures from the tiles at
  up to -4.6 ps.
- The flat hold misses are release4b's six endpoints (the mask reader into the shifters of
  `u_tile_p0_l0` and `u_tile_p4_l0`) and one more at -0.1 ps; the SLVT swaps took 0.3 ps from the worst.
- M2's estimate mended `place24640/A` (343.3 ps in release4b), but it put the repair's buffer for
  `rf_p4_opb[110]` 25 um further from the register-file pins, and the routed net from it to
  `u_tile_p4_l0/opb[110]` reached 386.9 ps at SS, in release4c's route and again in this one: a worse
  pin than the one mended. The change is not taken; the release run keeps release4b's repair on the
  routed database with this ECO (commit e3cc862).
