=================================================
Own checks: scan shift race and flat shift timing
=================================================

Two of the project's own checks gave wrong answers on the routed databases: the scan-shift simulation
failed the top's chain 2, and flat timing left the shift mode untimed. Neither was a fault of the
layout. Both were run again on the tree and routed databases of the fourth pass and of R25.

Scan shift
==========

The top's chain 2 returned 44 of its 105 checked bits wrong from cycle 300. The two netlists of the
fourth pass, tree and routed, are identical apart from the filler cells, and both fail the same way, so
the earlier pass on the tree database belonged to an older layout. Dumping the output of all 300 flops
of the chain every cycle showed flops 0 to 236 correct and three flops that held their predecessor's
value:

.. list-table::
   :header-rows: 1

   * - Position
     - Launching flop
     - Capturing flop
     - Cells from clk to each clock pin
   * - 236 to 237
     - `u_mask_regs.g_writer[3].ex1_kdst[2]`
     - `u_csr.g_counter[3].u_increment.q[2]`
     - 21, 27
   * - 238 to 239
     - `u_mask_regs.g_reader[3].zero_q`
     - `u_csr.g_counter[4].u_increment.q[0]`
     - 18, 27
   * - 246 to 247
     - `u_issue.g_pipe[4].kdst_q[2]`
     - `u_csr.g_counter[6].u_increment.q[2]`
     - 21, 27

The kit's cell models have no delays, so a clock that passes through more buffers reaches its flop some
evaluation steps later, after the neighbour has already changed. On hardware these hops hold: OpenSTA on
the routed top at FF with its SPEF and scan enable free gives +50.0, +100.6 and +33.8 ps from CLK to SI.
Every flop and latch model of the simulation's run-time library now gets 10 ps from clock to output, so
the zero-delay tree settles first; the script fails if a flop model cannot be given the delay. Hold on
the scan paths stays with static timing.

.. list-table::
   :header-rows: 1

   * - Database
     - Before
     - After
   * - Fourth pass, top routed and tree
     - 65 of 66 chains (chain 2: 44 of 105 bits wrong)
     - 66 of 66
   * - R25, top routed and tree
     - 62 of 66 chains (top chains 0 to 3)
     - 66 of 66
   * - Tile, fourth pass and R25
     - 5 of 5
     - 5 of 5

It still fails on a cut SI link (`FAIL 304 flops on no chain`), on a tile flop with SE tied low
(`18 of 33 bits wrong`) and on the top's chain 2 with SE tied low at one counter (`68 of 105 bits wrong`).

Flat timing in the shift mode
=============================

The kit's ICG has three CLK to GCLK arcs: two carry only the falling edge and have a condition, the
third has none and is the only rising one. With SE held at 1 the condition `ENA+(!ENA*SE)` is true, and
OpenSTA then disables the unconditional arc:

.. code-block:: text

   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 14.50:15.35
   CLK -> GCLK combinational
     Condition: ENA+(!ENA*SE)
     v -> v 14.40:15.08

So no rising edge passed any of the 1,232 clock gates in the flat session, and 24,777 registers of the
R25 databases had no clock. The session now reads a run-time copy of the three sequential Liberty files
in which the falling arc has no condition, and stops unless it changes exactly one arc per gate. The
functional results are identical with and without the copy. `sta_cond_default_arcs_enabled`, `set_sense`
and a free scan enable were tried or ruled out; `set_logic_dc` on the SE pins restored the clocks with
1,232 warnings and gate checks that the shift mode does not have. Any register whose clock pin has no
clock, or lacks a rising or a falling arrival, now fails setup, hold and skew.

The 932 drivers without parasitics (1,041 in the fourth pass) have no load at all: 65 inverters a tile
(`u_operand.g_slice[*].far_b[*]`, already loadless after synthesis), 130 `clkload` cells of the top's
tree and 22 unused AXI inputs. The check now fails on any other unannotated or partly annotated driver.

.. list-table::
   :header-rows: 1

   * - Session (R25 databases)
     - Before
     - After
   * - func SS setup
     - -299.8 ps, 3,047 of 53,163
     - unchanged
   * - func FF hold
     - -52.5 ps, 284 of 53,283
     - unchanged
   * - shift SS setup
     - +1,645.2 ps on 2,916 endpoints, 24,777 unclocked
     - +1,645.2 ps on 52,646, none unclocked
   * - shift FF hold
     - -54.7 ps, 34 of 2,916
     - -58.7 ps, 323 of 52,646
   * - Skew, shift
     - over 85 registers
     - 130.7 ps (SS), 156.8 ps (FF) over 24,862

Shift-mode hold now shows the top's output ports with a minimum output delay of 0 (191 endpoints, such
as `axi_awready`) and the same tile inputs as the functional FF session, since the kit's scan flop keeps
its D hold check with SE at 1. Both checks were seen to fail on a bad input: a gate with its arc cut (20
registers without a clock) and a tile SPEF with one net removed (12 drivers without parasitics).
