=====================================
Athwart-VIU interface specification
=====================================

The cluster meets three neighbours. The scheduler presents up to six ops per
cycle on the issue port and receives one stall signal, the register file drives
three 256-bit operands per pipe and takes one 256-bit result per pipe with its
tag, and an AXI4-Lite master reads and writes the mode bits and event counters.
Everything runs on the core clock except the AXI4-Lite slave, which runs on a
divided copy of it. This document gives what is seen at the ports of
``viu_cluster``. The pipeline, the opcodes and the element semantics are in the
cluster specification.

Budgets in the port tables are the part of the cycle used outside the die by the
neighbour, counted from the mean clock arrival at our registers. An input thus
has the rest of the period, less uncertainty, to reach its first register. In
scan shift every port has a budget of 4.0 ns of the 10 ns
period, so only the functional budget is listed.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 10 10

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``clk``
     - in
     - 1
     - is ``core_clk``
     - west, middle
     -
   * - ``aclk_en``
     - in
     - 1
     - ``core_clk``
     - west
     - 610 ps

``core_clk`` has a period of 1.111 ns in mode ``func`` and 10 ns in mode
``shift``. ``axi_clk`` is ``core_clk`` through a clock gate whose enable is
``aclk_en``, so it has half the frequency and is synchronous to the core clock.
The core's clock controller drives ``aclk_en`` high in every other core cycle,
and an ``axi_clk`` edge is the core edge that ends a cycle in which ``aclk_en``
is high. We call that edge an AXI edge. The AXI master outside must be clocked
with the same enable, so both sides agree on which core edges are AXI edges.

Issue port and stall
====================

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 10 10

   * - Port (P = 0 to 5)
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``iss_pP_valid``
     - in
     - 1
     - ``core_clk``
     - west
     - 610 ps
   * - ``iss_pP_opcode``
     - in
     - 6
     - ``core_clk``
     - west
     - 610 ps
   * - ``iss_pP_esize``
     - in
     - 2
     - ``core_clk``
     - west
     - 610 ps
   * - ``iss_pP_wide``
     - in
     - 1
     - ``core_clk``
     - west
     - 610 ps
   * - ``iss_pP_kreg``
     - in
     - 3
     - ``core_clk``
     - west
     - 610 ps
   * - ``iss_pP_zero``
     - in
     - 1
     - ``core_clk``
     - west
     - 610 ps
   * - ``iss_pP_imm``
     - in
     - 8
     - ``core_clk``
     - west
     - 610 ps
   * - ``iss_pP_sel_a``, ``iss_pP_sel_b``, ``iss_pP_sel_c``
     - in
     - 4 each
     - ``core_clk``
     - west
     - 610 ps
   * - ``iss_pP_tag``
     - in
     - 8
     - ``core_clk``
     - west
     - 610 ps
   * - ``iss_pP_kdst``
     - in
     - 3
     - ``core_clk``
     - west
     - 610 ps
   * - ``iss_stall``
     - out
     - 1
     - ``core_clk``
     - west
     - 610 ps

The issue fields of one pipe are 45 bits.

.. list-table::
   :header-rows: 1
   :widths: 12 50

   * - Field
     - Meaning
   * - ``valid``
     - An op is presented on this pipe.
   * - ``opcode``
     - Operation, as in the cluster specification, section Opcodes. Bit 5
       clear is the ALU class and bit 5 set the shifter class.
   * - ``esize``
     - Element size: 0, 1, 2 and 3 for 8, 16, 32 and 64 bits.
   * - ``wide``
     - Half of a 512-bit op (section 512-bit ops).
   * - ``kreg``
     - Write mask register. 0 selects k0, which means no masking.
   * - ``zero``
     - Zeroing masking when set, merge masking when clear.
   * - ``imm``
     - Immediate: shift count, compare predicate in bits 2:0, or the table of
       the three-input logic op.
   * - ``sel_a``, ``sel_b``, ``sel_c``
     - Source of each operand (table below).
   * - ``tag``
     - Returned with the result on ``rf_pP_res_tag``.
   * - ``kdst``
     - Destination mask register of a mask-form compare, ignored by other ops.

