=====================================================
Top level: the top's clock balanced against the tiles
=====================================================

The last routed top clocked its own registers from 377.6 to 647.7 ps at SS, against tile means of 542.7 to
589.5 ps, which is 270.1 ps of skew over both levels. The tree builder builds each gated net of the top as
a tree of its own under the list of nets that it is given, and it does not balance those trees against
each other. On the placement of this run, the registers behind the AXI clock gate, which are gated twice,
came out up to 84 ps after the tiles' mean, the free registers on the root's own tree up to 188 ps before
it, and the only balancing step moved the mean of all of them at once. We aim every register of the top at
the tiles' mean register arrival (the tile's clock pin plus the mean insertion of its timing model) within
20 ps, and the tiles' clock pins within 20 ps of each other.

Both runs below start from one placement of the top, on interim views of the tile made from its
global-route database (insertion 198.9 to 352.8 ps at SS and 117.8 to 227.8 ps at FF in the model), on 4
threads. The figures are from the tree stage with placement parasitics.

What changed
============

The clock stage now builds the top's tree in four steps.

* The top's free registers and its clock gates hang from the root on two buffers of their own
  (``clock_top_registers`` and ``clock_top_gates``). The AXI clock gate drives further gates as well as
  25 registers, so those registers get a buffer of their own too (``clock_registers_1``). Every
  register then sits under exactly one gate or buffer that can be delayed without moving any other.
* The trunk runs from the root through a repeater in the west half to a driver in the gap between the
  halves, which feeds both spines over equal lengths. The west spine used to hang from the repeater and
  wait for the east one behind 95 ps of delay buffers at SS. Those buffers sped up more than the trunk's
  wire at FF, where the west tiles then came about 24 ps before the east ones.
* After the tree builder, every leaf whose registers spread by more than 10 ps is split into groups by
  25 um squares, each with a buffer of its own (55 buffers). The tree builder stops splitting a net at 15
  sinks, so the leaves of the mask slices, whose registers stand in one row along a pair channel, were up
  to 100 um long, and their wire alone spread the registers by up to 57 ps. The tree builder's own
  clustering settings (``-sink_clustering_size 5``, ``-sink_clustering_max_diameter 20``) gave the same
  tree.
* Every buffer and gate of the top's tree is then a point that can take delay at its clock input. The
  points are delayed by depth from the root down, each until its latest register is as near the tiles'
  mean as whole buffers allow, so a shared delay goes as high in the tree as it can. Registers still early
  by more than half a buffer get a buffer of their own. The delay cell is BUFx2 in LVT, the flavour of
  the tree's own buffers and of the tile's.

Three things about the delay buffers were found on the way and are handled in the script. The first
buffer in front of a cell at the end of a long wire can add as little as 6 ps, because it also sharpens
that cell's input slew, so counts taken from that first buffer overshot by up to 32 ps. Chains are now
counted from the measured delay of a buffer inside a chain (about 18 to 22 ps at SS), one short of the full
count, and the rest goes in one buffer at a time. A buffer in front of a few registers at the far end of
a long leaf added up to 100 ps, so a buffer that leaves its registers further from the target than they
were is taken out again. Names with escaped brackets lose their backslashes when a name is read as a Tcl
list, and ``get_pins`` takes a name as a pattern, so pins are found with ``sta::find_pin``.

Results
=======

The tree report (``4_cts_arrivals_SS.rpt``) after the change:

.. code-block:: text

   corner  group                           min (ps) mean (ps)  max (ps)
   SS      top registers                      536.8     554.1     568.2
   SS      tile clock pins                    274.7     280.5     283.6
   SS      tile registers (mean)              550.6     556.4     559.5
   SS      top registers off the tile mean     -19.6      -2.2      11.9
   SS      tile clock pin spread                8.9
   SS      skew, top and tile means            31.5

.. list-table::
   :header-rows: 1

   * - Tree stage, same placement
     - Before
     - After
   * - Top registers at SS, min / mean / max (ps)
     - 356.6 / 538.4 / 629.3
     - 536.8 / 554.1 / 568.2
   * - Top registers off the tiles' mean at SS (ps)
     - -188.1 to +84.6
     - -19.6 to +11.9
   * - Tile clock pins at SS (ps)
     - 260.1 to 274.9 (14.8)
     - 274.7 to 283.6 (8.9)
   * - Skew over the top's registers and the tile means at SS (ps)
     - 272.7
     - 31.5
   * - Top registers at FF, min / mean / max (ps)
     - 216.0 / 323.5 / 374.0
     - 303.5 / 334.3 / 348.6
   * - Top registers off the tiles' mean at FF (ps)
     - -135.0 to +23.0
     - -63.9 to -18.8
   * - Tile clock pins at FF (ps)
     - 164.7 to 189.1 (24.4)
     - 189.1 to 197.6 (8.5)
   * - Skew over the top's registers and the tile means at FF (ps)
     - 158.0
     - 66.9
   * - Clock buffers added after the tree builder
     - 10 delay buffers
     - 55 leaf buffers, 313 delay buffers
   * - Setup WNS after the tree at SS (ps)
     - -198.0 (from the tiles)
     - -185.0 (from the tiles)
   * - WNS of the groups issue / control / core_clk / axi_out (ps)
     - -134.8 / -100.5 / -40.6 / +26.9
     - -68.8 / -75.0 / -50.2 / -69.7
   * - Hold repair at FF
     - 7,218 buffers, +2.3 ps
     - 7,990 buffers, +4.4 ps

