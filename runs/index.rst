====
Runs
====

One row per run that decided something. Slack is at the slow corner (SS, 5% derates, 33 ps setup
uncertainty) and hold at the fast corner (FF, 8 ps), both on placement parasitics before the clock tree
unless the stage says otherwise. Area is standard-cell area without taps and fill.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 8 9 8 8 6 9 12

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um²)
     - Record
   * - First tile placement, default ABC script, FWD_DEPTH 2
     - tile
     - placement
     - -613.4
     - -137.9
     - -8.1
     - not routed
     - not routed
     - not read
     - tile_trial.rst
   * - Tile placement, delay mapper, FWD_DEPTH 2
     - tile
     - placement
     - -368.6
     - -51.4
     - -6.9
     - not routed
     - not routed
     - not read
     - tile_trial.rst
   * - Tile with slice copies, setup repair, FWD_DEPTH 3 (old shift-count split)
     - tile
     - placement
     - -296.5
     - -2.1
     - not read
     - not routed
     - not routed
     - 3,143
     - tile_trial.rst
   * - Tile trial placement at FWD_DEPTH 3
     - tile
     - placement
     - -10.4
     - -0.2
     - +4.8
     - not routed
     - not routed
     - 3,221
     - tile_trial.rst
   * - First top placement and global route (trial tile model, ideal clock)
     - top
     - global route
     - -984
     - -131
     - not read
     - 66,893
     - not routed
     - not read
     - cluster_groute1.rst
   * - Tile through the clock tree and global route (lane reversal in the shifter)
     - tile
     - global route
     - -398.3
     - not read
     - -46.5
     - 26,719
     - 130,715 (first pass, stopped)
     - not read
     - tile_route1.rst
   * - Tile with the shifter in place, global route before the tree (copy)
     - tile
     - global route
     - -9.1 (placed)
     - -0.2 (placed)
     - +4.8 (placed)
     - 6,893
     - not routed
     - 3,307
     - tile_route1.rst
   * - Top with M5 obstructions, new grid, density 0.35 (interim depth-3 tile views)
     - top
     - global route (stopped)
     - -193.0 (placed)
     - -2.5 (placed)
     - not read
     - 37,805 (first route)
     - not routed
     - not read
     - cluster_groute2.rst
   * - Tile with the in-place shifter, first attempt to its GDS (stopped in detailed route)
     - tile
     - detailed route, first pass
     - -41.6 (tree)
     - -0.28 (tree)
     - +1.5 (tree)
     - 12,364
     - 110,479 (first pass)
     - 3,526
     - tile_route2.rst
   * - Tile wiring change: one broadcast element, sparse adder (copy, before the tree)
     - tile
     - global route
     - -5.1 (placed)
     - not read
     - +4.8 (placed)
     - 1,270
     - not routed
     - 2,701 (synthesis)
     - tile_wiring.rst
   * - Tile second pass, after the wiring change
     - tile
     - GDS (detailed route, four passes)
     - -2.6 (tree); -392.9 (global route); -533.2 (routed, shorted)
     - -0.02 (tree)
     - +0.5 (tree); -40.2 (routed)
     - 3,498
     - 45,925
     - 3,318
     - tile_route2.rst
   * - Top on interim views of the new tile: scan, trunk, hold, routes
     - top
     - detailed route, two passes
     - -275.4 (routed)
     - -262.4 (routed)
     - +4.9 (after hold repair)
     - 0
     - 9,311
     - 3,222 (the top's own cells)
     - cluster_route1.rst
   * - Tile trial A: HB delay cells for hold repair
     - tile
     - global route
     - -3.5 (tree)
     - not read
     - -12.1 (tree)
     - 2,931
     - not routed
     - not read
     - tile_route3.rst
   * - Tile trial B: A sized for its placed area (270.162 x 22.680 um)
     - tile
     - detailed route, four passes
     - -6.6 (tree); -221.5 (global route)
     - not read
     - -5.4 (tree)
     - 103
     - 10,908
     - 3,225 (tree)
     - tile_route3.rst
   * - Tile trial C: count flags, placed-area sizing, spaced fwd pins
     - tile
     - detailed route, two passes
     - -6.8 (tree); -237.2 (global route)
     - not read
     - -14.1 (tree)
     - 133
     - 22,234
     - 3,050 (tree)
     - tile_route3.rst
   * - Tile trial D: C with 30% of M2 held back in global route
     - tile
     - global route
     - -704.1 (global route)
     - not read
     - -128.3 (global route)
     - 3,454
     - not routed
     - 3,050 (tree)
     - tile_route3.rst
   * - Tile trial E: C with density 0.56 and routability mode
     - tile
     - detailed route, two passes
     - -5.0 (tree); -276.5 (global route)
     - not read
     - -16.5 (tree)
     - 84
     - 17,475
     - not read
     - tile_route3.rst
   * - Tile third pass: E with the scripted clock tree and repair at global route
     - tile
     - detailed route (not finished when this landed)
     - -5.2 (tree); -190.5 (global route, repaired)
     - not read
     - +0.2 (tree); -9.8 (global route)
     - 66
     - 5,361 (pass 6)
     - 3,077 (tree)
     - tile_route3.rst
   * - Top clock balanced to the tiles' mean (interim views of the second-pass tile)
     - top
     - clock tree and hold repair
     - -185.0 (tree)
     - not read
     - +4.4 (after hold repair)
     - not routed
     - not routed
     - not read
     - cluster_clock2.rst
   * - Top on interim views of the third-pass tile, balanced clock
     - top
     - global route
     - -144.0 (global route, from_tiles)
     - -11.6 (from_tiles)
     - +4.5 (after hold repair)
     - 0
     - not routed
     - not read
     - cluster_clock2.rst
   * - Tile fourth pass: third pass's global route, detailed route capped at five passes
     - tile
     - GDS, routed views, whole sign-off run
     - -201.4 (sign-off, SS)
     - -26.19
     - -5.8 (sign-off, FF)
     - 66
     - 7,381 (router); 468 deck markers in 8 rules
     - 3,115
     - tile_route4.rst
   * - Tile with the element at both halves (R25)
     - tile
     - detailed route
     - -173.6 (global route, repaired)
     - not read
     - -2.2 (global route)
     - 0
     - 18,288 (pass 0), 8,024 (pass 1)
     - 3,205 (global route)
     - tile_route4.rst
   * - Top on the fourth-pass tile
     - top
     - GDS, whole sign-off run
     - -175.2 (flow, routed)
     - -14.68 (flow)
     - +4.5 (after hold repair)
     - 0
     - 8,826 (router, two passes)
     - 70,332 (placement)
     - cluster_route2.rst
   * - Closure pass tile: sized for 52% routed, pins clear of the straps, minimum budgets, scan-enable tree, threshold-swap ECO
     - tile
     - GDS, routed views, whole sign-off run
     - -22.4 (sign-off, SS); -37.1 outputs
     - -0.23 (sign-off)
     - met at every corner (sign-off)
     - 0
     - 1 (router); DRC clean
     - 3,137
     - tile_route5.rst
   * - Top power grid with the rails beside the tiles fed
     - top
     - power grid, placement
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - cluster_power_grid.rst
   * - Closure pass top: new trunk, clock on M4 to M7, repair at global route, hold at FF on global-route parasitics
     - top
     - GDS, whole sign-off run
     - -159.3 (sign-off, SS)
     - -8.76 (sign-off)
     - -21.6 (sign-off, FF)
     - 0
     - 2,310 (router, two passes)
     - 3,212 (top cells)
     - cluster_route3.rst
   * - Tile ECO with moves, repair and a new route of the changed nets (held, tile unchanged)
     - tile
     - ECO route, flow's extraction
     - -198.9 (flow, SS)
     - -16.8 (flow)
     - +3.0 (flow, FF)
     - 0
     - 0 (router)
     - not read
     - tile_eco2.rst
   * - Top on the routed tile's views with the slew limit, router to completion, ECO of threshold swaps
     - top
     - GDS, whole sign-off run
     - -57.5 (sign-off, SS); -63.6 outputs
     - -0.74 (sign-off)
     - -35.1 (sign-off, FF)
     - 0
     - 0 (router); LVS clean
     - 3,640 (top cells)
     - cluster_route4.rst
   * - Top tree with one-level gated branches, the AXI launch on the gate's feed, SDC read on parasitics (trial)
     - top
     - global route
     - -92.7 (global route); axi_out -1.4
     - -5.72
     - +5.0 (tree, FF)
     - 0
     - not routed
     - not read
     - cluster_clock3.rst
   * - Tile ECO of small changes judged on global route, third attempt (held, tile unchanged)
     - tile
     - ECO route, flow's extraction
     - -37.9 (flow, SS)
     - not read
     - +3.4 (flow, FF)
     - 0
     - 0 (router)
     - not read
     - tile_eco3.rst
   * - Trial tile_slew4: the tile's slew repair on the global route with a 10% margin (release run 6's tile from stage 8; not taken)
     - tile
     - route; sign-off slack, electrical, routing, DRC
     - -25.3 (sign-off, outputs), -20.0 (inside)
     - not read
     - not read
     - 0
     - 0 (router); 29 slew pins at SS (345.7 ps at FF), against 5
     - not read
     - tile_slew4.rst
   * - Top clock balanced on the first global route; that route kept to hold repair (two trials on the tree of cluster_clock3)
     - top
     - hold (second trial; its detailed route was cut off)
     - -102.7 (global route)
     - -2.6
     - +5.0 (global route, FF)
     - 0
     - not routed
     - not read
     - cluster_clock4.rst
   * - Release run: make signoff from a clean checkout, commit ce989ab
     - tile and top
     - sign-off, both levels
     - tile -37.1 (sign-off, outputs); top -13.5 (sign-off); flat -90.3
     - top -0.04 (sign-off)
     - top -14.4 (sign-off, FF); flat -14.2
     - 0
     - tile 1 (router); top 0 (router), DRC clean beyond stock classes (run alone), LVS 1 short
     - not read
     - release1.rst
   * - Top clock trunk at double width and spacing (trial on release1's tree)
     - top
     - detailed route and ECO
     - -69.6 (routed, before the ECO)
     - -5.1
     - +5.0 (global route, FF)
     - 0
     - 123 (router, Rect Only on M4)
     - not read
     - cluster_clock5.rst
   * - Top: hold repair on the routed database and the tile-edge contact (release1's database); a second round with slew repair stopped
     - top
     - repair on the routed database, routed again
     - -13.5 (after the threshold swaps)
     - -0.04
     - -0.82 (extracted, FF)
     - 0
     - 0 (router, 3 passes); tile-edge contacts 0
     - not read
     - cluster_hold_eco.rst
   * - Release run 2: make signoff at commit 35ece5f on release1's stage databases
     - tile and top
     - sign-off, both levels
     - tile -37.1 (sign-off, outputs); top -13.5 (sign-off); flat -90.2
     - top -0.04 (sign-off)
     - top -0.82 (sign-off, FF); flat -3.7
     - 0
     - tile 1 (router); top 0 (router), DRC clean beyond stock classes, LVS clean
     - not read
     - release2.rst
   * - Release run 2b: make signoff at commit bddf522 on release2's databases (sign-off configuration mended)
     - tile and top
     - sign-off, both levels
     - tile -37.1 (sign-off, outputs); top -13.5 (sign-off); flat -90.2
     - top -0.04 (sign-off)
     - top -0.82 (sign-off, FF); flat -3.7
     - 0
     - tile 1 (router); top 0 (router), DRC clean beyond stock classes, LVS clean; top sdc passes, verdict SIGNOFF OPEN
     - not read
     - release2b.rst
   * - Top: second repair round on the routed database, slew and the pair paths (trial on release2's database, four runs)
     - top
     - repair on the routed database, detailed route stopped in its third pass
     - not reached
     - not reached
     - -1.16 before the round's hold repair (FF, first round's route)
     - 0
     - 20,192 then 864 (router, run 4), stopped by DRT-1231
     - not read
     - cluster_repair2.rst
   * - Top clock: the counters' gated nets split under two buffers (trial at the tree stage on release2's placement)
     - top
     - clock tree
     - -30.7 (after the stage's repair)
     - -0.34
     - not read
     - not routed
     - not routed
     - not read
     - cluster_clock6.rst
   * - Release run 3: make signoff from an empty build/ at commit 8846978 (slew session, clock split at 24, scan-enable re-home), stopped in the top's sign-off
     - tile and top
     - GDS of both levels; tile sign-off whole; top sign-off stopped before its verdict
     - tile -37.1 (sign-off, outputs); top -6.3 (sign-off, 1 endpoint); flat -59.3
     - top -0.006 (sign-off)
     - top -4.84 (sign-off, FF); flat -4.8
     - 0
     - tile 1 (router); top 0 (router), LVS clean, DRC not ended; top 10 slew pins at SS
     - not read
     - release3.rst
   * - Release run 3b: make signoff again on release3's databases at commit acfcf85 (no layout stage redone), both whole runs and every own check
     - tile and top
     - sign-off of both levels, summary
     - tile -37.1 (sign-off, outputs); top -6.3 (sign-off, 1 endpoint); flat -59.3
     - top -0.006 (sign-off)
     - top -4.84 (sign-off, FF); flat -4.8
     - 0
     - tile 1 (router); top 0 (router), DRC, LVS and routing pass; clocks pass every item (53.4 ps at TT), its pending row stale; top 10 slew pins at SS; flat skew 101.7 ps at FF
     - top 3,866.3
     - release3b.rst
   * - Release run 4: the top's repair on the routed database redone at commit b4cbc91 on release3's route (clock ECO, slew and hold at SS, hold at FF), the top's whole sign-off run and every own check
     - top
     - GDS; top sign-off whole; own checks
     - top +0.2 (sign-off, every item met); flat -62.8
     - 0
     - top +1.63 (sign-off); flat -4.1
     - 0
     - top DRC 2 rules on M2 and M3 and V1 (22,395 enclosures) and routing (Min_Area, Corner_Spacing) fail: database written after the extraction; LVS clean; 1 slew pin; flat skew 91.3 ps at FF
     - top 3,846.4
     - release4.rst
   * - Release run 4b: the same repair at commit 59cd499 (database written before the extraction, pair paths left to the slew session), the top's whole sign-off run and the functional flat sessions
     - top
     - GDS; top sign-off whole: SIGNOFF OPEN on electrical and levels alone, 27 checks pass
     - top +0.15 (sign-off, every item); flat -59.4
     - 0
     - top +1.83 (sign-off); flat -4.1
     - 0
     - top DRC, routing, clocks (53.3 ps at TT) and IR (1.52/1.47%) pass, LVS clean; 1 slew pin (343.3 ps); flat skew 91.3 ps at FF; broadcast -26.7 ps
     - top 3,846.2
     - release4b.rst
   * - Trial 4c: 10 ps of hold margin at the tiles' inputs at FF, the slew repair on M2's estimate, the pair paths in SLVT by the ECO (release3's route)
     - top
     - GDS; top sign-off whole; flat sessions
     - top +0.02 (ECO, on the models); flat -36.5
     - 0
     - top -4.25 (sign-off, FF, a scan path of the mask registers); flat -4.2
     - 0
     - 2,739 hold buffers (943 in 4b); slack FAILS on hold; 1 slew pin (u_tile_p4_l0/opb[110], 386.9 ps); broadcast passes; not taken
     - not read
     - release4c.rst
   * - Trial 4d: 4c without the hold margin, and the ECO's swaps into the tiles with 40 ps more setup uncertainty (release3's route)
     - top
     - GDS; top sign-off whole: SIGNOFF OPEN on electrical and levels alone, 27 checks pass; flat sessions; make handoff
     - top +0.02 (ECO, on the models; sign-off slack passes every item); flat -36.6 (55 endpoints)
     - flat -0.365
     - top +1.30 (7_1, FF); flat -4.4
     - 0
     - 1 slew pin (u_tile_p4_l0/opb[110], 386.9 ps, from M2's estimate); broadcast passes at SS and FF; the ECO taken (e3cc862), M2's estimate not
     - not read
     - release4d.rst
   * - Release run 5: make signoff THREADS=8 from an empty build/, begun at 83887a7, at e3cc862 from the top's global route on; stopped in the top's repair on the routed database when the machine was replaced, its build/ lost
     - tile and top
     - tile: whole sign-off run; top: detailed route (0 violations), not signed off
     - tile -44.7 (sign-off, outputs), -7.9 (inside)
     - tile -0.350
     - tile +1.8 (sign-off)
     - 0
     - tile: 0 router faults, DRC and LVS clean, 5 slew pins (335.8 ps); SIGNOFF FAIL on the stale routing row, taken out
     - tile 3,137.3
     - release5.rst
   * - Release run 6: make signoff THREADS=12 from an empty build/ on a new machine, at 93be208 (7_1 at 041d005, 93be208 with commit 17558f7's route_hold.tcl); ended in its summary
     - tile and top
     - tile: SIGNOFF OPEN on slack and electrical alone; top: SIGNOFF FAIL on slack (-72.4 ps after 7_1's whole re-route), open on electrical (22 pins) and levels; flat hold met, stall and broadcast met
     - tile -44.7 (sign-off, outputs), -7.9 (inside); top -109.4 (6, before the repair)
     - tile -0.350
     - tile +1.8 (sign-off); top -10.3 (5_2, estimate)
     - 0
     - tile: 0 router faults, DRC and LVS clean, 5 slew pins (335.8 ps), equal to release5's; top: 0 router faults at stage 6; 7_1 stopped once on DRT-1231
     - tile 3,137.3
     - release6.rst
   * - Release run 7: release run 6's flow with the derates in the tile's views (48751da, f445ae2; 7_1 at 17558f7), THREADS=4; top sign-off killed for memory
     - tile and top
     - tile: equal to release run 6's; top: GDS, no verdict; flat setup -69.2 ps, flat hold -6.0 ps on 2 endpoints
     - top -89.7 (6, before the repair)
     - not read
     - top -11.9 (5_2, estimate)
     - 0
     - 5,473 hold buffers before the route (4,302 in release run 6); 7_1 stopped once on DRT-1231
     - not read
     - release7.rst
   * - Release run 8: make signoff THREADS=12 from an empty build/ on a new machine, at 7c8a937 with e65cd95, ee63a12 and 58488a8 (the tile ECO's move of a cell beside a router fault); ended in its summary
     - tile and top
     - tile: SIGNOFF OPEN on slack and electrical alone (release3's tile); top: SIGNOFF OPEN on slack, electrical (12 pins, 454.1 ps) and levels, 26 checks pass; flat hold at SS met (+5.5 ps), at FF -2.6 ps on 2 endpoints; flat setup -84.2 ps
     - tile -37.1 (sign-off, outputs), -22.3 (inside); top -179.5 (6, before the repair), -64.9 (sign-off)
     - tile -0.183 (outputs); top -0.495
     - tile +3.4 (sign-off); top -2.1 (sign-off, FF), -1.9 (TT), met at SS
     - 0
     - tile: 1 router fault after the route, 0 after the ECO's move, DRC and LVS clean, 10 slew pins (346.4 ps); top: 0 at stage 6, 314 in the router's report after 7_1 (one DRT-1231 stop), 0 in sign-off's routing rules, DRC and LVS clean
     - tile 3,155; top 4,118.6
     - release8.rst
