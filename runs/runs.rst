Run table
=========

Each row is one flow run of the block. WNS and TNS are setup slack at SS with scan flops, clock gates, 5% derates and uncertainty in, on ideal clocks up to global route. Hold, DRC and the FF corner are not timed before the clock tree, so those columns read "not run" until then. Area is the core area, and cells are placed standard cells without taps and fill.

.. list-table::
   :header-rows: 1
   :widths: 6 14 6 10 14 12 8 9 8 10 8

   * - run
     - commit
     - LANES
     - stage reached
     - WNS ps
     - TNS ps
     - hold
     - overflow
     - DRC
     - area um2
     - cells
   * - T0
     - before 171ff5b
     - 1
     - global route
     - −20.4 placed, −35.4 routed
     - −208.6, −266.4
     - not run
     - 0
     - not run
     - 13,832
     - 44,969
   * - T1
     - 171ff5b
     - 2
     - placement
     - −17.8
     - −740.4
     - not run
     - not run
     - not run
     - 18,821
     - 62,093
   * - T2
     - 87f88ed
     - 1
     - global route
     - +37.0 placed, −19.1 routed
     - 0, −53.1
     - not run
     - 0
     - not run
     - 13,926
     - 40,412
   * - T3
     - 33f51a0
     - 1
     - global route
     - +29.9 placed, −48.3 routed
     - 0, −151.0
     - not run
     - 0
     - not run
     - 13,843
     - 40,547
   * - T4
     - dd59d28
     - 1
     - global route
     - +49.3 placed, −11.5 routed
     - 0, −90.0
     - not run
     - 0
     - not run
     - 13,843
     - 40,590
   * - R1
     - a1280a2 on T3
     - 1
     - detailed route, stopped
     - +12.3 after the tree, −43.3 routed
     - 0, −325.7
     - +8.3 SS, +1.9 FF after the tree; −12.0 SS, −21.5 FF routed
     - 0
     - stopped (DRT-0255)
     - 13,843
     - 47,487
   * - R2, first attempt
     - e014955
     - 1
     - detailed route, stopped
     - +24.7 after the tree, −4.6 at global route after repair
     - 0, −35.1
     - +19.8 SS, +8.4 FF after the tree
     - 0
     - 213 router markers after 7 iterations (Rect Only on clock nets)
     - 13,843
     - 47,112
   * - R2
     - 2989ea5
     - 1
     - sign-off
     - −81.5 signed off (SS)
     - −4,265
     - −1.3 SS, −14.1 TT, −22.6 FF
     - 0
     - 0 router, 35 deck markers (M6.W.2)
     - 13,843
     - 48,242
   * - P1
     - 9552ece
     - 1
     - clock tree
     - +21.9 placed, +9.3 after the tree
     - 0, 0
     - +24.8 SS, +9.2 FF after the tree
     - not run
     - not run
     - 13,786
     - 45,776
   * - R3
     - 9fa7688 (RTL 7ea2308)
     - 1
     - sign-off after one ECO round
     - +47.6 placed, +46.9 after the tree, +6.2 routed, −1.6 after the ECO round
     - 0, 0, 0, −1.6
     - +17.1 SS, +5.0 FF after the tree; −17.3 FF, −5.8 TT after the ECO round
     - 0
     - 0 router, DRC and LVS pass
     - 13,843
     - 44,474
   * - R4
     - e180c85
     - 1
     - detailed route, stopped
     - +57.3 placed, +52.3 after the tree
     - 0, 0
     - +22.5 SS, +8.8 FF after the tree
     - 0
     - not run
     - 13,843
     - 42,787
   * - R5, first try
     - 9f70d21
     - 1
     - global route, stopped
     - +52.5 after the tree, −116.2 after repair on global routes
     - 0, −1,274.6
     - +23.7 SS, +6.7 FF after repair on global routes
     - 0
     - not run
     - 13,843
     - 43,022 after the tree
   * - R5
     - b8f6443
     - 1
     - GDS, two ECO rounds
     - +49.0 after the tree, +27.6 global route, +23.0 routed, +23.3 after the ECO rounds
     - 0, 0
     - +28.1 SS, +8.1 FF after the ECO rounds
     - 0
     - 0 router markers, sign-off passes
     - 13,843
     - 43,720
   * - R6
     - 24ac316 on R5
     - 1
     - GDS, R5's routed database through new ECO rounds
     - +23.0 routed (R5), +21.9 after the ECO rounds
     - 0, 0
     - +28.6 SS, +4.9 FF after the ECO rounds
     - 0
     - 0 router markers, sign-off passes
     - 13,843
     - 43,720
   * - R7
     - 2606448
     - 1
     - GDS, two ECO rounds, recorded sign-off (bf1df11)
     - +49.8 after the tree, −6.0 global route, +7.5 routed, +8.8 after the ECO rounds
     - 0, 0
     - +20.9 SS, +5.5 FF after the ECO rounds
     - 0
     - 0 router markers, sign-off passes
     - 13,843
     - 43,736
   * - R8
     - R7's flow with two tree changes (runs/R8-tree-trial.rst)
     - 1
     - detailed routing, stopped
     - +50.5 after the tree, +5.1 global route, −3.7 routed
     - 0, −3.7
     - +28.8 SS, +4.4 FF routed
     - 0
     - 0 router markers
     - 13,843
     - not counted
   * - R9t
     - 6bf0d02 (runs/R9-release.rst)
     - 1
     - detailed routing, stopped
     - +49.9 after the tree, +16.8 global route after both repair passes
     - 0, 0
     - +31.2 SS, +8.7 FF after the tree
     - 0
     - not run
     - 13,843
     - not counted
   * - R9
     - 3da73ac, ``make signoff`` from an empty build folder
     - 1
     - GDS, three ECO rounds, recorded sign-off (839d0bc), release run (bc4a631)
     - +50.5 after the tree, +30.0 global route, +24.8 routed, +24.9 after the ECO rounds
     - 0, 0
     - +26.0 SS, +7.4 FF after the ECO rounds
     - 0
     - 0 router markers, sign-off passes
     - 13,843
     - 43,602
   * - P2
     - e9c5b71
     - 1
     - clock tree
     - +45.8 placed, +49.4 after the tree
     - 0, 0
     - +26.5 SS, +9.1 FF after the tree
     - not run
     - not run
     - 13,843
     - 43,204
   * - P2, BUFx16f root
     - fc32233
     - 1
     - clock tree
     - +45.8 placed, +55.4 after the tree
     - 0, 0
     - +24.5 SS, +8.8 FF after the tree
     - not run
     - not run
     - 13,843
     - 43,046
   * - P3a
     - 2c4af1c with an uncommitted RTL change (runs/P3-alternate-mask.rst)
     - 1
     - clock tree
     - +53.5 placed, +38.0 after the tree
     - 0, 0
     - +26.0 SS, +9.5 FF after the tree
     - not run
     - not run
     - 13,843
     - 43,704
   * - P3
     - 86d7832
     - 1
     - clock tree
     - +54.1 placed, +57.6 after the tree
     - 0, 0
     - +26.6 SS, +9.0 FF after the tree
     - not run
     - not run
     - 13,843
     - 43,176
   * - R10
     - 86d7832, ``make signoff`` from an empty build folder
     - 1
     - GDS, three ECO rounds, recorded sign-off (12550f5)
     - +57.6 after the tree, +31.9 global route, −3.6 routed, +27.7 after the ECO rounds
     - 0, −3.6, 0
     - +30.7 SS, +8.0 FF after the ECO rounds
     - 0
     - 0 router markers, sign-off passes
     - 13,843
     - 43,351
   * - C1 to C6
     - uncommitted flow changes before 0f9f4e1, run by hand from R10's placement (runs/C-clock-trials.rst)
     - 1
     - global route
     - +49.2 to +52.1 after the tree; C5 +30.8 global route
     - 0, 0
     - +8.7 to +9.7 FF after the tree; C5 +6.2 FF global route
     - 0
     - not run
     - 13,843
     - 42,661 to 42,979 after the tree
   * - C7
     - 0f9f4e1 (global route stage by hand on C5's tree)
     - 1
     - global route
     - +49.9 after the tree, +30.8 global route
     - 0, 0
     - +26.1 SS, +9.7 FF after the tree; +6.2 FF global route
     - 0
     - not run
     - 13,843
     - 42,979 after the tree
   * - R11
     - 0f9f4e1, ``make signoff`` from an empty build folder; finish stage on 5adf0cd and fc856c0
     - 1
     - finish stage; the ECO rounds did not complete, and the build folder was lost with its machine
     - +49.9 after the tree, +30.8 global route, +38.9 routed and after the finish stage
     - 0, 0, 0
     - +25.6 SS, +3.0 FF routed; +6.8 FF after the finish stage
     - 0
     - 1 router marker (an overlap, runs/R11-build.rst) routed, 0 after the finish stage
     - 13,843
     - 43,551 routed
   * - R12
     - 97ac7c5, ``make signoff`` from an empty build folder
     - 1
     - global route; detailed route ended by the end of its session, and the build folder was lost with its machine
     - +49.9 after the tree, +30.8 global route
     - 0, 0
     - +26.1 SS, +9.7 FF after the tree; +6.2 FF global route
     - 0
     - not run
     - 13,843
     - not read
   * - R13
     - be80118 (stage inputs of 97ac7c5), ``make signoff`` from an empty build folder; release 1.2
     - 1
     - final, ECO rounds, views, sign-off
     - +49.9 after the tree, +30.8 global route, +38.9 routed, +38.5 final
     - 0, 0, 0, 0
     - +25.5 SS, +16.2 TT, +6.8 FF final, both modes
     - 0
     - 0 router violations; sign-off DRC and LVS pass
     - 13,843
     - 43,582 final

   * - C9
     - 4d667b9 (R13's final database, a copy; tests/analysis/clock_skew/remove_delay_trial.tcl)
     - 1
     - three clock delay buffers removed and 13 nets routed again; not filled, not signed off
     - +38.7 (the script's timing)
     - not read
     - +25.5 SS, +6.8 FF (the script's timing)
     - 0
     - 0 router violations
     - 13,843
     - 43,579
   * - C10 to C15
     - c8817bf to a215fc2, development folder
     - 1
     - global route (C10 and C11 stopped in the repair with EST-0104, C12 at the gate reach check)
     - +20.2 global route (C13)
     - 0
     - +10.0 FF global route (C13)
     - 0
     - not run
     - 13,843
     - not read
   * - S1
     - c8817bf to a215fc2 with spares and revision ties, development folder, stage by stage
     - 1
     - final, three ECO rounds, sign-off with a scratch configuration (29 groups pass, ``record`` fails)
     - +34.4 placement, +20.2 global route, +23.1 routed, +25.1 final
     - 0, 0, 0, 0
     - +7.2 FF routed, +7.8 FF final
     - 0
     - 0 router violations; sign-off DRC and LVS pass
     - 13,843
     - 44,628 final (1,042 of them spares and revision ties)
   * - C16 to C36
     - 679fd20 to 52b5bd4 and two changes beyond it (C35, C36), C16's placement in development folders
     - 1
     - global route (C17, C30 and C36 stopped with congestion, C18 to C20 at the late-delay check, C21 in the repair with EST-0104, C25 and C27 after the balance on a stage script edited while they ran, C29, C31, C32 and C34 stopped by hand)
     - +30.3 global route (C33)
     - 0
     - +10.0 FF global route (C33)
     - 0
     - not run
     - 13,843
     - not read
   * - R14
     - 52b5bd4, ``make signoff`` from an empty build folder (record names bfd8ec5, documents only)
     - 1
     - final, three ECO rounds, views, sign-off (28 groups pass, ``rebuilt`` and ``record`` fail)
     - +36.1 placement, +33.6 global route, +31.0 routed, +30.5 final
     - 0, 0, 0, 0
     - −1.8 FF routed, +6.1 FF final
     - 0
     - 0 router violations; sign-off DRC and LVS pass
     - 13,843
     - 44,386 final (1,042 of them spares and revision ties)
   * - R15
     - 3d875e1's stage inputs, ``make signoff`` from an empty build folder
     - 1
     - final after two of three ECO rounds; stopped by the end of the session in round 3
     - +36.1 placement, +33.6 global route, +31.0 routed, +31.8 after ECO round 2
     - 0, 0
     - −1.8 FF routed, +6.1 FF after ECO round 2
     - 0
     - 0 router violations; no sign-off run
     - 13,843
     - 44,386 after ECO round 2
   * - R16
     - 4d667b9 (release 1.2), ``make signoff`` from an empty build folder in a clean clone
     - 1
     - final after two of three ECO rounds; stopped by the end of the session
     - +30.8 global route, +38.9 finish stage, +38.5 after ECO round 2, as R13
     - 0, 0
     - +6.8 FF after ECO round 2, as R13
     - 0
     - 0 router violations; final odb digest equal to R13's
     - 13,843
     - as R13

Records: T0 to T4 are described in T2-trial-placement.rst, R1 in R1-first-back-end.rst, R2 in R2-first-full-pass.rst, R3 in R3-closure.rst, R4 and R5 in R5-clock-tree.rst, R6 in R6-eco-drivers.rst, R7 in R7-clock-split.rst, R8 in R8-tree-trial.rst, R9t and R9 in R9-release.rst, P1 in P1-power-gating.rst, P2 in P2-partial-power.rst, P3a and P3 in P3-alternate-mask.rst, R10 in R10-release.rst, C1 to C7 in C-clock-trials.rst, R11 in R11-build.rst, R12 in R12-build.rst, R13 in R13-build.rst (its router checker markers in R13-markers.rst), C9 in C9-delay-removal.rst, C10 to C38 in C10-spare-clock-trials.rst, S1 in S1-spare-build.rst, R14 in R14-build.rst, R15 in R15-build.rst and R16 in R16-build.rst, and the power measurement at SS (P4) in P4-power-corner.rst. The release builds, their times and the CI runs from clean clones are listed in history.rst.
