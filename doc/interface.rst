Leman-FPU interface specification
=================================

Leman-FPU executes FP64 fused multiply-add instructions for sixteen SIMD channels on one FMA lane. Thread control dispatches decoded operations over a 64-bit valid/ready port and receives a completion with exception flags for each one. The memory fabric writes the register file over a 256-bit fill port and reads registers back over a 256-bit read-out port. A small APB3 register block on its own clock gives control and status. This document specifies everything that can be seen at the ports and registers, and it is written to be verified from. The implementation is described in the Leman-FPU design plan.

All core-side ports are sampled and driven on the rising edge of ``clk_core``. The APB ports use ``clk_apb``, which is asynchronous to ``clk_core``.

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

Outputs are defined in every cycle. While ``cmpl_valid`` is low, ``cmpl_tag`` and ``cmpl_flags`` are 0. While ``rdout_valid`` is low, ``rdout_data``, ``rdout_tag``, ``rdout_reg``, ``rdout_quad`` and ``rdout_last`` are 0. ``apb_prdata`` and ``apb_pslverr`` are 0 except while ``apb_pready`` is high.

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

With conflict-free registers, independent operations and no fills or read-outs, the unit accepts and completes one SIMD16 operation every 16 cycles and one SIMD8 operation every 8 cycles. A masked channel keeps its cycle, so a partly masked stream runs at the same rate. An arithmetic operation that waits for nothing completes within 64 cycles of its dispatch transfer. A dependent operation issues once the registers that it reads have been written, so a chain of dependent SIMD16 operations may take more than 16 cycles each.

Dispatch
--------

The unit holds up to four accepted operations in a queue and issues them in dispatch order, one at a time. ``disp_ready`` is low while the queue has no room for the operations already on their way into it, while the core domain is in reset or being released from it, and while ``CTRL.DISP_EN`` is 0. The effect of a write to ``CTRL.DISP_EN`` reaches ``disp_ready`` within eight core cycles after the APB access completes, and transfers accepted before that are executed.

An operation issues when none of the following holds, checked for each quad in which it has an active channel (for a read-out, each quad that it reads):

- a register that it reads or writes is write-pending,
- a register that it writes is read-pending,
- a fill that is accepted but not yet written targets a register that it reads or writes.

Write-pending is set for the destination pair (``dst`` and ``dst+1``) of an issued arithmetic operation in each quad where it has an active channel, and it clears when the last result of that quad has been passed to the register file. Read-pending is set for the register of an issued read-out in each quad that it reads, and it clears when the rows of that quad have been read from the banks. An operation checks before it sets its own bits, so a destination equal to a source (accumulation in place) issues normally and reads the old value.

The effect is that operations on the dispatch port behave as if executed one after another in dispatch order, whatever registers they share.

Completion
----------

``cmpl_valid`` pulses once for every accepted operation, with its tag and flags. An arithmetic or reserved operation completes after its last register write. A read-out completes after its last beat has been taken. At most one completion is signalled per cycle, and completions wait in a queue when two are due together. Arithmetic operations complete in dispatch order among themselves. A read-out held by ``rdout_ready`` may complete after arithmetic operations dispatched behind it. Tags are not interpreted, and thread control may reuse a tag once its completion has been seen.

Fill
----

A fill beat writes register ``fill_reg`` of the eight channels of quad ``fill_quad``: channel ``8 × fill_quad + k`` receives ``fill_data[32k+31:32k]``. Fill beats are written in the order in which they were accepted. ``fill_ready`` is low while the fill buffer or the fill port register is occupied, while the core domain is in reset or being released from it, and while ``CTRL.FILL_EN`` is 0. The port takes at most one beat every three cycles. A beat waits in the buffer while its register and quad are write-pending or read-pending, and while an issued arithmetic operation that has an active channel in that quad is still reading the register's pair as a source. It then writes its four rows as the bank write ports come free from result writes, so an operation never sees some rows of a beat and not others. A beat that waits for nothing is written within 16 cycles of its transfer.

Read-out
--------

