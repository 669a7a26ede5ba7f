===================================================================
Top clock: the counters' gated nets split under two buffers (trial)
===================================================================

The top's clocks check is open on 27 of 1,798 clock pins over the 60 ps slew limit at TT (worst 65.7 ps,
`u_csr.g_counter[3].u_counter.q[0]`, release2 and release2b), all on the CSR counters' registers. The
clock stage (`flow/cluster/clock.tcl`) gives a gate whose registers all stand within 40 um of their
centre one buffer at that centre, so each counter's 48 registers hang on one BUFx12f (34.6 to 40.5 fF).

First attempt, read on release2's final database at TT (runs/cluster_repair2.rst): the four drivers
swapped to SLVT gave 63.8 ps, to BUFx16f 62.8 ps, to BUFx24 or an SLVT BUFx16f 61.3 ps. No driver reaches
60 ps, since the wire and the 48 pins on one net make the slew.

Second attempt, this trial: with `CLUSTER_FLAT_REGISTERS=24` the clock stage splits such a group along x
into parts of at most 24 registers, each with its own BUFx12f at its centre, both fed by the gate. The
stage (`make build/viu_cluster/4_1_cts.odb CLUSTER_FLAT_REGISTERS=24`) ran on release2's placed database
(3_place, the same to the byte) in 36 minutes. Each tree was then read in a session of its own at TT, with
the tile's TT model and placement parasitics (`estimate_parasitics -placement`, clock wires at M5's
resistance), which read lower than the routed extraction (53.4 ps against 65.7 ps on the same pin):

.. list-table::
   :header-rows: 1

   * - Figure, tree stage
     - release2's tree
     - split (trial)
   * - clock slew at TT, `u_csr.g_counter[3].u_counter.q[0]/CLK`
     - 53.4 ps
     - 25.9 ps
   * - worst clock slew at TT over 1,867 clock pins
     - 53.4 ps (that pin)
     - 46.0 ps (`u_mask_regs.g_reader[0].bits_q[25]`)
   * - clock arrival at TT, counters 3, 5, 6 and 7 (q[0])
     - 439.0, 437.2, 430.0, 445.1 ps
     - 434.4, 435.8, 441.5, 442.4 ps
   * - setup after the stage's repair (SS), worst and total
     - -22.6 ps, -104.3 ps on 10 endpoints
     - -30.7 ps, -344.6 ps on 43 endpoints
   * - the stage's own skew figure, top and tile means (SS)
     - 43.7 ps
     - 59.1 ps

The split takes the counters' clock slew well under the limit, with the same arrival within 6 ps. It
costs the stage's setup 8 ps on a counter gate's enable (`u_csr.g_counter[0].u_counter_gate.u_icg/ENA`,
which the later stages of release2 brought to the ECO's -13.5 ps elsewhere), since the gate now drives
two buffer inputs, and the tree builder's new result put one AXI launch register 15.6 ps earlier
(`clock_axi_launch_1`, -28.8 ps off the tile mean against -13.2 ps), which the clock balance on the global
route (`flow/cluster/clock_balance.tcl`) is there to take up. Neither was followed further: the trial
stopped at the tree, and the rest of the top (global route, detailed route, the repairs, sign-off) needs
about four hours on this machine.

The setting stays empty in the flow, so release2b's chain is unchanged: the clock stage of commit
179b497 with the setting empty, run on the same placed database (30 minutes), wrote a database equal to
release2's `4_1_cts.odb` byte for byte, so make stops the rebuild there; the next full run of the top
takes `CLUSTER_FLAT_REGISTERS=24` and is judged on its clocks, skew and setup after the global route.
