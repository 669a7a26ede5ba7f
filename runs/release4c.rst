==========================================================================================
Trial release4c: hold margin at the tiles' inputs, the slew repair on M2's estimate, and the pair paths in SLVT
==========================================================================================

A trial of three changes to the top's repair on the routed database (7_1) and its ECO (7), on
release3's route (the same `6_routed` database as release4 and release4b), in a clone of the project
whose `build/` was a copy of release4b's. Each change answers a miss of release4b (runs/release4b.rst):

1. 7_1, fast session: the tiles' clock pins took 18 ps of hold uncertainty (10 ps over the
   constraints' 8) for the hold repair at FF alone, since flat timing found -4.1 ps at FF inside
   `u_tile_p0_l0` (the mask reader into the shifter's `ex2_mask_bits[4]`) where the tile's FF model
   gave the worst tile input +4.4 ps.
2. 7_1, slow session: the slew repair estimated wires with M2's resistance and capacitance in place of
   the platform's signal estimate, since `place24640/A`'s net, repaired with a BUFx2 for about 140 um on
   the estimate, routed over M3 to M6 at 343 ps.
3. 7 (ECO): every buffer and inverter of the top on the pair paths (the broadcast element and the shift
   count between a pair's tiles) takes SLVT, which keeps its footprint and wiring, since flat timing
   missed the shift count by -59.4 ps (230 ps of it in the top's two buffers between the tiles) and
   the element by -26.7 ps, while the top's timing on the tiles' models passed both.

The trial's sign-off run is the top's whole run (`signoff run --record`, 5 jobs, 101.8 minutes), with release3b's tile
verdict; the functional and shift flat sessions at SS and FF ran beside it.

Layout figures
==============

.. code-block:: text

   slow:   175 nets with a pin over 300 ps at SS; 90 buffers in 171 nets on M2's estimate (release4b: 86),
           5 cells resized, 87 output-port buffers upsized; 21 hold buffers at SS
   fast:   2,051 endpoints under the hold target at FF (release4b: 882), 2,739 hold buffers (release4b: 943);
           5,898 nets routed again, 2,877 of them new (release4b: 2,320 and 1,077); the route ended with
           0 faults in 34.0 minutes; hold at FF -4.25 ps on the extraction (release4b: +1.83 ps), one
           endpoint: u_mask_regs.g_reader[4].bits_q[5] through hold36162 into
           u_mask_regs.g_kreg[5].u_k.q[47]/SI
   ECO:    2,537 threshold swaps, 2,184 of them the pair paths' buffers and inverters; setup +0.02 ps
           at SS on the tiles' models
   7_1 in all: 42.4 minutes, 13.4 GB

.. image:: pictures/release4c_layout.png

Sign-off and own checks
=======================

.. code-block:: text

   OPEN  electrical   9 of 13 items passed, 1295 s
           fail slew/func/SS: 1 pins over; worst u_tile_p4_l0/opb[110] 0.3869 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst u_tile_p4_l0/opb[110] 0.3295 ns (at most 0.32)
           (the same pin in the shift mode)
   FAIL  slack        28 of 30 items passed, 1296 s
           fail hold/func/FF: -0.004246 ns (at least 0), u_mask_regs.g_reader[4].bits_q[5]$_DFF_P_/QN to u_mask_regs.g_kreg[5].u_k.q[47]$_SDFF_PP0_/SI; 1 of 16775 endpoints miss
           fail hold/shift/FF: the same path

   PASS  drc, routing, lvs, ir, clocks, sdc and 20 more
   OPEN  levels (release3b's tile)
   SIGNOFF FAIL viu_cluster (not signed off): 26 passed; failed: slack; open: electrical, levels

   flat_timing func/SS/setup:  FAIL WNS -36.5 ps, TNS -1925.5 ps, 216 of 53152 endpoints failing (release4b -59.4 ps, 249)
   flat_timing func/FF/hold:   FAIL WNS -4.2 ps, 1 of 53272 endpoints failing (release4b -4.1 ps, 6)
   flat_timing shift/SS/setup: PASS WNS 1580.6 ps
   flat_timing shift/FF/hold:  FAIL WNS -4.2 ps, 1 endpoint
   clock_skew:                 PASS 78.6 ps at SS, 91.6 ps at FF
   stall_broadcast_report SS:  PASS worst setup slack 33.1 ps at u_tile_p5_l1/hold (release4b: -26.7 ps at u_tile_p3_l1/bcast_own)
   stall_broadcast_report FF:  PASS worst setup slack 508.0 ps, worst hold slack 54.7 ps

Reading
=======

- The pair paths in SLVT (change 3) did what was meant: the broadcast element passes at every tile
  (the worst of the report is now the freeze, +33.1 ps), and the worst flat setup path is no longer the
  top's part of the shift count. The flat miss of -36.5 ps is the tile's own: `u_tile_p2_l1`'s count
  register fed by its lane-0 tile's shift-count output, whose budget the tile misses by 37.1 ps.
- The hold margin at the tiles' inputs (change 1) took the six flat misses into the tiles away, but
  nearly tripled the hold buffers and the nets routed again. The larger route left one scan path of the
  top's own mask registers at -4.25 ps (it had met the repair's target before the route), and routed
  the slew repair's new net into `u_tile_p4_l0/opb[110]` over 224 um of wire (110 um of it on M7), from a
  buffer about 70 um below the tile's south edge, at 386.9 ps (release4d, without change 1, routed that
  net to the same figure, so the pin comes from change 2: runs/release4d.rst). Sign-off's slack check, which passed in release4b,
  fails. The change is not taken.
- Change 2 mended `place24640/A` (not among the pins over the limit).

The trial led to release4d: changes 2 and 3 without change 1 (runs/release4d.rst).
