===========================================
Top level: M6 over the tiles, second round
===========================================

The first global route of the top found M6 6 of 9 tracks taken in every gcell over every tile before any
net was routed. Short global routes of 50 nets, where whatever the router counts as used is its own
blockage, showed the cause: with the top's power grid deleted M6 still lost 5 of 9 tracks; with the M5
rectangle removed from a copy of the tile's abstract, M6 came back (1,611,783 to 2,457,936 tracks). The
router derates the layer above a macro whose abstract blocks M5 whole, although the tile leaves M6 free.

The floorplan now reads a run-time copy of the abstract without its M5 rectangle and blocks M5 over each
tile with the top's own obstructions (6,552 rectangles, every tile pin left open by one M5 pitch; 0 of
1,571 signal pins covered). Tracks through the narrowest column over tile p0_l0 on M6 went from 116 to
270. The grid changed as well: the M8 and M9 straps keep the kit's 1.0 um spacing for wide metal (0.8 um
broke it), the pairs are centred on the tiles, and the channel pairs are 0.6 um wide, since they feed only
the top's rows. The top's IR drop was not analysed.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS (ps)
     - First global-route overflow
     - M6
     - M4
     - M7
     - Global route
   * - first round (stale depth-2 tile views)
     - -388
     - 66,893 after 20 passes
     - 63,933
     - not read
     - 1,206
     - 1 h 31 min
   * - M5 obstruction and new grid, density 0.6
     - -236.8
     - 54,225
     - 20,301
     - 11,625
     - 2,334
     - stopped at pass 9
   * - the same at density 0.35
     - -193.0
     - 37,805
     - 17,071
     - 5,959
     - 1,896
     - stopped at pass 15 of 20 (36 min)

M6 use over the tiles fell from 68% to 36 to 46%; M7 stays at 90% over the lowest pipes. The overflow
that remains lies in the gcell rows of the three pair channels beside the tiles' control pins, between
x = 130 and 400 um (broadcast, compare mask and element-size nets and buffered nets crossing between the
halves, demand 36 to 43 against 24). At placement every failing path runs from a tile to a
``scan_out_tile`` port at the 610 ps functional budget, and a tile's ``shift_count_out`` leaves it 849 ps
after the clock toward the other lane (-9.8 ps).

These runs read interim views of the depth-3 tile made from its global-route database, with global-route
parasitics in the timing model.

Not done: a converged global route, the clock tree, detailed route, IR drop and hold.
