=============================
Athwart-VIU integration notes
=============================

``viu_cluster`` is the 512-bit packed-integer execution cluster of one core, delivered as a hard macro in
the ASAP7 kit. It holds twelve copies of the hardened 128-bit tile (``viu_tile``, placed as
``u_tile_pP_lL`` for pipe P and lane L) under a top level with the issue registers, the mask registers,
the writeback arbiter and an AXI4-Lite slave. The register file abuts its south edge, and the scheduler,
the AXI4-Lite master, the clocks, the resets and scan reach it on the west edge. Everything runs on the
core clock at 900 MHz, except the AXI4-Lite slave, which is clocked on every other core edge.

The cluster is not signed off. The views below come from the best routed databases, and the misses that
stand are listed at the end. Figures name the run that made them (records in ``runs/``). The tile is the
tile of R25 (run tile_route4), and the top is the one laid out around it (run cluster_route2, on the
tile's interim views from its global route).

Outline and pins
================

The macro is 562.950 x 187.650 um, with its origin at the lower left corner, and it is placed unrotated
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
     - South edge, x = 24.5 to 557.0 um, by bit in the register file's order
   * - ``rf_pP_res_valid``, ``rf_pP_res_tag``
     - M7
     - 54
     - South edge, x = 0.96 to 21.34 um, under the west strip, 0.384 um apart
   * - issue, stall, AXI4-Lite, clocks, resets, scan
     - M4
     - 514
     - West edge, y = 1.0 to 185.6 um
   * - ``VDD``, ``VSS``
     - M8, M9
     - 2
     - Straps over the whole die (see Power)

On the south edge, bit b of a 256-bit bus belongs to lane b / 128, so bits 0 to 127 stand under the
lane-0 tiles (x below 287 um) and bits 128 to 255 under the lane-1 tiles (x from 294 um). At each bit the
24 pins follow in pipe order, ``opa``, ``opb``, ``opc`` and ``res`` of pipe 0 first, one M7 track
(0.064 um) apart, and a bit column is about 2.05 um wide. For example, ``rf_p0_opa[0]`` is centred at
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
     - for pipes 0, 1 and 2 in turn: ``iss_pP_*`` (45 pins), the ten ``scan_in_tile`` and
       ``scan_out_tile`` pins of the pipe's two tiles, then ``scan_in_top[P]`` and ``scan_out_top[P]``
   * - 87.9 to 88.7
     - ``rst_n``, ``aclk_en``, ``scan_en``
   * - 95.868
     - ``clk``
   * - 96.9 to 97.2
     - ``axi_aresetn``, ``iss_stall``
   * - 97.5 to 155.1
     - pipes 3, 4 and 5, in the order of the lower pipes
   * - 155.3 to 185.6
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
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk``: 480.0 to 654.9 ps at SS and 274.7
to 474.7 ps at FF, at nominal delay. Every arc of the models is counted from the clock edge at the
``clk`` pin, so the insertion delay is already in them.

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

The lengths are those of the tile of R25 (tile_route4) and of the top around it (cluster_route2). Every
scan port has a budget of 4 ns of the 10 ns shift period. ``scan_out_tile`` is timed in the shift mode
only, because a tile's last flop can stand 520 um from the west edge.

Power
=====

``VDD`` and ``VSS`` are pins on the top's M8 and M9 straps. On M9 each net has 28 vertical straps,
1.6 um wide and 20 um apart, ``VDD`` at x = 5.8 + 20k um and ``VSS`` at x = 3.2 + 20k um. On M8 each
net has 13 horizontal straps across the die, 1.6 um and 0.6 um wide in turn. The core's grid is expected
to land on the M9 straps at least every 40 um along each strap, as the cluster's IR-drop analysis assumes
(feed points at y = 13.8, 53.8, 93.8, 133.8 and 173.8 um on every strap).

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
     - VSS 0.25%, VDD 0.20%
     - tile_route4 (fourth pass)
   * - IR drop in the top
     - 2%
     - VDD 1.02%, VSS 53.7% (missed)
     - cluster_route2 (fourth pass)
   * - Power at TT, workload activity
     -
     - 128.1 mW, 111.4 mW of it in the tiles
     - cluster_route2 (fourth pass)
   * - Mean supply current at 0.7 V
     -
     - about 183 mA per rail, from that power
     - cluster_route2 (fourth pass)

Port budgets
============

Each budget is the part of the period used outside the macro, counted from the mean clock arrival at
the cluster's registers, with 33 ps of setup and 8 ps of hold uncertainty. The SDC drives every input
from a BUFx4 and loads every output with 4 fF, ``iss_stall`` with 10 fF.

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
   * - every port in scan shift
     - ``core_clk``
     - 4 ns

Views and their corners
=======================

``make handoff`` builds every view from the routed databases into ``build/handoff``.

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

The figures in this section come from the flat sessions of ``make handoff`` on the databases of
tile_route4 and cluster_route2 named above.

Each timing model is written by OpenSTA in a flat session of its own, with only its corner loaded: the
tile's netlist in all twelve tiles and the SPEF of both levels. A model built over the tile's own timing
model would be optimistic, because the tile's input constraints are scalars, taken with a sharp edge at
the pin. The upper pipes' operands do not arrive that way. At SS the cluster's input buffer of
``rf_p5_opb[3]`` drives 56.5 fF of M7 and reaches the tile's pin with a 580 ps edge, and the tile's
first buffer then takes 244 ps. The same buffer behind ``rf_p0_opa[5]`` sees a 21 ps edge and takes
105 ps. A model over the tile's model let the operands of pipe 5 arrive up to 166 ps later than the
flat timing allows.

The models are at nominal delay. write_timing_model leaves out the 5% OCV derates of the SDC, and the
models carry no clock uncertainty and no input drivers, so the core's timing applies its own derates,
uncertainty and drivers. With the derates the flat slacks fall by up to 84.6 ps for setup
(``rf_p5_opb[3]``) and 120.6 ps for hold (``scan_in_tile[49]``) at SS, and by up to 56.7 ps
(``rf_p5_opb[115]``) and 108.8 ps (``axi_wvalid``) at FF.

A Liberty arc has one delay for each edge, so a model's clock to output arcs give the late delay for
hold as well. At SS the flat timing with the derates brings the earliest result to ``rf_pP_res`` up to
270.3 ps before the model's arc, and to ``rf_pP_res_valid`` and ``rf_pP_res_tag`` up to 267.1 ps before
it. At FF the same figures are 170.2 ps and 144.1 ps. The core's hold checks behind the result pins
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
model. The models' arcs into the outputs come out later than the flat paths, by up to 34.7 ps at SS
(``iss_stall``, with its 10 fF load) and 14.7 ps at FF, and never earlier. Hold at the outputs is
left out, for the reason above.

Stall and broadcast
===================

The freeze leaves the arbiter's register and the broadcast element leaves operand B's OP0 register in
each pipe's lane-0 tile, and both must reach every tile that takes them in one cycle. The document
Stall and broadcast arrivals gives the arrival and slack at every tile's pins, and at ``iss_stall``,
for SS, TT and FF. Its worst figures, from the flat sessions of ``make handoff`` on tile_route4 and
cluster_route2, are below (slack in ps).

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
     - -78.1 (``u_tile_p0_l1``)
     - 271.1 (``u_tile_p3_l0``)
     - -193.0 (``u_tile_p1_l1``)
     - 210.6 (``u_tile_p1_l0``)
     - 246.4 and 145.8
   * - TT
     - 253.3 (``u_tile_p0_l1``)
     - 128.3 (``u_tile_p3_l0``)
     - 68.4 (``u_tile_p1_l1``)
     - 137.2 (``u_tile_p1_l0``)
     - 376.6 and 50.3
   * - FF
     - 451.0 (``u_tile_p0_l1``)
     - 45.0 (``u_tile_p3_l0``)
     - 247.0 (``u_tile_p1_l1``)
     - 96.5 (``u_tile_p1_l0``)
     - 456.3 and -11.1

At SS the freeze and the element miss setup only at the lane-1 tiles, the farthest from the west strip
and from the lane-0 tiles, and at FF ``iss_stall`` misses hold against its budget.

Rebuilding the views
====================

After ``make signoff``, or on any routed databases of both levels:

.. code-block:: text

   make handoff
   make handoff HANDOFF_TILE_DIR=<tile build> HANDOFF_CLUSTER_DIR=<cluster build> HANDOFF_DIR=<output>
   make handoff-doc

The first form reads ``build/viu_tile`` and ``build/viu_cluster`` and writes ``build/handoff``.
``HANDOFF_RUN`` names the run in the stall and broadcast report (by default the two database folders),
and ``make handoff-doc`` copies that report into ``doc/``. ``make handoff`` runs three flat sessions in
OpenSTA one after another (SS, TT and FF), each of about 5 GB and 4 to 9 minutes. It ends with ``make
handoff-damaged``, which moves the setup arc of ``rf_p0_opa[0]`` 20 ps earlier in a copy of the SS
model and passes only when the model check rejects that port and nothing else. On the databases above
the whole target took 23 minutes, and the damaged copy was rejected on that port alone (model 405.4 ps
of setup slack against 385.4 ps flat).

Known misses
============

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - Item
     - Figure
     - Run
   * - Sign-off
     - SIGNOFF FAIL at both levels in whole runs; the top around the tile of R25 has had no sign-off run
     - tile_route4, cluster_route2
   * - Tile routing
     - 51 router violations after twenty passes, 12 DRC markers in 2 rules, 8 LVS shorts
     - tile_route4 (R25)
   * - Top routing
     - 3,638 router violations after two passes (V4 cut spacing 938, M5 spacing 169)
     - cluster_route2 (R25)
   * - Setup at SS
     - tile -201.8 ps (``ctl_upper`` to the upper half's element register); top -175.2 ps on the tile's
       views; flat over both levels -253.9 ps
     - tile_route4 (R25), cluster_route2 (fourth pass)
   * - Hold at FF
     - tile -1.4 ps; top -69.0 ps on its own registers; flat -69.0 ps
     - tile_route4 (R25), cluster_route2 (fourth pass)
   * - Clock skew over both levels
     - 130.8 ps at SS and 135.9 ps at FF against 100 ps
     - cluster_route2 (fourth pass)
   * - Port budgets, top routed
     - rf_out -95.0 ps, issue -66.0 ps, AXI out -67.9 ps
     - cluster_route2 (fourth pass)
   * - IR drop of the top
     - VSS 53.7% at one cell in the pair channel of pipes 4 and 5, cause not found
     - cluster_route2 (fourth pass)
   * - Scan shift
     - the top's chain 2 returns 44 of 105 checked bits wrong on the routed netlist
     - cluster_route2 (fourth pass)
   * - Slew
     - ``scan_en`` at the tile's clock gates, 437 ps against 320 ps; 462 pins of the top over the limit
     - tile_route4 (R25), cluster_route2 (fourth pass)
   * - Stall and broadcast
     - setup at SS: the element -193.0 ps and the freeze -78.1 ps at the lane-1 tiles; ``iss_stall``
       hold at FF -11.1 ps
     - make handoff on tile_route4 and cluster_route2
   * - Operands of pipe 5, flat
     - setup at SS -80.1 ps (``rf_p5_opb[253]``), 33 inputs of pipe 5 below zero, without the SDC's
       input drivers; a 580 ps edge at the tile's pin behind ``rf_p5_opb[3]``, against the 320 ps limit
     - make handoff on tile_route4 and cluster_route2