At SS every register of the top is within 20 ps of the tiles' mean and the tile clock pins within 9 ps of
each other. At FF the top comes 19 to 64 ps before the tiles. The tiles' path holds about 400 um of trunk
wire, which hardly speeds up at FF, while the top's is mostly cells, so a top balanced at SS is early at
FF. Hold repair needs more buffers than before for the same reason. The operand inputs are timed from the
top's mean arrival and end at tile registers, which at FF now stand 33 ps after it on average (27.5 ps
before), and the west half's tiles, 24 ps early at FF before, are now level with the east half's. The
worst of the top is the free registers' branch (-56 ps off at FF), which carries the longest chain.
Balancing both corners would need delay that scales like the trunk, for instance by hanging the top's
registers in the pair channels from the taps, which the plan does not do today.

``axi_out`` got worse because the path from ``u_axi_slave.core_rst`` to ``axi_arready`` takes 220 ps of
the 188 ps that the plan gives it. That register is one of the free registers, which used to be clocked
about 240 ps before the AXI registers, and that hid the miss. The groups from and between the tiles still
fail on the interim views' detours, as in the routed run before.

The clock stage took 14 minutes on 4 threads, setup repair included, and gave the same figures when run
again.

``report_clock_skew`` reads 299.1 ps for ``core_clk`` after the change (256.5 before), because it pairs a
register with the clock pin of a gate's enable check, and a gate's clock pin stands a whole branch's
insertion before the registers behind it. It is no measure of the skew between registers here.

Flat timing
===========

``scripts/clock_skew.tcl`` ran in the flat timing script on netlists of the tree stage, with parasitics
estimated from placement for both levels. By then the tile had been placed and routed again, and the
only tile database on hand was the new one, so both runs read a tile that is not the one the top was
balanced to. The new tile's own registers spread by 14.4 ps at SS, and its insertion is about 60 ps
below the interim model's mean, so at SS its registers come that much before the top's. The figures use
the late arrival with the 5% derate.

.. list-table::
   :header-rows: 1

   * - Flat, new tile
     - Before, SS
     - After, SS
     - Before, FF
     - After, FF
   * - Skew over every register (ps)
     - 298.0
     - 102.4
     - 169.6
     - 49.0
   * - The top's registers (ps)
     - 379.3 to 677.3
     - 574.1 to 611.8
     - 229.4 to 399.0
     - 322.8 to 371.8
   * - The tiles' registers (ps)
     - 493.8 to 523.9
     - 509.4 to 533.3
     - 301.4 to 339.7
     - 327.6 to 348.8

.. code-block:: text

   clock_skew func/SS: FAIL 102.4 ps against 100 ps over 24094 registers, earliest
     u_tile_p2_l1/u_shifter.ex2_c[121]$_DFF_P_/CLK at 509.4 ps, latest
     u_mask_regs.g_kreg[2].u_k.q[52]$_SDFF_PP0_/CLK at 611.8 ps
   clock_skew func/FF: PASS 49.0 ps against 100 ps over 24094 registers

The script measured what it should and is unchanged. The top's own spread fell from 298.0 to 37.6 ps at
SS and from 169.6 to 49.0 ps at FF. Built on views of the new tile, the balance would aim at that tile's
insertion instead. That run has not been made.

Tile abstract
=============

The tile's view stage now writes the abstract that the top lays out with: M1 to M4 blocked over the whole
tile and M5 left to the top's own obstructions, which the floorplan cuts around the tile's pins and
straps. The floorplan reads that file as written and stops if the abstract blocks M5. The cluster
floorplan of this run was built from an abstract written that way from the same tile database as the
interim timing models.

Sign-off's macros check needs the final database. We ran ``signoff run signoff/viu_cluster.toml --only
macros`` on the tree-stage database standing in for it, with the tile's views set to the ones above.
Six of seven items passed, among them ``lef/viu_tile`` (0 differences from the LEF that the layout was
made with). ``liberty/viu_tile`` could not run, because the interim views have no TT model.

On the tile of the third pass
============================

The same clock stage ran on interim views of the third-pass tile (``make tile-interim-views``, which
writes them from its global-route database with global-route parasitics), through hold repair and global route of the top, on 4 threads.
The die is 558.090 x 186.030 um around that tile.

.. code-block:: text

   corner  group                           min (ps) mean (ps)  max (ps)
   SS      top registers                      529.4     546.6     559.4
   SS      tile clock pins                    279.9     285.9     289.0
   SS      top registers off the tile mean     -18.3      -1.1      11.7
   SS      tile clock pin spread                9.1
   SS      inside a tile (model)              222.9     300.8
   FF      top registers off the tile mean     -58.3     -29.9     -10.1
   FF      tile clock pin spread                8.8

Hold repair at FF put in 1,719 buffers (+4.5 ps), against 7,990 on the older views, and global route
converged with 0 overflow. Setup at global route by group:

.. code-block:: text

   group            WNS (ps)     TNS (ps) endpoints   failing
   axi_out             -84.4       -242.5        39         3
   control             -63.3       -362.5       429        43
   from_tiles         -144.0     -11648.6      8488       209
   issue               -85.4       -420.1       285        10
   rf_in               146.8          0.0      4608         0
   rf_out               -7.7        -15.4      1590         3
   stall                87.4          0.0         1         0
   tile_to_tile        -49.2       -576.4      6312        30
   core_clk            -94.2      -2599.6      3019        94

The tile's model spreads its registers over 78 ps at SS, because its global-route parasitics detour the
tile's own clock nets through M4; on placement parasitics the same tree spreads them over 14.4 ps. The
skew over both levels therefore waits for the routed tile's views.

Not checked
===========

The top was not routed in this run, so the routed skew, the routed figures of the macros check and
sign-off's own clock checks are open. The TT view of the tile was not written. The flat skew ran on a
tile newer than the top's views, and the top has not been balanced to that tile's views. Nothing here
was tried at FF beyond reporting it.
