=================================
Athwart-VIU cluster specification
=================================

The cluster is the 512-bit packed-integer execution unit of one server core. It
has six 256-bit pipes in three pairs (pipes 0 and 1, 2 and 3, 4 and 5). A pair
gangs its two pipes for one 512-bit op, and since no element is wider than 64
bits, no carry ever crosses between the halves. Each pipe is two 128-bit lanes,
so the cluster is twelve copies of one hardened tile, ``viu_tile``, under a top
level, ``viu_cluster``, that holds the shared control. We close it as an ASAP7
hard macro at 900 MHz with about 330,000 placed cells and no memory macros.

A tile holds a partitioned ALU for 8- to 64-bit elements, a shifter with an
in-lane byte shuffle, the operand and bypass muxes with embedded broadcast, and
the mask merge. The top holds the issue registers and decode, the eight mask
registers, the writeback arbiter that freezes every pipe together, and an
AXI4-Lite slave for mode bits and event counters. What is seen at the ports and
registers is specified in the interface specification.

Names
=====

These names are fixed, because the locked limits and the flow scripts match
them.

.. list-table::
   :header-rows: 1
   :widths: 24 40

   * - Item
     - Name
   * - Top level, its design and sign-off configuration
     - ``viu_cluster``
   * - Tile, the hardened partition
     - ``viu_tile``, placed as ``u_tile_pP_lL`` (pipe P from 0 to 5, lane L 0 or 1)
   * - Core clock
     - port ``clk``, SDC clock ``core_clk``
   * - AXI4-Lite clock
     - SDC clock ``axi_clk``, made by ``u_axi_clock_gate`` from ``core_clk``
   * - Modes
     - ``func``, and ``shift`` (scan shift)
   * - Resets
     - ``rst_n`` (core domain), ``axi_aresetn`` (AXI domain), registered as
       ``core_rst`` and ``axi_rst``
   * - Top port prefixes
     - ``rf_`` register file (south), ``iss_`` issue and stall (west), ``axi_``
       AXI4-Lite (west), ``scan_`` scan (west)
   * - Sizing parameter
     - ``FWD_DEPTH`` in ``viu_pkg``, the result stages visible to the bypass
       (2 as planned, 1 to 3 allowed)

Pipeline
========

Cycles are counted from the cycle in which an op is presented and accepted.
Every pipe runs the same five stages, and both tiles of a pipe run them in
lockstep.

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30

   * - Cycle
     - Stage
     - Top
     - Tile
   * - 0
     - IS
     - Issue fields are registered beside the west edge (IS register).
     - Operands are registered in OP0.
   * - 1
     - DS
     - The control word is decoded from the IS register and crosses to the
       tiles. The op's mask register is read, with a bypass from compares in
       R1, sliced per tile and registered (DS mask register).
     - OP0 moves to OP1. The broadcast element, bits 63:0 of OP0 B in the
       pipe's lane-0 tile, crosses to the tiles that need it and is
       registered.
   * - 2
     - EX1
     - The mask slices travel to the tiles.
     - Operand, bypass and broadcast muxes, then the ALU and the mask merge,
       into R1. For a shifter op, lane 0 sends the shift count to the other
       tiles, and A, B, C, the mask bits and the count are registered for EX2.
   * - 3
     - EX2
     - A mask-form compare in R1 writes its mask register at the end of the
       cycle.
     - An ALU result leaves from R1. A shifter op shifts and merges into R2.
   * - 4
     -
     -
     - A shifter result leaves from R2.

ALU ops take one EX cycle. This covers wrapping and saturating add and
subtract, compares, min and max, the rounding average and the logic ops. We
keep the one-cycle latency of the MMX units described in "Intel's Long-Awaited
First MMX Implementation". Like the M2, which adds subwords and saturating
arithmetic to an existing ALU (Michael Slater's article on the Cyrix M2,
section MMX Integrated Into FPU), we use one adder per tile, cut into elements
by killing the carry at each element boundary, and take saturation, average,
min, max and compares from its carries. Shifts and the byte shuffle take two EX
cycles.

The tile is only about 21 um tall and routes east-west on M2 and M4 alone, so
no wire that the design can avoid may run along the lane. The adder forms its
carries with a prefix tree inside each byte and a Kogge-Stone tree over the
byte tops only, and each byte picks between its two precomputed sums with the
carry into it. That gives one long prefix wire per byte at each level instead
of one per bit, at the same depth. The shifter shifts in place (each of its six
stages takes the bit 2^k below or above), and the shuffle selects within each
64-bit half before it chooses the half, so no shift wire crosses the lane's
middle.

Result stages and bypass
------------------------

