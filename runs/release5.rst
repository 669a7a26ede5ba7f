=====================================================================================================
Release run 5: make signoff from an empty build/, begun at commit 83887a7 (stopped in the top's repair)
=====================================================================================================

This run is `make signoff THREADS=8` in a clone of the project whose `build/` was an empty folder on
this machine, begun at 03:18 UTC at commit 83887a7 (the head of main then). Every stage of both levels
is built from the RTL. At 06:29 UTC, while the top's global route ran, the clone was moved to commit
e3cc862, which changes only the top's ECO stage (7) and that stage's list of inputs; no stage that had
run or was running reads either file, and the running make, which had read the Makefiles at its start,
runs the ECO from the new script. Every result of the run is therefore that of commit e3cc862's flow.
The clone was moved on to 0fb765a at 06:32 and to 50f9422 at 07:38 UTC; those commits change only the
run records, the README, the documents and `signoff/pending`, which the top's sign-off run reads when
it starts (the tile's run had ended at 05:24, with the pending list of commit 83887a7).

The run did not end. At about 08:00 UTC, while the top's repair on the routed database (stage 7_1) was
in its fast-corner session, the machine was shut down and replaced, and the run's `build/` folder was
lost with it. Nothing of the top was signed off, and no figure of the top in this record comes from a
sign-off run. Release run 6 (runs/release6.rst) starts again from an empty `build/` on the new
machine. This record gives what had ended by the stop.

Time and memory
===============

.. list-table::
   :header-rows: 1

   * - Part
     - Elapsed
     - Peak memory
   * - Tile, synthesis to its views
     - 1 h 29 min (03:18 to 04:47 UTC)
     -
   * - Tile detailed route (9)
     - 55.6 min at eight threads (77.2 in release3)
     - 4.7 GB
   * - Tile, whole sign-off run (4 jobs, beside the top's layout)
     - 29.8 min (04:54 to 05:24 UTC)
     -

Tile
====

The tile's stages came out equal to release3's, database for database by checksum, up to and including
the clock tree (7_cts); the global-route stage (8) did not. Its repair and hold buffers were the same, but
the detailed placement after them ended with a wire length 0.2 um off release3's (152,696.5 against
152,696.3 um), and every later stage differs. Those stages do not repeat exactly on this machine from
equal inputs at the same thread count, which release2 and release3 had seemed to show. The detailed
route of this tile ended with 0 faults in its 8th pass (release3: 1 fault left after 24).

Whole run (`signoff run --record`, 4 jobs): SIGNOFF FAIL on routing, whose every rule passes while the
pending row `viu_tile:routing` (release3's router fault) had become stale; the row is taken out.

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 240 s
           fail pending/*: nothing fails under the pending row viu_tile:routing: remove the row
   OPEN  electrical   11 of 13 items passed, 458 s
           fail slew/func/SS: 5 pins over; worst place7636/A 0.3358 ns (at most 0.32), _31858_/A 0.3349 ns (at most 0.32)
           fail slew/shift/SS: the same pins
   OPEN  slack        28 of 30 items passed, 458 s
           fail output_setup/func/SS: -0.044696 ns (at least 0), fwd_high_in[0] to shift_count_out[2]; 6 of 607 endpoints miss, by 0.2239 ns in all
           fail setup/func/SS: -0.007937 ns (at least 0), ctl_valid to u_operand.u_gate_decode.u_icg_23/ENA; 56 of 3940 endpoints miss, by 0.1261 ns in all
   PASS  drc, lvs, ir (VDD 0.194%, VSS 0.221%), clocks (16.96 ps at TT), corners, sdc and 17 more
   SIGNOFF FAIL viu_tile (not signed off): 23 passed; failed: routing; open: slack, electrical

Against release3b's tile: routing from 1 fault to 0, setup inside the tile from -22.4 to -7.9 ps, the
output budget from -37.1 to -44.7 ps, slew from 10 pins (346.4 ps) to 5 (335.8 ps); hold met at every
corner (+1.8 ps); cell area 3,137.3 um2. `runs/signoff.csv` holds these figures for the tile.

.. image:: pictures/release5_tile_layout.png

Top
===

What the run's logs showed before the stop (read while it ran; the logs were lost with `build/`):

- global route (5_1) ended at 06:48 UTC, and the slew session and hold repair on it (5_2) at 06:57;
- the detailed route (6) ended at 07:42 UTC with 0 violations;
- the repair on the routed database (7_1) had ended its slow-corner session, which upsized 94 of the
  output ports' buffers, and was in its fast-corner session at the stop.

The top's ECO (7), its GDS, its whole sign-off run and the project's own checks on both levels did not
run. The top's figures of the README stay release4b's and release4d's.
