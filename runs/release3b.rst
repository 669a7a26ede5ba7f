==============================================================================
Release run 3b: make signoff again on release3's databases, at commit acfcf85
==============================================================================

Release run 3 built both levels from the RTL in an empty `build/` at commit 8846978 and was stopped in
the top's whole sign-off run, before its verdict (runs/release3.rst). This run is `make signoff
THREADS=8` at commit acfcf85 (the head of main then) in the project's own checkout, whose `build/` held
release3's databases. No layout stage's inputs had changed by content (the commits after 8846978 change
only the README, runs/ and signoff/pending), so make redid none of them: the databases, GDS and views are
release3's. make ran both levels' whole `signoff run --record` and every one of the project's own checks,
from 21:05 to 23:22 UTC (2 h 17 min). For most of it the machine also ran the repair trials of release4
(runs/release4.rst); one of them passed 41 GB and was stopped by the kernel, and the sign-off run went on.

Sign-off
========

Tile, whole run (4 jobs): SIGNOFF OPEN, 23 checks passed, open on routing, slack and electrical, each on
its pending row, with release2's and release3's figures to the digit.

Top, whole run (10 jobs, 105 minutes), lines as the run printed them, cut:

.. code-block:: text

   PASS  lock, size, design, structure, equiv, placement, rtl, bench, crossings, gatesim, coverage, power,
         grid, mutants, parasitics, corners, macros
   PASS  lvs          7 of 7 items passed, 961 s
   OPEN  electrical   7 of 13 items passed, 1193 s
           fail slew/func/SS: 10 pins over; worst place24640/A 0.3497 ns (at most 0.32), u_tile_p3_l1/opb[3] 0.3369 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst place24640/A 0.3367 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst place24640/A 0.3309 ns (at most 0.32)
           (the same three in the shift mode)
   OPEN  slack        25 of 30 items passed, 1200 s
           fail setup/func/SS: -0.006273 ns (at least 0), aclk_en to u_csr.g_counter[3].u_counter_gate.u_icg/ENA; 1 of 16715 endpoints miss
           fail hold/func/SS: -0.001894 ns (at least 0), u_issue.g_pipe[2].esize_q[1]$_DFF_P_/QN to core_rst$_DFF_P_/SI; 1 of 16775 endpoints miss
           fail hold/func/FF: -0.004844 ns (at least 0), u_issue.g_pipe[4].imm_q[3]$_DFF_P_/QN to u_mask_regs.g_kreg[1].u_k.q[45]$_SDFF_PP0_/SI; 3 of 16775 endpoints miss
           (the same two hold paths in the shift mode)
   PASS  drc          3 of 3 items passed, 3328 s
   PASS  ir           2 of 2 items passed, 5537 s     (VDD 1.58 %, VSS 1.49 %)
   PASS  routing      5 of 5 items passed, 5815 s
   PASS  exceptions   3 of 3 items passed, 6285 s
   FAIL  clocks       16 of 17 items passed, 6285 s
           fail pending/*: nothing fails under the pending row viu_cluster:clocks: remove the row
   PASS  constrained  19 of 19 items passed, 6288 s
   PASS  sdc          20 of 20 items passed, 6304 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail viu_tile: build/signoff/viu_tile/report.json says OPEN
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL viu_cluster (not signed off): 25 passed; failed: clocks; open: slack, electrical, levels

Every item of the clocks check passed: the worst clock pin at TT is
`u_mask_regs.g_reader[0].bits_q[25]/CLK` at 53.4 ps against 60 (release2: 27 pins over, worst 65.7 ps on
counter 3), in both modes; the port skew of `core_clk` is 33.4 ps at SS and 41.0 ps at FF against 55.6,
and of `axi_clk` 12.4 and 13.1 ps against 111.1. The clock stage's split of the counters' gated nets at
24 registers a buffer (trial cluster_clock6, first laid out in release3) closed the row. Its pending row
then made the check fail as stale, which is the top's only FAIL: the commit that records this run takes
the row out. The other open checks are on their pending rows, with release3's figures, which this run
repeats to the digit.

`runs/signoff.csv` took the top's new figures: setup slack -0.006273 ns (was -0.013499), hold slack
-0.004844 ns (was -0.000824), cell area 3,866.3 um2 (3,651.0), wire length 1.360e6 um (1.381e6) and power
137.46 mW (136.74). The tile's figures did not change.

`make signoff` ended in its summary: 16 passed, 13 missed. The misses are the tile's three rows, the
top's slack, electrical, levels and clocks (the stale row), and the own checks below.

Project's own checks
====================

.. code-block:: text

   flat_timing func/SS/setup:  FAIL WNS -59.3 ps, TNS -3349.9 ps, 247 of 53152 endpoints failing, every one of 24862 registers clocked
   flat_timing func/FF/hold:   FAIL WNS -4.8 ps, TNS -24.2 ps, 9 of 53272 endpoints failing
   flat_timing shift/SS/setup: PASS WNS 1580.6 ps, 0 of 52635 endpoints failing
   flat_timing shift/FF/hold:  FAIL WNS -4.8 ps, TNS -24.2 ps, 9 of 52635 endpoints failing
   clock_skew SS (both modes): PASS 76.4 ps against 100 ps over 24862 registers
   clock_skew FF (both modes): FAIL 101.7 ps against 100 ps, earliest u_csr.g_counter[3].u_increment.q[2]/CLK at 382.8 ps, latest u_tile_p0_l0/u_ctl.result_from_r2[2]/CLK at 484.5 ps
   stall_broadcast_report SS:  FAIL worst setup slack -25.2 ps at u_tile_p3_l1/bcast_own, worst hold slack 170.6 ps
   stall_broadcast_report FF:  PASS worst setup slack 451.6 ps, worst hold slack 45.5 ps at u_tile_p2_l0/hold
   slvt_share: PASS 6.4% (tile) and 1.1% (top) against 28%
   scan shift: SCAN SHIFT PASS on both routed netlists
   floorplan: 22 passed, 0 failed
   four-state: XCHECK PASS

Every driver was annotated in every flat session (0 without parasitics, 0 partly annotated). The
shift mode's FF session, which had not ended in release3, gives the functional mode's hold figures.

Reading of the misses
=====================

Read on release3's final database in sessions of one corner each, for the next repair (release4):

- Flat skew at FF: the earliest registers are the 36 on `clock_top_registers` (the counters' increments,
  the pipes' written flags, the freeze, `core_rst`), whose clock runs through about 27 chained BUFx2 from
  the root. Their latency at FF is 0.566 of that at SS, against 0.60 to 0.63 for the top's other branches
  and 0.69 at the tiles' clock pins: a chain of small buffers speeds up at FF more than the tiles'
  wire-heavy trunk, and the tree is balanced at SS. From the balance on the global route to the detailed
  route the top's branches also came 44 ps earlier to 5 ps later (about 20 ps earlier on average) while
  the tiles' clock pins came about 7 ps later, against the 15 ps that the balance allows for.
- Setup on `aclk_en`: on the routed database before the repair and the ECO, the enables of counters 0,
  1 and 3 to 6 miss by 2.2 to 39.6 ps at SS (counter 3 the worst); their clock pins stand a whole branch (the gate and the two leaf
  buffers of the split) ahead of their registers, while the port's budget counts from the top's mean
  register arrival.
- Hold: the repair on the routed database (7_1) reached +3.0 ps at FF on its estimates and -4.84 ps
  once routed; it did not see SS, where one scan path into `core_rst` misses by 1.9 ps.
- Flat setup: the worst paths run from a lane-0 tile's element register through its shift-count output,
  the top's two buffers and the lane-1 tile's count input (-59.3 ps): 698 ps inside the source tile (whose
  own output budget misses by 37.1 ps on this path), 237 ps through the top at up to 168 ps of slew, and
  106 ps into the capturing register.
- Electrical: `place24640/A` is a BUFx6f's net of 170 um along a pair channel; the tile inputs of pipe 3
  (`opb[3]`, `opa[2]`, `opc[2]`, `opc[116]`) are each fed by a BUFx2 port buffer at the south edge over
  about 100 um; two are pipe 3's result outputs.
