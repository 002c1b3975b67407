Power ratios at SS (P4)
=======================

The statement of work sets the idle and partial-load ratios among the implementation targets at SS (0.63 V, 100 C), and ``make power`` had judged them at TT. Since commit d2ff222 it reads the kit's SS Liberty for the judged figures and runs TT beside it on the same SAIF files. We measured both corners on three databases of build R15 (``make signoff`` from an empty build folder on 3d875e1's stage inputs), each with the testbench's own activity.

Release 1.2's database (R13) is no longer on the build machine, so no release has been measured at SS. R15 is the build meant for release 1.3.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - ratio of full load
     - SS, R15 tree stage (placement estimates)
     - SS, R15 detailed routes (before the ECO rounds)
     - SS, R15 after ECO round 2
     - TT, R15 after ECO round 2
   * - idle (limit 15%)
     - 14.9%
     - 14.3%
     - 14.4%
     - 11.1%
   * - random half masks (limit 60%)
     - 59.4%
     - 59.1%
     - 59.1%
     - 57.8%
   * - upper half, 0xFF00 (limit 60%)
     - 58.6%
     - 58.3%
     - 58.3%
     - 56.9%
   * - alternate, 0xAAAA (limit 60%)
     - 59.9%
     - 59.7%
     - 59.7%
     - 58.4%
   * - full load, standard cells
     - 14.207 mW
     - 14.472 mW
     - 14.467 mW
     - 17.516 mW

Both ratios meet their limits at SS on every database measured, with less margin than at TT. The round 2 database is a copy of the final files taken when ECO round 3 began. Round 3 then resized two macro clock buffers, so the final database of R15 differs from it in two cells and the nets that were routed again. R15's make invocation was stopped by the end of the session before its sign-off run, so the final database has not been measured.

From ``make power``'s report on the round 2 copy (tests/power/run_power.py with its database, netlist and SPEF named):

::

    corner        SS, judged
    full load      14.467 mW in standard cells (internal 7.875, switching 6.146, leakage 0.446 mW)
    idle            2.084 mW in standard cells (internal 0.985, switching 0.545, leakage 0.554 mW)
    alternate       8.637 mW in standard cells (internal 4.675, switching 3.507, leakage 0.455 mW)
    idle/full     14.4% (limit 15% at SS) PASS
    partial/full  59.1% (limit 60% at SS) PASS
    upper/full    58.3% (limit 60% at SS) PASS
    alternate/full 59.7% (limit 60% at SS) PASS

The same run with ``--toggle-all idle``, which replaces the idle activity by every pin toggling each cycle, failed as it should, with the SS ratio judged and the TT ratio only reported:

::

    idle/full     344.2% (limit 15% at SS) FAIL
    idle/full     351.8% (TT, not judged)
    FAIL power

Cause
-----

The dynamic parts of the ratios are the same at both corners. After ECO round 2 the alternate mask's internal and switching power is 58.4% of full load's at SS and 58.3% at TT, and idle's is 10.9% and 10.8%. Leakage is what moves the ratios. It is 0.046 mW at TT and 0.446 mW at SS, about 3% of full load, and it does not fall with activity (idle leaks 0.554 mW in its own logic states, more than full load). So leakage adds about 1.3 points to the partial ratios and 3.5 points to idle at SS.

The leakage at SS sits in the LVT cells. A session of its own read R15's tree-stage database with the SS Liberty and summed each cell's leakage without activity (a script outside the repository): LVT flops 0.141 mW (5,338 cells), LVT buffers and inverters 0.110 mW (4,727), other LVT logic 0.126 mW (12,945), RVT cells 0.025 mW (20,503) and SLVT cells 0.015 mW (188). LVT is the base flavour for flops, clock buffers and the spares, and timing repair chose it for most buffers.

Not done
--------

- The final database of R15 and any release database have not been measured at SS.
- A swap of LVT cells with setup slack to RVT would lower leakage by more than half. A trial on a copy of R15's tree-stage database, outside the flow, took the summed SS leakage from 0.422 to 0.176 mW, but its own timing set-up read +1.3 ps of setup where the tree stage reports +49.8 ps, so its timing figures are not trusted and it is not in the flow. With both ratios met, no change was made.
- ``tests/power/breakdown.py`` was not run at SS.
- The margin at SS is 0.6 points for idle and 0.3 points for the alternate mask, against 3.9 and 1.6 points at TT.
