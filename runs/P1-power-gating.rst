Power ratios at partial load (P1)
=================================

P1 took the block through ``make cts LANES=1`` twice with RTL changes aimed at the partial-load ratio, and estimated power on each clock-tree database with ``tests/power/run_power.py`` (placement parasitics, TT). The base figures are the project's estimate on the clock-tree database of e014955. Its timing was rebuilt from the same commit for the comparison.

Causes
------

At the base, partial load cost 63.6% of full load against the 60% limit. Two causes stood out in the per-instance breakdown:

- About 1,090 flops were clocked on every edge with no gate: the fill input register (264 flops), the write-pending bits (128), the sequencer (181) and the dispatch input register (58) among them. With their leaf buffers they made up most of the 2.57 mW that did not follow the load.
- At one lane ``lane_k`` and ``lane_set`` selected the collector words for the lane in every slot, masked or not. In a masked slot the lane operands switched to stale words, so the collector select logic, the E0 decode and the repair buffers on the select nets toggled as if the slot were active. Collector logic drew 0.30 mW at partial load against 0.32 mW at full load.

Fixes
-----

- The fill and dispatch input registers, the write-pending bits (eight groups of 16), the sequencer's operation, token and slot fields and the completion entries were put behind ``leman_clock_gate`` with ``scan_en`` as test enable. The write-pending gates include reset in their enable, as the reset rule requires.
- The collector select became a register pair of its own (``operand_set``, ``operand_k``) that moves only into a slot with an active channel.
- A zero mask on the crossbar halves of masked channels was tried in the first run and taken out in the second.
- The macro tap search in ``flow/leman_fpu/clock.tcl`` now refreshes the parasitic estimate before it adds a delay buffer. The second run was the first to reach that branch after a tap move, and it stopped with EST-0104.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - base (e014955)
     - first run (85a7919)
     - second run (9552ece)
   * - full load
     - 17.19 mW
     - 16.87 mW
     - 16.15 mW
   * - idle
     - 2.57 mW (14.9%)
     - 1.68 mW (9.9%)
     - 1.56 mW (9.7%)
   * - partial load
     - 10.93 mW (63.6%)
     - 10.03 mW (59.5%)
     - 9.60 mW (59.4%)
   * - upper half, alternate
     - 62.1%, 65.6%
     - 57.9%, 60.6%
     - 57.5%, 61.2%
   * - placed WNS
     - +46.0 ps
     - +57.7 ps
     - +21.9 ps
   * - setup after the tree, SS
     - +13.6 ps
     - +12.9 ps
     - +9.3 ps
   * - hold after the tree, SS and FF
     - +21.8 ps, +8.4 ps
     - +25.5 ps, +8.6 ps
     - +24.8 ps, +9.2 ps
   * - cells, cell area
     - 47,085, 6,393 um2
     - 46,841, 6,414 um2
     - 45,776, 6,299 um2

Per unit at the first run, against the base: the fill register fell by 0.28 mW at every point, the write-pending bits by 0.10 mW at load, the sequencer flops by 0.08 mW at load and 0.14 mW at idle, and the clock tree at idle from 1.34 to 1.05 mW. At partial load the collector logic fell from 0.30 to 0.16 mW and the repair buffers from 1.31 to 1.08 mW. The second run took 0.05 mW off the completion flops at every point and 0.05 mW off the dispatch register at load.

The crossbar mask cost 0.09 mW of crossbar logic at full load. It saved 0.02 mW at partial load and 0.09 mW at the alternate mask, mostly in the collector flops whose D pins stop toggling. It was dropped for the cost at full load.

Between the two runs the unchanged lane logic moved by 0.32 mW at full load (5%) with placement alone, so a single run cannot resolve changes below about 0.1 mW.

Open items
----------

- Setup after the tree is 4.3 ps worse than the base. The worst path runs from ``u_sequencer.operand_set`` through its buffer tree (fanout 384) into the E0 exponent difference. A copy of the select register per operand would cut that fanout.
- Macro pair 3 ends 13 ps later than its FF target (lead 39 to 42 ps instead of 50) because no tap within 80 um is early enough. Hold is met.
- The partial ratio passes by 0.6 points, which is within the spread between placements. Of the 1.56 mW at idle, 0.18 mW are the 17 BUFx24 delay buffers that the tree builder inserts between its two trees, and 0.21 mW are the macro clock buffers.
- The gated clock nets each get a root and two or four H-tree buffers of BUFx24, however few their sinks. Smaller tree buffers for gated nets would lower full and partial load alike.
- Yosys ``clockgate`` was not tried. About 480 flops remain on the ungated clock, most of them in the bank arbiter and crossbar stages, which load in most cycles at full and partial load, so a gate there would mainly lower idle.
