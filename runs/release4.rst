=====================================================================================================
Release run 4: the top's repair on the routed database redone on release3's route (commit b4cbc91)
=====================================================================================================

This run takes release3's databases (both levels built from the RTL in an empty `build/` at commit
8846978) and redoes the top from its repair on the routed database (7_1) on, with the stage as changed
by commits 320e489 to b4cbc91, in a fresh clone of the project whose `build/` was a copy of release3's.
make redid the stages whose inputs had changed by content: 7_1, the threshold-swap ECO (7) and the GDS;
the tile and every top stage up to the detailed route (6) are release3's. The layout threads were eight.
Each decision in the stage comes from a reading of release3's routed top in sessions of one corner each
(runs/release3b.rst, "Reading of the misses").

What changed in the repair on the routed database
=================================================

The stage now runs in three sessions of one corner each (`CLUSTER_HOLD_PHASE`), since with both corners
loaded the AXI clock, generated at its gate, takes the slow corner's latency at the fast corner too:

- measure (FF): the latency of every register of the top, the tiles' clock pins and the chain buffer's
  delay at FF, and the hold slack of every clock gate's enable, into `7_1_clock_FF.txt`;
- slow (SS): the record of every net's pins and cell's place, the scan-enable re-home (now before the
  timing graph is built: a session that took the leaf out after timing crashed in its next update), the
  clock ECO (`flow/cluster/clock_eco.tcl`), slew at SS on the route's extraction, and hold at SS;
- fast (FF): hold at FF, the route of every change since the record, the extraction, and a second hold
  round on that extraction where hold at FF still misses (not needed in this run).

The clock ECO inserts the tree's delay cell (BUFx2) in front of a clock pin:

