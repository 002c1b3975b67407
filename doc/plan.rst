Leman-FPU design plan
=====================

Leman-FPU is the FP64 fused multiply-add unit of one GPU execution slice. It reads three FP64 operands per channel from an eight-bank register file, runs them through one FMA lane and writes the rounded results back into the same register file. The memory fabric fills the register file and reads registers back. The block is one flat ASAP7 hard macro, ``leman_fpu``, closed at 850 MHz at SS (0.63 V, 100 C) with hold also closed at FF. The GPU carries 2,048 copies, so we trade a little speed for area and idle power wherever the target allows it.

What the ports and registers show is specified in the Leman-FPU interface specification. This plan describes how the block is built: pipeline, memories, clocks, power, scan and floorplan, with the sizes and margins that follow from them.

Block diagram
-------------

.. code-block:: text

   disp_*  --> port regs --> dispatch queue (4) --> issue + scoreboard --> sequencer
                                                                              |
   fill_*  --> port regs --> fill buffer --+                    bank arbiter <+
                                           |                         |
                                           v                         v
                              write ports  [ 8 x fakeregfile_128x64 ]  read ports
                                   ^                                   |
                                   |                         crossbar 8 x 64 -> 6 slots
                          writeback merge                     and read-out row select
                                   ^                           |              |
                                   |                     collectors (2 x 6)   v
                                   +------ FMA lane E0..E4 <---+       read-out buffer
                                                                             |
   cmpl_*  <-- completion queue <-- last write / last beat      rdout_* <-- output reg

   apb_* --> APB block (clk_apb) <--> synchronizers and handshake <--> core status

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - unit
     - job
   * - port registers
     - capture every valid input at each edge and the data inputs of a valid beat, drive every ready from a flop with one entry of skid space, drive ``cmpl_*`` and ``rdout_*`` from flops
   * - dispatch queue
     - four entries, in order
   * - issue and scoreboard
     - write-pending bit per register pair and quad (128 bits), the tracked read-out register, the fill comparison, in-order issue
   * - sequencer
     - walks an instruction pair by pair, generates the bank reads of each pair and one lane slot per channel, masked channels as gated bubbles
   * - bank arbiter
     - one read per bank and cycle, operand reads first, read-out rows as banks come free, a read-out that has waited 16 cycles first until its rows are read
   * - crossbar
     - one-hot AND-OR select of 8 banks by 64 bits into 6 operand slots, and the read-out row select in the same bit slices
   * - collectors
     - two sets of six 64-bit slots, loaded per 32-bit channel half
   * - FMA lane
     - five stages E0 to E4, parameter ``LANES`` gives one or two lanes
   * - writeback merge
     - per bank a write register (data, 64-bit mask, row), shared with the fill buffer
   * - fill buffer
     - one beat, rotated into four rows of four banks
   * - read-out buffer
     - two beats, a whole SIMD16 read-out, and the output register
   * - completion queue
     - merges instruction and read-out completions, one per cycle
   * - APB block
     - APB3 completer and registers in ``clk_apb``, synchronizers and handshake to the core

Pipeline
--------

Edges are counted from the edge at which a bank samples its read address. At one lane a pair of channels takes two cycles, channel ``2p`` then ``2p+1``, so a SIMD16 instruction takes 16 cycles. At two lanes both channels of a pair go in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 56 36

   * - edge
     - registered
     - placed
   * - −1
     - bank read address and enable, after arbitration, and the crossbar selects
     - beside each macro
   * - 0
     - macro read, data 218 ps after the clock
     - bank
   * - 1
     - crossbar output into the collector slot, in the same cycle as the read
     - collector band
   * - 2
     - E0: unpack, classify, exponent difference, Booth radix-4 recoding of the multiplier
     - lane
   * - 3
     - E1: partial-product select, carry-save reduction tree, addend alignment shift
     - lane
   * - 4
     - E2: 3:2 merge, 161-bit carry-propagate add, leading-zero anticipation
     - lane
   * - 5
     - E3: normalize shift, sticky
     - lane
   * - 6
     - E4: round in four modes, special cases, canonical NaN, flags, pack
     - lane
   * - 7
     - writeback merge register (write data, half enables, row)
     - beside each macro
   * - 8
     - macro write of channel ``2p`` (``2p+1`` at edge 9 with one lane)
     - bank

