ECO drivers and the routed clock skew (R6)
==========================================

R6 is R5's routed database before its ECO rounds (RTL of commit e180c85, flow of commit b8f6443 up to the final stage), taken through the ECO rounds of the flow of commit 24ac316. Everything before the ECO stage is R5's own result, since no stage input changed and the stages are stamped by content.

Slew on the fill words
----------------------

R5 ended with 8 slew pins at SS after two ECO rounds, worst 0.343 ns at ``u_writeback._3181_/A2`` against 0.32 ns. Each was a fill word driven by an ``AO21x1`` (or ``AO21x2``) in the fill buffer over about 33 um of wire to two merge multiplexers::

    u_fill_buffer._2407_/Y (AO21x1_ASAP7_75t_R)   21.0 fF   slew 332.7
    u_writeback._3181_/A2                                    slew 342.6   (limit 320, SS)

The round's ``repair_design`` judges a wire by its own estimate, so it saw these nets as met and left them, and a third round would have changed nothing. Resizing a cell keeps the extracted parasitics of its nets in the timer, so the ECO round now reads the slew and load limits on the extracted wires after ``repair_design``, and gives the driver of every pin still over a limit the next larger drive of its cell, or at the largest drive the next faster threshold voltage. A driver with neither gets a ``BUFx4`` beside it for its far loads. The limits are read again after each pass. On R5's final database, without routing, one pass of resizing took the four worst nets to 184 to 283 ps.

Results
-------

The first ECO round read 58 slew limits, one load limit and setup misses on 4 shift-path endpoints on R5's routed database. ``repair_design`` resized 19 cells and added 7 buffers. The new step then found 7 drivers still over a limit on the extracted wires and resized them (``AO21x1`` to ``AO21x2``, ``AO21x2`` from RVT to LVT, one inverter from x2 to x3), took ``u_fill_buffer._2947_`` on to SLVT in its second pass, and in its third pass gave that driver a ``BUFx4`` for its two far loads, after which no limit was missed::

    ECO: pass 1, u_fill_buffer._2407_/Y over its limit: u_fill_buffer._2407_ AO21x1_ASAP7_75t_R -> AO21x2_ASAP7_75t_R
    ECO: pass 2, u_fill_buffer._2947_/Y over its limit: u_fill_buffer._2947_ AO21x2_ASAP7_75t_L -> AO21x2_ASAP7_75t_SL
    ECO: u_fill_buffer._2947_ keeps 0 loads, a buffer takes 2
    ECO: no slew or capacitance miss on the extracted wires (pass 4)

``repair_timing`` then swapped 4 cells in threshold voltage and added 9 hold buffers. 44 cells were changed and 107 nets rerouted, and detailed routing converged from 656 markers to 0 in six iterations (656, 89, 75, 3, 3, 0), in 56 minutes at 8 threads with a CI run beside it. The second and third rounds read no violation and left the database as it was.

The whole sign-off run (``signoff run signoff/leman_fpu.toml --record -j 10`` on commit f575ddd, 17 minutes) ended in SIGNOFF OPEN with 28 groups passing and only the ``rtl`` check's 'tool:' row open. Electrical passes at every corner, so its pending row was removed before that run.

.. list-table::
   :header-rows: 1

   * - figure
     - R5 after two ECO rounds
     - R6
   * - slew pins over 0.32 ns at SS
     - 8, worst 0.343 ns
     - 0
   * - setup, SS / TT / FF
     - +23.3 / +160.9 / +224.6 ps
     - +21.9 / +163.1 / +225.7 ps
   * - hold, SS / TT / FF
     - +28.1 / +16.2 / +8.1 ps
     - +28.6 / +16.4 / +4.9 ps
   * - port skew at SS, clock slew at TT
     - 46.6 ps, 57.9 ps
     - 45.9 ps, 57.9 ps
   * - cells without taps and fill
     - 43,720
     - 43,720
   * - power, idle and partial load
     - 9.8%, 58.4%
     - 9.8%, 58.4%
   * - clock skew at SS (``make metrics``)
     - 73.2 ps
     - 73.1 ps
   * - macro lead at FF, pairs 0 to 3
     - 58.1, 71.7, 63.3, 43.6 ps
     - 55.8, 70.2, 62.3, 43.3 ps
   * - sign-off
     - OPEN, electrical and rtl open
     - OPEN, rtl open

Hold at FF is +4.9 ps (``u_completion.entries[24]`` to ``u_completion.cmpl_flags[0]``), as after R5's first round (+4.7 ps). R5's second round rerouted 9 more nets and read +8.1 ps. The views were written again from R6's final database. Their model check passed at SS, TT and FF, but with 4.98 ps of the 5 ps tolerance used (``clk_core`` early latency at SS). The scan shift simulation passes on R6's final database (8 chains, 5,176 flops, 802 shifts).

R6 was not built from a clean checkout in one ``make signoff``. Its stages up to the final database are R5's, and their stamps match this commit's inputs, so a clean build reaches the same database before the ECO rounds. The ECO rounds ran with ``make eco`` three times, as ``make signoff`` runs them.

Timing models: the clock port
-----------------------------

The model check's differences on the clock grew from FF (+3.3 ps) to SS (+4.98 ps), so they had a cause. The models were written from an SDC without driving cells, as the kit's tools need, and with each input's slew in their place, the clock ports included. The ``clk_core`` port net is resistive (7.85 fF of its 11 to 12 fF is wire), and an ideal edge at the port reaches the root buffer 5.3 ps later and slower (about 74 ps against 57 ps of slew) than the ``BUFx4`` of the SDC does. The models' clock tree paths were therefore 7.6 to 8.4 ps slow at SS, and the check's wrapper, which drives the model pin as one lump, took some of that back.

