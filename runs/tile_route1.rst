=================================
First pass of the tile to routing
=================================

The tile at ``FWD_DEPTH`` 3 went from its trial placement through the clock tree, hold repair and global
route, and into detailed routing, which was stopped. The whole sign-off run was then made on what existed.

Clock tree and repair
=====================

The tree is built from the clock pin at the centre of the north edge, with LVT buffers, one subtree for
each of the 8 clock gates and 17 delay buffers for balance: insertion 179 to 255 ps at SS (76 ps of skew)
and 99 to 155 ps at FF (56 ps). After the tree the SDC is read again with the tree built, so the port
budgets count from the registers' mean clock arrival. Hold repair at FF put in 1,584 buffers (+3.5% of
area, utilization 65%), most on port registers, whose minimum budget is 0 from the mean while they are
clocked up to about 40 ps after it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Worst setup path
     - Hold at FF (ps)
     - Cells
     - SLVT
   * - placement
     - -10.4
     - fwd_in[276] to R1 value[51]
     - +4.8
     - 28,511
     - 2.5%
   * - clock tree
     - -36.5
     - ctl_opcode[2] to alu_carry_in[3]
     - -9.5
     - 30,592
     - 4.5%
   * - global route
     - -398.3
     - own_element[14] to cmp_mask[6] (detours)
     - -46.5
     - 30,592
     - 4.5%

Two hold misses are left on ``shift_count_own`` and ``shift_count_pair`` into ``u_shifter.count``: with
the 925 ps input budget, setup slack (+10.5 ps) and hold slack (-9.5 ps) leave about 1 ps, so no buffer
fixes hold there. The setup loss on ``ctl_*`` appeared after hold repair.

Global route
============

Global route on M2 to M5 (clock on M4 and M5) overflowed by 26,719 on 6,065 gcell edges, 99% of it
east-west on M2 and M4 between x = 64 and 192 um, with 253,679 um of wire. The first detailed-route
pass ended with 130,715 violations at 4.6 GB and was stopped after 55 minutes. About 907 nets cross the
tile's middle against about 880 east-west tracks; 588 of them come from the shifter's EX2 logic, whose
right shifts reversed the lane twice.

The shifter was rewritten to shift in place, with the byte shuffle split by 64-bit halves. On a copy of
the project, with the same settings and before the clock tree:

.. list-table::
   :header-rows: 1

   * - Overflow by x (um)
     - 64 to 96
     - 96 to 128
     - 128 to 160
     - 160 to 192
     - Total
   * - lane reversal
     - 3,135
     - 10,887
     - 10,455
     - 2,174
     - 26,719
   * - in place, shuffle by halves
     - 2,884
     - 1,606
     - 279
     - 2,059
     - 6,893

The new tile synthesizes to 25,879 cells and places at -9.1 ps (hold +4.8 ps). What is left lies in two
horizontal bands either side of the middle, over the full height of the tile, and its cause is not found
yet (the shuffle's 8:1 selects, whose inputs the placer may spread over the half, and the broadcast
replication are the first candidates).

Sign-off
========

The whole run on the tile gave SIGNOFF FAIL: lock, design, bench, coverage, mutants and size pass; every
other check failed only because there is no routed database, and record because runs/signoff.csv has no
row yet. Each failing item stands in signoff/pending with its figure and cause. On the clock-tree
database a partial run passed gatesim, equiv, rtl, structure, crossings and placement; grid failed there
because 16,118 supply pins of late cells were on no net, which the route stage ties by global_connect.

Not run: detailed routing to the end, GDS, the routed views, IR drop, DRC and LVS, and the sign-off
timing on extracted parasitics.
