==========================================================
Top level on the fourth-pass tile: route, GDS and sign-off
==========================================================

The top was laid out again from its floorplan around the tile of the third and fourth passes, on 4
threads, with the views that ``make tile-interim-views`` writes from the tile's global route. The routed
tile's abstract turned out to be the same file, so the layout stands for the routed tile, and only the
top's own timing repair saw the tile's global-route models. The top then went through two passes of
detailed route, its GDS was merged with the tile's, and sign-off ran on it whole, reading the routed
tile's views. The RTL and flow are those of commit e2f4ba6.

Placement to global route
=========================

The stages repeat the last run on these views exactly (run record "Top level: the top's clock balanced
against the tiles"): setup -30.2 ps after placement and -86.5 ps after the tree, 1,719 hold buffers at FF
(+4.5 ps), 0 overflow and -144.0 ps at global route.

Detailed route
==============

Two passes took 43 minutes and left 17,912 and then 8,826 violations (20,854 and 9,311 in the first
route of the top).

.. code-block:: text

   M5  spacing 5,942, EOL keep-out 125
   M2  EOL keep-out 741, end-of-line spacing 199, Short 104
   V4  cut spacing 737
   M3  spacing 158
   M6  spacing 80
   V6  cut spacing 44

The M5 faults lie on every tile edge (y = 10.0, 31.4, 39.7, 61.1 um and so on), about 500 on each
row of tile edges, each between a wire into a tile pin and the top's own M5 obstruction beside it. The
router spaces a wire from an obstruction as from wide metal, and M5's spacing table asks 72 nm beside
anything wider than 24 nm. The floorplan cut the obstruction one pitch (48 nm) from each pin. The tile's
spaced forwarding pins of the third pass, meant for these faults, left them as they were (5,962 then,
5,942 now). The floorplan now keeps the layer's wide-metal spacing clear beside each pin, which takes
effect from the next layout of the top. The V4 faults lie in the pair channels, where the forwarding
wires cross, and the M2 faults among the top's own cells in the channels. Neither has been looked into.

Routed timing in the flow, on the tile's global-route models, by group:

.. code-block:: text

   group            WNS (ps)     TNS (ps) endpoints   failing
   axi_in               49.6          0.0       197         0
   axi_out             -67.9       -194.6        39         3
   control             -42.8        -59.0       429         4
   from_tiles         -127.5     -11610.7      8488       261
   issue               -66.0       -252.2       285         7
   rf_in               131.3          0.0      4608         0
   rf_out              -95.0       -810.8      1590        34
   stall               108.5          0.0         1         0
   tile_to_tile        -79.3      -1885.9      6312        62
   core_clk           -175.2      -5137.4      3019       124

The GDS holds 1,506,900 instances of 209 cells, with the 12 tiles from the tile's routed GDS.

.. image:: pictures/cluster_route2_layout.png

The routed top: the register-file buses on M7 over the twelve tiles, the M8 and M9 grid, and the west
strip with the top's logic.

Around the tile of R25, with the M5 clearance
=============================================

The top was laid out once more around the tile of R25 (262.872 x 21.870 um, from its interim views), with
the floorplan's new clearance beside each tile pin. The die is 562.950 x 187.650 um. Setup read -96.5 ps
after the tree, hold repair put in 2,086 buffers (-3.1 ps left), and global route ended with 0 overflow
and -131.8 ps. Two passes of detailed route left 23,762 and then 3,638 violations, against 17,912 and
8,826 above.

.. code-block:: text

   V4  cut spacing 938
   M2  EOL keep-out 885, end-of-line spacing 226, Short 117
   M4  EOL keep-out 282, Short 75
   M3  spacing 182
   M5  spacing 169 (5,942 above)
   M6  spacing 122

.. code-block:: text

   group            WNS (ps)     TNS (ps) endpoints   failing
   axi_in               27.4          0.0       197         0
   axi_out             -25.4        -73.2        39         3
   control             -44.6       -607.2       429        67
   from_tiles         -138.7      -8697.1     10024       170
   issue              -134.2       -939.3       285        10
   rf_in               133.0          0.0      4608         0
   rf_out              -32.8       -159.8      1590         9
   stall               192.3          0.0         1         0
   tile_to_tile       -138.7      -6283.0      7848        84
   core_clk            -93.5      -3898.3      3018       136

This layout has not been through sign-off. The V4 faults in the pair channels and the M2 faults among
the top's cells are the next ones to find.

Sign-off
========

The whole run (``signoff run signoff/viu_cluster.toml --record``) was stopped twice by the kernel for
want of memory, when the command's own process had reached 38 GB and then 45 GB of the machine's 47 GB,
both times with other runs beside it. The third run had 63 GB of swap space added and took 84
minutes. It gave SIGNOFF FAIL, reading the routed tile's views. Checks that failed only on rows of
``signoff/pending`` that no longer held are left out below, and those rows are removed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -175.2 ps at SS (the mask registers' write to read, 287 of 15,179 endpoints), outputs -98.9
       ps (``rf_p5_res``), hold -69.0 ps at FF (2,008 endpoints, the top's own registers, among them
       scan paths into the mask registers)
   * - electrical
     - 462 pins over the 320 ps slew limit at SS, the worst a mask register's clock-gate enable at 748 ps
   * - ir
     - VSS 53.7% at ``place19407`` (141.48, 157.95 um, in the pair channel of pipes 4 and 5), against 2%;
       VDD 1.02%
   * - lvs
     - 138 shorts in the traced wiring, VDD to VSS among them, from the router's faults in both levels
   * - structure
     - two constant outputs (``axi_bresp[0]``, ``axi_rresp[0]``) and 22 unread inputs (low address bits,
       write data bits 31:16 and their strobes) not listed under ``[[allow]]``
   * - crossings
     - 60 paths from ``scan_in_tile`` to the tiles' scan inputs, false for setup in the functional SDC,
       with no ``[[crossing]]`` entry
   * - routing
     - 8,713 router faults in 31 rules, M5 spacing to the top's obstructions and V4 cut spacing on the
       broadcast wires over the tiles' north edges the most
   * - drc
     - 15 rules: M4.S.2 342, M4.AUX.3 303, M4.S.1 286, V4.S.1-2-3 179, M6.W.2 120, V7.M7.EN.1 32 and
       nine more with 20 or fewer
   * - clocks
     - 130 of 1,798 clock pins over the 60 ps slew limit at TT (98.8 ps on the mask registers' gated
       clocks); the port registers stand within 51.7 ps of the mean arrival
   * - levels
     - the tile's whole run gives SIGNOFF FAIL

The structure and crossings misses are by design: the slave answers OKAY or SLVERR only, its registers
are word aligned and at most 16 bits wide, and the tiles' scan inputs are read only in the shift mode.
The configuration now lists them under ``[[allow]]`` and as a ``[[crossing]]`` of scheme other, each with
its reason, and a partial run (``--only structure,crossings``) on the same databases passed both checks
but for their old pending rows, which are removed.

Passed: lock, design, size, bench, coverage, gatesim, equiv, rtl, placement, grid, macros (the tile's
LEF, Liberty and model agree), power, antenna (the kit has no rules), corners and parasitics.

The project's own checks on the routed databases of both levels (the steps of ``make signoff``, run one
by one on the databases above):

.. code-block:: text

   flat_timing func/SS setup   WNS -253.9 ps, TNS -188.9 ns, 3,245 of 51,604 endpoints
   flat_timing func/FF hold    WNS -69.0 ps, TNS -1.5 ns, 168 of 51,724 endpoints
   flat_timing shift/SS setup  WNS +1,671.9 ps
   flat_timing shift/FF hold   WNS -26.9 ps, 6 endpoints
   clock_skew func/SS          130.8 ps over 24,094 registers (570.7 to 701.6 ps)
   clock_skew func/FF          135.9 ps (324.8 to 460.7 ps)
   stall_broadcast_report SS   worst setup -92.6 ps at u_tile_p1_l1/bcast_own, hold +207.8 ps
   stall_broadcast_report FF   worst setup +367.8 ps, hold +75.6 ps at u_tile_p1_l0/hold
   scan_shift viu_cluster      65 of 66 chains; scan_out_top[2] 44 of 105 bits wrong from cycle 300
   four_state                  pass, no unknown control output 74 cycles after reset
   slvt_share                  tile 8.2%, top 0.0%

These steps were run one at a time on the databases above rather than by ``make signoff`` itself,
whose build step would have laid the top out again with the changed floorplan script. The summary script
over them (``scripts/signoff_summary.py build/signoff``) names 57 misses and 8 passes. 28 of the misses
are rows of ``signoff/pending`` that no longer held when the runs were made, and those rows are removed.

.. code-block:: text

   pass  build build_tile
   pass  build build_cluster
   pass  slvt_share viu_tile: 8.2% against 28%
   pass  slvt_share viu_cluster: 0.0% against 28%
   pass  scan_shift viu_tile
   pass  four_state viu_cluster
   MISS  scan_shift viu_cluster: exit 2: FAIL scan_out_top[2]: 44 of 105 bits wrong, first in cycle 300
   MISS  floorplan tile and cluster: exit 1: FAIL tile/utilization: 56.8% of the core after placement and repair
   make signoff: 8 passed, 57 missed

Every flat session also reports 1,041 drivers without parasitics, and in the shift mode 24,009 registers
have no clock: OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so the
flat shift figures cover only 85 registers. The stall and broadcast script first counted the lower pipes'
``bcast_pair`` inputs, which the cluster never selects (their ``ctl_upper`` is tied low), as missing
paths; it now reports them as not selected. The earliest register of the flat skew is a counter in the
top, and the latest a mask register's in the top, so the top's own tree sets most of the skew.


Not checked
===========

The top around the tile of R25 has no sign-off run. The top was balanced and repaired against the tile's global-route models,
whose registers spread over 78 ps against 71.7 ps on the routed tile.
