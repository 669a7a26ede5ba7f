==========================================================================================
Release run 3: make signoff from an empty build/ at commit 8846978, stopped in the top's sign-off
==========================================================================================

This run is `make signoff THREADS=8` at commit 8846978 (the head of main then) in the project's own
checkout, with an empty `build/` on a machine that held no earlier build: every stage of both levels was
built from the RTL, the first such run since release1. It is the first layout of the top with the slew
session on the global route (5_2), the clock stage's split of a gate's close registers at 24
(`CLUSTER_FLAT_REGISTERS`, trial cluster_clock6) and the scan-enable re-home in the repair on the routed
database (7_1). The layout threads were set to eight (the Makefile's default is four), and the sign-off
runs kept their jobs (4 for the tile, 10 for the top). The run was stopped in the top's whole sign-off
run, when the working window ended: the top has no verdict from this run, and `runs/signoff.csv` was not
written by it for the top. The README's sign-off figures stay release2b's; this record gives the layout
figures, the tile's whole sign-off run and the checks that ended before the stop.

Time and memory
===============

.. list-table::
   :header-rows: 1

   * - Part
     - Elapsed
     - Peak memory
   * - Tile, synthesis to its views
     - 1 h 40 min (14:59 to 16:40 UTC)
     -
   * - Tile detailed route (9)
     - 77.2 min at eight threads (91 min at four in release1)
     - 5.1 GB
   * - Tile, whole sign-off run (4 jobs, beside the top's layout)
     - 29.4 min
     -
   * - Top, synthesis to GDS
     - 3 h 12 min (16:40 to 19:52 UTC)
     -
   * - Top clock stage (4_1)
     - 34 min
     -
   * - Top global route (5_1)
     - 47 min
     -
   * - Top slew session and hold repair on the global route (5_2)
     - 3.3 and 3.9 min
     - 1.7 GB (slew session)
   * - Top detailed route (6)
     - 48.4 min
     - 11.1 GB
   * - Top repair on the routed database (7_1)
     - 30.2 min
     - 15.2 GB
   * - Top threshold-swap ECO (7) and GDS
     - 1.9 and 0.6 min
     - 2.4 GB (ECO)

Tile
====

The tile came out with release2's figures to the last digit at eight threads: the same router fault
(M3 spacing between `_18279_` and a VSS strap at 110.650, 7.290 um), the same worst slew pin
(`place7636/A`, 346.4 ps) and the same slack. Its databases were not compared with release2's, which
were not on this machine; the equal figures are the only evidence that the thread count changed nothing.

Whole run (`signoff run --record`, 4 jobs): SIGNOFF OPEN, 23 passed, open on routing, slack and electrical,
each on its pending row. Its figures equal the recorded ones, so `runs/signoff.csv` did not change.

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 760 s
           fail slew/func/SS: 10 pins over; worst place7636/A 0.3464 ns (at most 0.32), _31858_/A 0.3454 ns (at most 0.32)
           fail slew/shift/SS: 10 pins over; worst place7636/A 0.3464 ns (at most 0.32), _31858_/A 0.3454 ns (at most 0.32)
   OPEN  slack        28 of 30 items passed, 760 s
           fail output_setup/func/SS: -0.037138 ns (at least 0), fwd_high_in[0] to shift_count_out[3]; 6 of 607 endpoints miss, by 0.1832 ns in all
           fail setup/func/SS: -0.02235 ns (at least 0), ctl_valid to u_operand.u_gate_decode.u_icg/ENA; 65 of 3940 endpoints miss, by 0.2251 ns in all
   OPEN  routing      5 of 6 items passed, 882 s
           fail rules/Metal_Spacing/M3: 1 in .../signoff/viu_tile/routing/violations.txt: VSS and _18279_ at 110.650 7.290 um
   SIGNOFF OPEN viu_tile (not signed off): 23 passed; open: routing, slack, electrical; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Top layout
==========

Setup at SS by group, in ps (WNS / TNS), from the flow's own reports; 5_1 and 5_2 on global-route
parasitics, 6 and 7 on extracted ones:

.. list-table::
   :header-rows: 1

   * - Group
     - Placement (3)
     - Global route (5_1)
     - Slew session (5_2)
     - Detailed route (6)
     - After 7_1 and the ECO (7)
   * - control
     - +10.5
     - -59.5 / -393.1
     - -59.5 / -393.1
     - -13.1 / -13.1
     - -6.3 / -6.3 (1 endpoint)
   * - from_tiles
     - +1.3
     - -33.8 / -73.3
     - -33.8 / -79.6
     - -68.3 / -4061.1
     - +0.3
   * - tile_to_tile
     - +38.5
     - -4.9 / -10.2
     - -6.2 / -16.4
     - -57.0 / -566.0
     - +0.3
   * - to_tiles
     - +16.6
     - -83.4 / -287.2
     - -83.4 / -176.8
     - -103.9 / -687.7
     - +0.3
   * - issue
     - +1.0
     - +1.5
     - +1.5
     - -35.5 / -172.2
     - +4.7
   * - rf_out
     - +51.7
     - +51.4
     - +53.6
     - -25.1 / -67.0
     - +1.0
   * - axi_out
     - -24.9 / -71.3
     - -0.4 / -0.6
     - -0.4 / -0.6
     - +3.9
     - +9.4
   * - core_clk
     - +1.2
     - -51.7 / -144.9
     - -51.7 / -163.2
     - -77.0 / -5158.6
     - +0.1

rf_in, stall, axi_in and axi_clk met at every stage. The one failing endpoint after the ECO is
`aclk_en` into the enable of counter 3's clock gate (`u_csr.g_counter[3].u_counter_gate.u_icg`), the
control group's worst since the global route: the port's budget starts at the clock's mean arrival
(708.1 ps on this path), while the gate's own clock pin is reached at 462.2 ps, so the enable has 246 ps
less than a register at the mean arrival would; the path itself is six cells and 177 ps, already in SLVT.

- Clock stage (4_1, 4_2): the split of a gate's close registers at 24; hold at FF after 4_2 met (+4.79
  ps on placement parasitics), as in trial cluster_clock6.
- Slew session (5_2): 221 nets over 256 ps (302 buffers in 218 nets, 12 cells resized), 2,210 nets on
  the broadcast element's pair paths and 132 on the shift counts' (214 buffers in 159 nets, 6 resized),
  51 repeaters on output-port nets. One pin stayed over the 320 ps limit after it,
  `u_mask_regs.g_reader[4].u_mask_gate.u_icg/SE` at 385.9 ps, which the functional constraints hold
  constant; 7_1's re-home is for it. Hold repair on the global route then inserted 2,199 buffers and
  left -9.70 ps at FF (TNS -138.0 ps) on global-route parasitics.
- Detailed route (6): 0 router faults, 528,721 vias.
- Repair on the routed database (7_1): hold at FF -21.69 ps (TNS -4,051.8 ps, 1,416 endpoints) before
  it; 14 scan-enable sinks of the mask registers' clock gates moved from leaves 75 to 172 um away to
  leaves 4 to 31 um away, and the leaf left with no sinks taken out; 1,444 hold buffers, 3,173 nets
  routed again (1,579 new), 30 pins bridged, 0 router faults after the route, 0 tile-edge contacts (809
  shapes inside the tiles' pin bands, none touching); hold at FF after it -4.84 ps (TNS -7.6 ps) in the
  flow's session.
- Threshold-swap ECO (7): 417 swaps; setup -6.3 ps on 1 endpoint, every other group met; 10 pins over
  the 320 ps slew limit at SS in the flow's report, worst `place24640/A` at 349.7 ps, then the tile
  inputs `u_tile_p3_l1/opb[3]` (336.9 ps) and `u_tile_p3_l0/opb[3]` (334.9 ps) and `rf_p3_res[47]`
  (332.3 ps).
- Cells: 36,673 in the top (release2 34,201), 1.1% SLVT.

.. image:: pictures/release3_layout.png

Against release2, on the flow's own figures after the ECO: setup -13.5 ps on 3 endpoints (from_tiles,
the shift count into the pair's upper tile) became -6.3 ps on 1 (control); from_tiles, tile_to_tile and
to_tiles met. Hold at FF in the flow's session is worse (-4.84 ps against -0.82 ps in release2's
sign-off; the two are not the same measure). At the detailed route, before the repairs, this run was
worse than release2 (-103.9 ps against -87.2 ps).

Top sign-off, stopped before its verdict
========================================

The top's whole run (`signoff run --record`, 10 jobs) began at 19:52 UTC beside the flat sessions and
was stopped, with `make signoff`, about 55 minutes in, before DRC, routing, clocks, exceptions,
constrained, sdc, levels and goals had ended. The checks that ended (lines as the run printed them,
cut):

.. code-block:: text

   PASS  lock, size, design, structure, equiv, crossings, placement, rtl, bench, gatesim, coverage, grid
   PASS  lvs          7 of 7 items passed, 1025 s
   PASS  mutants, power, macros, parasitics, corners
   PASS  ir           2 of 2 items passed, 1736 s    (VDD 1.58 %, VSS 1.49 %, at most 2; release2 1.65 and 1.44)
   OPEN  electrical   7 of 13 items passed, 1317 s
           fail slew/func/SS: 10 pins over; worst place24640/A 0.3497 ns (at most 0.32), u_tile_p3_l1/opb[3] 0.3369 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst place24640/A 0.3367 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst place24640/A 0.3309 ns (at most 0.32)
           (the same three in the shift mode)
   OPEN  slack        25 of 30 items passed, 1318 s
           fail setup/func/SS: -0.006273 ns (at least 0), aclk_en to u_csr.g_counter[3].u_counter_gate.u_icg/ENA; 1 of 16715 endpoints miss
           fail hold/func/SS: -0.001894 ns (at least 0), u_issue.g_pipe[2].esize_q[1]$_DFF_P_/QN to core_rst$_DFF_P_/SI; 1 of 16775 endpoints miss
           fail hold/func/FF: -0.004844 ns (at least 0), u_issue.g_pipe[4].imm_q[3]$_DFF_P_/QN to u_mask_regs.g_kreg[1].u_k.q[45]$_SDFF_PP0_/SI; 3 of 16775 endpoints miss
           fail hold/shift/SS and hold/shift/FF: the same two paths

Against release2's whole run: electrical from 37 pins at SS (17 at TT, 16 at FF, worst `rf_p3_res[107]`
at 537.1 ps) to 10 at SS and 1 at TT and FF (worst 349.7 ps), the slew session's gain; setup from -13.5
ps on 3 endpoints to -6.3 ps on 1; hold at FF from -0.82 ps on 1 endpoint to -4.84 ps on 3, on the same
scan path into the mask register k1, and a new miss at SS of -1.9 ps on a scan path into `core_rst`.
The clocks check, whose 27 pins over 60 ps at TT the clock split is for, did not end, so the split has
no sign-off figure.

