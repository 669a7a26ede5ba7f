==================================================================
Trial tile_slew4: the tile's slew repair on the global route with a 10% margin
==================================================================

The tile's sign-off leaves five pins over the 320 ps slew limit at SS on routed wires (release5 and
release run 6 alike, worst `place7636/A` at 335.8 ps). On the global route's parasitics the repair in
stage 8 found no net over the limit, so the nets that the detailed route made slower were never
buffered. This trial gives that `repair_design` a slew margin of 10%, so that it mends every net over
288 ps on the estimate, and routes the tile again. It ran in a clone whose `build/` held a copy of
release run 6's tile, from stage 8 on (`make tile-final tile-views THREADS=4`, at a low priority beside
the release runs), with `signoff run --only slack,electrical,routing,drc` on the result.

.. code-block:: text

   stage 8:  [INFO RSZ-0034] Found 3 slew violations.
             [INFO RSZ-0038] Inserted 6 buffers in 3 nets.
   stage 9:  0 violations after the route (27.5 minutes at four threads)

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 29 pins over; worst _31588_/A2 0.3297 ns (at most 0.32)
           fail slew/func/TT: 27 pins over; worst _31588_/A2 0.3301 ns
           fail slew/func/FF: 36 pins over; worst _31588_/A2 0.3457 ns
   OPEN  slack        28 of 30 items passed
           fail output_setup/func/SS: -0.025262 ns, fwd_high_in[0] to shift_count_out[0]; 6 of 607 endpoints
           fail setup/func/SS: -0.020042 ns, ctl_valid to u_operand.u_gate_decode.u_icg/ENA; 49 of 3940 endpoints
   PASS  routing, drc

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run 6
     - tile_slew4
   * - Pins over the slew limit at SS, TT, FF
     - 5, 0, 0 (335.8 ps)
     - 29, 27, 36 (345.7 ps at FF)
   * - Setup inside the tile at SS
     - -7.9 ps, 56 endpoints
     - -20.0 ps, 49 endpoints
   * - Output budget at SS
     - -44.7 ps
     - -25.3 ps

The six new buffers moved the legalised placement, and the net of a placement repair buffer
(`place7362`, a BUFx6f driving 66 pins) routed slower than before, at every corner. The five pins of
release run 6 were mended, but 29 others came in their place, and the setup inside the tile got worse.
The change is not taken. This is the fourth attempt at the tile's slew pins (after the threshold-swap
ECO of the closure pass, tile_eco2 and tile_eco3), and the second, after tile_eco3, that showed the
route of this tile moving a few long nets over the limit whenever the placement changes.
