Crossings judged on legal positions, macro lead aimed per pair (R8, stopped after routing)
==========================================================================================

.. image:: R8_route.png
   :width: 600

R8 after detailed routing. The run was stopped there and has no final stage, ECO round or sign-off.

R8 took R5's placed database (RTL of commit e180c85, the same stages 1 to 4 as R7) through a tree stage with two changes to R7's, and through routing at 8 threads. It was the third attempt at the plan's 30 ps of skew and 50 ± 6 ps of macro lead, after the gate copies of R5 and the crossing split of R7. Neither change is in the flow: the tree stage of this repository is R7's.

Changes and why
---------------

Both came from R7's routed database, read with tests/analysis/clock_skew (``clock_arrivals.tcl`` at the tree stage and after routing, then ``tail.py`` and ``decompose.py``):

- Crossings judged on legal positions. On R7, 35 flops ended 10 to 16 ps later than the tree had timed them, behind two nets. One was the branch below ``u_writeback.gen_merge[3]``'s high gate: the clock tree builder had put one of its buffers over a macro, legalization moved it to the macro's west side, and the split, which ran before legalization, never saw the crossing. The net was routed at 109 um, mostly on M7, against about 32 um on the estimate (25 flops, +10.5 ps). R8 legalizes the tree before the split.
- Macro lead per pair. R7's tree aimed every pair at 40 ps, and routing moved the leads by +3.5, +9.0, +5.1 and −6.3 ps. R8 aimed the pairs at 47.5, 41, 45 and 56 ps on the estimate, so that the same shifts would give about 50 ps.

The other R7 net, the ungated leaf ``clknet_1_0__leaf_clk_core_regs`` (10 flops, +15.6 ps), was routed from north of the macro row at x = 41 um up to y = 60 um and east along M4 with M3 jogs to a macro channel, 148 um against about 115 um on the estimate. Neither change touches it.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R7
     - R8
   * - clock nets split, copies added
     - 27, 35
     - 28, 37
   * - skew on the tree's estimate, SS / FF
     - 23.7 / 26.9 ps
     - 22.5 / 25.8 ps
   * - macro lead on the tree's estimate at FF, pairs 0 to 3
     - 39.0, 46.9, 42.5, 39.3 ps
     - 45.6, 47.1, 43.6, 50.0 ps
   * - setup at SS after the tree
     - +49.8 ps
     - +50.5 ps
   * - global routes after repair, setup SS / hold FF
     - −6.0 / +6.9 ps
     - +5.1 / +6.0 ps
   * - detailed routing
     - 7 iterations to 0 markers, 87 min
     - 8 iterations to 0 markers (16,077, 3,182, 2,868, 55, 8, 7, 7, 0), about 108 min beside other runs
   * - hold buffers after routing
     - 978
     - 1,268
   * - routed setup SS / hold FF
     - +7.5 / +4.5 ps
     - −3.7 / +4.4 ps
   * - routed skew at SS (flow's clock report)
     - 42.9 ps
     - 47.8 ps
   * - mean flop latency at SS, routed
     - 272.5 ps
     - 278.8 ps
   * - macro lead at FF, routed, pairs 0 to 3 (mean of the four pins)
     - 42.5, 55.9, 47.6, 33.0 ps
     - 61.7, 68.1, 52.8, 51.8 ps

For pair 3 no tap within the 90 um reach was early enough for 56 ps, and the tap search took the root buffer again (50.0 ps on the estimate).

Reading
-------

The split of ``gen_merge[3]``'s branch worked, but routed skew grew from 42.9 to 47.8 ps. ``tail.py`` on R8 puts the late tail behind five nets: the root net ``clknet_0_clk_core`` (+8.4 ps for 1,093 flops), two nets driven by copies that the split made, ``clock_side_net_4`` (65 flops, +16 to +19 ps) and ``clock_side_net_2`` (18 flops, +9 to +20 ps), the same ungated leaf as on R7 (10 flops, +13.3 ps) and one leaf. With those five stages at their tree-stage delay the routed spread would be 27.7 ps. Both of those nets feed clock gates on both sides of a macro: a split that copies a buffer below a clock gate also copies the gate, places it beside its group and feeds it from the original gate's clock net, so that net now crosses the macro one level higher in the tree. ``clock_side_net_2`` gained such a gate copy from the new split of ``gen_merge[3]``'s branch. The two nets were routed at 111 and 124 um, against 53 and 51 um of half-perimeter, mostly on M5. The mean flop latency rose by 6.3 ps, and with it the lead of every pair; routing moved the four leads by +16.1, +21.0, +9.2 and +1.8 ps, so the per-pair aims, which assumed R7's shifts, were 4 to 13 ps off.

The class has had three attempts (R5, R7, R8). The best figures are R7's: 43.6 ps of skew and leads of 42.2, 56.4, 47.3 and 32.3 ps on its final database. What limits them is that the tree stage times its nets on placement Steiner estimates, while the router takes a few clock nets round the macro row or round congestion north of it at 1.3 to 3.4 times that length. Judging the split again after it has run would catch the crossings that its own gate copies make, but each pass moves the crossing one level up, towards the trunk. A fix would have to time the tree on routed or globally routed clock nets and balance again, within 275 ps of insertion delay, of which R7 uses 273.1 ps. Neither was tried.

Files: the tree stage changes were two edits of flow/leman_fpu/clock.tcl (``detailed_placement`` before ``split_macro_crossings``, and ``cts_macro_tree_lead`` read per pair) and one of flow/leman_fpu/setup.tcl (``cts_macro_tree_lead {47.5 41 45 56}``), on top of R7's flow.
