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

The stages took 3 hours 31 minutes to the end of the finish stage, where R13 took 1 hour 52 minutes on its machine. The first ECO round routes the whole die again, and it was still routing at 04:33.

Power and drop at SS
--------------------

A copy of the final files was taken when the finish stage had ended and the first ECO round began (``6_final.odb``, ``.v``, ``.spef``, ``.def``; the odb's sha256 begins 1c6100ef99aa30ff). On it:

- ``make power``'s script (tests/power/run_power.py of d2ff222, with the database, netlist and SPEF named) judged idle 14.2%, random half masks 59.0%, upper half 58.2% and alternate masks 59.6% of 14.604 mW at SS, all PASS, and read 10.8%, 57.7%, 56.9% and 58.2% of 17.676 mW at TT, where R13's final database read 10.8%, 57.7%, 56.9% and 58.2% of 17.662 mW (P4-power-corner.rst).
- sign-off's ``power`` and ``ir`` checks (``signoff run --only power,ir -j 2``), with release 1.2's configuration and ``[power] corner = "SS"`` added as on 262e352, passed: 77.32 mW on the workload with 100% of the pins annotated, and a drop of 2.22% on VDD (14.0 mV at bank 5) and 2.09% on VSS, where R13's recorded run at TT read 1.80% and 1.69%.

::

    power {'name': 'total', 'status': 'pass', 'text': '77.32 mW on the run test=workload, mode func, corner SS'}
    ir {'name': 'drop/VDD', 'status': 'pass', 'text': '2.2173 % (at most 3), 14 mV at gen_bank[5].u_bank.u_macro (98.018, 25.848)'}
    ir {'name': 'drop/VSS', 'status': 'pass', 'text': '2.0871 % (at most 3), 13.1 mV at gen_bank[5].u_bank.u_macro (98.018, 26.232)'}

The drop is 23% higher at SS than at TT, as (0.7/0.63) squared gives for the macros' fixed power.

Not done
--------

R16's ECO rounds, views, build record and sign-off run had not ended when this record was written, so its final files were not compared with R13's digests (``6_final.odb`` 5ebe0fa33bfe3031, ``6_final.gds`` c1a1b733a9723d18) and the ratios were not measured on its final database.