An op is presented in cycle 0 together with its operands and is accepted at the
edge that ends cycle 0, unless ``iss_stall`` is high in cycle 0. While
``iss_stall`` is high, the scheduler and the register file must keep presenting
the same op and the operand bits that it reads, and the op is accepted at the
end of the first cycle in which ``iss_stall`` is low. Fields of a pipe whose
``valid`` is low are ignored. ``iss_stall`` comes straight from two registers
(the internal core reset and the freeze) and never depends on an input in the
same cycle.

.. list-table:: Operand source selects
   :header-rows: 1
   :widths: 10 50

   * - Code
     - Source
   * - ``0000``
     - Register file, the operand pins of the op's own issue cycle
   * - ``0001``
     - Zero
   * - ``0010``
     - Broadcast element (operand B only, reads as zero on A and C)
   * - ``0011``
     - Zero (reserved)
   * - ``01kk``
     - Own pipe, result stage R(kk+1)
   * - ``10kk``
     - The pair's other pipe, same lane, result stage R(kk+1)
   * - ``11xx``
     - Zero (reserved)

A result stage beyond ``FWD_DEPTH`` reads as zero. The zero select serves the
upper half of a 512-bit op whose source was last written by a 256-bit op still
in flight, because x86 zeroes bits 511:256 there.

Register file buses
===================

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 10 10

   * - Port (P = 0 to 5)
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``rf_pP_opa``, ``rf_pP_opb``, ``rf_pP_opc``
     - in
     - 256 each
     - ``core_clk``
     - south
     - 445 ps
   * - ``rf_pP_res``
     - out
     - 256
     - ``core_clk``
     - south
     - 445 ps
   * - ``rf_pP_res_valid``
     - out
     - 1
     - ``core_clk``
     - south, west end
     - 445 ps
   * - ``rf_pP_res_tag``
     - out
     - 8
     - ``core_clk``
     - south, west end
     - 445 ps

The register file drives the operands of an op in the cycle in which the op is
presented. Operand C is always the old value of the destination. It is the
merge source under masking and the first input of the three-input logic op.
Operand B carries the broadcast element in bits 63:0 (64-bit elements) or 31:0
(smaller elements), and the count of a shift by register in bits 63:0. An
operand whose select is not ``0000`` is not read from the pins, so the register
file can drive anything there. The broadcast element is the exception. It is
read from the element's bits of operand B alone, on the op's own pipe, or on
the lower pipe for the upper half of a 512-bit op, whatever the lower pipe's
own select.

Results
-------

An ALU-class op accepted in cycle 0 has its result on ``rf_pP_res`` in cycle 3,
with ``rf_pP_res_valid`` high and the op's tag on ``rf_pP_res_tag``. A
shifter-class op has it in cycle 4. Each frozen cycle that falls in between
delays the result by one cycle, except that a shifter result due in the frozen
cycle itself is written then (section Steering and the freeze). Each pipe
returns its results in the order in which it accepted the ops. Mask-form
compares (``CMPK`` and ``CMPUK``) return no result, so ``res_valid`` stays low
for them. ``rf_pP_res`` is undefined in a cycle where ``res_valid`` is low.

The register file writes a result at the end of the cycle in which it is on
the pins. It must return the result to every op presented after that cycle, and
it returns the old value to an op presented in that cycle itself. A result
reaches the pins up to 666 ps into the cycle, while operands are due 445 ps into
it, so the register file cannot pass a result straight through to the operand
pins.

Bypass distances
----------------

The scheduler computes every select from fixed distances, and the cluster never
compares tags. The distance of a consumer from its producer is the difference
of their acceptance cycles, not counting frozen cycles. A consumer finds the result of a
producer on its own pipe or on the pair's other pipe as follows. Ops in other
pairs can only read it from the register file, at distance 4 or more after an
ALU producer and 5 or more after a shifter producer.

.. list-table::
   :header-rows: 1
   :widths: 10 25 25

   * - Distance
     - ALU producer
     - Shifter producer
   * - 1
     - R1
     - no source
   * - 2
     - R2 if ``FWD_DEPTH`` is 2 or more
     - R2 if ``FWD_DEPTH`` is 2 or more
   * - 3
     - R3 if ``FWD_DEPTH`` is 3
     - R3 if ``FWD_DEPTH`` is 3
   * - 4
     - register file
     - no source
   * - 5 or more
     - register file
     - register file

