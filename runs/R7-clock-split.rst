Clock nets split at the macros (R7)
===================================

.. image:: R7_route.png
   :width: 600

R7 after detailed routing, before its ECO round.

R7 took R5's placed database (RTL of commit e180c85) through a tree stage that splits every clock net crossing a register-file macro, and through routing, at 8 threads. Its tree stage is the flow of commit 2606448, merged with the ECO step of commit fd16479 for the ECO round.

Cause and fix
-------------

On R5 the routed skew over the ``clk_core`` flops was 73.2 ps against 28.4 ps on the tree's estimate, and five tree nets with pins on both sides of a macro made the late tail, because the router takes them round the north edge of the macro row (runs/R6-eco-drivers.rst). The tree stage now splits every tree net (leaves, gate trunks, gated and ungated branches) whose pins below the row's north edge lie on both sides of a macro. The net is cut at the middle of each macro block it spans until no group spans one, and each group beyond the driver's own gets a copy of the driver at its centroid, fed from the same net. A copy fed from a clock gate gets a copy of the gate beside it, since an ``ICGx1`` on the long wire gave 100 to 120 ps of slew in a first trial. The balance then runs as before. On R5's placement the step split 27 nets and added 35 copies.

The macro taps now aim at 40 ps of lead on the tree's estimate, because routing added 9 to 10 ps to every pair without a detour on R5. The tap search reaches 90 um, so that pair 3 can take the root buffer (85 um away), and the feed buffer is a ``BUFx12``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R5
     - R7
   * - skew on the tree's estimate, SS / FF
     - 28.4 / 31.8 ps
     - 23.7 / 26.9 ps
   * - setup at SS after the tree
     - +49.0 ps
     - +49.8 ps
   * - hold at SS / FF after the tree
     - +21.9 / +9.7 ps
     - +22.0 / +7.8 ps
   * - hold buffers at the tree
     - 958
     - 880
   * - global routes before repair, setup SS / hold FF
     - −58.4 / −23.2 ps
     - −20.6 / +2.1 ps
   * - global routes after repair, setup SS / hold FF
     - +27.6 / +7.7 ps
     - −6.0 / +6.9 ps
   * - detailed routing
     - 7 iterations to 0 markers, about 95 min
     - 7 iterations to 0 markers (15,827, 3,061, 2,385, 80, 17, 17, 0), 87 min
   * - routed setup SS / hold FF
     - +23.0 / +4.8 ps
     - +7.5 / +4.5 ps
   * - routed skew at SS (``make metrics``)
     - 73.2 ps
     - 42.9 ps
   * - insertion delay at SS (limit 275 ps)
     - 270.5 ps
     - 272.5 ps
   * - macro lead at FF, pairs 0 to 3
     - 58.1, 71.7, 63.3, 43.6 ps
     - 42.5, 55.9, 47.6, 33.0 ps

