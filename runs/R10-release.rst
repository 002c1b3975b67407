Release build (R10)
===================

.. image:: R10_final.png
   :width: 600

R10's final database, after its ECO rounds.

R10 is ``make signoff NUM_THREADS=8`` from an empty build folder, started at 23:09 on commit 86d7832 (the RTL change of runs/P3-alternate-mask.rst), in one make invocation with nothing else run in build/flow. Commit 6173275, which changes only documents and tests/power/breakdown.py, was checked out while it ran, and its build record names that commit with no changed file; no commit after 86d7832 changes an input of any stage. Its figures are the README's and release 1.1's. Short excerpts of its reports are in R10-excerpts.txt (runs/make_excerpts.sh).

What ran
--------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - step
     - finished
     - result
   * - synthesis, floorplan, scan, placement
     - 23:14 (5 minutes)
     - +54.1 ps setup at SS on ideal clocks
   * - clock tree
     - 23:18
     - +57.6 ps setup, +26.6 / +9.0 ps hold at SS / FF, 980 hold cells, 16 placed over 10 um from their loads and 9 still over after the move to their loads
   * - route stage: global route, two repair passes, detailed route
     - 00:02 (44 minutes)
     - +31.9 ps setup after both passes (133 hold cells, 33 placed over 10 um from their loads and none after the move); −3.6 ps routed, 0 router markers
   * - finish stage and three ECO rounds
     - 00:52
     - round 1: setup at SS and 154 slew limits, 83 cells, 181 nets rerouted; round 2: 3 slew limits, 1 cell, 13 nets; round 3: nothing to do; +27.7 ps setup, +30.7 / +8.0 ps hold
   * - check_built, views, build record
     - 01:01
     - every stage built by this make; views written
   * - sign-off run of ``make signoff``
     - 01:08 (6 minutes)
     - SIGNOFF FAIL: ``rebuilt`` (views differed from those committed from R9) and ``record`` (wire length and excepted endpoints against R9's record); 28 groups pass
   * - ``make views-update``, commit 12550f5, ``signoff run --record -j 8``
     - 01:19 (10 minutes)
     - SIGNOFF PASS, 29 groups pass, record not applicable

The failing groups of the first sign-off run are the expected ones for a new database: its views and figures are compared with the previous release's until they are committed and recorded. The release run, ``signoff run signoff/leman_fpu.toml --release -j 8`` on commit 06b455e (after 12550f5 only the sign-off record, the pending rows, run records and documents changed), ended in SIGNOFF PASS with 30 groups passing; R10-excerpts.txt lists each group's verdict.

Repeat
------

Trial P3 (runs/P3-alternate-mask.rst) ran ``make place`` and ``make cts`` of the same commit in a separate build folder before R10 started. R10's ``1_synth.v`` and ``6_cts.odb`` equal P3's byte for byte. After the release, in a clean clone of 3bffd65 with an empty build folder, ``make route NUM_THREADS=8`` gave R10's ``1_synth.v``, ``4_place.odb``, ``6_cts.odb`` and ``7_route.odb`` byte for byte, with equal stamps (the SPEF differs only in its date line); it ran from 01:35 to 02:46. The finish stage, the ECO rounds and the views were not built a second time.

Power
-----

``make power`` on R10's final database (the bench's own workloads, TT, the final SPEF):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - run
     - R10 mW
     - R10 ratio
     - R9 mW
     - R9 ratio
   * - full load (``workload``)
     - 17.638
     - 100%
     - 17.518
     - 100%
   * - alternate masks (``partial_alt``)
     - 10.233
     - 58.0%
     - 10.592
     - 60.5%
   * - random half masks (``partial``)
     - 10.143
     - 57.5%
     - 10.304
     - 58.8%
   * - upper half (``partial_upper``)
     - 9.998
     - 56.7%
     - 9.947
     - 56.8%
   * - idle
     - 1.859
     - 10.5%
     - 1.860
     - 10.6%

