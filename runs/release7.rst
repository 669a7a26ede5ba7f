=======================================================================================================================
Release run 7: make signoff from an empty build/ with the derates in the tile's views (ended without the top's verdict)
=======================================================================================================================

The top is timed on the tile's Liberty models, and write_timing_model writes their arcs at nominal
delay. OpenSTA applies the top's 5% derates to a model's delay arcs (a clock-to-output arc went from
98.49 to 103.42 ps under the late derate, measured on a model of the placed tile) but not to its setup
and hold checks, so the top saw every tile input's check without the derated clock tree and data path
inside the tile. Flat timing derates both, and on release4b's layout it found the mask reader's paths
into the tiles 9.1 ps short of hold at FF where the top's sign-off on the models had met them
(runs/release4b.rst).

Commits 48751da and f445ae2 measure in each corner's view session, for every input and edge, the worst
setup and hold slack into the tile's registers and clock gates with the derates and without them, each
input launched at the ideal clock edge, and add the difference to the model's check tables. On this
run's tile (equal to release run 6's):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, ps added (least, mean, most)
     - Hold, ps added (least, mean, most)
   * - SS
     - 12.3, 26.6, 48.5
     - 11.8, 17.1, 21.2
   * - FF
     - 7.4, 15.2, 27.9
     - 7.3, 9.7, 12.1

At `mask_bits[4]` the hold check at FF grows by 8.7 ps, where flat timing on release4b's layout put the
derates' share at 8.8 ps. The first version of the script (48751da) also counted the derated launch of
the SDC's input delays, which count from a register clock pin inside the tile (15.3 ps at that pin); it
was mended before this run's views were written.

The run is `make signoff THREADS=4 SIGNOFF_CLUSTER_JOBS=5` in a clone at commit 48751da, with an empty
`build/`, begun at 08:26 UTC beside release run 6. The clone moved to f445ae2 before the tile's views
were written; those commits change only the view scripts. Its top stopped in 7_1 at the same place as
release run 6's (DRT-1231, on `u_tile_p1_l0/bcast_pair[41]` and `bcast_pair[58]`), and was started again
at 12:10 UTC at commit 17558f7, which changes only that stage.

Top, against release run 6
==========================

.. list-table::
   :header-rows: 1

   * - Stage
     - Release run 6 (nominal views)
     - Release run 7 (derated views)
   * - 4_2 hold at FF
     - 1,267 endpoints, 2,303 buffers
     - 1,981 endpoints, 4,077 buffers
   * - 5_2 hold at FF
     - 1,764 endpoints, 1,999 buffers
     - 1,143 endpoints, 1,396 buffers
   * - Hold buffers in all before the route
     - 4,302
     - 5,473
   * - 5_1 overflow
     - 0
     - 0
   * - 6 detailed route
     - 0 violations, setup -109.4 ps at SS before the repair
     - 0 violations, setup -89.7 ps at SS before the repair

The derated views cost 1,171 more hold buffers before the route, and the route stayed clean. The
restarted 7_1 met DRT-1231 again and routed the whole top again (439 router faults left after 15
passes; hold at FF -7.17 ps on the new extraction). The top's whole sign-off run was killed (exit 137,
no report) while release run 6's ran beside it on this machine without swap space, so the top has no
verdict. The flat sessions ran:

.. code-block:: text

   MISS  flat_timing func/SS/setup: WNS -69.2 ps, 171 of 53151 endpoints
   MISS  flat_timing func/FF/hold:  WNS -6.0 ps, TNS -10.3 ps, 2 of 53271 endpoints
   MISS  flat_timing shift/FF/hold: WNS -6.0 ps, 2 endpoints

Release run 6, on nominal views, met flat hold (+1.8 ps) after the same kind of re-route, so this run
does not show the derated views helping; the re-route without a repair after it blurs both. The views
are not taken into a release until a run whose 7_1 ends in its ECO route is compared.
