=============
Design review
=============

Before any design work, the plan was given with the requirements alone to
reviewers who had no part in it. They worked concrete cases through it and
recomputed its budgets, and each fault below was shown with a failing case and
then fixed in the specification. R1 to R11 come from that review. The
refinements made afterwards (port encodings, the reset, freeze and result-pin
rules, mask slicing, the AXI registers and counters) got the same treatment,
and R12 to R15 come from it. R16 to R20 are faults that later runs showed, with the run
that found each. R21 comes from a second review of the plan, which worked the
bypass distances against the register file's write timing. R22 to R25 were
found by the tile's routing.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 35 18

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A shift by register count whose count is still in R1 shifts lane 1 and
       the upper pipe by the old count. VPADDQ xmm3 on pipe 1 in cycle p, then
       VPSLLQ by xmm3 on pipe 0 in p+1. Lane 0 gets the new count through its
       bypass, but the count sent to lane 1 in DS came from OP0, so bits
       255:128 shift by the stale value.
     - high
     - The count is taken in EX1 after lane 0's operand B mux, reduced to
       7 bits and sent to the other tiles, and the shift is done in EX2. The
       broadcast element comes only from the register file.
     - shift_all
   * - R2
     - Mask-write priority assumed ops sit on pipes in age order. That stops
       512-bit ops from packing onto free pairs (A, B512, C, D512 fills four of
       six slots), moves dependents out of their producer's pair, and read
       literally drops the lower half of a 512-bit compare's mask.
     - medium
     - Pipes are assigned freely. The scheduler never presents two writers of
       one mask register in a cycle, a 512-bit compare is one writer, and a
       violation has a defined winner (highest pipe) and an error count.
     - mask
   * - R3
     - A shifter op followed by an ALU op on one pipe freezes all six pipes.
       With random placement and 20% shifts about 65% of cycles freeze, giving
       about 3.6 ops per cycle against six.
     - medium
     - The interface asks the scheduler to steer around the pattern, the
       arbiter stays as the backstop, and the workload reports freeze cycles
       beside ops per cycle.
     - workload, collide
   * - R4
     - The upper half of a 512-bit op whose source was just written by a
       256-bit op has no correct source. x86 zeroes bits 511:256, but R1 and R2
       hold no zeros and the register file is not yet written.
     - low
     - Every operand mux can select zero.
     - bypass
   * - R5
     - The reset rules contradicted each other at the ports. Holding
       ``iss_stall`` through the whole reset needs a path from ``rst_n`` with
       1,111 - 610 - 610 = -109 ps, and accepting in the first cycle after
       reset needs an unregistered reset in every tile.
     - medium
     - Each reset is registered at the west edge and that register is the
       internal reset. The ports see it one cycle later, ``iss_stall`` is the
       OR of the internal reset and the freeze, and the interface states the
       offset.
     - reset_core, reset_axi
   * - R6
     - The fallback of moving saturating and averaging ops to two cycles gives
       VPADDSB a latency of 4 against at most 3 for add, and breaks the
       one-cycle ALU latency.
     - medium
     - Fallback deleted. Every ALU op takes one EX cycle.
     - latency
   * - R7
     - A one-cycle core reset that falls in a frozen cycle is lost, because the
       hold has closed the clock gates at that edge and only the arbiter
       clears. The old ops then write back after the reset.
     - medium
     - The internal resets are ORed into every clock-gate enable.
     - reset_core
   * - R8
     - Counter events in a frozen cycle were dropped, so the older result's
       write and the freeze itself were never counted.
     - low
     - Held ops count nothing in a frozen cycle, and the frozen cycle's own
       events are counted.
     - collide
   * - R9
     - The compare-mask bypass crossed the die twice in one cycle, about
       1,080 of 1,111 ps at SS with RVT cells before the in-tile wires and the
       skew between pairs.
     - medium
     - The sliced mask is registered in the top at the end of DS and reaches
       the tiles during EX1, where only the merge needs it. Each cycle crosses
       the die once.
     - the top's global route, mask
   * - R10
     - The loop budget was overstated. With RVT scan flops it is about 840 ps,
       not 950, and a depth of 3 chosen for cell count could add a mux level
       to the loop.
     - medium
     - Budget restated. The R1 inputs enter the operand mux at its last level,
       and ``FWD_DEPTH`` is chosen for size only where the loop still closes.
     - trial placement of the tile at the slow corner, at the chosen depth
   * - R11
     - Sizing the tile by its height alone breaks the 3:1 outline. 10% more
       cell area at a fixed width gives 536 x 190.6 um, which is 2.81:1.
     - low
     - Both tile dimensions are solved together with W = 66 + 9H.
     - the floorplan check in CI
   * - R12
     - The clock-gate enable "valid work" of a stage is not defined for a
       stage that empties. With MODE[0] set, pipe 0 gets an add in cycle c and
       nothing in c+1. If the IS register's valid bit is gated by the incoming
       valid, it keeps the add and issues it again in every later cycle, so a
       second result with the same tag appears in c+4. If it is gated by its
       own valid, an empty register never loads and the add is lost although
       ``iss_stall`` was low.
     - high
     - Valid bits load in every unfrozen cycle, and only the data registers of
       a stage are gated by the valid of the op entering it.
     - random (gating on, idle cycles), gating
   * - R13
     - SHUFB is masked per byte, but the mask slice was defined with
       n = 16 >> esize. SHUFB with esize 2 on pipe 0 and k1 =
       0x0000_0000_FFFF_0000 gives lane 1 the slice k1[19:4] instead of
       k1[31:16], so twelve of its bytes are merged that should be written.
     - low
     - The top slices SHUFB's mask with n = 16 whatever its esize.
     - shift_all (masked SHUFB at every esize)
   * - R14
     - Some producer distances have no source. A VPSLLQ accepted on pipe 0 in
       cycle s and a VPADDQ reading its result on pipe 1 in s+4 would need R4
       in s+6, and the register file is written only at the end of s+4, after
       the consumer's operands were driven. A scheduler that assumes R1 to
       R\ ``FWD_DEPTH`` and then the register file selects a stage that reads
       zero. At depth 2 the same holds three cycles after any producer.
     - low
     - None in the cluster. The consumer waits one or two cycles, which the
       scheduler fills with independent ops, so throughput is unchanged. The
       interface lists the distances that have a source.
     - bypass
   * - R15
     - The die's width misses 3:1. The listed strips add 24 + 8 = 32 um to the
       two tiles, so with W = 66 + 9H the die is 164 + 18H wide against
       168 + 18H for 3:1, for example 531.2 x 178.4 um (2.98:1) at H = 20.4.
     - low
     - A 4 um east margin, so the die is 36 + 2W wide.
     - the floorplan check in CI
   * - R16
     - The event counters added the issue port's
       accepts in the accept cycle: the 610 ps input budget left the 48-bit
       adders -388 ps at the slow corner on 144 endpoints of the top's
       trial placement.
     - medium
     - Each counter registers its event count and adds it a cycle later, and
       a read adds the registered count back through one adder, so a read
       still counts every cycle before its handshake.
     - axi, collide, workload; the top's placement
   * - R17
     - The cluster-wide ``core_rst`` register also decided the AXI ready
       signals, which have 188 ps after a core edge that is not an AXI edge:
       -76 ps at the top's trial placement, from the reset's fanout.
     - low
     - The AXI slave has its own copy of the core reset register.
     - reset_core, axi; the top's placement
   * - R18
     - The shift count's budget assumed 500 um of top wire and left the tile
       222 ps from ``fwd_in`` to ``shift_count_out``: -296.5 ps at the tile's
       trial placement. The pins sit at the centres of the tiles' north edges,
       about 290 um apart at most.
     - medium
     - The split is 750 ps launch, 175 ps wire, 153 ps capture, and the count
       is reduced per source before its select.
     - trial placement of the tile at the slow corner
   * - R19
     - The tile is 21 um tall and routes east-west on M2 and M4 only. The
       shifter reversed the lane for right shifts, twice, and with the byte
       shuffle about 907 nets cross the tile's middle against about 880
       tracks: global route overflowed by 26,719, 99% east-west between
       x = 64 and 192 um.
     - high
     - Partly fixed. The shifter shifts in place and splits the byte shuffle
       by halves, which takes global route to 6,893 overflow before the clock
       tree, in two bands either side of the middle (x = 72 to 112 and 152 to
       192 um). R22 takes the rest.
     - global route of the tile
   * - R20
     - The top's M6 reads 6 of 9 tracks used in every gcell over every tile
       before any net is routed, so the control, mask and broadcast wires that
       run east on M6 overflow in the pair channels (63,933 on M6).
     - high
     - Fixed. The router derated M6 above the tile abstract's whole-tile M5
       rectangle; the top now blocks M5 over the tiles with its own
       obstructions, and M6 over a tile went from 116 to 270 tracks through
       its narrowest column. The top's global route still overflows in the
       pair channels.
     - global route of the top
   * - R21
     - An add accepted in cycle 0 is on the result pins in cycle 3, up to 666 ps
       into it, but operands are due 445 ps into the cycle, so the register file
       cannot give it to an op presented in cycle 3. At ``FWD_DEPTH`` 2 that op
       reaches EX1 in cycle 5, after the result has left R2, so distance 3 has
       no source, and after a shift neither have 3 and 4. A scheduler that goes
       from R2 straight to the register file gets the old value. The
       specification only said that a result is readable in the cycle after its
       write, and the bench had no register file model, so a model that passes
       a result through in its own cycle was not ruled out.
     - low
     - The interface states that the register file returns a result only to
       ops presented after the cycle in which it is on the pins, and lists the
       distances with a source for each depth, in unfrozen cycles. At depth 3
       that is every distance after an ALU producer and 2, 3 and 5 on after a
       shifter producer. The cycle model refuses any other distance, as R14
       already had it.
     - bypass (distance trace, read through the bench's register file model),
       model tests
   * - R22
     - With the shifter in place, 849 nets still cross x = 92 um in the tile.
       Both broadcast elements (own and lower pipe, 64 bits each) spread over
       the lane although an op uses one, and the full Kogge-Stone adder sends
       one long prefix wire per bit at each level across the middle of every
       64-bit element.
     - high
     - The element is chosen with ``ctl_upper`` in DS beside the broadcast
       pins, and only one is registered and spread. The adder uses a prefix
       tree inside each byte, a Kogge-Stone tree over the byte tops and
       carry-select sums per byte, at the same depth. Global route before
       the clock tree went from 6,893 to 1,270 overflow.
     - global route of the tile; bench; SAT proof of the new adder against
       the old one
   * - R23
     - After R22, global route after the clock tree still overflows by 3,498,
       2,891 of it in one band on M2 and M4 at x = 64 to 96 um, over bits 32
       to 48 of the lower 64-bit element. Five 58-input ORs for the shift
       count meet there: bits 63:6 of the own R2 and R3 and of the pair's
       three forwarded stages, with inputs from x = 12 to 127 um and outputs
       running to the count pins at the centre of the north edge.
     - high
     - Each result stage carries a flag for its bits 63:6, taken from the R1
       flops for R1 and registered with the stage for R2 and R3. A tile sends
       its flags to the pair's other pipe on ``fwd_high_out``, and a stage's
       count is its flag and bits 5:0, which is the same count. The five ORs
       give way to one on the merged shifter result, which ends at R2's flag
       register and not at the count pins.
     - shift_all, bypass and the other bench runs; global route of the tile
       (run record "Third pass of the tile"), where it took about 30 of the
       nets at the worst cut
   * - R24
     - The tile was sized at 52% of its synthesized cell area. Port buffers,
       placement repair, the clock tree and hold repair then took it to 60%
       placed and 65% routed, and on a lane whose wiring runs east and west
       on M2 and M4 alone, global route after the tree overflowed by 2,931
       even with the hold buffers halved.
     - high
     - The outline is sized for the placed cell area: the synthesized cells
       with scan flops, one BUFx2 per port and a repair allowance of 12%,
       measured on the tile. The tile grows to 260.442 x 21.600 um and the
       die with it, still 3:1. The placed tile stands at 52.9%, and CI's
       floorplan check holds it to 52% within two points. A scripted clock
       tree with gate copies per group of 24 registers took the hold buffers
       from 820 to 107.
     - floorplan check in CI; global route of the tile, 55 overflow after
       the tree (run record "Third pass of the tile")
   * - R25
     - After R24, the tile's detailed route still left 7,381 violations
       after five passes, 97.8% of them at x = 60 to 180 um, where global
       route runs M4 at 90 to 100%. The element register stood beside the
       broadcast pins over bits 63:0 and spread over the whole lane: 300
       nets and 9.4% of the tile's east-west span of wire, 83 of the 591
       nets across the middle of the lane, and the worst path at global
       route (element to ``cmp_mask``, -190.5 ps).
     - high
     - The cluster brings the element to each tile twice, above bits 63:0
       and above bits 127:64 (``bcast_own`` and ``bcast_pair`` are 128 bits
       wide), and each half of the lane has its own element register. Global
       route: overflow 66 to 0, wire 241,575 to 219,731 um, worst setup
       -190.5 to -173.6 ps. Detailed route 30,613 to 18,288 violations
       after the first pass, and 51 after twenty passes against 7,381
       after five.
     - bench; global and detailed route of the tile (run record "Fourth
       pass of the tile")

Cases worked through without finding a fault: two collisions on pipes one
cycle apart (frozen cycles c+4 and c+6, each pair of results in age order), a
one-cycle core reset in a frozen cycle, a COUNTER_CTRL write followed by a read
at the next AXI edge, a 512-bit compare against a 256-bit compare on a higher
pipe writing the same mask register, a 256-bit and a 512-bit shift whose count
is in R1 of the pair's other pipe, and fine-grain clock gating with an op held
at the issue port through a frozen cycle.