The register file rows follow from the write rule above. An ALU result is on
the pins in the producer's cycle 3, so a consumer at distance 3 that selects the
register file reads the old value, and a shifter result on the pins in cycle 4
does the same to a consumer at distance 4. Where the table gives no source, the
scheduler must delay the consumer. The distances with a source are:

.. list-table::
   :header-rows: 1
   :widths: 10 25 25

   * - ``FWD_DEPTH``
     - After an ALU producer
     - After a shifter producer
   * - 1
     - 1, and 4 or more
     - 5 or more
   * - 2
     - 1, 2, and 4 or more
     - 2, and 5 or more
   * - 3
     - every distance
     - 2, 3, and 5 or more

The cluster is built with ``FWD_DEPTH`` at 3, so only a consumer at distance 1
or 4 from a shifter producer must wait. The broadcast element never comes from
the bypass.

A freeze holds every op in flight, so the distances hold through any freeze.
The only results written in a frozen cycle are shifter results due in it, four
cycles after their producers, and the op held at the issue port through that
cycle is at distance 4 from them. An op presented through a frozen cycle
therefore never reads from the register file a result written in that cycle, so
its operands stay the same as the stall rule asks.

512-bit ops
===========

A 512-bit op is presented on both pipes of a pair (0 and 1, 2 and 3, or 4 and 5)
in the same cycle, each with ``valid`` and ``wide`` high. Both pipes carry the
same opcode, esize, kreg, zero, imm and kdst. Each carries its own selects, tag
and operands, the lower pipe with bits 255:0 and the upper pipe with bits
511:256. The upper half takes its broadcast element and shift count from
operand B of the lower pipe, and its mask bits from the upper part of the mask.
Each pipe returns its half with its own tag.

A pair is mismatched if a 512-bit op is presented on the lower pipe and the
upper pipe does not carry its other half, if the two halves differ in any of
the shared fields, or if only the upper pipe has ``wide`` high. The lower pipe
then computes its op as a 256-bit op. The value returned by the upper pipe is
unspecified, and so are any mask register that the two pipes write and the
MASK_WRITE and MASK_ERROR counts of the cycle in which it is written. Results
still appear at their normal cycles with their own tags, and other pairs are
never affected.

Steering and the freeze
=======================

Each pipe has one result bus. A shifter op accepted on a pipe in cycle c and an
ALU-class op accepted on the same pipe in c+1 would both need that bus in c+4.
The scheduler should avoid this pattern by putting the ALU-class op on another
pipe or in a later cycle, because the cluster resolves it by freezing all six
pipes for one cycle. Note that mask-form compares are ALU-class and freeze too,
although they return no result.

The arbiter sees the pattern in c+2 and makes c+4 a frozen cycle. In
a frozen cycle ``iss_stall`` is high, no op is accepted, no mask register is
written and every op in flight holds its place. On every pipe, a shifter result
due in that cycle is written, and an ALU result due in that cycle is written in
the next cycle instead. The colliding pair of results therefore leaves in age
order, one cycle apart. Every later event moves one cycle later, so bypass
selects computed without the freeze stay right.

.. table:: A collision on pipe 0 (S is a shift, A an add)

   ======================  ====  ====  ====  ====  ==========  ==========  ====
   Cycle                   c     c+1   c+2   c+3   c+4         c+5         c+6
   ======================  ====  ====  ====  ====  ==========  ==========  ====
   S                       IS    DS    EX1   EX2   result out
   A                             IS    DS    EX1   held in R1  result out
   ``iss_stall``           0     0     0     0     1           0           0
   op presented in c+4                             held        accepted
   ``rf_p0_res_valid``                             1 (S)       1 (A)
   ======================  ====  ====  ====  ====  ==========  ==========  ====

Collisions due in the same cycle on several pipes share one frozen cycle.
Collisions due in consecutive cycles give two frozen cycles with one unfrozen
cycle between them, because the first freeze moves the second collision one
cycle later. For example, a collision on pipe 0 due in c+4 and one on pipe 1
due in c+5 freeze cycles c+4 and c+6.

Mask registers
==============

