=======================
Fourth pass of the tile
=======================

The third pass's detailed route was stopped before it ended, so neither level had a routed database
for a whole sign-off run. This pass caps the tile's detailed route at five passes, takes the result
through fill, GDS and the routed views, and runs sign-off whole on it. It also measures where the
remaining routing faults and the tile's wire lie, and tries one change of the RTL for them (R25),
judged at global route and in the first detailed passes. The RTL and flow of the routed tile are those
of commit e2f4ba6. Setup is at SS and hold at FF.

Detailed route
==============

The route starts from the third pass's global route (66 overflow after the tree and its repair), on 8
threads, and repeats that pass's counts exactly.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Time on 8 threads
   * - 0
     - 30,613
     - 12 min
   * - 1
     - 16,469
     - 13 min
   * - 2
     - 16,500
     - 13 min
   * - 3
     - 9,456
     - 21 min
   * - 4
     - 7,381
     - 16 min

.. code-block:: text

   M2  3,868   Short 1,681, EOL keep-out 1,488, end-of-line spacing 392, spacing 255
   M3  1,562   EOL keep-out 658, spacing 369, Short 315, end-of-line spacing 173
   M4  1,516   EOL keep-out 749, Short 449, spacing 181
   V3    226   cut spacing 220
   V2, M5, V4, M1  69, 67, 66, 7

97.8% of the faults lie between x = 60 and 180 um, and the tile's ends are clean. The routed tile has
27,088 cells (3,131 um², 57%), 8.2% of them SLVT. On extracted parasitics the flow reads setup -197.2
ps and hold -9.0 ps, and its registers are clocked from 219.9 to 291.7 ps at SS (71.7 ps). The tree held
them within 14.4 ps on placement parasitics, and its nets share M4 with the lane's east-west wiring.
The routed tile's abstract is the same file as the interim one that the top was laid out with.

.. image:: pictures/tile_route4_layout.png

The routed tile of this pass.

Where the wire goes
===================

