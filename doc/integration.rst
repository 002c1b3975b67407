Leman-FPU integration note
==========================

``leman_fpu`` is a flat ASAP7 hard macro with one supply pair (VDD, VSS), two asynchronous clocks (``clk_core`` at 850 MHz, ``clk_apb`` at 100 MHz) and eight ``fakeregfile_128x64`` register-file macros inside. This note gives what the chip needs to place, connect, time and test it. The ports and their behaviour are specified in the Leman-FPU interface specification, and the reasons for the sizes below are in the Leman-FPU design plan.

Release 1.2 (commit 4d667b9) is signed off: the sign-off command's release run on the database of run R13 ended in SIGNOFF PASS. R13 is ``make signoff`` from an empty build folder on commit be80118, with its recorded sign-off on commit 8b1bb16. Figures come from run R13 unless a row names another run. Against release 1.1 (run R10) only the clock tree changed: the outline, the pin set and positions, the LEF, the supply straps and the port budgets are unchanged, while the timing models and the clock arrivals below changed with the new tree, so a top must read the views of the release it integrates. Requirements are marked as such and do not change.

.. image:: ../runs/R13_final.png
   :width: 480

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - R13
   * - die
     - 146.988 x 97.740 um (14,366.6 um2), aspect 1.504
   * - core
     - inset 1.08 um on every side (four rows)
   * - macro row
     - four pairs of 8.36 x 33.6 um macros, x 16.04 to 130.92 um, y 9.19 to 42.79 um
   * - standard cells
     - 43,582 without taps and fill, 62.45% utilization (R10: 43,351, 62.3%); die, core and macro row as in R10
   * - views written
     - ``make views``: GDS, LEF abstract, netlists with and without physical cells, SPEF, flat SDC per mode, Liberty model at SS, TT and FF

The kit has no layout for ``fakeregfile_128x64``, so the GDS carries each macro as an empty cell, to be replaced by the chip's register file. The views and their check are described in views/README.rst. The timing models carry no derate and only the longest clock-to-output, so the chip derates them itself and reads hold at the block's outputs with that in mind. On R13 the model check passes at SS, TT and FF within its 5 ps tolerance, with the largest compared difference 2.33 ps (output setup at SS; R10 1.96 ps) and the clock latencies equal to the block's. The models' clock arcs assume the clock pin driven like the SDC's driver (a ``BUFx4``), and a top with another driver adds its own delay into the pin's 12.4 fF.

Pins
----

Pins sit inside fixed edge regions, and the order of bits within a region is chosen by the pin placer in each run. Positions below are R2's and are to be updated. Signal pins are 0.024 x 0.084 um on M5 and 0.084 x 0.024 um on M4, and ``clk_core`` and ``rst_core_n`` are 0.024 x 0.192 um.

.. list-table::
   :header-rows: 1
   :widths: 9 7 40 44

   * - edge
     - layer
     - ports
     - region (R2 positions in um)
   * - north
     - M5
     - ``clk_core``, ``rst_core_n``
     - die centre, x 73.49, and 0.96 um east of it
   * - north
     - M5
     - ``disp_valid``, ``disp_ready``, ``disp_op``, ``cmpl_valid``, ``cmpl_tag``, ``cmpl_flags``
     - middle half, x 36.75 to 110.24 (``disp_op`` 36.8 to 108.8, handshakes and completion 108.9 to 110.2)
   * - south
     - M5
     - bits 64j to 64j+63 of ``fill_data`` and ``rdout_data``
     - under macro pair j: 32.6 to 44.8, 55.2 to 67.4, 79.5 to 102.2, 102.3 to 130.9
   * - south
     - M5
     - ``fill_valid``, ``fill_ready``, ``fill_reg``, ``fill_quad``, ``rdout_valid``, ``rdout_ready``, ``rdout_tag``, ``rdout_reg``, ``rdout_quad``, ``rdout_last``
     - within 6 um of the centre, x 67.5 to 79.4
   * - west
     - M4
     - ``apb_*``, ``clk_apb``, ``rst_apb_n``
     - north half, y 48.87 to 97.74 (used 48.9 to 56.7, ``apb_penable`` at 96.9)
   * - east
     - M4
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - level with the ends of each chain, y 1.6 to 94.1
   * - top
     - M9
     - ``VDD``, ``VSS``
     - seven straps each, below

