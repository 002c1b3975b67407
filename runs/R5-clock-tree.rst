Clock tree at its causes (R4, R5)
=================================

.. image:: R5_route.png
   :width: 600

R5 after detailed routing, before its ECO round.

R4 and R5 took the RTL of commit e180c85 (the freeze with the R2 fixes and run P2's power changes) through the flow at 8 threads. R4 used the flow of e180c85 and was stopped in detailed routing, because its tree repeated the cause of R3's clock slew. R5 used the flow of commit b8f6443, in which the tree stage copies wide clock gates and splits long leaves, and the route stage reads the SDC again on global routes.

Causes
------

Two faults of the tree's shape lay behind R3's clock slew, fill-port hold and port skew.

- Leaf clusters of the tree builder could hold flops north and south of the macro row. Their buffer then sat at a centroid inside a macro, and legalization moved it to the nearest channel. On R3 the buffer of the bank-4 high-word merge registers sat 30 um from its flops, and its routed net reached 187 ps of clock slew at TT. On R4's tree 45 of 440 leaf nets spanned more than the 40 um cluster diameter or had their buffer more than 25 um from their flops, among them a fill-port leaf of 103 um along the south edge and the merge leaves of banks 3, 4 and 5.
- The placer puts a clock gate beside the logic of its enable. The fill buffer's two gates sat in the south-west corner, with 264 flops each along the whole south edge, and 36 gates in all had flops spread over more than 60 um. The gated branch then starts with one long net that the tree builder estimates on M5. On global routes the first R5 attempt read 87 ps of wire and 260 ps of slew on the fill buffer's branch, which clocked the fill buffer 150 ps late::

      clkbuf_0_u_fill_buffer.buffer_clk/Y (BUFx16f)   47.4 fF   slew  19.9
      clkbuf_1_0__f_u_fill_buffer.buffer_clk/A                  slew 260.5   wire 87.0 ps
      u_fill_buffer.buffer_reg[1]/CLK                                        arrival 429.0 ps (mean 272)
      ...
      u_writeback.gen_merge[1].data_low[1]/D                    slack -116.2 ps (SS, after repair on global routes)

  In R3 the same branch arrived 76 ps after the mean once routed, and this is where its port skew and the fill hold misses came from.

Fixes
-----

- Gate copies (``copy_wide_gates``, before the tree): a gate whose flops span more than 60 um gets one copy per group of flops, each at its group's centroid with the same clock, enable and test enable, so the long wires move into the balanced ungated tree. 36 gates got 52 copies.
- Leaf split (``split_long_leaves``, after the tree): a leaf whose flops straddle the macro row or span more than 40 um is split by two-means, the new group gets a copy of the leaf buffer from the same net, and a leaf buffer more than 10 um from its flops' centroid moves there. After the gate copies, 5 leaves were split and 28 buffers moved, and no leaf net spans more than 40 um or has its buffer more than 25 um away.
- The route stage reads the SDC again once the global routes exist, so the port budgets count from the same reference registers as in sign-off. R3 read them on placement parasitics, judged port hold met at +0.5 ps there, and missed it by 39 ps at FF after routing.
- ``make signoff`` repeats the ECO round up to three times. A round on a clean database ends at its timing check.

Routing
-------

R5's tree stage ended at +49.0 ps setup at SS and +21.9 ps and +9.7 ps hold at SS and FF, with 36 gates copied into 52 more, 1,433 tree cells (most of them delay buffers of the leaf balance) and 958 hold buffers. Global routing read −58.4 ps setup and −23.2 ps hold at FF, against −46.6 ps and −65.0 ps in the attempt without gate copies. Repair on global routes left +27.6 ps setup and +30.4 ps and +7.7 ps hold with 88 hold buffers, and detailed routing converged to 0 markers in 7 iterations (15,472, 2,924, 2,297, 65, 4, 4, 0) in about 95 minutes at 8 threads. The flow read +23.0 ps setup at SS after extraction, and +28.7 ps and +4.8 ps hold at SS and FF.

Sign-off before the ECO round
-----------------------------

Sign-off's timing, clock, structure and equivalence groups on the routed database (``--only structure,slack,clocks,electrical,equiv`` from a scratch configuration that names those files):

- slack passes in both modes at every corner: +23.0 ps setup at SS, +4.8 ps hold at FF,
- clocks pass: port skew 46.0 ps at SS (58.8 ps allowed), clock slew 59.2 ps at TT (60 ps allowed), at ``u_writeback.gen_merge[2].data_high[8]``,
- structure passes, with no second driver and no undriven pin, and equiv passes,
- electrical fails on 58 slew pins at SS, worst 0.867 ns at ``u_writeback._3362_/A2`` on ``fill_word[126]``, and on one load of 49.5 fF against 46.08 fF at ``u_fill_buffer._2947_/Y``, the ``AO21x1`` that drives that net. The fill words run from the fill buffer along the south edge to the merge multiplexers beside the macros, and no slew repair runs between the tree and the ECO round.

ECO rounds
----------

The first round (``make eco``) read the routed database with its SPEF, found 58 slew limits, one load limit and 4 setup endpoints of the shift paths (``scan_en`` free), and repaired them: 19 cells resized and 7 buffers for slew, 4 cells swapped in threshold voltage and 9 hold buffers, 39 cells in all. It rerouted 96 nets, 12 of them because their kept wires ended on a tile edge on their own pin, and detailed routing converged from 694 markers after its first iteration to 0 in 42 minutes at 8 threads. The flow then read +22.3 ps setup at SS and +28.6 ps and +4.7 ps hold at SS and FF.

Sign-off after the first round (``signoff run`` from a scratch configuration that names copies of the final files, ``-j 6``, 25 minutes): every group passed except electrical, with 8 slew pins at SS (worst 0.343 ns at ``u_writeback._3181_/A2``, limit 0.32 ns, TT and FF met), the ``rtl`` tool row, the record of figures, and pending rows of R3 under which nothing failed any more, which were then taken out. Setup +22.3 ps at SS, hold +4.7 ps at FF, port skew 45.6 ps, clock slew 57.9 ps at TT.

The second round found 8 slew limits in the flow's own check, resized one cell and rerouted 9 nets. Detailed routing again opened the whole die and took 35 minutes (60, 53, ..., 1, 0 markers). The flow then read +23.3 ps setup at SS and +28.1 ps and +8.1 ps hold at SS and FF.
The same 8 pins remain: they are fill words (``fill_word[186]``, ``fill_word[154]`` and others), each driven by an ``AO21x1`` in the fill buffer over a long wire to two merge multiplexers, and the round's ``repair_design`` does not buffer them. A third round would change nothing, so these need a driver sized or a buffer placed by a scripted edit on the routed database.

Sign-off
--------

``signoff run signoff/leman_fpu.toml --record -j 11`` on the database after both ECO rounds, with the views of the same database committed (20 minutes)::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 8 pins over; worst u_writeback._3181_/A2 0.3426 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    PASS  clocks       port skew 46.6 ps at SS, clock slew 57.9 ps at TT
    OPEN  rtl          518 of 5192 registers' next states differ from the RTL (the 'tool:' row)
    figures: setup_slack_ns=0.023263 hold_slack_ns=0.008112 ...
    SIGNOFF OPEN leman_fpu (not signed off): 27 passed; open: rtl, electrical

Setup is +23.3 ps at SS (``u_sequencer.gen_operand_copy[2].k_copy`` to the lane's ``e0_special[0]``), +160.9 ps at TT and +224.6 ps at FF. Hold is +28.1 ps at SS, +16.2 ps at TT and +8.1 ps at FF, in both modes. Static drop is 1.80% on VDD and 1.69% on VSS, and drc, lvs, gatesim, bench, coverage and mutants pass. An earlier start of this run was stopped after its ``rebuilt`` group had compared the views of R3, and was started again once ``make views-update`` had committed R5's.

Burn-down
---------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - class
     - R3 after one ECO round
     - R5 before its ECO rounds
     - R5 after two ECO rounds
   * - setup, SS
     - −1.6 ps, 1 endpoint
     - +23.0 ps
     - +23.3 ps
   * - hold
     - −17.3 ps at FF, 37 endpoints
     - +4.8 ps at FF
     - +8.1 ps at FF, +16.2 ps at TT
   * - clock slew at TT
     - 187.4 ps, 27 pins
     - 59.2 ps, met
     - 57.9 ps, met
   * - port skew at SS
     - 39.5 ps
     - 46.0 ps
     - 46.6 ps, met
   * - electrical
     - 28 slew pins at SS
     - 58 slew pins at SS, 1 load
     - 8 slew pins at SS, load met
   * - structure
     - 8 nets with two drivers, 8 undriven pins
     - passes
     - passes
   * - rtl
     - 518 registers (tool)
     - not run
     - the same 518 (tool)
   * - hold buffers
     - 775 after the tree
     - 958 after the tree, 1,094 routed
     - 1,103
   * - cells, utilization
     - 44,474, 62.9%
     - 43,703, 62.3%
     - 43,720, 62.3%

Power
-----

On the routed database after both ECO rounds, with its SPEF and the testbench's activity at TT (``make power``, 1,054 s at 4 threads): full load 17.649 mW, idle 1.727 mW (9.8%), partial load 10.305 mW (58.4%), upper half 56.3%, alternate 60.0%. Both ratios meet their limits, partial load by 1.6 points where R3 had 0.2. The same analysis on the database after the first round gave the same figures to the last digit but one (partial load 10.305 mW, idle 1.727 mW).

Views and metrics
-----------------

``make views`` on the final database took 16 minutes at 4 threads, and ``make views-update`` committed the text views, so sign-off's ``rebuilt`` group passes. ``make views-check`` passes at every corner::

    Model leman_fpu_SS.lib against the block at SS, tolerance 5 ps
    check                   count     block ps     model ps    diff ps  largest at
    output setup slack        331       301.81       299.02      -2.98  scan_out[1]
    input setup slack         377        72.48        77.37      +4.94  rdout_ready
    input hold slack          377        60.21        57.36      -2.85  scan_in[0]
    clk_core latency early      1       182.25       187.21      +4.97  -
    clk_core latency late       1       335.91       339.04      +3.13  -

The differences at TT and FF are smaller (3.70 and 3.29 ps at most). ``make metrics``: utilization 55.3% at the floorplan and 62.3% routed, SLVT 0.6% (263 cells), clock skew 73.2 ps and insertion 270.5 ps at SS (the project's limit 275 ps), macro lead 58.1, 71.7, 63.3 and 43.6 ps per pair at FF against 50 ± 6 ps. Cells per unit: lane 20,097, collectors, crossbar and arbiter 6,683, writeback, control and APB 11,039, unassigned buffers 5,901.

Scan
----

The shift simulation (``tests/scan/run_scan_sim.py`` on the routed database before the ECO rounds, chains from ``6_cts_scan.txt``) passed: 8 chains of 728, 733, 721, 729, 723, 738, 716 and 88 flops, 5,176 flops, 802 shifts, no mismatch.

What was not run
----------------

- R4 was stopped in detailed routing and never judged by sign-off, because its tree repeated R3's leaf geometry.
- The ECO round does not fix the last 8 slew pins, and no hand edit was made.
- The tree stage's gate copies and leaf balance add about 570 clock cells over R4's tree, most of them delay buffers of the balance. Their power is in the figures above, and a cheaper balance has not been tried.