The faults lie where global route runs M4 at 90 to 100% and M2 at over 70%. Across the lane the number
of nets that cross a cut is nearly flat, 575 to 673 from x = 50 to 210 um, so the middle is not crossed
by more nets than its neighbours. The table shares out the east-west span of every signal net (the
width of its pins' box, 127,096 um in all) by the registers and ports in its fan-in cone, on the global
route of the third pass.

.. list-table::
   :header-rows: 1

   * - Nets by fan-in
     - Nets
     - Span (um)
     - Share
   * - shifter stages (count, size and direction with the A and B registers)
     - 6,141
     - 24,069
     - 18.9%
   * - shifter A register alone (byte shuffle and first stage)
     - 550
     - 17,349
     - 13.7%
   * - shifter A and B registers (shuffle selects and stages)
     - 3,469
     - 16,356
     - 12.9%
   * - broadcast element register alone
     - 300
     - 11,931
     - 9.4%
   * - operand path with the element among its sources
     - 6,772
     - 11,357
     - 8.9%
   * - clock
     - 402
     - 2,442
     - 1.9%
   * - the rest (ALU, operand muxes, merge, control)
     - 10,280
     - 43,543
     - 34.3%

Nets fed by control alone (the control registers and pins, and the shifter's copies of count, size and
direction) span 35,785 um, 29% of the whole. Each control net reaches the bits of its own slice, and
capping every such net at one slice's width (65 um) would take only 3,456 um off, so control pins per
slice would gain little. The byte shuffle needs every byte of the lane at every output byte, which on a
line of 128 bits costs about 128 nets across every cut however it is built. The broadcast element is the
exception: its register stood beside the broadcast pins over bits 63:0 and its 64 bits spread over the
whole lane, although bits 127:64 need only their own copy.

R25: the element at both halves of the lane
===========================================

The cluster now brings the element to each tile twice, above bits 63:0 and above bits 127:64
(``bcast_own`` and ``bcast_pair`` are 128 bits wide), and each half registers its own copy. The tile
grows by 64 flops and 128 pins (22,982 cells at synthesis, 2,507.7 um²), so it is sized to
262.872 x 21.870 um. The bench passed on the new RTL.

.. list-table::
   :header-rows: 1

   * - Tile
     - Overflow after the tree and repair
     - Wire at global route (um)
     - M2 / M3 / M4 used
     - Setup / hold at global route (ps)
     - First detailed passes
   * - third and fourth pass
     - 66
     - 241,575
     - 72.1 / 51.2 / 62.4%
     - -190.5 / -9.8
     - 30,613, 16,469
   * - element at both halves
     - 0
     - 219,731
     - 67.4 / 40.8 / 60.6%
     - -173.6 / -2.2
     - 18,288, 8,024

The first two passes fell by 40% and 51%, and the route then kept converging. All twenty passes, on 8
threads in 85 minutes:

.. code-block:: text

   18,288  8,024  8,483  2,647  1,403  851  620  488  417  348
      218    141    119     96     89   73   62   61   53   51

The 51 left are M5 spacing 26, M2 and M4 shorts 6 each, M3 spacing 6, M4 spacing 3 and three M2
end-of-line faults. The flow reads setup -203.0 ps at SS and hold -0.8 ps at FF on the routed tile, with
6.6% SLVT. A repair round that took the wires off the 54 nets that the last report names and routed them
again rose to 581 violations in its first pass and stopped in its second with DRT-1231 (a pin without an
access point), so the stage was not kept. The tile's GDS and its routed views were written.

A whole sign-off run on this tile, made from a second checkout of the branch (which has no lock folder
beside it, so lock was not applicable, and no row of ``runs/signoff.csv``, so record failed), passed
every other check and left these open:

.. code-block:: text

   routing     51 router faults; 26 are M5 spacing between VSS straps and bcast_pair pins on the north edge
   drc         M4.AUX.3 8, M4.S.1 4
   lvs         8 shorts
   slack       setup -201.8 ps at SS (ctl_upper to the element register of bits 127:64), hold -1.4 ps at FF
   electrical  70 pins over the slew limit on scan_en, 437 ps at worst
   ir          0.16% on VSS and VDD

The new worst path carries ``ctl_upper`` from the control pins at the centre of the north edge to the
copy of the element over bits 127:64. The top has not been routed around this tile to the end (run
record "Top level on the fourth-pass tile").

Sign-off
========

The whole run (``signoff run signoff/viu_tile.toml --record``, 22 minutes on 4 threads) gave SIGNOFF FAIL.
Sixteen checks failed only on rows of ``signoff/pending`` that no longer held, and those rows are now
removed. The misses are these five, each in ``signoff/pending`` with its figure:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing
     - 23 rules broken by the router's 7,283 remaining faults (M2 end-of-line keep-out 1,488 the most)
   * - drc
     - M4.AUX.3 150, M4.S.2 144, M4.S.1 142, V4.S.1-2-3 15, V3.S.2 7, M5.S.2 6, M3.W.1 2, V3.S.1 2,
       on 36 of the 81 windows
   * - lvs
     - 301 shorts in the traced wiring, VDD to VSS among them
   * - slack
     - setup -201.4 ps at SS (``ctl_sel_b[0]`` to ``u_ctl.select_b_pair[0]``, 420 of 3,811 endpoints),
       outputs -75.1 ps, hold -5.8 ps at FF (14 endpoints)
   * - electrical
     - 192 pins over the 320 ps slew limit on ``scan_en``, the clock gates' SE pins worst at 536 ps

The rest passed on the routed tile: equivalence with the synthesized netlist and the RTL, structure,
crossings, the bench on the final netlist (gatesim), placement, grid, static IR drop (0.25% on VSS and
0.20% on VDD, against 1%), power (9.28 mW at TT on the workload), parasitics, corners, the clock checks
(port registers within 14.8 ps of the mean arrival), SDC, constraints and exceptions, coverage (100%
of lines and branches) and mutants (96.7%, and 90% in control logic). Of the three survivors, two invert or stick
``gate_en`` in the decode clock gate's enable, and the third sets R1's valid bit at reset; each only
clocks a register group when it need not, which the ports do not show. The run wrote the tile's rows of ``runs/signoff.csv``.

The project's own checks on the routed tile (the steps of ``make signoff``): the scan-shift simulation
passed on all five chains, the SLVT share is 8.2%, and the floorplan check failed on one item, the
utilization of the routed tile (56.8% of the core against 52% within two points). The floorplan is sized
for 52% after placement (52.9%), and the clock tree, hold repair and the repair at global route add the
rest.

Not checked
===========

The tile's route did not end clean, so its DRC, LVS and the routing check judge a layout with known
shorts. The tile of R25 has had its whole run in a second checkout only, and the pins that the M5 faults
name have not been moved yet.
