=============================================================================
Release run 2b: make signoff again on release2's databases, at commit bddf522
=============================================================================

release2's top run failed on the sdc check alone: the shift SDC of commit ac7d648 names the AXI gate's
output `axi_clk` in the shift mode, and the sign-off configuration listed that clock only in the
functional mode. Commit 012fc69 lists it. This run is `make signoff` at commit bddf522 (the head of main
then) in a fresh clone whose `build/` was a copy of release2's build. No layout stage's inputs had
changed, so make redid none of them: the databases, GDS and views are release2's to the byte, and make
ran both levels' whole `signoff run --record` again and every one of the project's own checks. It was
not a build from an empty `build/` (release1 was). The machine was shared with a trial of the top's
second repair round on the routed database (cluster_repair2) for the whole run.

Sign-off
========

Tile, whole run (4 jobs): SIGNOFF OPEN, 22 checks passed, open on routing, slack and electrical, each on
its pending row, with release2's figures.

Top, whole run (10 jobs, 101 minutes):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 1073 s
           fail slew/func/SS: 37 pins over; worst rf_p3_res[107] 0.5371 ns (at most 0.32)
   OPEN  slack        27 of 30 items passed, 1074 s
           fail setup/func/SS: -0.013499 ns, u_tile_p2_l0/shift_count_out[6] to u_tile_p3_l1/shift_count_pair[6]; 3 of 16715 endpoints miss
           fail hold/func/FF: -0.000824 ns, u_issue.g_pipe[4].imm_q[3]$_DFF_P_/QN to u_mask_regs.g_kreg[1].u_k.q[45]$_SDFF_PP0_/SI; 1 of 16775 endpoints miss
           fail hold/shift/FF: -0.000824 ns, the same path
   PASS  lvs          7 of 7 items passed, 1124 s
   PASS  drc          3 of 3 items passed, 3452 s
   PASS  ir           2 of 2 items passed, 5894 s
   PASS  routing      5 of 5 items passed, 6063 s
   OPEN  clocks       14 of 16 items passed, 6065 s
           fail slew/func/TT: 65.731 ps (at most 60), u_csr.g_counter[3].u_counter.q[0]$_SDFF_PP0_/CLK; 27 of 1798 pins over
   PASS  exceptions   3 of 3 items passed, 6064 s
   PASS  constrained  19 of 19 items passed, 6067 s
   PASS  sdc          20 of 20 items passed, 6075 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN viu_cluster (not signed off): 24 passed; open: slack, clocks, electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

Size, structure, design, equivalence, bench, RTL, gate-level simulation, coverage, crossings, grid,
placement, macros, parasitics, corners, mutants and power passed as well. The sdc check now passes (20 of
20 items), so the top's verdict is SIGNOFF OPEN, not FAIL: every open check is on its pending row.

The clone stood outside the project's own folder, so the lock check found no locked limits to compare
and reports N/A in both runs; CI's runs in the project's folder compare them and pass. Each run wrote
its figures to `runs/signoff.csv` as `--record` asks; they equal release2's to the last digit, so the
file did not change.

`make signoff` ended in its summary: 18 passed, 11 missed, every miss on its pending row.

Project's own checks
====================

The same as release2's to the last digit, since the databases are the same: flat setup -90.2 ps at SS
(241 endpoints, the broadcast element into `u_tile_p2_l1`), flat hold -3.7 ps at FF in both modes (5
endpoints), clock skew 84.2 ps at SS and 98.4 ps at FF (pass), stall and broadcast at SS -90.2 ps setup
(miss) and at FF +427.5 ps setup and +46.5 ps hold (pass), SLVT 6.4% and 1.4% (pass), scan shift of both
routed netlists, the four-state check and the floorplan check (pass).

The layout is release2's (`runs/pictures/release2_layout.png`).
