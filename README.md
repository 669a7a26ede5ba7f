# Athwart-VIU

Athwart-VIU is the 512-bit packed-integer execution cluster of a server core, built as an ASAP7 hard
macro for 900 MHz. Six 256-bit pipes in three pairs execute wrapping and saturating add and subtract,
compares, min and max, rounding average, logic and three-input logic, shifts and the in-lane byte
shuffle on 8- to 64-bit elements, with AVX-512 merge and zero masking and embedded broadcast. A pair
gangs its two pipes for one 512-bit op. The cluster is twelve copies of one hardened 128-bit tile
(`viu_tile`) under a top level (`viu_cluster`) that holds the issue registers, the mask registers k1
to k7, the writeback arbiter and an AXI4-Lite slave for mode bits and event counters.

![Placed top level: twelve tiles (outlined), the top's registers (brown) and repeaters (grey)](runs/pictures/cluster_place.png)

**Status: not signed off.** The RTL, the bench and the tile's trial placement are done; neither level
routes yet. The figures below come from the runs named beside them (records in `runs/`), made on the RTL
and flow of commit 03508d4, except the tile's placement and clock-tree figures, which were made just
before the shifter change of commit a5cd785 (that change's own trial is in the tile's routing record).

## Targets against measured results

| Target (the specification's) | Measured | Run |
|---|---|---|
| Sign-off: SIGNOFF PASS at every level | tile: SIGNOFF FAIL, 23 items pending (no routed database); top: not run whole | tile_route1 |
| Core clock 900 MHz, setup at SS with 5% OCV and 33 ps uncertainty | tile placed: -10.4 ps; tile after the clock tree: -36.5 ps; top placed with an ideal clock: -193 ps (tiles' scan outputs to the ports); top after its first global route: -984 ps | tile_trial, tile_route1, cluster_groute1, cluster_groute2 |
| Hold at FF, 8 ps uncertainty | tile placed: +4.8 ps; tile after the clock tree and hold repair: -9.5 ps (two shift-count inputs) | tile_trial, tile_route1 |
| Skew within 100 ps across tiles and top | tile's own tree: 76 ps at SS, 56 ps at FF; the top's tree is not built | tile_route1 |
| AXI4-Lite clock 450 MHz, divided from the core clock | clock gate on `aclk_en`, generated clock in the SDC | |
| Port budgets: register file 445 ps, issue and stall 610 ps, AXI 890 ps | in the SDC, from the mean clock arrival; not closed at the top | cluster_groute1 |
| Modes: functional, 100 MHz scan shift, clock gating, synchronous reset | both modes constrained; 8 clock gates per tile and 68 in the top; synchronous resets | |
| Full scan, chains of at most 400 flops in each tile | tile: 5 chains of at most 381 flops, shifted end to end in simulation; the top's 1,798 flops are not yet scan flops | tile_trial |
| Outline three times as wide as tall | 519.210 x 173.070 um, 3.000:1 | cluster_groute1 |
| Tile utilization 52% | floorplan sized for 52% of the synthesized area; 61% after placement repair | tile_trial |
| Channels between tiles at most 12 um | 8.10 um between tiles, 7.99 um between the halves | cluster_groute1 |
| South edge: operand and result buses in the register file's order | 6,144 data pins in order, 54 valid and tag pins at the west end | cluster_groute1 |
| West edge: issue, stall, AXI4-Lite, clocks, scan | 514 pins | cluster_groute1 |
| Tiles route on M1 to M5, the top to M7, M8 and M9 power only | tile global route overflows by 26,719 (M2 and M4), 6,893 with the in-place shifter; top global route overflows by 66,893 (M6 63,933) at first, 37,805 at the start of the second round, not converged | tile_route1, cluster_groute1 |
| Static IR drop within 3% per rail (1% tile, 2% top) | not measured | |
| SLVT at most 28% of cells per level | tile 4.5% after the clock tree; top 0% at synthesis | tile_route1 |
| About 330,000 cells: tile 26,000, top 15,000 | tile 25,879 at `FWD_DEPTH` 3, top 14,659, cluster 325,207 at synthesis | tile_route1 |
| Six 256-bit ops per cycle (goal 5.99) | 6.00 in the workload run, no freeze | bench |
| Latency at most 3 cycles (add, logic, compare, min/max) and 4 (the rest) | 3 and 4 cycles, checked on every result by the bench | bench |
| Stall and broadcast arrival at each tile's pins, per corner, with slack | not yet reported | |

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

The flow is in `flow/` under make: `make tile-place`, `tile-cts`, `tile-route`, `tile-final` (GDS),
`tile-views`, `tile-signoff`; `make cluster-place`, `cluster-groute`; `make scan-shift` and `make xcheck`
for the project's own scan-shift and four-state checks. Each stage saves a database under `build/` and is
redone only when the content of its inputs changes. `build/` is never committed.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`viu_pkg.sv` holds the sizes and encodings) |
| `model/` | Python reference model, cycle model and the generator of the bench's vectors |
| `tests/` | generated vectors (`cases/`), the four-state bench (`xcheck/`), deliberate faults for the project's own checks (`faults/`) |
| `tb/` | self-checking testbench of `viu_cluster` |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, pins, power grid, scan, placement, clock tree, routing, GDS and view scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift) and layout pictures |
| `doc/` | specification (`plan.rst`), interface specification (`interface.rst`), design review table |
| `runs/` | the table of runs, run records and pictures |

## What is closed and what is open

Closed: the specification, interface specification and review table; the reference model and its
vectors; the RTL at full size with `FWD_DEPTH` 3; the bench (twelve runs, all passing), with coverage and
mutants passing their bars; the tile's trial placement within the trial bar (-10.4 ps against -55 ps,
-9.1 ps with the in-place shifter); the top's floorplan, pins and one global route on the designed
floorplan; the project's own scan-shift and four-state checks.

Known weaknesses of the bench: two mutants survive in CI's draw, both in fine-grain clock-gate enables
(`viu_issue.sv` line 150 stuck at 1, and `gate_en` inverted in a tile's enable decode). Each only changes
when a register group is clocked, which the ports cannot show (the gating run gives identical results
with gating off), and the proof that would set them aside did not finish. The counters' high halves are
checked only at zero, since no run reaches 2^32 events.

Open, each with its figure in `signoff/pending` or `runs/`:

- The tile does not route: about 907 east-west nets cross its middle against about 880 tracks on M2
  and M4. The shifter's lane reversal is the main cause (review table, R19); a shifter that shifts in
  place brings a trial global route from 22,307 to 4,867 overflow, and the rest lies at the middles of
  the 64-bit elements.
- The top's global route does not converge: after M6 over the tiles was freed (R20), 37,805 overflow remains
  in the pair channels beside the tiles' control pins. The top's clock trunk script (`make cluster-cts`)
  is written; its first run stopped at CTS-0056, a name among its `-clk_nets` that the tree builder
  does not find.
- The top's scan chains, routing of both levels, GDS, IR drop, DRC and LVS, the
  whole sign-off run of the top, flat timing across the hierarchy, and the per-corner report of the
  stall and broadcast arrivals at the tiles' pins.
- The hold misses of the tile's shift-count inputs after the tree, which leave a window of about 1 ps
  between their setup and hold budgets.
- RTL freeze is not declared.
