Release builds and CI runs
==========================

Every release is built by ``make signoff`` from an empty build folder at 8 threads, recorded with ``signoff run signoff/leman_fpu.toml --record`` once the views of that database are committed, and released with ``signoff run signoff/leman_fpu.toml --release`` on the release commit. The run records hold the figures, and doc/release_notes.rst compares the releases.

Release builds
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 22 22 22

   * - release
     - run
     - built on
     - ``--record``
     - ``--release``
     - ``make signoff`` to the views
   * - 1.0
     - R9
     - 3da73ac
     - 839d0bc, SIGNOFF PASS, 29 groups
     - bc4a631, SIGNOFF PASS, 30 groups
     - 80 minutes into the finish stage, stopped there by the out-of-memory killer, then 40 minutes from the finish stage on (R9-release.rst)
   * - 1.1
     - R10
     - 86d7832
     - 12550f5, SIGNOFF PASS, 29 groups
     - 06b455e, SIGNOFF PASS, 30 groups
     - 1 hour 52 minutes
   * - 1.2
     - R13
     - be80118
     - 8b1bb16, SIGNOFF PASS, 29 groups
     - 4d667b9, SIGNOFF PASS, 30 groups
     - 2 hours 42 minutes

R13, the first release build with the global route stage, spent 66 minutes in detailed routing, 27 in the finish stage and 43 in the three ECO rounds. The recorded sign-off run took about 10 minutes at ``-j 8`` (R10 10 minutes, R9 11 minutes).

In each of these builds the sign-off run inside ``make signoff`` failed ``rebuilt``, because the views committed at that point were those of an earlier database. The views are then committed from the new database (``make views-update``) and the recorded run follows.

Builds for release 1.3
----------------------

- S1 built the base layers with spare cells stage by stage in a development folder (S1-spare-build.rst).
- R14 is ``make signoff`` from an empty build folder at 8 threads on 52b5bd4, one make invocation, 04:51 to 06:54 (2 hours 3 minutes to the end of the sign-off run), with release 1.2's build folder moved aside. Three earlier starts on bc5dbeb, 7225b53 and 1033c2e were stopped in the tree and global route stages. Its sign-off run failed only ``rebuilt`` and ``record``, and its pair 0 lead of 31.3 ps keeps it from release (R14-build.rst).
- R15 is ``make signoff`` from an empty build folder at 8 threads on 3d875e1's stage inputs, on a new machine with no earlier build folder, started at 18:21. It reached the finish stage at 21:15 with R14's figures, and the session ended during its third ECO round, before views, build record and sign-off (R15-build.rst).

Release 1.2's builds
--------------------

Three builds of release 1.2's tree (commit 0f9f4e1, trial C7) were started from an empty build folder:

- R11 on 0f9f4e1 stopped in the finish stage on a delay buffer that the route balance had left on a tree buffer (DPL-0033). The finish stage was repaired in 5adf0cd and fc856c0 and then ended clean, but its ECO rounds had not completed when the machine that held the build folder was replaced, so R11 has no final database (R11-build.rst).
- R12 on 97ac7c5 repeated R11's slacks at the tree and global route stages, and was lost with its machine in detailed routing (R12-build.rst).
- R13 on be80118 ran in one make invocation, with nothing else run in build/flow, on a machine that held no earlier build folder. Its build record names 6fa0372 with no changed file, and no commit from 97ac7c5 to 4d667b9 changes an input of any stage. Its tree and global route stages read the same slacks and clock figures as R11's, and its final database is release 1.2's (R13-build.rst).

CI from a clean clone
---------------------

``.ci/run`` was run from a clean clone with an empty build folder, an empty HOME and no environment but ``PATH``:

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - commit
     - time
     - conditions
   * - 26a9674
     - 540 s
     - ``1_synth.v``, ``4_place.odb`` and their stamps equal R9's byte for byte (R9-release.rst)
   * - f40a2d8
     - 465 s
     - the release sign-off run shared the machine; the clone lay outside the project's workspace with no lock folder beside it, so ``lock`` read not applicable
   * - 0f9f4e1
     - 437 s
     - clone beside the project's checkout with the lock folder in place, ``lock`` passing 3 of 3 items
   * - be80118
     - 499 s
     - as on 0f9f4e1, with ``NUM_THREADS=4`` while R13 used the other cores (R13-build.rst)
   * - 626cc0b
     - failed
     - ``flow/check_floorplan.tcl`` failed ``scan_enable`` on the 114 spare flops, whose SE is tied low (fixed in b123c42)
   * - 06b6fcd
     - 340 s
     - as on be80118 (``NUM_THREADS=4``), with the spare clusters, the spare check after each stage and the fixed pins
   * - 52b5bd4
     - 411 s
     - as on 06b6fcd, while build R14 and the clock trials shared the machine; the clock changes of this round lie beyond placement, where CI stops
   * - d0073ea
     - 389 s
     - as on 52b5bd4, after the ECO stage's lead trim and its setting in setup.tcl
   * - 9ddca28
     - 769 s
     - as on d0073ea, on a new machine, with ``NUM_THREADS=4`` beside build R15's third ECO round at 8 threads, lock 3 of 3; the commits since d0073ea change the power script, documents and run records
   * - 262e352
     - 977 s
     - as on 9ddca28, with sign-off's power corner set to SS, at ``NUM_THREADS=4`` beside build R16's detailed routing at 8 threads, lock 3 of 3; no make error in its log, whose exit status was not captured
   * - 4075dda
     - 1142 s
     - as on 262e352, at ``NUM_THREADS=4`` with nothing else running, lock 3 of 3, exit status 0; the commits since 262e352 change documents and run records only

CI was not run on the commits between 06b6fcd and 52b5bd4. They change documents and add the metal-only ECO stage, whose mk/eco_metal.mk make reads on every run; nothing in ``make ci`` calls it.

Where ``lock`` read not applicable (f40a2d8), the checkout's own runs (``--only`` on 86d7832, ``--record`` and ``--release``) passed ``lock`` with the locked bench, cases and power probe in place. CI was not run again on the commits after be80118 up to 4d667b9, which change documents, views and an analysis script, none of them read by CI.
