Leman-FPU interface specification
=================================

Leman-FPU executes FP64 fused multiply-add instructions for sixteen SIMD channels on one FMA lane. Thread control dispatches decoded operations over a 64-bit valid/ready port and receives a completion with exception flags for each one. The memory fabric writes the register file over a 256-bit fill port and reads registers back over a 256-bit read-out port. A small APB3 register block on its own clock gives control and status. This document specifies everything that can be seen at the ports and registers, and it is written to be verified from. The implementation is described in the Leman-FPU design plan.

All core-side ports are sampled and driven on the rising edge of ``clk_core``. The APB ports use ``clk_apb``, which is asynchronous to ``clk_core``. Both clocks run at their rated frequencies (850 and 100 MHz), and every rule below is given for those.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 850 MHz (1176 ps)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``clk_apb``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``rst_apb_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``disp_valid``
     - in
     - 1
     - core
     - an operation is offered
   * - ``disp_ready``
     - out
     - 1
     - core
     - the unit accepts an operation
   * - ``disp_op``
     - in
     - 64
     - core
     - operation word
   * - ``cmpl_valid``
     - out
     - 1
     - core
     - one operation has completed (one-cycle pulse)
   * - ``cmpl_tag``
     - out
     - 8
     - core
     - tag of the completed operation
   * - ``cmpl_flags``
     - out
     - 4
     - core
     - invalid, overflow, underflow, inexact (bits 3 to 0)
   * - ``fill_valid``
     - in
     - 1
     - core
     - a fill beat is offered
   * - ``fill_ready``
     - out
     - 1
     - core
     - the unit accepts a fill beat
   * - ``fill_data``
     - in
     - 256
     - core
     - one 32-bit register of eight channels
   * - ``fill_reg``
     - in
     - 7
     - core
     - register number
   * - ``fill_quad``
     - in
     - 1
     - core
     - 0 for channels 0 to 7, 1 for channels 8 to 15
   * - ``rdout_valid``
     - out
     - 1
     - core
     - a read-out beat is offered
   * - ``rdout_ready``
     - in
     - 1
     - core
     - the memory fabric takes the beat
   * - ``rdout_data``
     - out
     - 256
     - core
     - one 32-bit register of eight channels
   * - ``rdout_tag``
     - out
     - 8
     - core
     - tag of the read-out operation
   * - ``rdout_reg``
     - out
     - 7
     - core
     - register number
   * - ``rdout_quad``
     - out
     - 1
     - core
     - channel group of this beat
   * - ``rdout_last``
     - out
     - 1
     - core
     - last beat of the read-out
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - APB
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - APB
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - APB
     - read data
   * - ``apb_pready``
     - out
     - 1
     - APB
     - access completes
   * - ``apb_pslverr``
     - out
     - 1
     - APB
     - access completes with an error
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - both
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - both
     - scan chain inputs (chains 0 to 6 on ``clk_core``, chain 7 on ``clk_apb``)
   * - ``scan_out``
     - out
     - 8
     - both
     - scan chain outputs

``scan_en`` and ``scan_mode`` must be held at 0 in functional operation. ``scan_out`` carries no meaning in functional operation. The RTL drives it low, and once the chains are inserted in the layout it shows the last flop of each chain.

Handshakes
----------

A transfer happens at a rising edge of ``clk_core`` at which both valid and ready are high. On the dispatch and fill ports the unit drives ready. Ready may be low or high regardless of valid, and the sender may raise or drop valid at any edge. The unit captures valid and data at every edge and counts a transfer only when its ready was high at that edge.

On the read-out port the unit drives valid. Once ``rdout_valid`` is high, it stays high and ``rdout_data`` and the header stay unchanged until the beat is taken, with the one exception of a core reset, which withdraws the beat. ``rdout_ready`` may be high before a beat is offered, and it may change in any cycle.

Completion has no back-pressure. Thread control must take every ``cmpl_valid`` pulse.

Outputs are defined in every cycle. While ``cmpl_valid`` is low, ``cmpl_tag`` and ``cmpl_flags`` are 0. While ``rdout_valid`` is low, ``rdout_data``, ``rdout_tag``, ``rdout_reg``, ``rdout_quad`` and ``rdout_last`` are 0. ``apb_prdata`` and ``apb_pslverr`` are 0 except while ``apb_pready`` is high. Every output is driven from a register.

