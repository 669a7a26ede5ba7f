==================================================
First placement and global route of the top level
==================================================

The top was synthesized with ``viu_tile`` as a black box, floorplanned around twelve tiles taken from the
tile's placed abstract (241.002 x 19.44 um), placed with the tile's trial SS timing model and an ideal clock,
and globally routed once.

Floorplan and pins
==================

The die is 519.210 x 173.070 um (3.000:1). The west strip is 23.976 um, the gap between the halves 7.992 um,
the east strip 5.238 um, the south strip 9.990 um, the five channels 8.100 um and the north strip 5.940 um.
Pipe P sits at y = 9.99 + 27.54 P um; pipes 1, 3 and 5 are mirrored (MX). The 6,144 data pins are on M7 on
the south edge in the register file's order, 24 on adjacent tracks per bit and at most 0.068 um off the
tile's column; the 54 valid and tag pins lie under the west strip; 514 pins are on the west edge on M4.

Placement
=========

The top synthesizes to 13,917 cells (1,777 flops, 68 clock gates), 93% of the planned 15,000. Placement adds
6,674 port buffers and about 3,800 repair buffers. Worst setup slack at SS was -388 ps (TNS -47.3 ns over
167 endpoints). The paths read:

- ``iss_p*_opcode`` to ``u_csr.g_counter[*].u_counter``, up to -388 ps on 144 endpoints: the counter
  increment was computed from the issue pins in the same cycle, after the 610 ps input budget;
- ``core_rst`` to ``axi_arready``, ``axi_awready`` and ``axi_wready``, -76 ps: the one register that resets
  the whole cluster also decides the AXI ready within 188 ps of a core edge;
- ``core_rst`` to the lane-1 tiles' ``rst`` pins and ``scan_in`` to the lane-1 tiles, slightly negative.

Both RTL causes are being fixed without a change at the ports: the counters register their event counts
and the read adds the registered count back, and the AXI slave gets its own copy of the core reset register.

Global route
============

Global route ran 1 h 31 min (1.8 GB) and ended with 66,893 overflow: M6 63,933, M7 1,206, M5 1,057. WNS
after it was -984 ps (TNS -131 ns). Use of the router's derated capacity over each pipe's tiles:

.. list-table::
   :header-rows: 1

   * - Tiles
     - M6 use
     - M7 use
   * - pipe 0
     - 68.3%
     - 89.8%
   * - pipe 1
     - 67.2%
     - 88.2%
   * - pipe 2
     - 70.6%
     - 73.0%
   * - pipe 3
     - 71.0%
     - 72.9%
   * - pipe 4
     - 67.3%
     - 47.4%
   * - pipe 5
     - 68.0%
     - 43.7%

M7 falls from pipe 0 to pipe 5 as planned, since the buses of every higher pipe cross the lower tiles.
M6 reads a flat 6 of 9 tracks used in every gcell over every tile, even where few nets run, so most of
M6 over the tiles is lost before routing. The tile's abstract has no obstruction above M5, so the first
suspect is the top's power grid: M8 pairs over every tile centre with via stacks M5 to M8 at every
crossing of a tile M5 strap. The overflow itself sits in the pair channels, where every tile's
forwarding pins face their partner's (each bit's two nets cross once, so each needs a jog on a second
layer), and where the placer pulled the mask registers and counters into the west half's channels.

.. image:: pictures/cluster_place.png

.. image:: pictures/cluster_groute1_m6.png

A fence that kept the top's logic in the west strip was tried at placement and not routed: WNS fell to
-912 ps, because the compare-mask slicing and the counters then cross the die.

Not done in this run: the clock tree (the clock is ideal), scan stitching of the top's own flops, setup
repair, detailed routing and every check after it.
