========================================================================
Release run 2: make signoff with the top's repair on the routed database
========================================================================

`make signoff` ran on this machine (15 cores, 47 GB, 32 GB of swap space) in a fresh clone of commit
069494d, whose `build/` was a copy of release1's build: make redid only the stages whose inputs had
changed by content. It was not a build from an empty `build/`; release1 was, and every stage that
release2 took over from it is one that release1 built from the RTL with the same scripts and inputs.
Before the top's sign-off run began, the clone moved to commit 35ece5f, which changes only
`signoff/pending` (the top's LVS row out, its clocks row with release1's whole-run figure); the tile's
run, which had already started, read tile rows that are the same in both. The figures in the README come from
this run.

What was redone
===============

.. list-table::
   :header-rows: 1

   * - Stage
     - Why
     - Result
     - Time
   * - Tile, every stage
     - nothing changed
     - release1's databases and views (tile_route5's figures)
     -
   * - Top, up to the global route
     - nothing changed
     - release1's databases
     -
   * - Top hold on the global route (5_2)
     - its script also writes the route's segments (d9a8469)
     - the same database to the byte, so the detailed route was not redone
     - 4.0 min
   * - Top detailed route (6)
     - nothing changed
     - release1's routed database: 0 router faults, setup -87.2 ps before the ECO
     -
   * - Top repair on the routed database (7_1), new
     - hold at FF and the tile-edge contact (cluster_hold_eco)
     - 869 hold buffers, 1,739 nets routed again, 0 router faults after 3 passes, hold at FF -0.82 ps
       on 1 endpoint (flow), tile-edge contacts 0
     - 44 min, 15.7 GB
   * - Top threshold-swap ECO (7)
     - its input is now 7_1's
     - 466 swaps (179 drivers of slew nets), setup -13.5 ps on 3 endpoints (from_tiles, TNS -35.9 ps),
       every other group met
     - 6.7 min
   * - Top GDS
     - new database
     - merged with the tile's GDS
     - 0.7 min

The 7_1 stage's database, DEF, SPEF and reports come from the session of cluster_hold_eco, which ran
`flow/cluster/route_hold.tcl` of commit 069494d on the same routed database with the inputs that the
stage gives it; the contact list that make writes from `6_routed.def` equals that session's. make's
check after the stage was run on its DEF by hand: 804 shapes inside the tiles' pin bands, 0 touching.

Sign-off
========

Tile, whole run (`signoff run --record`, 4 jobs): SIGNOFF OPEN, 22 checks passed, open on routing (the
M3 fault between `_18279_` and a VSS strap), slack (setup -22.4 ps, outputs -37.1 ps) and electrical
(10 pins, worst 346.4 ps), each on its pending row, as in release1.

Top, whole run (`signoff run --record`, 10 jobs, 115 minutes beside `make handoff`, a trial top and
the flat sessions):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1356 s
   OPEN  electrical   7 of 13 items passed, 1402 s
           fail slew/func/SS: 37 pins over; worst rf_p3_res[107] 0.5371 ns (at most 0.32)
   OPEN  slack        27 of 30 items passed, 1404 s
           fail setup/func/SS: -0.013499 ns, u_tile_p2_l0/shift_count_out[6] to u_tile_p3_l1/shift_count_pair[6]; 3 of 16715 endpoints miss
           fail hold/func/FF: -0.000824 ns, u_issue.g_pipe[4].imm_q[3]$_DFF_P_/QN to u_mask_regs.g_kreg[1].u_k.q[45]$_SDFF_PP0_/SI; 1 of 16775 endpoints miss
           fail hold/shift/FF: -0.000824 ns, the same path
   PASS  drc          3 of 3 items passed, 3952 s
   PASS  ir           2 of 2 items passed, 6473 s    (VDD 1.6474 %, VSS 1.4386 %, at most 2)
   PASS  routing      5 of 5 items passed, 6676 s
   OPEN  clocks       14 of 16 items passed, 6869 s
           fail slew/func/TT: 65.731 ps (at most 60), u_csr.g_counter[3].u_counter.q[0]$_SDFF_PP0_/CLK; 27 of 1798 pins over
   PASS  exceptions   3 of 3 items passed, 6869 s
   PASS  constrained  19 of 19 items passed, 6871 s
   FAIL  sdc          19 of 20 items passed, 6879 s
           fail uncertainty/shift: axi_clk: no [[timing.clock]] gives uncertainty_ns (the SDC has [hold, setup] = [0.008, 0.033])
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL viu_cluster (not signed off): 23 passed; failed: sdc; open: slack, clocks, electrical, levels

