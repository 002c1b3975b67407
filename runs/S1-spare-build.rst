S1: the base layers with spare cells and the metal revision
===========================================================

S1 is the first build of the block with the metal revision ties in the RTL (c8817bf) and the 57 spare clusters placed at the floorplan (1f7d63c). It ran in a development folder, stage by stage, with each stage built by this checkout's make at 8 threads. The tree and global route stages were built again with the balance of a215fc2 (trial C13 in runs/C10-spare-clock-trials.rst), and detailed routing and the finish stage followed from them. It is not a release build, since its stages were not built from an empty folder in one make invocation, and its clock is worse than release 1.2's.

Spares
------

The spare check (flow/spare_check.tcl) passed on every stage database, from the floorplan to the final one. On the final database it found the 57 clusters full and unmoved, 1,042 spare and revision cells equal to the floorplan's table, the revision reading 0x00 from eight side-by-side tie pairs, and no site farther than 13.785 um from a full cluster (reach 15 um). The spares take 126.3 um2, 1.95% of the 6,462.2 um2 of standard cells. The floorplan's starting utilization with taps and spares is 56.16%.

::

    57 full clusters of 57 planned
    revision 0x00
    57 clusters, 126.3 um2 of spares in 6462.2 um2 of standard cells (1.95%)
    worst site 13.785 um from a full cluster, ROW_353 at 145.881, 96.525 (reach 15 um)
    spare check: pass

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - S1
     - R13 (release 1.2)
   * - setup at SS after placement
     - +34.4 ps
     - +54.1 ps
   * - setup at SS, hold at FF on global routes
     - +20.2, +10.0 ps
     - +30.8, +6.2 ps
   * - setup at SS, hold at FF after detailed routing
     - +23.1, +7.2 ps
     - +38.9, +3.0 ps
   * - router violations after detailed routing
     - 0
     - 0
   * - clock skew, mean insertion at SS after detailed routing
     - 39.3 ps, 278.3 ps
     - 34.0 ps, 274.5 ps
   * - router checker markers after fill
     - 867, every one on a tile edge
     - 663, every one on a tile edge
   * - full load, idle (``make power`` before the ECO rounds)
     - 17.639 mW, 11.2%
     - 17.662 mW, 10.8%
   * - half masks random, upper, alternate
     - 57.9, 57.1, 58.5%
     - 57.7, 56.9, 58.2%

The spares cost 1.18 uW of leakage at TT (10.4 uW at SS) by OpenSTA's report of their 1,026 cells. Their inputs are constant and their clock pins are tied low, so they add no switching or clock power. The idle figure rose by 0.065 mW against R13, which the spares explain only in small part. The tree of S1 has 547 delay buffers from the tree stage against 298 on the same netlist without spares (trial C14), and these run at idle.

Sign-off on S1
--------------

``signoff run`` with a scratch copy of the configuration pointed at S1's files, before the ECO rounds, passed 28 groups and failed ``electrical`` and ``record``. ``record`` fails because the scratch configuration has no row in runs/signoff.csv, as expected. ``electrical`` found 185 pins over the slew limit at SS (worst 0.702 ns at ``u_fill_buffer._2648_/A2``), which the ECO rounds repair in the flow. The spares needed no ``[[allow]]`` entry. ``structure`` (no undriven net, no unread input beyond the listed nine), ``equiv`` and ``rtl`` (the spares drive nothing, so they fall out of the compare), ``crossings`` (a spare flop's clock is a constant, so it is in no domain) and ``mutants`` passed as on R13, with the same notes.

After the ECO rounds
--------------------

The three ECO rounds (``make eco`` with ``ECO_ROUND`` 1 to 3, each with its own log) changed 94 cells and routed 194 nets again in round 1, one cell and 10 nets in round 2 (hold at FF from +1.5 to +7.8 ps), and stopped at the timing check in round 3. The spare check passed after each round. ``signoff run`` with the scratch configuration on the final database then passed 29 groups and failed only ``record``, as above: ``electrical``, ``drc``, ``lvs``, ``ir``, ``power``, ``gatesim``, ``mutants`` and the rest passed, with no ``[[allow]]`` entry for the spares.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure, final database
     - S1
     - R13 (release 1.2)
   * - setup at SS, hold at FF (sign-off)
     - +25.1, +7.8 ps
     - +38.5, +6.8 ps
   * - cell area, wire length
     - 6,466.8 um2, 427,720 um
     - 6,321.9 um2, 417,797 um
   * - clock skew, mean insertion at SS (the ECO round's clock report)
     - 39.6 ps, 277.9 ps
     - 33.5 ps, 274.3 ps (``make metrics``)
   * - macro leads of pairs 0 to 3 at FF (mean of the pair's banks)
     - 52.9, 50.9, 42.1, 45.4 ps
     - 51.3, 47.4, 48.6, 56.3 ps

The scan shift simulation passed on S1's final database (8 chains, 5,224 flops, 814 shifts), after it was taught to count the 114 spare flops apart (f154aeb). Before that it failed, since the netlist's 5,338 SI pins did not add up to the 5,224 chained flops.

The abstract LEF of S1, written by the views flow, differed from release 1.2's in the positions of most pins, because the pins followed the new placement. Since 679fd20 every signal pin is fixed from a table written from release 1.2's LEF, and a placement with it kept all 723 pins exactly where release 1.2 has them.

Not checked
-----------

- ``make metrics`` and the timing views were not run on S1, so its clock figures come from the flow's own clock report, not from ``make metrics``.
- S1's pins are not release 1.2's, so S1 is not a candidate for release 1.3 in any case.