Registers and channels
----------------------

Each of the sixteen channels has 128 registers of 32 bits (``r0`` to ``r127``). An FP64 value is held in an even register ``r`` (bits 31 to 0) and the register ``r+1`` (bits 63 to 32). Bit 0 of every register field that names an FP64 operand or destination is ignored, so ``r5`` names the same value as ``r4``. Channels form eight pairs, pair ``p`` holding channels ``2p`` and ``2p+1``. Channels 0 to 7 are quad 0 and channels 8 to 15 are quad 1.

The register file contents survive a core reset and an APB reset. After power-up they are unknown until written.

Operation word
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - bits
     - field
     - meaning
   * - 3:0
     - ``opcode``
     - operation, below
   * - 4
     - ``simd16``
     - 0 for SIMD8 (channels 0 to 7), 1 for SIMD16 (channels 0 to 15)
   * - 6:5
     - ``rm``
     - rounding mode, below
   * - 22:7
     - ``mask``
     - channel mask, bit ``k`` enables channel ``k``
   * - 29:23
     - ``src_a``
     - register of operand a
   * - 36:30
     - ``src_b``
     - register of operand b
   * - 43:37
     - ``src_c``
     - register of operand c
   * - 50:44
     - ``dst``
     - destination register
   * - 58:51
     - ``tag``
     - returned with the completion and on read-out beats
   * - 63:59
     - reserved
     - ignored

A channel is active when its mask bit is 1 and it lies within the width. In SIMD8, mask bits 15 to 8 are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 14 40 36

   * - opcode
     - name
     - result per active channel
     - registers read
   * - 0
     - ``FMADD``
     - a × b + c
     - a, b, c
   * - 1
     - ``FMSUB``
     - a × b − c
     - a, b, c
   * - 2
     - ``FNMSUB``
     - −(a × b) + c, computed as fma(−a, b, c)
     - a, b, c
   * - 3
     - ``FNMADD``
     - −(a × b) − c, computed as fma(−a, b, −c)
     - a, b, c
   * - 4
     - ``FMUL``
     - a × b
     - a, b
   * - 5
     - ``FADD``
     - a + c
     - a, c
   * - 6
     - ``FSUB``
     - a − c
     - a, c
   * - 8
     - ``RDOUT``
     - read-out of register ``src_a`` (any number, bit 0 is used)
     - ``src_a``
   * - 7, 9 to 15
     - reserved
     - nothing is read or written, the operation completes with zero flags
     -

``FMUL`` is rounded as a plain IEEE multiplication, so the sign of a zero product is the XOR of the operand signs in every rounding mode. ``FADD`` and ``FSUB`` are rounded as plain IEEE additions. An operand that the opcode does not read never raises a flag.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - ``rm``
     - rounding
   * - 0
     - to nearest, ties to even (RNE)
   * - 1
     - toward zero (RTZ)
   * - 2
     - toward negative infinity (RDN)
   * - 3
     - toward positive infinity (RUP)

Arithmetic
----------

Each active channel computes the IEEE 754-2008 binary64 fused multiply-add of its operands with a single rounding in the instruction's mode. Subnormal operands and results are handled in full, with no flush to zero. The result of every operation that produces a NaN is the canonical quiet NaN ``0x7FF8000000000000``. An exactly zero sum of nonzero terms is +0, except in RDN, where it is −0.

.. list-table::
   :header-rows: 1
   :widths: 6 14 80

   * - bit
     - flag
     - raised when
   * - 3
     - invalid
     - an operand read is a signalling NaN, or one factor is infinite and the other zero (also when c is a quiet NaN), or an infinite product meets an infinite addend of the opposite sign
   * - 2
     - overflow
     - the result rounded with an unbounded exponent exceeds the largest finite value. Overflow also raises inexact.
   * - 1
     - underflow
     - the result is tiny after rounding (rounded to 53 bits with an unbounded exponent, it is nonzero and below 2^-1022 in magnitude) and the result is inexact. An exact subnormal result raises no flag.
   * - 0
     - inexact
     - the delivered result differs from the exact one

On overflow the result is infinity, or the largest finite value of that sign where the rounding mode points toward zero (RTZ, RUP for negative and RDN for positive results). ``cmpl_flags`` is the OR of the flags of the active channels, and zero for an operation without active channels, a read-out or a reserved opcode. Masked channels keep their destination registers unchanged.