The cluster holds mask registers k1 to k7. A mask-form compare accepted in cycle
c writes its destination ``kdst`` at the end of cycle c+3. A masked op whose
``kreg`` names that register sees the new value if it is accepted in c+2 or
later, and the old value if it is accepted in c+1. Frozen cycles do not count
in these distances.

.. table:: A compare on pipe 0 and a masked add on pipe 3 two cycles later

   ===================  ====  ====  ====  ===================  =====  ==========
   Cycle                0     1     2     3                    4      5
   ===================  ====  ====  ====  ===================  =====  ==========
   compare, kdst = k2   IS    DS    EX1   R1, k2 written
   add, kreg = k2                   IS    DS, reads new k2     EX1    result out
   ===================  ====  ====  ====  ===================  =====  ==========

k0 is not stored. As a write mask it means no masking, so every element is
written and the zeroing bit is ignored. As a destination it means that the
compare writes nothing and counts nothing.

Two writers of one register
---------------------------

The scheduler must not present two compares that write the same mask register
at the same edge. If it does, the value of the writer with the highest number
stands, where a 256-bit compare has the number of its pipe and a 512-bit
compare the number of its upper pipe. A masked op reading the register in that
cycle sees the same winner. The MASK_WRITE counter counts the one write that
stands and MASK_ERROR counts every losing writer. For example, a 512-bit
compare on pipes 2 and 3 and a 256-bit compare on pipe 4, both with kdst = k5,
leave the value of the pipe-4 compare in k5, and MASK_ERROR counts one.

AXI4-Lite slave
===============

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 10 10

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``axi_aresetn``
     - in
     - 1
     - ``axi_clk``
     - west
     - 890 ps
   * - ``axi_awvalid``, ``axi_wvalid``, ``axi_bready``, ``axi_arvalid``, ``axi_rready``
     - in
     - 1 each
     - ``axi_clk``
     - west
     - 890 ps
   * - ``axi_awaddr``, ``axi_araddr``
     - in
     - 12 each
     - ``axi_clk``
     - west
     - 890 ps
   * - ``axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - west
     - 890 ps
   * - ``axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - west
     - 890 ps
   * - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready``, ``axi_rvalid``
     - out
     - 1 each
     - ``axi_clk``
     - west
     - 890 ps
   * - ``axi_bresp``, ``axi_rresp``
     - out
     - 2 each
     - ``axi_clk``
     - west
     - 890 ps
   * - ``axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - west
     - 890 ps

There are no protection signals. A write is accepted, with ``axi_awready`` and
``axi_wready`` both high, in an AXI cycle in which ``axi_awvalid`` and
``axi_wvalid`` are both high, no write response is pending, the AXI reset is not
asserted, and the address is not a core-domain register while the core reset is
asserted. The slave waits for both valids, so a master can raise them in either
order. A read is accepted under the same conditions with ``axi_arvalid`` and no
read response pending. The ready signals depend on valid and address in the
same cycle. ``axi_bvalid`` and ``axi_rvalid`` rise in the AXI cycle after the
handshake and stay high until ``axi_bready`` or ``axi_rready``. A response is
pending up to and including the AXI cycle in which it is taken, so the next
transfer on its channel is accepted at the following AXI edge at the earliest.

Mapped addresses answer OKAY (``00``) and unmapped ones SLVERR (``10``). An
unmapped read returns zero and an unmapped write does nothing. Address bits 1:0
are ignored. A write to a read-only register is ignored and answers OKAY.
``axi_wstrb`` selects the bytes written in MODE and COUNTER_CTRL. Bits not
listed below read as zero.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 8 40

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - 0x000
     - MODE
     - AXI
     - read/write
     - 0x3
     - [0] fine-grain clock gating on, [1] counters on
   * - 0x004
     - COUNTER_CTRL
     - core
     - [7:0] read/write, [15:8] write only
     - 0xFF
     - [7:0] enable of counter i, [15:8] writing 1 clears counter i (reads 0)
   * - 0x008
     - STATUS
     - AXI
     - read only
     -
     - [0] internal core reset asserted
   * - 0x100 + 8i
     - COUNTER_LO i
     - core
     - read only
     - 0
     - Bits 31:0 of counter i. A read also copies bits 47:32 into the high
       shadow of counter i.
   * - 0x104 + 8i
     - COUNTER_HI i
     - AXI
     - read only
     - 0
     - [15:0] the high shadow of counter i

