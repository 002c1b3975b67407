Trial C9: the delay buffers above the latest flops removed
==========================================================

C9 tests the cause that R13-build.rst gives for release 1.2's clock skew. On a copy of R13's final database (``6_final.odb`` and ``6_final.spef`` of release 1.2, commit 4d667b9), tests/analysis/clock_skew/remove_delay_trial.tcl removed the three delay buffers that the global route stage had put above the four latest ``clk_core`` flops (``route_delay6170``, ``route_delay6173``, ``route_delay6194``, each a BUFx2 driving one leaf buffer), joined each buffer's load to its input net, and routed again incrementally the two nets that took the loads (``route_delay6170`` and ``route_delay6173`` sat on one net) with the 11 kept nets that end on a pin at a router tile edge, 13 nets in all, at 8 threads, from about 19:52 to 20:11 on 2026-12-22. The router ended with 0 violations, and the script extracted the result. ``tests/metrics/metrics.tcl`` and tests/analysis/clock_skew/group_table.py then read it. It is a trial only: the flow was not changed, and nothing of C9 is in release 1.2's database or views. Sign-off was not run on it, and no fill was placed. The script stops on a name that is no instance, and on an instance that is not a buffer: it was seen to stop on ``clkbuf_0_clk_core_missing`` and on the hold cell ``hold6293`` (an HB4xp67).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - C9
     - R13 final (release 1.2)
   * - skew at SS (plan 30 ps)
     - 30.4 ps (259.5 to 289.9 ps)
     - 33.5 ps (259.4 to 292.9 ps)
   * - mean insertion at SS (limit 275 ps)
     - 274.3 ps
     - 274.3 ps
   * - macro leads at FF, pairs 0 to 3 (50 ± 6 ps)
     - 50.5, 47.8, 48.8, 54.8 ps
     - 51.3, 47.4, 48.6, 56.3 ps
   * - worst setup / hold at SS, functional mode (the script's own timing)
     - +38.7 / +25.5 ps
     - +38.5 / +25.5 ps (sign-off)
   * - worst setup / hold at FF
     - +249.5 / +6.8 ps
     - +249.8 / +6.8 ps (sign-off)

Without the three buffers the four flops moved to 285.9 ps and below, and the latest flops are now the writeback's stage 4 (289.9 ps), the writeback merge 2 high half and the fill buffer copy (289.5 ps): a plateau of several leaves, where R13 had four flops alone at its top. The earliest are still the dispatch queue's entry 0 leaves (259.5 ps), below two of the tree stage's ``clock_delay`` buffers. So the 3.1 ps that C9 gained is the whole of what these buffers cost, and the skew that is left, 0.4 ps over the plan, is set by the two plateaus.

Pair 3's lead came back within the plan (54.8 ps) without a change to its own feed: the root net ``clknet_0_clk_core`` was among the tile-edge nets routed again, and its wire into ``macro_clock_feed_3`` now reads 33.7 ps of arrival at FF, against 32.5 ps on R13's final extraction and 33.5 ps after R13's detailed route. The lead thus moves by about 1.5 ps with the root net's routing alone, which the global route stage's aim of 53 ± 4 ps does not allow for at pair 3.

What follows for a next tree: the global route stage should not add delay above a leaf group that is already among the latest, and its lead aim needs about 2 ps more room at the upper edge; the early dispatch queue leaves need 1 to 2 ps more delay. None of this was built or run through the flow.
