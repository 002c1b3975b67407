R13: the router checker's markers after fill
============================================

After fill the finish stage runs the router's own checker (``drt::check_drc``) over the whole layout and writes ``reports/6_final_drc.rpt``. On R13 it reported 663 markers, which the stage leaves to sign-off, and sign-off's DRC passes on the same layout. We sorted the markers by type, layer and cause with tests/analysis/markers/classify.py, ran the checker again on R13's final database with its tiles moved, read the shapes at the markers in ``6_final.odb`` and compared the places with the kit's KLayout deck. Every one of the 663 markers is made by the way the checker cuts the die into tiles. None is a fault in the layout, and the flow needs no change for them.

Markers by type and cause
-------------------------

``make markers`` runs classify.py on build/flow/1/reports/6_final_drc.rpt and prints one row per type, layer and cause. Condensed by type and cause:

.. list-table:: R13, reports/6_final_drc.rpt
   :header-rows: 1
   :widths: 22 20 34 24

   * - type
     - cause
     - markers by layer
     - example (um)
   * - Lef58EolKeepOut
     - one net's own shapes
     - 429 (M2 221, M3 109, M4 45, M5 33, M6 21)
     - (2.0750, 3.9600) - (2.0830, 3.9780) on M2
   * - Lef58EolKeepOut
     - wire against wire
     - 13 (M2 3, M3 8, M4 1, M6 1)
     - (12.9780, 59.8450) - (12.9960, 59.8450) on M3
   * - Metal Spacing
     - one net's own shapes
     - 99 (M1 3, M2 59, M3 24, M4 4, M5 7, M6 2)
     - (2.0750, 3.9600) - (2.0830, 3.9780) on M2
   * - Corner Spacing
     - wire against wire
     - 54 (M2 15, M3 22, M4 15, M5 2)
     - (7.9740, 71.9510) - (7.9920, 71.9590) on M3
   * - Lef58SpacingEndOfLine
     - one net's own shapes
     - 52 (M2 12, M3 12, M4 13, M5 11, M6 4)
     - (7.4390, 75.7800) - (7.4470, 75.7980) on M2
   * - Min Width
     - one net's own shapes
     - 16 (M2 2, M3 12, M4 2)
     - (17.7120, 63.8500) - (17.7300, 63.8590) on M3

No marker names a fill or decap cell, a tap cell, a macro, a pin or the power grid. 596 name a single net, so the checker found the fault between two shapes of that net, and 67 name two signal nets. All 663 lie within 0.06 um of an edge of the checker's tiles (7 x 7 GCells, 3.99 um on this floorplan), the farthest at 0.052 um. Markers placed at random would meet that margin about 6% of the time.

classify.py stops with a message on a line it cannot read and on a marker whose sources it cannot assign to a cause. ``make markers-test`` (tests/analysis/markers/test_classify.sh) checks it on a small sample report, on five bad inputs and on a copy of R13's report with line 501 garbled, where it stops with ``line 501: cannot read``.

How the checker makes them
--------------------------

Each tile of the checker reads the shapes that come within about 0.01 um of it, but it reports markers up to 0.06 um outside it. There it sees a via or a patch of a net without the wire, patch or pin beside it that stops a little further out, and it judges the pieces on their own. In the examples below a shape 10 nm beyond the tile edge was read and one 12 nm beyond was not. The shapes are those of R13's final ``6_final.odb`` and ``6_final.def``, where the checker run again repeats these markers.

::

    violation type: Metal Spacing
            srcs: net:net1742
            bbox = (2.0750, 3.9600) - (2.0830, 3.9780) on Layer M2
    violation type: Min Width
            srcs: net:net1059
            bbox = (17.7120, 63.8500) - (17.7300, 63.8590) on Layer M3
    violation type: Corner Spacing
            srcs: net:net1111 net:u_scoreboard._32341_
            bbox = (7.9740, 71.9510) - (7.9920, 71.9590) on Layer M3

