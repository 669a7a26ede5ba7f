======================================================
Top level: scan, clock tree, global and detailed route
======================================================

The top went from placement through scan, its clock trunk, hold repair, global route and one pass of
detailed route. All of it ran against interim views of the tile made from the tile's global-route database
(estimated parasitics in the timing models), first of the tile before the wiring change and then of the
new tile (253.2 x 20.79 um), on 4 threads.

Global route
============

The register-file buses of pipes 1 to 5 cross the lowest tiles on M7, about 20 nets in each 1.99 um bit
column. With the flow's flat 0.25 adjustment on M2 to M7 the router kept 6.75 of 9 M7 tracks a gcell, so
M7 over pipes 0 and 1 was 87 to 89% used, and the nets whose pins sit on a pair channel's edge could not
climb onto the nearly empty M6 over the tiles and piled onto the channel's M6 instead. In one hot gcell
column of pair channel 0 (x = 220 um, M6) 63 of 111 nets were broadcast nets. The adjustment on M6 and M7
is now 0.1, with M2 to M5 left at 0.25:

.. list-table::
   :header-rows: 1

   * - Run (same placement)
     - M3
     - M5
     - M6
     - M7
     - Overflow
   * - 0.25 on every layer, 2 passes
     - 2,219
     - 2,157
     - 14,140
     - 3,061
     - 21,617
   * - 0.1 on M6 and M7, 5 passes (4 min)
     - 0
     - 0
     - 0
     - 0
     - 0

Soft placement blockages over the pair channels were tried as well: the channels' cells fell from about
2,000 to under 450, but placed WNS went from -23.8 to -231.6 ps, and the layer change alone was enough.
After the tree and hold repair the global route converged with 0 overflow in 8 minutes (M6 15.2%, M7
41.6% used; M7 over the tiles of pipes 0 to 5 at 71, 73, 58, 55, 26 and 23%).

Scan
====

The top's 1,798 flops become SDFHx1 before placement and are stitched after global placement into six
chains by height, in the order of the west-edge ports: 300, 300, 300, 300, 300 and 298 flops. The
project's scan-shift simulation passed on the stitched netlist and again after the tree and hold buffers
(66 chains, 413 cycles). The tiles' scan outputs reach the west edge from up to 520 um away, which the
610 ps functional budget could not hold (-193 ps at placement). Their only reader is the scan unload,
in mode shift, so the functional SDC now has a false path to ``scan_out_tile`` with that reason, and the
interface specification says so.

Clock tree
==========

The trunk's first run stopped at CTS-0056 because the list of tap nets went through Tcl list quoting,
which wrapped the escaped names in braces. The balancing step also looked up delay buffers by a name that
insert_buffer had changed, and read the corner from an unordered dictionary. Hold repair with SS and FF
loaded together gave ``axi_clk`` the slow latency at FF and chased misses of up to 338 ps, so it now runs
in a session with FF alone: -114.3 to +4.8 ps with 10,221 buffers, most of them on the 4,608 operand
inputs. The tree of the first run, on views of the tile before the wiring change:

.. list-table::
   :header-rows: 1

   * - Corner
     - Tile clock pins (ps)
     - Top registers, min / mean / max (ps)
     - Skew over the top's and the tiles' registers (ps)
   * - SS
     - 262.6 to 276.7
     - 354.5 / 511.9 / 583.7
     - 229
   * - FF
     - 165.7 to 191.3
     - 215.0 / 305.4 / 361.1
     - 146

On the new tile the tree gave 234.3 ps of skew at SS and 150.9 ps at FF, and 270.1 ps at SS once
routed. The skew misses its 100 ps limit: each gated net of the top is built as its own tree under the
trunk's tap list, and the tree builder does not balance those branches against each other.

Timing and detailed route
=========================

The figures of the last run, on the interim views of the new tile:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS (ps)
     - TNS (ns)
     - Run time
   * - placement, ideal clock
     - -19.1 (axi_out)
     - -0.18
     - 6 min
   * - clock tree and setup repair
     - -170.5 (tile_to_tile)
     - not read
     - 8 min
   * - hold repair at FF alone (6,242 buffers)
     - hold +4.9
     -
     - 2 min
   * - global route, 0 overflow
     - -224.0 (issue)
     - not read
     - 9 min
   * - detailed route, two passes, extracted
     - -275.4 (from_tiles)
     - -262.4
     - 76 min

