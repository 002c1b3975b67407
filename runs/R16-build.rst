R16: release 1.2 built again, for its power at SS
=================================================

R16 is ``make signoff`` at 8 threads from an empty build folder in a clean clone at commit 4d667b9, release 1.2, started at 00:20 on 2026-12-24 on the machine of R15. Release 1.2's own database (R13) is no longer on the build machine, and the idle and partial-load ratios are to be judged at SS on the release's routed database (P4-power-corner.rst), so the release was built again from its commit.

Stages
------

Every stage stamp equals R13's, and so does every figure read in the stage reports through the finish stage.

.. list-table::
   :header-rows: 1
   :widths: 40 14 23 23

   * - stage
     - finished
     - R16
     - R13
   * - stage stamps, synthesis to finish (``*.built``, sha256)
     - 03:51
     - ebaa8e526b060efd (synthesis) to 41f54fa4013a9510 (finish), all eight equal
     - the same (R13-excerpts.txt)
   * - setup at SS on global routes
     - 01:00
     - +30.8 ps
     - +30.8 ps
   * - router violations after detailed routing
     - 03:02
     - 1
     - 1
   * - finish stage: setup at SS, hold at FF, checker markers after fill
     - 03:51
     - +38.9 ps, +6.8 ps, 663
     - +38.9 ps, +6.8 ps, 663

The stages took 3 hours 31 minutes to the end of the finish stage, where R13 took 1 hour 52 minutes on its machine.

Release 1.2's ECO rounds write one log, so a round's log is lost when the next begins, as in R13, but the reports of round 1 were copied before round 2 ended. Round 1 (03:51 to 04:45) started on 191 slew limits on the extracted wires, resized 36 cells and inserted 17 buffers, left 10 misses to its timing check, changed 84 cells in all and routed 180 nets again with 0 violations. It ended at +38.7 ps of setup at SS and −2.6 ps of hold at FF. Round 2 (04:45 to 05:37) repaired that hold miss with 1 cell and routed 13 nets again with 0 violations, as R13's round 2 did (R13-build.rst), and ended at +38.5 ps of setup at SS and +6.8 ps of hold at FF, R13's final figures.

Its ``6_final.odb`` has the sha256 digest 5ebe0fa33bfe3031, that of R13's final database in R13's build record, so the database measured below is release 1.2's, byte for byte.

Power and drop at SS
--------------------

A copy of the final files (``6_final.odb``, ``.v``, ``.spef``, ``.def``) was taken when round 2 ended. On it:

- ``make power``'s script (tests/power/run_power.py of d2ff222, with the database, netlist and SPEF named) judged idle 14.2%, random half masks 59.1%, upper half 58.2% and alternate masks 59.6% of 14.595 mW at SS, all PASS. At TT beside it, it read 17.662 mW at full load, 1.913 mW idle and 10.193, 10.044 and 10.284 mW for the three halves, R13's released figures (P4-power-corner.rst).
- sign-off's ``power`` and ``ir`` checks (``signoff run --only power,ir -j 2``), with release 1.2's configuration and ``[power] corner = "SS"`` added as on 262e352, passed: 77.31 mW on the workload with 100% of the pins annotated, and a drop of 2.22% on VDD (14.0 mV at bank 5) and 2.09% on VSS, where R13's recorded run at TT read 1.80% and 1.69%.

::

    power 77.31 mW on the run test=workload, mode func, corner SS
    ir 2.2173 % (at most 3), 14 mV at gen_bank[5].u_bank.u_macro (98.018, 25.848)
    ir 2.0871 % (at most 3), 13.1 mV at gen_bank[5].u_bank.u_macro (98.018, 26.232)

A copy taken after the finish stage read 14.2%, 59.0%, 58.2% and 59.6% of 14.604 mW and the same drop.

The drop is 23% higher at SS than at TT, as (0.7/0.63) squared gives for the macros' fixed power.

Not done
--------

R16's third ECO round, views, build record and in-make sign-off run had not ended when this record was written, and the session's stop ends them. Its GDS was not compared with R13's digest (c1a1b733a9723d18).
