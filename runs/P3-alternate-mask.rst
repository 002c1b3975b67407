Alternate-mask partial load (P3)
================================

Release 1.0 (run R9) missed the statement's partial-load limit for one mask: ``make power`` read 60.5% of full load for the alternate channel masks 0x5555 and 0xAAAA of the bench case ``partial_alt`` (10.592 of 17.518 mW), against 60% for SIMD16 with half the channels masked. Random half masks read 58.8% and the upper half (0xFF00) 56.8%. P3 found where the power goes, changed the RTL at the cause, and judged each change with ``make power``'s own script and workloads on the placed and clock-tree databases, before release 1.1 (run R10) was built.

Where the power goes
--------------------

tests/power/breakdown.py reads the SAIF files that a run of ``make power`` left, has OpenSTA report the power of every cell, and groups the cells by unit (its header says how). It fails unless the cells of each run add up to the figure that ``make power`` reported from the same SAIF file, within 0.2%; given the SAIF files of R9's clock-tree database with P3's clock-tree database, it failed as it should (17.469 against 17.125 mW). On R9's final database (runs/R9-power-breakdown.txt):

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 14

   * - unit (R9 final, mW)
     - full load
     - upper half
     - alternate
     - alternate − upper
   * - writeback
     - 1.217
     - 0.648
     - 0.838
     - 0.190
   * - crossbar
     - 0.435
     - 0.264
     - 0.436
     - 0.172
   * - bank arbiter
     - 0.425
     - 0.295
     - 0.425
     - 0.131
   * - collector sets 0 and 1
     - 0.495
     - 0.255
     - 0.338
     - 0.083
   * - lane
     - 9.412
     - 4.755
     - 4.811
     - 0.056
   * - clock tree and clock gates
     - 3.415
     - 2.288
     - 2.341
     - 0.052
   * - sequencer and scoreboard
     - 0.494
     - 0.357
     - 0.320
     - −0.038
   * - operand select and lane front end
     - 1.148
     - 0.601
     - 0.590
     - −0.011
   * - total
     - 17.519
     - 9.948
     - 10.592
     - 0.644

A register-file row holds one channel pair. At the upper-half mask the pairs 4 to 7 are masked whole and their rows are not read, but at the alternate mask every pair has one active channel, so every row is read. The bank arbiter's work follows the rows and cannot be saved. The rest followed from the design:

- The crossbar selected all 64 bits of a row into the slot, so the half of the masked channel ran through the select gates and the OR tree (0.143 mW of the crossbar's logic cells, from the per-cell figures of the same run) into the D pins of collector registers whose clock gate stayed closed (0.083 mW).
- The writeback merge multiplexer sent the result word to both halves of a bank's merge register, and an idle bank's inputs followed the fill word. At the alternate mask a bank takes a result every other cycle, and its inputs switched between the result and the fill word each cycle (0.101 mW of the writeback's logic cells).

The operand select and the lane front end were already still in masked slots (the collector select moves only into a slot with an active channel).

Changes
-------

Both are in the RTL; neither adds a gate on the path from the bank read data into the collector, which sets the block's worst setup paths.

- P3a (not committed): the crossbar's 48 slot select flops became 96, one per channel half, each cleared when its channel is masked, and each writeback merge register half selected the result only for its own channel's write, else the fill word.
- P3, commit 86d7832: the same crossbar change, and the writeback merge inputs in AND-OR form: a half takes a result word only when its own channel writes and a fill row only in a fill cycle, and is otherwise held at zero.

Trials
------

Each trial is ``make place`` and ``make cts`` at 8 threads, and ``tests/power/run_power.py --threads 4 --db`` on the stage's database, which is what ``make power`` runs, with the same workloads. The placed figures have ideal clocks and no clock tree power, which is why they sit 2 to 4 mW under the others; the clock-tree figures have the tree, propagated clocks and placement parasitics. R9's own databases were measured the same way for the base.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - database
     - full load mW
     - upper half
     - alternate
     - random half
     - idle
     - setup at SS
   * - R9 placed
     - 13.388
     - 7.354 (54.9%)
     - 7.867 (58.8%)
     - 7.625 (57.0%)
     - 0.584 (4.4%)
     - +60.7 ps
   * - P3a placed
     - 13.504
     - 7.436 (55.1%)
     - 7.605 (56.3%)
     - 7.528 (55.7%)
     - 0.637 (4.7%)
     - +53.5 ps
   * - P3 placed
     - 13.462
     - 7.417 (55.1%)
     - 7.559 (56.2%)
     - 7.495 (55.7%)
     - 0.640 (4.8%)
     - +54.1 ps
   * - R9 tree
     - 17.125
     - 9.744 (56.9%)
     - 10.325 (60.3%)
     - 10.065 (58.8%)
     - 1.855 (10.8%)
     - +50.5 ps
   * - P3a tree
     - 17.157
     - 9.734 (56.7%)
     - 9.956 (58.0%)
     - 9.866 (57.5%)
     - 1.848 (10.8%)
     - +38.0 ps
   * - P3 tree
     - 17.187
     - 9.761 (56.8%)
     - 9.970 (58.0%)
     - 9.888 (57.5%)
     - 1.838 (10.7%)
     - +57.6 ps

R9's tree-stage ratio (60.3%) lay 0.2 points under its final one (60.5%); its placed ratio (58.8%) lay 1.7 points under, since the placed figures leave out the clock tree, which draws about as much at the alternate mask as at full load. The tree stage was therefore the stage to judge at.

P3a's writeback change raised the placed full load by 0.114 mW in the writeback: at full load a bank takes results from the two channels of a pair in consecutive cycles, and each half's inputs then switched between the result and the fill word every cycle. P3's AND-OR form lowered the writeback at every load: on the clock-tree databases it draws 0.899 mW at full load against R9's 1.072 (0.883 against 1.047 placed). The 48 added select flops cost about 0.05 mW of clock pin power at every load, idle included, in both trials (crossbar at idle 0.141 mW against R9's 0.089, on the clock-tree databases).

On P3's tree database (runs/P3-tree-breakdown.txt) the gap between the alternate and upper-half masks is 0.209 mW, against 0.581 on R9's tree database and 0.644 on R9's final one. The crossbar and the collectors draw the same at both masks, the writeback gap is 0.029 mW (R9's tree database: crossbar 0.155, writeback 0.160), and what remains is the bank arbiter (0.119 mW, the rows that are read), the lane (0.049) and the clock tree (0.045).

Function
--------

On the RTL of 86d7832: ``signoff run signoff/leman_fpu.toml --only lock,design,bench,coverage,mutants`` passed (16 bench items, the same mutant survivors 22, 97 and 106), ``make proofs`` passed, ``make proofs-fault`` failed every proof on its wrong input, and ``make probes`` passed 12 of 12 runs with bank read to bank write at most 9 cycles. The locked bench gives ``bench_simd16_interval_cycles`` = 16. On P3a's RTL the same checks passed, with the draw's numbering moved by one (survivor 96 for 97).

P3's synthesized netlist and its clock-tree database equal those of the release build R10 byte for byte.