.. code-block:: text

   group            WNS (ps)     TNS (ps) endpoints   failing
   axi_in               -9.3         -9.3       197         1
   axi_out             -87.9       -217.8        39         3
   control            -106.0      -2148.3       429        56
   from_tiles         -275.4    -258624.4      8488      4641
   issue              -196.1      -1572.2       285        10
   rf_in               125.6          0.0      4608         0
   rf_out              -25.1       -139.3      1590        11
   stall                43.8          0.0         1         0
   tile_to_tile       -172.9    -234854.7      6312      4420
   core_clk           -101.6      -4243.9      3018       112
   axi_clk             363.5          0.0       378         0

The paths from and between the tiles fail because the interim models carry the tile's global-route
detours: the model gives ``fwd_out`` 532.65 ps of clock to output and ``fwd_in`` 715.18 ps of setup,
against 0.47 ps of wire between the two tiles of a pair, so the loop is the tile's own and is judged
again on its routed views. The issue, control, AXI and the top's own groups fail on the top's internal
skew: routed at SS its registers are clocked from 377.6 to 647.7 ps, against tile means of 542.7 to
589.5 ps (270.1 ps of skew over both levels). Building the top's sinks with the stock tree builder first
and adding the trunk afterwards was tried on the earlier placement: the top's own spread fell to 137 ps,
but the AXI branch came out at 1,062 ps and setup after the tree went from -130 to -355 ps, so the tap
list method stays.

The tiles' scan inputs now also have a setup false path in mode func, with its proof as a check: the
placement and route stages stop if a ``scan_in_tile`` bit reaches, through buffers, anything but its own
tile's ``scan_in`` pin (seen to fail with a flop's D pin joined to one of them). Hold stays checked on
both scan port groups.

The first detailed route stopped at 18 minutes with DRT-0255 (no path for ``fwd[3484]`` across pair
channel 2). With a west strip of 23.976 um every tile pin stood half an M5 pitch off the top's M5 tracks.
The floorplan now puts the tiles' x on multiples of both the M5 pitch and the site width and checks every
tile pin against the tracks, and the gap between the halves (now 6.048 um) keeps the tile's strap pitch,
so that the channel stripes land on the tile's M5 straps, the only columns of its north edge free of
forwarding pins. The die is 543.510 x 181.170 um (3.000:1) around the new tile. After that rebuild the
first pass ran through in 32 minutes and ended with 20,854 violations:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0     85      0   2460      0    111      0    132      0
   EOL                  0      0    814      0     36      0    160      0     63      0     42      0      6
   Metal Spacing       34      0    233      0    323      0    212      0   6402      0    297      0     48
   Short                0      1    886     15     75      2    310      6   1503      1    131     13     98
   eolKeepOut           0      0   3484      0    157      0    865      0    196      0    132      0     87

The second pass (``CLUSTER_ROUTE_PASSES`` 1 gives passes 0 and 1, 32 and 38 minutes) left 9,311: M5
spacing 5,962, V4 cut spacing 915, M2 end-of-line keep-out 807 and M4 keep-out 272. A likely cause, not
confirmed, is that ``fwd_out[b]`` and ``fwd_in[b]`` stand on adjacent M5 tracks in both tiles of a pair,
so every forwarding bit swaps tracks in the channel and needs V4 vias on neighbouring tracks.

.. image:: pictures/cluster_route1_layout.png

The routed top: the register-file buses on M7 over the tiles, the M8 and M9 grid, the west strip.

Sign-off
========

A whole run of the top was started before its route had ended and gave SIGNOFF FAIL. Lock, design,
bench, coverage, mutants, size and goals passed; every layout and timing check, and gatesim on the final
netlist, failed because the final database did not exist yet; antenna is not applicable, since the kit
has no antenna rules. The tile's routed GDS and views did not exist either, so the top has no GDS, DRC
or LVS yet, and its IR drop was not analysed. The tiles' chains are 368 and 372 flops in the new tile,
and the scan-shift simulation of all 66 chains passed on the tree database.

A partial run on the routed top then passed placement (4 of 4) and grid (7 of 7). Routing failed with the
router's violations (3 of 35 items passed; V4 cut spacing 915, M2 end-of-line keep-out 807), and macros
failed on one item: the top was laid out with the copy of the tile's abstract without its M5 blanket,
so its M5 obstructions differ from the tile's own LEF.