Register file mapping
---------------------

Register ``r`` of pair ``p`` sits in bank ``(r + p) mod 8`` at row ``16p + (r >> 3)``, with channel ``2p`` in bits 31 to 0 and channel ``2p+1`` in bits 63 to 32. An FP64 operand of pair ``p`` therefore uses two rows in the adjacent banks ``(r + p) mod 8`` and ``(r + 1 + p) mod 8``. Each bank has one read and one write port per cycle. The mapping is not visible at the ports except through timing. Sources with even register numbers that differ modulo 8 use six different banks, which is the conflict-free allocation that the throughput below assumes. A register named twice in one operation is read once. Any other bank overlap costs read cycles and never changes a result.

Throughput and latency
----------------------

With conflict-free registers, independent operations and no fills or read-outs, the unit accepts and completes one SIMD16 operation every 16 cycles and one SIMD8 operation every 8 cycles. These are the rates of one lane (``LANES`` = 1). At ``LANES`` = 2 the unit takes one SIMD16 operation every 8 cycles and one SIMD8 operation every 4. A masked channel keeps its cycle, so a partly masked stream runs at the same rate. An operation without an active channel, like a reserved one, uses no lane cycles, and a stream of them completes one operation every second cycle. An arithmetic operation that waits for nothing completes within 64 cycles of its dispatch transfer. A dependent operation issues once the registers that it reads have been written, so a chain of dependent SIMD16 operations may take more than 16 cycles each.

Dispatch
--------

The unit holds up to four accepted operations in a queue and issues them in dispatch order, one at a time. A read-out that waits at issue is one of the four. ``disp_ready`` is low while the queue has no room for the operations already on their way into it, while the core domain is in reset or being released from it, and while ``CTRL.DISP_EN`` is 0, and high otherwise.

An operation issues when none of the following holds, checked for each quad in which it has an active channel (for a read-out, each quad that it reads):

- a register that it reads or writes is write-pending,
- a register that it writes is read-pending,
- a fill that is accepted but not yet written targets a register that it reads or writes.

Write-pending is set for the destination pair (``dst`` and ``dst+1``) of an issued arithmetic operation in each quad where it has an active channel, and it clears when the last result of that quad has been passed to the register file. Read-pending is set for the register of an issued read-out in each quad that it reads, and it clears when the rows of that quad have been read from the banks. An operation checks these conditions before it sets its own bits, so it never waits for itself.

Completion
----------

``cmpl_valid`` pulses once for every accepted operation, with its tag and flags. An arithmetic or reserved operation completes after its last register write. A read-out completes after its last beat has been taken. At most one completion is signalled per cycle, and completions wait in a queue when two are due together. Arithmetic and reserved operations complete in dispatch order among themselves. Their completions fall due at least two cycles apart, but one that waits in the queue behind read-out completions can be signalled in the cycle after the previous one. A read-out held by ``rdout_ready`` may complete after arithmetic operations dispatched behind it. Tags are not interpreted, and thread control may reuse a tag once its completion has been seen.

Fill
----

A fill beat writes register ``fill_reg`` of the eight channels of quad ``fill_quad``: channel ``8 × fill_quad + k`` receives ``fill_data[32k+31:32k]``. ``fill_ready`` is low while the fill buffer or the fill port register is occupied, while the core domain is in reset or being released from it, and while ``CTRL.FILL_EN`` is 0, and high otherwise. The port therefore takes at most one beat every three cycles. A beat waits in the buffer while its register and quad are write-pending or read-pending, and while an issued arithmetic operation that has an active channel in that quad is still reading the register's pair as a source. It then writes its four rows as the bank write ports come free from result writes. A beat that waits for nothing is written within 16 cycles of its transfer.

Read-out
--------

A ``RDOUT`` operation returns register ``src_a`` of all channels of its width, whatever its mask. A SIMD8 read-out is one beat of quad 0 with ``rdout_last`` high. A SIMD16 read-out is a beat of quad 0 followed by a beat of quad 1 with ``rdout_last`` high. Each beat carries the operation's tag, the register number and the quad, and its data uses the fill format. The unit reads the rows of a read-out into its own buffer without waiting for the port, so a held port delays only later read-outs. A read-out issues when the read-out buffer is free. While the read-out port is held and the buffer is full, a further read-out waits at issue, and the operations dispatched after it wait behind it. A read-out gets its bank reads within 24 cycles of its issue whatever operand reads compete with it. While ``CTRL.RDOUT_EN`` is 0, no new beat is offered.

