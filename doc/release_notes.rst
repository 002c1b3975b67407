Leman-FPU release notes
=======================

Release 1.0
-----------

Release 1.0 is commit bc4a631. Its database is run R9: ``make signoff`` from an empty build folder at 8 threads on commit 3da73ac, whose stage inputs the release commit leaves unchanged (runs/R9-release.rst). On that database ``signoff run signoff/leman_fpu.toml --record`` ended in SIGNOFF PASS (on commit 839d0bc, 29 groups pass) and ``signoff run signoff/leman_fpu.toml --release`` in SIGNOFF PASS (on commit bc4a631, 30 groups pass; frozen, antenna, levels and faults not applicable). The block is signed off. Commits after bc4a631 change only documents, run records and the project's own rows of signoff/pending.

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

The LEF, SDC and Liberty views are committed under views/, written from R9's final database. The Leman-FPU integration note says how to place, supply, clock and test the block, and the Leman-FPU interface specification says what its ports do.

Sign-off
--------

Sign-off is the machine's ``signoff`` command with the limits of signoff/leman_fpu.limits.toml. The project's own scripts cover what it does not measure: the scan shift simulation, the four-state reset check, the bank-port monitors of the testbench (``make probes``), the layout metrics (``make metrics``) and the power ratios (``make power``).

Known limits
------------

- Partial-load power for the alternate channel mask. The statement allows at most 60% of full load for SIMD16 with half the channels masked. ``make power`` on R9 gives 58.8% for random half masks and 56.8% for the upper half (0xFF00), but 60.5% for the alternate mask (0xAAAA), which misses the limit. The crossbar and the bank arbiter work per channel pair, so a pair with one active channel reads its whole row, and at the alternate mask every pair has one. The sign-off command does not judge this ratio; the project's own check fails on it.
- The plan's clock targets: skew over the ``clk_core`` flops is 39.6 ps at SS against 30 ps, and the macro clock lead is 36.2, 39.5, 44.2 and 38.0 ps at FF against 50 ± 6 ps (pair 2 meets it). Sign-off's own clock checks pass (port skew 17.1 ps at SS, clock slew 28.4 ps at TT), and hold at the macro inputs passes at FF.
- Hold at FF has +7.4 ps of margin (write mask into bank 3), and setup at SS +24.9 ps.
- The register-file macro has a typical-only timing view, so every path through it is an estimate at SS and FF, and its power is the specification's 4 mW plus what its Liberty states.
- The timing models carry no derate and the longest clock-to-output only, so hold at the block's outputs reads better at the top than in the block.
- The sign-off ``rtl`` check passes, but 5 of its 17,055 compare points (``entry[7]`` of the dispatch queue's five entries) rest on 20,000 random cycles rather than a proof, and it compares with ``scan_en`` and ``scan_mode`` at 0 only.
- Repeatability: a clean clone's build gave R9's databases byte for byte from synthesis through detailed routing (placement and tree also at 4 threads). The finish stage, the ECO rounds and the views were not run a second time, and a second whole clean ``make signoff`` of the release commit has not been run. The stamps record ``NUM_THREADS`` (8), and a build at another thread count is a new build.
- The GDS carries the register-file macros as empty cells, to be replaced by the chip's.
