===========================================================
Top clock balanced at global route, and one route kept
===========================================================

The tree stage balances the top's registers against the tiles on placement estimates. In
cluster_route4 the routed clock then came out 45 to 76 ps later at the tiles' pins and up to 40 ps
later on the top's long gated branches, while the compact branches in the west strip kept their
estimate, and flat skew over both levels was 112.0 ps at SS and 133.3 ps at FF against 100. Two trials
start from the tree-stage database of cluster_clock3 (commit 2994f26, 4_cts.odb) and take it through
global route, hold, detailed route and the ECO, with the tile of tile_route5. Setup is at SS and hold
at FF.

Balance on the global route
===========================

A new step (flow/cluster/clock_balance.tcl) runs in the global-route stage, on the slow corner, right
after the first route. It measures what the route adds to each clock pin over its placement estimate,
then delays the six tile taps to the latest one, the trunk until the top's latest register is no later
than the target, and the top's tree point by point from the root down, with the tree stage's delay
buffers, aims and rule of taking back a buffer that overshoots. The new buffers are judged on placement
estimates plus each pin's offset, since they stand beside their loads, and routed incrementally at the
end. The target is the tiles' mean plus 15 ps, what routing added to the tiles and not to the top in
cluster_route4 (tile pins 19 ps later than on the global route, the top's branches about 2 ps).

.. code-block:: text

   balance: the global route adds 30.7 to 76.1 ps to the top's registers, 34.3 to 40.7 to the tiles' pins
   balance: chain buffer 19.9 ps at SS, from 187 stages
   taps round 0: 352.6 to 363.7 ps
   trunk step 0: latest register of the top 26.2 ps after the target
   trunk step 1: latest register of the top 0.5 ps after the target
   balance: top registers -21.5 to 10.8 ps off their aims about the target of 614.1 ps, 122 buffers

Global-route parasitics taken between incremental routes left the estimator inconsistent (EST-0104)
once a buffer had been taken out, and a second full route in the same session left nets unrouted
(EST-0026), hence the placement estimates inside the step.

First trial: the flow's routes made again
=========================================

In the first trial (c3) the stage then repaired and routed the whole top again, as the flow did, the
hold stage routed it again from scratch and once more after its repair, and the detailed router
followed that last route.

.. list-table::
   :header-rows: 1

   * - Point
     - Figure
   * - Balanced route
     - tile pins 365.0 to 376.1 ps, top registers 592.6 to 644.9 ps (AXI registers aimed 20 ps late)
   * - End of the global-route stage
     - setup -220.7 ps (from_tiles into mask reader 2, one stage of 324 ps); the capture branch 21 ps
       earlier than on the balanced route
   * - A fresh route of that database
     - setup -119.3 ps
   * - Hold stage
     - -36.3 ps (848 endpoints, 1.5 ns) on its fresh route; 897 buffers; -52.2 ps (54.4 ns) on the
       route made after the repair
   * - Detailed route
     - 9,581 faults after the first pass, 0 at the end; setup -122.5 ps
   * - ECO
     - 741 swaps; setup -91.4 ps (from_tiles and tile_to_tile), core_clk -23.3 ps
   * - Routed clock
     - lane-0 tile pins 421.4 to 435.6 ps, lane-1 382.4 to 389.0 ps; top registers 547.3 to 614.3 ps
   * - Flat, own checks
     - skew 139.2 ps at SS and 134.3 ps at FF; setup -152.9 ps at SS; hold -56.7 ps at FF; broadcast
       -73.1 ps at `u_tile_p2_l1/bcast_own`

The top's own spread fell from 93.2 ps (cluster_route4) to 70.9 ps at SS, but skew rose. Two causes:

- Every fresh global route of one placement moves the clock. The same database read -220.7 ps on the
  stage's own second route and -119.3 ps on a fresh one, and hold repaired on one route missed by
  54.4 ns in all on the next. The balance did not survive three more routes.
- The detailed router puts the lane-0 tiles 43 ps after the lane-1 tiles, against 5 ps on the global
  route. The west branch out of the gap (`clock_branch_l0_1_out`) runs 93 um with 24 um on M2 and M3
  and five layer changes through the crowded pair channel of pipes 2 and 3; the east one runs 70 um on
  M4 alone.

.. code-block:: text

   clock_branch_l0_1_out {'M2': 16.9, 'M3': 7.4, 'M4': 17.3, 'M5': 15.1, 'M6': 36.3}
   clock_branch_l1_1_out {'M2': 0.0, 'M3': 0.5, 'M4': 69.3, 'M5': 0.6}

The ECO stage stopped here on the first swap of a register (`eco: u_mask_regs.g_reader[1].bits_q[27]$_DFF_P_
is not a SDFHx1_ASAP7_75t_R`): the swap list lost the escaped brackets of the name. Fixed in commit
c8d05fe, which then made all 741 swaps.

Second trial: one route kept from global route to detailed route
================================================================

The router's segments, written by `grt::write_segments` and read back by `grt::read_segments` in a new
session, gave the same clock arrivals to the last digit and the same slack (-119.27 ps both), and an
incremental route worked after them. In the second trial (c4) the route is never made again after the
balance: the repairs of the global-route stage are followed by an incremental route, the stage writes
its segments, and the hold stage reads them back, repairs, and routes its changes incrementally. Opening
the incremental route around the resizer as well corrupted the router's edge usage (GRT-0228), so only
the legalisation is wrapped, as the resizer routes its own changes. The hold stage stops if any signal
net is left without guides for the detailed router.

.. list-table::
   :header-rows: 1

   * - Point
     - First trial (routes made again)
     - Second trial (route kept)
   * - End of the global-route stage
     - setup -220.7 ps, TNS -4.0 ns
     - setup -102.7 ps, TNS -2.6 ns
   * - Hold stage
     - -36.3 ps, 897 buffers, -52.2 ps after
     - -28.2 ps, 323 buffers, +5.0 ps after, in one minute
   * - Detailed route and ECO
     - setup -91.4 ps after the ECO
     - not measured (see below)
   * - Flat skew at SS and FF
     - 139.2 and 134.3 ps
     - not measured (see below)

The second trial's detailed route was cut off when its machine was replaced, and its databases were
lost with the machine. The two steps were judged on the figures above, at global route and hold, and
went into the flow as they stand (commit ce989ab). The first routed layout made with them is the
release run of `make signoff` from a clean checkout (run release1), whose figures are in its own record.

What is left
============

The lane-0 branch needs a wire that the detailed router cannot make slower than its global route: a
non-default rule of double width and spacing on the trunk's nets, kept to M6 and M7, or the trunk routed
before the signals. The 15 ps allowance for routing is a figure of one run and stays to be checked once
the trunk routes as planned.