The alternate masks' own power fell by 0.359 mW, full load rose by 0.120 mW (0.7%), and every half mask is within 60%, the alternate one with 2.0 points to spare. The clock-tree estimate of P3 (58.0%) equalled the final ratio. By unit (R10-power-breakdown.txt), the gap between the alternate and upper-half masks is 0.236 mW: the bank arbiter 0.139 mW (the rows that are read), the lane 0.055, the clock tree and gates 0.055 and the writeback 0.034, with the crossbar and the collectors equal at both masks. Against R9's final database, full load rose most in the lane (9.622 against 9.412 mW) and the crossbar (0.491 against 0.435 mW, with its 48 added select flops), and fell in the writeback (1.049 against 1.217 mW). The bench gives one SIMD16 instruction per 16 cycles (``bench_simd16_interval_cycles`` = 16).

Clock tree after routing
------------------------

``make metrics`` fails on R10 for the clock skew (73.0 ps at SS, plan 30 ps), the insertion delay (289.9 ps mean, the project's limit 275 ps) and the macro clock lead of pairs 0 and 2 (43.8 and 61.3 ps at FF, plan 50 ± 6 ps). On the tree stage's estimate the skew was 26.3 ps and the mean insertion 284.0 ps (R9: 30.4 and 270.2 ps). tests/analysis/clock_skew/clock_arrivals.tcl on the final database and its SPEF shows where the spread comes from:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - registers (count)
     - R10 mean / max ps
     - R9 mean / max ps
     - change of max
   * - read-out buffer rows (512)
     - 301.7 / 340.7
     - 268.6 / 285.0
     - +55.7
   * - writeback merge registers (584)
     - 294.7 / 335.4
     - 261.1 / 282.8
     - +52.6
   * - collector halves (768)
     - 293.7 / 313.2
     - not among R9's latest
     -
   * - lane (1,151 named flops)
     - 295.6 / 307.4
     - not among R9's latest
     -

The latest flops are read-out rows 2 and 6. Their clock gate (``u_rdout_buffer.gen_row[6].u_gate.u_icg``) sits at x = 88.9 um, about 30 um west of the tree leaf that feeds it (x = 118.9 um), and its input slew is 111 ps at SS; the gated net then runs through a balancing ``BUFx2`` to a leaf buffer for flops at x = 63 to 92 um. In R9 the same gate sat beside its flops at x = 18.5 um. The tree stage balanced these branches on placement estimates, and the routed nets came out longer. The same script in its estimate mode on R10's tree database (M5 wire RC on placement Steiner trees, as the tree stage times it) puts the branch's 49 ps in these places:

- up to the leaf buffer's output, 178.0 ps estimated and 196.1 ps routed (+18 ps), most of it on the net into ``delaybuf_4_clk_core`` (input slew 37.5 ps estimated, 58.0 ps routed);
- the net from the leaf to the clock gate, 8.4 ps estimated and 32.0 ps routed, with the gate's input slew 41.0 ps estimated and 111.1 ps routed, which also slows the gate itself (+4 ps);
- the gated branch below it, +3 ps. Setup and hold pass at every corner on this tree, and sign-off's port skew (37.2 ps at SS against 58.8 ps) and clock slew (30.5 ps at TT against 60 ps) pass. The rows of signoff/pending carry these figures; balancing on routed clock nets, and holding each clock gate within reach of its leaf, were not tried.

Other figures
-------------

- Sign-off (``--record``): setup +27.7 / +141.4 / +198.0 ps and hold +30.7 / +17.5 / +8.0 ps at SS / TT / FF in both modes; the worst setup path at SS runs from ``u_sequencer.sequence_round_b[1]`` into ``u_bank_arbiter.bank_read_enable[6]``, and the worst hold at FF from ``u_dispatch_queue.gen_entry[2].entry[43]`` into a lane flop's scan input. Worst slew 312.7 ps at SS against 320 ps. IR drop 1.80% on VDD and 1.69% on VSS. 0 router markers, DRC and LVS pass. Wire 422,149 um (R9 399,102 um), cell area 6,295.9 um2 (R9 6,270.6 um2), 43,351 placed cells.
- ``make metrics``: utilization 55.2% at floorplan and 62.3% final, SLVT 0.6% (279 cells), cells per unit lane 20,132, collectors, crossbar and arbiter 6,819, writeback, control and APB 10,245, unassigned buffers 6,155.
- Scan shift simulation on the final database: 8 chains, 5,224 flops, 809 shifts, pass.
- ``make views-check``: the models pass at SS, TT and FF, largest compared difference 1.96 ps (output setup at SS).
