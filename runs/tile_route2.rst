==================================
Second pass of the tile to its GDS
==================================

The tile with one broadcast element and the sparse adder (tile_wiring) went from synthesis through the
clock tree, hold repair, global and detailed route to its GDS and views, and then through the whole
sign-off run. All stages ran in the project's flow with 8 threads.

Placement and clock tree
========================

Two changes came from the first pass. The shift-count inputs' budget went from 925 to 900 ps, which
gives hold buffers room (the first pass ended the tree at -9.5 ps hold there), and the tree stage repairs
setup once more after hold, because a hold buffer placed ahead of the fanout of ``ctl_opcode[2]`` had
cost the carry-in registers 46 ps in the first pass (-41.6 ps).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Worst setup path
     - Hold at FF (ps)
     - Cells
     - SLVT
   * - placement
     - -5.1
     - fwd_in[145] to cmp_mask[1]
     - +4.8
     - 27,642
     - 1.8%
   * - clock tree, hold and setup repair
     - -2.6
     - mask_bits[4] to R1 value[77]
     - +0.5
     - 29,757
     - 2.9%
   * - global route (global-route parasitics)
     - -392.9
     - element[23] to cmp_mask[2] (detours)
     - -75.4
     - 29,757
     - 2.9%

The tree has insertion 184 to 277 ps at SS (93 ps skew) and hold repair put in 1,593 buffers, most of
them on the operand and broadcast inputs, whose minimum budget is 0 from the mean clock arrival.
Utilization after the tree is 65%.

Global and detailed route
=========================

Global route after the tree overflowed by 3,498 (M2 937, M4 2,484), against 12,364 in the first pass,
with 288,271 um of wire. The hold buffers raise it from 1,270 before the tree. What is left lies in one
band at x = 64 to 96 um (2,891 of 3,405 in the congestion report), over bits 32 to 48 of the lower
64-bit element, where the broadcast element and the forwarded stages' shift-count reduction meet the
shift and adder wires.

The first attempt of this pass, on the tile before the wiring change, overflowed by 12,364 after the tree
(setup -41.6 ps and hold +1.5 ps there), and its first detailed-route pass took 31 minutes and ended with
110,479 violations, so it was stopped. On the new tile detailed route was capped with
``-droute_end_iter 3``, which gives passes 0 to 3:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Time
   * - 0
     - 66,628
     - 26 min
   * - 1
     - 52,756
     - 20 min
   * - 2
     - 50,462
     - 30 min
   * - 3
     - 45,925
     - 88 min

The violations after pass 2, by layer (the router's own table):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0   1321      0    727      0
   EOL                  0   2333      0   1153      0   1236      0     39
   Metal Spacing       66   1822      0   1823      0   1163      0     67
   Short                0  11600    456   1844     55   4265     16     34
   eolKeepOut           0   8814      0   4088      0   6967      0    171

Shorts and end-of-line keep-outs on M2 and M4, the two east-west layers, are most of them, where the
global route overflowed. The router does not converge at this demand: each pass clears only a few
thousand, and the last pass took 88 minutes for 4,537.

The final database, DEF, SPEF and GDS were written from that route. On the extracted parasitics of the
shorted and detoured wiring, setup at SS is -533.2 ps (the broadcast element to the compare mask) and
hold at FF -40.2 ps, and the tree has 218 ps of setup skew between its gated branches. These figures say
little about the design until the wiring is clean. SLVT stays at 2.9%.

.. code-block:: text

   forwarding in                -240.9  fwd_in[321] -> u_merge.cmp_mask[2]$_DFF_P_/D
   control word in               -99.2  ctl_sel_a[2] -> u_ctl.select_a_pair[1]$_DFF_P_/D
   shift count out              -210.1  u_merge.g_stage[1].value[45]$_DFF_P_/QN -> shift_count_out[2]
   register to register         -533.2  u_operand.element[23]$_DFF_P_/QN -> u_merge.cmp_mask[2]$_DFF_P_/D

.. image:: pictures/tile_route2_layout.png

The routed tile (253.2 x 20.79 um): M4 (yellow-green) fills the middle, with M5 straps and pins in red.

A partial sign-off run on this database passed placement and grid, once their pending rows from the
first pass were removed, and its slack check read the same -533.2 ps setup at SS (459 of 3,720
endpoints) and -40.2 ps hold at FF (191 endpoints, scan SI paths between operand registers) as the flow.
On the GDS its DRC check found M4 spacing and bend faults (M4.S.2 1,298, M4.AUX.3 806, M4.S.1 596),
V4 spacing 204 and a few on M5 and V3, and LVS traced 380 shorts, VDD to VSS among them, all from the
router's shorts. The routed views for the top and a whole sign-off run on this database were not made in
this round.

.. image:: pictures/tile_route2_groute_m4.png

M4 use at global route after the tree: over 100% (dark red) from about x = 55 to 190 um, worst at x = 64
to 112 and 140 to 190 um.

What next
=========

The hold buffers add about 2,200 overflow, so the tile needs its wiring cut further before the tree. The
largest remaining source in the hot band is the shift-count reduction of the forwarded stages (bits 6 to
63 of each of the pair's three stages ORed toward the count pins). Registering each stage's reduced count
beside its value, as OP1 already does for operand B, would take those wires out. The broadcast element and
the byte shuffle come next.