Supply
------

The supply pins are the M9 straps of the block's mesh, 1.6 um wide on a 21.6 um pitch, running north to south over the core height (y 1.07 to 96.67 um), so they stop 1.07 um short of the die edge.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - net
     - left edge of each strap (R2, um)
     - extent
   * - VSS
     - 1.68, 23.28, 44.88, 66.48, 88.08, 109.68, 131.28
     - y 1.07 to 96.67
   * - VDD
     - 3.68, 25.28, 46.88, 68.48, 90.08, 111.68, 133.28
     - y 1.07 to 96.67

The chip's grid must reach every strap of both nets. The drop limit is 3% per rail at SS (18.9 mV at 0.63 V), and the grid was sized for the register-file macros, which sign-off counts at 8.7 mW each (the statement's 4 mW and their own Liberty power), plus the standard cells, which drew 14.6 mW at full load at SS and 17.7 mW at TT. Sign-off's analysis fed every M9 strap over its whole length and gave 2.22% (14.0 mV at bank 5) on VDD and 2.09% on VSS at SS (release 1.2's final database, built again as R16), and 1.80% (12.6 mV) and 1.69% at TT on R13. The drop with the chip's own feed is open, and in a hierarchy the 3% is shared out between the levels. A feed that reaches the straps only at their ends will see more drop than sign-off's.

Layers
------

Signals route on M2 to M7, the limit that sign-off checks, and M8 and M9 carry the supply mesh. Nothing inside the outline is left to the chip below M8. Chip wires may cross the block on M8 and M9 only between the mesh straps, and only once an abstract opens those gaps.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - layer
     - direction
     - use in R2
   * - M1
     - vertical
     - cell rails and cell pins, no signal wire
   * - M2
     - horizontal
     - cell rails, signals (61.7 mm)
   * - M3
     - vertical
     - signals (117.4 mm)
   * - M4
     - horizontal
     - signals (97.3 mm), macro pins and obstructions, east and west pins
   * - M5
     - vertical
     - signals (64.4 mm), supply straps 0.12 um on 5.4 um, north and south pins
   * - M6
     - horizontal
     - signals (56.3 mm), supply straps 0.288 um on 5.4 um
   * - M7
     - vertical
     - signals (14.7 mm)
   * - M8
     - horizontal
     - supply mesh, 1.6 um straps on 21.6 um
   * - M9
     - vertical
     - supply mesh and the supply pins

Clocks
------

Both clocks are timed with the default 50% waveform, and every flop takes the rising edge. The two clocks are asynchronous, and every crossing between them is inside the block. The block's constraints reserve 35 ps of setup uncertainty and 10 ps of hold uncertainty on each clock, which the chip's jitter and its skew to the block's neighbours must fit in.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - ``clk_core``
     - ``clk_apb``
   * - period, functional mode (requirement)
     - 1176 ps
     - 10 ns
   * - period, shift mode (requirement)
     - 10 ns
     - 10 ns
   * - mean clock arrival, SS (R13; R10 289.9 and 131.5 ps)
     - 274.3 ps
     - 132.4 ps
   * - mean clock arrival, TT (R13; R10 216.5 and 95.9 ps)
     - 204.0 ps
     - 96.6 ps
   * - mean clock arrival, FF (R13; R10 176.4 and 76.7 ps)
     - 165.6 ps
     - 77.4 ps

The mean arrival is sign-off's, over every flop of the clock, and it is the point from which the port budgets below count. The plan aims at about 250 ps at SS, and the project's limit of 275 ps is met on R13 (274.3 ps; release 1.1 read 289.9 ps). The port registers' own arrivals lie within sign-off's port skew of 18.7 ps at SS (release 1.1: 37.2 ps). The chip should clock the block's neighbours late by this insertion delay, so that each side keeps the budget given to it. The project's metric script reads the same figure as sign-off since it reads the stage's SPEF.

