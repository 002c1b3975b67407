Leman-FPU release notes
=======================

Release 1.2
-----------

Release 1.2 is commit 4d667b9, on which ``signoff run signoff/leman_fpu.toml --release`` ended in SIGNOFF PASS (30 groups pass; frozen, antenna, levels and faults not applicable). The block is signed off. Its database is run R13: ``make signoff`` from an empty build folder at 8 threads on commit be80118, whose stage inputs the release commit leaves unchanged (runs/R13-build.rst). On that database ``signoff run signoff/leman_fpu.toml --record`` ended in SIGNOFF PASS (on commit 8b1bb16 with R13's views committed, 29 groups pass). Release 1.2 changes the block's clock tree only: no RTL, port, budget, outline or power grid changed. The commits after 4d667b9 up to d45daa5 change documents, run records, R13's report excerpts, the project's own rows of signoff/pending and the script of trial C9 (tests/analysis/clock_skew/remove_delay_trial.tcl), none of them an input of any stage.

What changed:

- Clock gates are placed at their flops before the tree, pulled at most 2 um towards their driver, and copied when more than 25 um away; the tree stage fails on a gate past its reach (commit 0f9f4e1). The stage lists each gate's distance to its flops' centroid and to its driver (``6_cts_gates.txt``) and fails past 12 and 30 um. On R13 it lists 140 gates and none past. It failed once for real, on trial C1's copy of a gate 31.9 um from its leaf, and ``make gate-check-fault`` shows it failing on R11's tree with a gate moved 40 um. R10's late read-out branch (a gate 30 um from its leaf) is gone, and R13's read-out rows end at 282.7 ps against R10's 340.7 ps.
- A global route stage (``7_groute``) balances the tree on global-route parasitics and aims each register-file pair's clock lead at 53 ps at FF, then repairs hold on the same parasitics. It reads every leaf group's latency at SS and each pair's lead at FF, removes delay buffers above late groups, adds them ahead of early ones and routes the changes incrementally. Seven trees were judged at global route (runs/C-clock-trials.rst). ``7_groute_clock_lengths.txt`` lists each clock net's global-routed length against the tree stage's estimate, before (runs/C-clock-lengths-R10.txt) and after (runs/C-clock-lengths-C7.txt). The routes were not made to follow the estimate, which they exceed by 1.4 times in total. The finish stage legalizes the delay buffers of that balance and routes their nets again (commits 5adf0cd and fc856c0).
- The GDS is streamed without time stamps (flow/stream_gds.py), so two streams of one database give one digest. KLayout stamps the time of streaming into the modification and access dates of the BGNLIB record and of every BGNSTR record, and two streams of one DEF differed in those 189 date fields and nowhere else. flow/stream_gds.py runs the flow's def2stream.py unchanged with KLayout's ``gds2_write_timestamps`` option off, and stops if a date is still written. Two streams of R10's final DEF gave the same sha256, and apart from the date fields their 7,859,463 records equal those of R10's GDS.
- A proof that no register-file bank takes a result word and a fill row in one cycle (``make proofs``). It passes by k-induction at one and two lanes with no assumption (tests/formal/result_fill_exclusive.sv), and ``make proofs-fault`` shows it failing on a fill buffer that ignores ``write_busy_next``.
- The timing models and SDC views are R13's. The clock latency that the models give is 46 ps shorter at SS (doc/integration.rst, section Clocks); the pins, LEF and port budgets are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.2 (R13)
     - release 1.1 (R10)
     - release 1.0 (R9)
   * - clock skew at SS (plan 30 ps)
     - 33.5 ps
     - 73.0 ps
     - 39.6 ps
   * - mean insertion delay at SS (limit 275 ps)
     - 274.3 ps
     - 289.9 ps
     - 263.2 ps
   * - macro clock lead at FF, pairs 0 to 3 (50 ± 6 ps)
     - 51.3, 47.4, 48.6, 56.3 ps
     - 43.8, 48.0, 61.3, 51.1 ps
     - 36.2, 39.5, 44.2, 38.0 ps
   * - setup at SS / TT / FF
     - +38.5 / +194.4 / +249.8 ps
     - +27.7 / +141.4 / +198.0 ps
     - +24.9 / +159.2 / +223.3 ps
   * - hold at SS / TT / FF
     - +25.5 / +16.2 / +6.8 ps
     - +30.7 / +17.5 / +8.0 ps
     - +26.0 / +17.6 / +7.4 ps
   * - port skew at SS, clock slew at TT
     - 18.7 ps, 28.2 ps
     - 37.2 ps, 30.5 ps
     - 17.1 ps, 28.4 ps
   * - full load, standard cells at TT
     - 17.662 mW
     - 17.638 mW
     - 17.518 mW
   * - alternate masks (``partial_alt``) at TT
     - 10.284 mW, 58.2%
     - 10.233 mW, 58.0%
     - 10.592 mW, 60.5% (missed)
   * - random half masks (``partial``) at TT
     - 10.193 mW, 57.7%
     - 10.143 mW, 57.5%
     - 10.304 mW, 58.8%
   * - upper half (``partial_upper``) at TT
     - 10.044 mW, 56.9%
     - 9.998 mW, 56.7%
     - 9.947 mW, 56.8%
   * - idle at TT
     - 1.913 mW, 10.8%
     - 1.859 mW, 10.5%
     - 1.860 mW, 10.6%
   * - idle, random, upper and alternate masks at SS (limits 15% and 60%)
     - 14.2%, 59.1%, 58.2%, 59.6% of 14.595 mW (R16)
     - not measured
     - not measured
   * - throughput
     - one SIMD16 instruction per 16 cycles
     - one SIMD16 instruction per 16 cycles
     - one SIMD16 instruction per 16 cycles
   * - static IR drop at TT, VDD / VSS
     - 1.80% / 1.69%
     - 1.80% / 1.69%
     - 1.80% / 1.69%
   * - static IR drop at SS, VDD / VSS (limit 3%)
     - 2.22% / 2.09% (R16)
     - not measured
     - not measured
   * - synthesized cells, final cells
     - 40,172, 43,582
     - 40,172, 43,351
     - 40,704, 43,602
   * - cell area, utilization
     - 6,321.9 um2, 62.45%
     - 6,295.9 um2, 62.3%
     - 6,270.6 um2, 62.1%
   * - wire length
     - 417,797 um
     - 422,149 um
     - 399,102 um
   * - scan shift simulation
     - 8 chains, 5,224 flops, 809 shifts
     - 8 chains, 5,224 flops, 809 shifts
     - 8 chains, 5,176 flops, 800 shifts
   * - views model check, largest difference
     - 2.33 ps
     - 1.96 ps
     - 1.24 ps

The TT power figures are ``make power``'s on each release's final database, TT being the only corner that it read before commit d2ff222. The idle and partial-load targets are set at SS. Release 1.2 was built again from its commit as run R16 (runs/R16-build.rst), equal to R13 in every stage stamp and stage figure, and its final database has R13's digest. Its SS figures are ``make power``'s on that database (runs/P4-power-corner.rst). Releases 1.0 and 1.1 have not been measured at SS. The timing and drop figures are sign-off's, the drop at TT from each release's recorded run and at SS from sign-off's ``power`` and ``ir`` checks on the same database with ``[power] corner = "SS"``, and the clock skew, insertion delay and lead ``make metrics``'s.

Release 1.2 keeps the RTL of 86d7832. The locked bench, coverage and mutants pass in both sign-off runs and in CI, with the same surviving mutants as release 1.0 (22, 97 and 106), and ``make proofs`` covers all three. ``make probes`` checks the two fixed architecture properties in every run of the testbench, and all 12 runs pass. Sign-off's bench may not reach inside the design, so its runs print that these monitors did not run. The sign-off ``rtl`` check passes on R13 with 5,241 of 5,246 registers proved and the rest on random cycles. Its fault on merged registers was checked again for this release. tests/tool/rtl_merge, a correct 40-line design whose registers synthesis merges, still gets ``enable[0]``, ``enable[1]`` and ``enable[3]`` reported as different with signoff 1.6d, while all 36 outputs are proved equal. The block has had no such registers since commit cf04fc0.

Known limits of release 1.2:

- Clock skew over the ``clk_core`` flops is 33.5 ps at SS against the plan's 30 ps. Four flops below three of the global route stage's delay buffers end 2 to 3 ps past the rest; without them the spread is 30.3 ps (runs/R13-build.rst). Trial C9 removed those three buffers from a copy of R13's final database and routed their nets again, and the skew then read 30.4 ps with setup and hold unchanged (runs/C9-delay-removal.rst). C9 is not in the flow or in this release, and lifting the early dispatch queue leaves was not tried. Eight tree trials and two builds of the tree were run (C1 to C8, R11, R13), and this release is made with R13's tree, which beats release 1.1 on skew and insertion delay.
- The macro clock lead of pair 3 (banks 6 and 7) is 56.3 ps at FF, 0.3 ps over 50 ± 6 ps; pairs 0 to 2 meet it. The global route stage accepts a lead within 53 ± 4 ps, and the ECO rounds moved pair 3 by 1.2 ps after it. In trial C9 the root net was routed again as a tile-edge net and pair 3 read 54.8 ps, so the lead moves about 1.5 ps with that net's routing alone. A narrower aim was not tried. Hold at the macro inputs passes at FF.
- Hold at FF has +6.8 ps of margin (1.2 ps less than release 1.1), and setup at SS +38.5 ps.
- The global route stage locks its new delay buffers before it legalizes them and has no placement check of its own; the finish stage's repair of their overlaps stands in for one. Leaving the buffers free was tried once (trial C8) and stopped with congestion in the stage's second pass (runs/R11-build.rst).
- The finish stage's router ended with 0 violations, but its checker, run again after fill, reports 663 markers on R13, which the stage leaves to sign-off's DRC (which passes). The markers were counted by type and not examined one by one.
- The three ECO rounds write one log, so the repairs of R13's first round are not on record.
- Against R10 the tree and its balance add 231 cells and 0.4% of cell area, and idle power rose by 0.054 mW. Wire length fell by 1.0%.
- The register-file macro has a typical-only timing view, so every path through it is an estimate at SS and FF, and its power is the specification's 4 mW plus what its Liberty states.
- The timing models carry no derate and the longest clock-to-output only, so hold at the block's outputs reads better at the top than in the block.
- The sign-off ``rtl`` check passes, but 5 of its 17,199 compare points (``entry[7]`` of the dispatch queue's five entries) rest on 20,000 random cycles rather than a proof, and it compares with ``scan_en`` and ``scan_mode`` at 0 only. It does not compare the ``scan_out`` outputs, which the scan shift simulation covers.
- Surviving mutant 106 arms the handshake's core side early after a core reset. The proof shows the APB ports unchanged for resets of at least 40 ns, apart from ``INSTR_COUNT`` and ``FLAGS`` accesses set up within four APB cycles of the release, which the mutant can answer one APB cycle later, as the specification allows. That one-cycle delay is shown by a counterexample, not proved.
- The scan shift simulation did not see R3's driver fight on the ``scan_out`` nets. Sign-off's structure check covers that weakness.
- Repeatability: R13's global and detailed route figures equal those of R11, built from the same stage inputs on another machine, to the tenth of a picosecond; no file of the two was compared byte for byte, since R11's are lost. A second whole ``make signoff`` of the release commit has not been run.
- The GDS carries the register-file macros as empty cells, to be replaced by the chip's.

To rebuild release 1.2, check out 4d667b9 in a clean clone and run ``make signoff`` from an empty build folder.

Release 1.1
-----------

Release 1.1 is commit 06b455e. To rebuild it, check out 06b455e in a clean clone and run ``make signoff`` from an empty build folder. Its database is run R10: ``make signoff`` from an empty build folder at 8 threads on commit 86d7832, whose stage inputs the release commit leaves unchanged (runs/R10-release.rst). On that database ``signoff run signoff/leman_fpu.toml --record`` ended in SIGNOFF PASS (on commit 12550f5, 29 groups pass) and ``signoff run signoff/leman_fpu.toml --release`` in SIGNOFF PASS (on commit 06b455e, 30 groups pass; frozen, antenna, levels and faults not applicable). The block is signed off. It meets the statement's partial-load limit at every half mask, which release 1.0 missed for the alternate channel masks.

What changed:

- RTL (commit 86d7832, the fourth change since the freeze at 0b04b69). The crossbar's slot selects are registered per channel half, and a masked channel's half is cleared, so that half of a slot stays at zero and the collector registers of that half see no change at their inputs; the read data path into the collector keeps one AND gate per bit and bank. In the writeback each merge register half takes a result word only when its own channel writes and a fill row only in a fill cycle, and its inputs are otherwise held at zero. The reason is ``make power``'s failure on the alternate mask in release 1.0, and the breakdown by unit of its final database (runs/R9-power-breakdown.txt, runs/P3-alternate-mask.rst).
- The interface, the ports and their timing budgets, the outline, the edge regions of the pins and the power grid are unchanged. The pins' positions within their regions, the timing models and the clock arrivals changed with the new placement and tree (doc/integration.rst).
- tests/power/breakdown.py breaks ``make power``'s figures down by unit from the SAIF files that ``make power`` wrote, and fails unless its cells add up to ``make power``'s figures (seen to fail on another database's SAIF files). ``make power``'s own scripts, workloads, corner and ratios are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.1 (R10)
     - release 1.0 (R9)
   * - full load, standard cells at TT
     - 17.638 mW
     - 17.518 mW
   * - alternate masks (``partial_alt``) at TT
     - 10.233 mW, 58.0%
     - 10.592 mW, 60.5% (missed)
   * - random half masks (``partial``) at TT
     - 10.143 mW, 57.5%
     - 10.304 mW, 58.8%
   * - upper half (``partial_upper``) at TT
     - 9.998 mW, 56.7%
     - 9.947 mW, 56.8%
   * - idle
     - 1.859 mW, 10.5%
     - 1.860 mW, 10.6%
   * - throughput
     - one SIMD16 instruction per 16 cycles
     - one SIMD16 instruction per 16 cycles
   * - setup at SS / TT / FF
     - +27.7 / +141.4 / +198.0 ps
     - +24.9 / +159.2 / +223.3 ps
   * - hold at SS / TT / FF
     - +30.7 / +17.5 / +8.0 ps
     - +26.0 / +17.6 / +7.4 ps
   * - port skew at SS, clock slew at TT
     - 37.2 ps, 30.5 ps
     - 17.1 ps, 28.4 ps
   * - clock skew, insertion delay at SS
     - 73.0 ps, 289.9 ps
     - 39.6 ps, 263.2 ps
   * - macro clock lead at FF, pairs 0 to 3
     - 43.8, 48.0, 61.3, 51.1 ps
     - 36.2, 39.5, 44.2, 38.0 ps
   * - static IR drop, VDD / VSS
     - 1.80% / 1.69%
     - 1.80% / 1.69%
   * - synthesized cells, final cells
     - 40,172, 43,351
     - 40,704, 43,602
   * - cell area, utilization
     - 6,295.9 um2, 62.3%
     - 6,270.6 um2, 62.1%
   * - wire length
     - 422,149 um
     - 399,102 um
   * - scan shift simulation
     - 8 chains, 5,224 flops, 809 shifts
     - 8 chains, 5,176 flops, 800 shifts
   * - views model check, largest difference
     - 1.96 ps
     - 1.24 ps

The power figures are ``make power``'s on each release's final database, at TT, the timing and drop figures sign-off's, and the clock skew, insertion delay and lead ``make metrics``'s.

Known limits of release 1.1:

- The plan's clock targets: skew over the ``clk_core`` flops is 73.0 ps at SS against 30 ps, the insertion delay 289.9 ps against the project's 275 ps, and the macro clock lead 43.8, 48.0, 61.3 and 51.1 ps at FF against 50 ± 6 ps (pairs 1 and 3 meet it). All three are worse than in release 1.0 or newly missed: the tree is balanced on placement estimates, and routing clocked the read-out buffer rows and the writeback merge registers up to 41 ps later than the estimate. Sign-off's own clock checks pass (port skew 37.2 ps at SS against 58.8 ps, clock slew 30.5 ps at TT), and setup and hold pass at every corner.
- Hold at FF has +8.0 ps of margin, and setup at SS +27.7 ps.
- The register-file macro has a typical-only timing view, so every path through it is an estimate at SS and FF, and its power is the specification's 4 mW plus what its Liberty states.
- The timing models carry no derate and the longest clock-to-output only, so hold at the block's outputs reads better at the top than in the block.
- The sign-off ``rtl`` check passes, but 5 of its 17,199 compare points (``entry[7]`` of the dispatch queue's five entries) rest on 20,000 random cycles rather than a proof, and it compares with ``scan_en`` and ``scan_mode`` at 0 only.
- Repeatability: in a clean clone of 3bffd65 with an empty build folder, ``make route NUM_THREADS=8`` gave R10's ``1_synth.v``, ``4_place.odb``, ``6_cts.odb`` and ``7_route.odb`` byte for byte, with equal stamps (the SPEF differs only in its date line). The finish stage, the ECO rounds and the views were not built a second time. The GDS was streamed with dates in it, so a rebuild gives another GDS digest.
- The GDS carries the register-file macros as empty cells, to be replaced by the chip's.

Release 1.0
-----------

Release 1.0 is commit bc4a631. Its database is run R9: ``make signoff`` from an empty build folder at 8 threads on commit 3da73ac, whose stage inputs the release commit leaves unchanged (runs/R9-release.rst). On that database ``signoff run signoff/leman_fpu.toml --record`` ended in SIGNOFF PASS (on commit 839d0bc, 29 groups pass) and ``signoff run signoff/leman_fpu.toml --release`` in SIGNOFF PASS (on commit bc4a631, 30 groups pass; frozen, antenna, levels and faults not applicable). Release 1.0 was signed off. The commits after bc4a631 up to 2c4af1c changed only documents, run records and the project's own rows of signoff/pending; 86d7832 changed the RTL for release 1.1. To rebuild release 1.0, check out bc4a631 in a clean clone and run ``make signoff`` from an empty build folder.

The RTL of release 1.0 is the freeze at 0b04b69 with three changes, each made for a reason from a report:

- Commit 7ea2308 gives each operand its own copy of the collector select and holds the read-out through its clock gate, for R2's setup failures.
- The merge of run P2 keeps masked slots out of the writeback slot pipeline and leaves the lane's result bus still in them, for partial-load power.
- Commit cf04fc0 makes ``write_high`` in the writeback the one-bank rotation of ``write_low`` as wiring. Synthesis already kept one set of flops for both, and the sign-off ``rtl`` check could not pair the merged registers.

The Leman-FPU design plan (section RTL freeze) gives the figures behind each change.

Deliverables
------------

``make signoff`` builds the routed database from the RTL, runs the ECO rounds, writes the views from the final database and runs the sign-off command. The views are:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``leman_fpu.gds`` (the register-file macros are empty cells, to be replaced by the chip's)
   * - abstract
     - ``leman_fpu.lef``
   * - netlist
     - ``leman_fpu.v`` without physical cells, ``leman_fpu_physical.v`` with them
   * - parasitics
     - ``leman_fpu.spef``
   * - constraints
     - ``leman_fpu_func.sdc``, ``leman_fpu_shift.sdc``
   * - timing models
     - ``leman_fpu_SS.lib``, ``leman_fpu_TT.lib``, ``leman_fpu_FF.lib``

The LEF, SDC and Liberty views are committed under views/, written from the final database of the latest release (R13 for release 1.2; R10 for release 1.1). The Leman-FPU integration note says how to place, supply, clock and test the block, and the Leman-FPU interface specification says what its ports do.

Sign-off
--------

Sign-off is the machine's ``signoff`` command with the limits of signoff/leman_fpu.limits.toml. The project's own scripts cover what it does not measure: the scan shift simulation, the four-state reset check, the bank-port monitors of the testbench (``make probes``), the layout metrics (``make metrics``) and the power ratios (``make power``).

Known limits of release 1.0
---------------------------

- Partial-load power for the alternate channel mask. The statement allows at most 60% of full load for SIMD16 with half the channels masked. ``make power`` on R9 gives 58.8% for random half masks and 56.8% for the upper half (0xFF00), but 60.5% for the alternate mask (0xAAAA), which misses the limit. The crossbar and the bank arbiter work per channel pair, so a pair with one active channel reads its whole row, and at the alternate mask every pair has one. The sign-off command does not judge this ratio; the project's own check fails on it.
- The plan's clock targets: skew over the ``clk_core`` flops is 39.6 ps at SS against 30 ps, and the macro clock lead is 36.2, 39.5, 44.2 and 38.0 ps at FF against 50 ± 6 ps (pair 2 meets it). Sign-off's own clock checks pass (port skew 17.1 ps at SS, clock slew 28.4 ps at TT), and hold at the macro inputs passes at FF.
- Hold at FF has +7.4 ps of margin (write mask into bank 3), and setup at SS +24.9 ps.
- The register-file macro has a typical-only timing view, so every path through it is an estimate at SS and FF, and its power is the specification's 4 mW plus what its Liberty states.
- The timing models carry no derate and the longest clock-to-output only, so hold at the block's outputs reads better at the top than in the block.
- The sign-off ``rtl`` check passes, but 5 of its 17,055 compare points (``entry[7]`` of the dispatch queue's five entries) rest on 20,000 random cycles rather than a proof, and it compares with ``scan_en`` and ``scan_mode`` at 0 only.
- Repeatability: a clean clone's build gave R9's databases byte for byte from synthesis through detailed routing (placement and tree also at 4 threads). The finish stage, the ECO rounds and the views were not run a second time, and a second whole clean ``make signoff`` of the release commit has not been run. The stamps record ``NUM_THREADS`` (8), and a build at another thread count is a new build. The GDS was streamed with dates in it, so a rebuild gives another GDS digest.
- The GDS carries the register-file macros as empty cells, to be replaced by the chip's.
