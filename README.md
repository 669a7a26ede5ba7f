# Athwart-VIU

Athwart-VIU is the 512-bit packed-integer execution cluster of a server core, built as an ASAP7 hard
macro for 900 MHz. Six 256-bit pipes in three pairs execute wrapping and saturating add and subtract,
compares, min and max, rounding average, logic and three-input logic, shifts and the in-lane byte
shuffle on 8- to 64-bit elements, with AVX-512 merge and zero masking and embedded broadcast. A pair
gangs its two pipes for one 512-bit op. The cluster is twelve copies of one hardened 128-bit tile
(`viu_tile`) under a top level (`viu_cluster`) that holds the issue registers, the mask registers k1
to k7, the writeback arbiter and an AXI4-Lite slave for mode bits and event counters.

![Placement of the routed top in release4: 582.390 x 194.130 um, twelve tiles (outlined), the top's registers coloured by unit](runs/pictures/release4_layout.png)

**Status: not signed off.** The figures below come from three runs on the layout that release run 3
built from the RTL in an empty `build/` (`make signoff THREADS=8` at commit 8846978,
`runs/release3.rst`):

- release3b (`runs/release3b.rst`): `make signoff` at commit acfcf85 on release3's databases, with no
  layout stage redone: both levels' whole `signoff run --record`, every one of the project's own checks
  and the summary. The tile: SIGNOFF OPEN on routing (1 router fault), slack (setup -22.4 ps, -37.1 ps
  on one path through the tile) and electrical (10 slew pins), each with three attempts. The top:
  SIGNOFF FAIL on one check, clocks, whose every item passed (53.4 ps of clock slew at TT, against 60:
  the clock split at 24 closed it) while its pending row had become stale; the row is taken out. Open
  on slack (setup -6.3 ps on `aclk_en` into counter 3's gate enable, hold -4.84 ps at FF and -1.9 ps at
  SS on scan paths), electrical (10 pins at SS) and levels. DRC, LVS, routing, IR drop (VDD 1.58%, VSS
  1.49%), SDC and 20 other checks pass. Own checks: flat skew 101.7 ps at FF (miss by 1.7 ps), flat
  setup -59.3 ps, flat hold -4.8 ps, the broadcast element -25.2 ps at SS.
- release4 (`runs/release4.rst`): the top's repair on the routed database redone at commit b4cbc91
  (a clock ECO, slew and hold at SS, hold at FF), the ECO and the GDS, then the top's whole `signoff
  run --record` (the tile's verdict is release3b's, on the same tile databases) and every own check.
  Every item of the top's slack check passes: setup and hold at SS, TT and FF in both modes (the slack
  and clocks pending rows, stale, made those two checks fail and are taken out); electrical is open on
  1 pin at SS (`place24640/A`, 344.7 ps; TT and FF pass); 23 checks pass, among them LVS (clean), IR
  drop (VDD 1.52%, VSS 1.47%) and the SDC audit. DRC and routing failed (22,395 V1 enclosures and 2,646
  corner spacings on M2 and M3; 17,872 minimum areas on M2 among the routing check's rules): the repair
  had written its database after the extraction, which drops the router's patches, as the command's own
  note says; commit b99b2dd writes it before. Own checks: flat skew
  passes (78.8 ps at SS, 91.3 ps at FF), flat hold -4.1 ps at FF on 6 endpoints (the mask reader into
  two tiles' shifters), flat setup -62.8 ps and the broadcast element -62.8 ps at SS, worse than
  release3b because the slew repair buffered the element's net into `u_tile_p2_l1` (mended in commit
  59cd499).
- release4b (`runs/release4b.rst`): the same repair at commit 59cd499 with both mends. Its partial top sign-off run (`--only drc,lvs,routing,slack,electrical,clocks`) gives DRC PASS (every judged rule), LVS clean, slack PASS (every item, both modes, every corner, with no pending row), and electrical open on the same pin (`place24640/A`, 343.3 ps); routing PASS (0 faults in the command's own replay); its clocks check had not ended when the run was stopped for this landing. Own checks in the functional mode: flat setup -59.4 ps, flat hold -4.1 ps at FF, skew 78.6 and 91.3 ps (pass), the broadcast element -26.7 ps at SS (`u_tile_p3_l1`).

Every miss stands in `signoff/pending` with its figure. The RTL is frozen at commit c178225. Release 1.0
is not named, since the design is not signed off.

## Targets against measured results

Figures name their run: release3b (`make signoff` at commit acfcf85 on release3's databases, which
release3 built from the RTL at commit 8846978), release4 (the top's repair on the routed database redone
at commit b4cbc91 on release3's route, then the top's whole sign-off run and every own check) and
release4b (the same at commit 59cd499, with a partial sign-off run). The tile's figures are release3b's;
release2 and release3 gave the same to the digit.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Sign-off: SIGNOFF PASS at every level | not signed off; tile: SIGNOFF OPEN (routing, slack and electrical open, each on its pending row); top: SIGNOFF FAIL in release4, on DRC and on the stale slack and clocks rows, open on electrical and levels; release4b's partial run: DRC, LVS, routing and slack pass, electrical open on 1 pin, clocks not ended | release3b, release4, release4b |
| Core clock 900 MHz, setup at SS with 5% OCV and 33 ps uncertainty | tile, sign-off: -22.4 ps (ctl_valid to a clock gate's enable), outputs -37.1 ps (fwd_high_in[0] through the count mux); top, sign-off on the tile's views: met at SS, TT and FF in both modes (+0.2 ps at worst; release3b: -6.3 ps on `aclk_en` into counter 3's gate enable); flat over both levels: -62.8 ps (the broadcast element into `u_tile_p2_l1`, 248 endpoints; release3b -59.3 ps, a lane-0 tile's shift count into the lane-1 tile) | release4 |
| Hold at every corner, 8 ps uncertainty | tile, sign-off: met at SS, TT and FF in both modes; top, sign-off: met at SS, TT and FF in both modes (+1.6 ps at worst; release3b: -4.84 ps at FF and -1.9 ps at SS on scan paths); flat: -4.1 ps at FF on 6 endpoints in both modes (the mask reader into the shifters of `u_tile_p0_l0` and `u_tile_p4_l0`) | release4 |
| Skew within 100 ps across tiles and top | met: flat on extracted parasitics over 24,862 registers, 78.8 ps at SS and 91.3 ps at FF (release3b: 76.4 and 101.7 ps) | release4 |
| AXI4-Lite clock 450 MHz, divided from the core clock | clock gate on `aclk_en`, generated clock in the SDC; port skew of `axi_clk` 13 ps against 111 | release3b |
| Port budgets: register file 445 ps, issue and stall 610 ps, AXI 890 ps | in the SDC, from the mean clock arrival; the tile's minimum input delays are the cluster's shortest paths at FF | cluster_route3 |
| Modes: functional, 100 MHz scan shift, clock gating, synchronous reset | both modes constrained and timed at both levels and flat; 8 clock gates per tile and 68 in the top; synchronous resets | |
| Full scan, chains of at most 400 flops | tile: 5 chains, longest 385; top: 6 chains, longest 300; on the routed netlists all 66 chains shift end to end | release4 |
| Outline three times as wide as tall; die area goal at most 115,000 um² | 582.390 x 194.130 um, 3.000:1, 113,059 um² | release3b |
| Tile utilization 52% | 51.4% of the core after routing (the tile is sized for the routed area) | release2, release3 |
| Channels between tiles at most 12 um | 8.10 um between tiles, 8.21 um between the halves | release3 |
| South edge: operand and result buses in the register file's order | 6,144 data pins in order, 54 valid and tag pins at the west end (6,198 in all) | release3 |
| West edge: issue, stall, AXI4-Lite, clocks, scan | 514 pins | release3 |
| Tiles route on M1 to M5, the top to M7, M8 and M9 power only | tile: 1 router fault (M3 spacing to a VSS strap), DRC and LVS clean; top: 0 router faults, LVS clean (release3b, release4), DRC passes every judged rule in release3b and fails in release4 (the repair's database written after the extraction); release4b, with the database written before the extraction: DRC passes every judged rule, routing passes and LVS is clean | release3b, release4, release4b |
| Static IR drop within 3% per rail (1% tile, 2% top) | tile 0.22%; top VDD 1.58% and VSS 1.49% (release3b), VDD 1.52% and VSS 1.47% (release4) | release3b, release4 |
| Clock slew at most 60 ps | top: 53.4 ps at TT, every clock pin under the limit (release2: 27 pins, 65.7 ps); tile: passes | release3b |
| Slew at most 320 ps | tile: 10 pins at SS, worst 346.4 ps; top: 1 pin at SS, `place24640/A` at 344.7 ps, TT and FF pass (release3b: 10 pins at SS) | release3b, release4 |
| SLVT at most 28% of cells per level | tile 6.4%, top 1.1% (394 cells, all of the ECO) | release4 |
| About 330,000 cells: tile 26,000, top 15,000 | tile 22,982 at synthesis (12% under, at the largest `FWD_DEPTH` of 3) and 27,573 routed; top 14,659 at synthesis and 36,173 routed; 367,049 routed cells in all (twelve tiles and the top) | release4 |
| Six 256-bit ops per cycle (goal 5.99) | 6.00 in the workload run, no freeze | release1 (bench), every sign-off run since |
| Latency at most 3 cycles (add, logic, compare, min/max) and 4 (the rest) | 3 and 4 cycles, checked on every result by the bench | release1 (bench) |
| Stall and broadcast arrival at each tile's pins, per corner, with slack | flat on extracted parasitics: the broadcast element -62.8 ps at SS at `u_tile_p2_l1/bcast_own` (release3b: -25.2 ps at `u_tile_p3_l1`), the freeze +32.6 ps at worst (`u_tile_p5_l1/hold`); at FF setup +450.7 ps and worst hold +55.0 ps; release4b: -26.7 ps at SS at `u_tile_p3_l1/bcast_own`, FF +451.3 ps setup and +55.0 ps hold; the table per tile and corner in `doc/stall_broadcast.rst` is from `make handoff` on release2 | release4, release4b |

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
the top's whole sign-off run 93 minutes at ten jobs.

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

The figures in this section name their run (release3b, release4 or release4b; see the targets table).

Closed: the specification, interface specification and review table (R1 to R25); the reference model and
its vectors; the RTL at full size with `FWD_DEPTH` 3, frozen; the bench (all runs passing, with a register
file model that has no same-cycle write-through and a trace of every legal bypass distance), with
coverage and mutants passing their bars; the floorplans, pins and scan chains of both levels; `make
signoff` from a clean checkout through both levels' layouts to GDS (release1, release3) and to its
summary (release2, release3b), with each level's whole `signoff run --record` (`runs/signoff.csv` holds
the figures of both levels, the top's from release4) and every one of the project's own checks; `make
handoff` on release2's databases, with every view read back and the models held to flat timing; the
tile's DRC, LVS, IR drop, hold at every corner, utilization (51.4% routed) and scan-enable slew; the top's
routing (0 router faults), LVS, IR drop, clock slew (the clock split, release3b), setup and hold at every
corner in both modes on the tile's views (release4), and clock skew over both levels (78.8 ps at SS and
91.3 ps at FF, release4); the project's own scan-shift, four-state, floorplan, flat-timing, skew, stall
and broadcast, SLVT and tile-edge scripts, each seen to fail on a bad input (records own_checks2,
cluster_power_grid, cluster_route4, cluster_hold_eco, and the tile-edge reader's tests in `tests/flow`).

Known weaknesses of the bench: mutants in fine-grain clock-gate enables survive (in CI's draw `viu_issue.sv`
line 150 stuck at 1 and `gate_en` inverted in a tile's enable decode; in the tile's whole run `gate_en`
inverted or stuck in the same decode, and R1's valid bit set at reset). Each only changes when a register
group is clocked, which the ports cannot show (the gating run gives identical results with gating off),
and the proof that would set them aside did not finish. The counters' high halves are checked only at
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
estimate. The global-route hold stage writes the route's segments for the repair, which cannot read
them back on the routed database (GRT-0263), so they are unused.

Open, each with its figure in `signoff/pending` or `runs/`:

- The tile: one router fault (M3 spacing between a signal and a VSS strap, where about 16 cells have pins
  under the strap pair), setup -22.4 ps and -37.1 ps on one path through the tile after the ECO of
  threshold swaps, and 10 pins from 320 to 346 ps of slew on two count flops' nets. Three different
  attempts are recorded (tile_route5, tile_eco2, tile_eco3): ECOs that moved the cells under the straps
  routed clean, but the long nets they routed again lost 199 ps of setup in one and brought 35 slew pins
  in the other, so neither was taken. These items stay pending; release1, release2 and release3
  reproduced tile_route5's figures exactly.
- The top: in release4b, slack passes every item, DRC, routing and LVS pass and electrical is open on 1 pin; its clocks check did not end (release4's whole run passed every clock item). No whole run has judged release4b yet. Levels is open while the tile is.
- Electrical: 1 pin over the slew limit at SS in release4 (`place24640/A`, 344.7 ps, a BUFx6f's net of
  about 170 um along a pair channel), after five attempts (the port buffers at the pins, a repair over
  the whole design on the routed database, a second repair round on the pair paths, the slew session
  on the global route, and the repair at SS on the route's extraction).
- Flat over both levels: setup -62.8 ps at SS in release4 (-59.3 ps in release3b), all of it across a
  tile boundary: the broadcast element into the lane-1 tiles and the lane-0 tiles' shift counts into the
  lane-1 tiles, where the source tile's own output budget misses by 37.1 ps and the top adds two
  buffers at up to 168 ps of slew; hold -4.1 ps at FF on 6 endpoints (the mask reader into two tiles'
  shifters), which the top's repair on the tile's FF model does not see. In release4b flat setup is -59.4 ps and hold -4.1 ps.
- The stall and broadcast report at SS: the broadcast element -62.8 ps at `u_tile_p2_l1/bcast_own` in
  release4 (release3b: -25.2 ps at `u_tile_p3_l1`). In release4b, which leaves the pair paths to the slew session, -26.7 ps at `u_tile_p3_l1/bcast_own`.
- Release 1.0 is not named, since neither level is signed off. `make handoff` was last run on release2's
  databases.

RTL freeze: declared at commit c178225, with R25. From that commit on, an RTL change needs a reason
from a report, a review or a failing test, written in its commit and its run record.
