# Athwart-VIU

Athwart-VIU is the 512-bit packed-integer execution cluster of a server core, built as an ASAP7 hard
macro for 900 MHz. Six 256-bit pipes in three pairs execute wrapping and saturating add and subtract,
compares, min and max, rounding average, logic and three-input logic, shifts and the in-lane byte
shuffle on 8- to 64-bit elements, with AVX-512 merge and zero masking and embedded broadcast. A pair
gangs its two pipes for one 512-bit op. The cluster is twelve copies of one hardened 128-bit tile
(`viu_tile`) under a top level (`viu_cluster`) that holds the issue registers, the mask registers k1
to k7, the writeback arbiter and an AXI4-Lite slave for mode bits and event counters.

![Routed top level: the register-file buses on M7 over the twelve tiles, the M8 and M9 grid, and the west strip with the top's logic](runs/pictures/cluster_route1_layout.png)

**Status: not signed off.** The tile's global route now fits (66 overflow after the clock tree, from
3,498), its scripted clock tree holds its registers within 14.4 ps, and the top's tree is balanced to the
tiles' mean, but the tile's detailed route of this round had not finished when it landed, and neither
level has been through a whole sign-off run from its GDS. The figures below come from the runs named
beside them (records in `runs/`). Tile figures of the third pass are from the RTL and flow of commit
40a2bfa; the top's clock figures are from commit 850ddb4, on interim views of the tile with estimated
parasitics; older figures name their runs.

## Targets against measured results