Size, structure, equivalence, design, crossings, RTL, bench, gate-level simulation, coverage, placement,
grid, macros, parasitics, corners, mutants, power and goals passed as well. The one failure is the
configuration's: the shift SDC of commit ac7d648 names the AXI gate's output `axi_clk` in the shift
mode, and the sign-off configuration listed that clock only in the functional mode, so the check found
no uncertainty for it. The configuration now lists it for the shift mode with the shift mode's period
and uncertainty (`signoff/viu_cluster.toml`), and `signoff run --only sdc` on release2's databases
was started with it after the run (it runs the two slow timing audits, about an hour) and had not
ended when this was written. The whole run was not repeated, so release2's recorded verdict stays FAIL. The same
mistake failed CI's early run of the top on the commits from ac7d648 to 4a19a6d, none of which had
landed; CI passed again with the configuration mended.

`make signoff` ended in its summary: 18 passed, 12 missed, every miss on its pending row but
`viu_cluster:sdc`.

Project's own checks
====================

.. code-block:: text

   flat_timing func/SS/setup: FAIL WNS -90.2 ps, TNS -3560.5 ps, 241 of 53152 endpoints failing, every one of 24862 registers clocked
   clock_skew func/SS: PASS 84.2 ps against 100 ps over 24862 registers
   stall_broadcast_report SS: FAIL worst setup slack -90.2 ps at u_tile_p2_l1/bcast_own, worst hold slack 170.3 ps at u_tile_p3_l0/bcast_pair
   flat_timing func/FF/hold: FAIL WNS -3.7 ps, TNS -8.7 ps, 5 of 53272 endpoints failing, every one of 24862 registers clocked
   clock_skew func/FF: PASS 98.4 ps against 100 ps over 24862 registers
   stall_broadcast_report FF: PASS worst setup slack 427.5 ps at u_tile_p2_l1/bcast_own, worst hold slack 46.5 ps at u_tile_p2_l0/hold
   flat_timing shift/SS/setup: PASS WNS 1610.9 ps, TNS 0.0 ps, 0 of 52635 endpoints failing
   flat_timing shift/FF/hold: FAIL WNS -3.7 ps, TNS -8.7 ps, 5 of 52635 endpoints failing
   slvt_share viu_tile: PASS 6.4% against 28% (1769 SLVT, 3559 LVT, 22245 RVT of 27573 cells)
   slvt_share viu_cluster: PASS 1.4% against 28% (466 SLVT, 4450 LVT, 29285 RVT of 34201 cells)
   scan shift: SCAN SHIFT PASS on both routed netlists (66 chains)
   floorplan: 22 passed, 0 failed
   four-state: XCHECK PASS

Flat hold at FF is -3.7 ps on 5 endpoints (release1: -14.2 ps on 61): the mask reader's bits into the
shifter of `u_tile_p2_l0` (`u_mask_regs.g_reader[2].bits_q[11]` to `ex2_mask_bits[11]`), paths that the
top's sign-off on the tile's model passes. The broadcast element into the lane-1 tiles is unchanged
(-90.2 ps), since this run changed nothing on its path.

Against release1
================

.. list-table::
   :header-rows: 1

   * - Figure
     - release1
     - release2
   * - Top LVS
     - 1 short (`cmp_mask[57]` into `u_tile_p1_l1`)
     - clean (7 of 7 items)
   * - Top hold at FF, sign-off on the tile's views
     - -14.4 ps (575 endpoints)
     - -0.82 ps (1 endpoint, a scan path in the top)
   * - Top hold at TT
     - -2.0 ps (1 endpoint)
     - met
   * - Top hold in the shift mode at SS / TT / FF
     - -66.0 / -51.6 / -46.0 ps (`axi_rready`)
     - met / met / -0.82 ps (the same scan path)
   * - Top setup at SS
     - -13.5 ps (3 endpoints)
     - -13.5 ps (3 endpoints)
   * - Top slew pins over 320 ps at SS
     - 37, worst 537 ps
     - 37, worst 537 ps
   * - Flat hold at FF, functional / shift
     - -14.2 ps (61) / -19.4 ps (82)
     - -3.7 ps (5) / -3.7 ps (5)
   * - Flat setup at SS
     - -90.3 ps (237 endpoints)
     - -90.2 ps (241 endpoints)
   * - Flat skew SS / FF
     - 84.2 / 98.4 ps
     - 84.2 / 98.4 ps

The shift-mode hold at SS and TT is met because the shift SDC now counts the AXI ports from the AXI
registers' mean arrival (commit ac7d648), as the functional SDC does; `signoff run --only slack` on
release1's database with that SDC had shown the same before this run.

.. image:: pictures/release2_layout.png
