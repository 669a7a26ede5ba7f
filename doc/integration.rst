=============================
Athwart-VIU integration notes
=============================

``viu_cluster`` is the 512-bit packed-integer execution cluster of one core, delivered as a hard macro in
the ASAP7 kit. It holds twelve copies of the hardened 128-bit tile (``viu_tile``, placed as
``u_tile_pP_lL`` for pipe P and lane L) under a top level with the issue registers, the mask registers,
the writeback arbiter and an AXI4-Lite slave. The register file abuts its south edge, and the scheduler,
the AXI4-Lite master, the clocks, the resets and scan reach it on the west edge. Everything runs on the
core clock at 900 MHz, except the AXI4-Lite slave, which is clocked on every other core edge.

The cluster is not signed off. The views below come from the release run release2 (``make signoff``
at commit 35ece5f, on the stage databases of release1, which rebuilt both levels from the RTL in a
clean checkout of commit ce989ab), and the misses that stand are listed at the end. Figures name the run
that made them (records in ``runs/``); release1 rebuilt the tile of the closure pass to the same figures
as tile_route5, and release2 kept that tile, so figures of the tile's internals that name tile_route5
hold for it unchanged. Against release1, release2 repairs the top's hold on the routed database and
routes again the one net that touched a tile's own metal.

``make handoff`` ran last on the databases of release run 8, both levels built from the RTL by ``make
signoff`` on this machine (runs/release8.rst). Its abstract (6,714 pins), GDS and model checks passed
(the model check found no port outside its 1 ps tolerance at SS and FF, and rejected a damaged arc), and the document
Stall and broadcast arrivals, the table under Stall and broadcast below and the table of known misses
come from it. Other figures of these notes are release2's where they say so.

Outline and pins
================

The macro is 582.390 x 194.130 um, with its origin at the lower left corner, and it is placed unrotated
and unmirrored, since the south edge's pin order is the register file's. Signal pins are 0.240 um deep.
Obstructions cover the whole outline on M1 to M7, and M8 and M9 hold only the supply straps.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 56

   * - Pins
     - Layer
     - Count
     - Place
   * - ``rf_pP_opa``, ``opb``, ``opc``, ``res``
     - M7
     - 6,144
     - South edge, x = 24.5 to 577.2 um, by bit in the register file's order
   * - ``rf_pP_res_valid``, ``rf_pP_res_tag``
     - M7
     - 54
     - South edge, x = 0.98 to 21.33 um, under the west strip, 0.384 um apart
   * - issue, stall, AXI4-Lite, clocks, resets, scan
     - M4
     - 514
     - West edge, y = 1.0 to 188.8 um
   * - ``VDD``, ``VSS``
     - M8, M9
     - 2
     - Straps over the whole die (see Power)

The abstract that ``make handoff`` wrote on release2 holds 6,714 pins: 6,198 on
the south edge, 514 on the west edge and the two supplies. Positions in these notes are pin centres.

On the south edge, bit b of a 256-bit bus belongs to lane b / 128, so bits 0 to 127 stand under the
lane-0 tiles (x below 297 um) and bits 128 to 255 under the lane-1 tiles (x from 305 um). At each bit the
24 pins follow in pipe order, ``opa``, ``opb``, ``opc`` and ``res`` of pipe 0 first, one M7 track
(0.064 um) apart, and a bit column is about 2.13 um wide. For example, ``rf_p0_opa[0]`` is centred at
x = 24.528 um, ``rf_p5_res[0]`` at x = 26.000 um and ``rf_p0_opa[1]`` at x = 26.640 um. The valid and tag
pins follow in pipe order as well, ``rf_pP_res_valid`` and then ``rf_pP_res_tag[0]`` to ``[7]``.

The west edge holds the clock at the middle and every other pin on the side of the clock where the
tiles that it serves are placed. Below the clock the pins are 0.432 um apart, above it 0.288 um.

