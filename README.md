# Athwart-VIU

Athwart-VIU is the 512-bit packed-integer execution cluster of a server core, built as an ASAP7 hard
macro for 900 MHz. Six 256-bit pipes in three pairs execute wrapping and saturating add and subtract,
compares, min and max, rounding average, logic and three-input logic, shifts and the in-lane byte
shuffle on 8- to 64-bit elements, with AVX-512 merge and zero masking and embedded broadcast. A pair
gangs its two pipes for one 512-bit op. The cluster is twelve copies of one hardened 128-bit tile
(`viu_tile`) under a top level (`viu_cluster`) that holds the issue registers, the mask registers k1
to k7, the writeback arbiter and an AXI4-Lite slave for mode bits and event counters.

![Placement of the routed top in release4b: 582.390 x 194.130 um, twelve tiles (outlined), the top's registers coloured by unit](runs/pictures/release4b_layout.png)

**Status: not signed off.** The figures below come from these runs (records in `runs/`):

- release run 6 (`runs/release6.rst`): `make signoff THREADS=12` from an empty `build/` on a new machine
  (the old one was replaced, with release run 5's `build/`, before that run ended), at commit 93be208
  with commit 17558f7's change to the top's repair stage. It had not ended at this landing. The tile
  came out equal to release5's, figure for figure: SIGNOFF OPEN on its two listed misses alone, slack
  (setup -7.9 ps inside the tile, -44.7 ps on the shift-count output budget) and electrical (5 slew pins,
  worst 335.8 ps); 0 router faults, DRC and LVS clean, IR drop 0.22%, hold met at every corner. The top
  routed with 0 violations; its repair on the routed database stopped on a tile pin without an access
  point (DRT-1231), which commit 17558f7 answers by routing the whole top again on its guides, with no
  repair after it. `make signoff` then ended in its summary (21 passed, 6 missed): the top SIGNOFF FAIL
  on slack (setup -72.4 ps at SS, 9 endpoints of a mask path), open on electrical (22 slew pins, 520 ps)
  and levels, 26 checks passing; flat hold met at FF (+1.8 ps, every endpoint), flat setup -72.4 ps on
  142 endpoints, skew 79.7 and 86.4 ps, the stall and broadcast report met at SS (+3.3 ps) and FF, SLVT,
  scan shift, four-state and floorplan checks passing.
- release run 7 (`runs/release7.rst`): the same, with the SDC's derates added to the tile's views' setup
  and hold checks (commits 48751da and f445ae2), beside release run 6 on the same tile: its top's sign-off run was killed
  for memory beside release run 6's, and its flat hold missed by 6.0 ps on 2 endpoints.
- release5 (`runs/release5.rst`): stopped by the machine's replacement in the top's repair on the routed
  database; its tile's figures are release run 6's.
- release4b (`runs/release4b.rst`): the top's repair on the routed database at commit 59cd499 on
  release3's route, with the top's whole `signoff run --record` (the tile's verdict release3b's):
  SIGNOFF OPEN on electrical (1 pin, `place24640/A`, 343.3 ps at SS) and levels (the tile) alone; the
  other 27 checks pass, among them slack (setup +0.15 ps, hold +1.83 ps at worst over both modes and
  every corner), clocks (53.3 ps of clock slew at TT), DRC, routing, LVS, IR drop (VDD 1.52%, VSS
  1.47%) and the SDC audit. Own checks (functional mode): flat setup -59.4 ps, flat hold -4.1 ps at FF,
  skew 78.6 and 91.3 ps (pass), the broadcast element -26.7 ps at SS.
- release4c and release4d (`runs/release4c.rst`, `runs/release4d.rst`): trials on release3's route. The
  ECO that commit e3cc862 takes from them (the pair paths' buffers in SLVT, and the threshold swaps into
  the tiles with 40 ps more setup uncertainty) took flat setup to -36.6 ps on 55 endpoints (249 in
  release4b) and passed the stall and broadcast report at SS and FF, with the top's slack check still
  passing every item (release4d, whose whole run is SIGNOFF OPEN on electrical and levels alone, as
  release4b's). A hold margin at the tiles' inputs (4c) and the slew repair on M2's
  estimate (4c, 4d) each brought a worse miss than it mended and were not taken.

Every miss stands in `signoff/pending` with its figure. The RTL is frozen at commit c178225. Release 1.0
is not named yet (see the last item under What is closed and what is open).

## Targets against measured results

Figures name their run: release run 6 and release5 (`make signoff` from an empty `build/`; the tile's
figures, equal in both), release4b (the top's repair on the routed database at commit
59cd499 on release3's route, with the top's whole sign-off run), release4d (the ECO of commit e3cc862
on release4b's route, as a trial) and older runs where a row says so. The top's figures are on
release3's tile (release3b's); release run 6's top failed sign-off on slack after a whole re-route (see above).

| Target (the specification's) | Measured | Run |
|---|---|---|
| Sign-off: SIGNOFF PASS at every level | not signed off; tile (release5): SIGNOFF FAIL on the stale routing row (every routing rule passes), open on slack and electrical; top (release4b, whole run): SIGNOFF OPEN on electrical (1 pin) and levels, 27 checks pass | release5, release4b |
| Core clock 900 MHz, setup at SS with 5% OCV and 33 ps uncertainty | tile, sign-off: -7.9 ps (ctl_valid to a clock gate's enable), outputs -44.7 ps (fwd_high_in[0] to shift_count_out[2]); top, sign-off on the tile's views: met at SS, TT and FF in both modes (+0.15 ps at worst, release4b; met again in release4d); flat over both levels: -59.4 ps in release4b (a lane-0 tile's shift count into the lane-1 tile, 249 endpoints), -36.6 ps on 55 endpoints with commit e3cc862's ECO (release4d: the same path, now the source tile's own output budget) | release5 (tile), release4b, release4d |
| Hold at every corner, 8 ps uncertainty | tile, sign-off: met at SS, TT and FF in both modes (+1.8 ps); top, sign-off: met at SS, TT and FF in both modes (+1.83 ps at worst); flat: -4.1 ps at FF on 6 endpoints in both modes (the mask reader into the shifters of `u_tile_p0_l0` and `u_tile_p4_l0`; release4d -4.4 ps on 7) | release5 (tile), release4b, release4d |
| Skew within 100 ps across tiles and top | met: flat on extracted parasitics over 24,862 registers, 78.6 ps at SS and 91.3 ps at FF (release4d: 91.7 ps at FF) | release4b, release4d |
| AXI4-Lite clock 450 MHz, divided from the core clock | clock gate on `aclk_en`, generated clock in the SDC; port skew of `axi_clk` 13 ps against 111 | release3b |
| Port budgets: register file 445 ps, issue and stall 610 ps, AXI 890 ps | in the SDC, from the mean clock arrival; the tile's minimum input delays are the cluster's shortest paths at FF | cluster_route3 |
| Modes: functional, 100 MHz scan shift, clock gating, synchronous reset | both modes constrained and timed at both levels and flat; 8 clock gates per tile and 68 in the top; synchronous resets | |
| Full scan, chains of at most 400 flops | tile: 5 chains, longest 385; top: 6 chains, longest 300; on the routed netlists all 66 chains shift end to end | release4 |
| Outline three times as wide as tall; die area goal at most 115,000 um² | 582.390 x 194.130 um, 3.000:1, 113,059 um² | release3b |
| Tile utilization 52% | 51.4% of the core after routing (the tile is sized for the routed area) | release2, release3 |
| Channels between tiles at most 12 um | 8.10 um between tiles, 8.21 um between the halves | release3 |
| South edge: operand and result buses in the register file's order | 6,144 data pins in order, 54 valid and tag pins at the west end (6,198 in all) | release3 |
| West edge: issue, stall, AXI4-Lite, clocks, scan | 514 pins | release3 |
| Tiles route on M1 to M5, the top to M7, M8 and M9 power only | tile: 0 router faults, DRC and LVS clean (release5; release3's tile left 1 fault); top: 0 router faults, DRC passes every judged rule, LVS clean | release5, release4b |
| Static IR drop within 3% per rail (1% tile, 2% top) | tile VDD 0.19% and VSS 0.22%; top VDD 1.52% and VSS 1.47% | release5, release4b |
| Clock slew at most 60 ps | top: 53.3 ps at TT, every clock pin under the limit; tile: 17.0 ps | release4b, release5 |
| Slew at most 320 ps | tile: 5 pins at SS, worst 335.8 ps (`place7636/A`); top: 1 pin at SS, `place24640/A` at 343.3 ps, TT and FF pass | release5, release4b |
| SLVT at most 28% of cells per level | tile 6.4% (release3's tile); top 7.0% with commit e3cc862's ECO (2,535 cells, all of the ECO; release4: 1.1%) | release4d |
| About 330,000 cells: tile 26,000, top 15,000 | tile 22,982 at synthesis (12% under, at the largest `FWD_DEPTH` of 3) and 27,573 routed; top 14,659 at synthesis and 36,173 routed; 367,049 routed cells in all (twelve tiles and the top) | release4 |
| Six 256-bit ops per cycle (goal 5.99) | 6.00 in the workload run, no freeze | release1 (bench), every sign-off run since |
| Latency at most 3 cycles (add, logic, compare, min/max) and 4 (the rest) | 3 and 4 cycles, checked on every result by the bench | release1 (bench) |
| Stall and broadcast arrival at each tile's pins, per corner, with slack | flat on extracted parasitics: release4b: the broadcast element -26.7 ps at SS at `u_tile_p3_l1/bcast_own`, FF +451.3 ps setup and +55.0 ps hold; release4d, with commit e3cc862's ECO: passes at SS (worst +33.1 ps, the freeze at `u_tile_p5_l1/hold`) and FF (+507.9 ps setup, +54.6 ps hold); the table per tile and corner in `doc/stall_broadcast.rst` is from `make handoff` on release4d | release4b, release4d |

## Building and testing

The project needs the tools installed on this machine: OpenROAD and OpenSTA, Yosys (with `read_slang`),
Verilator, Icarus Verilog, KLayout and its Python module, the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`), Python 3.11 with pytest, and the installed sign-off command `signoff`,
which is the project's sign-off: only its `SIGNOFF PASS` verdict signs a level off.

The test command, which CI runs (`.ci/run` installs what it uses first), is:

    make check

It runs the model's tests and the tests of the tile-edge check's DEF reader (`tests/flow`), holds the
committed vectors to their generator, runs the four-state check
of the RTL, runs `signoff run --only lock,design,bench,coverage,mutants` on the cluster and
`--only lock,design,bench` on the tile, takes the tile through placement, runs `signoff run --early` on
the placed tile and on the top's synthesized netlist, and runs the floorplan and scan check on the placed
tile and the cluster's pinned floorplan (and sees it fail on a tile with a misplaced pin). In CI the top's
early run has no views of a routed tile, so it does not judge the paths into the tiles; it says so.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs `signoff run` on each level whole,
then the project's own checks (flat timing across the hierarchy in OpenSTA for both modes at SS and FF,
clock skew over every register of both levels, the stall and broadcast arrival at every tile's pins with
slack, the SLVT share of each level, the scan-shift and four-state simulations and the floorplan check),
and ends in a summary that names every miss. It takes hours and runs outside CI, in three jobs, so
that the tile's sign-off runs beside the top's layout and the top's beside the flat sessions. Each
level's sign-off run has jobs of its own (`SIGNOFF_TILE_JOBS`, 4, and `SIGNOFF_CLUSTER_JOBS`, 10), which
change no result: at four jobs the top's DRC alone (236 windows) kept its run past three hours in
release1. In release1, `make signoff` from a clean checkout took about six hours on this machine (15
cores, 47 GB, with 32 GB of swap space added): the tile's detailed route 91 minutes on four threads, the
top's global route 50 minutes and its detailed route 59 minutes at 12.0 GB. The top's repair on the
routed database adds about 45 minutes (15.7 GB), and the top's whole sign-off run at ten jobs took 98
minutes on release1's database (115 minutes in release2), beside other runs. Readings of `free` during
release2 showed up to 43 GB in use with `make handoff` and a trial top beside it; a trial that passed
39 GB was stopped (runs/cluster_hold_eco.rst). Swap space is advised, and the top's layout and sign-off
want the machine to themselves. Release run 3 (`make signoff THREADS=8` from an empty `build/` on a new
machine, 32 GB of swap space added) took 1 h 40 min for the tile to its views (detailed route 77 minutes
at eight threads, 5.1 GB) and 3 h 12 min for the top to GDS (clock stage 34 minutes, global route 47,
detailed route 48 at 11.1 GB, repair on the routed database 30 at 15.2 GB), so the top's sign-off run
began 4 h 52 min after the start; the whole run needs about seven hours (runs/release3.rst). The tile
gave the same figures at eight threads as at four. In release4 the top's repair on the routed database
took 37 minutes in its three sessions (12.8 GB at most, in its detailed route), the ECO 8 minutes, and
the top's whole sign-off run 93 minutes at ten jobs (release4b's: 95 minutes at six jobs, beside other
runs). In release run 5 the tile took 1 h 29 min from the RTL to its views (detailed route 55.6 minutes
at eight threads, 4.7 GB) and its whole sign-off run 30 minutes (runs/release5.rst). On the machine of
release run 6 (15 cores, 47 GB, no swap space) the tile took 36 minutes to its views (detailed route
25.5 minutes at twelve threads, 4.8 GB) and its whole sign-off run 13 minutes; the top's clock stage
took 13 minutes, its global route 23 and its detailed route 26 (11.2 GB), with a second top at four
threads beside it (runs/release6.rst).

`make handoff`, after `make signoff`, writes the cluster's views for core integration into
`build/handoff` (merged GDS, LEF abstract, Liberty at SS and FF, netlists, SPEF, the SDC of each mode,
and the stall and broadcast report) and reads each one back; `doc/integration.rst` describes them.

The flow is in `flow/` under make: `make tile-place`, `tile-cts`, `tile-route` (detailed route and the
ECO stage of threshold swaps), `tile-final` (GDS), `tile-views`, `tile-signoff`, and `tile-interim-views`
(views from the tile's global route, for top runs before the tile is routed); `make cluster-place`,
`cluster-cts`, `cluster-groute`, `cluster-route` (after a slew session at SS on global-route parasitics,
for the nets over 256 ps, the pair paths and repeaters on the output-port nets, and hold repair at FF),
`cluster-eco` (the repair on the routed top in three sessions of one corner each: the clock figures at
FF; the scan-enable re-home, a clock ECO for the branches early at FF and the clock gates whose enables
miss at SS, slew and hold at SS; hold at FF and the changed nets routed again in detail, with the
tile-edge check; then threshold swaps), `cluster-final` (GDS), `cluster-signoff`, and `cluster-route-repair` (a trial second
round on the routed top, for slew and the paths between a pair's tiles, outside the chain to GDS: its
runs stop in the detailed route, runs/cluster_repair2.rst); `make
scan-shift` and `make xcheck` for the project's own scan-shift and four-state checks. Each stage saves a
database under `build/` and is redone only when the content of its inputs changes. `build/` is never
committed.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`viu_pkg.sv` holds the sizes and encodings) |
| `model/` | Python reference model, cycle model and the generator of the bench's vectors |
| `tests/` | generated vectors (`cases/`), the four-state bench (`xcheck/`), deliberate faults for the project's own checks (`faults/`) |
| `tb/` | self-checking testbench of `viu_cluster` |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, pins, power grid, scan, placement, clock tree, routing, GDS and view scripts, and `make signoff` |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift, flat timing, skew, stall and broadcast arrivals, SLVT share, the summary) and layout pictures |
| `doc/` | specification (`plan.rst`), interface specification (`interface.rst`), design review table, integration notes (`integration.rst`) and the stall and broadcast report (`stall_broadcast.rst`, generated) |
| `runs/` | the table of runs, run records and pictures |

## What is closed and what is open

The figures in this section name their run (release5, release4b or release4d; see the targets table).

Closed: the specification, interface specification and review table (R1 to R25); the reference model and
its vectors; the RTL at full size with `FWD_DEPTH` 3, frozen; the bench (all runs passing, with a register
file model that has no same-cycle write-through and a trace of every legal bypass distance), with
coverage and mutants passing their bars; the floorplans, pins and scan chains of both levels; `make
signoff` from a clean checkout through both levels' layouts to GDS (release1, release3) and to its
summary (release2, release3b), with each level's whole `signoff run --record` (`runs/signoff.csv` holds
the figures of both levels, the top's from release4b and the tile's from release5) and every one of the
project's own checks; `make handoff` on release2's and release4d's databases, with every view read back and the models
held to flat timing; the tile's routing (0 router faults, release5), DRC, LVS, IR drop, hold at every
corner, utilization (51.4% routed) and scan-enable slew; the top's routing (0 router faults), DRC, LVS,
IR drop, clocks, setup and hold at every corner in both modes on the tile's views (release4b's whole
run), clock skew over both levels (78.6 ps at SS and 91.3 ps at FF, release4b), and the stall and
broadcast report with commit e3cc862's ECO (release4d); the project's own scan-shift, four-state, floorplan, flat-timing, skew, stall
and broadcast, SLVT and tile-edge scripts, each seen to fail on a bad input (records own_checks2,
cluster_power_grid, cluster_route4, cluster_hold_eco, and the tile-edge reader's tests in `tests/flow`).

Known weaknesses of the bench: mutants in fine-grain clock-gate enables survive (in CI's draw `viu_issue.sv`
line 150 stuck at 1 and `gate_en` inverted in a tile's enable decode; in the tile's whole run `gate_en`
inverted or stuck in the same decode, and R1's valid bit set at reset). Each only changes when a register
group is clocked, which the ports can show only in the value read by a consumer with no source (the
gating run gives identical results with gating off), and the proof that would set them aside did not
finish. The counters' high halves are checked only at
zero, since no run reaches 2^32 events. The two copies of the broadcast element (R25) always carry the
same value in the cluster, so the bench cannot tell them apart. Each tile holds 65 inverters that drive
nothing (`u_operand.g_slice[*].far_b[*]`, loadless after synthesis).

Known weaknesses of the flow: the tile's ECO stage writes its swap list with plain names, as the top's
did before commit c8d05fe; it has never met an escaped register name in a tile swap, and it stops with
an error, not silently, if it does. The clock balance on the global route (5_1) judges the top's
branches on global-route parasitics, which put them about 20 ps later than the detailed route did in
release3 (from 44 ps later to 5 ps earlier by branch), while it allows 15 ps for the tiles' clock pins,
which came 7 ps later; the clock ECO on the routed database (7_1) makes up the skew at FF, but the
balance itself is not corrected. The clock ECO's skew window is measured on the mean of each register's
early and late clock arrival, where the flat check reads the late arrival: on release3's route it read
96.6 ps where the flat check read 101.7 ps, which its 12 ps margin covers. The repair on the routed
database has no second hold round: the extraction rewrites the wires in memory, so a round after it
would route and write on them (release4 met hold at FF with one round, +1.63 ps once routed).
`place24640/A` stays over the slew limit after the repair at SS, which reported it mended on its
estimate; the repair on M2's estimate mended it but routed another net over the limit (release4d). The
tile's global-route stage did not repeat release3's legalisation exactly in release5, though release5
and release runs 6 and 7 (at eight, twelve and four threads, on two machines) gave the same tile. The global-route hold stage writes the route's segments for the repair, which cannot read
them back on the routed database (GRT-0263), so they are unused.

Open, each with its figure in `signoff/pending` or `runs/`:

- Release run 6's top (runs/release6.rst): setup -72.4 ps at SS and 22 slew pins, from the whole
  re-route that 7_1 now runs after DRT-1231 with no repair after it. A repair round after that re-route
  is the next change; until then release4b's top figures stand as the best routed top.
- The tile (release5, release run 6): setup -7.9 ps inside the tile (ctl_valid to a clock gate's enable)
  and -44.7 ps on the shift-count output budget, and 5 pins from 320 to 336 ps of slew on two count
  flops' nets. Three different attempts are recorded for the slack items (tile_route5, tile_eco2,
  tile_eco3) and four for the slew pins (those and tile_slew4), so the items stay pending with their
  figures.
- The top (release4b): electrical, 1 pin over the slew limit at SS (`place24640/A`, 343.3 ps), after six
  attempts (the port buffers at the pins, a repair over the whole design on the routed database, a second
  repair round on the pair paths, the slew session on the global route, the repair at SS on the route's
  extraction, and that repair on M2's estimate in release4d); levels, while the tile is open.
- Flat over both levels: setup -59.4 ps at SS in release4b, -36.6 ps on 55 endpoints with commit
  e3cc862's ECO (release4d): a lane-0 tile's shift count into its lane-1 tile, where the source tile's
  own output budget misses, then an operand behind release4d's slew pin (-31.3 ps) and the mask
  reader's captures from the tiles (-4.6 ps); hold -4.1 ps at FF on 6 endpoints (the mask reader into
  two tiles' shifters), which the top's repair on the tile's FF model does not see (a margin for it at
  the tiles' inputs, release4c, broke the top's own hold once routed). The cause of these misses across
  the tile boundary: the tile's timing views are at nominal delay (write_timing_model leaves out the
  constraints' 5% derates), so the top's timing on them does not derate the tile's own clock tree and
  paths, which flat timing does. At `u_tile_p0_l0/mask_bits[4]` at FF (release4b) the model's hold time
  is 113.0 ps and flat timing's 122.1 ps; the 5% derates on the tile's clock path from its pin (153.1
  ps in flat timing) and its data path (28.2 ps) account for 8.8 ps of the 9.1. Commits 48751da and f445ae2 add the derates' share to the views' setup
  and hold checks (8.7 ps of hold at `mask_bits[4]` at FF); release run 7 is the first top laid out
  on those views, and its flat sessions had not run at this landing.
- The stall and broadcast report: passes at SS and FF with commit e3cc862's ECO in release4d; not yet
  judged on release run 6's layout, so its pending row stays until then.
- Release 1.0 is not named yet. It is to be named from the first release run that ends with only listed
  misses, each with its three attempts, and the README will then say that it is not signed off.
  `make handoff` last ran on release4d's databases (34 minutes; abstract, GDS and model checks pass,
  the damaged model is rejected); its views are to be built again on that run's databases.

RTL freeze: declared at commit c178225, with R25. From that commit on, an RTL change needs a reason
from a report, a review or a failing test, written in its commit and its run record.
