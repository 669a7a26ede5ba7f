# Athwart-VIU

Athwart-VIU is the 512-bit packed-integer execution cluster of a server core, built as an ASAP7 hard
macro for 900 MHz. Six 256-bit pipes in three pairs execute wrapping and saturating add and subtract,
compares, min and max, rounding average, logic and three-input logic, shifts and the in-lane byte
shuffle on 8- to 64-bit elements, with AVX-512 merge and zero masking and embedded broadcast. A pair
gangs its two pipes for one 512-bit op. The cluster is twelve copies of one hardened 128-bit tile
(`viu_tile`) under a top level (`viu_cluster`) that holds the issue registers, the mask registers k1
to k7, the writeback arbiter and an AXI4-Lite slave for mode bits and event counters.

![Placement of the routed top in release2: 582.390 x 194.130 um, twelve tiles (outlined), the top's registers coloured by unit](runs/pictures/release2_layout.png)

**Status: not signed off.** The figures below come from run release2b (`runs/release2b.rst`): `make
signoff` at commit bddf522, which ran `signoff run --record` on each level whole and then the project's
own checks, on release2's databases. Those were built by release2 (`runs/release2.rst`, `make signoff` at
commit 35ece5f), whose `build/` was a copy of release1's; release1 built every stage from the RTL in an
empty `build/` at commit ce989ab (`runs/release1.rst`), and each later run redid only the stages whose
inputs had changed by content (release2: the top's repair on the routed database, hold at FF and the
tile-edge contact; release2b: none, only the sign-off runs and own checks). Both levels give SIGNOFF
OPEN. The tile passes DRC, LVS, IR drop, hold at every corner and utilization, and misses on one router
fault, setup by 22.4 ps (37.1 ps on one path through the tile) and slew on 10 pins. The top passes LVS
(clean), DRC, routing, IR drop (VDD 1.65%, VSS 1.44%), the SDC audit (release2's one failure, the shift
mode's AXI clock missing from the configuration, is mended), the grid, power, placement, parasitics,
corners, equivalence, crossings, the bench and mutants, 24 checks in all; it is open on slack (setup
-13.5 ps on 3 endpoints, hold -0.82 ps at FF on 1), clocks (27 clock pins at up to 65.7 ps of slew at TT,
against 60), electrical (37 slew pins) and levels (the tile's OPEN). The project's own flat checks pass on
clock skew over both levels (84.2 ps at SS, 98.4 ps at FF, against 100) and miss on flat setup (-90.2 ps,
the broadcast element into the lane-1 tiles) and flat hold (-3.7 ps at FF on 5 endpoints). Every miss
stands in `signoff/pending` with its figure. The RTL is frozen at commit c178225. Release 1.0 is not
named, since the design is not signed off.

Release run 3 (`runs/release3.rst`: `make signoff THREADS=8` at commit 8846978, from an empty `build/`)
rebuilt both levels from the RTL with the top's slew session on the global route, the clock split at 24
and the scan-enable re-home. It was stopped in the top's whole sign-off run, before its verdict, so the
table below stays release2b's. What ended: the tile's whole run, SIGNOFF OPEN with release2's figures to
the digit; in the top's run, LVS clean and 17 other checks passing, electrical open on 10 pins at SS (1
at TT and FF), worst 349.7 ps (release2: 37, 537 ps), and slack open on setup -6.3 ps on 1 endpoint
(`aclk_en` into counter 3's clock gate) and hold -4.84 ps at FF on 3 and -1.9 ps at SS on 1, all scan
paths in the top (release2: -13.5 ps and -0.82 ps); IR drop passed (VDD 1.58%, VSS 1.49%); the top's DRC, routing, clocks and
SDC checks did not end. Of the project's own checks, flat setup -59.3 ps (release2 -90.2 ps), the broadcast
element into the lane-1 tiles -25.2 ps (-90.2 ps), flat hold -4.8 ps at FF on 9 endpoints, flat skew
76.4 ps at SS and 101.7 ps at FF, a new miss by 1.7 ps (release2 passed at 98.4 ps); SLVT share, scan
shift, the four-state check, the floorplan check and flat setup in the shift mode pass; the shift mode's FF
session did not end.

## Targets against measured results

All figures are from release2b (`make signoff` at commit bddf522 on release2's databases, which release2
built at commit 35ece5f) unless another run is named. Layout figures are release2's and release2b's alike.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Sign-off: SIGNOFF PASS at every level | not signed off; tile: SIGNOFF OPEN (routing, slack and electrical open, each on its pending row); top: SIGNOFF OPEN (slack, clocks, electrical and levels open on their pending rows; LVS, DRC, routing, IR drop, SDC and 19 other checks pass) | release2b |
| Core clock 900 MHz, setup at SS with 5% OCV and 33 ps uncertainty | tile, sign-off: -22.4 ps (ctl_valid to a clock gate's enable), outputs -37.1 ps (fwd_high_in[0] through the count mux); top, sign-off on the tile's views: -13.5 ps (a tile's shift count into the pair's upper tile, 3 of 16,715 endpoints); flat over both levels: -90.2 ps (the broadcast element into the lane-1 tiles, 241 endpoints) | release2 |
| Hold at every corner, 8 ps uncertainty | tile, sign-off: met at SS, TT and FF in both modes; top, sign-off: met at SS and TT in both modes, -0.82 ps at FF on 1 endpoint in both modes (a scan path in the top; release1: -14.4 ps on 575 endpoints, and -66.0 ps in the shift mode); flat: -3.7 ps at FF on 5 endpoints in both modes (the mask reader into `u_tile_p2_l0`) | release2 |
| Skew within 100 ps across tiles and top | met: flat on extracted parasitics over 24,862 registers, 84.2 ps at SS and 98.4 ps at FF (112.0 and 133.3 ps in cluster_route4) | release2 |
| AXI4-Lite clock 450 MHz, divided from the core clock | clock gate on `aclk_en`, generated clock in the SDC | |
| Port budgets: register file 445 ps, issue and stall 610 ps, AXI 890 ps | in the SDC, from the mean clock arrival; the tile's minimum input delays are the cluster's shortest paths at FF | cluster_route3 |
| Modes: functional, 100 MHz scan shift, clock gating, synchronous reset | both modes constrained and timed at both levels and flat; 8 clock gates per tile and 68 in the top; synchronous resets | |
| Full scan, chains of at most 400 flops | tile: 5 chains, longest 385; top: 6 chains, longest 300; on the routed netlists all 66 chains shift end to end | release2 |
| Outline three times as wide as tall; die area goal at most 115,000 um² | 582.390 x 194.130 um, 3.000:1, 113,059 um² | release2 |
| Tile utilization 52% | 51.4% of the core after routing (the tile is sized for the routed area) | release2 |
| Channels between tiles at most 12 um | 8.10 um between tiles, 8.21 um between the halves | release2 |
| South edge: operand and result buses in the register file's order | 6,144 data pins in order, 54 valid and tag pins at the west end (6,198 in all) | release2 |
| West edge: issue, stall, AXI4-Lite, clocks, scan | 514 pins | release2 |
| Tiles route on M1 to M5, the top to M7, M8 and M9 power only | tile: 1 router fault (M3 spacing to a VSS strap), DRC and LVS clean; top: 0 router faults (7 passes, then 3 more in the repair on the routed database), LVS clean (release1's short at `u_tile_p1_l1` routed again), DRC passes every judged rule (236 of 1,180 windows) | release2 |
| Static IR drop within 3% per rail (1% tile, 2% top) | tile 0.22%; top VDD 1.65% and VSS 1.44% | release2 |
| SLVT at most 28% of cells per level | tile 6.4%, top 1.4% (466 cells, all of the ECO) | release2 |
| About 330,000 cells: tile 26,000, top 15,000 | tile 22,982 at synthesis (12% under, at the largest `FWD_DEPTH` of 3) and 27,573 routed; top 14,659 at synthesis (cluster_route4, the same RTL) and 34,201 routed (869 hold buffers more than release1); 365,077 routed cells in all (twelve tiles and the top) | release2 |
| Six 256-bit ops per cycle (goal 5.99) | 6.00 in the workload run, no freeze | release1 (bench) |
| Latency at most 3 cycles (add, logic, compare, min/max) and 4 (the rest) | 3 and 4 cycles, checked on every result by the bench | release1 (bench) |
| Stall and broadcast arrival at each tile's pins, per corner, with slack | flat on extracted parasitics: broadcast setup -90.2 ps at SS at `u_tile_p2_l1/bcast_own`, the freeze -0.4 ps at SS at `u_tile_p5_l1/hold` (release1: -0.8 ps); at FF setup +427.5 ps and worst hold +46.5 ps; the table per tile and corner is `doc/stall_broadcast.rst`, from `make handoff` on release2 | release2 |

## Building and testing

The project needs the tools installed on this machine: OpenROAD and OpenSTA, Yosys (with `read_slang`),
Verilator, Icarus Verilog, KLayout and its Python module, the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`), Python 3.11 with pytest, and the installed sign-off command `signoff`,
which is the project's sign-off: only its `SIGNOFF PASS` verdict signs a level off.

The test command, which CI runs (`.ci/run` installs what it uses first), is:

    make check

It runs the model's tests and holds the committed vectors to their generator, runs the four-state check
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
gave the same figures at eight threads as at four.

`make handoff`, after `make signoff`, writes the cluster's views for core integration into
`build/handoff` (merged GDS, LEF abstract, Liberty at SS and FF, netlists, SPEF, the SDC of each mode,
and the stall and broadcast report) and reads each one back; `doc/integration.rst` describes them.

The flow is in `flow/` under make: `make tile-place`, `tile-cts`, `tile-route` (detailed route and the
ECO stage of threshold swaps), `tile-final` (GDS), `tile-views`, `tile-signoff`, and `tile-interim-views`
(views from the tile's global route, for top runs before the tile is routed); `make cluster-place`,
`cluster-cts`, `cluster-groute`, `cluster-route` (after a slew session at SS on global-route parasitics,
for the nets over 256 ps, the pair paths and repeaters on the output-port nets, and hold repair at FF),
`cluster-eco` (hold repair at FF on the routed top, with clock gates moved far from their scan-enable
leaf joined to a nearer one, routed again in detail with the tile-edge check, then threshold swaps), `cluster-final` (GDS), `cluster-signoff`, and `cluster-route-repair` (a trial second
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

The figures in this section are those of release2b (`make signoff` at commit bddf522 on release2's
databases; release2 built them at commit 35ece5f on release1's stage databases) unless another run is
named.

Closed: the specification, interface specification and review table (R1 to R25); the reference model and
its vectors; the RTL at full size with `FWD_DEPTH` 3, frozen; the bench (all runs passing, with a register
file model that has no same-cycle write-through and a trace of every legal bypass distance), with
coverage and mutants passing their bars; the floorplans, pins and scan chains of both levels; `make
signoff` from a clean checkout through both levels' layouts to GDS (release1) and, in release2, to its
summary, with each level's whole `signoff run --record` (`runs/signoff.csv` holds the figures of both
levels, release2's and release2b's alike) and every one of the project's own checks; `make handoff` on release2's databases, with
every view read back and the models held to flat timing; the tile's DRC, LVS, IR drop, hold at every
corner, utilization (51.4% routed) and scan-enable slew; the top's routing (0 router faults), DRC
(every judged rule), LVS (release1's short at a tile's pin band routed again by the repair on the routed
database, and the tile-edge check that found it), IR drop, hold at SS and TT in both modes (the shift
mode's AXI inputs now count from the AXI registers, as in the functional mode), and clock skew over both
levels (84.2 ps at SS and 98.4 ps at FF, under 100 ps); the project's own scan-shift, four-state,
floorplan, flat-timing, skew, stall and broadcast, SLVT and tile-edge scripts, each seen to fail on a bad
input (records own_checks2, cluster_power_grid, cluster_route4, cluster_hold_eco).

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
an error, not silently, if it does. The top's repair on the routed database gives a tile pin of a changed
net the tile's whole outline as guide cells on M2 to M4, where the abstract blocks every track, and has
no guard on the size of the guides it adds (both mended in the trial second round,
`flow/cluster/route_repair.tcl`, which is not in the chain to GDS). The global-route hold stage writes the route's segments for that repair, which cannot read them
back on the routed database (GRT-0263), so they are unused.

Open, each with its figure in `signoff/pending` or `runs/`:

- The tile: one router fault (M3 spacing between a signal and a VSS strap, where about 16 cells have pins
  under the strap pair), setup -22.4 ps and -37.1 ps on one path through the tile after the ECO of
  threshold swaps, and 10 pins from 320 to 346 ps of slew on two count flops' nets. Three different
  attempts are recorded (tile_route5, tile_eco2, tile_eco3): ECOs that moved the cells under the straps
  routed clean, but the long nets they routed again lost 199 ps of setup in one and brought 35 slew pins
  in the other, so neither was taken. These items stay pending; release1 and release2 reproduced
  tile_route5's figures exactly.
- The top: SIGNOFF OPEN in release2b, open on slack, clocks, electrical and levels (release2's sdc
  failure is mended). Setup -13.5 ps at SS on 3 endpoints (a tile's shift count into the pair's upper
  tile). Hold -0.82 ps at FF on 1 endpoint, a scan path in the top whose capture clock moved when the
  repair on the routed database routed the clock nets again (the repair had a 3 ps margin). 37 slew pins
  at SS on pipe 3's result outputs (worst 537 ps), whose port buffers stand at the tiles. Three attempts
  are recorded: the port buffers moved to the pins (rf_out lost 40 ps on the global route), a repair
  over the whole design on the routed database (stopped, cluster_hold_eco), and a second repair round
  limited to the nets over the limit and the pair paths (cluster_repair2), whose detailed route
  converged to a few hundred faults in two passes and was stopped three times in its third pass by a
  pin of `u_tile_p1_l0` without an access point (DRT-1231), cause not found. `rf_p3_res[107]` runs
  about 220 um on M2 and M3 down the channel between the halves: its slew stays at 469 ps with the
  strongest buffer, so it needs its route on M6 and M7 or its buffer nearer the pin. 27 of the top's 1,798 clock pins are over the 60 ps
  clock slew limit at TT, worst 65.7 ps, all on the registers of four CSR counters, each 48 flops behind
  one BUFx12f after its clock gate (SS and FF pass). A session on release2's database swapped those four
  drivers: SLVT gave 63.8 ps, BUFx16f 62.8 ps, BUFx24 or an SLVT BUFx16f 61.3 ps, so no driver reaches
  60 ps; the wire and the 48 clock pins on one net make the slew. A second attempt splits each such net
  under two buffers in the clock stage (`CLUSTER_FLAT_REGISTERS=24`, empty in the flow so far): at the
  tree stage it took that pin from 53.4 to 25.9 ps at TT on placement parasitics, for 8 ps of the stage's
  setup on a counter gate's enable (cluster_clock6); the rest of the top was not laid out with it.
- The tile-edge contact's cause is still in the floorplan: the top's M5 obstructions leave every track
  between two tile pins open in a band along the tiles' pin edges, where the tile's own wires run, and
  804 top shapes enter those bands without touching. The repair stage routes away any contact that the
  check finds; obstructions of minimum effective width over those tracks would remove the cause in the
  next full top run.
- The broadcast element into the lane-1 tiles of the middle pair: -90.2 ps at SS, and the freeze into the
  top pair's lane-1 tiles: -0.4 ps at SS. At SS the element arrives at `u_tile_p2_l1` 736 ps after it
  reaches its own lane-0 tile (1,561.9 against 826.4 ps): its net in the top has a BUFx2 driving 33 fF
  at 267 ps of slew and reaches the tile's pin at 298 ps, where the tile's input hold buffer then takes
  172 ps, and the two tiles' clocks split early in the tree, so the 5% derate on the clock paths costs
  about 70 ps that the common path does not give back. In a session on release2's database, a BUFx6f
  and a BUFx12f in place of those two buffers took the element to the tile pin 104.6 ps earlier; the
  trial second repair round (cluster_repair2), which repairs every stage of the pair paths to 200 ps of
  slew, did not finish its route, so no layout has it yet.
- Flat over both levels: setup -90.2 ps at SS, all of it across a tile boundary, the worst on the
  broadcast element into the lane-1 tiles (`u_tile_p2_l1/bcast_own`), which the top's sign-off on the
  tile's model does not see; hold -3.7 ps at FF on 5 endpoints in both modes (the mask reader into
  `u_tile_p2_l0`'s shifter).
- Release 1.0 is not named, since neither level is signed off.

RTL freeze: declared at commit c178225, with R25. From that commit on, an RTL change needs a reason
from a report, a review or a failing test, written in its commit and its run record.