.. list-table::
   :header-rows: 1
   :widths: 24 50

   * - y (um)
     - Pins, from south to north
   * - 1.0 to 87.4
     - for pipes 0, 1 and 2 in turn: ``iss_pP_*`` (45 pins), the ten ``scan_in_tile`` and ten
       ``scan_out_tile`` pins of the pipe's two tiles, then ``scan_in_top[P]`` and ``scan_out_top[P]``
   * - 87.9 to 88.7
     - ``rst_n``, ``aclk_en``, ``scan_en``
   * - 99.084
     - ``clk``
   * - 100.1 to 100.4
     - ``axi_aresetn``, ``iss_stall``
   * - 100.7 to 158.3
     - pipes 3, 4 and 5, in the order of the lower pipes
   * - 158.6 to 188.8
     - the AXI4-Lite channels (106 pins)

Clocks
======

``clk`` is the core clock (SDC clock ``core_clk``), 1.111 ns in the functional mode and 10 ns in scan
shift. One clock gate at the root of the tree, in the west strip, makes ``axi_clk`` from it with
``aclk_en`` as the enable, so ``axi_clk`` rises at the core edges that end a cycle in which ``aclk_en``
is high. The core's clock controller drives ``aclk_en`` high in every other cycle, which makes
``axi_clk`` a 2.222 ns clock that is high for one core high phase. The AXI4-Lite master must be clocked
from ``clk`` with the same enable, so that both sides take the same core edges as AXI edges. The AXI
ports are timed against ``axi_clk`` in the cluster's SDC.

The timing models cannot hold a clock made inside the macro, so in the models every AXI port is timed
against ``clk``, through the same gate and tree. In the core's timing the AXI ports therefore need a
multicycle of two core cycles for setup, and one for hold, against ``clk``. Without it the AXI paths
are timed against one core cycle, which is pessimistic by a whole cycle. Note that ``axi_awready``,
``axi_wready`` and ``axi_arready`` follow the valid and address inputs through logic, and the models
carry these combinational arcs.

The clock insertion delay inside the macro, from ``clk`` to the registers, is given by the models'
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk``: for the rising edge 623.2 to
728.0 ps at SS and 364.2 to 467.4 ps at FF, at nominal delay (make handoff on release2, as on release1). Every arc of the models is counted from the clock edge at the ``clk`` pin, so the
insertion delay is already in them.

Resets
======

Both resets are synchronous and active low, and each is registered at the west edge. That register is
the domain's internal reset, so a reset starts and ends one cycle of its own clock after its pin.
``axi_aresetn`` is sampled only at AXI edges and must be low across one of them at least. The interface
specification (section Resets) gives the cycle-by-cycle behaviour.

.. list-table::
   :header-rows: 1
   :widths: 16 60

   * - Reset alone
     - What it does
   * - ``rst_n``
     - Clears the pipelines, the freeze, k1 to k7, the counters and COUNTER_CTRL. ``iss_stall`` is high
       and every ``rf_pP_res_valid`` low while the internal reset is asserted. Every op accepted before
       the reset whose result was not out is lost. The AXI slave keeps serving MODE, STATUS and the
       counter high shadows, and holds accesses to COUNTER_CTRL and COUNTER_LO until the reset ends.
   * - ``axi_aresetn``
     - Clears the slave's pending responses and read data, MODE (to 0x3) and the high shadows, and holds
       every AXI ready and valid output low. The pipes, mask registers and counters run on.

An op presented in the first cycle after the internal core reset ends is accepted, and an AXI transfer
is accepted at the first AXI edge after the internal AXI reset ends.

Scan
====

Every register is scanned, on 66 chains that each have their own ports. In shift mode ``scan_en`` is
high and ``clk`` runs at 100 MHz. ``scan_en`` then opens every clock gate, including the AXI clock's, so
every register shifts on ``clk``. In the functional mode ``scan_en`` must be held low.

.. list-table::
   :header-rows: 1
   :widths: 22 14 40

   * - Chains
     - Length (flops)
     - Ports
   * - 5 in each tile, 60 in all
     - 385 (four) and 382 (one)
     - chain c of ``u_tile_pP_lL`` on bit (2P + L) x 5 + c of ``scan_in_tile`` and ``scan_out_tile``
   * - 6 in the top
     - 300 (five) and 298 (one)
     - ``scan_in_top[k]``, ``scan_out_top[k]``

The lengths are those of release2 (as of tile_route5 and cluster_route4), on whose routed netlists the project's
scan-shift simulation shifts all 66 chains end to end. Every scan port has a budget of 4 ns of the 10 ns
shift period. ``scan_out_tile`` is timed in the shift mode only, because a tile's last flop can stand
568 um from the west edge (chain 4 of a lane-1 tile, in cluster_route4). The setup of ``scan_in_tile``
is also timed in the shift mode only, because the flops take their scan inputs only while ``scan_en``
is high.

