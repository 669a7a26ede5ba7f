# Athwart-VIU

Athwart-VIU is the 512-bit packed-integer execution cluster of a server core, built as an ASAP7 hard
macro for 900 MHz. Six 256-bit pipes in three pairs execute wrapping and saturating add and subtract,
compares, min and max, rounding average, logic and three-input logic, shifts and the in-lane byte
shuffle on 8- to 64-bit elements, with AVX-512 merge and zero masking and embedded broadcast. A pair
gangs its two pipes for one 512-bit op. The cluster is twelve copies of one hardened 128-bit tile
(`viu_tile`) under a top level (`viu_cluster`) that holds the issue registers, the mask registers k1
to k7, the writeback arbiter and an AXI4-Lite slave for mode bits and event counters.

![Routed top of cluster_route4: 582.390 x 194.130 um, twelve tiles, 0 router faults](runs/pictures/cluster_route4_layout.png)

**Status: not signed off.** Both levels are routed and have had whole sign-off runs from their GDS. The
tile (run tile_route5, flow of commit 562e59e) gives SIGNOFF OPEN: DRC, LVS, IR drop, hold at every
corner and utilization pass, and it misses on one router fault, setup by 22.4 ps (37.1 ps on one path
through the tile) and slew on 10 pins. The top (run cluster_route4, flow of commit b32a1ee) now routes
to 0 faults, and its LVS, routing and IR drop pass; it gives SIGNOFF FAIL on setup (-57.5 ps), outputs
(-63.6 ps), hold at FF (-35.1 ps), slew on 100 pins, DRC in two rules at the power grid's straps, clock
slew at TT on 4 pins (60.7 ps against 60), and on the tile's open verdict. The project's own flat checks
miss on skew over both levels (112.0 ps at SS, 133.3 ps at FF), flat setup and hold, and the broadcast
element's arrival at the lane-1 tiles. Every miss stands in `signoff/pending` with its figure. Commit
2994f26 changes the top's tree stage and the stages' reading of the SDC; it has been taken to global
route only (cluster_clock3) and is not in a routed layout. The RTL is frozen at commit c178225.

## Targets against measured results

