# Athwart-VIU

Athwart-VIU is the 512-bit packed-integer execution cluster of a server core, built as an ASAP7 hard
macro for 900 MHz. Six 256-bit pipes in three pairs execute wrapping and saturating add and subtract,
compares, min and max, rounding average, logic and three-input logic, shifts and the in-lane byte
shuffle on 8- to 64-bit elements, with AVX-512 merge and zero masking and embedded broadcast. A pair
gangs its two pipes for one 512-bit op. The cluster is twelve copies of one hardened 128-bit tile
(`viu_tile`) under a top level (`viu_cluster`) that holds the issue registers, the mask registers k1
to k7, the writeback arbiter and an AXI4-Lite slave for mode bits and event counters.

![Routed top level: the register-file buses on M7 over the twelve tiles, the M8 and M9 grid, and the west strip with the top's logic](runs/pictures/cluster_route2_layout.png)

**Status: not signed off.** Both levels have been through a whole sign-off run from their GDS: the tile
of the fourth pass, whose detailed route was capped at five passes and left 7,381 violations, and the
top laid out around it. Both runs gave SIGNOFF FAIL, and every miss stands in `signoff/pending` with its
figure. The tile's faults lie in the middle of the lane, where its east-west wiring fills M2 and M4.
Bringing the broadcast element to both halves of the tile (review table, R25) took that tile's route from
7,381 violations after five passes to 51 after twenty. The RTL is frozen with R25 (see the end of this
file). Figures of the fourth pass come from the RTL and flow of commit e2f4ba6 and those of R25 from the
RTL and flow merged in commit c178225, each in the run named beside it (records in `runs/`).

## Targets against measured results

| Target (the specification's) | Measured | Run |
|---|---|---|
| Sign-off: SIGNOFF PASS at every level | not signed off; tile and top: SIGNOFF FAIL in whole runs from GDS, the misses in `signoff/pending`; tile of R25: SIGNOFF FAIL on routing, DRC, LVS, slack and slew only, in a run from a second checkout | tile_route4, cluster_route2 |
| Core clock 900 MHz, setup at SS with 5% OCV and 33 ps uncertainty | tile, sign-off on the routed fourth pass: -201.4 ps (control inputs into the control registers); top, sign-off on the tile's views: -175.2 ps (mask register write to read), outputs -98.9 ps; flat over both levels: -253.9 ps; tile of R25, sign-off: -201.8 ps (ctl_upper to the upper half's element register) | tile_route4, cluster_route2 |
| Hold at FF, 8 ps uncertainty | tile, sign-off: -5.8 ps (14 endpoints); top, sign-off: -69.0 ps (2,008 endpoints, the top's own registers); flat: -69.0 ps; tile of R25, sign-off: -1.4 ps | tile_route4, cluster_route2 |
| Skew within 100 ps across tiles and top | flat on extracted parasitics over 24,094 registers: 130.8 ps at SS and 135.9 ps at FF (missed); inside the routed tile 71.7 ps at SS; sign-off's port check on the tile: 14.8 ps from the mean | cluster_route2, tile_route4 |
| AXI4-Lite clock 450 MHz, divided from the core clock | clock gate on `aclk_en`, generated clock in the SDC | |
| Port budgets: register file 445 ps, issue and stall 610 ps, AXI 890 ps | in the SDC, from the mean clock arrival; top routed, in the flow: rf_in +131.3 ps, rf_out -95.0 ps, issue -66.0 ps, stall +108.5 ps, AXI out -67.9 ps, AXI in +49.6 ps | cluster_route2 |
| Modes: functional, 100 MHz scan shift, clock gating, synchronous reset | both modes constrained; 8 clock gates per tile and 68 in the top; synchronous resets | |
| Full scan, chains of at most 400 flops | tile: 5 chains of 370 and 372; top: 6 chains of 300 and 298; on the routed netlists 65 of 66 chains shift end to end, and the top's chain 2 returns 44 of 105 bits wrong | cluster_route2 |
| Outline three times as wide as tall | 558.090 x 186.030 um, 3.000:1, around the fourth-pass tile; 562.950 x 187.650 um around the tile of R25 | tile_route4 |
| Tile utilization 52% | 52.9% placed (sized for the placed area), 56.8% on the routed tile (missed by the floorplan check) | tile_route4 |
| Channels between tiles at most 12 um | 8.10 um between tiles, 9.56 um between the halves (7.13 um around the tile of R25) | tile_route4 |
| South edge: operand and result buses in the register file's order | 6,144 data pins in order, 54 valid and tag pins at the west end | cluster_route2 |
| West edge: issue, stall, AXI4-Lite, clocks, scan | 514 pins | cluster_groute1 |
| Tiles route on M1 to M5, the top to M7, M8 and M9 power only | tile: 7,381 router violations after five passes, 468 deck markers in 8 rules, 301 LVS shorts; tile of R25: 51 router violations after twenty passes, 12 deck markers in 2 rules, 8 LVS shorts; top: 8,826 after two passes, 5,942 of them M5 spacing to its own obstructions; with the clearance fixed, around the tile of R25: 3,638 (M5 spacing 169, V4 cut spacing 938) | tile_route4, cluster_route2 |
| Static IR drop within 3% per rail (1% tile, 2% top) | tile 0.25% (VSS) and 0.20% (VDD); top: VSS 53.7% at one cell in a pair channel (missed, cause not found), VDD 1.02% | tile_route4, cluster_route2 |
| SLVT at most 28% of cells per level | tile 8.2%, top 0.0% (routed) | tile_route4 |
| About 330,000 cells: tile 26,000, top 15,000 | tile 22,620 at synthesis (13% under, at the largest `FWD_DEPTH` of 3; 22,982 with R25) and 27,088 routed; top 26,767 placed with its hold buffers; cluster 286,099 at synthesis | tile_route4 |
| Six 256-bit ops per cycle (goal 5.99) | 6.00 in the workload run, no freeze | bench |
| Latency at most 3 cycles (add, logic, compare, min/max) and 4 (the rest) | 3 and 4 cycles, checked on every result by the bench | bench |
| Stall and broadcast arrival at each tile's pins, per corner, with slack | flat on extracted parasitics: broadcast setup -92.6 ps and the freeze -53.0 ps at SS at the lane-1 tiles, setup +367.8 ps and hold +75.6 ps at FF (`build/signoff/flat/*/stall_broadcast.txt`) | cluster_route2 |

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
and ends in a summary that names every miss. It takes hours and runs outside CI. The top's whole run
needs more memory than 47 GB (the command's own process reached 45 GB and was stopped twice), so it ran
with swap space added.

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

Closed: the specification, interface specification and review table (R1 to R25); the reference model and
its vectors; the RTL at full size with `FWD_DEPTH` 3, now frozen; the bench (all runs passing, with a
register file model that has no same-cycle write-through and a trace of every legal bypass distance), with
coverage (245 of 245 lines, 89 of 89 branches in the last full count) and mutants passing their bars; the
floorplans, pins and scan chains of both levels; a first whole sign-off run of each level from its GDS;
`runs/signoff.csv`; the project's own scan-shift, four-state, floorplan, flat-timing, skew, stall and
broadcast, and SLVT scripts, each seen to fail on a bad input, all run on the routed databases of the
fourth pass.

Known weaknesses of the bench: mutants in fine-grain clock-gate enables survive (in CI's draw `viu_issue.sv`
line 150 stuck at 1 and `gate_en` inverted in a tile's enable decode; in the tile's whole run `gate_en`
inverted or stuck in the same decode, and R1's valid bit set at reset). Each only changes when a register
group is clocked, which the ports cannot show (the gating run gives identical results with gating off),
and the proof that would set them aside did not finish. The counters' high halves are checked only at
zero, since no run reaches 2^32 events. The two copies of the broadcast element (R25) always carry the
same value in the cluster, so the bench cannot tell them apart.

Open, each with its figure in `signoff/pending` or `runs/`:

- The tile's detailed route. The fourth-pass tile ended at 7,381 violations, and its GDS shows them
  (468 deck markers, 301 LVS shorts). The tile of R25 ended at 51 violations after twenty passes, and a
  repair round that rerouted the 54 nets named in them stopped with DRT-1231 (a pin without an access
  point). That tile's whole run, from a second checkout, leaves routing, DRC (12 markers), LVS (8
  shorts), slack and slew open, and the top has been routed around it for two passes only, with no
  sign-off run.
- Timing. The routed tile misses setup by 201.4 ps at SS on control inputs and hold by 5.8 ps at FF; the
  top misses setup by 175.2 ps and hold by 69.0 ps at FF on its own registers; flat over both levels,
  -253.9 ps and -69.0 ps.
- Skew over both levels: 130.8 ps at SS and 135.9 ps at FF, flat on extracted parasitics, against 100 ps.
- The top's IR drop on VSS (53.7% at one cell in a pair channel), the top's routing (8,826 violations;
  with the fix for its 5,942 M5 faults, 3,638 around the tile of R25), DRC, LVS, clock slew in the top,
  and slew on `scan_en` in both levels.
- The scan shift of the top's chain 2 on the routed netlist, and flat timing of the shift mode, where
  OpenSTA passes no clock edge through a clock gate whose test enable is held at 1 (24,009 registers
  without a clock), and 1,041 drivers without parasitics in the flat session.
- The tile's utilization after routing (56.8% against 52%).

RTL freeze: declared at commit c178225, with R25. From that commit on, an RTL change needs a reason
from a report, a review or a failing test, written in its commit and its run record.
