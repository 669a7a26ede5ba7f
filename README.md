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

- release run 8 (`runs/release8.rst`): `make signoff THREADS=12` from an empty `build/` on a new machine,
  at commit 7c8a937 with commits e65cd95, ee63a12 and 58488a8 picked into the clone (the figures of
  this README are from that tree). The tile came out as release3's, not as release run 6's: its route
  left one M3 spacing fault, which the tile's ECO stage now clears by moving the cell beside it (commit
  58488a8), and it is SIGNOFF OPEN on its listed misses alone, slack (setup -22.3 ps inside the tile,
  -37.1 ps on the shift-count output budget) and electrical (10 slew pins, worst 346.4 ps); routing,
  DRC, LVS and IR drop pass. The top is laid out on the tile's views with the SDC's derates in their
  checks. Its repair on the routed database met DRT-1231 once, routed that pin's net again and ended
  its route without a whole re-route, but with 314 router faults left; hold at FF -2.1 ps on its
  extraction and setup -64.9 ps at SS after the threshold swaps. Own checks: flat hold met at SS
  (+5.5 ps, +97.4 ps across the tile boundary), flat hold at FF -2.6 ps on 2 endpoints of the top's
  own paths, flat setup -84.2 ps at SS on 410 endpoints (a top issue register through `ctl_valid` into
  the lane-1 tiles' decode clock gates), skew 78.9 and 92.6 ps, the stall and broadcast report met at
  SS (+14.4 ps) and FF, and the SLVT, scan-shift, four-state and floorplan checks pass. The top's whole
  sign-off run gives SIGNOFF OPEN on slack, electrical (12 slew pins, worst 454.1 ps) and levels (the
  tile); its other 26 checks pass, routing (0 violations by its own rules; the router's report after the repair stage counted 314),
  DRC, LVS, IR drop (VDD 1.45%, VSS 1.33%) and clocks among them. Setup misses by 64.9 ps at SS and hold
  by 1.9 ps at TT and 2.1 ps at FF on three endpoints of the top's own paths; hold at SS is met. `make
  signoff` ended in its summary with 21 checks passed and 8 missed, every miss listed in
  `signoff/pending`.
- release run 6 (`runs/release6.rst`): the same from an empty `build/` on the previous machine. Its tile
  (as release5's) was SIGNOFF OPEN on slack (-7.9 ps inside, -44.7 ps outputs) and electrical (5 pins,
  335.8 ps); its top, after a whole re-route in the repair stage, SIGNOFF FAIL on slack (-72.4 ps).
- release4b (`runs/release4b.rst`): the top's repair on the routed database at commit 59cd499 on
  release3's route, with the top's whole `signoff run --record` (the tile's verdict release3b's):
  SIGNOFF OPEN on electrical (1 pin, `place24640/A`, 343.3 ps at SS) and levels (the tile) alone; the
  other 27 checks pass, among them slack (setup +0.15 ps, hold +1.83 ps at worst over both modes and
  every corner), clocks, DRC, routing, LVS, IR drop (VDD 1.52%, VSS 1.47%) and the SDC audit. Flat
  setup -59.4 ps, flat hold -4.1 ps at FF. It remains the best routed top.
- release4d (`runs/release4d.rst`): the ECO of commit e3cc862 on release4b's route, a trial: flat setup
  -36.6 ps on 55 endpoints and the stall and broadcast report met, with the top's slack check passing.

Every miss stands in `signoff/pending` with its figure. The RTL is frozen at commit c178225. Release 1.0
is not named yet (see the last item under What is closed and what is open).

## Targets against measured results

Figures name their run: release run 8 (`make signoff` from an empty `build/` on this machine, both
levels), release run 6 (the same on the previous machine, whose tile differs), release4b (the top's
repair on the routed database at commit 59cd499 on release3's route, with the top's whole sign-off
run, still the best routed top), release4d (the ECO of commit e3cc862 on release4b's route, as a
trial) and older runs where a row says so.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Sign-off: SIGNOFF PASS at every level | not signed off; tile: SIGNOFF OPEN on slack and electrical (release run 8, as in release run 6); top: SIGNOFF OPEN on slack, electrical and levels, 26 checks pass (release run 8); release4b: SIGNOFF OPEN on electrical (1 pin) and levels, 27 checks pass | release run 8, release4b |
| Core clock 900 MHz, setup at SS with 5% OCV and 33 ps uncertainty | tile, sign-off: -22.3 ps inside (ctl_valid to a clock gate's enable), outputs -37.1 ps (fwd_high_in[0] to shift_count_out[3]) in release run 8, -7.9 and -44.7 ps in release run 6; top, sign-off on the tile's views: -64.9 ps at SS on 14 endpoints (`u_csr.u_mode.q[0]` to `u_tile_p0_l1/gate_en`) in release run 8, met at every corner in release4b (+0.15 ps); flat over both levels: -84.2 ps on 410 endpoints in release run 8 (a top issue register through `ctl_valid` into the lane-1 tiles' decode clock gates), -59.4 ps in release4b, -36.6 ps in release4d | release run 8, release run 6, release4b, release4d |
| Hold at every corner, 8 ps uncertainty | tile, sign-off: met at SS, TT and FF in both modes (+3.4 ps); top, sign-off: met at SS, -1.9 ps at TT (`iss_p5_valid`, 1 endpoint) and -2.1 ps at FF (a mask reader's scan path, 2 endpoints) in both modes (release run 8), met at every corner in release4b (+1.83 ps); flat over both levels at SS: met, +5.5 ps, +97.4 ps across the tile boundary, in both modes; flat at FF: -2.6 ps on 2 endpoints of the top's own paths, +3.8 ps across the boundary (release run 8; release4b -4.1 ps on 6) | release run 8 (commit 58488a8's tree), release4b |
| Skew within 100 ps across tiles and top | met: flat on extracted parasitics over 24,862 registers, 78.9 ps at SS and 92.6 ps at FF | release run 8 |
| AXI4-Lite clock 450 MHz, divided from the core clock | clock gate on `aclk_en`, generated clock in the SDC; port skew of `axi_clk` 13 ps against 111 | release3b |
| Port budgets: register file 445 ps, issue and stall 610 ps, AXI 890 ps | in the SDC, from the mean clock arrival; the tile's minimum input delays are the cluster's shortest paths at FF | cluster_route3 |
| Modes: functional, 100 MHz scan shift, clock gating, synchronous reset | both modes constrained and timed at both levels and flat; 8 clock gates per tile and 68 in the top; synchronous resets | |
| Full scan, chains of at most 400 flops | tile: 5 chains, longest 385; top: 6 chains, longest 300; on the routed netlists all 66 chains shift end to end | release4 |
| Outline three times as wide as tall; die area goal at most 115,000 um² | 582.390 x 194.130 um, 3.000:1, 113,059 um² | release3b |
| Tile utilization 52% | 51.4% of the core after routing (the tile is sized for the routed area) | release2, release3 |
| Channels between tiles at most 12 um | 8.10 um between tiles, 8.21 um between the halves | release3 |
| South edge: operand and result buses in the register file's order | 6,144 data pins in order, 54 valid and tag pins at the west end (6,198 in all) | release3 |
| West edge: issue, stall, AXI4-Lite, clocks, scan | 514 pins | release3 |
| Tiles route on M1 to M5, the top to M7, M8 and M9 power only | tile: 0 router faults after the ECO stage's move (release run 8), DRC and LVS clean; top: 0 violations in sign-off's routing rules, DRC and LVS clean (release run 8; the router's own count after the repair stage was 314) | release run 8, release4b |
| Static IR drop within 3% per rail (1% tile, 2% top) | tile VDD 0.19% and VSS 0.22% (release run 8); top VDD 1.45% and VSS 1.33% (release run 8) | release run 8, release4b |
| Clock slew at most 60 ps | top: 33.6 ps at TT, every clock pin under the limit; tile: 16.8 ps | release run 8 |
| Slew at most 320 ps | tile: 10 pins at SS, worst 346.4 ps (`place7636/A`); top: 12 pins at SS, worst `place24311/A` at 454.1 ps, 1 pin at TT and FF (release run 8); release4b: 1 pin at SS, 343.3 ps | release run 8, release4b |
| SLVT at most 28% of cells per level | tile 6.4%, top 6.5% (2,590 of 40,017 cells) | release run 8 |
| About 330,000 cells: tile 26,000, top 15,000 | tile 22,982 at synthesis (12% under, at the largest `FWD_DEPTH` of 3) and 27,573 placed after routing; top 14,659 at synthesis and 40,017 placed after routing; 370,893 placed cells in all (twelve tiles and the top) | release run 8 |
| Six 256-bit ops per cycle (goal 5.99) | 6.00 in the workload run, no freeze | release1 (bench), every sign-off run since |
| Latency at most 3 cycles (add, logic, compare, min/max) and 4 (the rest) | 3 and 4 cycles, checked on every result by the bench | release1 (bench) |
| Stall and broadcast arrival at each tile's pins, per corner, with slack | flat on extracted parasitics: passes at SS (worst +14.4 ps, the freeze at `u_tile_p0_l1/hold`) and FF (+489.2 ps setup, +49.1 ps hold); the table per tile and corner in `doc/stall_broadcast.rst` is from `make handoff` on release run 8 | release run 8 |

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
release1. On this machine (15 cores, 47 GB, no swap space) release run 8 reached its summary 4 h 39 min after it began
from an empty `build/` at twelve threads, about 40 minutes of which went to the tile fault's trials
before the top began: the tile took 1 h 12 min to its views (detailed route 47 minutes, 5.0 GB, which runs at four threads), the top 2 h 10 min to GDS
(global route 31 minutes, detailed route 31 at 13.0 GB, repair on the routed database 27 at 13.0 GB),
and the top's whole sign-off run 42 minutes at ten jobs, beside the flat sessions. Two top sign-off
runs at once exceed the memory (release run 7), so the top's layout and sign-off want the machine to
themselves.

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

The figures in this section name their run (release run 8, release4b or release4d; see the targets table).

Closed: the specification, interface specification and review table (R1 to R25); the reference model and
its vectors; the RTL at full size with `FWD_DEPTH` 3, frozen; the bench (all runs passing, with a register
file model that has no same-cycle write-through and a trace of every legal bypass distance), with
coverage and mutants passing their bars; the floorplans, pins and scan chains of both levels; `make
signoff` from a clean checkout through both levels' layouts to GDS (release1, release3) and to its
summary (release2, release3b), with each level's whole `signoff run --record` (`runs/signoff.csv` holds
the figures of both levels from release run 8) and every one of the
project's own checks; `make handoff` on release2's, release4d's and release run 8's databases, with every view read back and the models
held to flat timing; the tile's routing (0 router faults, release run 8), DRC, LVS, IR drop, hold at every
corner, utilization (51.4% routed) and scan-enable slew; the top's routing (0 router faults), DRC, LVS,
IR drop, clocks, setup and hold at every corner in both modes on the tile's views (release4b's whole
run), clock skew over both levels (78.9 ps at SS and 92.6 ps at FF, release run 8), flat hold at SS in
both modes (release run 8), and the stall and broadcast report (release4d, release run 8); the project's own scan-shift, four-state, floorplan, flat-timing, skew, stall
and broadcast, SLVT and tile-edge scripts, each seen to fail on a bad input (records own_checks2,
cluster_power_grid, cluster_route4, cluster_hold_eco, release8 for flat hold at SS, and the tile-edge
reader's tests in `tests/flow`).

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
tile's layout repeats at any thread count on one machine, but not across machines of the same kind:
release3 and release run 8 gave one tile, release5 and release runs 6 and 7 another, from the same
inputs. The global-route hold stage writes the route's segments for the repair, which cannot read
them back on the routed database (GRT-0263), so they are unused.

Open, each with its figure in `signoff/pending` or `runs/`:

- The top (release run 8): setup -64.9 ps at SS after the threshold swaps, from a detailed route that
  read -179.5 ps (a lane-1 tile's compare mask through the top's mask logic); the flow has no setup
  repair on the routed database beyond the swaps. Hold -1.9 ps at TT and -2.1 ps at FF on three
  endpoints of the top's own paths, which a last ECO round with delay cells would take. 12 slew pins
  at SS up to 454.1 ps. The repair stage's detailed route left 314 router faults that its passes did
  not reduce after the fourth. Release4b stays the best routed top (SIGNOFF OPEN on one slew pin and
  the tile).
- The tile (release run 8): setup -22.3 ps inside the tile (ctl_valid to a clock gate's enable) and
  -37.1 ps on the shift-count output budget, and 10 pins from 320 to 346 ps of slew on two count flops'
  nets. Release run 6's tile, on the previous machine, gave -7.9 ps, -44.7 ps and 5 pins. Three
  different attempts are recorded for the slack items (tile_route5, tile_eco2, tile_eco3) and four for
  the slew pins (those and tile_slew4), so the items stay pending with their figures.
- Flat over both levels (release run 8): setup -84.2 ps at SS on 410 endpoints, nearly all across the
  tile boundary (the worst through `ctl_valid` into the lane-1 tiles' decode clock gates, whose budget
  inside the tile misses too), and hold -2.6 ps at FF on the top's own two paths above. Hold at SS is
  met in both modes (+5.5 ps, +97.4 ps across the boundary).
- Release 1.0 is not named yet. It is to be named from a release run that ends with only listed misses,
  each with its three attempts, and the README will then say that it is not signed off. Release run 8
  ends with only listed misses, but the top's hold misses of 2 ps have had no attempt of their own yet
  (a last ECO round with delay cells on the routed database). `make handoff` ran on release run 8's
  databases (about 20 minutes): the abstract, GDS and model checks pass and the damaged model is
  rejected.

RTL freeze: declared at commit c178225, with R25. From that commit on, an RTL change needs a reason
from a report, a review or a failing test, written in its commit and its run record.
