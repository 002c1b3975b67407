Release 1.2 build (R13)
=======================

.. image:: R13_final.png
   :width: 600

R13's final database, after its ECO rounds (flow/picture.py on ``6_final.def``).

R13 is ``make signoff`` (8 threads, ``NUM_THREADS`` at its default) from an empty build folder on a machine that had none of the earlier build folders, started at 15:55 on 2026-12-22 on commit be80118. No commit after 97ac7c5 changes an input of any stage, so it builds the tree of R11 (R11-build.rst), with the finish stage's repairs of 5adf0cd and fc856c0 in place from the start. Its build record names commit 6fa0372 (which adds only tests/analysis/clock_skew/group_table.py) with no changed file. That commit's message, and that of 8b1bb16 (its views), call this run R12; it was renamed R13 to keep it apart from the earlier R12 (R12-build.rst), whose build folder was lost before its detailed routing ended. R13's figures are release 1.2's, and release 1.2 is commit 4d667b9. Short excerpts of its reports are in R13-excerpts.txt (runs/make_excerpts.sh).

What ran
--------

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - step
     - finished
     - result
   * - synthesis, floorplan, scan, placement
     - 16:02
     -
   * - clock tree
     - 16:06
     - 140 clock gates, 0 past their reach; +49.9 ps setup at SS, +26.1 / +9.7 ps hold at SS / FF; 1,001 hold cells
   * - global route stage
     - 16:14
     - +30.8 ps setup at SS, +30.5 / +6.2 ps hold at SS / FF after its two repair passes (277 hold cells)
   * - detailed route
     - 17:20
     - +38.9 ps setup at SS, +25.6 / +3.0 ps hold at SS / FF, 1 router marker
   * - finish stage
     - 17:47
     - the route balance's delay buffers legalized and their nets routed again: 0 router violations; +38.9 ps setup, +6.8 ps hold at FF. The router's checker, run again after fill, reports 663 markers (442 end-of-line keep-out, 99 spacing, 54 corner spacing, 52 end-of-line spacing, 16 width), which the stage leaves to sign-off's DRC as its comment says; sign-off's DRC passes
   * - three ECO rounds
     - 18:30
     - round 2 read −2.6 ps of hold at FF and repaired it with 1 cell and 13 rerouted nets; round 3 found nothing to do. Each round writes the same log, so round 1's log was overwritten and its repairs are not on record. Final: +38.5 ps setup at SS, +6.8 ps hold at FF
   * - check_built, views, build record
     - 18:37
     - every stage built by this make; views written
   * - sign-off run of ``make signoff``
     - 18:45
     - SIGNOFF FAIL on ``rebuilt`` alone (views differ from those committed from R10); 29 groups pass, ``record`` among them
   * - ``make views-update``, commit 8b1bb16, ``signoff run --record -j 8``
     - 19:00
     - SIGNOFF PASS, 29 groups pass, record not applicable (figures written to runs/signoff.csv, commit 10f519d)
   * - release documents, commit 4d667b9, ``signoff run --release -j 8``
     - 19:45
     - SIGNOFF PASS, 30 groups pass; frozen, antenna, levels and faults not applicable

While R13's detailed route ran, ``.ci/run`` passed from a clean clone of be80118 beside the project's checkout (``NUM_THREADS=4``, an empty HOME, no environment but ``PATH``) in 499 s, with ``lock`` passing 3 of 3.

Clock figures
-------------

``tests/metrics/metrics.tcl`` on the global route stage's database and parasitics, on the detailed route stage's database and extraction, and ``make metrics`` on the final database:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - R13 global routes
     - R13 detailed routes
     - R13 final (release 1.2)
     - R10 final (release 1.1)
   * - skew at SS (plan 30 ps)
     - 25.8 ps
     - 34.0 ps
     - 33.5 ps
     - 73.0 ps
   * - mean insertion at SS (limit 275 ps)
     - 291.0 ps
     - 274.5 ps
     - 274.3 ps
     - 289.9 ps
   * - macro leads at FF, pairs 0 to 3 (50 ± 6 ps)
     - 52.9, 49.2, 50.4, 55.8 ps
     - 51.8, 47.8, 48.9, 55.1 ps
     - 51.3, 47.4, 48.6, 56.3 ps
     - 43.8, 48.0, 61.3, 51.1 ps

The global and detailed route figures equal R11's to the tenth of a picosecond. On the final database the insertion delay is within the project's 275 ps, pairs 0 to 2 are within 50 ± 6 ps, and pair 3 is 0.3 ps over; the skew is 3.5 ps over the plan's 30 ps. Both stay as rows of signoff/pending.

Clock arrival by register group
-------------------------------