The counters are eight 48-bit counters (i = 0 to 7) that wrap. Each adds the
events of one core cycle at the edge that ends it, while MODE[1] and its own
enable in COUNTER_CTRL are set.

.. list-table::
   :header-rows: 1
   :widths: 4 14 50

   * - i
     - Name
     - Increment per core cycle
   * - 0
     - ISSUE
     - Ops accepted, one per pipe, so a 512-bit op counts two
   * - 1
     - RESULT
     - Pipes with ``rf_pP_res_valid`` high
   * - 2
     - FREEZE
     - One in a frozen cycle
   * - 3
     - MASK_WRITE
     - Mask register writes that stand
   * - 4
     - MASK_ERROR
     - Losing writers of one mask register
   * - 5
     - ALU
     - ALU-class ops accepted, one per pipe
   * - 6
     - SHIFT
     - Shifter-class ops accepted, one per pipe
   * - 7
     - CYCLE
     - One in every core cycle

In a frozen cycle nothing is accepted and no mask register is written, so only
RESULT (the shifter results written then), FREEZE and CYCLE count.

Timing of register accesses
---------------------------

A read handshaken at the AXI edge that ends core cycle h returns the register
as it stood in cycle h. For a counter, that is the count of the events up to
and including cycle h-1. MODE and the high shadows change at the edge of the
write or read handshake, so a MODE[1] write handshaken at the edge that ends
cycle h governs the events from cycle h+1 on.

A write to COUNTER_CTRL takes effect one core cycle later than other writes. It
is handshaken at the AXI edge that ends cycle h and is applied at the edge that
ends cycle h+1, which is not an AXI edge, so any read handshaken at a later AXI
edge returns the new value. The new enables govern the events from cycle h+2
on. A clear applied at the end of h+1 wins over the increment of the same
counter in that cycle, so the counter holds zero in h+2.

.. table:: Clearing CYCLE (counter 7) and reading it back

   ==================  ==================  ================  ======================
   Core cycle          h                   h+1               h+2
   ==================  ==================  ================  ======================
   ``aclk_en``         1                   0                 1
   CYCLE in the cycle  n                   n+1               0
   at the ending edge  write of 0x80FF     clear applied     read of COUNTER_LO 7
                       handshaken                            handshaken, returns 0
   ==================  ==================  ================  ======================

A read and a write of one register handshaken at the same AXI edge are ordered
read first, so the read returns the value from before the write. The same holds
for a read of a counter and a write that clears it.

Counter halves
--------------

A 48-bit counter is read low word first. The read of COUNTER_LO i copies bits
47:32 of the same count into the shadow, and COUNTER_HI i returns the shadow
until the next read of COUNTER_LO i, so the two words always belong to one
count. Reading COUNTER_HI i alone returns the shadow of the last low read, or
zero after an AXI reset.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 10 10

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``rst_n``
     - in
     - 1
     - ``core_clk``
     - west
     - 610 ps

``rst_n`` (core domain) and ``axi_aresetn`` (AXI domain) are synchronous and
active low. Each is registered at the west edge, and that register is the
domain's internal reset. The ports therefore see a reset start and end one
cycle of its own clock after the pin. ``axi_aresetn`` is sampled only at AXI
edges, so it must be low across at least one AXI edge to take effect.

.. table:: A core reset with ``rst_n`` low in cycles r to u-1

   ====================  ============  =====  =====  =====  ========
   Cycle                 r             r+1    ...    u      u+1
   ====================  ============  =====  =====  =====  ========
   ``rst_n``             0             0             1      1
   internal core reset   0             1      1      1      0
   ``iss_stall``         as usual      1      1      1      0
   op presented          accepted,     held   held   held   accepted
                         then lost
   ``rf_pP_res_valid``   as usual      0      0      0      as usual
   ====================  ============  =====  =====  =====  ========

Core reset alone
----------------

While the internal core reset is asserted, ``iss_stall`` is high and every
``rf_pP_res_valid`` is low. Every op accepted before the reset whose result was
not out by cycle r is lost, including an op accepted in cycle r itself, and its
result never appears. At every edge of the reset the cluster clears the
pipelines, the freeze, k1 to k7, the counters (which hold at zero) and
COUNTER_CTRL (to 0xFF). The AXI slave keeps running. It serves MODE, STATUS,
the COUNTER_HI shadows and unmapped addresses as usual, STATUS[0] reads 1, and
reads or writes of COUNTER_CTRL and COUNTER_LO wait with their ready low. Note
that an AXI master cannot withdraw a request once it is presented, so a waiting
core-domain request blocks its channel until the reset ends.