The clock ports now keep their driver when the model is written, and ``flow/views/model_clock.tcl`` measures that driver's delay into the model's pin in the check's wrapper and takes it out of every arc of the clock (23.6 ps rising on ``clk_core`` at SS, 1,918 tables of ``clk_core`` and 264 of ``clk_apb`` at each corner). The script stops on any table line that it can't parse and on a clock with no arc.

.. list-table::
   :header-rows: 1

   * - model check at SS, difference
     - before
     - after
   * - output setup slack
     - −3.00 ps
     - +1.21 ps
   * - input setup slack
     - +4.95 ps
     - −0.37 ps
   * - input hold slack
     - −2.86 ps
     - +0.95 ps
   * - ``clk_core`` latency early / late
     - +4.98 / +3.14 ps
     - 0.00 / 0.00 ps
   * - ``clk_apb`` latency early / late
     - +2.75 / +0.33 ps
     - 0.00 / 0.00 ps

TT and FF agree as closely (largest 1.14 and 1.01 ps). The check still fails on a wrong view: the SS model against the block at FF fails 7 of 7 checks. Output hold stays a printed note (+33.4 ps at SS), since the model keeps only the longest clock-to-output.

Clock skew after routing: cause
-------------------------------

R5's tree stage estimated 28.4 ps of skew over the 5,088 ``clk_core`` flops at SS, and the routed database reads 73.2 ps. R6 has the same tree. The arrivals of every sink were compared between the tree stage's database (placement estimate with the tree stage's M5 clock wire) and the final database with its SPEF, with the scripts in tests/analysis/clock_skew on R5's databases. The tree itself is the same in both, cell for cell, so the whole change comes from the wires.

.. list-table::
   :header-rows: 1

   * - database and parasitics
     - corner
     - earliest ps
     - mean ps
     - latest ps
     - spread ps
   * - tree stage, placement estimate
     - SS
     - 259.1
     - 271.5
     - 287.6
     - 28.4
   * - final, extracted
     - SS
     - 251.5
     - 270.5
     - 324.7
     - 73.2
   * - tree stage, placement estimate
     - FF
     - 150.9
     - 160.7
     - 182.7
     - 31.8
   * - final, extracted
     - FF
     - 150.8
     - 164.1
     - 216.3
     - 65.5

Most flops hardly move (median −2.0 ps, 80% within −6.2 and +3.0 ps). The spread comes from a tail of 112 flops more than 10 ps late, behind five tree nets whose pins lie on both sides of a register-file macro. The tree stage times them on a straight Steiner wire across the macro, but the macros block M1 to M4 and carry supply straps on M5, so the router takes these nets up the channels and round the north edge of the macro row, at 1.4 to 2.9 times their estimated length:

.. list-table::
   :header-rows: 1

   * - tree net
     - flops behind it
     - stage delay added, SS
     - length, estimate to routed
   * - ``clknet_leaf_7_clk_core`` (gate trunk)
     - 79
     - +38.8 ps
     - 110 to 172 um
   * - ``clknet_1_0__leaf_clk_core_regs``
     - 10
     - +34.0 ps
     - 206 to 289 um
   * - ``clknet_0_u_writeback.gen_merge[4].control_clk``
     - 9
     - +31.6 ps
     - 53 to 144 um
   * - ``clknet_1_1__leaf_u_writeback.gen_merge[2].high_clk_copy1``
     - 1
     - +15.9 ps
     - 34 to 91 um
   * - ``clknet_0_u_writeback.gen_merge[6].high_clk``
     - 13
     - +10.1 ps
     - 45 to 94 um

With those five stages at their estimated delay, the routed spread would be 39.3 ps (computed on the routed database, not routed again). The wire model is not the cause: resistance and capacitance per um fitted to the extraction of 972 clock nets agree with what the tree stage assumes (M4 and M5 at 18 to 19 ohm/um, against 19.3 assumed), apart from the trunk nets with double spacing, which extract at 0.133 fF/um against 0.172.

The macro pairs lead their driving flops by 49.2, 55.8, 53.0 and 33.3 ps at FF on the tree's estimate, and by 58.1, 71.7, 63.3 and 43.6 ps routed. Routing raises every lead by 9 to 16 ps, because the macro feeds extract faster and the flops behind ``clknet_leaf_7_clk_core`` arrive later. Pair 3 is fed from ``clkbuf_1_1__f_clk_core`` at 54.3 ps, since the only tap early enough, ``clkbuf_0_clk_core``, lies 84.9 um away, beyond the 80 um reach of the tap search.

Fixes for the next tree run, not yet made:

- Split every tree net whose pins lie on both sides of a macro, gate trunks and gated branches as well as leaves, with one driver copy per side, before the balance. On global routes, splitting ``clkbuf_leaf_7_clk_core`` alone and balancing again took the spread from 97.3 to 59.5 ps at SS. It costs about 7 tree buffers and a dozen delay buffers.
- Aim the macro lead at about 40 ps on the tree's estimate, since routing adds 9 to 10 ps to pairs without a detour, and let pair 3 reach ``clkbuf_0_clk_core`` (a reach of about 90 um, with a ``BUFx12`` feed gave 50.0 ps on the estimate).
- Flag on global routes any clock net whose wire reads far above its estimate. Balancing on global-route parasitics is not advised, since they read 12.9 ps late on average against the extraction, with 14.1 ps rms per flop.

Not checked: any of these fixes through detailed routing, their effect on setup, hold and power, the TT corner, and why the router does not cross the macros on M6.
