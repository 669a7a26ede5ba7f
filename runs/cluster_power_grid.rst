========================================
Top power grid: rails beside the tiles
========================================

The top's whole run of the fourth pass measured 53.7% (376 mV) of static drop on VSS at `place19407`
(141.48, 157.95 um) in the pair channel of pipes 4 and 5, and 1.02% on VDD. The check of the power
grid passed on both nets, so every shape was connected, and the cause had to be a connection that was
too long rather than a missing one.

Cause
=====

The top's rows end 0.54 um from each tile's long edges. The grid of the tiles (`define_pdn_grid -macro`)
had a halo of 0.5 um, which held the top's M5 stripes back from the rail on the outermost row edge, so
that rail got no via stack to M5 anywhere along the tile. It reached the grid only through the stacks
in the west strip, between the halves and in the east strip, up to 270 um apart. There are twelve such
rails: the two edge rails of every channel and the rails of the south and north strips next to the
tiles. In the fourth pass all twelve were VSS, which is why only VSS failed; around the tile of R25 the
row parity changed and six of them were VDD.

.. code-block:: text

   [INFO PSM-0040] All shapes on net VSS are connected.
   power_check: VSS rail at y 157.950, x 0.000 to 558.090: 7 feeds, 264.600 um without one

At a halo of 0.4 um pdngen placed the stacks and then removed them:

.. code-block:: text

   [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (26.8920 um, 9.4440 um) for VSS

Fix
===

The tile grid's halo is 0.2 um above and below the tiles and stays 0.5 um at their ends, where no
stripe column falls. Every rail now takes a stack at every strap column of its net, 588 more stacks a
net around the tile of R25. The stage runs `power_check.tcl` before it writes its database, and the
placement stage runs it again. It fails on a rail segment without a stack or with more than one and a
half strap pitches without one, on a cell's supply pin off a fed rail of its own net, on a tile strap
that takes no stack, and on any error of `check_power_grid`. It stopped the stage on a grid with one
tile moved up a row (31 faults), on the grid of R25 (372 faults) and, before its pitch was taken as the
median spacing of the straps, on every short rail in the strips next to a column that pdngen adds at
the core's east edge.

Figures
=======

Drop analysed with OpenROAD on the placed top of R25 at TT, with the sign-off feed points, M8 and M9 at
the extraction rules' resistance, each tile at its sign-off power (9.28 mW) and default activity, before
and after the new grid on the same placement:

.. list-table::
   :header-rows: 1

   * - 
     - Before
     - After
   * - Rails without a feed
     - 12 (6 VDD, 6 VSS)
     - 0
   * - Cells on unfed rails
     - 2,926
     - 0 of 30,780
   * - Worst VDD drop, top cells
     - 3.47% (y 152.28)
     - 0.69%
   * - Worst VSS drop, top cells
     - 3.26% (y 69.39)
     - 0.68%
   * - Nodes over 2%
     - 192 VDD, 481 VSS
     - 0

The same analysis on the fourth pass's routed top reads 35.0% on VSS against sign-off's 53.7%, with
the worst point on another unfed rail; its top cells draw 9.2 mW at default activity against sign-off's
16.7 mW, so the figures differ while the pattern matches. The sign-off command's own IR check has not
yet been run on a top with the new grid. Around the 272.592 um tile of this closure pass, the stage
passes on its first run (887 rail segments and 11,761 feeds a net, straps every 5.400 um).

Not checked: whether the new M3 and M4 pads 0.54 um from the tiles' edges crowd the forwarding nets'
jogs in the pair channels; that shows in the top's next detailed route.