- ``net1742``, M2. The 8 nm gap lies between two VIA23 landings of the net (x 2.047 to 2.075 and 2.083 to 2.111 um), and the net's own M2 wires (2.052 to 2.106 and 2.088 to 2.358) cover it. The tile above y 3.99 read the vias, whose M3 landings reach to 3.983, but not the wires, which end at 3.978. The same gap gives the three Lef58EolKeepOut markers of lines 298 to 306 of the report.
- ``net1059``, M3. The marker is a 9 nm patch that abuts the net's VIA23 landing at y 63.859, and the net's M3 runs on to 63.917 at 18 nm width. The tile below y 63.84 read the patch but not the via.
- ``net1111`` and ``u_scoreboard._32341_``, M3. The corner of ``u_scoreboard._32341_`` that the marker names is the end of a via landing at y 71.959, but the net's M3 wire runs on down to 71.887 beside the end of ``net1111``, at the 18 nm minimum spacing. The tile left of x 7.98 read the via but not the wire, which starts at 7.992.
- The three M1 markers lie inside the CLK pin of ``u_bank_arbiter.bank_read_row[11]`` (SDFHx1), where the clock via lands on the pin's vertical bar at x 3.960 to 3.978, left of the tile edge at 3.99.

For three of the types every marker was checked against the database. For 97 of the 99 Metal Spacing markers the gap is covered by the net's own metal (for one of them, the CLK pin's bar), and the other two lie in the same pin beside the via on its bar. For all 52 Lef58SpacingEndOfLine markers the space in front of the line end is the net's own metal. Each of the 16 Min Width markers is a patch that, widened to the layer's minimum width (18 nm on M2 and M3, 24 nm on M4), lies inside the net's own metal.

The checker run again
---------------------

tests/analysis/markers/check_tiles.tcl reads R13's final database (after the ECO rounds), can replace the GCell grid or remove the fill and decap cells in memory, and runs the checker with 4 threads, here in four strips 37 um wide, on 2026-12-22. The database is never written.

.. list-table:: R13, first row from reports/6_final_drc.rpt, the others on build/flow/1/6_final.odb
   :header-rows: 1
   :widths: 40 12 24 24

   * - run
     - markers
     - farthest from its own tile edges
     - R13 markers found again (within 0.1 um)
   * - R13 finish stage, before the ECO rounds (6_final_drc.rpt)
     - 663
     - 0.052 um
     -
   * - final database, same grid (0.57 um from 0)
     - 661
     - 0.052 um
     - 647, identical
   * - same grid, 45,996 fill and decap cells removed
     - 661
     - 0.052 um
     - 647 (the same 661 as with fill)
   * - 0.61 um grid from 0
     - 263
     - 0.283 um
     - 0
   * - 0.57 um grid from 1.995 um (half a tile)
     - 215
     - 0.050 um
     - 0
   * - 0.57 um grid from 1.33 um
     - 208
     - 0.044 um
     - 0

Whichever way the tiles are laid, the checker reports markers at their edges only. Every one of R13's 663 markers lies at least 0.3 um from the tile edges of one of the two moved 0.57 um grids, and there the checker reports nothing within 0.1 um of it. A tile that holds such a place whole finds it clean, so the markers come from the tiling alone. The 16 markers of R13 that the final database does not repeat were not traced, since the ECO rounds changed routing and fill after R13's report and the last round's log overwrote those of the rounds before it (R13-build.rst). A whole-die run of the same grid found 662 markers, 648 of them identical to R13's, and took 3 minutes at a peak of 44 GB. The strips each took about a minute and 13 GB, and they miss one of the whole-die run's markers, at (71.784, 3.906) on M2, also at a tile edge.

The stage's comment gives the decap cells' M1 shapes as the reason for the check. With every fill and decap cell removed the checker reports the same 661 markers, so fill plays no part in them.

Against the kit's deck
----------------------

Sign-off ran the kit's deck (platforms/asap7/drc/asap7.lydrc in KLayout) on the whole of R13's ``6_final.gds``, and build/signoff_release/drc/violations.txt holds its 32,287 markers, all of classes that a stock block also has, so DRC passes. On M1 to M7 the deck reports M1.S.2 (1,356), M1.S.6 (34), M4.S.3 (23), M4.S.4 (19), M4.S.5 (2,295) and M5.S.5 (460), and nothing on M2, M3, M6 and M7.