Bank read to bank write is 9 cycles, against the 10 that the architecture allows for conflict-free registers. It counts from the last operand read of a pair. Where sources share a bank, the earlier rounds of reads wait in the collector, and their data reaches the write port up to 11 cycles after it was read (``test=conflict``), which the architecture accepts as extra read cycles. The testbench's bank-port monitors measure both and fail a run above 10 cycles from the last read or on any write-port conflict. The spare cycle is kept for E1. If placed timing misses in the multiplier tree, the tree is split over two stages and read to write becomes exactly 10 cycles at one lane.

Each result is written as two half writes in one cycle. The low word goes to bank ``(d + p) mod 8`` and the high word to bank ``(d + 1 + p) mod 8``, under the 32-bit mask of the channel. The two banks differ, so result writes never conflict with each other, and they own the write ports. A fill beat becomes four full-row writes to four different banks, and each is written in a cycle when its bank has no result write.

Scoreboard
----------

Each FP64 register pair and quad has a write-pending bit (64 pairs by 2 quads). Read-pending is held as one tracked register and quad mask, because only one read-out can be between its issue and its row reads at a time. An arithmetic instruction checks, at issue, the registers that it reads and writes in each quad where it has an active channel, and it then sets write-pending for its destination pair in those quads. Write-pending clears when the last channel slot of the quad loads the writeback merge register, so a read address registered in the next cycle samples the bank after the write. A read-out sets read-pending for its register in each quad it reads, and the bit clears when the rows of that quad have been read. The issue check also compares with the fill buffer and the fill port register, so a fill accepted no later than an instruction is always ordered before it. In the other direction, the fill buffer holds a beat while the instruction in the sequencer still reads the beat's pair in that quad, so an instruction sees all four rows of a beat or none of them (DR-12).

Every wait is on something that has already issued or been accepted, so nothing can deadlock. An instruction with no active channel sets no bit and still completes.

Because write-pending clears at the merge-register load, a dependent SIMD16 instruction waits for the last slot of its producer. The full-load stream therefore uses independent instructions, and the throughput figure is measured on it.

Register file
-------------

Each bank is one ``fakeregfile_128x64`` (1R1W, read and write clocks tied to ``clk_core``, 64-bit write mask, 218 ps read access, 50 ps setup and hold, typical Liberty only) behind the wrapper ``leman_rf_bank``. A row holds register ``r`` of pair ``p`` at bank ``(r + p) mod 8`` and row ``16p + (r >> 3)``. The project keeps its own behavioural model of the macro with the LEF's pin names, because the platform's model has other ports and ORs its writes. In the model a read of a row written at the same edge returns the old data. The scoreboard never lets this case be seen.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - clock
     - func
     - shift
     - use
   * - ``clk_core``
     - 1176 ps
     - 10 ns
     - everything but the APB registers
   * - ``clk_apb``
     - 10 ns
     - 10 ns
     - APB registers and their side of the crossings

The clocks are asynchronous. Control bits cross into the core through two-flop synchronizers, and the counters and sticky flags cross back through a four-phase request and acknowledge handshake with held data. The SDC bounds each crossing with ``set_max_delay -ignore_clock_latency`` and cuts its hold check, with no clock groups.

Both resets are asynchronous at the pins and pass through a two-flop synchronizer in their domain, because the ASAP7 scan flops have no asynchronous reset, so every flop has a synchronous reset or none. A flop with a reset value is never behind a clock gate unless the gate's enable includes the domain's reset. Datapath registers behind clock gates have no reset. Each reset must be held for 40 ns with both clocks running (four APB cycles), so the APB side always sees a core reset through its synchronized status bit.

After a core reset the destination side of the handshake answers only once it has seen the request line low, because a request left over from before the reset would otherwise be answered with the counters after it. Sign-off's mutant 106 arms that side in the first cycle after every core reset instead. With a legal reset the request is already low by then, and the only change at the ports is one APB cycle more on an ``INSTR_COUNT`` or ``FLAGS`` access whose setup phase falls in the cycle in which ``STATUS`` first shows the reset released. The Leman-FPU interface specification bounds those accesses only at 12 APB cycles (section APB registers), so no testbench run can catch the mutant. We prove the rest with SymbiYosys (``make proofs``) on a model with 8 to 9 core cycles per APB cycle, no completion in a core reset or in the cycle after it, and all registers at 0 at the start. It takes two steps:

