Power ratios at SS (P4)
=======================

The statement of work sets the idle and partial-load ratios among the implementation targets at SS (0.63 V, 100 C), and ``make power`` had judged them at TT. Since commit d2ff222 it reads the kit's SS Liberty for the judged figures and runs TT beside it on the same SAIF files. We measured release 1.2 and build R15 (``make signoff`` from an empty build folder on 3d875e1's stage inputs, meant for release 1.3), each with the testbench's own activity.

Release 1.2's own database (R13) is no longer on the build machine, so the release was built again from its commit 4d667b9 as run R16 (R16-build.rst). Its final database has the digest of R13's, byte for byte, and at TT it reads R13's released figures to the microwatt.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - ratio of full load
     - SS, release 1.2 (R16 final)
     - TT, the same database
     - SS, R15 final
     - SS, R15 detailed routes
   * - idle (limit 15%)
     - 14.2%
     - 10.8%
     - 14.4%
     - 14.3%
   * - random half masks (limit 60%)
     - 59.1%
     - 57.7%
     - 59.2%
     - 59.1%
   * - upper half, 0xFF00 (limit 60%)
     - 58.2%
     - 56.9%
     - 58.3%
     - 58.3%
   * - alternate, 0xAAAA (limit 60%)
     - 59.6%
     - 58.2%
     - 59.7%
     - 59.7%
   * - full load, standard cells
     - 14.595 mW
     - 17.662 mW
     - 14.469 mW
     - 14.472 mW

R13's final database, as released, read 10.8%, 57.7%, 56.9% and 58.2% of 17.662 mW at TT. R15's tree-stage database, on placement estimates, read 14.9%, 59.4%, 58.6% and 59.9% at SS, and a copy of its files after ECO round 2 read within 0.1 point of its final database.

Both ratios meet their limits at SS on every database measured, with less margin than at TT: on release 1.2, 0.8 points for idle and 0.4 points for the alternate mask. The R16 figures are from a copy of its final files taken when its second ECO round ended, whose ``6_final.odb`` digest equals R13's (R16-build.rst). A copy taken after the finish stage, before the ECO rounds, read 14.2%, 59.0%, 58.2% and 59.6% of 14.604 mW.

From ``make power``'s report on that copy (tests/power/run_power.py of d2ff222 with the database, netlist and SPEF named):

::

    corner        SS, judged
    full load      14.595 mW in standard cells (internal 8.043, switching 6.097, leakage 0.454 mW)
    idle            2.075 mW in standard cells (internal 0.974, switching 0.535, leakage 0.566 mW)
    partial load    8.618 mW in standard cells (internal 4.719, switching 3.434, leakage 0.465 mW)
    upper half      8.501 mW in standard cells (internal 4.642, switching 3.391, leakage 0.468 mW)
    alternate       8.692 mW in standard cells (internal 4.757, switching 3.470, leakage 0.465 mW)
    idle/full     14.2% (limit 15% at SS) PASS
    partial/full  59.1% (limit 60% at SS) PASS
    upper/full    58.2% (limit 60% at SS) PASS
    alternate/full 59.6% (limit 60% at SS) PASS
    corner        TT, typical, recorded only
    full load      17.662 mW in standard cells (internal 9.751, switching 7.865, leakage 0.047 mW)
    PASS power

On R15 after ECO round 2, the run with ``--toggle-all idle``, which replaces the idle activity by every pin toggling each cycle, failed as it should, with the SS ratio judged and the TT ratio only reported:

::

    idle/full     344.2% (limit 15% at SS) FAIL
    idle/full     351.8% (TT, not judged)
    FAIL power

Cause
-----

The dynamic parts of the ratios are the same at both corners. On R16 the alternate mask's internal and switching power is 58.2% of full load's at SS and 58.1% at TT, and idle's is 10.7% and 10.5%. Leakage is what moves the ratios. It is 0.047 mW at TT and 0.454 mW at SS, about 3% of full load, and it does not fall with activity (idle leaks 0.566 mW in its own logic states, more than full load). So leakage adds about 1.4 points to the alternate ratio and 3.5 points to idle at SS. R15's figures split the same way.

The leakage at SS sits in the LVT cells. A session of its own read R15's tree-stage database with the SS Liberty and summed each cell's leakage without activity (a script outside the repository): LVT flops 0.141 mW (5,338 cells), LVT buffers and inverters 0.110 mW (4,727), other LVT logic 0.126 mW (12,945), RVT cells 0.025 mW (20,503) and SLVT cells 0.015 mW (188). LVT is the base flavour for flops, clock buffers and the spares, and timing repair chose it for most buffers.

By unit, ``tests/power/breakdown.py --corner SS`` on the SAIF files of R15's final run (its sums agree with ``make power``'s within its 0.2% check) puts 0.867 mW of idle's 2.085 mW in the clock tree, 0.258 mW at the ports, 0.170 mW in the lane, 0.154 mW in the crossbar and 0.146 mW in the bank arbiter. In the alternate mask the lane takes 4.021 of 8.639 mW and the clock tree 1.797 mW.

Not done
--------

- A swap of LVT cells with setup slack to RVT would lower leakage by more than half. A trial on a copy of R15's tree-stage database, outside the flow, took the summed SS leakage from 0.422 to 0.176 mW, but its own timing set-up read +1.3 ps of setup where the tree stage reports +49.8 ps, so its timing figures are not trusted and it is not in the flow. With both ratios met, no change was made.
- ``tests/power/breakdown.py`` was run at SS on R15 only, not on R16.
- The margin at SS on release 1.2 is 0.8 points for idle and 0.4 points for the alternate mask, against 4.2 and 1.8 points at TT.
