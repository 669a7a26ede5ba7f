# Athwart-VIU

Athwart-VIU is the 512-bit packed-integer execution cluster of a server core, built as an ASAP7 hard
macro for 900 MHz. Six 256-bit pipes in three pairs execute wrapping and saturating add and subtract,
compares, min and max, rounding average, logic and three-input logic, shifts and the in-lane byte
shuffle on 8- to 64-bit elements, with AVX-512 merge and zero masking and embedded broadcast. A pair
gangs its two pipes for one 512-bit op. The cluster is twelve copies of one hardened 128-bit tile
(`viu_tile`) under a top level (`viu_cluster`) that holds the issue registers, the mask registers k1
to k7, the writeback arbiter and an AXI4-Lite slave for mode bits and event counters.

![Routed tile of the closure pass: 272.592 x 22.950 um, one router fault left](runs/pictures/tile_route5_layout.png)

**Status: not signed off.** The closure pass rebuilt both levels around a tile sized for 52% once routed,
with its pins kept clear of the straps, minimum input budgets derived from the cluster, a designed
scan-enable tree at both levels, fed rails beside the tiles and a new clock trunk in the top. Both levels
went through a whole sign-off run from their GDS. The tile now passes DRC, LVS, IR drop, hold at every
corner and the project's own floorplan, scan-shift and SLVT checks, and misses on one router fault, setup by 22.4 ps (37.1 ps
on one path through the tile) and slew on 10 pins. The top misses on setup, hold at FF, slew at its tile
pins, routing, DRC and LVS; its IR drop now passes, and skew over both levels is within 100 ps at SS and
FF. Every miss stands in `signoff/pending` with its figure. The tile's figures come from the flow of
commit 562e59e and the top's from commit 6600e50, in runs tile_route5 and cluster_route3 (records in
`runs/`); the RTL is frozen at commit c178225.

## Targets against measured results