A ``RDOUT`` operation returns register ``src_a`` of all channels of its width, whatever its mask. A SIMD8 read-out is one beat of quad 0 with ``rdout_last`` high. A SIMD16 read-out is a beat of quad 0 followed by a beat of quad 1 with ``rdout_last`` high. Each beat carries the operation's tag, the register number and the quad, and its data uses the fill format. The unit reads the rows of a read-out into its own buffer without waiting for the port, so a held port delays only later read-outs. A read-out issues when the read-out buffer is free. While the read-out port is held and the buffer is full, a further read-out waits at issue, and the operations dispatched after it wait behind it. A read-out gets its bank reads within 24 cycles of its issue whatever operand reads compete with it. While ``CTRL.RDOUT_EN`` is 0, no beat is offered, and a beat that is already offered stays offered.

Requests that meet on one register
----------------------------------

The table gives the outcome wherever requests can meet on one register and quad. Operations always means operations on the dispatch port, read-outs included.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - meeting
     - outcome
   * - two operations
     - dispatch order. The later one sees the earlier one's results, and the earlier one never sees the later one's.
   * - read-out, then an operation that writes the register
     - the read-out returns the old value, even while its beats are held by ``rdout_ready``
   * - a fill whose transfer is at or before the dispatch transfer of an operation
     - the fill is ordered first. The operation reads the filled value, and its result replaces the filled value.
   * - a fill whose transfer follows the completion of an operation
     - the operation is ordered first
   * - a fill and an operation in any other timing
     - the order is free. The legal outcomes are the two serial orders, taken per register and quad. The operation reads the old value in all channels of the quad or the filled value in all of them, and the register ends with either the fill's value or the result.
   * - two fills
     - the order of their transfers
   * - result write and fill write on one bank in one cycle
     - the result is written, the fill waits. Not visible at the ports.
   * - operand read and read-out read on one bank in one cycle
     - the operand read goes first. A read-out that has waited 16 cycles goes first until its remaining rows are read, which takes at most two cycles. Not visible at the ports except through timing.

Reset
-----

Each reset pin is asynchronous and is synchronized inside its domain. A reset must be held low for at least 40 ns with both clocks running, so that the other domain always sees it.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - event
     - effect
   * - ``rst_core_n`` low
     - Operations in the queue and in flight are dropped without a completion. An accepted fill that has not been written is dropped. A read-out beat that is offered is withdrawn. ``disp_ready``, ``fill_ready``, ``rdout_valid`` and ``cmpl_valid`` are low from at most four core cycles after the pin falls until at least two cycles after it rises. ``INSTR_COUNT`` and ``FLAGS`` return to 0. The register file keeps its contents, except that a register that a dropped operation or fill was writing may hold its old or its new value in each channel. ``CTRL`` and ``SCRATCH`` keep their values, and ``CTRL`` takes effect again after the reset.
   * - ``rst_apb_n`` low
     - ``CTRL`` and ``SCRATCH`` return to their reset values, and ``CTRL`` takes effect in the core within eight core cycles. ``apb_pready`` is low from at most four APB cycles after the pin falls until at least two cycles after it rises. An access in progress is abandoned. The core keeps running, and the traffic on the core ports continues.
   * - APB access to ``INSTR_COUNT`` or ``FLAGS`` while the core domain is in reset, or overlapping a core reset
     - completes with ``apb_pslverr`` high and ``apb_prdata`` 0. A write then has no effect beyond the reset's.

A transfer may be offered in the first cycle after a reset ends. It completes when the port's ready rises.

APB registers
-------------

The block is an APB3 completer. ``apb_pready`` comes from a register. Accesses to ``ID``, ``CTRL``, ``STATUS`` and ``SCRATCH`` complete in the first access cycle. Accesses to ``INSTR_COUNT`` and ``FLAGS`` cross into the core domain and complete after a few wait states (at most 12 APB cycles). An address that is not listed completes with ``apb_pslverr`` high, ``apb_prdata`` 0 and no effect. Writes to read-only registers are ignored without an error.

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
     - block identifier and version 1.0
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
     - bits 3 to 0: OR of every ``cmpl_flags`` since the last clear. Writing 1 to a bit clears it.

``STATUS`` is sampled through synchronizers and lags the core by up to four APB cycles. ``INSTR_COUNT`` and ``FLAGS`` are sampled in the core when the access reaches it. A completion in that cycle may or may not be counted.

Modes
-----

In functional mode ``scan_en`` and ``scan_mode`` are 0. In scan shift mode both are 1 and both clocks run at 10 ns. Every clock gate then passes its clock, the reset synchronizers are bypassed so that the reset pins act directly, and the scan chains shift from ``scan_in`` to ``scan_out``. The ASAP7 scan flop has an inverting output, so each chain inverts the bits that pass through an odd number of flops.