A COUNTER_CTRL write handshaken at the last AXI edge before the internal core
reset rises is answered OKAY, but the reset clears it. A reset that starts in a
frozen cycle works like any other. The shifter result due in that cycle is not
written, everything in flight is cleared, and nothing of the old traffic
appears afterwards. A reset of a single cycle (``rst_n`` low in cycle r only)
clears everything at the end of r+1, and an op can be accepted in r+2.

AXI reset alone
---------------

While the internal AXI reset is asserted, ``axi_awready``, ``axi_wready``,
``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low. It clears the
slave's pending responses and read data, MODE (to 0x3) and the high shadows.
The pipes, mask registers, counters and COUNTER_CTRL carry on unchanged. A
write handshaken at the last AXI edge before the reset rises still takes effect
in its register, but its response is dropped, and a MODE write is then undone
by the reset.

First cycle after a reset
-------------------------

An op presented in the first cycle in which the internal core reset is low is
accepted at the end of that cycle, since no freeze can be pending then. An AXI
transfer is accepted at the first AXI edge after the internal AXI reset goes
low. A transfer to COUNTER_CTRL or COUNTER_LO is accepted at the first AXI edge
that ends a core cycle in which the internal core reset is low.

Modes and test ports
====================

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 10 10

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``scan_en``
     - in
     - 1
     - ``core_clk``
     - west
     - 610 ps
   * - ``scan_in_tile``
     - in
     - 60
     - ``core_clk``
     - west
     - 610 ps
   * - ``scan_out_tile``
     - out
     - 60
     - ``core_clk``
     - west
     - shift only
   * - ``scan_in_top``
     - in
     - 6
     - ``core_clk``
     - west
     - 610 ps
   * - ``scan_out_top``
     - out
     - 6
     - ``core_clk``
     - west
     - 610 ps

Each tile has ``TILE_SCAN_CHAINS`` (5) chains and the top has
``TOP_SCAN_CHAINS`` (6). Chain c of tile ``u_tile_pP_lL`` is bit
(2P + L) x 5 + c of ``scan_in_tile`` and ``scan_out_tile``. In mode ``shift``
``scan_en`` is high, which turns on every clock gate, including the one that
makes ``axi_clk``, so every register shifts on ``core_clk``. In mode ``func``
``scan_en`` must be low.

The budgets above hold in mode ``func``. In mode ``shift`` every scan port has
4 ns at the 10 ns shift clock. ``scan_out_tile`` is timed in mode ``shift``
only, because its one reader is the scan unload, which samples it while
``scan_en`` is high. A tile's last scan flop can stand 520 um from the west
edge, which the 610 ps budget of the other west-edge outputs would not allow.

MODE[0] turns fine-grain clock gating on. The result of every op whose
operands have a source, ``iss_stall`` and every register read are the same
whether it is on or off.

Errors and meetings on one resource
===================================

.. list-table::
   :header-rows: 1
   :widths: 30 50

   * - Case
     - Outcome
   * - Shifter op then ALU-class op on one pipe in consecutive cycles
     - Allowed, costs one frozen cycle (section Steering and the freeze)
   * - Two compares write one mask register at one edge
     - Highest writer stands, MASK_ERROR counts (section Mask registers)
   * - Masked op accepted one cycle after the compare that writes its mask
     - Sees the old mask value
   * - Consumer at a distance with no source
     - Reads a free value, which can differ with MODE[0] and with inputs that
       are otherwise ignored. A register file select returns the value from
       before the producer (section Bypass distances)
   * - 512-bit op on one pipe of its pair
     - Section 512-bit ops
   * - Reserved opcode
     - Result value unspecified, returned with the latency of its class, no
       mask register written
   * - Reserved select, or the broadcast select on A or C
     - Reads as zero
   * - AXI read and write of one register at one edge
     - Read returns the old value
   * - Counter clear and increment in one cycle
     - Clear wins