The result stages R1 to R\ ``FWD_DEPTH`` are 128-bit registers in every tile.
A one-cycle result enters R1 and moves one stage on in every unfrozen cycle. A
shifter result enters R2, which exists at every depth because it is the
shifter's output register, but is visible to the bypass only when
``FWD_DEPTH`` is 2 or more. Each operand mux selects among OP1, zero, the
broadcast element (operand B only) and R1 to R\ ``FWD_DEPTH`` of its own pipe
and of the pair's other pipe in the same lane. The scheduler knows the fixed
latencies and sends the selects, so the cluster never compares tags. The
register file writes a result at the end of the cycle in which it leaves, and
its operands for that cycle are already driven, so it serves an ALU result from
four cycles after the producer and a shifter result from five. Stage Rk serves
distance k after an ALU producer, and R2 and R3 serve distances 2 and 3 after a
shifter producer. A shifter result is on the pins at distance 4, so that
distance has no source at any depth. The distances with a source, for every
depth, are listed in the interface specification, section Bypass distances.

The critical loop runs from R1 of one tile, across the pair's channel, through
the other tile's operand mux, ALU and merge, and back into R1. It lets
dependent ALU ops issue back to back on either pipe of a pair, and it cannot be
pipelined away. The mux takes the two R1 inputs at its last level, so
``FWD_DEPTH`` adds no logic to the loop. ``FWD_DEPTH`` sets tile area more than
anything else. Trial synthesis counts the tile at each depth, and we pick the
depth, within 1 to 3, that comes nearest 26,000 cells per tile while the loop
still closes. ``FWD_DEPTH`` is 3: the tile synthesizes to 22,936 cells at depth 2
and 24,925 at depth 3, and the tile placed at depth 3 has the loop at -2.2 ps
at the slow corner after setup repair (run record "Tile trial placement at
FWD_DEPTH 3"). With the shifter that shifts in place, one broadcast element and
the sparse adder, which the tile's routing called for, the tile is 24,835 cells
(run record "Tile east-west wiring, second round"), 4.5% under the estimate. The
depth stays at 3, the largest allowed, so the count is reported as it is.

Broadcast and shift count
-------------------------

The broadcast element stands for the memory operand of x86 embedded broadcast,
which the register file delivers on operand B. It is taken from OP0 in DS and
never from the bypass. The lane-0 tile of each pipe sends bits 63:0 of its OP0
B to its lane-1 tile, and the lower pipe of a pair also sends it to both tiles
of the upper pipe for a 512-bit op. Each tile picks its own pipe's element or
the lower pipe's with ``ctl_upper`` in DS and registers only that one at the
end of DS, so a single 64-bit element spreads over the lane in EX1. The muxes
sit beside the broadcast pins. ``ctl_upper`` reaches the tile 740 ps after the
clock and the elements 810 ps after it, and the DS register captures at
1,078 ps, so the select has about 340 ps to spread over the 64 muxes and the
element about 270 ps for one mux level. The chosen element is replicated as 64
bits, or as the 32 bits in 31:0 when esize is not 3, across the lane.

A shift by register count can depend on a result still in R1, so the count is
taken in EX1 after lane 0's operand B mux. Lane 0 reduces bits 63:0 to 7 bits
(64 for any value of 64 or more) and sends them to lane 1 and, for a 512-bit
op, to both tiles of the upper pipe. To keep the 58-input reduction off the
end of the B mux, each candidate source is reduced on its own (OP1's already in
DS) and the 7-bit counts are then selected with operand B's select, which gives
the same count. The receiving tiles register the count for EX2, where the shift
is done. Immediate counts are reduced the same way.

The result stages carry their reduction with them. Beside each stage the merge
keeps a flag that is set when any of bits 63:6 of the stage is, so the stage's
count is the flag and bits 5:0. A stage holding 0x40 in bits 63:0, for
example, has its flag set and gives a count of 64. R1's flag is the OR of the
R1 flops and not a register, because R1 is loaded from the ALU merge, the
tightest path in the tile. R2's flag is registered with R2 under the same clock
gate, from the merged shifter result when R2 takes one and from R1's flag
otherwise, and R3 takes R2's. Each tile sends its flags to the pair's other
pipe in the same lane on ``fwd_high_out``, beside the count pins. No OR then
runs over the pair's forwarded stages, and the two ORs of 58 bits left in a
tile, on the R1 flops and on the merged shifter result, end at the flag pin and
at R2's flag register.

Opcodes
=======

The opcode is 6 bits, bit 5 clear for the ALU class and set for the shifter
class. Every op is defined at all four element sizes by the same formula, even
where x86 has no such instruction (a 32-bit saturating add, for example). Where
x86 has the instruction, the result is bit-exact to it. A and B are operands A
and B (B possibly the broadcast element), C is operand C, and w is the element
width.

.. list-table::
   :header-rows: 1
   :widths: 6 10 50

   * - Code
     - Name
     - Result element
   * - 00
     - ADD
     - (A + B) mod 2^w
   * - 01
     - ADDS
     - signed A + B, saturated to the range of a signed w-bit integer
   * - 02
     - ADDUS
     - unsigned A + B, saturated to 2^w - 1
   * - 03
     - SUB
     - (A - B) mod 2^w
   * - 04
     - SUBS
     - signed A - B, saturated
   * - 05
     - SUBUS
     - unsigned A - B, saturated to 0
   * - 06
     - AVG
     - (A + B + 1) >> 1, unsigned, on w + 1 bits
   * - 07, 08
     - MINS, MINU
     - signed and unsigned minimum
   * - 09, 0A
     - MAXS, MAXU
     - signed and unsigned maximum
   * - 0B
     - CMPEQ
     - all ones if A = B, else zero
   * - 0C
     - CMPGT
     - all ones if A > B signed, else zero
   * - 0D, 0E
     - CMPK, CMPUK
     - mask form, signed and unsigned, predicate in imm[2:0], no vector result
   * - 10
     - AND
     - A and B
   * - 11
     - ANDN
     - (not A) and B
   * - 12
     - OR
     - A or B
   * - 13
     - XOR
     - A xor B
   * - 14
     - TERNLOG
     - bit imm[{C, A, B}] for each bit position, C being the index's MSB
   * - 20, 21, 22
     - SLLI, SRLI, SRAI
     - shift left, right logical, right arithmetic by imm (0 to 255)
   * - 24, 25, 26
     - SLL, SRL, SRA
     - the same by the register count (section Broadcast and shift count)
   * - 28, 29, 2A
     - SLLV, SRLV, SRAV
     - the same by the unsigned element of B
   * - 2C
     - SHUFB
     - byte i of each 128-bit lane is zero if B.byte[i] bit 7 is set, else
       A.byte[B.byte[i] bits 3:0] of the same lane

A shift by a count of w or more gives zero, or all sign bits for the
arithmetic shifts. The compare predicates in imm[2:0] for A against B are
0 EQ, 1 LT, 2 LE, 3 FALSE, 4 NE, 5 NLT, 6 NLE and 7 TRUE. Other opcodes are
reserved.

Masking
-------

With a write mask k other than k0, element i of the op, counted over the whole
256- or 512-bit op, gets the result where bit i of k is set. Elsewhere it gets
zero under zeroing masking and C under merge masking. SHUFB is masked per byte
whatever its esize field says. A mask-form compare writes bit i of its
destination as the predicate of element i ANDed with bit i of the write mask,
for each of the op's 256/w or 512/w elements, and zeros above.

Writeback arbiter and freeze
============================

Each pipe has one result bus. A shifter op accepted in cycle c and an ALU-class
op accepted on the same pipe in c+1 both reach it in c+4. The scheduler steers
around this pattern, and the arbiter is the backstop. When the arbiter sees an
ALU-class op in DS and a shifter op in EX1 on one pipe, it sets that pipe's
bit in the ``coll`` register. The freeze register loads the OR of the
``coll`` bits ANDed with the inverse of itself, so the frozen cycle is c+4 and
no two frozen cycles are adjacent.

The freeze register drives ``hold``, which reaches the clock gates of every
tile and of the top's pipeline in one cycle from the arbiter, and it drives
``iss_stall`` together with ``core_rst``. In a frozen cycle every pipeline
register holds, including the IS register, the DS mask register, the valid
pipeline and ``coll``. Holding everything together, as the P55C holds both its
pipelines when one of them stalls ("Intel's Long-Awaited First MMX
Implementation"), keeps every bypass select that the scheduler computed right.
The freeze register, the written marks, the counters, the reset registers and
the AXI domain never hold.

Each tile drives its result pins from R2 when R2 holds a shifter result not yet
written, else from R1. In a frozen cycle a shifter result in R2 is written and
marked written, and an ALU result in R1 waits. In the next cycle the mark
steers the pins to R1 and the ALU result is written. The mark is kept on the
free-running clock and is cleared when the pipeline next advances. In the tile
the mark is folded into the result select itself, a free-running register that
loads "a shifter result enters R2 and the cycle is not frozen". A mask-form
compare in R1 writes its mask register only at the end of an unfrozen cycle.

Held ops count nothing in a frozen cycle. The frozen cycle's own events, the
older result's write and the freeze itself, are counted. The internal resets
are ORed into every clock-gate enable, so a reset that falls in a frozen cycle
still clears every register.

Mask registers
==============

The top holds k1 to k7, 64 bits each. k0 is not stored, because as a write
mask it means no masking and nothing in the cluster reads it as data.

A compare's bits come from the tiles' R1 stage as a 16-bit field per tile
(``cmp_mask``), with element i of the tile in bit i and the write mask already
applied. With n = 16 >> esize elements per tile, a 256-bit compare on pipe P
places lane 0 at offset 0 and lane 1 at offset n, with zeros above 2n. A 512-bit
compare is one writer, numbered as its upper pipe, and places lower lane 0,
lower lane 1, upper lane 0 and upper lane 1 at offsets 0, n, 2n and 3n. A
512-bit byte compare thus fills all 64 bits.

The mask read in DS bypasses the register from writers standing in R1 in the
same cycle, with the same priority as the write. The top then slices 16 bits
for each tile, bits o+15 to o of the mask with o = (2u + L) n, where u is 1 for
the upper pipe of a 512-bit op and 0 otherwise, and bits above 63 read as zero.
A kreg of 0 gives all ones, and SHUFB is sliced with n = 16. The slices and the
zeroing bit are registered in the top at the end of DS and reach the tiles
during EX1, where only the merge needs them. Shifter ops carry them on to EX2.
So a compare's mask reaches a consumer two cycles later, crossing the die once
in each cycle.

AXI4-Lite slave and counters
============================

The slave runs on ``axi_clk`` with 32-bit data and a 12-bit address. MODE and
the counters' high shadows sit in the AXI domain. COUNTER_CTRL and the eight
48-bit counters sit in the core domain, beside the events they count. Both
clocks come from one tree, so every crossing between them is synchronous and
timed by STA. A core-domain write is registered in the AXI domain at its
handshake and applied at the next core edge, which is never an AXI edge, so no
core register changes at the same edge as an AXI read. The map and the access
rules are in the interface specification, section AXI4-Lite slave.

Resets
======

Each reset input is registered at the west edge, and that register is the
domain's internal reset (``core_rst`` on ``core_clk``, ``axi_rst`` on
``axi_clk``). Registering it keeps the 610 ps port budget off the reset's
fanout, and it is why the ports see each reset one cycle late. ``iss_stall`` is
the OR of ``core_rst`` and the freeze, both registers. The AXI slave has its own
copy of the core reset register, loaded from the same pin in the same cycle, so
that the AXI ready signals do not wait for the cluster-wide reset's fanout
within the 188 ps that a core edge leaves them.

The core reset clears every valid bit, the freeze and ``coll``, k1 to k7, the
counters and COUNTER_CTRL. Data registers (operands, results) are not reset.
The AXI reset clears the slave's state, MODE and the high shadows. Neither
reset touches the other domain, and what each does at the ports, alone and in
mid-traffic, is in the interface specification, section Resets.

Modes and clock gating
======================

The cluster has two timing modes. In ``func``, ``core_clk`` runs at 1.111 ns
and ``axi_clk`` at 2.222 ns, and ``scan_en`` is low. In ``shift``, ``core_clk``
runs at 10 ns, ``scan_en`` is high and turns on every clock gate, including the
AXI clock gate, so every register shifts on ``core_clk``. The AXI clock gate's
own enable is ``aclk_en`` alone and is not ORed with a reset, since it makes a
clock rather than holding a register group.

Fine-grain clock gating is on when MODE[0] is set. Every group of pipeline
registers sits behind a ``viu_clock_gate`` whose enable is the domain's reset
OR (not ``hold`` AND (not MODE[0] OR valid work)). A stage has valid work when
a valid op enters it. The valid bits themselves load in every unfrozen cycle,
so a stage that empties clears its valid bit even when its data registers are
gated. OP0 cannot be gated by valid, because the tile does not learn in time
whether the op was accepted, and its enable is the reset OR not ``hold``.

Tile boundary
=============

All twelve tiles are identical. A tile's operands and result are bits
128L+127 to 128L of its pipe's buses.

.. list-table::
   :header-rows: 1
   :widths: 18 5 10 8 36

   * - Port
     - Dir
     - Width
     - Edge
     - Use
   * - ``opa``, ``opb``, ``opc``
     - in
     - 128 each
     - south
     - Operands, registered in OP0 at the end of IS
   * - ``res``
     - out
     - 128
     - south
     - Result from R1 or R2
   * - ``fwd_out``, ``fwd_in``
     - out, in
     - 128 x ``FWD_DEPTH`` each
     - north
     - R1 in bits 127:0, R2 above, to and from the pair's other pipe in the
       same lane
   * - ``fwd_high_out``, ``fwd_high_in``
     - out, in
     - ``FWD_DEPTH`` each
     - north, centre
     - Count flag of R1 in bit 0, R2 above (any of bits 63:6 set), to and
       from the pair's other pipe in the same lane
   * - ``clk``
     - in
     - 1
     - north, centre
     - Core clock from the pair's tap
   * - ``rst``, ``hold``, ``gate_en``
     - in
     - 1 each
     - north
     - ``core_rst``, freeze, MODE[0]
   * - ``ctl_valid``, ``ctl_opcode``, ``ctl_esize``, ``ctl_upper``,
       ``ctl_imm``, ``ctl_sel_a``, ``ctl_sel_b``, ``ctl_sel_c``
     - in
     - 30 in all
     - north
     - Control word in DS from the top's IS register
   * - ``mask_bits``, ``mask_zero``
     - in
     - 16, 1
     - north
     - Mask slice and zeroing bit in EX1
   * - ``bcast_out``
     - out
     - 64
     - north
     - OP0 B bits 63:0
   * - ``bcast_own``, ``bcast_pair``
     - in
     - 128 each
     - north
     - Broadcast element from the own pipe's and the lower pipe's lane-0 tile, twice: bits 63:0 above the lane's bits 63:0 and bits 127:64 above its bits 127:64
   * - ``shift_count_out``
     - out
     - 7
     - north
     - Reduced count from this tile's B mux in EX1
   * - ``shift_count_own``, ``shift_count_pair``
     - in
     - 7 each
     - north
     - Count from the own pipe's and the lower pipe's lane-0 tile
   * - ``cmp_mask``
     - out
     - 16
     - north
     - Mask-form compare bits from R1
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 5, 5
     - north
     - Scan

A lane-0 tile takes its own ``bcast_out`` and ``shift_count_out`` back as the
``_own`` inputs. The ``_pair`` inputs of a lower pipe's tiles carry the same
signals as the ``_own`` inputs and are never selected.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 6 18 46 10

   * - Level
     - Unit
     - Function
     - Cells (estimate)
   * - tile
     - ``viu_tile_ctl``
     - control word, hold, valid pipeline, clock-gate enables, result select
     - 1,000
   * - tile
     - ``viu_operand``
     - OP0, OP1, broadcast register, operand and bypass muxes, count reduction
     - 8,000
   * - tile
     - ``viu_alu``
     - partitioned add and subtract with saturation, compares, min and max,
       average, logic
     - 9,000
   * - tile
     - ``viu_shifter``
     - element shifts and the byte shuffle, two cycles
     - 5,000
   * - tile
     - ``viu_merge``
     - mask merge and zeroing, result stages and their count flags, result
       mux, compare mask
     - 3,000
   * - top
     - ``viu_issue``
     - IS registers, decode, control pipeline, result valid and tags
     - 3,500
   * - top
     - ``viu_wb_arbiter``
     - collision detection and the freeze
     - 500
   * - top
     - ``viu_mask_regs``
     - k1 to k7, write assembly, read with bypass, slicing
     - 4,000
   * - top
     - ``viu_axi_slave``, ``viu_csr``
     - AXI4-Lite, mode bits, counters
     - 3,500
   * - top
     - repeaters
     - operand, result, broadcast, hold and control wires
     - 3,500

That is about 26,000 cells per tile and 15,000 in the top, 327,000 in all. Trial
synthesis replaces these estimates (run records "Tile trial placement at
FWD_DEPTH 3", "Tile east-west wiring, second round" and the top's trial
placement record):

.. list-table::
   :header-rows: 1
   :widths: 20 12 12

   * - Level
     - Estimate
     - First synthesis
   * - tile, ``FWD_DEPTH`` 3
     - 26,000
     - 24,835
   * - top, before repeaters
     - 11,500
     - 14,659
   * - cluster, twelve tiles and the top
     - 327,000
     - 312,679

The mask registers take most of the top (10,162 cells against 4,000), because
six pipes read and write them with a bypass on every read.

A tile is 128 bit columns laid side by side over about 240 um, so a register
that drives all 128 bits drives a wire across the whole tile. The operand
selects, the result select and the ALU and shifter controls are therefore kept
as one copy per 32-bit slice, each placed with the slice it drives.

Floorplan
=========

We stack the tiles. The west half of the die holds the six lane-0 tiles one
above another, pipe 0 at the bottom, and the east half holds the lane-1 tiles in
the same order. Every tile is as wide as its half of the south edge, so bit b
of every bus sits straight above its pins and no bus turns a corner. The upper
tile of each pair (pipes 1, 3 and 5) is mirrored about the x axis (MX), so the
two tiles of a pair face each other across the pair's channel, where the
forwarding pins are. A tile has its operand and result pins on its south edge
at their bit columns and everything else on its north edge.

.. list-table::
   :header-rows: 1
   :widths: 36 24

   * - Region
     - Size
   * - West strip (the top's logic, west pins)
     - 24 um wide, full height
   * - Channel between the halves
     - 6 to 12 um (7.128 um for the current tile)
   * - East margin
     - 4 um
   * - South strip (pin escape and repeaters)
     - 10 um
   * - North strip (pins of the pipe-5 tiles)
     - 6 um
   * - Channels between tiles (five per half)
     - 8 um each, at most 12
   * - Tile
     - W x H, derived below

The tiles' x positions are whole multiples of both the M5 track pitch and the
site width, so that every tile pin stands on one of the top's M5 tracks. The
channel between the halves is the narrowest one of at least 6 um that also puts
the east tiles a whole number of the tile's M5 strap pitches from the west ones,
so that one set of the top's channel stripes lands on the straps of both halves.
With the strips, channels and rounding of the current tile (262.872 x 21.870
um) the die is 562.950 x 187.650 um, 3.000:1 (run record "Fourth pass of the
tile").

Tile and die size
-----------------

The die is 36 + 2W um wide and 56 + 6H um tall. Requiring it to be three times
as wide as tall gives 36 + 2W = 168 + 18H, so W = 66 + 9H. The tile's area at
52% utilization is W H = A / 0.52, which fixes H as the positive root of
9H² + 66H - A / 0.52 = 0. We round H up to whole rows of 0.27 um and W up to
whole sites of 0.054 um.

Utilization is held on the placed tile, so A is the cell area as placed: the
synthesized cells with every flop counted as a scan flop, one BUFx2 for each
signal port (the port buffers that sign-off asks for), and an allowance of 12%
of the synthesized area for the buffers and upsizing of placement repair. The
allowance was measured on the tile: 316.6 um² over 2,644.8 um². Sizing for the
synthesized area alone, as we first did, left the placed tile at 60% and the
routed one at 65%, and its global route could not fit (run record "Third pass of
the tile"). The floorplan check in CI holds the placed tile to 52% within two
points.

Rows are then added, one at a time, until the width leaves a gap of 6 to 12 um
between the halves that puts the east tiles a whole number of 10.8 um from the
west ones (the tile's M5 strap pitch and the top's M5 and site grid, see
above). That costs at most a few rows.

As an example, a synthesized area of 2,430 um² with 1,858 scan flops and 1,576
ports gives 2,836 um² as placed, 78 rows and a tile of 260.442 x 21.600 um
(core 21.060 um tall), 51.7% by the estimate and 52.9% as placed. Both
dimensions move together, which is why we never resize the tile by its height
alone.

The west strip holds about 15,000 cells, roughly 1,500 um² at the tiles'
average cell size, in about 4,500 um², which leaves room for the west pins' escape.

Channels
--------

The forwarding wires cross a pair's channel straight, since each ``fwd_out``
pin sits a track away from its ``fwd_in`` partner, so they need no channel
width. The two wires of a bit still swap tracks in the channel, so each such
pair of pins has a free M5 track on either side, which gives the swap its
room. The count flags do the same beside the count pins. The wires that run
east along a pair (two control words, four mask slices and four compare masks,
two broadcast elements, two shift counts and the scan chains, about 380 in the
west half) use M6 over the two tiles and the channel. That band is 2H + 8 = 51.2 um tall, about 800 M6 tracks at 64 nm, so
the wires take about half. The channel's 29 rows hold the repeaters of those
wires, the hold buffers and the pair's clock tap. The channels between pairs
hold the facing operand and result pins of pipes 1 and 2, or 3 and 4.

Pins
----

The south edge holds the 6,144 operand and result pins in the register file's
order: by 64-bit column (columns 0 and 1 above the lane-0 tiles, 2 and 3 above
the lane-1 tiles), then by bit, and at each bit the 24 buses in pipe order
(``opa``, ``opb``, ``opc``, ``res`` of pipe 0, then of pipe 1, and so on). A bit
column is W / 128 = 2.03 um wide and holds 24 pins, an average pitch of 85 nm.
The pins are on M5, where a column has 40 tracks at 48 nm. The 54 result valid
and tag pins stand at the west end of the south edge, below the west strip.

The west edge holds 514 pins: 270 issue inputs, ``iss_stall``, 106 AXI4-Lite
signals, ``clk`` (at the middle), ``aclk_en``, the two resets, ``scan_en`` and
132 scan inputs and outputs. Over 184 um that is a pitch of about 360 nm on the
horizontal layers M4 and M6.

Routing over the tiles
----------------------

Tiles route on M1 to M5 and leave M6 and M7 to the top. A bus climbs to M7 in
the south strip and runs north to the edge of its tile where the pins are. The
pins of a mirrored tile face up, so the buses of pipe 1 cross the tiles of
pipes 0 and 1, and the lowest two rows of tiles carry the buses of pipes 1 to
5, which is 20 nets per bit column. A column has about 30 M7 tracks at 64 nm,
so the demand is 67%, and about 72% once the via stacks of the power grid are
counted. Over pipes 2 and 3 the demand falls to 12 nets and over pipes 4 and 5
to 4. The control, mask, hold and broadcast wires run east on M6.

Clocking
========

The clock enters at the middle of the west edge. A trunk runs east along the
middle pair's channel to the centre of each half, where a vertical spine on M7
taps the three pair channels. Each tile's clock pin is at the centre of its
north edge, so each tap feeds the two facing tiles of one pair in that half,
and the two tiles of the loop share a tap. The top's own registers hang from
the root, balanced against the tiles' insertion delay, and the skew across all
registers is held within 100 ps. ``axi_clk`` is made by one clock gate at the
root in the west strip, so both clocks share the tree up to there.

Power grid
==========

Each tile has M1 and M2 rails and M3 and M5 straps, with its supply pins on M5.
The top's grid is on M8 and M9 and joins the tiles' M5 straps and its own rails
by via stacks. The top is fed at points on its M9 straps every 40 um, which
stand for the core's grid above.

The static IR-drop limit of 3% per rail is shared between the levels, because a
tile's drop adds to the top's. A tile gets 1% and the top 2% (7 mV and 14 mV of
the 0.7 V nominal supply). The top gets the larger share since its current
crosses the die on M8 and M9, while a tile's current travels at most a few
microns from an M5 strap.

Scan
====

Every register is scanned. A tile has five chains of at most 400 flops, 2,000 in
all, and holds 1,858 flops at ``FWD_DEPTH`` 3 (OP0 and OP1 at 384 each, the EX2
registers, R1 to R3 with the count flags of R2 and R3, the broadcast register,
the slice copies of the control registers and control). The top has six chains, at most 2,400 flops.
Each chain has its own ``scan_in`` and ``scan_out`` port. The flow stitches the
chains by placement after the scan flops are swapped in.

Budgets
=======

The port budgets are those of the interface specification, counted from the
mean clock arrival at our registers. Inside the die we work with the period
less the 33 ps setup uncertainty, 1,078 ps for ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 34 20 24

   * - Path
     - Time
     - Reach
   * - Operand pin to OP0
     - 1,111 - 445 - 33 = 633 ps
     - up to 170 um of M7, the height to the pipe-5 pins
   * - R1 or R2 to result pin
     - 633 ps
     - up to 170 um
   * - Issue pin to IS register, stall registers to ``iss_stall``
     - 1,111 - 610 - 33 = 468 ps
     - within the west strip
   * - AXI pin to register
     - 2,222 - 890 - 33 = 1,299 ps
     - within the west strip
   * - AXI valid and address to ready, through logic
     - 2,222 - 2 x 890 - 33 = 409 ps
     - within the west strip
   * - ``core_rst`` to the AXI ready pins
     - 1,111 - 890 - 33 = 188 ps
     - beside the west edge
   * - The loop, R1 to the partner's R1
     - about 840 ps of logic and wire
     - across the pair's channel
   * - Control word, IS register to the tiles' DS registers
     - one cycle
     - up to 500 um
   * - Broadcast, OP0 of lane 0 to three tiles
     - one cycle
     - up to 500 um
   * - Shift count, lane 0's B mux to the other tiles' EX2 registers
     - one cycle, starting after the B mux
     - about 290 um between the count pins
   * - Count flag, R1 to the partner's count pin
     - 717 ps, including the count mux
     - across the pair's channel
   * - Hold, freeze register to every clock gate (about 100)
     - one cycle
     - up to 500 um
   * - Compare mask, R1 to the top's DS mask register
     - one cycle
     - once across the die
   * - Mask bits, DS mask register to the merge
     - about 700 ps into EX1
     - once across the die

The ``core_rst`` path to the AXI ready pins is short because ``core_rst`` can
change at a core edge that is not an AXI edge, and the ready must then settle
within one core cycle. We place that register and its gates beside the AXI pins.

The loop has one period less the uncertainty, less the clock-to-Q and setup of
RVT scan flops and 5% OCV on data and clock, which leaves about 840 ps for the
mux, ALU, merge and the channel wire. This is an estimate until the trial
placement of the tile at the slow corner measures it.

The count flag of R1 crosses to the pair's other tile and passes its count mux
to ``shift_count_out`` in the same cycle, so it shares the 717 ps that the
count pin's budget leaves inside the tiles. R1's flag sets this budget, because
the flags of R2 and R3 come from registers.

Verification
============

A Python reference model (``model/``) comes before the RTL. It computes every
op bit-exactly at both widths, with masking, zeroing, mask-form compares and
broadcast, and a cycle-level model of the ports computes the bypass selects,
the mask-register state with its DS bypass, and each pipe's results in order.
It reads ``FWD_DEPTH`` from ``viu_pkg`` and writes the bench's vectors to
``tests/cases/``, and ``model/gen_cases.py --check`` holds the committed vectors
to the generator. The self-checking bench of ``viu_cluster`` is written from
the two specifications by someone other than the RTL's author. It checks every
result against its pipe's expected queue with its tag, checks ``iss_stall`` and
``res_valid`` against its own scoreboard, and requires every expected result to
appear.

Vectors
-------

Each case is three files: ``NAME.issue.hex``, ``NAME.expect.hex`` and
``NAME.info.txt`` (the mix, op count and expected freezes, for people). An
issue file has one 816-bit word (204 hex digits) per line, and six consecutive
lines, pipes 0 to 5, make one step. The bench presents one step per cycle and
holds it while ``iss_stall`` is high. Steps are written without freezes. The
expect file has one 272-bit word (68 hex digits) per line, and for each pipe
its results in the order they must appear.

A line with bit 814 set gives, in each operand whose select is the register
file, a register number in bits 4:0 and the half in bit 5 (1 for bits 511:256)
instead of data. The bench then drives the operand from its model of the
register file, which takes every result from the pins under tag bits 4:0 at the
end of its cycle, so an op presented in that cycle reads the old value.

.. list-table::
   :header-rows: 1
   :widths: 14 14 40

   * - File
     - Bits
     - Content
   * - issue
     - 815
     - end marker (the bench stops reading)
   * - issue
     - 814
     - operands name registers
   * - issue
     - 813
     - zero
   * - issue
     - 812:768
     - valid 812, opcode 811:806, esize 805:804, wide 803, kreg 802:800,
       zero 799, imm 798:791, sel_a 790:787, sel_b 786:783, sel_c 782:779,
       tag 778:771, kdst 770:768
   * - issue
     - 767:0
     - opa 767:512, opb 511:256, opc 255:0
   * - expect
     - 271:268
     - pipe (0xF marks the end)
   * - expect
     - 267:264
     - zero
   * - expect
     - 263:256
     - tag
   * - expect
     - 255:0
     - result

Bench runs
----------

.. list-table::
   :header-rows: 1
   :widths: 12 56

   * - Run
     - What it covers
   * - workload
     - Every pipe busy in every step, steered, with most ops fed through the
       bypass. Counters are read over AXI at the end. It prints ``FIGURE
       ops_per_cycle``, ``FIGURE freeze_cycles`` and ``FIGURE cycles`` and
       gives the activity for power.
   * - alu_all
     - Every ALU opcode at every element size, 256 and 512 bits, unmasked,
       merge and zeroing, plain and broadcast, with edge values
   * - shift_all
     - Every shifter opcode at every element size and edge counts, including
       counts forwarded from the own or pair R1 at 256 and 512 bits
   * - bypass
     - Chains through own and pair R1 to R\ ``FWD_DEPTH``, and 512-bit
       consumers of 256-bit producers. Then the distance trace, with operands
       from the bench's register file model: every distance from 1 to 6 that
       has a source, after ALU and shifter producers on every pair, 256- and
       512-bit producers and consumers on either pipe, the result read as A,
       B or C, reads across a frozen cycle, and register file reads at
       distances 3 (ALU) and 4 (shifter), which must return the old value.
       The bench reports each of these as an illegal schedule, which no other
       trace presents
   * - mask
     - Mask-form compares at every size and predicate, consumers two cycles
       later, a 512-bit byte compare, and a double write
   * - collide
     - Collisions on one pipe, on several pipes at once, back to back and one
       cycle apart, with every counter checked over AXI
   * - latency
     - Three cycles for every ALU op and four for every shifter op
   * - reset_core
     - A core reset alone in mid-traffic, an op in the first cycle after it,
       the AXI slave during it, and a one-cycle reset in a frozen cycle
   * - reset_axi
     - An AXI reset alone in mid-traffic, and a transfer at the first AXI edge
       after it
   * - axi
     - Every register, clear against increment, the counter halves, a read and
       a write at one edge, SLVERR and byte strobes
   * - gating
     - A trace with fine-grain clock gating off, with results identical to
       gating on
   * - random
     - Random mixed traffic with dependencies, idle cycles and a few
       collisions, with gating on

The workload is about 1,200 steps with every pipe busy, about 20% shifter ops,
25% 512-bit ops, 25% masked and 10% broadcast, the rest ALU ops of every kind.
It is steered, so no freeze is expected. ``ops_per_cycle`` counts 256-bit ops
accepted per cycle over the steady-state window, a 512-bit op counting two, and
the locked goal is at least 5.99. The measured figures are kept with the runs.

Risks
=====

The risks are the top's routing over the lowest tiles, the loop, the fanout of
the hold, the compare-mask and shift-count paths, hold repair at the fast corner
on the 4,608 operand inputs, and run time. Each is measured at the trial
placement of the tile and the top's global route before the floorplan is
frozen.
