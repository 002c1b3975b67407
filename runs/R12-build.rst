Rebuild of the new clock tree (R12)
===================================

R12 is ``make signoff`` (8 threads, ``NUM_THREADS`` at its default) from an empty build folder on commit 97ac7c5, started at 14:13 on 2026-12-22. It builds the tree of R11 (R11-build.rst) again, with the finish stage's repairs of 5adf0cd and fc856c0 in place from the start, because R11's build folder was lost with the machine that held it before its ECO rounds completed. It is meant as release 1.2's build.

What had run when this record was written (15:25)
--------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - stage
     - finished
     - read in its log
   * - synthesis to placement
     - 14:21
     - 
   * - clock tree
     - 14:26
     - 140 clock gates, 0 past their reach; +49.9 ps setup at SS; +26.1 / +9.7 ps hold at SS / FF; R11 read the same
   * - global route stage
     - 14:41
     - +30.8 ps setup at SS; +30.5 / +6.2 ps hold at SS / FF after its repair (277 hold cells); R11 read +30.8 ps setup and +6.2 ps hold at FF
   * - detailed route
     - running
     - started 14:41; R11's took 64 minutes

The finish stage, the ECO rounds, the views, the build record and the sign-off run had not started. ``make metrics-groute`` was not run on R12, and no file of R12 was compared with R11's byte for byte, since R11's files are lost: the equal slack figures above are all that ties the two builds together so far.

Outcome
-------

The session that ran R12 ended while its detailed route ran, and the machine that held its build folder was replaced before the next one, so R12 has no routed database and nothing of it remains but the figures above. Its build was run again from an empty folder as R13 (R13-build.rst), whose tree and global route stages read the same slacks, and whose final database is release 1.2's.
