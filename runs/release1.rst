==========================================================
Release run: make signoff from a clean checkout (release1)
==========================================================

`make signoff` ran end to end on commit ce989ab from a fresh clone with an empty `build/`, on this
machine (15 cores, 47 GB, 32 GB of swap space added), with nothing else of the project's beside it but
`make handoff` (started once the top's final database was written) and one trial top
(cluster_clock5), run at the lowest priority. Tile and top were rebuilt from the RTL; the flow is that
of ce989ab, which brings the clock balance on the first global route and the kept route of
cluster_clock4, the M8 straps and the swap list of the top's ECO, and the register-file input buffers
at their pins. Setup is at SS and hold at FF unless a corner is named.

Tile
====

The tile came out as in tile_route5, to the figure: 1 router fault, setup -37.1 ps and hold +3.4 ps in
the flow's ECO report, 232 threshold swaps, and the same sign-off verdict (below). Its detailed route
took 91 minutes on four threads.

Top, stage by stage
===================

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - Clock tree and repair
     - setup -22.6 ps (TNS -0.10 ns) on placement estimates; top and tile means 43.7 ps apart at SS
     - 37 min
   * - Hold after the tree
     - 1,322 endpoints, 2,523 buffers, +4.8 ps
     - 2.4 min
   * - Global route, clock balance
     - the route adds 18.6 to 78.9 ps to the top's registers and 55.0 to 102.3 ps to the tiles' pins;
       taps in four rounds to 431.2 to 448.7 ps; 165 buffers; top registers -9.2 to +27.4 ps off their
       aims about 685.1 ps
     - 
   * - Global route, repairs
     - slew 247 nets (374 buffers), setup 109 buffers and 699 resized (391 threshold swaps), slew again
       200 nets (249 buffers); stage end setup -43.5 ps, TNS -0.55 ns
     - 50 min
   * - Hold on the kept route
     - -35.3 ps, 674 endpoints, TNS -1.29 ns; 748 buffers; -3.4 ps, TNS -4 ps
     - 3.4 min
   * - Detailed route
     - 13,701 faults after the first pass, 0 after the seventh; setup -87.2 ps (TNS -6.1 ns: from_tiles
       -77.0 ps, issue -85.7 ps, core_clk -87.2 ps)
     - 59 min, 12.0 GB
   * - ECO of threshold swaps
     - 503 swaps, 179 drivers of nets over the slew limit; setup -13.5 ps on 3 endpoints (from_tiles,
       TNS -36 ps), every other group met
     - 6.5 min

The hold stage, which re-routed the whole top from scratch in the flow before, took over 96 minutes
and had not ended in the first clean run of `make signoff` (commit 3b869f0, cut off by the end of its
session); on the kept route it took 3.4 minutes and left 4 ps of TNS.

.. code-block:: text

   axi_in               52.9          0.0       197         0
   axi_out               1.9          0.0        39         0
   control               0.0          0.0       429         0
   from_tiles          -13.5        -35.9     10024         3
   issue                 1.1          0.0       285         0
   rf_out                5.1          0.0      1590         0
   tile_to_tile        -13.5        -35.9      7848         3
   core_clk              0.0          0.0      3019         0
   worst slack max -13.52

Routed clock at SS, before the ECO (flow report, placement estimate inside the tiles from their model):

.. code-block:: text

   top registers                      654.2     690.5     723.2
   tile clock pins                    426.6     459.1     471.4
   top registers off the tile mean     -32.5       3.8      36.5
   tile clock pin spread               44.8
   skew, top and tile means            69.0
   inside a tile (model)              208.0     247.3

The lane-0 tiles of pipes 0 and 1 come 40 ps before their lane-1 tiles once routed (426.6 against
466.8 ps), where the balance had the taps within 17.5 ps on the global route.

Slew after the ECO: 36 pins over 320 ps at SS in the flow's report, the worst on pipe 3's result
outputs (`rf_p3_res[107]` at 537.2 ps), whose drivers the ECO cannot move.

Sign-off
========

Tile, whole run (`signoff run --record`): SIGNOFF OPEN, 22 checks passed, open on routing (the M3
fault between `_18279_` and a VSS strap), slack (setup -22.4 ps, outputs -37.1 ps) and electrical (10
pins, worst 346.4 ps), each on its pending row; DRC passed on 36 of 84 windows, LVS, IR drop, clocks,
corners and mutants passed. The 17 figures it wrote to `runs/signoff.csv` equal tile_route5's.

Top, whole run: not finished when the session had to land. The run started at 16:47 and, at 18:00,
had reported:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  design       14 of 14 items passed, 68 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  crossings    3 of 3 items passed, 456 s
   PASS  bench        15 of 15 items passed, 656 s
   PASS  placement    4 of 4 items passed, 666 s
   PASS  rtl          6 of 6 items passed, 688 s
   PASS  gatesim      24 of 24 items passed, 691 s
   PASS  grid         7 of 7 items passed, 764 s
   PASS  coverage     3 of 3 items passed, 844 s
   PASS  power        3 of 3 items passed, 918 s
   PASS  macros       7 of 7 items passed, 1014 s
   FAIL  lvs          6 of 7 items passed, 1080 s
   PASS  parasitics   3 of 3 items passed, 1732 s
   OPEN  electrical   7 of 13 items passed, 1734 s
   OPEN  slack        24 of 30 items passed, 1735 s
   PASS  corners      11 of 11 items passed, 1735 s
   PASS  ir           2 of 2 items passed, 2029 s

The lock shows N/A because the clone sat outside the project's workspace; `signoff run --only lock`
on each level in the workspace passed (2 of 2 items each).

Still running at that point: DRC (81 of 236 windows read), the timing audits of clocks, SDC, constraints
and exceptions, mutants and routing. The top's verdict and its figures in `runs/signoff.csv` (still
cluster_route4's) therefore do not come from release1, and `make signoff` did not reach its summary.

The top's DRC was the long pole. `make signoff` runs each level's sign-off on `THREADS` (4) jobs, and
the deck read about 1.4 windows a minute there, so its 236 windows would have needed about 2.8 hours
beside the timing audits; the top's run could not end before about 19:50. A run of the DRC alone
(`signoff run --only drc -j 10`, started at 17:46 on the same database and the same pending list)
ended at 18:33:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2757 s
           fail pending/*: nothing fails under the pending row viu_cluster:drc: remove the row
           note: the deck ran on 236 of the die's 1180 windows; --seed draws others
           note: 111185 markers lie in 16 rules that stock blocks break too, and are not judged

Every judged rule passes: M6.W.2 and V7.M7.EN.1 of cluster_route4 are gone with the 0.6 um M8 straps,
and the check fails only on its stale pending row, which is removed. Among the markers that are not
judged are M8.S.8 on every window (three a window), the 0.5 um gap between each pair of VDD and VSS M8
straps, where the deck asks 1 um beside edges over 1 um long; the grid's comment had read that rule as
one for straps 1 um wide.

The top's whole run, finished in the following session
------------------------------------------------------

`signoff run signoff/viu_cluster.toml -j 10 --record` ran again on release1's databases in the next
session (clone of commit de9eead, whose pending list has no DRC row, with `build/` pointing at
release1's build; 19:10 to 20:49). It ended in 98 minutes, beside other work:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 836 s
   OPEN  slack        24 of 30 items passed, 840 s
   OPEN  lvs          6 of 7 items passed, 1149 s
   PASS  mutants      2 of 2 items passed, 1151 s
   PASS  ir           2 of 2 items passed, 1770 s
   PASS  drc          3 of 3 items passed, 3307 s
   PASS  routing      5 of 5 items passed, 5113 s
   PASS  exceptions   3 of 3 items passed, 5885 s
   OPEN  clocks       11 of 13 items passed, 5885 s
           fail slew/func/TT: 65.727 ps (at most 60), u_csr.g_counter[3].u_counter.q[0]$_SDFF_PP0_/CLK; 27 of 1798 pins over
           fail slew/shift/TT: 65.727 ps (at most 60), u_csr.g_counter[3].u_counter.q[0]$_SDFF_PP0_/CLK; 27 of 1798 pins over
   PASS  constrained  19 of 19 items passed, 5888 s
   PASS  sdc          20 of 20 items passed, 5898 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN viu_cluster (not signed off): 23 passed; open: lvs, slack, clocks, electrical, levels

Every check that had not reported in this session passed but clocks, which has 27 of the top's 1,798
clock pins over the 60 ps limit at TT (SS and FF pass). The open items were on their pending rows
(the clocks row then held cluster_route4's text). The figures it wrote went to that clone's
`runs/signoff.csv`; the committed table takes release2's instead.

Project's own checks (make signoff steps, all finished):

.. code-block:: text

   flat_timing func/SS/setup: FAIL WNS -90.3 ps, TNS -3557.4 ps, 237 of 53152 endpoints failing, every one of 24862 registers clocked
   clock_skew func/SS: PASS 84.2 ps against 100 ps over 24862 registers
   stall_broadcast_report SS: FAIL worst setup slack -90.3 ps at u_tile_p2_l1/bcast_own
   flat_timing func/FF/hold: FAIL WNS -14.2 ps, TNS -271.7 ps, 61 of 53272 endpoints failing
   clock_skew func/FF: PASS 98.4 ps against 100 ps over 24862 registers
   stall_broadcast_report FF: PASS worst setup slack 427.4 ps, worst hold slack 46.6 ps
   flat_timing shift/SS/setup: PASS WNS 1692.1 ps
   flat_timing shift/FF/hold: FAIL WNS -19.4 ps, TNS -508.9 ps, 82 of 52635 endpoints failing
   slvt_share viu_tile: PASS 6.4% against 28%; viu_cluster: PASS 1.5% against 28%
   scan shift: PASS on both routed netlists (66 chains)
   floorplan: 22 passed, 0 failed
   four-state: passed

Against cluster_route4 (flow b32a1ee), whose figures the README gave before:

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster_route4
     - release1
   * - Top setup at SS, sign-off on the tile's views
     - -57.5 ps (26 endpoints)
     - -13.5 ps (3 endpoints)
   * - Top outputs at SS
     - -63.6 ps (`axi_arready`)
     - met
   * - Top hold at FF / TT
     - -35.1 ps (1,144 endpoints) / -9.4 ps
     - -14.4 ps (575 endpoints) / -2.0 ps (1 endpoint)
   * - Top hold in the shift mode at SS
     - -7.3 ps
     - -66.0 ps (`axi_rready` into the AXI slave)
   * - Top slew pins over 320 ps at SS
     - 100, worst 612 ps
     - 37, worst 537 ps
   * - Top LVS
     - clean
     - 1 short (`cmp_mask[57]` into `u_tile_p1_l1`)
   * - Flat skew SS / FF
     - 112.0 / 133.3 ps
     - 84.2 / 98.4 ps
   * - Flat setup SS / hold FF
     - -99.8 / -36.3 ps
     - -90.3 / -14.2 ps
   * - Broadcast setup at SS
     - -76.2 ps
     - -90.3 ps

The shift-mode hold is new: the balance aims the AXI registers 20 ps late and the flow repairs hold in
the functional mode only. The LVS short is new: read from the DEF, the net's only wire inside the tile
is an M6 run along y 41.104 um, 64 nm inside the tile's south edge, ending in a VIA56 on the tile's M5
pin `cmp_mask[9]`; the tile metal it touches was not identified.

.. image:: pictures/release1_layout.png
