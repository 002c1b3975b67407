Leman-FPU release notes
=======================

No release has been made. Release 1.0 needs SIGNOFF PASS from ``signoff run signoff/leman_fpu.toml --release`` on the database of a clean ``make signoff`` with nothing open, and that has not happened yet. The release run on R7's final database (commit e6bba6d) ended in SIGNOFF FAIL with 29 groups passing and only the ``rtl`` check failing, on the fault of that check described below. This note lists what a release will deliver and what stands between the design and it.

Deliverables
------------

``make signoff`` builds the routed database from the RTL and runs the ECO round and the sign-off command. ``make views`` then writes, from the final database:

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

The Leman-FPU integration note says how to place, supply, clock and test the block, and the Leman-FPU interface specification says what its ports do.

Sign-off
--------

Sign-off is the machine's ``signoff`` command with the limits of signoff/leman_fpu.limits.toml. The project's own scripts cover what it does not measure: the scan shift simulation, the four-state reset check, the bank-port monitors of the testbench (``make probes``), the layout metrics (``make metrics``) and the power ratios (``make power``).

Known limits
------------

- The register-file macro has a typical-only timing view, so every path through it is an estimate at SS and FF, and its power is the specification's 4 mW plus what its Liberty states.
- The timing models carry no derate and the longest clock-to-output only, so hold at the block's outputs reads better at the top than in the block.
- The sign-off command's ``rtl`` check reports 518 writeback registers as different from the RTL, because it pairs registers by name while synthesis merges equal ones. The project lists this as a fault of the check (tests/tool/rtl_merge shows it on a 40-line design), with equivalence to the synthesized netlist and gate simulation standing in. While that row is pending, the verdict can be SIGNOFF OPEN at best, and ``--release`` cannot pass.
- The README lists the open items of the latest run, each with its best figure and what limits it. On run R7, the latest with a recorded sign-off (commit bf1df11, SIGNOFF OPEN with only the ``rtl`` row above open), they are the plan's clock skew (43.7 ps against 30 ps) and macro-lead targets (42.0, 56.9, 48.2 and 32.8 ps against 50 ± 6 ps). Both clock figures move in routing, where a few tree nets are routed round the macro row or round congestion at up to three times the length that the tree stage timed.
- R7 meets hold at FF with +5.5 ps (write data into bank 7) and setup at SS with +8.8 ps.
