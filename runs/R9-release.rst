Release build (R9)
==================

.. image:: R9_final.png
   :width: 600

R9's final database, after its ECO rounds.

R9 is ``make signoff`` at 8 threads from an empty build folder on commit 3da73ac, with nothing
else run in that folder. Its figures are the README's. A trial of the same flow with
``optimize_mirroring`` still in (commit 6bf0d02) was stopped in detailed routing, and is
called R9t below.

Why a clean build of b91347e was not R7
---------------------------------------

R7 was put together stage by stage: its placed database is R5's (RTL of e180c85, flow of
b8f6443, 8 threads), and its tree has the figures that commit 2606448 reports for a run of the
tree stage at 4 threads on R5's placement (+49.8 ps setup, +22.0 / +7.8 ps hold, 880 hold
buffers). R7's build folder is gone with the machine it was on, so its stamps could not be
compared with those of a clean build. What was compared instead:

- The inputs of synthesis, floorplan, scan and placement are the same from b8f6443 to b91347e
  (``git diff``; only the CLOCK_TREE and ECO sections of flow/leman_fpu/setup.tcl changed), so a
  flow that repeats would have given R5's placement again.
- Synthesis does not repeat. Five syntheses of b91347e (three at 4 and 8 threads, two with ABC on
  one thread) gave the same cells, cell names, cell order and connections, but other numbers for
  the nets that ABC creates: two of them differ in about 187,000 lines. OpenROAD creates its nets
  in the order of the netlist, so every later stage starts from a different database.
- Placement did not repeat either. With the netlist made canonical (below), two placements at
  4 threads mirrored 12,487 and 12,488 cells: one ``OA22x2`` of the lane came out FS in one and S in
  the other, and every other cell, position and master was equal. A third placement, at 8 threads,
  matched the second. ``optimize_mirroring`` orders its candidates by pointer, so the heap decides
  its ties.
- The thread count is not the cause. On one canonical netlist without ``optimize_mirroring``, the
  placed and tree databases at 4 threads (a scratch run of the stage scripts) and at 8 threads (R9)
  are equal byte for byte (``4_place.odb``, ``6_cts.odb``). In R9t, global routing with both
  repair passes gave the same reports at 4 and 8 threads. Detailed routing at 4 threads on R9's
  tree database: see Repeat below.

Fixes, each in the flow:

- flow/canon_netlist.py renumbers the private nets of the synthesized netlist in the order of
  their first use in the instance list, and declares them in that order (commit 469039d). The
  five syntheses above all give one netlist, byte for byte, and R9's synthesis gave it again.
- ``optimize_mirroring`` is out of the placement and tree stages (commit 3da73ac). It gained
  1.2% of HPWL.
- The stamps also hold the releases of OpenROAD and Yosys. Each stage's recipe copies its stamp
  to ``STAGE.built`` when it succeeds, and ``make signoff`` runs flow/check_built.sh before the
  views and the sign-off: it fails unless every stage's record equals its stamp, so a database
  run by hand, at another thread count or copied from another build folder does not pass. It
  was seen to fail on a record edited to 4 threads and on a missing record.