Project's own checks that ended
===============================

.. code-block:: text

   flat_timing func/SS/setup: FAIL WNS -59.3 ps, TNS -3349.9 ps, 247 of 53152 endpoints failing, every one of 24862 registers clocked
   clock_skew func/SS: PASS 76.4 ps against 100 ps over 24862 registers
   stall_broadcast_report SS: FAIL worst setup slack -25.2 ps at u_tile_p3_l1/bcast_own, worst hold slack 170.6 ps at u_tile_p3_l0/bcast_pair
   flat_timing func/FF/hold: FAIL WNS -4.8 ps, TNS -24.2 ps, 9 of 53272 endpoints failing, every one of 24862 registers clocked
   clock_skew func/FF: FAIL 101.7 ps against 100 ps over 24862 registers, earliest u_csr.g_counter[3].u_increment.q[2]$_SDFF_PP0_/CLK at 382.8 ps, latest u_tile_p0_l0/u_ctl.result_from_r2[2]$_DFF_P_/CLK at 484.5 ps
   stall_broadcast_report FF: PASS worst setup slack 451.6 ps at u_tile_p2_l1/bcast_own, worst hold slack 45.5 ps at u_tile_p2_l0/hold
   flat_timing shift/SS/setup: PASS WNS 1580.6 ps, TNS 0.0 ps, 0 of 52635 endpoints failing, every one of 24862 registers clocked
   clock_skew shift/SS: PASS 76.4 ps against 100 ps over 24862 registers
   slvt_share viu_tile: PASS 6.4% against 28% (1769 SLVT, 3559 LVT, 22245 RVT, 0 other of 27573 cells)
   slvt_share viu_cluster: PASS 1.1% against 28% (417 SLVT, 4922 LVT, 31334 RVT, 0 other of 36673 cells)
   scan shift: SCAN SHIFT PASS on both routed netlists
   floorplan: 22 passed, 0 failed
   four-state: XCHECK PASS