tests/analysis/clock_skew/clock_arrivals.tcl on the final database and its SPEF, grouped by tests/analysis/clock_skew/group_table.py (ps from the ``clk_core`` pin; R10's figures from R10-release.rst, which listed only its latest groups):

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - registers
     - count
     - R13 mean / least / largest at SS
     - R10 mean / largest at SS
   * - read-out buffer rows
     - 512
     - 276.2 / 264.6 / 282.7
     - 301.7 / 340.7
   * - read-out data register
     - 326
     - 275.9 / 262.5 / 292.9
     -
   * - writeback merge registers
     - 584
     - 275.9 / 262.5 / 291.7
     - 294.7 / 335.4
   * - writeback slot pipeline and other
     - 143
     - 269.8 / 260.7 / 289.8
     -
   * - collector halves
     - 768
     - 276.4 / 267.9 / 285.4
     - 293.7 / 313.2
   * - collector other
     - 24
     - 267.9 / 266.5 / 269.5
     -
   * - lane
     - 1,151
     - 275.4 / 267.0 / 289.1
     - 295.6 / 307.4
   * - fill buffer
     - 542
     - 276.9 / 265.5 / 289.4
     -
   * - dispatch queue
     - 279
     - 266.8 / 259.4 / 279.4
     -
   * - crossbar and bank arbiter
     - 279
     - 265.6 / 260.8 / 276.7
     -
   * - sequencer, scoreboard, completion, port dispatch
     - 441
     - 271.4 / 261.8 / 279.9
     -
   * - APB core side and reset synchronizers
     - 86
     - 270.8 / 263.8 / 279.7
     -
   * - other (``core_busy``)
     - 1
     - 267.6
     -
   * - all ``clk_core`` flops
     - 5,136
     - 274.3 / 259.4 / 292.9
     - 289.9 / 340.7
   * - register-file macro clock pins
     - 16
     - 204.9 / 199.4 / 210.3
     -

R10's late read-out rows (340.7 ps) are gone: no group ends past 293 ps. The spread comes from four flops at its top and a plateau of early leaves at its bottom:

- The four latest flops, read-out data bits 230 and 233 (292.9 ps) and writeback merge 5 low bits 1 and 3 (291.6 and 291.7 ps), each sit below one of the global route stage's own delay buffers (``route_delay6194``, ``route_delay6170``, ``route_delay6173``, BUFx2, about 22 ps each) on a leaf of one or two flops. On the global routes they were already among the latest (302.8 to 306.5 ps, where the latest flop read 306.5 ps).
- Without those four flops the spread is 30.3 ps, from the dispatch queue's entry 0 (259.4 ps, below two of the tree stage's ``clock_delay`` buffers) to the writeback's stage 4 (289.8 ps).
- From global to detailed routes every flop came 8.8 to 24.7 ps earlier (16.7 ps on average), so the detailed routes spread the groups by up to 16 ps more than the global routes showed.

Removing the three delay buffers, and lifting the early dispatch queue leaves, were not tried in this build. group_table.py stops rather than print when a sink has no latency; it was seen to stop on a copy of the global-route arrivals with one macro pin's latency blanked.

Macro lead of pair 3
--------------------

Banks 6 and 7 are fed through ``macro_clock_feed_3``, ``route_delay6185`` and ``macro_clock_buffer_3``. The global route stage aims every lead at 53 ± 4 ps at FF, and accepted pair 3 at 55.8 ps. Detailed routing read 55.1 ps. After the ECO rounds the wire from the root buffer to ``macro_clock_feed_3`` reads 1.3 ps less delay at FF (arrival at the feed's input 33.5 ps on the detailed route stage's extraction, 32.5 ps on the final one), so the macros are clocked earlier and the lead is 56.3 ps. A narrower aim was not tried.

Timing, power and the other figures against release 1.1
-------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - figure
     - R13 (release 1.2)
     - R10 (release 1.1)
   * - setup at SS / TT / FF, functional mode
     - +38.5 / +194.4 / +249.8 ps
     - +27.7 / +141.4 / +198.0 ps
   * - setup at SS / TT / FF, shift mode
     - +992.1 / +1,048.8 / +1,083.0 ps
     - not listed in R10's record
   * - hold at SS / TT / FF, both modes
     - +25.5 / +16.2 / +6.8 ps
     - +30.7 / +17.5 / +8.0 ps
   * - port skew ``clk_core`` at SS / FF (limit 58.8 ps)
     - 18.7 / 13.6 ps
     - 37.2 / 32.7 ps
   * - clock slew at TT (limit 60 ps)
     - 28.2 ps
     - 30.5 ps
   * - worst slew at SS (limit 320 ps)
     - 313.2 ps
     - 312.7 ps
   * - full load (``make power``, TT)
     - 17.662 mW (+0.14%)
     - 17.638 mW
   * - random half masks, upper half, alternate
     - 57.7%, 56.9%, 58.2% (1.8 points to spare)
     - 57.5%, 56.7%, 58.0%
   * - idle
     - 1.913 mW, 10.8%
     - 1.859 mW, 10.5%
   * - static IR drop VDD / VSS
     - 1.80% / 1.69%
     - 1.80% / 1.69%
   * - DRC, LVS
     - pass, pass
     - pass, pass
   * - outline
     - 146.988 x 97.740 um (unchanged)
     - 146.988 x 97.740 um
   * - final cells, cell area, utilization
     - 43,582, 6,321.9 um2, 62.45%
     - 43,351, 6,295.9 um2, 62.3%
   * - wire length
     - 417,797 um
     - 422,149 um
   * - SLVT share
     - 0.7% (289 cells)
     - 0.6% (279 cells)
   * - scan shift simulation
     - 8 chains, 5,224 flops, 809 shifts, pass
     - the same
   * - views model check, largest difference
     - 2.33 ps (output setup at SS)
     - 1.96 ps

Setup and hold pass at SS, TT and FF in both modes. The worst setup path at SS runs from ``u_dispatch_queue.read_pointer[0]`` into a scoreboard bit, and the worst hold at every corner from ``u_writeback.gen_stage[3].payload[0]`` into ``u_writeback.ahead[0]``: hold at FF has 1.2 ps less margin than in release 1.1. The tree and its balance cost 231 cells (+0.4% of cell area) against R10, and idle power rose by 0.054 mW, within the statement's 15%. The sign-off figures are from ``--record`` (build/signoff_record), the power figures from ``make power``, the cell figures from ``make metrics``, all on the same final database; the scan shift simulation ran with tests/scan/run_scan_sim.py on ``6_final.odb``.