| Target (the specification's) | Measured | Run |
|---|---|---|
| Sign-off: SIGNOFF PASS at every level | not signed off; tile: SIGNOFF OPEN (routing, slack and electrical open, each on its pending row); top: SIGNOFF FAIL (clock slew at TT on 4 pins fails; setup, hold, slew, DRC and levels open; routing and LVS now clean and IR passes, failing only on their stale pending rows, which are removed since) | tile_route5, cluster_route4 |
| Core clock 900 MHz, setup at SS with 5% OCV and 33 ps uncertainty | tile, sign-off: -22.4 ps (ctl_valid to a clock gate's enable), outputs -37.1 ps (fwd_high_in[0] through the count mux); top, sign-off on the tile's views: -57.5 ps (issue registers through the mask logic, 26 endpoints), outputs -63.6 ps (core_rst to axi_arready); flat over both levels: -99.8 ps | tile_route5, cluster_route4 |
| Hold at every corner, 8 ps uncertainty | tile, sign-off: met at SS, TT and FF in both modes; top: -35.1 ps at FF (1,144 endpoints, register file to the tiles' operand pins), -9.4 ps at TT; flat: -36.3 ps at FF | tile_route5, cluster_route4 |
| Skew within 100 ps across tiles and top | flat on extracted parasitics over 24,862 registers: 112.0 ps at SS and 133.3 ps at FF (85.5 and 99.3 ps in cluster_route3); the routed trunk adds more to the tiles than to the top's earliest registers | cluster_route4 |
| AXI4-Lite clock 450 MHz, divided from the core clock | clock gate on `aclk_en`, generated clock in the SDC | |
| Port budgets: register file 445 ps, issue and stall 610 ps, AXI 890 ps | in the SDC, from the mean clock arrival; the tile's minimum input delays are the cluster's shortest paths at FF | cluster_route3 |
| Modes: functional, 100 MHz scan shift, clock gating, synchronous reset | both modes constrained and timed at both levels and flat; 8 clock gates per tile and 68 in the top; synchronous resets | |
| Full scan, chains of at most 400 flops | tile: 5 chains, longest 385; top: 6 chains, longest 300; on the routed netlists all 66 chains shift end to end | tile_route5, cluster_route4 |
| Outline three times as wide as tall; die area goal at most 115,000 um² | 582.390 x 194.130 um, 3.000:1, 113,059 um² | cluster_route4 |
| Tile utilization 52% | 51.4% of the core after routing (the tile is sized for the routed area) | tile_route5 |
| Channels between tiles at most 12 um | 8.10 um between tiles, 8.21 um between the halves | cluster_route4 |
| South edge: operand and result buses in the register file's order | 6,144 data pins in order, 54 valid and tag pins at the west end (6,198 in all) | cluster_route4 |
| West edge: issue, stall, AXI4-Lite, clocks, scan | 514 pins | cluster_route4 |
| Tiles route on M1 to M5, the top to M7, M8 and M9 power only | tile: 1 router fault (M3 spacing to a VSS strap), DRC and LVS clean; top: 0 router faults after 8 passes, LVS clean, DRC 100 markers in two rules (M6.W.2 82, V7.M7.EN.1 18), all in the west strip on the grid's strap pitch | tile_route5, cluster_route4 |
| Static IR drop within 3% per rail (1% tile, 2% top) | tile 0.22%; top VDD 1.14% and VSS 1.05% | tile_route5, cluster_route4 |
| SLVT at most 28% of cells per level | tile 6.4%, top 1.6% (546 cells of the ECO) | tile_route5, cluster_route4 |
| About 330,000 cells: tile 26,000, top 15,000 | tile 22,982 at synthesis (12% under, at the largest `FWD_DEPTH` of 3) and 27,573 routed; top 14,659 at synthesis and 34,814 routed; cluster 286,099 at synthesis | tile_route5, cluster_route4 |
| Six 256-bit ops per cycle (goal 5.99) | 6.00 in the workload run, no freeze | bench |
| Latency at most 3 cycles (add, logic, compare, min/max) and 4 (the rest) | 3 and 4 cycles, checked on every result by the bench | bench |
| Stall and broadcast arrival at each tile's pins, per corner, with slack | flat on extracted parasitics, `doc/stall_broadcast.rst`: broadcast setup -76.2 ps at SS at `u_tile_p0_l1`, +374.3 ps at FF, worst hold +14.0 ps at FF | cluster_route4 |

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
that the tile's sign-off runs beside the top's layout and the top's beside the flat sessions. The top's
whole run needed more than the machine's 47 GB in the fourth pass (its process reached 45 GB), and was
then run alone with 64 GB of swap space added (`fallocate`, `mkswap`, `swapon`). Since the closure pass
it needs far less: in cluster_route4 it took 55 minutes on 8 cores, with the flat sessions and `make
handoff` beside it, and the machine had at most 28 GB in use when read. Swap space is still advised.

`make handoff`, after `make signoff`, writes the cluster's views for core integration into
`build/handoff` (merged GDS, LEF abstract, Liberty at SS and FF, netlists, SPEF, the SDC of each mode,
and the stall and broadcast report) and reads each one back; `doc/integration.rst` describes them.

The flow is in `flow/` under make: `make tile-place`, `tile-cts`, `tile-route` (detailed route and the
ECO stage of threshold swaps), `tile-final` (GDS), `tile-views`, `tile-signoff`, and `tile-interim-views`
(views from the tile's global route, for top runs before the tile is routed); `make cluster-place`,
`cluster-cts`, `cluster-groute`, `cluster-route` (after hold repair at FF on global-route parasitics),
`cluster-eco` (threshold swaps on the routed top), `cluster-final` (GDS), `cluster-signoff`; `make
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

Closed: the specification, interface specification and review table (R1 to R25); the reference model and
its vectors; the RTL at full size with `FWD_DEPTH` 3, frozen; the bench (all runs passing, with a register
file model that has no same-cycle write-through and a trace of every legal bypass distance), with
coverage and mutants passing their bars; the floorplans, pins and scan chains of both levels; whole
sign-off runs of both levels from their GDS, and `runs/signoff.csv` from them; the tile's DRC, LVS, IR
drop, hold at every corner, utilization (51.4% routed) and scan-enable slew; the top's routing (0 faults),
LVS and IR drop (its rails beside the tiles are fed, and its power-grid stage stops on an unfed rail);
the project's own scan-shift, four-state, floorplan, flat-timing, skew, stall and broadcast, and SLVT
scripts, each seen to fail on a bad input; `make handoff` on the databases of tile_route5 and
cluster_route4, with every view read back and the models held to flat timing (records own_checks2,
cluster_power_grid, cluster_route4).

Known weaknesses of the bench: mutants in fine-grain clock-gate enables survive (in CI's draw `viu_issue.sv`
line 150 stuck at 1 and `gate_en` inverted in a tile's enable decode; in the tile's whole run `gate_en`
inverted or stuck in the same decode, and R1's valid bit set at reset). Each only changes when a register
group is clocked, which the ports cannot show (the gating run gives identical results with gating off),
and the proof that would set them aside did not finish. The counters' high halves are checked only at
zero, since no run reaches 2^32 events. The two copies of the broadcast element (R25) always carry the
same value in the cluster, so the bench cannot tell them apart. Each tile holds 65 inverters that drive
nothing (`u_operand.g_slice[*].far_b[*]`, loadless after synthesis).

Open, each with its figure in `signoff/pending` or `runs/`:

- The tile: one router fault (M3 spacing between a signal and a VSS strap, where about 16 cells have pins
  under the strap pair), setup -22.4 ps and -37.1 ps on one path through the tile after the ECO of
  threshold swaps, and 10 pins from 320 to 346 ps of slew on two count flops' nets. Three different
  attempts are recorded (tile_route5, tile_eco2, tile_eco3): ECOs that moved the cells under the straps
  routed clean, but the long nets they routed again lost 199 ps of setup in one and brought 35 slew pins
  in the other, so neither was taken. These items stay pending with tile_route5's figures; the next
  attempt would keep the old wiring of those long nets and patch it.
- The top's setup (-57.5 ps, issue registers through the mask logic) and outputs (-63.6 ps, `core_rst`
  to the AXI readies), hold at FF (-35.1 ps on the register file's operands into the tiles: the hold
  stages picked the budgets' reference register before any wire was estimated), 100 pins over the slew
  limit (long nets in one pair channel, and pipe 3's register-file buses whose port buffers stand at the
  tiles), clock slew at TT on 4 pins (60.7 ps), and DRC in two rules in the west strip. Commit 2994f26
  answers the outputs, the gate enables and the reference register: taken to global route
  (cluster_clock3), it brings the readies from -77.0 to -1.4 ps and the gate enables from -32.0 to
  -23.3 ps, while the tile-to-tile paths stay at -92.7 ps; it is not routed.
- Skew over both levels (112.0 ps at SS, 133.3 ps at FF): the tree is balanced on placement estimates,
  and the routed trunk then adds about 105 ps to the tiles' registers and 42 ps to the top's earliest,
  and brings the lane-0 tiles' clock pins after the lane-1 tiles' (cluster_clock3).
  The same skew costs the broadcast element -76.2 ps at SS into the lane-1 tiles.
- `make signoff` has not been run end to end from a clean checkout: its steps ran one at a time on the
  databases of tile_route5 and cluster_route4. Release 1.0 is not named.

RTL freeze: declared at commit c178225, with R25. From that commit on, an RTL change needs a reason
from a report, a review or a failing test, written in its commit and its run record.
