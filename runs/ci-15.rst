CI on this machine (7)
======================

Fresh clones of main, run as CI runs them (``.ci/run`` with an empty HOME),
at low priority beside the flow's runs, each with its own build.

=========  ==========================================================  ==========  ===========================
commit     content                                                     wall time   result
=========  ==========================================================  ==========  ===========================
9ae11cb    the macro clock pins hung by their nearest leaf buffer,     20 min 20s  ci: 18 passed, 0 failed
           the interface's receive-reset sentence and the
           specification's empty replay range
20df62b    make signoff 7's partition records                          stopped     no result
0c8f9a3    per-port macro clock levels in the partition, make signoff  22 min 7s   ci: 18 passed, 0 failed
           7's records, README, pending rows and pictures
=========  ==========================================================  ==========  ===========================

The first ran beside the first start of make signoff 7 (the partition's
clock tree, global route and detailed route on 8 threads) and two trials
of the partition's tree step on 4 threads, with a watch that would have
stopped it below 5 GB of free memory; it did not have to.
The second ran beside the top's detailed route of make signoff 7 (10
threads, 23 GB) and was stopped by that watch at 4 GB free. The third ran
beside make signoff 7's own checks, ``make handoff`` and ``make
skew-table``.
