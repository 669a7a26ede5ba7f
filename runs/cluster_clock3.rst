=====================================================================
Top tree: one-level gated branches and the AXI launch, to global route
=====================================================================

The tree stage of cluster_route4 ended at -88.3 ps, on two groups that come from the tree itself. This
trial takes the flow of commit 2994f26 from cluster_route4's synthesis through global route, on the same
tile views, and is judged there. It was not routed in detail. Setup is at SS.

Causes
======

Clock-gate enables (control). A gate's enable is checked at its clock input, a whole gated branch
before its registers. The tree builder put three levels below the counters' gates, about 120 ps at SS,
and the balance had already placed each gate as late as its slowest register allowed:

.. code-block:: text

   gate CLK 435.4 > clkbuf_0 474.0 > clkbuf_2_0 501.8 > clock_cluster29519 520.0 > 13 registers 556.0
   aclk_en to u_csr.g_counter[0].u_counter_gate.u_icg/ENA: required 402.77 + 1111 - 55.60, slack -61.68

AXI readies (axi_out). `u_axi_slave.core_rst` hung from `clock_top_registers`, and the AXI reference
register from the root through `clock_top_gates` and two gates, so the two ends of the path shared only
the root and the 5% derates of both 550 ps branches counted in full: about 50 ps of the 88 ps miss, with
about 40 ps from the path itself against its 188 ps.

Fixes
=====

A gate that drives only registers, all within 40 um of their centre, now drives one BUFx12f at that
centre, which drives them all (46 gates); two buffers on one gate came out slower, since ICGx1 is a weak
driver. The core_clk registers that reach an AXI output are found by a timing query (the stage stops if
there are none) and hang from a feed of the AXI gate's clock input through a leaf of their own, so both
ends share the tree up to the gate; they are aimed 20 ps before the tiles' mean and the AXI registers
20 ps after it. The tree, hold and global-route stages also read the SDC again once parasitics are
estimated (cluster_route4, hold at FF).

Results
=======

.. list-table::
   :header-rows: 1

   * - Group
     - cluster_route4, tree (ps)
     - This trial, tree (ps)
     - cluster_route4, global route (ps)
     - This trial, global route (ps)
   * - axi_out
     - -88.3
     - +17.0
     - -77.0
     - -1.4
   * - control
     - -61.7
     - -22.6
     - -32.0
     - -23.3
   * - issue
     - -0.3
     - +0.8
     - -25.9
     - -17.4
   * - rf_out
     - +61.6
     - +47.9
     - -3.5
     - +4.6
   * - from_tiles
     - -33.5
     - -3.9
     - -91.6
     - -92.7
   * - tile_to_tile
     - -2.6
     - +1.3
     - -39.1
     - -92.7
   * - core_clk
     - -2.3
     - -0.1
     - -72.1
     - -88.6
   * - WNS / TNS
     - -88.3 / -0.69 ns
     - -22.6 / -0.04 ns
     - -91.6 / -3.86 ns
     - -92.7 / -5.72 ns

The hold repair after the tree put 2,529 buffers at FF (2,689 in cluster_route4), and global route had no overflow
(1,441,199 um). The top's registers stand 13.2 ps before to 30.4 ps after the tiles' mean at SS on
placement estimates, the AXI registers and `core_rst` at their aims.

The readies, the gate enables and the issue port gain at global route, and the tile-to-tile paths lose.
The worst of them is the shift count from `u_tile_p2_l0` to its partner, whose launch tile's clock pin
reads 422.9 ps late at global route against 317.7 ps early at the capturing lane-1 tile:

.. code-block:: text

   u_tile_p2_l0/clk 422.92   u_tile_p2_l0/shift_count_out[4] 1364.01   u_tile_p2_l1/shift_count_pair[4] 1643.93
   u_tile_p2_l1/clk 1428.67 (317.67 + period)   library setup time 127.58   slack -92.73

The tree is balanced on placement estimates, where the twelve tiles' clock pins lie within 10 ps. On
global-route parasitics the lane-0 tiles' pins come out well after the lane-1 tiles' (27 to 35 ps after
routing in cluster_route4), which the derates widen. That imbalance, not the changes of this trial, limits
the tile-to-tile and from-tile groups. The next step is a balance of the trunk and the top's branches on
global-route parasitics; until then this trial's tree stays in the flow, and the next layout is judged
with both.
