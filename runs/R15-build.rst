R15: release 1.3's base layers built again, with the lead trim in the ECO stage
===============================================================================

R15 is ``make signoff`` from an empty build folder at 8 threads, started on commit 3d875e1 on a new machine that held no earlier build folder. Its stage inputs are those of 3d875e1, the first commit with the ECO stage's lead check and lead trim on extracted wires (eb428f1). The later commits change documents, run records and the power script only, none of them an input of any stage.

The stages took longer on this machine: 18:21 to 21:15 through the finish stage, most of it in detailed routing, where R14 took 2 hours 3 minutes to the end of its sign-off run. Each ECO round routes the whole die again and took 25 to 35 minutes. The three ECO rounds ended at 23:57. The session ended while the make invocation wrote the views, so it did not reach the build record or its sign-off run.

Stages
------

Every stage through the finish stage gave R14's figures, built from the same stage inputs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - R15
     - R14
   * - setup at SS after placement, after the tree
     - +36.1, +49.8 ps
     - +36.1, +49.8 ps
   * - setup at SS on global routes
     - +33.6 ps
     - +33.6 ps
   * - setup at SS, hold at FF after detailed routing
     - +31.0, −1.8 ps
     - +31.0, −1.8 ps
   * - wire length after detailed routing, router checker markers after fill
     - 437,336 um, 767
     - 437,336 um, 767
   * - spare check
     - pass on every stage
     - pass on every stage

The block after ECO round 2 (flow/picture.py on a copy of ``6_final.def`` taken when round 3 began; cell outlines in blue, the macro row in the south), and the spare clusters with their 15 um circles (flow/spare_picture.py on the same copy and the spare table of the round 2 check):

.. image:: R15_round2.png
   :width: 600

.. image:: R15_spares.png
   :width: 600

ECO rounds
----------

Round 1 started on hold at FF, pair 0's lead of 31.2 ps and 175 slew limits. It added 3 hold buffers, buffered the slew misses, and its lead trim gave pair 0's macro buffer a BUFx16f (45.0 ps estimated), as in trial C37. It changed 92 cells and routed 209 nets again with 0 violations, and ended at +30.9 ps of setup at SS and +6.1 ps of hold at FF.

Round 2 read pair 0 at 45.4 ps, more than its 4 ps tolerance from the 50 ps aim, and started again. The BUFx16f is the largest cell of the trim list, so pair 0 kept it, but the trim changed pair 3's buffer from a BUFx10 to a BUFx12 (48.9 to 50.2 ps) and routed 14 nets again with 0 violations. After it the stage's clock report reads 28.8 ps of spread over the ``clk_core`` flops and 272.7 ps of mean latency at SS, with +31.8 ps of setup at SS and +6.1 ps of hold at FF.

Round 3 read pair 0 at 45.4 ps again and started a third round. Its trim moved pair 1 from a BUFx12 to a BUFx16f (49.6 to 50.3 ps) and pair 3 back to a BUFx10 (51.2 to 49.9 ps). It changed those 2 cells and routed 15 nets again with 0 violations. The stage's clock report after it reads 29.1 ps of spread and 273.1 ps of mean latency at SS, with +29.1 ps of setup at SS and +6.1 ps of hold at FF. The metric script on a copy of the final database after round 3 read 29.1 ps of clock skew and 273.1 ps of mean insertion at SS, and leads of 45.3, 51.0, 49.7 and 49.1 ps at FF, every clock figure within its target.

The spare check passed after the finish stage and after rounds 1 and 2, with no site farther than 13.785 um from a full cluster (reach 15 um).

So the lead check starts a round on a lead that no cell of the trim list can bring nearer, and the trim then swaps the other pairs' buffers for changes of 1 to 2 ps, each round costing a routing pass. The check should start a round only where a cell would move a lead back within its tolerance, and the trim should keep a cell unless a swap gains more than the lead's own spread from routing. Neither change is in the flow.

The project's metric script (tests/metrics/metrics.tcl, the script of ``make metrics``) on a copy of the final files taken after round 2 read:

::

    PASS clock_skew: 28.8 ps at SS over 5136 clk_core flops (limit 30 ps)
    PASS insertion_delay: 272.7 ps mean at SS from the clk_core pin over 5136 flops, 258.4 to 287.2 ps (limit 275 ps)
    PASS macro_clock_lead_pair0: 45.4 ps at FF ... (target 50 +-6 ps)
    PASS macro_clock_lead_pair1: 49.6 ps at FF ...
    PASS macro_clock_lead_pair2: 50.5 ps at FF ...
    PASS macro_clock_lead_pair3: 51.2 ps at FF ...

Every clock figure is then within its target and better than release 1.2's (33.5 ps, 274.3 ps, 51.3 / 47.4 / 48.6 / 56.3 ps). The same script read 63.02% utilization and 0.6% SLVT cells (273 of 44,386). Round 3 changed two of the four pair buffers after that copy.

Power
-----

``make power`` on a copy of the final files taken after round 2 judged the ratios at SS and reported TT beside them (runs/P4-power-corner.rst). Both ratios meet their limits at SS.

Not done
--------

The views, the build record, the sign-off run, ``--record``, ``--release``, the scan shift simulation, the views check and the metal-only ECO trial were not run on R15.
