======================================================================
Top clock trunk at double width and spacing (trial, not in the flow)
======================================================================

Third attempt at the skew over both levels, after the tree stage of cluster_clock3 and the balance on
the global route of cluster_clock4. In the second trial of cluster_clock4 the detailed router put the
lane-0 tiles 43 ps after the lane-1 tiles, where the global route had them 5 ps apart, on a trunk branch
that ran through a crowded pair channel on M2 and M3. This trial gives the trunk's nets a non-default
rule of double width and double spacing on M4 to M7, so that their resistance per um is halved and
their coupling smaller, and their delay depends less on the detailed router's choices.

The trial starts from the tree-stage database of the release run (release1, commit ce989ab, the same
4_cts.odb and tile) and runs the flow's global route, hold, detailed route and ECO on it, with one
change in the global-route stage ahead of the first route:

.. code-block:: text

   create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
   assign_ndr on the output nets of clock_root, clock_trunk_*, clock_branch_*, clock_spine_*, clock_tap_*
   trunk: 15 nets at double width and spacing

It ran beside the release run at the lowest priority, so its stage times are not comparable.

.. list-table::
   :header-rows: 1

   * - Point
     - release1 (flow)
     - Trial (trunk rule)
   * - Global route over placement estimates
     - +18.6 to +78.9 ps at the top's registers, +55.0 to +102.3 ps at the tiles' pins
     - -4.2 to +24.7 ps at the top's registers, -25.3 to -19.5 ps at the tiles' pins
   * - Taps after the balance
     - four rounds, 431.2 to 448.7 ps
     - one round, 295.8 to 300.5 ps
   * - Balance buffers
     - 165
     - 132
   * - End of the global-route stage
     - setup -43.5 ps, TNS -0.55 ns
     - setup -39.6 ps, TNS -1.25 ns
   * - Hold on the kept route
     - -35.3 ps, 748 buffers, -3.4 ps after
     - -29.2 ps, 290 buffers, +5.0 ps after
   * - Detailed route
     - 0 faults after 7 passes
     - 123 faults after 16 passes (the flow's cap), all "Rect Only" on M4 on the trunk's nets
   * - Routed setup, before the ECO
     - -87.2 ps, TNS -6.1 ns
     - -69.6 ps, TNS -5.1 ns
   * - Routed tile clock pins (flow report)
     - 426.6 to 471.4 ps, spread 44.8 ps
     - 343.0 to 357.9 ps, spread 14.9 ps
   * - Routed top registers (flow report)
     - 654.2 to 723.2 ps
     - 554.2 to 620.6 ps
   * - Skew of the top and tile means (flow report)
     - 69.0 ps
     - 66.4 ps
   * - After the ECO of threshold swaps
     - 503 swaps, setup -13.5 ps (3 endpoints)
     - 414 swaps, setup -16.0 ps (5 endpoints)

The rule does what it was meant to: the tiles' clock pins stay within 15 ps of each other once routed,
where the flow's trunk lets them spread to 45 ps, and every arrival is about 100 ps earlier, so the
balance has less to make up. It cannot be taken as it stands. ASAP7's M4 accepts only rectangles, and a
double-width wire on M4 makes a non-rectangular shape at every jog and via; the router left 123 such
faults on the trunk's nets and could not clear them:

.. code-block:: text

   violation type: Rect Only
   	srcs: net:clock_trunk_gap_out
   	bbox = (230.6730, 99.3480) - (230.6970, 99.3840) on Layer M4
   0th 14281, 1st 2870, 2nd 2287, 3rd 281, 4th 202, ... 13th 129, 14th 123, 15th 123

Next step, not yet run: the same rule on M5 to M7 only, with the trunk's nets kept off M4 (or M4 left
at the default width), which removes the cause of these faults while keeping most of the gain. The
flow's trunk, without the rule, met the skew target in the release run (84.2 ps at SS and 98.4 ps at FF
over both levels, flat), with 1.6 ps to spare at FF; the rule is the way to a wider margin.

The trial's layout was taken to GDS by the flow, but its flat sessions and sign-off were not run: they
would have run beside the release run's own, whose memory came first. Its skew over both levels is
therefore not measured; the routed tile pins above are the flow's report on extracted parasitics, with
the tiles' insides from their model.