The timing models give the top the clock latency of ``clk_core`` as a minimum and a maximum clock tree path, from the clock pin to the earliest and the latest clocked pin (the register-file macros are the earliest). A top that balances its tree to the block reads these:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - ``clk_core`` clock tree path in the models, rise / fall
     - SS
     - TT
     - FF
   * - minimum, release 1.2 (R13)
     - 174.4 / 176.6 ps
     - 126.5 / 128.2 ps
     - 99.6 / 101.0 ps
   * - maximum, release 1.2 (R13)
     - 281.6 / 294.3 ps
     - 214.0 / 224.1 ps
     - 178.9 / 189.3 ps
   * - minimum, release 1.1 (R10)
     - 186.2 / 193.5 ps
     - 137.8 / 141.9 ps
     - 110.6 / 113.1 ps
   * - maximum, release 1.1 (R10)
     - 327.7 / 345.6 ps
     - 256.4 / 275.2 ps
     - 217.5 / 234.9 ps

Against release 1.1 the maximum path is 46 ps shorter at SS (rise) and 38 ps at FF, and the minimum 12 and 11 ps shorter: a top built for release 1.1's latency must balance its tree again for 1.2. ``make views-check`` compares each model's clock latency with the block's own timing at every corner, and they agree to 0.01 ps.

Inside the block the register-file macros are clocked ahead of the flops that drive them, so that they meet their 50 ps hold at FF without delay chains. The plan asks for 50 ± 6 ps at FF. On R13 the metric script gives 51.3, 47.4, 48.6 and 56.3 ps for the four pairs at FF, so the macro clock lead is met for pairs 0 to 2 and open for pair 3 (0.3 ps over; release 1.1 missed pairs 0 and 2 at 43.8 and 61.3 ps). Hold at the macro inputs passes at FF; the block's worst hold path at FF has +6.8 ps.

Resets
------

``rst_core_n`` and ``rst_apb_n`` are active low and asynchronous, and each passes a two-flop synchronizer in its own domain, so the chip may assert and release them at any time. The constraints bound each pin to its synchronizer at one core period in functional mode and 5 ns in shift mode, with hold cut.

- Each reset must stay low for at least 40 ns with both clocks running, so that the other domain sees it.
- At power-up both resets must be low together, with both clocks running, for at least 40 ns. ``CTRL`` sits in the APB domain and drives the core's port enables, so those enables are unknown until an APB reset has been applied.
- Release order is free. Both resets released together (the four-state check, 100 ns of reset) and the APB reset released about 3 ns before the core reset (every testbench run) have been simulated.
- A core reset alone leaves the APB registers, and an APB reset alone leaves the core running. What each reset does at the ports is given in the interface specification.
- With ``scan_mode`` at 1 the synchronizers are bypassed and the pins act directly. The shift simulation holds both reset pins high.

Identification
--------------

``ID`` (APB offset 0x000) reads 0x4C4D0100 in every release so far. From release 1.3 on, its bits 7 to 0 are the metal revision and its bits 15 to 8 the interface version, as the interface specification gives. Each revision bit comes from its own tie cell with a tie of the opposite value beside it, so a later metal-only change sets the revision without new base layers. Software should check bits 31 to 8 and report bits 7 to 0. Releases up to 1.2 have no revision ties and no spare cells.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers, not from the clock pin, and they are the share of the cycle that lies outside the block. An input budget is the sender's clock-to-output and wire up to the pin, and an output budget is the wire from the pin and the receiver's setup. Every minimum delay is 0, so the chip must hold each input until that mean arrival, and no output changes before it. Every input, the clocks included, is assumed to be driven by a ``BUFx4_ASAP7_75t_R``, and every output drives 4 fF. The last column is what remains inside the block after 35 ps of uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 16 34 14 14 22

   * - interface
     - ports
     - direction
     - budget
     - left inside
   * - dispatch
     - ``disp_valid``, ``disp_op``
     - in
     - 530 ps
     - 611 ps
   * - dispatch, completion
     - ``disp_ready``, ``cmpl_valid``, ``cmpl_tag``, ``cmpl_flags``
     - out
     - 470 ps
     - 671 ps
   * - fill, read-out
     - ``fill_valid``, ``fill_data``, ``fill_reg``, ``fill_quad``, ``rdout_ready``
     - in
     - 640 ps
     - 501 ps
   * - fill, read-out
     - ``fill_ready``, ``rdout_valid``, ``rdout_data``, ``rdout_tag``, ``rdout_reg``, ``rdout_quad``, ``rdout_last``
     - out
     - 590 ps
     - 551 ps
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - in
     - 4.5 ns
     - 5.465 ns
   * - APB
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 4.5 ns
     - 5.465 ns
   * - scan data, functional mode
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - in, out
     - 470 ps
     - 671 ps
   * - scan data, functional mode
     - ``scan_in[7]``, ``scan_out[7]`` (``clk_apb``)
     - in, out
     - 4.0 ns
     - 5.965 ns

