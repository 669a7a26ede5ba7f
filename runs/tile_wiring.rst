===================================
Tile east-west wiring, second round
===================================

With the shifter shifting in place, global route of the placed tile still overflowed by 6,893, in two
bands at x = 64 to 128 and 144 to 192 um. The tile is 21.3 um tall, so M2 and M4 give it about 860
east-west tracks at any x once the rails and the router's reserve are taken. Cell density was flat
across the tile (64 to 73% in every 16 um column but the two end columns), so the bands came from wires,
not from crowding.

Cause
=====

We counted the nets whose placed bounding box spans a vertical cut and traced each back to its source
registers. At x = 92 um, 849 nets crossed (655 at the lane's middle, where no element crosses, and 770
at x = 180):

.. list-table::
   :header-rows: 1

   * - Source
     - Nets across x = 92 um
   * - shifter (six stages both ways, about 126 inside an element; the byte shuffle, whose every input
       bit reaches the muxes of all 16 output bytes, 128 at every cut)
     - about 300
   * - the two broadcast elements, own and lower pipe, both spread over the lane although an op uses one
     - 131
   * - control registers' fanout
     - 117
   * - ALU and bypass (the Kogge-Stone carry network)
     - 68
   * - forwarded stages feeding the shift-count reduction
     - about 59

Changes
=======

Each tile now picks the own pipe's or the lower pipe's broadcast element with ``ctl_upper`` in DS, next
to the broadcast pins, and registers one element instead of two. ``ctl_upper`` arrives 740 ps after the
clock and the elements 810 ps after it, against capture at 1,078 ps. The adder builds its carries with a
prefix tree inside each byte and a Kogge-Stone tree over the 16 byte tops, and each byte picks one of its
two precomputed sums with its carry-in, so each level has one long wire per byte instead of one per bit
at the same depth. The logic table is registered once per 32-bit slice, and the pair's forwarded stages
enter the shift-count reduction through four 16-bit OR groups kept as nets, because without them
synthesis built that reduction as a chain and ``shift_count_out`` missed its budget by 28.5 ps. The new
adder was proved equal to the old one by SAT in Yosys over all inputs, and the bench passes.

Each step was measured on a copy of the project: ``make tile-place`` with 4 threads, then global route
with the settings of the tile's route stage, at SS before the clock tree. The outline follows the
synthesized area, so the smaller netlists also got one or two rows fewer.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Outline (um)
     - Nets across x = 92 / 128 / 180 (max)
     - Overflow (M2 / M4)
     - Placed WNS (ps)
     - Loop (ps)
   * - in-place shifter
     - 25,879
     - 258.0 x 21.33
     - 849 / 655 / 770 (849)
     - 6,893 (1,894 / 4,830)
     - -9.1
     - -7.9
   * - sparse adder alone
     - 25,050
     - 255.6 x 21.06
     - 751 / 680 / 672 (751)
     - 4,235 (1,291 / 2,850)
     - -13.4
     - +12.8
   * - one broadcast element alone
     - 24,981
     - 253.2 x 20.79
     - 761 / 547 / 735 (768)
     - 2,954 (808 / 1,996)
     - -8.1
     - -6.8
   * - both
     - 24,396
     - 250.7 x 20.52
     - 689 / 569 / 609 (720)
     - 601 (198 / 401)
     - -12.5
     - +0.1
   * - both, table per slice
     - 24,374
     - 250.7 x 20.52
     - 663 / 582 / 644 (703)
     - 384 (153 / 227)
     - -28.5 (shift count out)
     - +9.1
   * - both, table per slice, count groups (kept)
     - 24,835
     - 253.2 x 20.79
     - 724 / 546 / 632 (743)
     - 1,270 (397 / 864)
     - -5.1
     - -3.7

The last three netlists differ little, yet synthesis gave them cell counts 461 apart and overflow from
384 to 1,270, so those three are not ranked against each other. The steps from 6,893 to 2,954 and to
about 1,300 or less stand. Hold at FF was +4.8 ps in every run.

A third change was tried and dropped: the shifts' whole-byte moves went through the shuffle's byte
crossbar, leaving only the 1, 2 and 4 bit stages as a log shifter. It saved about 1,445 cells and was
proved equal to the old shifter, but overflow rose from 601 to 1,952 and 1,666 (two forms of the
crossbar), because its operand nets spread over the lane (ex2_a nets across the middle went from 171 to
255).

Not checked in these runs: the clock tree, hold repair and detailed routing. The tile's next full pass
(tile_route2) takes the kept netlist through them.