- With each reset pin held low for at least 34 core and 4 APB cycles, the request is low from the release of ``rst_core_n`` until four APB cycles after it.
- Under that condition, and with no ``INSTR_COUNT`` or ``FLAGS`` access set up in those four cycles, the APB block and the mutated copy drive the same ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` and core enables in every cycle.

Without the reset length the first step fails, and so does the second without its condition. An ``INSTR_COUNT`` read that waits across core resets too short for ``STATUS`` is then answered by the mutant with the count after the reset and no error, where the interface specification requires the error (section Reset). With an access allowed in those four cycles and the reset length checked instead, the comparison fails on the one-cycle delay above.

Power
-----

The lane stages, the collectors, the writeback registers, the fill and read-out buffers, the APB registers, the dispatch and fill input registers, the write-pending bits, the sequencer's operation and token fields and the completion entries sit behind ``leman_clock_gate``, a wrapper around the kit's ICG cell. Most enables are registered one stage ahead from the channel mask and the valid bits, so they settle in the cycle before the registers that they gate. The input registers are the exception at the ports, where the gate takes ``fill_valid``, or ``disp_valid`` with the registered ready, within the port's input budget. The write-pending and sequencer gates open for any operation that waits at the queue head, because the launch decision settles too late for a gate enable. Gates are placed beside their registers, so consecutive stages share the clock tree down to its last levels and keep their common-path pessimism credit.

A masked channel is a bubble that clocks no datapath register of the lane. The collector select moves only into a slot with an active channel, so the lane operands and the E0 decode hold their values through masked slots. The writeback's slot pipeline takes only slots that write, clear write-pending or complete an instruction, and the lane result is not zeroed in a masked slot, so the result bus into the merge registers holds as well. A row holds one channel pair, so a pair with one active channel is still read whole; what belongs to its masked channel alone is kept still. The crossbar's slot selects are registered per channel half at the macro read edge, from the grant and the channel mask, and a masked half's select is 0, so that half of the slot stays at zero and the collector registers of that half, which its clock gate does not open, see no change at their inputs. The read data path keeps one AND gate per bit and bank. In the writeback each merge register half takes a result word only when its own channel writes and a fill row only in a fill cycle, and its inputs are otherwise held at zero.

We measure three operating points with the testbench's activity on the routed netlist and its extracted parasitics, and judge the ratios at SS (0.63 V, 100 C), the corner of the implementation targets. The kit's cells leak about ten times more there than at TT, and leakage does not fall with activity, so SS is the harder corner for both ratios. ``make power`` reports the TT figures beside them without judging them. The register-file macros are counted at the specification's 4 mW each and are not part of the ratios.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - point
     - stimulus
     - target
   * - full load
     - back-to-back independent SIMD16 FMADDs on random normal operands, all channels active, conflict-free registers
     - reference
   * - idle
     - clock running, no dispatch, APB quiet
     - at most 15% of full load
   * - partial load
     - the same stream and rate with eight random channels masked per instruction
     - at most 60% of full load

The upper-half mask (0xFF00) and the alternate-channel mask (0xAAAA) are held to the partial-load target as well.

Our other measurements of the targets follow the same rule. Clock skew and insertion delay (``make metrics``) are read at SS, and the macro clock lead at FF, where hold is judged. Sign-off's power and static drop are set to SS in its configuration. Throughput and the scan shift simulation do not depend on the corner.

LVT is the base flavour for flops and clock buffers, RVT is used for recovery, and SLVT is kept to at most 25% of the cells.

Scan
----

Every flop becomes a mux-scan flop (``SDFHx*``) in the layout, and chains are stitched by location within one clock domain with at most 1,000 flops each. Chains 0 to 6 are in ``clk_core`` and chain 7 is in ``clk_apb``. In shift mode ``scan_en`` and ``scan_mode`` are 1, every clock gate passes its clock through its test enable and the reset synchronizers are bypassed. ``SDFHx1`` has only an inverted output, so the chains invert and the shift simulation allows for it. Until the chains are stitched, ``scan_out`` is tied low in the RTL. The spare flops are left out of the chains (see Spare cells and metal revision).

Floorplan
---------

.. code-block:: text

                 north: clk_core, rst_core_n, disp_*, cmpl_*
   +------------+--------------------------------------------------+
   | APB, CDC   | dispatch queue, issue, scoreboard, completion    |
   +------------+--------------------------------------------------+
   |        E4 round, pack, flags                                  |
   |        E3 normalize                                           |
   |        E2 add, LZA                                            |
   |        E1 multiplier tree, alignment                          |
   |        E0 unpack, Booth recoding                              |
   +---------------------------------------------------------------+
   |  bank arbiter, crossbar with read-out select, collectors,     |
   |  writeback merge                                              |
   +----+----+--+----+----+--+----+----+--+----+----+--+----+------+
   |    | B0 |ch| B1 | B2 |ch| B3 | B4 |ch| B5 | B6 |ch| B7 |      |
   +----+----+--+----+----+--+----+----+--+----+----+--+----+------+
   |  fill buffer and rotation, read-out output register           |
   +---------------------------------------------------------------+
        south: fill_*, rdout_*     west: apb_*     east: scan_*

- The outline is a rectangle with aspect 1.5:1, long side east-west, sized so that the synthesized cells, the taps and the eight macros fill 56% of the core.
- The macros (8.36 x 33.6 um, all pins on one long side on M4) stand in one row above a south strip of about 8 um, in four pairs whose pin sides face a shared channel of about 12 um. Each macro is flipped so that its read-data pins are at its north end, next to the collectors. Pairs abut back to back, and the row is about 115 um wide.
- The channels hold each bank's read address, write data and enable registers and their hold buffers. Soft blockages keep unrelated logic out of them.
- The 256 selected read-out bits run south over the macros on M5 and M7, since the macro obstructions stop at M4. Only the fill rotation stays in the south strip.
- North pins carry dispatch and completion in the middle half, with ``clk_core`` at the centre. South pins carry fill and read-out in four groups, group ``j`` under banks ``2j`` and ``2j+1``. West pins carry APB in the north half, east pins the scan ports. North and south pins are on M5, east and west pins on M4.
- Power: M1 and M2 follow-pin rails, M5 and M6 straps, and an M8 and M9 mesh over the whole block whose M9 straps are the block's supply pins. Signals route on M2 to M7.
- Clock: one tree from ``clk_core`` at the north centre, clock gates beside their registers, a non-default rule on the trunk. The macro clock pins hang on an earlier tap, so the macros are clocked ahead of the flops that drive them by enough to meet their 50 ps hold at FF without delay chains. The target skew at the flops is 30 ps and the insertion delay about 250 ps at SS.

Spare cells and metal revision
------------------------------

The block is placed 2,048 times in the GPU, so a functional fix after the base layers are released must be made in metal and via masks only. We put spare cells and a metal revision field into the base layers for that. A fix of about 20 gates and 4 flops in one unit, in either clock domain, must find its cells within reach.

Each cluster holds 16 LVT cells of masters that the block already uses, with its own tie cells.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - master
     - count
     - use in a fix
   * - ``INVx1``, ``INVx2``
     - 2, 1
     - inversion, a mux select
   * - ``BUFx2``, ``BUFx4f``
     - 1, 1
     - repeater, hold delay
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - any small function
   * - ``AOI21x1``, ``OAI21x1``
     - 1, 1
     - enables and clears
   * - ``XOR2x1``, ``XNOR2x1``
     - 1, 1
     - compares, parity
   * - ``AO22x1``
     - 1
     - a 2:1 mux with one of the inverters
   * - ``SDFHx1``
     - 2
     - state
   * - ``TIELOx1``, ``TIEHIx1``
     - 1, 1
     - every input of the cluster is tied to its TIELO, and the TIEHI is left open for the fix

A cluster is 2.2 um2 in two rows of 4.5 um. Outputs are open, so a spare never switches.

Placement follows two rules. A lattice of 47 clusters about 20 um apart, with two clusters down each macro channel, puts every standard-cell site within 15 um of a full cluster. Ten more clusters sit over the control logic, where fixes are likeliest: the dispatch queue and port dispatch, the scoreboard and completion, the sequencer and bank arbiter, the APB block, and the writeback strip. The FMA lane, which is regular datapath, gets only the lattice. The 57 clusters take 126.3 um2, about 2% of the standard-cell area (1.95% on build S1) and near the lower end of the 1.5 to 3% that is usual, because the reach rule sets the count and the lane is unlikely to need more than the lattice gives. Two clusters hold 28 gates and 4 flops, which covers the sized fix, and on build S1's placement every unit except the lane has at least two full clusters within 15 um of its centroid. The APB block has five, so a fix in ``clk_apb`` has its own flops.

The clusters are placed FIRM and dont_touch at the floorplan, before global placement, so that the placer, the clock tree and the repairs work around them. Fill goes only into empty sites. ``make`` runs the spare check (flow/spare_check.tcl) after every stage. It compares each spare and revision tie with the floorplan's table and fails on a spare that is missing, moved, reoriented or resized, on an input that is not tied straight to its own cluster's TIELO, on a spare that drives anything, and on any site farther than 15 um from a full cluster. ``make spares-faults`` shows it failing on copies with a spare removed, moved and rewired.

A spare flop's clock pin is tied low in the base layers, so it costs no clock power, only leakage. In a fix, its clock pin is moved to the nearest leaf net of its domain (or to the output net of the unit's clock gate), its D pin to the new logic and its QN to the loads. A spare flop stays out of the scan chains, with SE and SI tied low. A fix can splice it into a chain by moving one SI connection, which changes the chain's length in the test patterns, or leave it unscanned and accept the loss of its few faults.

The ``ID`` register's bits 7 to 0 are the metal revision. Each bit comes from its own TIELO (``u_apb.u_regs.g_revision[N].u_rev_lo``), with a TIEHI (``u_rev_hi``) placed beside it in one row next to the APB read-out. Both are instantiated in the RTL through ``leman_tie_low`` and ``leman_tie_high``, which synthesis keeps as cells, so the read-out logic cannot fold the constants. Setting a bit moves its net from the TIELO's output to the TIEHI's, an edit of M1 and vias only. The base layers read revision 0.

The metal-only ECO stage (described in the note Metal-only ECO) applies a change file of connections on spare and tie cells to a final database, routes the touched nets, extracts, times and streams the GDS, and the result is judged by sign-off's ``frozen`` check against the base database.

Sizes and margins
-----------------

Cycle budget at SS. Of the 1176 ps period we take 35 ps of uncertainty, about 90 ps of scan-flop clock-to-output and setup in LVT, 30 ps of skew and a 5% derate on clock and data (about 50 ps). That leaves about 950 ps of logic and wire for each stage. The E1 tree needs about 880 ps of cells (Booth select fan-out and seven carry-save levels of about 85 ps), which is why the spare stage is reserved for it.

Crossbar stage. The macro access of 218 ps with a 10% derate is 240 ps. An 8:1 one-hot AND-OR select and about 100 um of wire add about 150 ps, so the slot is loaded with about 700 ps to spare.

Read-out ready. ``rdout_ready`` arrives 640 ps after the clock and holds the read-out output register through the enable of its clock gate, so a held beat gets no clock edge. With 35 ps of uncertainty that leaves about 500 ps, less the gate's clock arrival ahead of the mean (about 100 ps) and its setup time. A hold select on every flop would have needed a buffer tree to about 270 loads along the south edge, and in run R2 that tree missed by 82 ps after routing.

Cells per unit. The statement estimates the lane at about 34,000 cells, the collectors and crossbar at 8,000, and writeback, control and APB at 6,000. We count the cells by their top-level instance with ``make metrics``.

.. list-table::
   :header-rows: 1

   * - unit
     - statement
     - synthesized (R10)
     - final (R10, after the ECO rounds)
   * - FMA lane
     - 34,000
     - 21,606
     - 20,132
   * - collectors, crossbar and bank arbiter
     - 8,000
     - 7,525
     - 6,819
   * - writeback, control and APB
     - 6,000
     - 11,034
     - 10,245
   * - tree, repair, hold and port buffers, ties
     - none
     - 7
     - 6,155
   * - all
     - about 50,000
     - 40,172
     - 43,351

The lane came out at 59% of its estimate and writeback and control at almost twice theirs, which hold the eight merge registers with their multiplexers, the 128 write-pending bits and the fill and read-out buffers. The synthesized counts are from R10's netlist (the RTL of 86d7832; R9's netlist, on the RTL of cf04fc0, had 40,704 cells), grouped by top-level instance as ``make metrics`` groups them, and the final ones from ``make metrics`` on R10's final database. Synthesis buffers that the final netlist no longer holds under a unit name account for much of the difference between the two columns (counted on R9: 1,202 of its 1,442 lane cells); the flow's own buffers carry no unit name and are counted in the fourth row. The locked limits plan 100,000 cells as a ceiling on purpose, since synthesis settings alone move the count by half.

Area. The estimate of 48,000 cells at about 0.14 um2 each is 6,700 um2 of cells. With the macros (8 x 281 um2) that is 9,000 um2, and at 56% the core is about 16,000 um2, or about 155 x 103 um. The first synthesis sets the real figure.

Size driver. One lane is planned. Both values of ``LANES`` are synthesized and placed at the first synthesis, and two lanes are chosen only if their placed cell count is nearer 50,000 than that of one lane and at most 52,500.

Throughput. At one lane a SIMD16 instruction takes 16 cycles, so at 850 MHz the unit delivers 850 million FMA results per second with conflict-free registers.

IR drop. The static drop limit is 3% per rail. Sign-off judges it at SS, the corner of the implementation targets, where it is 18.9 mV of 0.63 V. It counts each macro at 8.7 mW (the specification's 4 mW and its own Liberty power, one view for every corner), 70 mW for the row against about 7.5 mW for all the cells at SS, so the macros' supply path sets the grid. The macros' power does not fall with the supply, so one macro draws 13.8 mA at SS against 12.4 mA at TT, and the same grid drops 23% more of its supply there, (0.7/0.63) squared. With the cells' share of the drop small, the path from a macro's M4 pins to the M9 block pins may have about 1.4 ohm at most. The grid is designed for that:

- Each layer connects only to its neighbours, so no stacked via crosses a strap of the other net. In run R2 the M5 to M8 stacks of VSS crossed the VDD straps on M6, were dropped, and left the whole of VSS below M8 unconnected. The same stacks left 1.6 um wide landing pads on M6, which broke the M6 maximum width.
- Over each macro its own grid adds a VDD and VSS pair of M5 straps every 1.08 um. With 43 supply stripes on M4, that is about 300 V4 cuts a net, or 0.04 ohm, against about 65 cuts with the core straps alone.
- M6 straps (0.288 um every 5.4 um) carry the current sideways to M7 straps of 0.544 um every 7.2 um, and M7 reaches the M8 and M9 mesh of 1.6 um straps every 21.6 um.

We checked the grid with a static analysis of our own on the placed database of run R2, with sign-off's layer and via resistances, 8.74 mW per macro, 8.8 mW of cells spread by area and the M9 pins as sources. It stands in only for the choice of straps, and sign-off's ir check judges the result.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
   * - core M5 and M6 every 5.4 um, M7 0.544 um every 10.8 um, no macro straps
     - 3.09%
     - 2.96%
   * - and M5 every 1.08 um over the macros
     - 2.34%
     - 2.07%
   * - M7 0.288 um every 5.4 um instead
     - 2.70%
     - 1.90%
   * - M7 0.544 um every 7.2 um (the grid built)
     - 1.80%
     - 1.69%
   * - M7 0.544 um every 5.4 um
     - 1.57%
     - 1.50%

The chosen M7 pitch leaves about 40% of the limit as margin for the routed power and takes about a sixth of the M7 tracks. A pitch of 5.4 um would gain 0.2 points for a quarter of them.

RTL freeze
----------

The RTL was first frozen at commit 323635e. The first routed pass (run R2) measured partial load at 63.7% of full load, and the per-unit breakdown of run P1 traced it to about 1,090 flops clocked on every edge and to the collector select switching in masked slots. The clock gating of P1 was therefore taken into the RTL, and the RTL was frozen again at commit 0b04b69. Four changes followed, each with a reason from a report:

- Commit 7ea2308 gave each operand its own copy of the collector select (384 loads on one flop, the worst path after the tree in P1) and took ``rdout_ready`` from 270 hold selects to the enable of the read-out register's clock gate (−82 ps routed in R2). Run R3 ran on it.
- The merge of run P2 keeps masked slots out of the writeback slot pipeline and leaves the lane's result bus still in them (partial load from 59.6% to 58.2% on the clock-tree estimate).
- Commit cf04fc0 makes the writeback's ``write_high`` the one-bank rotation of ``write_low`` as wiring. Synthesis already kept one set of flops for both, and the sign-off ``rtl`` check could not pair the merged registers.
- Commit 86d7832 registers the crossbar's slot selects per channel half and holds the writeback merge inputs at zero outside their own writes, because ``make power`` failed on the alternate channel mask (60.5% of full load on run R9). The breakdown by unit of R9 (runs/R9-power-breakdown.txt) put the 0.644 mW between the alternate and upper-half masks in the writeback (0.190 mW), the crossbar (0.172), the bank arbiter (0.131) and the inputs of the collector halves that were not loaded (0.083). Release 1.1 is built on it (runs/R10-release.rst).

A later RTL change needs a reason from a report, a review or a failing test. A change that is asked for as an ECO is made as a patch under eco/ applied to a copy, with the frozen RTL and scripts left as they are so that make still rebuilds the frozen database.
