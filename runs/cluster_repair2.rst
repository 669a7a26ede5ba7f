================================================================================
Top: second repair round on the routed database (slew and the pair paths), trial
================================================================================

A trial of a second repair round on the routed top, after the first round (7_1, cluster_hold_eco) and
ahead of the threshold-swap ECO, on release2's databases (commit e7025a9 and the working files of this
record; make target `cluster-route-repair`, script `flow/cluster/route_repair.tcl`). It aims at three
open items: the top's slew (37 pins at SS in release2b), the flat setup misses across the tile boundary
(-90.2 ps) and the top's last hold endpoint (-0.82 ps at FF). The stage is not in the chain to GDS: the
ECO still reads 7_1, and no release figure comes from this trial.

What was read first
===================

In sessions on release2's final database at SS, on the route's extraction and the tile's SS model:

- The broadcast element into `u_tile_p2_l1` (flat -90.2 ps): in the top, `place26656` (BUFx2) drives
  33.0 fF at 267 ps of slew, the next BUFx3 then takes 149 ps, and `place26654` (BUFx6f, 41 fF, five
  tile pins) reaches `bcast_own[88]` at 298 ps of slew, where the flat path shows the tile's input hold
  buffer taking 172 ps. Swapping `place26656` to BUFx6f and `place26654` to BUFx12f in the session took
  the arrival at the tile pin from 1,567.8 to 1,463.2 ps (104.6 ps earlier).
- The shift counts into the lane-1 tiles (flat -62.8 ps, the top's sign-off -13.5 ps): the tile's
  output buffer (BUFx2) drives 33.2 fF of top net (29.5 fF of it wire, 118 um to the next top buffer),
  108 ps at 202 ps of slew, where the tile was closed with an output load of 4 fF.
- The result outputs of pipe 3 (rf_p3_res, 19 of the 37 slew pins): the port buffers (BUFx2 and BUFx3)
  stand beside the tiles 127 um from the pins. `rf_p3_res[107]` (537 ps) is routed about 45 um east,
  down the channel between the halves on M3 and back on M2, about 220 um of thin metal (42.6 fF of
  wire). Swapping its buffer to BUFx12f gave 469 ps; `rf_p3_res[87]`, routed mostly on M6 and M7, went
  from 404 to 270 ps.
- The clock slew at TT (27 pins): all on four CSR counters, 48 flops each behind one BUFx12f after its
  gate, 34.6 to 40.5 fF. Swapping the four drivers: SLVT 63.8 ps, BUFx16f 62.8 ps, BUFx24 61.3 ps,
  BUFx16f in SLVT 61.3 ps. No driver reaches 60 ps on that net; this round leaves the clock alone.

The stage
=========

Two sessions, one corner each. A first version loaded SS and FF together: the AXI clock, generated at its
gate, then took the slow corner's latency up to the gate at the fast corner too, and hold read -252.9 ps
(TNS -37.3 ns) on the AXI outputs where sign-off reads none, so it was stopped before it repaired.

- Slew session (SS), on 7_1's database: the nets over the 320 ps limit (180 before the ECO's threshold
  swaps) are repaired at 288 ps with every other net held (dont_touch); then the pair paths (the top's
  nets from a tile's broadcast and shift-count outputs through its buffers to the tile pins, 2,358 nets)
  at 200 ps; then the port buffers of the output nets over the limit, which the repair leaves alone, take
  BUFx12f. It writes its database and the nets' pins and cells' places from before its changes.
- Route session (FF): hold repair with a 3 ps margin; new and resized cells legalised with all others
  locked; the changed nets lose their wiring and get guides (a new net copies the guides of the net that
  its buffer splits; each pin gets the guide cells around its own shape; a pin apart from its net's
  guides is joined by a path one guide cell wide; a guard stops the stage above 400 um² of guide); the
  detailed router routes them at 8 threads; fill and extraction.

A trial at 150 ps on the pair paths took 1,151 buffers on 891 nets; 200 ps was taken instead.

.. code-block:: text

   route_repair: 180 nets over the slew limit, 2358 nets on the pair paths
   [INFO RSZ-0038] Inserted 94 buffers in 174 nets.      (21 resized)
   [INFO RSZ-0038] Inserted 361 buffers in 342 nets.     (65 resized)
   route_repair: 85 port buffers upsized
   route_repair: route session, before its repair
   worst slack min -1.16
   [INFO RSZ-0032] Inserted 10 hold buffers.
   route_repair: 157 kept cells moved or resized, 1121 nets to route again, 465 of them new, 0 for tile-edge contacts
   route_repair: largest guide added 21.4 um2
   route_repair: 13548 guides copied from the nets that the buffers split, 380 pins bridged

Runs of the route session
=========================

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Detailed route
     - Stopped by
   * - 1
     - guide cells of pins and bridges on M2 to M4
     - did not start
     - DRT-0218 on 15 nets: their pin guides met their route's M6 and M7 guides only across M5
   * - 2
     - guide cells on M2 to M7
     - pass 0: 17,119 faults (24 min); pass 1: 572; pass 2: 427 at 60%
     - DRT-1231, `u_tile_p1_l0/fwd_out[335]` has no access point, on a net the stage did not change
   * - 3
     - that net's wiring taken off too
     - pass 0: 17,126; pass 1: 571; pass 2: 426 at 60%
     - DRT-1231 at the next pin, `fwd_out[336]`

   * - 4
     - besides, every net on a tile pin under the changed nets' M4 and M5 guides routed again with
       them (2,955 nets, 4,078 in all)
     - pass 0: 20,192; pass 1: 864; pass 2: 679 at 60%
     - DRT-1231, `u_tile_p1_l0/bcast_own[79]`

The router converges fast once past its first pass (17,126 to 571 in run 3), so the round looks
routable; what stops it, three times in its third pass, is a pin of `u_tile_p1_l0` without an access
point: twice on tile-to-tile nets that the stage had not changed (`fwd[1103]`, `fwd[1104]`), and once,
with every net on a tile pin under the changed nets' guides routed again, on a broadcast pin. The
detailed router's pin access ran without a warning at the start of each run (12,706 pins), and the
first round (7_1) routed 1,739 nets on the same database without this stop. The closing notes of the
sign-off tool describe the same stop on an ECO route and take the named nets' wiring off as the cure;
here it moved the stop to the next pin twice. The cause of the lost access on that one tile is not
found yet (it stands flipped, FS, like five other tiles that did not stop the router). Each run of the
route session took up to 44 minutes to its stop (13.2 GB at its peak in run 4); the slew session
took 2.3 minutes.

What this gives
===============

No database: the round stays out of the chain to GDS, and release2b's figures stand. It counts as the
third attempt on the top's slew (after moving the port buffers to the pins, which cost rf_out 40 ps on
the global route, and the first round's repair over the whole design, cluster_hold_eco) and as the first
on the flat pair paths and the last hold endpoint. What is learnt for the next run of the top:

- the slew and pair-path repair is small enough at 200 ps (455 buffers, 86 resized, 85 port buffers
  upsized) and its route converges to a few hundred faults in two passes;
- `rf_p3_res[107]` and its neighbours need their routes off the thin layers in the channel between the
  halves, which upsizing does not give (469 ps with BUFx12f): guides on M6 and M7 over the tiles, or the
  port buffers nearer the pins with the rf_out budget re-derived;
- the clock slew at TT needs the counters' gated nets split under two drivers in the clock stage
  (`flow/cluster/clock.tcl`, where a gate's registers within 40 um of their centre get one buffer);
- the stop on `u_tile_p1_l0`'s pins needs its cause found before the round can be taken.
