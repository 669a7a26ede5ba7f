======================================
Tile trial placement at FWD_DEPTH 3
======================================

The tile was taken from RTL to placement four times on the way to the trial bar (worst setup slack no
worse than -55 ps at SS, with scan flops, clock gates, 5% derates and 33 ps of uncertainty). Each run
was read path by path and the cause fixed in the synthesis script, the RTL or the budget split.

First placement
===============

The first placement at FWD_DEPTH 2 ended at -613.4 ps. Its worst path was a ripple of about 25 AO21
and OA211 gates: ABC's default script had rebuilt the ALU's six-level prefix adder as a carry chain, and
put twelve-deep buffer chains on the operand selects::

    Startpoint: u_ctl.select_b_own[1]$_DFF_P_
    Endpoint: u_merge.g_stage[0].value[63]$_DFF_P_
        41.3   76.9   36.1  170.0 v place6211/Y (BUFx6f_ASAP7_75t_R)
       296.9   98.0  268.0 v _19320_/B (OR2x2_ASAP7_75t_R)
       ...
                        -613.4   slack (VIOLATED)

The synthesis script moved to ABC's delay mapper with its buffers removed at the floorplan, which took
the same RTL to -368.6 ps.

Wires across the tile
=====================

The tile is 128 bit columns side by side over about 240 um and 19.4 um high, so one register that
drives all 128 bits drives a wire across the whole tile. At -368.6 ps the worst paths were the shift
count out of the tile (fwd_in through the 128-bit B mux and a 58-input reduction, 13 cells) and the
operand selects (330 to 420 ps of buffer tree before the B mux). The RTL was changed: one copy of the
operand selects, the result select and the ALU and shifter controls per 32-bit slice, the broadcast
own/pair choice moved from DS to the EX1 select, and the shift count reduced per candidate source
before its 7-bit select. Setup repair (repair_timing with LVT and SLVT swaps) joined the placement stage.

Depth and budget
================

With those changes the tile synthesizes to 22,936 cells at FWD_DEPTH 2 and 24,925 at depth 3, so depth
3 comes nearest the planned 26,000. Placed at depth 3 with setup repair, every path class was within
15 ps of zero except the shift count out, at -296.5 ps. That budget had assumed 500 um of cluster wire.
The count pins sit at the centre of each tile's north edge, so the farthest consumer is about 290 um
away; the split became launch 750 ps, wire 175 ps, capture 153 ps.

.. list-table::
   :header-rows: 1

   * - Path class (slack in ps at SS)
     - Depth 2, first RTL
     - Depth 3, slice copies, old split
     - Depth 3, new split
   * - forwarding in to R1 (the loop)
     - about -43
     - -2.2
     - -10.4
   * - register to register
     - -322.5
     - -7.0
     - -8.8
   * - shift count out
     - -368.6
     - -296.5
     - -3.7
   * - control word in
     - -70.6
     - -14.8
     - -0.9
   * - results out
     - -118.2
     - -2.0
     - -2.3

The trial placement: 24,925 cells at synthesis (1,902 flops, five scan chains of at most 381),
28,511 placed cells with taps, repair buffers and the clock gates, 3,221 um² of cells at 61% of the core
(the floorplan is sized for 52% of the synthesized area). Vt split after repair: RVT 86.7%, LVT 10.8%,
SLVT 2.5%. Hold at FF before the clock tree: +4.8 ps.

.. image:: pictures/tile_place.png

Not checked here: clock tree, routing, extracted parasitics and every sign-off check; those belong to
the first full pass.