Requests that meet
------------------

Operations behave as if executed one after another in dispatch order, whatever registers they share, and the first four rows of the table are cases of that rule. The table gives the outcome wherever two requests can meet on one register, row, bank port or buffer. An operation is anything accepted on the dispatch port, read-outs included, and a register means one register in one quad. The last column names the testbench runs that show the outcome.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - meeting
     - outcome
     - testbench run
   * - an operation that reads a register written by an earlier operation
     - It reads the earlier result in every channel that the earlier operation wrote, and the value before it in the channels that the earlier operation masked.
     - ``test=random_1``, ``test=random_2`` (dependent chains on four register pairs), ``test=conflict`` (a read-out of every register right behind its writer)
   * - two operations that write one register
     - The register ends with the later result in every channel that the later operation writes, and with the earlier result in the channels that only the earlier one writes.
     - ``test=conflict`` (five operations in a row on one destination with random masks, then a read-out of the pair)
   * - a read-out, then an operation that writes its register
     - The read-out returns the old value, also while its beats are held by ``rdout_ready``.
     - ``test=fillrdout`` (read-outs of r4 and r5 held for 40 cycles while an FMADD writes r4)
   * - one register as a source and the destination of one operation
     - The operation reads the old value in every channel, and its result replaces it.
     - ``test=conflict`` (destination equal to a, to c, and to both a and b), ``test=random_1``, ``test=random_2`` (accumulation in place)
   * - a fill whose transfer is at or before the dispatch transfer of an operation
     - The fill is ordered first. The operation reads the filled value, and its result replaces the filled value.
     - ``test=fillrdout`` (a fill, then a read-out of its register), ``test=fillorder`` (races 13 and 14: a reader and a writer of r20 dispatched right after a held fill of r20 is taken, and a fill of r20 quad 0 taken at the same edge as a read-out, a reader and a writer of r20 on an empty unit)
   * - a fill whose transfer follows the completion of an operation
     - The operation is ordered first.
     - ``test=fillrdout`` (fills of r4 after two writers and a reader of r4 have completed)
   * - a fill and an operation in any other timing
     - The order is free. The legal outcomes are the two serial orders, taken per register and quad. The operation reads the old value in all channels of the quad or the filled value in all of them, a read-out beat carries one of the two in all its channels, and the register ends with either the fill's value or the result.
     - ``test=fillorder`` (fills of a source taken 1 to 13 cycles after the dispatch in races 1 to 12, and of the destination in races 13 and 14, where every beat of one race must follow one order), ``test=apb`` (a fill of r50 taken 1 to 8 cycles after a read-out of r50 is dispatched)
   * - two fills of one register, and so of the same rows
     - They are written in the order of their transfers, and the later value remains.
     - ``test=random_2`` (r20 quad 0 filled twice back to back, then read out), ``test=core_reset`` (r16 quad 1 filled twice)
   * - a fill row and a result write on one bank write port in one cycle
     - The result is written, and the fill row waits for a cycle in which that bank has no result write. The other rows of the beat may be written earlier, which no operation can see (rows above).
     - ``test=fillorder`` (the stream races, whose result writes hold the bank write ports while the fill's rows are due), ``test=random_1``
   * - an operand read and a read-out read on one bank in one cycle
     - The operand read goes first. A read-out that has waited 16 cycles goes first until its remaining rows are read, which takes at most two cycles. Visible only as timing.
     - ``test=conflict`` (a SIMD8 stream on banks 0 to 3 with a pending read-out of r0, whose latency is bounded)
   * - two read-outs
     - The later one issues once the last beat of the earlier one is in the output register, and the beats leave in dispatch order.
     - ``test=apb`` (a SIMD16 read-out held on its first beat keeps the next one at issue until the queue is full), every run with read-outs for the beat order
   * - an operation's completion and a read-out's completion due in one cycle
     - The operation's completion is signalled first, and the read-out's in the next cycle.
     - ``test=apb`` (a held read-out beat released so that its completion falls due in the cycle of an operation's, at four positions of the completion queue, with the cycles on either side as controls)

Reset
-----

Each reset pin is asynchronous and is synchronized inside its domain. A reset must be held low for at least 40 ns with both clocks running, so that the other domain always sees it. ``clk_apb`` may be stopped while neither reset is applied. The core then keeps the enables that it last received, and an access resumes with the clock.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - event
     - effect
     - testbench run
   * - ``rst_core_n`` low
     - Operations in the queue and in flight are dropped without a completion.
     - ``test=core_reset`` (resets with six operations in flight, with a held read-out beat, and during a dependent chain with two fills behind it)
   * -
     - ``disp_ready``, ``fill_ready``, ``rdout_valid`` and ``cmpl_valid`` are low from at most four core cycles after the pin falls until at least two cycles after it rises. A read-out beat that is offered is withdrawn.
     - every core reset of ``test=core_reset`` and ``test=apb``, the held beat in ``test=core_reset``
   * -
     - ``INSTR_COUNT`` and ``FLAGS`` return to 0.
     - ``test=core_reset``, ``test=apb``
   * -
     - The register file keeps its contents. A register that a dropped operation or an accepted fill was writing may hold its old or its new value in each channel.
     - ``test=core_reset`` (source registers read back after three resets, and registers read back channel by channel after resets that cut a result off at four points of its writes, a fill at its transfer and one cycle later, and queued and issued operations)
   * -
     - ``CTRL`` and ``SCRATCH`` keep their values, and ``CTRL`` applies again after the reset.
     - ``test=apb`` (``CTRL`` and ``SCRATCH`` through a 300 ns reset, ``fill_ready`` held low by ``FILL_EN`` after it), ``test=core_reset`` (``SCRATCH`` read after each reset)
   * - ``rst_apb_n`` low
     - ``CTRL`` and ``SCRATCH`` return to their reset values, and the reset value of ``CTRL`` reaches the core ports within three APB cycles and eight core cycles after the pin falls.
     - ``test=apb_reset``, ``test=apb`` (a dispatch held by ``DISP_EN`` at 0 is taken after the reset)
   * -
     - ``apb_pready`` is low from at most four APB cycles after the pin falls until at least two cycles after it rises. The core keeps running, and the transfers on the core ports continue.
     - ``test=apb_reset`` (traffic through two APB resets)
   * - a transfer offered while the core domain is in reset or being released
     - No transfer happens while the port's ready is low. The offer may stand from the first cycle after the reset ends, and the transfer happens when the ready rises.
     - ``test=core_reset``, ``test=apb`` (a dispatch offered in the first cycle after each reset, while the core domain is being released), ``test=core_reset`` (a dispatch held by a full queue and a fill held by a waiting beat, each offered three cycles before the pin falls and taken after the release)
   * - a transfer at an edge after ``rst_core_n`` falls and before the port's ready falls
     - It is dropped with the queue, without a completion.
     - ``test=core_reset`` (a dispatch and a fill taken at the first and the second edge after the pin falls, with ``INSTR_COUNT`` and the target registers read after the reset)

APB registers
-------------

The block is an APB3 completer. Accesses to ``ID``, ``CTRL``, ``STATUS`` and ``SCRATCH`` complete in the first access cycle. Accesses to ``INSTR_COUNT`` and ``FLAGS`` cross into the core domain and complete after a few wait states (at most 12 APB cycles, counted from the setup phase). An address that is not listed completes with ``apb_pslverr`` high, ``apb_prdata`` 0 and no effect. Writes to read-only registers are ignored without an error.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 14 54

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4C4D0100
     - block identifier, interface version and metal revision (table below)
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000007
     - bit 0 ``DISP_EN``, bit 1 ``FILL_EN``, bit 2 ``RDOUT_EN``; other bits read 0
   * - 0x008
     - ``STATUS``
     - RO
     -
     - bit 0 ``CORE_RESET`` (the core domain is in reset), bit 1 ``CORE_BUSY`` (an operation or fill is queued or in flight, or a read-out beat is held); other bits read 0
   * - 0x00C
     - ``SCRATCH``
     - RW
     - 0x00000000
     - 32 bits with no effect
   * - 0x010
     - ``INSTR_COUNT``
     - RO
     - 0x00000000 (core reset)
     - number of completions signalled on ``cmpl_valid``, wrapping at 2^32
   * - 0x014
     - ``FLAGS``
     - RW1C
     - 0x00000000 (core reset)
     - bits 3 to 0: OR of every ``cmpl_flags`` since the last clear. Writing 1 to a bit clears it. Other bits read 0.

``ID`` is a constant of three fields.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - bits
     - value
     - field
   * - 31 to 16
     - 0x4C4D
     - block identifier ("LM")
   * - 15 to 8
     - 0x01
     - interface version, which changes only with the ports or the registers
   * - 7 to 0
     - 0x00
     - metal revision, 0 in the base layers and counted up by each metal-only change

Each revision bit is driven by its own tie cell, with a tie of the opposite value beside it, so that a metal-only change can set the revision together with the fix that it carries. Software should compare the identifier and the interface version, and report the revision.

``STATUS`` is sampled through synchronizers and lags the core by up to four APB cycles. In an access whose setup phase starts less than four APB cycles after ``rst_apb_n`` rises, ``STATUS`` may read 0.

The APB side meets the core traffic in the following cases.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - meeting
     - outcome
     - testbench run
   * - a write to ``CTRL`` while operations, fills or read-out beats are in flight
     - The new enables reach the core ports between the end of the access's setup phase and eight core cycles after the access completes. Transfers accepted before the change reaches a port are executed. A beat that is offered when ``RDOUT_EN`` falls stays offered until it is taken.
     - ``test=apb_reset`` (``CTRL`` cleared with four operations queued and one in progress), ``test=apb`` (``RDOUT_EN`` cleared while a beat is held, each enable cleared and set on an idle unit, and ``FILL_EN`` cleared while a fill of r102 waits for a result)
   * - a read of ``INSTR_COUNT`` or ``FLAGS`` while operations complete
     - The value includes every completion signalled before the setup phase and none signalled after the access completes. A completion signalled during the access may or may not be included.
     - ``test=apb_reset`` (reads while the script's traffic runs)
   * - a write to ``FLAGS`` while operations complete
     - The write clears the bits of completions signalled before the setup phase and keeps those of completions signalled after the access completes. A completion signalled during the access may or may not be cleared.
     - ``test=apb`` (``FLAGS`` = 0x1 written at twelve offsets against a stream of inexact operations, with completions before its setup phase, during the access and after it)
   * - an access to ``INSTR_COUNT`` or ``FLAGS`` and a core reset
     - by the timing of the access, in the table below
     - ``test=apb`` (accesses inside a 300 ns reset, and 24 resets of 40 ns from 30 ns before to 147 ns after the start of an access), which fails unless at least six accesses fall in an error window
   * - an APB reset during an access
     - The requester ends its access when ``rst_apb_n`` falls. An access that completes at the first APB edge after the fall completes normally. Any other access is abandoned without a response, and a write to ``FLAGS`` abandoned this way may or may not have cleared its bits.
     - ``test=apb_reset`` (a read of ``INSTR_COUNT``), ``test=apb`` (a read of ``FLAGS``, and a write of 0xF to ``FLAGS`` abandoned two APB cycles into the access)

An access to ``INSTR_COUNT`` or ``FLAGS`` is sorted against a core reset by its setup phase and its completion. Below, ``t_fall`` and ``t_rise`` are the times at which ``rst_core_n`` falls and rises, and ``L`` is three core cycles and four APB cycles, the time in which the APB side learns of a reset edge.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - access
     - response
   * - setup phase from ``t_fall`` + 3 core cycles to ``t_rise``
     - ``apb_pslverr`` high and ``apb_prdata`` 0. A write has no effect beyond the reset's.
   * - setup phase before ``t_fall`` + 3 core cycles, completion after ``t_fall`` + ``L``
     - the same error
   * - setup phase before ``t_fall`` + 3 core cycles, completion from ``t_fall`` to ``t_fall`` + ``L``
     - either the error or a normal response with the values from before the reset
   * - setup phase within ``L`` after ``t_rise``
     - either the error or a normal response
   * - setup phase within ``L`` after ``rst_apb_n`` rises, while ``rst_core_n`` is low
     - either the error or a normal response, also where a row above gives the error
   * - any other
     - a normal response

Modes
-----

In functional mode ``scan_en`` and ``scan_mode`` are 0. In scan shift mode both are 1 and both clocks run at 10 ns. Every clock gate then passes its clock, the reset synchronizers are bypassed so that the reset pins act directly, and the scan chains shift from ``scan_in`` to ``scan_out``. The ASAP7 scan flop has an inverting output, so each chain inverts the bits that pass through an odd number of flops.