In shift mode the scan ports have 4.0 ns of the 10 ns period, and the functional ports, which the tester holds still, have 5.0 ns.

``rdout_ready`` is the tightest input. It reaches the read-out output register in the same cycle through the enable of that register's clock gate, which is the worst setup path at TT and FF on R13 (+194.4 and +249.8 ps; at SS the worst, +38.5 ps, runs from the dispatch queue's read pointer into a scoreboard bit), so its 640 ps budget has little margin to give. ``fill_valid`` and ``disp_valid`` also act within the cycle, on the clock gates of their input registers.

Scan
----

Every flop is a mux-scan flop, stitched by location into eight chains of at most 1,000 flops. The ``SDFHx1`` cell has only an inverted output, so a bit that passes an odd number of flops leaves the chain inverted.

.. list-table::
   :header-rows: 1
   :widths: 14 20 22 44

   * - chain
     - clock
     - flops (R13, as R10)
     - region
   * - 0 to 6
     - ``clk_core``
     - 724 to 745
     - bands of the core from north (chain 0) to south (chain 6)
   * - 7
     - ``clk_apb``
     - 88
     - the APB block and its side of the crossings

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - behaviour
   * - functional
     - 0
     - 0
     - flops take D, clock gates obey their enables, reset synchronizers in use
   * - shift
     - 1
     - 1
     - flops take SI, every clock gate passes its clock, reset pins act directly, both clocks at 10 ns (100 MHz)

Both shift clocks run at 100 MHz, and chain 7 shifts on ``clk_apb``. Each ``scan_out`` is driven by a ``BUFx2`` beside the last flop of its chain and a port buffer at the pin, and ``scan_en`` is buffered at the clock-tree stage. The chains are stitched again after the clock tree so that the flops of one clock net follow each other. The shift simulation passes on R13's final database (8 chains, 5,224 flops, 809 shifts). Capture (``scan_mode`` at 1, ``scan_en`` at 0) has no constraint set of its own, so capture at speed is not timed yet.

Register-file macro views
-------------------------

The kit gives ``fakeregfile_128x64`` a typical Liberty view only (0.7 V, 25 C). The flow and sign-off use it at every corner and derate its cell delays by 10%, against 5% for the standard cells. Every figure that involves a macro pin is therefore an estimate:

- the bank address, enable and write-data paths into the macros, against the macro's 50 ps setup and hold,
- the read path from the macro's 218 ps access through the crossbar into the collectors,
- the macro clock lead and the hold at FF that it protects,
- the macros' power, and with it the static drop.

The chip's register file will come with its own views, and these paths must be timed again with them.

Open items
----------

The open items of the latest run, each with its figure and cause, are in the README (sections Open and Closed) and in signoff/pending. On R13 they are the plan's clock skew (33.5 ps against 30 ps) and the macro lead of pair 3 (56.3 ps against 50 ± 6 ps). The insertion delay (274.3 ps) meets the project's 275 ps. Partial-load power meets the statement at every half mask (alternate 58.2% of full load). Hold at FF passes with +6.8 ps, and setup at SS with +38.5 ps. Setup, hold, slew and load limits, clock slew, port skew and structure pass in both modes at every corner.