649 of R13's 663 router markers have no deck marker of their own metal layer within 0.1 um. The other 14 lie at 8 places where the deck reports the parallel run rule M4.S.5 or M5.S.5 (two wires on adjacent tracks must run side by side for at least 44 nm). At 6 of the places both checkers point at the same two line ends, which overlap by 1 nm, and at 2 the deck's marker concerns another pair of wires. Moved at random by up to 2 um (20 trials), the router markers meet such a deck marker 2.75 times on average, so the 14 are more than chance, because the false markers sit at line ends and patches, where the parallel run pattern also occurs. The kit's tech LEF (asap7_tech_1x_201209.lef) has no rule on the least parallel run, the moved grids do not flag these places, and M4.S.5 and M5.S.5 markers fall at the checker's tile edges about as often as at random (6.7% and 8.7%, against about 6%).

We also ran the kit's deck ourselves (read in place, with its thread count lowered to 4) on four windows of ``6_final.gds``, 4 x 4 um, around the markers of ``net1742``, ``net1059``, the CLK pin and the M4 place at (35.92, 7.57). Within 0.3 um of the first three it reports nothing on any metal or via layer. At the fourth it reports the same M4.S.5 pair as sign-off.

Verdict per type
----------------

.. list-table:: R13, reports/6_final_drc.rpt
   :header-rows: 1
   :widths: 20 8 22 38 12

   * - type
     - markers
     - nearest rules in the kit's deck
     - evidence
     - verdict
   * - Lef58EolKeepOut
     - 442
     - M2.S.2 to M3.S.4-5, M4.S.3 to M6.S.4 (tip to tip)
     - moved grids, examples, no deck marker at 438 (4 at M4.S.5 or M5.S.5 places)
     - harmless
   * - Metal Spacing
     - 99
     - M1.S.1 to M6.S.1
     - own metal fills the gap (97) or the marker lies in one pin (2), moved grids, no deck marker
     - harmless
   * - Corner Spacing
     - 54
     - M2.S.6, M3.S.6, M4.S.3, M5.S.3
     - moved grids, example, no deck marker at 46 (8 at M4.S.5 or M5.S.5 places)
     - harmless
   * - Lef58SpacingEndOfLine
     - 52
     - M2.S.2 to M3.S.4-5, M4.S.3 to M6.S.3
     - own metal fills the space (52), moved grids, no deck marker at 51 (1 at an M5.S.5 place)
     - harmless
   * - Min Width
     - 16
     - M2.W.1, M3.W.1, M4.W.1
     - patch inside own metal at full width (16), moved grids, no deck marker at 15 (1 at an M4.S.5 place)
     - harmless

The flow needs no fix for these markers, but the count in ``6_final.txt`` tells nothing as it stands. Either change below would make it useful, and neither was made.

- Run the checker a second time with the GCell grid moved by half a tile, as check_tiles.tcl does, and count only markers more than 0.1 um from their own run's tile edges, from either run. On R13 that count is 0.
- Drop the check after fill and leave DRC to sign-off, since fill adds nothing that the checker flags here.

Run in strips a quarter of the die wide, the checker would also stay near 13 GB instead of 44 GB.

What was not checked
--------------------

- R13's report was written before the ECO rounds, whose database replaced it. We worked on the final database, where 647 of the 663 markers recur exactly. The other 16 were not looked at one by one.
- The Lef58EolKeepOut and Corner Spacing markers were not checked shape by shape. For them the evidence is the moved grids, the deck and the examples.
- Why the checker reads less than it reports was not traced in OpenROAD 26Q2's source, and with the 0.61 um grid its markers sit up to 0.283 um from the tile edges, which we do not explain.
- We ran the kit's deck only on the four windows. Elsewhere sign-off's results were read, and the script for the windows was not kept.
- The M4.S.5 and M5.S.5 places were judged only as far as sign-off's stock rule goes.
- The ECO stage places fill again but does not run the checker. Its ``9_eco_drc.rpt`` is the ECO router's own report, empty with 0 violations.
- classify.py tells instance kinds by the flow's names (``FILLER_``, ``TAP_``, ``PHY_EDGE_``, ``u_macro``), and it has not met a report that names an instance, a pin or the power grid outside its own test.