| Target (the specification's) | Measured | Run |
|---|---|---|
| Sign-off: SIGNOFF PASS at every level | not signed off; tile: SIGNOFF FAIL in its last whole run (before the wiring change, with no routed database); top: SIGNOFF FAIL in a whole run started before its route ended (lock, design, bench, coverage, mutants, size and goals pass); every miss in `signoff/pending` | tile_route1, cluster_route1 |
| Core clock 900 MHz, setup at SS with 5% OCV and 33 ps uncertainty | tile placed: -8.2 ps; after the tree: -5.2 ps; at global route after its repair: -190.5 ps (global-route parasitics); not yet routed in this pass (the second pass read -533.2 ps on its shorted wiring); top routed on older interim tile views: -275.4 ps | tile_route3, tile_route2, cluster_route1 |
| Hold at FF, 8 ps uncertainty | tile after the tree: +0.2 ps with 107 hold buffers (1,593 in the second pass); at global route -9.8 ps; top after its FF hold repair: +4.4 ps on interim views | tile_route3, cluster_clock2 |
| Skew within 100 ps across tiles and top | tile registers 230.8 to 245.2 ps at SS (14.4 ps) and 133.3 to 145.2 ps at FF; top and tiles together, flat on estimated parasitics at the tree stage: 102.4 ps at SS (missed), 49.0 ps at FF; routed: not measured | tile_route3, cluster_clock2 |
| AXI4-Lite clock 450 MHz, divided from the core clock | clock gate on `aclk_en`, generated clock in the SDC | |
| Port budgets: register file 445 ps, issue and stall 610 ps, AXI 890 ps | in the SDC, from the mean clock arrival; top routed: rf_in +125.6 ps, rf_out -25.1 ps, issue -196.1 ps, stall +43.8 ps, AXI out -87.9 ps, AXI in -9.3 ps | cluster_route1 |
| Modes: functional, 100 MHz scan shift, clock gating, synchronous reset | both modes constrained; 8 clock gates per tile and 68 in the top; synchronous resets | |
| Full scan, chains of at most 400 flops | tile: 5 chains of 368 and 372; top: 6 chains of 300 and 298; all 66 shifted end to end in simulation | cluster_route1 |
| Outline three times as wide as tall | 558.090 x 186.030 um, 3.000:1, around the tile of the third pass | tile_route3 |
| Tile utilization 52% | 52.9% placed (sized for the placed area), 56.1% after the tree and hold repair | tile_route3 |
| Channels between tiles at most 12 um | 8.10 um between tiles, 9.56 um between the halves | tile_route3 |
| South edge: operand and result buses in the register file's order | 6,144 data pins in order, 54 valid and tag pins at the west end | cluster_groute1 |
| West edge: issue, stall, AXI4-Lite, clocks, scan | 514 pins | cluster_groute1 |
| Tiles route on M1 to M5, the top to M7, M8 and M9 power only | tile: global route 66 overflow after the tree and its repair, detailed route not finished (30,613, 16,469, 16,500, 9,456, 7,381, 6,114, 5,361 violations after passes 0 to 6); second pass: 45,925 violations, its GDS with M4 and V4 spacing faults and 380 LVS shorts; top: global route 0 overflow, detailed route 9,311 violations after two passes on the old tile | tile_route3, tile_route2, cluster_route1 |
| Static IR drop within 3% per rail (1% tile, 2% top) | not measured | |
| SLVT at most 28% of cells per level | tile 4.0% after the tree; top 0% at synthesis | tile_route3 |
| About 330,000 cells: tile 26,000, top 15,000 | tile 22,620 at synthesis (13% under, at the largest `FWD_DEPTH` of 3) and 25,671 placed; top 14,659; cluster 286,099 at synthesis | tile_route3 |
| Six 256-bit ops per cycle (goal 5.99) | 6.00 in the workload run, no freeze | bench |
| Latency at most 3 cycles (add, logic, compare, min/max) and 4 (the rest) | 3 and 4 cycles, checked on every result by the bench | bench |
| Stall and broadcast arrival at each tile's pins, per corner, with slack | script written (`make signoff`), not yet run on routed databases | |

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
and ends in a summary that names every miss. It takes hours and runs outside CI.

The flow is in `flow/` under make: `make tile-place`, `tile-cts`, `tile-route`, `tile-final` (GDS),
`tile-views`, `tile-signoff`, and `tile-interim-views` (views from the tile's global route, for top runs
before the tile is routed); `make cluster-place`, `cluster-cts`, `cluster-groute`, `cluster-route`,
`cluster-final` (GDS), `cluster-signoff`; `make scan-shift` and `make xcheck` for the project's own
scan-shift and four-state checks. Each stage saves a database under `build/` and is redone only when the
content of its inputs changes. `build/` is never committed.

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
| `doc/` | specification (`plan.rst`), interface specification (`interface.rst`), design review table |
| `runs/` | the table of runs, run records and pictures |

## What is closed and what is open

Closed: the specification, interface specification and review table (R1 to R24); the reference model and
its vectors; the RTL at full size with `FWD_DEPTH` 3; the bench (all runs passing, now with a
register file model that has no same-cycle write-through and a trace of every legal bypass distance), with
coverage (245 of 245 lines, 89 of 89 branches) and mutants passing their bars; the floorplans, pins and
scan chains of both levels; the project's own scan-shift, four-state, floorplan, flat-timing, skew,
stall and broadcast, and SLVT scripts, each seen to fail on a bad input.

Known weaknesses of the bench: two mutants survive in CI's draw, both in fine-grain clock-gate enables
(`viu_issue.sv` line 150 stuck at 1, and `gate_en` inverted in a tile's enable decode). Each only changes
when a register group is clocked, which the ports cannot show (the gating run gives identical results
with gating off), and the proof that would set them aside did not finish. The counters' high halves are
checked only at zero, since no run reaches 2^32 events.

Open, each with its figure in `signoff/pending` or `runs/`:

- The tile's detailed route. Sized for its placed area, spread by the placer and with the count flags of
  R23, its global route after the tree fits (66 overflow, from 3,498; review table, R24), but its detailed
  route had not finished when this landed (30,613, 16,469, 16,500, 9,456, 7,381, 6,114, 5,361 violations after passes 0 to 6). The
  lane's middle still carries most of its east-west wiring on M2 and M4: the shifter's A register feeding
  the byte shuffle, its B register and the broadcast element. The tile's setup at global route is -190.5
  ps after repair there, on the broadcast element's long nets.
- The tile's clock on routed wire: its tree holds the registers within 14.4 ps on placement parasitics,
  but its views from global-route parasitics spread them by 78 ps, since the tree's nets share the
  crowded M4.
- The top's skew over both levels: on estimated parasitics at the tree stage 102.4 ps at SS and 49.0 ps
  at FF, against 100 ps; balanced at SS, the top's registers come 10 to 58 ps before the tiles' mean at FF.
- The top's detailed route (9,311 violations after two passes on the old tile) is not yet repeated with
  the spaced forwarding pins, and its timing on routed views of the tile is not yet measured.
- The top's GDS (merged with the tile's), the tile's routed views, IR drop, DRC and LVS, the whole
  sign-off runs of both levels from GDS, flat timing and skew on extracted parasitics, the per-corner stall
  and broadcast report, and `runs/signoff.csv` (`signoff run --record`).
- RTL freeze is not declared: the tile's RTL changed for routing in this round (R23).