- before each clock net whose earliest register at FF lies more than 88 ps (the 100 ps skew limit less a
  12 ps margin) before the latest register of both levels at FF (the tiles' from their model);
- before the clock pin of each clock gate whose enable misses setup at SS by less than 12 ps;

and only where the delay keeps every register below that point inside 88 ps of both corners' earliest
register, leaves the setup of the paths that those registers launch at SS with the delay plus 5 ps, and,
at a gate, leaves the enable's hold 3 ps at both corners.

Slew at SS: the nets with a pin over 300 ps on the route's extraction are repaired to 280 ps with every
other net held, and the buffers that drive an output port over the limit take BUFx12f of their flavour.

The route guides of the changed nets are now worked out as in the trial second round: each pin's guide
cells around its own shape rather than its cell's outline (a tile pin had the whole tile on M2 to M4), a
one-cell path to join a pin apart from its net's guides, and a guard on the largest guide. The first run
of the three sessions, with the former guides, passed 41 GB in the detailed router's guide preparation
and was stopped by the kernel (OOM), beside release3b's sign-off run and a second trial.

The tile-edge check (`flow/cluster/tile_edges.py`) now follows a routing path through its vias: the
writer joined wires and vias into one path on the repaired database, and the reader, which kept the
path's first layer, listed 11,639 false contacts on M1 inside the tiles and stopped the stage. Tests in
`tests/flow` (run by `make check`) fail on the former reader. On release3's routed and repaired tops the
new reader gives the former figures (803 and 809 shapes inside the tiles' pin bands, none touching).

Layout figures
==============

.. code-block:: text

   clock ECO:  window FF 359.9 to 456.4 ps (96.6), SS 625.8 to 697.7 ps (71.9); chain buffer 10.6 ps at FF, 19.2 at SS
               11 buffers before the 11 leaves of clock_top_registers (1 each; 36 registers, earliest 359.9 ps against 368.4)
               16 buffers before 10 clock gates whose enables missed at SS: counters 0, 1, 4, 5 (2 each),
               counter 3 (3; -39.6 ps), counters 6 and 7, the ds gates of pipes 4 and 5 and a mask writer (1 each)
   slow:       175 nets with a pin over 300 ps at SS; 88 buffers in 173 nets, 5 cells resized, 87 output-port
               buffers upsized; hold at SS -17.6 ps after the clock ECO, 21 buffers, +3.4 ps
   fast:       hold at FF -30.8 ps (TNS -1894.3 ps, 882 endpoints) before its repair, 943 buffers;
               2,324 nets routed again (1,079 new), 90 kept cells moved or resized, largest guide 19.8 um2,
               95 pins bridged; router faults 4,730, 295, 165, 2, 1, 1, 0; hold at FF +1.63 ps on the extraction
   tile edges: 714 shapes inside the tiles' pin bands, 0 touching the tiles' metal
   ECO:        394 threshold swaps; every path group met at SS (control +1.1, from_tiles +0.2, issue +0.8,
               rf_out +1.5, tile_to_tile +0.2, to_tiles +0.2, core_clk +0.2 ps); 1 pin over the slew limit
               at SS in the flow's report, place24640/A at 344.7 ps (release3: 10, worst the same pin at 349.7)

Sessions: measure 1.4 min (2.1 GB), slow 2.8 min (1.4 GB), fast 32.3 min (12.8 GB), ECO 4.8 and 2.8
min, GDS 0.6 min.

A variant without the slew repair (commit 2fbe194, the same clone's other copy) gave, after its ECO, every
path group met (control +1.7 ps) and release3's 10 slew pins at SS to within 0.4 ps, with hold at FF
+3.15 ps on its extraction (943 hold buffers, 1,969 nets routed again, router faults 806, 96, 72, 0). Its
whole sign-off run was started and stopped after seven minutes, when the variant with the slew repair
came out with one slew pin; it has no sign-off figure.

`place24640/A` stayed over the limit: the repair reported it mended on its estimate (358 ps before), and
the routed net came out at 372 ps before the ECO. It is a BUFx6f's net of about 170 um along a pair
channel.

.. image:: pictures/release4_layout.png

Sign-off
========

The top's whole run (`signoff run --record`, 10 jobs, 00:00 to 01:33 UTC) ran in the clone's checkout
under the project's folder. The tile's verdict that its levels check reads was release3b's whole tile
run, copied into the clone's `build/signoff/viu_tile`: the tile's databases and views are release3's in
both clones, byte for byte (the stage stamps did not change). The clone's pending list was acfcf85's,
which still had the top's slack and clocks rows. Lines as the run printed them, cut:

.. code-block:: text

   PASS  lock, size, design, structure, equiv, crossings, rtl, bench, placement, gatesim, coverage,
         grid, mutants, macros, power, parasitics, corners, exceptions, constrained, sdc, goals
   PASS  lvs          7 of 7 items passed, 1096 s
   OPEN  electrical   11 of 13 items passed, 1338 s
           fail slew/func/SS: 1 pins over; worst place24640/A 0.3447 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst place24640/A 0.3447 ns (at most 0.32)
   FAIL  slack        30 of 31 items passed, 1339 s
           fail pending/*: nothing fails under the pending row viu_cluster:slack: remove the row
   FAIL  drc          3 of 8 items passed, 2756 s
           fail rule/M2.S.6: 306 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...; stock blocks have none
           fail rule/M3.S.6: 2340 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
           fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' ...
           fail rule/V1.M2.EN.2: 22395 of 'enclosure of V1 by M2 on one side : 5nm' ...
           fail rule/V1.S.3: 11 of 'Min. corner-to-corner spacing between two V1 instances ...'
   PASS  ir           2 of 2 items passed, 4728 s     (VDD 1.52 %, VSS 1.47 %)
   FAIL  clocks       16 of 17 items passed, 5101 s
           fail pending/*: nothing fails under the pending row viu_cluster:clocks: remove the row
   FAIL  routing      4 of 17 items passed, 5560 s
           fail rules/Corner_Spacing/M2 to M7, Min_Area/M2 to M5, Lef58EolKeepOut/M4, ... (17,872 Min_Area on M2)
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL viu_cluster (not signed off): 23 passed; failed: routing, drc, slack, clocks; open: electrical, levels

- Slack: every item passed, setup and hold at SS, TT and FF in both modes; the run's figures are setup
  slack +0.197 ps and hold slack +1.633 ps (release3b: -6.273 and -4.844 ps). The check failed only on
  its stale pending row.
- Clocks: every item passed; clock slew 53.3 ps at TT, port skew of `core_clk` 41.4 ps at SS and 36.3 ps
  at FF against 55.6 (release3b: 33.4 and 41.0 ps; at SS the
  worst register is the same, and the delays moved the mean 9 ps later). Failed only on its stale row.
- DRC and routing: the repair wrote its database after the extraction, whose wires had lost the router's
  patches (the command's own note says so). Read on release3's routed top, written before and after an
  extraction in one session: 34,800 of 46,910 nets write other shapes after it, and their M2 patches are
  gone. Commit b99b2dd writes the database and DEF before the extraction, as every other stage does.
- LVS is clean and IR drop passes, so the lost patches left the connectivity as it was.

`runs/signoff.csv` took the top's figures of this run: setup slack 0.000197 ns, hold slack 0.001633 ns,
cell area 3,846.4 um2, wire length 1.360e6 um, power 137.32 mW.

Project's own checks
====================

.. code-block:: text

   flat_timing func/SS/setup:  FAIL WNS -62.8 ps, TNS -3553.8 ps, 248 of 53152 endpoints failing, every one of 24862 registers clocked
   flat_timing func/FF/hold:   FAIL WNS -4.1 ps, TNS -16.1 ps, 6 of 53272 endpoints failing
   flat_timing shift/SS/setup: PASS WNS 1580.6 ps
   flat_timing shift/FF/hold:  FAIL WNS -4.1 ps, TNS -16.1 ps, 6 of 52635 endpoints failing
   clock_skew SS (both modes): PASS 78.8 ps against 100 ps over 24862 registers
   clock_skew FF (both modes): PASS 91.3 ps against 100 ps, earliest u_csr.g_counter[3].u_increment.q[2]/CLK at 393.0 ps, latest u_tile_p0_l0/u_ctl.result_from_r2[2]/CLK at 484.3 ps
   stall_broadcast_report SS:  FAIL worst setup slack -62.8 ps at u_tile_p2_l1/bcast_own, worst hold slack 170.6 ps
   stall_broadcast_report FF:  PASS worst setup slack 450.7 ps, worst hold slack 55.0 ps at u_tile_p2_l0/hold
   slvt_share: PASS 6.4% (tile) and 1.1% (top: 394 SLVT of 36,173 cells)
   scan shift: SCAN SHIFT PASS on both routed netlists
   floorplan: passes; four-state: XCHECK PASS

Every driver was annotated in every flat session. Against release3b: the flat skew at FF passes (101.7 to
91.3 ps, the clock ECO's delay before `clock_top_registers`' leaves); the flat hold misses are now only
the mask reader into the shifters of `u_tile_p0_l0` and `u_tile_p4_l0` (the scan paths in the top are
met); flat setup and the broadcast element at SS are worse: the element reaches `u_tile_p2_l1/bcast_own`
46 ps later (1,529.5 against 1,483.2 ps), because the slew repair took that net, at 301.5 ps, to its 280
ps target with a buffer. Commit 59cd499 leaves the pair paths under the limit to the slew session.