Power
=====

``VDD`` and ``VSS`` are pins on the top's M8 and M9 straps. On M9 each net has 29 vertical straps,
1.6 um wide and 20 um apart, ``VDD`` at x = 5.8 + 20k um and ``VSS`` at x = 3.2 + 20k um (k = 0 to
28). On M8 each net has 25 horizontal straps across the die, all 0.6 um wide: three over every row of
tiles and one over every channel and edge strip. The core's grid is expected to land on the M9 straps
at least every 40 um along each strap, as the cluster's IR-drop analysis assumes (feed points at
y = 17.065, 57.065, 97.065, 137.065 and 177.065 um on every strap, 145 for each net).

The static IR-drop limit of 3% per rail belongs to the cluster as a whole, counted from the feed points,
and is shared out as 1% inside each tile and 2% in the top. The drop of the core's grid down to the
feed points adds to it and is not part of the cluster's share.

.. list-table::
   :header-rows: 1
   :widths: 34 20 20 16

   * - Figure
     - Budget
     - Measured
     - Run
   * - IR drop inside a tile
     - 1%
     - VSS 0.22%, VDD 0.19%
     - tile_route5
   * - IR drop in the top
     - 2%
     - VDD 1.14%, VSS 1.05%
     - cluster_route4
   * - Power at TT, workload activity
     -
     - 133.4 mW, 108.2 mW of it in the tiles (each counted at the 9.018 mW of the tile's own run)
     - cluster_route4, tile_route5
   * - Mean supply current at 0.7 V
     -
     - about 191 mA per rail, from that power
     - cluster_route4

Port budgets
============

Each budget is the part of the period used outside the macro, counted from the mean clock arrival at
the cluster's registers, with 33 ps of setup and 8 ps of hold uncertainty. The SDC drives every input
from a BUFx4 and loads every output with 4 fF, ``iss_stall`` with 10 fF, and it sets the kit's
320 ps slew limit on the whole design.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14

   * - Ports
     - Clock
     - Budget
   * - ``rf_*`` operands in, results out
     - ``core_clk``
     - 445 ps
   * - ``iss_*`` issue in, ``iss_stall`` out
     - ``core_clk``
     - 610 ps
   * - ``axi_*``
     - ``axi_clk``
     - 890 ps
   * - ``aclk_en``, ``rst_n``, ``scan_en``, ``scan_in_*``, ``scan_out_top``
     - ``core_clk``
     - 610 ps
   * - every port but ``axi_*`` in scan shift
     - ``core_clk``
     - 4 ns
   * - ``axi_*`` in scan shift
     - ``axi_clk``, the AXI gate's output, which the scan enable holds open, so at ``core_clk``'s 10 ns
     - 4 ns

Views and their corners
=======================

``make handoff`` builds every view from the final databases of both levels (``6_final``, after each
level's ECO) into ``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 30 50

   * - File
     - Contents
   * - ``viu_cluster.gds``
     - the cluster's GDS with the tile's own GDS in all twelve tiles
   * - ``viu_cluster.lef``
     - abstract: pins, supply straps, obstructions on M1 to M7
   * - ``viu_cluster_SS.lib``, ``viu_cluster_FF.lib``
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - ``viu_cluster.v``, ``viu_tile.v``
     - netlists of both levels, without taps and fill
   * - ``viu_cluster_SS.spef``, ``viu_tile_SS.spef`` and the same at FF
     - extracted parasitics of both levels
   * - ``viu_cluster.func.sdc``, ``viu_cluster.shift.sdc``
     - the constraints of each mode

The model check's figures below come from ``make handoff`` on release2. The figures of the input
edges, the derates and the results' hold margins in the next four paragraphs come from the flat sessions
of ``make handoff`` on tile_route5 and cluster_route4, and were not measured again on release1 or
release2.

Each timing model is written by OpenSTA in a flat session of its own, with only its corner loaded: the
tile's netlist in all twelve tiles and the SPEF of both levels. A model built over the tile's own timing
model would be optimistic, because the tile's input constraints are scalars, taken with a sharp edge at
the pin. The upper pipes' operands do not arrive that way. In a flat session at SS with the same
netlists, SPEF and SDC as those of ``make handoff`` (its own sessions write no path reports), the
cluster's input buffer of ``rf_p5_opb[108]`` drives 24.3 fF into a buffer that drives another 33.3 fF, so the operand reaches the
pin of ``u_tile_p5_l0`` with a 265 ps edge, and the tile's first cell, a hold buffer, then takes 162 ps.
The same hold buffer in ``u_tile_p0_l0``, behind ``rf_p0_opb[108]``, sees an 18 ps edge and takes
105 ps. On the R25 databases (tile_route4 and cluster_route2) a model over the tile's model let the
operands of pipe 5 arrive up to 166 ps later than the flat timing allows. That comparison was not
repeated on the current databases.

The models are at nominal delay. write_timing_model leaves out the 5% OCV derates of the SDC, and the
models carry no clock uncertainty and no input drivers, so the core's timing applies its own derates,
uncertainty and drivers. With the derates the flat slacks fall by up to 86.9 ps for setup
(``rf_p5_opb[108]``) and 137.5 ps for hold (``axi_wvalid``) at SS, and by up to 56.7 ps
(``rf_p5_opb[108]``) and 110.3 ps (``axi_wvalid``) at FF.

A Liberty arc has one delay for each edge, so a model's clock to output arcs give the late delay for
hold as well. At SS the flat timing with the derates brings the earliest result to ``rf_pP_res`` up to
255.4 ps before the model's arc, and to ``rf_pP_res_valid`` and ``rf_pP_res_tag`` up to 290.4 ps before
it. At FF the same figures are 161.1 ps and 133.5 ps. The core's hold checks behind the result pins
therefore need that much more margin than the models show. ``VDD`` and ``VSS`` are not pins of the
models.

The models must be timed with a propagated clock, as after the core's clock tree. With an ideal clock
OpenSTA takes the models' clock tree path out of every arc, which puts the macro's registers at zero
insertion delay.

The kit has one extraction model, so the SS and FF SPEF of each level are the same extraction. The SDC
files source the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``, which puts each budget against
the register nearest the mean clock arrival, so they read only where that file is installed.

``make handoff`` reads every view back in the tool that takes it. The abstract is read in OpenROAD and
held to its pin sides, supply layers and obstructions, and the GDS in KLayout against the abstract's
outline and its twelve tiles. Each model is read in OpenSTA with each port's arrival or required time
from the flat session of the same corner at nominal delay. Every slack at every port must then agree
with the flat session's within 1 ps, except that a setup slack may stand up to 39 ps lower in the
model. At each corner 23,112 figures on 6,711 ports were compared, and none fell outside (release2, release4d
and release run 8).
The models' arcs into the outputs come out later than the flat paths, by up to 34.2 ps at SS
(``iss_stall``, with its 10 fF load) and 14.4 ps at FF, and never earlier (release2; release run 8: 34.1 and
14.4 ps). Its check on a damaged model, one input arc moved, rejected that arc alone (release run 8). In tile_route5 and
cluster_route4 the AXI valid and address inputs, which reach the ready outputs through logic, carried
up to 6.4 ps of this at SS. Hold at the outputs is left out, for the
reason above.

Stall and broadcast
===================

The freeze leaves the arbiter's register and the broadcast element leaves operand B's OP0 register in
each pipe's lane-0 tile, and both must reach every tile that takes them in one cycle. The document
Stall and broadcast arrivals gives the arrival and slack at every tile's pins, and at ``iss_stall``,
for SS, TT and FF. Its worst figures, from the flat sessions of ``make handoff`` on release run 8,
are below (slack in ps). The top's buffers on the element's paths are in SLVT, from the ECO of commit
e3cc862.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Corner
     - Freeze, setup
     - Freeze, hold
     - Element, setup
     - Element, hold
     - ``iss_stall``, setup and hold
   * - SS
     - 14.4 (``u_tile_p0_l1``)
     - 227.2 (``u_tile_p2_l0``)
     - 160.8 (``u_tile_p2_l1``)
     - 164.7 (``u_tile_p3_l0``)
     - 49.2 and 276.6
   * - TT
     - 314.5 (``u_tile_p0_l1``)
     - 115.0 (``u_tile_p2_l0``)
     - 384.0 (``u_tile_p2_l1``)
     - 107.3 (``u_tile_p3_l0``)
     - 238.0 and 143.9
   * - FF
     - 489.2 (``u_tile_p0_l1``)
     - 49.1 (``u_tile_p2_l0``)
     - 522.4 (``u_tile_p2_l1``)
     - 73.5 (``u_tile_p3_l0``)
     - 345.7 and 67.8

The freeze and the element meet setup and hold at every tile and every corner. The tightest is the
freeze's setup at SS at ``u_tile_p0_l1`` (14.4 ps). The freeze's hold at FF, 49.1 ps at the least, has room.

Rebuilding the views
====================

After ``make signoff``, or on any routed databases of both levels:

.. code-block:: text

   make handoff
   make handoff HANDOFF_TILE_DIR=<tile build> HANDOFF_CLUSTER_DIR=<cluster build> HANDOFF_DIR=<output>
   make handoff-doc

The first form reads ``build/viu_tile`` and ``build/viu_cluster`` and writes ``build/handoff``.
``HANDOFF_RUN`` names the run in the stall and broadcast report (by default the two database folders),
and ``make handoff-doc`` copies that report into ``doc/``. The views above were built with the first form
and ``HANDOFF_RUN="release2 (make signoff at commit 35ece5f)"``. ``make handoff`` runs three flat sessions in
OpenSTA one after another (SS, TT and FF), each of about 6 GB (6.2 GB at most on release2) and 4 to 10 minutes alone (10 to 20 minutes on release2, beside the top's sign-off run). It ends with ``make
handoff-damaged``, which moves the setup arc of ``rf_p0_opa[0]`` 20 ps earlier in a copy of the SS
model and passes only when the model check rejects that port and nothing else. On release2
the whole target took 49 minutes, beside the top's sign-off run and a trial top, and the damaged copy
was rejected on that port alone (model 371.5 ps of setup slack against 351.5 ps flat).

Known misses
============

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - Item
     - Figure
     - Run
   * - Sign-off
     - tile: SIGNOFF OPEN on slack and electrical alone. Top: SIGNOFF OPEN on slack, electrical and
       levels, 26 checks passing (release run 8); SIGNOFF OPEN on electrical and levels alone, 27
       checks passing (release4b, on release3's tile)
     - release run 8, release4b
   * - Tile routing
     - closed: 0 router faults after the ECO stage's move of one cell, DRC and LVS clean
     - release run 8
   * - Top routing, LVS and DRC
     - closed: 0 violations in sign-off's routing rules, LVS clean, DRC passes every judged rule
     - release run 8, release4b
   * - Setup at SS
     - tile -22.3 ps (``ctl_valid`` to a clock gate's enable), outputs -37.1 ps (``fwd_high_in[0]`` to
       ``shift_count_out[3]``); top on the tile's views -64.9 ps on 14 endpoints (the MODE[0]
       register into ``u_tile_p0_l1/gate_en``); flat over both levels -84.2 ps on 410 endpoints (a top
       issue register through ``ctl_valid`` into the lane-1 tiles' decode clock gates). Release4b's top
       met every corner (+0.15 ps)
     - release run 8, release4b
   * - Hold
     - tile met at every corner (+3.4 ps); top on the tile's views met at SS, -1.9 ps at TT and -2.1 ps
       at FF on three endpoints of its own paths; flat met at SS in both modes (+5.5 ps, +97.4 ps
       across the boundary), -2.6 ps at FF on 2 endpoints of the top's own paths (+3.8 ps across the
       boundary)
     - release run 8
   * - Clock skew over both levels
     - met: 78.9 ps at SS and 92.6 ps at FF against 100 ps, over 24,862 registers
     - release run 8
   * - Clock slew
     - met: top 33.6 ps at TT, tile 16.8 ps
     - release run 8
   * - Slew
     - tile: 10 pins from 320 to 346 ps at SS; top: 12 pins at SS, worst ``place24311/A`` at 454.1 ps
       (1 pin at TT and FF)
     - release run 8
   * - Stall and broadcast
     - met at every tile and corner (worst setup +14.4 ps at SS, the freeze at ``u_tile_p0_l1``; FF
       +489.2 ps setup, +49.1 ps hold)
     - release run 8