- ``make signoff`` now writes the views from the same database before the sign-off, which the
  clean build of b91347e had failed in its ``rebuilt`` group, and writes
  ``build_record.txt`` (commit, settings, tools, each stage's stamp).

Hold cells on long wires
------------------------

``repair_timing -hold`` puts each delay cell midway between the driver and the first load of
its path, and judges it on the wire that it estimates. On the clean build of b91347e one
``HB4xp67`` so placed by the repair on global routes drove 20.2 fF at 474 ps of slew into
``u_rdout_buffer.rdout_data[109]/D``, and that path set the routed database's worst setup slack
of −107.2 ps, where the repair had ended at +35.7 ps of worst slack on its estimate. That repair left its new cells and nets to one legalization and one
incremental reroute, after which nothing judged them again before detailed routing.

The fix (flow/leman_fpu/clock.tcl, flow/stages/6_cts.tcl and 7_route.tcl, commit 19e33e0):

- A hold cell whose farthest load lies more than 10 um away moves to the centroid of its loads,
  so that the path's own driver keeps the long wire, as before the repair, and the delay cell
  drives only the short wire at its loads. Hold is then repaired again on the moved wires, until
  no cell moves.
- The repair on global routes runs twice: setup, hold and the move, then legalization and the
  incremental reroute, and the same again on the new routes.
- Each stage reports its hold cells with their reach, output slew and worst setup slack through
  them, as the repair placed them (``*_hold_cells_repair.txt``) and at the end of the stage
  (``*_hold_cells.txt``).

Results, from each stage's reports (setup at SS; hold at SS and FF):

.. list-table::
   :header-rows: 1

   * - stage
     - clean build of b91347e
     - R7
     - R9t (6bf0d02)
     - R9 (3da73ac)
   * - tree: setup, hold SS / FF
     - +26.7, +13.1 / +8.8 ps
     - +49.8, +22.0 / +7.8 ps
     - +49.9, +31.2 / +8.7 ps
     - +50.5, +31.4 / +9.7 ps
   * - tree-stage hold cells, reaching over 10 um as placed, after the move
     - 838, not reported
     - 880, not reported
     - 809, 16, 0
     - 809, 16, 0
   * - global routes before repair
     - not reported here
     - not reported here
     - −34.2 ps, hold FF −5.4 ps
     - −57.3 ps, hold FF −7.4 ps
   * - after the first repair pass: read by the repair, after the reroute
     - +35.7, −44.9 ps (its only pass)
     - −6.0 ps after the reroute
     - +30.9, −123.4 ps
     - +30.1, −2.7 ps
   * - after the second pass, on the new routes
     - no second pass
     - no second pass
     - +16.8 ps, hold +31.9 / +10.0 ps
     - +30.0 ps, hold +33.1 / +10.0 ps
   * - hold cells of the repair on global routes, reaching over 10 um as placed, after the move
     - not reported
     - not reported
     - 115 (110 in the first pass), 5 and 1 more in the second pass, 0
     - 102, 4, 0
   * - routed, before the ECO rounds
     - −107.2 ps
     - +7.5 ps
     - stopped in detailed routing
     - +24.8 ps, hold +25.8 / +6.8 ps

The repair on global routes of R9 placed 4 of its 102 delay cells more than 10 um from their
farthest load (19.8, 13.9, 13.4 and 10.3 um; the first drove 116.6 ps of slew at SS on a path
with +110.5 ps of setup slack), and R9t 5 of 110 (up to 24.0 um, two of them on paths with
+8.1 and +12.4 ps of setup slack). All moved to their loads, and after legalization none of the
stage's hold cells reaches farther than 9.6 um. Both tree stages placed 16 of 809 cells beyond
10 um (up to 19.6 um) and moved them.

The second pass matters more than the move. In both runs the first pass met its 30 ps margin on
its estimate, and the legalization and incremental reroute after it lost 33 ps in R9 and 154 ps
in R9t, where the worst path was write data into ``u_writeback.gen_merge[0].data_low[9]`` with
62 endpoints; the second pass repaired that with three buffers. In R9 detailed routing then
converged in 7 iterations (14,719, 2,732, 2,269, 62, 3, 3, 0 markers) in 53 minutes at 8 threads,
and the routed database read +24.8 ps of setup at SS, against −107.2 ps on the clean build of
b91347e and +7.5 ps on R7.

RTL: write_high as wiring
-------------------------

In rtl/leman_writeback.v, ``write_high`` was a register beside ``write_low`` whose next state was
the rotation of ``next_low``, with the same reset and clock, so synthesis kept one set of flops
and the RTL described eight flops that the block did not have. It is now the rotation of
``write_low`` as a wire (commit cf04fc0). Synthesis gives 40,704 cells, 24 fewer than before,
with the same 5,176 flops.

On this RTL the sign-off command's ``rtl`` check passes (7 of 7 items), where it had reported the
518 registers that the merged flops feed. Its notes say that it compared with ``scan_en`` and
``scan_mode`` at 0, that it did not compare the eight ``scan_out`` outputs, and that 5 of 17,055
compare points (``entry[7]`` of the dispatch queue's five entries) rest on 20,000 random cycles
rather than a proof. Bench (16 of 16), coverage and mutants pass on this RTL with the same three
survivors (22, 97 and 106), ``make proofs`` passes, and ``make probes`` passes in all 12 runs with
9 cycles from bank read to bank write. tests/tool/rtl_merge is kept: it still shows the check
reporting merged registers of a correct 40-line design as different.

Build
-----

``make signoff`` from an empty build folder on 3da73ac, at 8 threads. The first invocation ran
from synthesis into the finish stage in 80 minutes and was stopped by the kernel's out-of-memory killer
in the finish stage, which held 32.7 GB while the scratch repeat of detailed routing below held
16 GB beside it. ``make signoff`` was started again and, by its stamps, redid only the finish
stage and what follows (40 minutes): fill, extraction and GDS, three ECO rounds, the stage check,
the views and the build record. Its own sign-off run was stopped after its ``rebuilt`` group had
failed against the views committed from R7: the first build of a new database cannot match views
committed from another, so the views were committed from R9 (839d0bc) and the recorded run
followed.

- Detailed routing: 7 iterations, 14,719, 2,732, 2,269, 62, 3, 3 and 0 markers, 53 minutes.
- First ECO round: 45 slew limits on the extracted wires, 26 cells added or resized, 67 nets
  rerouted (7 of them because their kept wires ended on a pin at a tile edge), 0 markers. The
  second and third rounds found no violation and no hold slack under their margin.
- The flow read +24.9 ps of setup at SS and +26.0 / +7.3 ps of hold at SS / FF at the end.
- ``build/flow/1/build_record.txt``: commit 3da73ac, no changed file, ``NUM_THREADS=8``,
  OpenROAD 26Q2 and Yosys 0.69+post; excerpts in runs/R9-excerpts.txt.

Repeat
------

- Synthesis of this RTL, three times (a scratch run at 4 threads, renumbered afterwards with
  flow/canon_netlist.py, then R9t and R9): one netlist, byte for byte.
- Placement and tree on R9's scan database at 4 threads (the stage scripts run by hand in a
  scratch folder): ``4_place.odb`` and ``6_cts.odb`` equal R9's byte for byte.
- Global routing with both repair passes at 4 threads on R9t's tree: the same corner and
  hold-cell reports as R9t's at 8 threads.
- Detailed routing at 4 threads on R9's tree: the first two iterations gave R9's marker counts
  (14,719 and 2,732). The run was then stopped to free the memory that the finish stage needed,
  so the routed database was not compared.
- ``.ci/run`` from a clean clone of 26a9674 (empty build folder, empty HOME, no environment but
  ``PATH``) passed in 540 s. Its ``1_synth.v`` and ``4_place.odb`` equal R9's byte for byte, and
  so do the stamps of its stages.
- In that clone, ``make route`` at 8 threads (61 minutes) rebuilt the tree and routing stages by
  its stamps: ``6_cts.odb``, the global-route guides, ``7_route.odb`` and ``7_route.def`` equal R9's
  byte for byte, as do the reports of both repair passes and of the routed database; the SPEF
  differs only in its date line. Detailed routing took the same 7 iterations (14,719 to 0).
- Not run a second time: the finish stage, the ECO rounds and the views, and a whole second
  ``make signoff``.

Sign-off
--------

``signoff run signoff/leman_fpu.toml --record -j 8`` on commit 839d0bc (R9's views committed),
11 minutes: **SIGNOFF PASS**, 29 groups pass, and frozen, antenna, levels, faults and record
are not applicable (record because the run writes runs/signoff.csv). The ``rtl`` group passes.

``signoff run signoff/leman_fpu.toml --release --out ... -j 8`` on commit bc4a631 (runs/signoff.csv
of the recorded run committed), 12 minutes: **SIGNOFF PASS**, 30 groups pass, and frozen,
antenna, levels and faults are not applicable. Its ``record`` group compared 17 figures with
runs/signoff.csv and passed. ``make power`` was run again on bc4a631, where it judges every half
mask against 60%, and failed on the alternate mask (60.5%) with the same figures.

.. list-table::
   :header-rows: 1

   * - figure
     - R7 (recorded on bf1df11)
     - R9
   * - setup SS / TT / FF
     - +8.8 / +130.4 / +196.1 ps
     - +24.9 / +159.2 / +223.3 ps
   * - hold SS / TT / FF
     - +20.9 / +12.7 / +5.5 ps
     - +26.0 / +17.6 / +7.4 ps
   * - port skew at SS (limit 58.8 ps)
     - 16.7 ps
     - 17.1 ps (24.6 ps at FF)
   * - clock slew at TT (limit 60 ps)
     - 32.9 ps
     - 28.4 ps
   * - IR drop VDD / VSS
     - 1.80 / 1.69%
     - 1.80 / 1.69%
   * - cell area, wire
     - 6,311.7 um2, 406,806 um
     - 6,270.6 um2, 399,102 um
   * - synthesized cells
     - 40,728
     - 40,704

The worst setup path at SS is now inside the lane (``e0_clamp`` to ``e1_addend_sticky``), and
``rdout_ready`` into a read-out port gate at TT and FF. The worst hold path at FF is
``u_writeback.gen_merge[3].mask[0]`` into bank 3's write mask.

Project checks on the final database:

- ``make metrics``: utilization 55.1% at the floorplan and 62.1% final, 43,602 cells (lane
  20,104, collectors, crossbar and arbiter 6,679, writeback, control and APB 11,048, other
  buffers 5,771), SLVT 0.5% (229 cells), skew 39.6 ps at SS (plan 30 ps), insertion delay
  263.2 ps (limit 275 ps), port-register arrival 259.9 ps, macro lead 36.2, 39.5, 44.2 and
  38.0 ps at FF (plan 50 ± 6 ps: pair 2 meets it).
- ``make power`` (4 threads): full load 17.518 mW in standard cells, idle 10.6% (limit 15%),
  random half masks 58.8%, upper half 56.8%, alternate 60.5% (limit 60% for each; a miss for
  the alternate mask).
- Scan shift simulation on the final database: 8 chains (717 to 736 core flops, 88 APB),
  5,176 flops, 800 shifts, no mismatch.
- ``make views-check``: the models pass at SS, TT and FF, the largest compared difference 1.24 ps
  (output setup at SS); output hold is noted, not compared, since each model keeps the longest
  clock-to-output.