Every driver was annotated in both flat sessions (0 without parasitics, 0 partly annotated). The shift
mode's FF session had not ended. The broadcast element into the lane-1 tiles went from -90.2 ps
(release2) to -25.2 ps, now worst at `u_tile_p3_l1/bcast_own`: the slew session's repair of the pair
paths to 200 ps. Flat setup's worst (-59.3 ps) lies across a tile boundary; inside the top it is -11.3 ps
(`aclk_en` into counter 3's gate) and inside a tile -4.9 ps, on one endpoint in each tile. Flat skew at
FF misses by 1.7 ps: its earliest register is on counter 3, whose gated net the clock stage split at 24.

What is open after this run
===========================

- The top's verdict: the whole run has to be repeated on these databases (about two hours at ten jobs)
  or the run as a whole (about seven hours).
- Top slack (setup -6.3 ps on counter 3's gate enable; hold -4.84 ps at FF and -1.9 ps at SS on scan
  paths), electrical (10 pins, worst 349.7 ps), clocks (not judged), flat setup (-59.3 ps), flat hold
  (-4.8 ps), flat skew at FF (101.7 ps) and the broadcast element (-25.2 ps), each on its pending row.
- The tile's rows are unchanged (routing, slack and electrical, three attempts each).
- `make handoff` was not run on these databases.