| Target (the specification's) | Measured | Run |
|---|---|---|
| Sign-off: SIGNOFF PASS at every level | not signed off; tile: SIGNOFF OPEN (routing, slack and electrical miss, each on its pending row); top: SIGNOFF FAIL (setup, hold, slew, routing, DRC, LVS and levels open; IR drop and clocks now pass, failing only on their pending rows, which are removed since) | tile_route5, cluster_route3 |
| Core clock 900 MHz, setup at SS with 5% OCV and 33 ps uncertainty | tile, sign-off: -22.4 ps (ctl_valid to a clock gate's enable), outputs -37.1 ps (fwd_high_in[0] through the count mux); top, sign-off on the tile's views: -159.3 ps (mask register write to the DS read register), outputs -69.1 ps (axi_awready); flat over both levels: -159.3 ps | tile_route5, cluster_route3 |
| Hold at every corner, 8 ps uncertainty | tile, sign-off: met at SS, TT and FF in both modes; top: -21.6 ps at FF (1,412 endpoints, register file to the tiles' operand pins), -9.3 ps at TT; flat: -25.6 ps at FF | tile_route5, cluster_route3 |
| Skew within 100 ps across tiles and top | flat on extracted parasitics over 24,862 registers: 85.5 ps at SS and 99.3 ps at FF | cluster_route3 |
| AXI4-Lite clock 450 MHz, divided from the core clock | clock gate on `aclk_en`, generated clock in the SDC | |
| Port budgets: register file 445 ps, issue and stall 610 ps, AXI 890 ps | in the SDC, from the mean clock arrival; the tile's minimum input delays are the cluster's shortest paths at FF | cluster_route3 |
| Modes: functional, 100 MHz scan shift, clock gating, synchronous reset | both modes constrained and timed at both levels and flat; 8 clock gates per tile and 68 in the top; synchronous resets | |
| Full scan, chains of at most 400 flops | tile: 5 chains, longest 385; top: 6 chains, longest 300; on the routed netlists all 66 chains shift end to end | tile_route5, cluster_route3 |
| Outline three times as wide as tall; die area goal at most 115,000 um² | 582.390 x 194.130 um, 3.000:1, 113,059 um² | cluster_route3 |
| Tile utilization 52% | 51.4% of the core after routing (the tile is sized for the routed area) | tile_route5 |
| Channels between tiles at most 12 um | 8.10 um between tiles, 8.21 um between the halves | cluster_route3 |
| South edge: operand and result buses in the register file's order | 6,144 data pins in order, 54 valid and tag pins at the west end | cluster_route3 |
| West edge: issue, stall, AXI4-Lite, clocks, scan | 514 pins | cluster_route3 |
| Tiles route on M1 to M5, the top to M7, M8 and M9 power only | tile: 1 router fault (M3 spacing to a VSS strap), DRC and LVS clean; top: 2,310 router faults after two passes (V4 cut spacing 473, M2 1,124), DRC 366 markers in 12 rules on 236 of 1,180 windows (V4 cut spacing 109, M6 width 78), LVS 124 shorts | tile_route5, cluster_route3 |
| Static IR drop within 3% per rail (1% tile, 2% top) | tile 0.22%; top VDD 1.02% and VSS 0.91% (VSS 53.7% in the fourth pass, on rails that had no feed) | tile_route5, cluster_route3 |
| SLVT at most 28% of cells per level | tile 6.4%, top 0.0% (routed) | tile_route5 |
| About 330,000 cells: tile 26,000, top 15,000 | tile 22,982 at synthesis (12% under, at the largest `FWD_DEPTH` of 3) and 27,573 routed; cluster 286,099 at synthesis | tile_route5 |
| Six 256-bit ops per cycle (goal 5.99) | 6.00 in the workload run, no freeze | bench |
| Latency at most 3 cycles (add, logic, compare, min/max) and 4 (the rest) | 3 and 4 cycles, checked on every result by the bench | bench |
| Stall and broadcast arrival at each tile's pins, per corner, with slack | flat on extracted parasitics: broadcast setup -113.1 ps at SS at `u_tile_p1_l1`, +303.6 ps at FF, worst hold +47.3 ps at FF; the report of the R25 databases is in `doc/stall_broadcast.rst` | cluster_route3 |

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
needs more memory than the machine's 47 GB: the command's own process reached 45 GB in the fourth pass
and was stopped twice by the kernel, so `make signoff` must run with nothing beside it and with about 64
GB of swap space added (`fallocate`, `mkswap`, `swapon`). With that it completed in 84 minutes in the
fourth pass. In the closure pass the whole run took 82 minutes, its own process stayed under 12 GB and
no swap was used, with the tile's run and the flat sessions beside it (machine total 29.7 GB at most).

`make handoff`, after `make signoff`, writes the cluster's views for core integration into
`build/handoff` (merged GDS, LEF abstract, Liberty at SS and FF, netlists, SPEF, the SDC of each mode,
and the stall and broadcast report) and reads each one back; `doc/integration.rst` describes them.

The flow is in `flow/` under make: `make tile-place`, `tile-cts`, `tile-route` (detailed route and the
ECO stage of threshold swaps), `tile-final` (GDS), `tile-views`, `tile-signoff`, and `tile-interim-views`
(views from the tile's global route, for top runs before the tile is routed); `make cluster-place`,
`cluster-cts`, `cluster-groute`, `cluster-route` (after hold repair at FF on global-route parasitics),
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
| `doc/` | specification (`plan.rst`), interface specification (`interface.rst`), design review table, integration notes (`integration.rst`) and the stall and broadcast report (`stall_broadcast.rst`, generated) |
| `runs/` | the table of runs, run records and pictures |

## What is closed and what is open

Closed: the specification, interface specification and review table (R1 to R25); the reference model and
its vectors; the RTL at full size with `FWD_DEPTH` 3, frozen; the bench (all runs passing, with a register
file model that has no same-cycle write-through and a trace of every legal bypass distance), with
coverage and mutants passing their bars; the floorplans, pins and scan chains of both levels; whole
sign-off runs of both levels from their GDS, and `runs/signoff.csv` from them; the tile's DRC, LVS, IR
drop, hold at every corner, utilization (51.4% routed) and scan-enable slew; the top's IR drop (its rails
beside the tiles are now fed, and its power-grid stage stops on an unfed rail); skew over both levels
within 100 ps at SS and FF; the project's own scan-shift, four-state, floorplan, flat-timing, skew, stall
and broadcast, and SLVT scripts, each seen to fail on a bad input. The scan-shift simulation's miss on the
top's chain 2 was a race between zero-delay clock trees, and flat timing now times every register in the
shift mode and annotates every loaded driver (records own_checks2 and cluster_power_grid).

Known weaknesses of the bench: mutants in fine-grain clock-gate enables survive (in CI's draw `viu_issue.sv`
line 150 stuck at 1 and `gate_en` inverted in a tile's enable decode; in the tile's whole run `gate_en`
inverted or stuck in the same decode, and R1's valid bit set at reset). Each only changes when a register
group is clocked, which the ports cannot show (the gating run gives identical results with gating off),
and the proof that would set them aside did not finish. The counters' high halves are checked only at
zero, since no run reaches 2^32 events. The two copies of the broadcast element (R25) always carry the
same value in the cluster, so the bench cannot tell them apart. Each tile holds 65 inverters that drive
nothing (`u_operand.g_slice[*].far_b[*]`, loadless after synthesis).

Open, each with its figure in `signoff/pending` or `runs/`:

- The tile: one router fault (M3 spacing between a signal and a VSS strap), which a reroute of that net
  alone left in place; setup -22.4 ps and -37.1 ps on one path through the tile after the ECO of
  threshold swaps; 10 pins from 320 to 346 ps of slew.
- The top's setup (-159.3 ps, the mask registers' DS read register behind an unbuffered 293 ps wire) and
  outputs (-69.1 ps), hold at FF (-21.6 ps on the register file's operands into the tiles, against the
  routed tile's model), and slew: the tiles' models carry no slew limit, so the top was laid out without
  one at the tile pins (1,982 pins over 320 ps at SS, the tiles' scan inputs the worst). The cluster's
  SDC now sets the limit on the design, after this pass's layout.
- The top's routing (2,310 faults after two passes; the forwarding pairs still give 473 V4 faults in the
  pair channels), DRC and LVS of its merged GDS.
- The stall and broadcast arrival: the broadcast element reaches the lane-1 tiles with -113.1 ps at SS.
- `make signoff` was not run end to end from a clean checkout: its steps ran one at a time on the
  databases of this pass, and `make handoff` ran on the R25 databases only, so `doc/integration.rst`
  and `doc/stall_broadcast.rst` still describe the R25 layout (562.950 x 187.650 um).

RTL freeze: declared at commit c178225, with R25. From that commit on, an RTL change needs a reason
from a report, a review or a failing test, written in its commit and its run record.