The split took the routed skew from 73.2 to 42.9 ps, and the routed arrivals now lie between 254.3 and 297.2 ps (250.0 to 323.2 ps on R6, which has R5's tree). It does not reach the plan's 30 ps. Pairs 1 and 2 now meet the macro lead, but pairs 0 and 3 are 1.5 and 11 ps short of its lower bound: their leads grew less in routing than R5's pairs did, because the split removed the detours behind their driving flops. Setup after routing is 15.5 ps lower than R5's, and repair on global routes lost 34 ps in its incremental reroute (+32.5 ps read by the repair, −6.0 ps after the reroute).

ECO round
---------

One ECO round (``make eco``, flow of commit fd16479) read 62 slew limits on the routed database and no setup miss. ``repair_design`` resized 19 cells and added 10 buffers. The driver step then resized 3 inverters and buffered the far loads of three ``SDFHx1`` fill-buffer flops (the scan flop has no larger drive that the flow uses), and one hold buffer was added. 35 cells were changed, 90 nets rerouted, and detailed routing converged to 0 markers in four iterations (744, 117, 109, 0) in 50 minutes. The flow then read +7.9 ps setup at SS and +11.3 ps and +0.0 ps hold at SS and FF. A first attempt at this round was stopped after its driver step had buffered one flop again in each pass, since the buffered net kept its old extracted parasitics in the timer. The step now buffers a driver once a round (commit fd16479).

A second round (``make eco``, commit 8063a5e) read no violation at any corner and left the final files as they were.

First recorded sign-off
-----------------------

Views were written from that database (commit 45947a2), and the whole ``signoff run signoff/leman_fpu.toml --record -j 7`` on commit 45947a2 took 24.6 minutes beside another run and ended in SIGNOFF OPEN: 28 groups pass, and only the ``rtl`` check's 'tool:' row is open, as on R6. Hold passed at FF by +0.035 ps on the scan hop from ``u_fill_buffer.buffer_data[19]`` to ``u_rdout_buffer.rdout_data[40]/SI``, whose driver the first round had buffered for slew. The round had repaired hold with its 5 ps margin on its estimate of the rerouted nets, and the extracted wires left almost none; a later round only started on a violation, so it never saw that. ``make power`` gave idle 10.2% and partial load 58.6%, and ``make metrics`` skew 43.6 ps and leads 42.2, 56.4, 47.3 and 32.3 ps.

Second ECO round
----------------

From commit a05055c a hold slack under the round's own 5 ps margin also starts a round (flow/stages/9_eco.tcl, shown to start on this database before the round ran). The second round on R7 read +0.035 ps at FF, added one hold buffer, rerouted 11 nets and converged to 0 markers in six iterations (165, 57, 64, 8, 8, 0); the round took 61 minutes. The flow then read setup +8.6 ps at SS and hold +20.9 ps at SS and +5.5 ps at FF, and a third round found nothing to do. ``make signoff`` runs up to three rounds, as many as were run here.

Recorded sign-off
-----------------

Views were written again (commit bf1df11), and the model check passes at SS, TT and FF, largest difference 1.32 ps (output setup at SS). The whole ``signoff run signoff/leman_fpu.toml --record -j 10`` on commit bf1df11 ended in SIGNOFF OPEN: 28 groups pass, and only the ``rtl`` 'tool:' row is open, with the same 518 registers. Its figures are in runs/signoff.csv (commit 0ba688d).

.. list-table::
   :header-rows: 1

   * - figure
     - R6 (recorded on f575ddd)
     - R7, one round (45947a2)
     - R7, two rounds (bf1df11)
   * - setup SS / TT / FF
     - +21.9 / +163.1 / +225.7 ps
     - +9.3 / +129.8 / +196.9 ps
     - +8.8 / +130.4 / +196.1 ps
   * - hold SS / TT / FF
     - +28.6 / +16.4 / +4.9 ps
     - +11.3 / +3.4 / +0.035 ps
     - +20.9 / +12.7 / +5.5 ps
   * - port skew at SS (limit 58.8 ps)
     - 45.9 ps
     - 17.1 ps
     - 16.7 ps
   * - clock slew at TT (limit 60 ps)
     - 57.9 ps
     - 32.9 ps
     - 32.9 ps
   * - IR drop VDD / VSS
     - 1.80 / 1.69%
     - 1.80 / 1.69%
     - 1.80 / 1.69%
   * - cell area
     - 6,305.3 um2
     - 6,311.6 um2
     - 6,311.7 um2

The worst setup path is ``rdout_ready`` into the enable of a read-out port clock gate, at every corner. The worst hold path at SS and TT is now a scan hop from ``u_writeback.gen_merge[1].data_low[0]`` into the read-out buffer, and at FF the write data from ``u_writeback.gen_merge[7].data_high[11]`` into bank 7, the pair with the shortest macro lead.

``signoff run signoff/leman_fpu.toml --release -j 8`` on the same database and commit (e6bba6d, whose design, views and configuration are those of bf1df11) took 21.5 minutes and ended in ``SIGNOFF FAIL leman_fpu (not signed off): 29 passed; failed: rtl``. Under ``--release`` a pending row does not count, so the ``rtl`` tool row fails, with the same 518 registers, and every other group passes.

Project checks on the final database after the second round:

- ``make power`` (1,211 s at 4 threads): full load 17.774 mW in standard cells, idle 10.2% (limit 15%), partial load 58.6% (limit 60%), upper half 56.6%, alternate 60.3%.
- ``make metrics``: skew 43.7 ps at SS (limit 30 ps), insertion delay 273.4 ps (project limit 275 ps), port-register arrival 272.2 ps, macro lead 42.0, 56.9, 48.2 and 32.8 ps at FF (50 +- 6 ps: pair 2 meets it; pair 1 is 0.9 ps over, pairs 0 and 3 under), SLVT 0.6% (245 cells), 43,736 cells, utilization 55.3% at the floorplan and 62.4% now.
- ``tests/scan/run_scan_sim.py`` on the final database: 8 chains, 5,176 flops, 802 shifts, no mismatch.

Against R6, R7 trades setup margin for a tree that is better balanced where sign-off judges it: port skew fell from 45.9 to 16.7 ps and clock slew from 57.9 to 32.9 ps, and the plan's skew from 73.1 to 43.7 ps. Hold at FF has about the same margin (+5.5 against +4.9 ps), and partial-load power is 0.2 points higher and 1.4 points under its limit.

.. image:: R7_final.png
   :width: 600

R7's final database after its ECO rounds.
